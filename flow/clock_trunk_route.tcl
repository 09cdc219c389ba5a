# ============================================================================
# clock_trunk_route.tcl    Clock trunks routed on met3 and met4 first
# ============================================================================

# The detailed router keeps one layer range for every net, so the trunks are
# routed alone in sessions of their own and come back as FIXED wires, which
# the block's route neither rips up nor reroutes. A second detailed_route in
# the hook's own session would reuse the router's design and miss the FIXED
# type.

source [file join [file dirname [file normalize [info script]]] clock_trunk_hold.tcl]

# ----------------------------------------------------------------------------
# Trunks routed again, in a session of its own
# ----------------------------------------------------------------------------

# The block as it stands after a route. Only the trunks' wires are copied
# back, so every other wire is made FIXED and its net loses its guides, to
# keep the router from moving any of them to make room.
if {[info exists ::env(CLOCK_TRUNK_PASS)] && $::env(CLOCK_TRUNK_PASS) eq "reroute"} {
  set stem $::env(CLOCK_TRUNK_REROUTE)
  read_db $stem.odb
  source $::env(CLOCK_TRUNKS_TCL)

  set block [ord::get_db_block]
  set channel [open $stem.nets]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set keep [dict create]
  foreach name $names {
    dict set keep $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
      continue
    }
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      trunk_route_encode $net [trunk_route_decode $wire] FIXED
      incr held
    }
  }
  puts "clock_trunk_route: $held other wires FIXED"

  set_routing_layers -signal met3-met4 -clock met3-met4
  set keepouts [clock_trunk::edge_keepouts $block]
  set report $::env(REPORTS_DIR)/[file tail $stem]_drc.rpt
  detailed_route -droute_end_iter 10 -verbose 1 -output_drc $report
  clock_trunk::drop_keepouts $keepouts

  set faulty [trunk_route_faulty $report $names]
  set channel [open $stem.wires w]
  foreach name $names {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$name in $faulty} {
      puts $channel [list $name {} {} {} faulty]
    } elseif {$wire eq "NULL"} {
      puts $channel [list $name {} {} {} unrouted]
    } else {
      puts $channel [list $name [clock_trunk::pins $net] [trunk_route_decode $wire] \
                       [lindex [clock_trunk::shapes $wire] 1] fixed]
    }
  }
  close $channel
  puts "clock_trunk_route: [llength $names] trunks routed again on met3-met4, [llength $faulty] faulty"
  exit 0
}

# ----------------------------------------------------------------------------
# Trunk pass, in a session of its own
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_TRUNK_PASS)]} {
  set pass  $::env(CLOCK_TRUNK_PASS)
  set input [expr {$pass == 1 ? "5_1_grt.odb" : "5_2_trunks_1.odb"}]

  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $input 5_1_grt.sdc
  source $::env(CLOCK_TRUNKS_TCL)

  set block [ord::get_db_block]
  set names [trunk_route_nets $block]
  set keep  [dict create]
  foreach name $names {
    dict set keep $name 1
  }

  # Other nets lose their guides, so that the router leaves them alone
  if {$pass == 1} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $keep [$net getName]]} {
        $net clearGuides
      }
    }
  }

  # Layer range of the pass
  set layers [expr {$pass == 1 ? "met3-met4" : "met2-met4"}]
  set_routing_layers -signal $layers -clock met3-met4
  set keepouts [clock_trunk::edge_keepouts $block]

  set report $::env(REPORTS_DIR)/5_2_trunks_${pass}_drc.rpt
  set route_args [list -droute_end_iter 10 -verbose 1 \
    -output_drc $report -output_maze $::env(RESULTS_DIR)/5_2_trunks_${pass}_maze.log]
  detailed_route {*}$route_args

  # Trunk antennas
  # The diodes are legalized with every other cell LOCKED, so that they are
  # the only cells that move and the block's own placement stays valid
  # when they are copied into it. Wires of the first pass are held through
  # the second pass's rounds.
  source $::env(PADDING_TCL)
  clock_trunk::take $block $names
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # repair_antennas sets its diodes beside the gate without the chip's
  # padding and leaves them FIRM, and the trunk diodes stay FIRM from here
  # on, so no later legalization could move them (R25: 7 of 9 abutted a
  # padded clock gate, and the ECO's placement check stopped on them). The
  # new diodes are therefore made PLACED, and with the padding sourced above
  # the legalizer moves them clear of it. A round's diodes are locked after
  # it, so that a later round's legalization leaves their wires alone.
  set seen $before
  for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    set fresh {}
    foreach inst [$block getInsts] {
      if {![dict exists $seen [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lappend fresh $inst
      }
    }
    detailed_placement
    foreach inst $fresh {
      dict set seen [$inst getName] 1
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    clock_trunk::restore $block
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_trunks_${pass}_antennas.log
  check_placement -verbose
  clock_trunk::drop_keepouts $keepouts
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The flow's later antenna rounds name their diodes ANTENNA_n too
  set diodes 0
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_diode_* [$inst getName]]} {
      incr diodes
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename clock_trunk_diode_[incr diodes]
    }
  }
  puts "clock_trunk_route: $diodes trunk diodes"
  clock_trunk::firm $block $names

  # Clean trunks become FIXED. Faulty ones are cleared for the second pass,
  # or kept ROUTED after it.
  set faulty [trunk_route_faulty $report $names]
  set status [open $::env(RESULTS_DIR)/5_2_trunks_${pass}.txt w]
  foreach name $names {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$name in $faulty} {
      if {$pass == 1 && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts $status "$name faulty"
    } elseif {$wire eq "NULL"} {
      puts $status "$name unrouted"
    } else {
      trunk_route_encode $net [trunk_route_decode $wire] FIXED
      puts $status "$name fixed"
    }
  }
  close $status
  puts "clock_trunk_route: pass $pass on $layers, [llength $names] trunks, [llength $faulty] faulty"

  write_db $::env(RESULTS_DIR)/5_2_trunks_${pass}.odb
  exit 0
}

# ----------------------------------------------------------------------------
# Trunk passes, from the detailed route step
# ----------------------------------------------------------------------------

# A pass newer than the global route is taken as it is, so that a detailed
# route started again does not route the trunks again
proc trunk_route_pass {pass} {
  set result $::env(RESULTS_DIR)/5_2_trunks_${pass}
  set log $::env(LOG_DIR)/5_2_trunks_${pass}.log
  set grt [file mtime $::env(RESULTS_DIR)/5_1_grt.odb]
  if {[file exists $result.odb] && [file exists $result.txt]
      && [file mtime $result.odb] > $grt && [file mtime $result.txt] > $grt} {
    puts "clock_trunk_route: pass $pass taken from $result.odb"
  } else {
    set ::env(CLOCK_TRUNK_PASS) $pass
    puts "clock_trunk_route: pass $pass, log $log"
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
      -exit $::env(PMA_RX_ROOT)/flow/clock_trunk_route.tcl >& $log
    unset ::env(CLOCK_TRUNK_PASS)
  }

  # Net names keep their escaped brackets, so lines are split by hand
  set states [dict create]
  set channel [open $::env(RESULTS_DIR)/5_2_trunks_${pass}.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    set split [string last " " $line]
    dict set states [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]
  }
  close $channel
  return $states
}

set states [trunk_route_pass 1]
set last   1
if {"faulty" in [dict values $states]} {
  set states [trunk_route_pass 2]
  set last   2
}

# ----------------------------------------------------------------------------
# Trunk wires into the block
# ----------------------------------------------------------------------------

set trunk_db [odb::dbDatabase_create]
odb::read_db $trunk_db $::env(RESULTS_DIR)/5_2_trunks_${last}.odb
set trunk_block [[$trunk_db getChip] getBlock]
set block       [ord::get_db_block]

# Diodes of the trunk pass, with their connections
set added 0
foreach inst [$trunk_block getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} {
    continue
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster [[$inst getMaster] getName]] [$inst getName]]
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$block findNet [[$iterm getNet] getName]]
    }
  }
  incr added
}

set counts [dict create fixed 0 faulty 0 unrouted 0]
dict for {name state} $states {
  dict incr counts $state
  set source [[$trunk_block findNet $name] getWire]
  if {$source eq "NULL"} {
    continue
  }
  set type [expr {$state eq "fixed" ? "FIXED" : "ROUTED"}]
  trunk_route_encode [$block findNet $name] [trunk_route_decode $source] $type
}
odb::dbDatabase_destroy $trunk_db

puts "clock_trunk_route: [dict get $counts fixed] trunks fixed,\
  [dict get $counts faulty] left ROUTED with faults, [dict get $counts unrouted] unrouted, $added diodes added"

# Held trunk wires, for the route's antenna rounds and the ECO
set fixed {}
dict for {name state} $states {
  if {$state eq "fixed"} {
    lappend fixed $name
  }
}
clock_trunk::firm $block [dict keys $states]
clock_trunk::take $block $fixed
clock_trunk::save $::env(RESULTS_DIR)/5_2_trunks.wires
