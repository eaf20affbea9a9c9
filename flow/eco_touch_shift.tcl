# Hold touch-up after the hold ECO's reroute, scan shift mode: the cells on
# the paths that miss the target on the new wires, written for
# flow/eco_touch.tcl, which gives them a slower flavour where functional
# setup allows. The hold ECO routes every net again from its guides, so
# endpoints that it did not touch can lose hold slack; this session reads
# the rerouted database's own parasitics (6_1_after.spef).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl
source $::env(RSS_FLOW_DIR)/vt_swap.tcl

rss_load 6_1_hold.odb $::env(RSS_FLOW_DIR)/rss_shift.sdc
set spef $::env(RESULTS_DIR)/6_1_after.spef
if {![file exists $spef]} {
  utl::error FLW 51 "no extracted parasitics in $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
rss_report "shift mode, after the reroute"
rss_report_corners "shift mode, after the reroute"

set target $::env(RSS_ECO_HOLD_TARGET)
set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $target]
set misses [llength $ends]
set cells [rss_path_cells $ends]
set ends {}
set handle [open $::env(RESULTS_DIR)/6_1_touch_shift.txt w]
dict for {name cell} $cells {
  puts $handle $name
}
close $handle
puts "touch-up: shift mode, $misses endpoints under $target ps, [dict size $cells] cells on their paths"
