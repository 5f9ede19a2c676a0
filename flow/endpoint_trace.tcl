source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
read_spef -corner slow $::env(TRACE_SPEF_SLOW)
read_spef -corner fast $::env(TRACE_SPEF_FAST)

set endpoint [get_pins $::env(TRACE_PIN)]
if {[llength $endpoint] != 1} {
  error "trace: pin $::env(TRACE_PIN) matches [llength $endpoint] pins"
}
set report $::env(TRACE_REPORT)
file mkdir [file dirname $report]
set fields {slew cap fanout}

# the worst setup path, and the shortest paths from each start point
report_checks -corner slow -path_delay max -to $endpoint -format full_clock_expanded \
  -fields $fields -digits 4 > $report
report_checks -corner fast -path_delay min -to $endpoint -format full_clock_expanded \
  -group_path_count 12 -endpoint_path_count 12 -unique_paths_to_endpoint \
  -fields $fields -digits 4 >> $report

# delay of each named cell at both corners
foreach name $::env(TRACE_CELLS) {
  foreach corner {slow fast} {
    puts "cell $name $corner"
    report_dcalc -corner $corner -from [get_pins $name/A] -to [get_pins $name/Y] -digits 4
  }
}
