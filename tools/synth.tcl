# synthesis of the flat block, called from tools.mk with its settings in the environment
set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# slow corner, every threshold, macros last
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

# DFFHQx4 has no scan twin, scan flops come in by swap after the floorplan,
# and clock gates stand only in their wrapper
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written, for the rtl check and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $::env(SYNTH_TOP)]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach define $::env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$::env(SYNTH_TOP).v
