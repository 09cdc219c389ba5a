# ============================================================================
# check_readers.tcl    The report readers of the release 1.2 fix and
#                      electrical stages must stop on a line they can't read
# ============================================================================

# Each reader is taken from its stage's script as committed, without
# running the stage: the lines from "proc NAME " to the end of the
# complete command are evaluated alone.
proc stage_proc {path name} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set body ""
  foreach line [split $text \n] {
    if {$body eq "" && ![string match "proc $name *" $line]} {
      continue
    }
    append body $line \n
    if {[info complete $body]} {
      uplevel #0 $body
      return
    }
  }
  error "check_readers: no proc $name in $path"
}

set root $::env(PMA_RX_ROOT)
set cases $root/tests/cases/eco12_readers_bad
stage_proc $root/flow/eco12_fix.tcl read_faults
stage_proc $root/flow/eco12_fix.tcl fix_report_nets
stage_proc $root/flow/eco12_elec.tcl elec_report_nets
source $root/flow/eco12_faults.tcl

set misses 0

# The good fault report reads as two faults, so that the bad one differs
# from it in the one line alone
foreach reader {read_faults eco12_faults::read} {
  set faults [$reader $cases/faults_good.rpt]
  if {[llength $faults] != 2 || [lindex $faults 1 6] ne "met3"} {
    puts "check_readers: $reader read the good fault report as: $faults"
    incr misses
  }
}

# Each case: the command, and the message that it must stop with. The
# violator readers meet the wrapped line before any instance is looked
# up, so they need no database ("NULL" stands in for the block).
foreach {command pattern} [list \
    [list read_faults $cases/faults_bad.rpt] "eco12_fix: line of * not read: *layer met3" \
    [list eco12_faults::read $cases/faults_bad.rpt] "eco12_faults: line of * not read: *layer met3" \
    [list fix_report_nets NULL $cases/violators_wrapped.rpt] "eco12_fix: line of * not read: *(VIOLATED)" \
    [list elec_report_nets NULL $cases/violators_wrapped.rpt] "eco12_elec: line of * not read: *(VIOLATED)"] {
  if {[catch {{*}$command} message]} {
    if {[string match $pattern $message]} {
      puts "check_readers: [lindex $command 0] stopped: $message"
      continue
    }
    puts "check_readers: [lindex $command 0] stopped with another message: $message"
  } else {
    puts "check_readers: [lindex $command 0] passed over the bad line"
  }
  incr misses
}

if {$misses} {
  puts "check_readers: $misses misses"
  exit 1
}
puts "eco12_readers_bad: every reader stopped on its bad line"
exit 0
