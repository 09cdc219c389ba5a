# ============================================================================
# check_parse.tcl    The ECO slew step must stop on a line it can't read
# ============================================================================

source $::env(PMA_RX_ROOT)/flow/eco_slew.tcl

# The first violation names a macro pin, which the parser reaches only with
# a design loaded, so the wrapped line must stop it first
set report $::env(PMA_RX_ROOT)/tests/cases/eco_slew_bad/slew_wrapped.rpt
if {[catch {eco_slew::parse $report} message]} {
  puts $message
  if {[string match "eco_slew: line of * not read: *" $message]} {
    puts "eco_slew_bad: the wrapped line stopped the parser"
    exit 0
  }
}
puts "eco_slew_bad: the wrapped line was passed over"
exit 1
