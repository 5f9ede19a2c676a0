source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set corner $::env(CORNERS)

# parasitics for this corner, from the kit's one set of extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/dru_$corner.spef
read_spef $::env(VIEW_DIR)/dru_$corner.spef

# The functional mode as sign-off reads it, from a copy of the constraints
# without set_driving_cell: a driver on the clock port would count into
# every arc of the model.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEW_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name dru_$corner $::env(VIEW_DIR)/dru_$corner.lib
