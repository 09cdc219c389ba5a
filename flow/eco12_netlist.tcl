# ============================================================================
# eco12_netlist.tcl    Release 1.2 logic change on the routed block
# ============================================================================

set change_dir $::env(ECO12_DIR)
set prefix     eco12

read_db $::env(ECO12_IN_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

write_verilog $change_dir/r12_0_in.v

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc eco_fail {message} {
  error "eco12_netlist: $message"
}

proc eco_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$|__bufbuf_|__dlygate|__clkdlybuf|__dlymetal} [[$inst getMaster] getName]]
}

# Net behind a port, past the flow's port buffer where there is one
proc eco_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    eco_fail "no port $name"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [eco_is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# Net at the start of a buffer chain
proc eco_buffer_source {net} {
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc eco_pin_net {block name pin symbol} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the database"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    eco_fail "$name has no pin $pin"
  }
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block $symbol]
  }
  return [$term getNet]
}

proc eco_connect {inst pins nets} {
  foreach connection $pins {
    lassign [split $connection =] pin symbol
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      eco_fail "[[$inst getMaster] getName] has no pin $pin"
    }
    $term connect [dict get $nets $symbol]
  }
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set plan [dict create net {} flop {} cell {} pin {} gate {}]
set channel [open $change_dir/plan.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  dict lappend plan [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The release's scan enable is a buffer tree, so new flops go on its root
# after the port buffer, and every scan flop must trace back to that root.
set scan_enable [eco_port_net $block scan_en]
set scan_source [[eco_buffer_source $scan_enable] getName]
set scan_flops  0
set sources [dict create]
foreach inst [$block getInsts] {
  if {![string match *__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {![dict exists $sources [$net getName]]} {
    dict set sources [$net getName] [[eco_buffer_source $net] getName]
  }
  if {[dict get $sources [$net getName]] ne $scan_source} {
    eco_fail "SCE of [$inst getName] does not trace back to $scan_source"
  }
  incr scan_flops
}
puts "eco12_netlist: $scan_flops scan flops take SCE from [$scan_enable getName] through [dict size $sources] nets"

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set nets [dict create]
foreach fields [dict get $plan net] {
  lassign $fields symbol kind name pin
  switch $kind {
    new     { set net [odb::dbNet_create $block $symbol] }
    reg     {
      set net [eco_pin_net $block $name $pin $symbol]
      # A reset pin's net is a leaf of the reset tree, and the new flops join
      # the tree at its root instead (R31 routed again a leaf of 201 pins)
      if {$pin in {RESET_B SET_B}} {
        set net [eco_buffer_source $net]
      }
    }
    macro   { set net [eco_pin_net $block $name $pin $symbol] }
    port    { set net [eco_port_net $block $name] }
    default { eco_fail "unknown net kind $kind" }
  }
  if {$net eq "NULL"} {
    eco_fail "could not make net $symbol"
  }
  dict set nets $symbol $net
}

# ----------------------------------------------------------------------------
# New flops and cone cells
# ----------------------------------------------------------------------------

set added 0
foreach fields [dict get $plan flop] {
  set pins [lassign $fields name master_name source_master]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "$name is already in the database"
  }
  set flop [odb::dbInst_create $block $master $name]
  eco_connect $flop $pins $nets
  [$flop findITerm SCE] connect $scan_enable
  incr added
}

# The last field names the cell in the new netlist
set cone_cells 0
foreach fields [dict get $plan cell] {
  set pins [lrange [lassign $fields name master_name] 0 end-1]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set cell [odb::dbInst_create $block $master $name]
  eco_connect $cell $pins $nets
  incr cone_cells
}

# ----------------------------------------------------------------------------
# Changed registers and clock gate enables
# ----------------------------------------------------------------------------

set released {}
foreach fields [dict get $plan pin] {
  lassign $fields name pin symbol
  set term [[$block findInst $name] findITerm $pin]
  lappend released [[$term getNet] getName]
  $term disconnect
  $term connect [dict get $nets $symbol]
}

# The tree builder cloned some gates (u_cell_2 and on), and every clone takes
# the new enable with its original
set gates 0
foreach fields [dict get $plan gate] {
  lassign $fields name pin symbol
  set original [$block findInst $name]
  if {$original eq "NULL"} {
    eco_fail "no clock gate $name"
  }
  set enable [eco_buffer_source [[$original findITerm GATE] getNet]]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name ne $name && !([string first "${name}_" $inst_name] == 0 &&
        [string is digit -strict [string range $inst_name [string length "${name}_"] end]])} {
      continue
    }
    set term [$inst findITerm GATE]
    if {[eco_buffer_source [$term getNet]] ne $enable} {
      eco_fail "$inst_name does not share the enable of $name"
    }
    lappend released [[$term getNet] getName]
    $term disconnect
    $term connect [dict get $nets $symbol]
    incr gates
  }
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

proc eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}

# Cells that drive nothing go, with the diodes on their outputs, as long as
# they are plain logic off the clock network
proc eco_sweepable {inst prefix} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] ||
      [string first "${prefix}_" [$inst getName]] == 0} {
    return 0
  }
  set outputs 0
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [eco_loads $net] > 0} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept_cells  {}
set swept_diodes 0
set swept_nets   0
set queue $released
while {[llength $queue] > 0} {
  set net   [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [eco_loads $net] > 0} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL" || ![eco_sweepable [$driver getInst] $prefix]} {
    continue
  }
  set inst [$driver getInst]
  set inputs {}
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} {
      continue
    }
    if {[$pin isOutputSignal]} {
      lappend outputs [$pin getNet]
    } elseif {[$pin isInputSignal]} {
      lappend inputs [$pin getNet]
    }
  }
  foreach output $outputs {
    foreach pin [$output getITerms] {
      if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        odb::dbInst_destroy [$pin getInst]
        incr swept_diodes
      }
    }
  }
  lappend swept_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
      incr swept_nets
    }
  }
  foreach input [lsort -unique $inputs] {
    if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
      incr swept_nets
    } else {
      lappend queue [$input getName]
    }
  }
}

set channel [open $change_dir/swept.tsv w]
puts $channel "instance\tmaster"
foreach record $swept_cells {
  puts $channel [join $record "\t"]
}
close $channel

# ----------------------------------------------------------------------------
# Module instances
# ----------------------------------------------------------------------------

# The released database keeps the synthesized hierarchy as module
# instances, and the timer finds a cell or net of a SPEF by that hierarchy.
# A new flop whose path names a module instance that the database lacks
# (u_link_quality) lost its parasitics when a SPEF was read back (1,631
# warnings on the first routed change), so the instance is created, with
# the module name of the new netlist, and the flop joins its module.
set netlist_modules [dict create]
set channel [open $::env(ECO12_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^module \\(\S+)} $line -> module_name] && [regexp {\$[^.]+\.(.+)$} $module_name -> path]} {
    dict set netlist_modules $path $module_name
  }
}
close $channel

set created_modules 0
set placed_in_modules 0
foreach fields [dict get $plan flop] {
  set name [lindex $fields 0]
  set components [split $name /]
  if {[llength $components] < 2} {
    continue
  }
  set module [$block getTopModule]
  set path {}
  foreach component [lrange $components 0 end-1] {
    lappend path [string map {\\ {}} $component]
    set child [$module findModInst $component]
    if {$child eq "NULL"} {
      set dotted [join $path .]
      if {![dict exists $netlist_modules $dotted]} {
        eco_fail "the new netlist has no module for $dotted"
      }
      set master [odb::dbModule_create $block [dict get $netlist_modules $dotted]]
      if {$master eq "NULL"} {
        eco_fail "could not create module [dict get $netlist_modules $dotted]"
      }
      set child [odb::dbModInst_create $module $master $component]
      puts "eco12_netlist: module instance [join $path /] created ([dict get $netlist_modules $dotted])"
      incr created_modules
    }
    set module [$child getMaster]
  }
  $module addInst [$block findInst $name]
  incr placed_in_modules
}
puts "eco12_netlist: $created_modules module instances created, $placed_in_modules new flops in their modules"

# ----------------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------------

set new_flops [dict create]
foreach fields [dict get $plan flop] {
  dict set new_flops [lindex $fields 0] 1
}

set misses 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set drivers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      incr drivers
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    puts "eco12_netlist: net [$net getName] has $drivers drivers"
    incr misses
  }
}

foreach inst [$block getInsts] {
  set open_pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
      lappend open_pins [[$pin getMTerm] getName]
    }
  }
  if {[dict exists $new_flops [$inst getName]]} {
    if {[lsort $open_pins] eq {CLK SCD}} {
      continue
    }
  }
  if {[llength $open_pins] > 0} {
    puts "eco12_netlist: [$inst getName] has open inputs $open_pins"
    incr misses
  }
}

if {$misses > 0} {
  eco_fail "$misses netlist misses, database not written"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

global_connect

write_db      $change_dir/r12_1_netlist.odb
write_verilog $change_dir/r12_1_netlist.v

puts "eco12_netlist: $added flops and $cone_cells cone cells added"
puts "eco12_netlist: [llength [dict get $plan pin]] register pins and $gates clock gate enables reconnected"
puts "eco12_netlist: [llength $swept_cells] cells, $swept_diodes antenna diodes and $swept_nets nets swept"
