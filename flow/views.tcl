source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# The drivers of the constraints would count into every arc of the model,
# so the model is written from a copy without them.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set copy [file join $::env(VIEW_DIR) dru_$::env(CORNERS).sdc]
set target [open $copy w]
foreach line [split $constraints "\n"] {
  if { ![string match set_driving_cell* $line] } {
    puts $target $line
  }
}
close $target
read_sdc $copy
file delete $copy
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -corner $::env(CORNERS) -library_name dru_$::env(CORNERS) \
  $::env(VIEW_DIR)/dru_$::env(CORNERS).lib
if { $::env(CORNERS) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dru.lef
}
