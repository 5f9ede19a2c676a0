# every plain flop becomes its scan twin, but for the TAP's own flops and
# the asynchronous stages of the reset synchronizers (which are no DFFHQN)
source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net scan_en]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master -> size vt] } {
    continue
  }
  if { [clock_domain $inst] == "tck" } {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} {
    if { [dict get $nets $pin] != "NULL" } {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if { $group != "NULL" } {
    $group addInst $scan
  }
  $scan setLocation {*}$location
  if { $status != "NONE" } {
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] TAP flops kept"
