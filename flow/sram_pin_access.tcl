# ============================================================================
# sram_pin_access.tcl    Drawn access at the SRAM side pins
# ============================================================================

# Each met4 side pin of an SRAM is reached by a via3 at its centre on the
# edge track and a met3 stub on the pin's track out to the first met4 track
# beyond the edge. Left to itself, the router reaches most side pins on met4
# from the next met3 track, and that jog ends in the macro's obstruction
# beside the pin's window (runs R15, R17).
#
# The router routes no net that already has a wire, so the stub can't be
# drawn ahead of it. The SRAMs are routed on a copy of the master whose side
# pins carry the via3 and stub as pin metal (flow/sram_access_lef.py), the
# stub is drawn into each net once the route is done, and the instances go
# back to the flow's master, whose abstract is the kit's.

namespace eval sram_pin_access {
  variable sram   sky130_sram_1kbyte_1rw1r_32x256_8
  variable access sky130_sram_1kbyte_1rw1r_32x256_8_access
  variable pins   {}
}

proc sram_pin_access::swap {from to} {
  set target [[ord::get_db] findMaster $to]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $from} {
      continue
    }
    if {![$inst swapMaster $target]} {
      error "sram_pin_access: [$inst getName] can't be swapped to $to"
    }
    incr count
  }
  puts "sram_pin_access: $count SRAMs swapped from $from to $to"
}

# The copy's LEF is read once, after which the database holds it. Its
# Liberty is read for each corner in every session that has timing views,
# because swapMaster to a master without a Liberty cell crashes OpenROAD.
proc sram_pin_access::swap_to_access {} {
  variable sram
  variable access
  if {[[ord::get_db] findMaster $access] eq "NULL"} {
    read_lef $::env(SRAM_ACCESS_LEF)
  }
  if {[get_lib_cells -quiet */$sram] ne {} && [get_lib_cells -quiet */$access] eq {}} {
    if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne {}} {
      foreach corner $::env(CORNERS) {
        read_liberty -corner $corner $::env(SRAM_ACCESS_LIB)
      }
    } else {
      read_liberty $::env(SRAM_ACCESS_LIB)
    }
  }
  swap $sram $access
}

proc sram_pin_access::swap_to_kit {} {
  variable sram
  variable access
  swap $access $sram
}

# Via centre, stub end and stub box of each side pin, read from the copy's
# pins in the macro's own frame
proc sram_pin_access::side_pins {} {
  variable access
  set tech   [ord::get_db_tech]
  set met3   [$tech findLayer met3]
  set via3   [$tech findLayer via3]
  set end    [expr {[$met3 getWidth] / 2}]
  set master [[ord::get_db] findMaster $access]
  set middle [expr {[$master getHeight] / 2}]
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set cut  {}
      set stub {}
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $via3} {
          set cut $box
        } elseif {[$box getTechLayer] eq $met3} {
          set stub $box
        }
      }
      if {$cut eq {} || $stub eq {}} {
        continue
      }
      set x [expr {([$cut xMin] + [$cut xMax]) / 2}]
      set y [expr {([$cut yMin] + [$cut yMax]) / 2}]
      if {$y < $middle} {
        set out [expr {[$stub yMin] + $end}]
      } else {
        set out [expr {[$stub yMax] - $end}]
      }
      lappend pins [list [$mterm getName] $x $y $out \
                      [list [$stub xMin] [$stub yMin] [$stub xMax] [$stub yMax]]]
    }
  }
  return $pins
}

# Stubs into the routed nets, all of them or those named, on SRAMs of either
# master. The stub is widened by a patch to the 0.32 um of the via3's met3
# pad, since a 0.30 um wire against the pad leaves an m3.2 notch (R23).
proc sram_pin_access::draw {{names {}}} {
  variable sram
  variable access
  variable pins
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set met3  [$tech findLayer met3]
  set met4  [$tech findLayer met4]
  set via3  [$tech findVia M3M4_PR]
  if {$pins eq {}} {
    set pins [side_pins]
  }
  set drawn 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $sram $access]} {
      continue
    }
    set transform [$inst getTransform]
    foreach pin $pins {
      lassign $pin name x y out stub
      set net [[$inst findITerm $name] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
      }
      if {$names ne {} && [$net getName] ni $names} {
        continue
      }
      set via    [odb::new_Point $x $y]
      set end    [odb::new_Point $x $out]
      set corner [odb::new_Point {*}[lrange $stub 0 1]]
      set across [odb::new_Point {*}[lrange $stub 2 3]]
      foreach point [list $via $end $corner $across] {
        $transform apply $point
      }
      set ex [$end getX]
      set ey [$end getY]
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath $met4 ROUTED
      $encoder addPoint [$via getX] [$via getY]
      $encoder addTechVia $via3
      $encoder addPoint $ex $ey
      $encoder newPath $met3 ROUTED
      $encoder addPoint $ex $ey
      $encoder addRect [expr {min([$corner getX], [$across getX]) - $ex}] \
                       [expr {min([$corner getY], [$across getY]) - $ey}] \
                       [expr {max([$corner getX], [$across getX]) - $ex}] \
                       [expr {max([$corner getY], [$across getY]) - $ey}]
      $encoder end
      incr drawn
    }
  }
  puts "sram_pin_access: $drawn side pins given their via3 and met3 stub"
}
