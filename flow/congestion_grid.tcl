source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STAGE_ODB)

# capacity and usage that global routing left on each gcell and layer, and
# totals by layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "congestion grid: $::env(STAGE_ODB) has no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { $level >= $low && $level <= $high } {
    lappend layers $layer
  }
}

set out [open $::env(CONGESTION_GRID) w]
set names {}
foreach layer $layers {
  lappend names [$layer getName]:[string index [$layer getDirection] 0]
  set totals([$layer getName]) {0 0 0}
}
puts $out "# x0 y0 x1 y1 (um), then capacity and usage in tracks of [join $names { }]"
for { set column 0 } { $column < [llength $xs] - 1 } { incr column } {
  for { set row 0 } { $row < [llength $ys] - 1 } { incr row } {
    set line [format "%.3f %.3f %.3f %.3f" \
      [expr {double([lindex $xs $column]) / $dbu}] [expr {double([lindex $ys $row]) / $dbu}] \
      [expr {double([lindex $xs [expr {$column + 1}]]) / $dbu}] \
      [expr {double([lindex $ys [expr {$row + 1}]]) / $dbu}]]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      append line [format " %g %g" $capacity $usage]
      lassign $totals([$layer getName]) total_capacity total_usage full
      if { $usage > $capacity } {
        incr full
      }
      set totals([$layer getName]) [list [expr {$total_capacity + $capacity}] [expr {$total_usage + $usage}] $full]
    }
    puts $out $line
  }
}
foreach layer $layers {
  lassign $totals([$layer getName]) capacity usage full
  puts $out [format "# layer %s capacity %g usage %g (%.1f %%), %d gcells over capacity" [$layer getName] \
    $capacity $usage [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] $full]
}
close $out
