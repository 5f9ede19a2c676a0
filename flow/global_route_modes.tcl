# the repair after global routing times every mode, as after the tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
