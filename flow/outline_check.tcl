source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] outline.tcl]

# the derived die against the part's slot
lassign $::env(DIE_AREA) left bottom right top
lassign $::env(DIE_SLOT_UM) slot_width slot_height
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
if { abs($width - $slot_width) > 0.0005 || abs($height - $slot_height) > 0.0005 } {
  error [format "outline: die %.3f x %.3f um, not the slot's %.3f x %.3f um" $width $height $slot_width $slot_height]
}
puts [format "outline: die %.3f x %.3f um, the slot's" $width $height]
