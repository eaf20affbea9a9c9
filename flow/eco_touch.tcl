# Hold touch-up after the hold ECO's reroute, by threshold voltage alone.
# The hold ECO (flow/eco_hold.tcl) routes every net again from its guides,
# so endpoints that it did not touch can come out of the new wires with
# less hold slack than before. On those wires (6_1_after.spef, extracted
# in a session of its own), cells on paths under the hold target get the
# next slower flavour, which moves no cell and no wire:
# - in scan shift mode, the cells that flow/eco_touch_shift.tcl listed,
#   each once, where every output keeps the setup guard in functional mode
#   (this session's mode; shift mode's setup is at the slow scan clock);
# - in functional mode, the rounds of flow/vt_swap.tcl's hold repair.
# Slower flavours only add delay, so shift-mode hold gains and does not
# lose; flow/eco_report.tcl gives both modes' slack afterwards.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl
source $::env(RSS_FLOW_DIR)/vt_swap.tcl

rss_load 6_1_hold.odb $::env(RSS_FUNC_SDC)
set spef $::env(RESULTS_DIR)/6_1_after.spef
if {![file exists $spef]} {
  utl::error FLW 52 "no extracted parasitics in $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
rss_report "functional mode, after the reroute"
rss_report_corners "functional mode, after the reroute"

set target $::env(RSS_ECO_HOLD_TARGET)
# Functional setup slack that a cell made slower must keep, in ps, as in
# the Vt ECO (flow/eco_vt.tcl)
set setup_guard 20

set list_file $::env(RESULTS_DIR)/6_1_touch_shift.txt
if {![file exists $list_file]} {
  utl::error FLW 53 "no shift-mode list in $list_file"
}
set handle [open $list_file]
set names [split [string trim [read $handle]] \n]
close $handle
set targets {}
set kept 0
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    utl::error FLW 54 "touch-up: cell $name from $list_file not found"
  }
  set master [get_property $inst ref_name]
  set parts [rss_vt_stem $master]
  if {$parts eq "" || [regexp {^(fakeram|ICG)} $master]} {
    continue
  }
  set slower [rss_vt_slower [lindex $parts 1]]
  if {$slower eq ""} {
    continue
  }
  if {[rss_slack_at $inst max] > $setup_guard} {
    lappend targets $inst "[lindex $parts 0]$slower"
  } else {
    incr kept
  }
}
set count 0
foreach {inst master} $targets {
  set lib_cell [get_lib_cells -quiet */$master]
  if {[llength $lib_cell] == 0} {
    continue
  }
  replace_cell $inst [lindex $lib_cell 0]
  incr count
}
puts "touch-up: $count cells one flavour slower for shift-mode hold, $kept kept for functional setup"

set slowed [rss_vt_hold $target $setup_guard 10]
puts "touch-up: $slowed cells one flavour slower for functional hold"
rss_report "functional mode, after the touch-up"
rss_report_corners "functional mode, after the touch-up"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
