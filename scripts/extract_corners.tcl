# ============================================================================
# extract_corners.tcl    Slow and fast parasitics of a routed pma_rx
# ============================================================================

set database $::env(EXTRACT_DB)
set out      $::env(EXTRACT_OUT)
set rules    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

foreach path [list $database $rules.max.calibre $rules.min.calibre] {
  if {![file exists $path]} {
    puts "extract_corners: $path is missing"
    exit 2
  }
}

read_db $database
file mkdir $out

# The kit's rules for each RC corner, slow cells with max RC and fast with min
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$rc.calibre
  write_spef $out/$corner.spef
  puts "extract_corners: $corner corner from $rc RC rules, [file tail $database] to $out/$corner.spef"
}
