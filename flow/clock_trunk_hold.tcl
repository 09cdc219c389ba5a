# ============================================================================
# clock_trunk_hold.tcl    Clock trunk wires held through every route
# ============================================================================

# A net whose wire is FIXED when a session's first detailed_route reads the
# design stays fixed in the router for the whole session, and the router
# never writes its wire back. The antenna repair destroys the wire of every
# net it touches, a trunk next to a new diode too, so such a trunk is left
# with no wire at all (R23: five trunks). Each trunk is therefore restored
# from the trunk pass before a route and compared with it after one.

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

# The chip's list less any net that drives an SRAM clock pin, which is a leaf
proc trunk_route_nets {block} {
  set sram  sky130_sram_1kbyte_1rw1r_32x256_8
  set names {}
  foreach name [clock_trunk_nets] {
    set net [$block findNet $name]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $sram &&
          [[$iterm getMTerm] getName] in {clk0 clk1}} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend names $name
    }
  }
  return $names
}

# Trunk nets named in a router fault report
proc trunk_route_faulty {report names} {
  set faulty {}
  if {![file exists $report]} {
    return $faulty
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set name [string map {\\ {}} $name]
    foreach trunk $names {
      if {[string map {\\ {}} $trunk] eq $name} {
        lappend faulty $trunk
      }
    }
  }
  return [lsort -unique $faulty]
}

# ----------------------------------------------------------------------------
# Wire copy
# ----------------------------------------------------------------------------

# Decodes a wire into a list, so that it can be written again with another
# wire type, into its own net or into the same net of another database. A
# patch rectangle is read from the wire's own data, because the decoder's
# getRect takes output arguments, which Tcl can't pass. Its four offsets
# follow the opcode.
proc trunk_route_decode {wire} {
  set ops {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        set id [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                               [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } default {
        odb::delete_dbWireDecoder $decoder
        error "clock_trunk_route: wire opcode $op of [[$wire getNet] getName] is not copied"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

proc trunk_route_encode {net ops type} {
  set block [$net getBlock]
  set tech  [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire    [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path {
        $encoder newPath [$tech findLayer [lindex $args 0]] $type
      }
      junction {
        $encoder newPath [dict get $ids [lindex $args 0]] $type
      }
      short {
        lassign $args junction layer
        $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $args junction layer
        $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      point {
        set point [lassign $args id]
        dict set ids $id [$encoder addPoint {*}$point]
      }
      via {
        lassign $args id name
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      techvia {
        lassign $args id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst mterm
        $encoder addITerm [[$block findInst $inst] findITerm $mterm]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------

# The SRAM edge that faces the logic band carries met3 pins, which the
# block's route reaches from below on the met3 tracks just outside the edge.
# A trunk routed there first is FIXED, and the pin nets short against it
# (R25's first route: 15 shorts under g_table[0]'s pins, all with the
# north SRAM driver net clk_sym_sram_3_branch_net on the met3 track 0.49 um
# below the edge). In a trunk session, met3 is therefore blocked along each
# such edge over the macro's width, two met3 tracks deep (0.68 um pitch),
# and the blockages are taken out again before the session writes.
namespace eval clock_trunk {}

proc clock_trunk::edge_keepouts {block} {
  set sram  sky130_sram_1kbyte_1rw1r_32x256_8
  set dbu   [$block getDbUnitsPerMicron]
  set depth [expr {round(1.6 * $dbu)}]
  set layer [[[ord::get_db] getTech] findLayer met3]
  set core  [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![string match ${sram}* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set low  [expr {[$box yMin] - $depth}]
      set high [$box yMin]
    } else {
      set low  [$box yMax]
      set high [expr {[$box yMax] + $depth}]
    }
    lappend keepouts [odb::dbObstruction_create $block $layer [$box xMin] $low [$box xMax] $high]
  }
  if {![llength $keepouts]} {
    error "clock_trunk: no SRAM for the pin-edge keep-outs"
  }
  puts "clock_trunk: [llength $keepouts] SRAM pin edges kept free on met3"
  return $keepouts
}

proc clock_trunk::drop_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

namespace eval clock_trunk {
  variable held [dict create]
  variable file {}
  variable reroutes 0
}

# Every pin of the net, with its cell's master and placement
proc clock_trunk::pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                       {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Wire shapes and the wire types of their paths
proc clock_trunk::shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set item  [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
                             [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $item
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths

  set types {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend types [$decoder getWireType]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [list [lsort -unique $types] [lsort $shapes]]
}

# Takes the FIXED wires of the named nets as held, as they stand in the block
proc clock_trunk::take {block names} {
  variable held
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    lassign [shapes $wire] types shapes
    if {$types eq "FIXED"} {
      dict set held $name [list [pins [$block findNet $name]] [trunk_route_decode $wire] $shapes]
    }
  }
}

proc clock_trunk::save {{path {}}} {
  variable held
  variable file
  if {$path eq ""} {
    set path $file
  }
  set channel [open $path w]
  dict for {name entry} $held {
    puts $channel [list $name {*}$entry]
  }
  close $channel
  set file $path
}

proc clock_trunk::load {path} {
  variable held
  variable file
  set held [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set held [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  set file $path
  puts "clock_trunk: [dict size $held] trunk wires held from [file tail $path]"
}

# Held trunks whose wire or pins are not those held, each with the cause
proc clock_trunk::differing {block} {
  variable held
  set found {}
  dict for {name entry} $held {
    lassign $entry pins ops shapes
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend found [list $name gone]
    } elseif {[pins $net] ne $pins} {
      lappend found [list $name pins]
    } elseif {[$net getWire] eq "NULL"} {
      lappend found [list $name unrouted]
    } elseif {[shapes [$net getWire]] ne [list FIXED $shapes]} {
      lappend found [list $name wire]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Restore before a route
# ----------------------------------------------------------------------------

# A trunk whose pins still match is given its held wire again. One whose
# pins changed (a new diode, a resized or moved cell) is left to the route
# and routed again by the trunk pass after it.
proc clock_trunk::restore {block} {
  variable held
  set restored 0
  set left {}
  foreach found [differing $block] {
    lassign $found name cause
    if {$cause in {unrouted wire}} {
      trunk_route_encode [$block findNet $name] [lindex [dict get $held $name] 1] FIXED
      incr restored
      puts "clock_trunk: $name restored ($cause)"
    } else {
      lappend left $name
      puts "clock_trunk: $name not restored ($cause)"
    }
  }
  puts "clock_trunk: $restored trunks restored, [llength $left] left to the trunk pass after the route"
  return $left
}

# ----------------------------------------------------------------------------
# Verify after a route
# ----------------------------------------------------------------------------

# Any trunk that differs after a route is routed again by the trunk pass,
# on met3 and met4 alone, in a session of its own that reads the block as
# it stands, so that the new wire keeps clear of the other nets. Its wire
# becomes the held one. The stage stops if a trunk still differs.
proc clock_trunk::verify {block} {
  set names {}
  foreach found [differing $block] {
    lappend names [lindex $found 0]
    puts "clock_trunk: [lindex $found 0] differs ([lindex $found 1])"
  }
  if {[llength $names]} {
    reroute $block $names
  }
  check $block
}

proc clock_trunk::check {block} {
  variable held
  set found [differing $block]
  foreach entry $found {
    puts "clock_trunk: [lindex $entry 0] still differs ([lindex $entry 1])"
  }
  if {[llength $found]} {
    error "clock_trunk: [llength $found] of [dict size $held] trunks differ from the trunk pass"
  }
  puts "clock_trunk: [dict size $held] trunks equal to the trunk pass"
}

proc clock_trunk::reroute {block names} {
  variable held
  variable reroutes
  incr reroutes
  set stem $::env(RESULTS_DIR)/5_2_trunks_reroute_$reroutes
  set log  $::env(LOG_DIR)/5_2_trunks_reroute_$reroutes.log

  write_db $stem.odb
  set channel [open $stem.nets w]
  puts $channel [join $names \n]
  close $channel

  set ::env(CLOCK_TRUNK_PASS) reroute
  set ::env(CLOCK_TRUNK_REROUTE) $stem
  puts "clock_trunk: [llength $names] trunks routed again, log $log"
  set status [catch {
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
      -exit $::env(PMA_RX_ROOT)/flow/clock_trunk_route.tcl >& $log
  } message]
  unset ::env(CLOCK_TRUNK_PASS) ::env(CLOCK_TRUNK_REROUTE)
  file delete $stem.odb
  if {$status} {
    error "clock_trunk: trunk pass to route again failed, see $log"
  }

  # Wires of the clean trunks, held from now on
  set channel [open $stem.wires]
  while {[gets $channel line] >= 0} {
    set name [lindex $line 0]
    lassign [lrange $line 1 end] pins ops shapes state
    if {$state ne "fixed"} {
      puts "clock_trunk: $name is $state after the trunk pass"
      continue
    }
    trunk_route_encode [$block findNet $name] $ops FIXED
    dict set held $name [list $pins $ops $shapes]
  }
  close $channel
  save
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------

# Cells on a trunk become FIRM, so that no legalization moves them off
# their wire
proc clock_trunk::firm {block names} {
  set count 0
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "clock_trunk: $count trunk cells FIRM"
}
