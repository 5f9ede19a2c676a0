# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# cell rails and the lower straps, as the platform's grid has them
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}

# mesh above the signal layers
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {2.0}

# The default via arrays from M5 up to M8 break the cut spacing on V6 and V7,
# and between M8 and M9 the layout check, hence the cut pitches. Four rows
# of cuts keep the M6 and M7 pads of the stacks under M6's widest 640 nm.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M8} -cut_pitch {0.078} -max_rows 4
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# macros: M5 straps across the supply bars on M4, joined to the mesh
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {macro} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.6}
add_pdn_connect -grid {macro} -layers {M4 M5}
add_pdn_connect -grid {macro} -layers {M5 M8} -cut_pitch {0.078} -max_rows 4
