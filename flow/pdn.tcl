# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# cell rails and the lower straps, as the platform's grid has them
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid {core} -layer {M5} -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [format %.3f $strap_offset]

# Rows beside a macro end at its halo, and the regular M5 pairs that fall in
# the halo stop short of the rows, so a row end could lie almost a whole
# pitch from the nearest pair and draw its current along the rails alone.
# Each such end gets a pair of its own, its nearer strap's centre line
# row_end_inset inside the row, unless a regular pair stands in the row
# within 1 um of the end. A pair's offset is its first strap's centre line.
set row_end_inset 0.3
set pair_step [expr {$strap_width + $strap_spacing}]
set half_width [expr {$strap_width / 2.0}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] > [$core xMin] } {
    dict set row_ends [$box xMin] 1
  }
  if { [$box xMax] < [$core xMax] } {
    dict set row_ends [$box xMax] -1
  }
}
dict for {end side} $row_ends {
  set edge [expr {double($end) / $dbu - $core_west}]
  if { $side > 0 } {
    set regular [expr {$strap_offset + $strap_pitch * ceil(($edge + $half_width - $strap_offset) / $strap_pitch)}]
    set gap [expr {$regular - $half_width - $edge}]
    set first [expr {$edge + $row_end_inset}]
  } else {
    set far_edge [expr {$pair_step + $half_width}]
    set regular [expr {$strap_offset + $strap_pitch * floor(($edge - $far_edge - $strap_offset) / $strap_pitch)}]
    set gap [expr {$edge - $regular - $far_edge}]
    set first [expr {$edge - $row_end_inset - $pair_step}]
  }
  if { $gap < 1.0 } {
    continue
  }
  puts [format "power grid: M5 pair at %.3f um for the row end at %.3f um" [expr {$first + $core_west}] [expr {$edge + $core_west}]]
  add_pdn_stripe -grid {core} -layer {M5} -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [format %.3f $first] -number_of_straps 1
}

# Mesh above the signal layers. The M8 pairs are shifted so that the macro
# row's south edge falls midway in the gap between two pairs: a pair under
# that edge put its via stacks into the gcell row where the channels' wires
# turn east and west, and global routing overflowed there on M6. Where the
# north ports stand over the channels (MESH_GAP_EDGES = south north), their
# wires turn at the channels' north ends too, and the gaps are set as near
# both edges as the pitch allows.
set core_south [expr {double([$core yMin]) / $dbu}]
set macro_south 1e9
set macro_north -1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_south [expr {min($macro_south, double([[$inst getBBox] yMin]) / $dbu)}]
    set macro_north [expr {max($macro_north, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set mesh_pitch 10.8
set mesh_width 1.6
set pair [expr {3 * $mesh_width}]
set gap_centre $macro_south
if { "north" in $::env(MESH_GAP_EDGES) } {
  set span [expr {fmod($macro_north - $macro_south, $mesh_pitch)}]
  if { $span > $mesh_pitch / 2.0 } {
    set span [expr {$span - $mesh_pitch}]
  }
  set gap_centre [expr {$macro_south + $span / 2.0}]
}
set first [expr {$gap_centre - ($mesh_pitch - $pair) / 2.0 - $pair + $mesh_width / 2.0 - $core_south}]
set offset [format %.3f [expr {$first - $mesh_pitch * floor($first / $mesh_pitch)}]]
puts "power grid: M8 offset $offset um, macro row from $macro_south um"
add_pdn_stripe -grid {core} -layer {M8} -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset $offset
add_pdn_stripe -grid {core} -layer {M9} -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset {2.0}

# The default via arrays from M5 up to M8 break the cut spacing on V6 and V7,
# and between M8 and M9 the layout check, hence the cut pitches. The stacks
# from M5 to M8 get two rows of cuts. With four, the M6 pads stood 288 nm
# tall and took five of the nine M6 tracks of a gcell row at every crossing
# of an M5 and an M8 strap, and global routing overflowed on M6 where the
# corridor's wires run east and west under an M8 strap, and over the macros,
# whose M5 pairs stand twice as dense. Two rows make the pads 132 nm tall,
# at the cost of twice the via resistance in the stacks.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M8} -cut_pitch {0.078} -max_rows 2
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# macros: M5 straps across the supply bars on M4, joined to the mesh
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {macro} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.6}
add_pdn_connect -grid {macro} -layers {M4 M5}
add_pdn_connect -grid {macro} -layers {M5 M8} -cut_pitch {0.078} -max_rows 2
