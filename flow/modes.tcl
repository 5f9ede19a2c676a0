# Every mode that sign-off times, each at the slow and the fast corner. The
# functional mode takes over the scenes of the corners that the flow defined,
# and the test modes get scenes of their own. Callers set ::clock_tree_built
# first, since the port budgets follow the tree once it is built.
set mode_dir [file dirname $::env(CONSTRAINTS_SDC)]
foreach mode {func bist tap shift capture} {
  set_mode $mode
  if { $mode != "func" } {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
}

# The bist mode stops the window's gated clock, and the port budgets count
# from the register nearest the mean arrival over every scene that has
# constraints by then. Its constraints are read first, so that the register
# is one that the mode clocks.
foreach mode {bist tap shift capture func} {
  set_mode $mode
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode [file join $mode_dir $mode.sdc]

  # A clock gate whose test enable is held at 1 passes no edge in this
  # timer, which would leave every gated register untimed in shift. With
  # scan_en free, the shift paths and the capture paths are both timed.
  if { $mode == "shift" } {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
}
set ::env(SIGNOFF_MODE) func
set_mode func

# worst setup and hold slack of each mode and corner, in ps
proc report_scene_slack { {channel stdout} } {
  foreach scene [sta::scenes] {
    set line [format "%-14s" [$scene name]]
    foreach side {max min} {
      set worst ""
      foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1 -scenes [list $scene]] {
        set slack [expr {[$path slack] * 1e12}]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
        }
      }
      append line [format " %s %8s" [expr {$side == "max" ? "setup" : "hold"}] \
        [expr {$worst == "" ? "none" : [format %.1f $worst]}]]
    }
    puts $channel $line
  }
}
