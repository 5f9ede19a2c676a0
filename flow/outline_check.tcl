source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# The bad inputs of the check add die size (OUTLINE_EXTRA_DIE_UM, width and
# height) or cell area (OUTLINE_EXTRA_CELL_AREA, um2) to what the database
# holds.
lassign [expr {[info exists ::env(OUTLINE_EXTRA_DIE_UM)] ? $::env(OUTLINE_EXTRA_DIE_UM) : "0 0"}] extra_width extra_height
set extra_area [expr {[info exists ::env(OUTLINE_EXTRA_CELL_AREA)] ? $::env(OUTLINE_EXTRA_CELL_AREA) : 0.0}]

# die against the part's slot
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu + $extra_width}]
set height [expr {double([$die dy]) / $dbu + $extra_height}]
lassign $::env(DIE_SLOT_UM) slot_width slot_height
if { abs($width - $slot_width) > 0.0005 || abs($height - $slot_height) > 0.0005 } {
  puts [format "outline: die %.3f x %.3f um, not the slot's %.3f x %.3f um" $width $height $slot_width $slot_height]
  lappend failures die
} else {
  puts [format "outline: die %.3f x %.3f um, the slot's" $width $height]
}

# Placed utilization: every instance but fill and decap cells (class CORE
# SPACER), so taps, tie cells, spares and the placer's buffers count with the
# macros, as in the utilization that the derivation aims at.
set cell_area $extra_area
set spare_area 0.0
set tap_area 0.0
set macro_area 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type == "CORE_SPACER" } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "outline: [$inst getName] is not placed"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { $type == "CORE_WELLTAP" || [string match ENDCAP* $type] } {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if { [string match spare_* [$inst getName]] } {
      set spare_area [expr {$spare_area + $area}]
    }
  }
  incr counted
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if { $counted == 0 || $macro_area == 0.0 || $core_area == 0.0 } {
  error "outline: no placed cells, macros or core in $::env(STAGE_ODB)"
}
set used [expr {$cell_area + $tap_area + $macro_area}]
set limit [expr {$::env(OUTLINE_UTIL_MAX) / 100.0 * $core_area}]
puts [format "outline: cells %.1f um2 (spares %.1f), taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cell_area $spare_area $tap_area $macro_area $core_area]
if { $used > $limit } {
  puts [format "outline: utilization %.3f %%, over the limit of %s %% by %.1f um2" \
    [expr {100.0 * $used / $core_area}] $::env(OUTLINE_UTIL_MAX) [expr {$used - $limit}]]
  lappend failures utilization
} else {
  puts [format "outline: utilization %.3f %%, at most %s %% (room %.1f um2)" \
    [expr {100.0 * $used / $core_area}] $::env(OUTLINE_UTIL_MAX) [expr {$limit - $used}]]
}

if { [llength $failures] > 0 } {
  error "outline: check failed: [join $failures {, }]"
}
puts "outline: check passed"
