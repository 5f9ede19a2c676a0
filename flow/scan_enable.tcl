if {[catch {

# layout, one corner's libraries and the sign-off run's parasitics
foreach lef $::env(SCAN_ENABLE_LEF) {
  read_lef $lef
}
foreach liberty $::env(SCAN_ENABLE_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(SCAN_ENABLE_DEF)
read_spef $::env(SCAN_ENABLE_SPEF)

# the capture mode as sign-off reads it at this corner
set ::env(SIGNOFF_MODE) capture
set ::env(SIGNOFF_CORNER) $::env(SCAN_ENABLE_CORNER)
set ::env(SIGNOFF_ROLE) $::env(SCAN_ENABLE_ROLE)
set ::clock_tree_built 1
source $::env(TIMER_SETTINGS_TCL)
read_sdc $::env(SCAN_ENABLE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals while the SDC is read, and the
# timer keeps the reduced wire models of that moment. Reading the
# parasitics again times every net with its extracted wires.
read_spef $::env(SCAN_ENABLE_SPEF)
set_cmd_units -time ns -capacitance fF

set out [open $::env(SCAN_ENABLE_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}
set port [get_ports $::env(SCAN_ENABLE_PORT)]
emit corner $::env(SCAN_ENABLE_CORNER)
emit port [get_full_name $port] [sta::pin_sim_logic_value [sta::get_port_pin $port]]

# every scan enable and clock-gate test enable in the layout
set kinds {SDF* scan_flop ICG* clock_gate}
set targets {}
foreach instance [sta::network_leaf_instances] {
  set view [$instance liberty_cell]
  if {$view eq "NULL"} {
    continue
  }
  foreach {pattern kind} $kinds {
    if {[string match $pattern [$view name]]} {
      set pin [$instance find_pin SE]
      if {$pin eq "NULL"} {
        emit no_pin [get_full_name $instance] [$view name]
      } else {
        dict set targets [get_full_name $pin] [list $kind [$view name] $pin]
      }
    }
  }
}
dict for {name target} $targets {
  lassign $target kind cell pin
  emit target $name $kind $cell [get_property $pin slew_max] [get_property $pin slew_min]
}

# worst path from the port to each of them, late and early
foreach side {max min} {
  set ends [sta::find_timing_paths -from $port -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set points [$end points]
    set start [[lindex $points 0] arrival]
    emit $side [get_full_name [$end pin]] [ns [$end data_arrival_time]] [ns [expr {[$end data_arrival_time] - $start}]] \
      [ns [$end slack]] [$end check_role] [get_full_name [[lindex $points 0] pin]]
  }
}

# drivers of the port's cone that the parasitics leave out
set cone {}
foreach pin [get_fanout -from $port -flat -trace_arcs all] {
  if {[sta::pin_direction $pin] in {output bidirect} || [$pin is_top_level_port]} {
    dict set cone [get_full_name $pin] 1
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  error "cannot read report_parasitic_annotation"
}
foreach line [split $text \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {[dict exists $cone $name]} {
    emit unannotated $name
  }
}
emit cone [dict size $cone]
emit end
close $out

} message]} {
  puts "Error: $message"
  exit 1
}
