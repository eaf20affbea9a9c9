# ECO on the routed database, in functional mode: setup and hold misses
# that the extracted wires show are mended by threshold voltage alone
# (flow/vt_swap.tcl), which moves no cell and no wire, so the routed
# database goes to the final report with new masters and no new routing.
# Setup first (faster flavours on failing paths, where the cell keeps 5 ps
# of hold slack), then hold (slower flavours on failing paths, only where
# the cell keeps 20 ps of setup slack). Slew is repaired before routing
# (flow/post_cts.tcl) and in the hold ECO (flow/eco_hold.tcl), shift mode
# before routing (flow/cts_shift.tcl); this session
# reports the functional mode before and after.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl
source $::env(RSS_FLOW_DIR)/vt_swap.tcl

# Setup margin in ps over the extracted wires. The flow's extraction gave
# the sign-off command's own slacks on full-a2f2137 (-83.4 ps at SS in
# functional mode, both), so a small margin covers rounding.
set margin 3

# The wires' parasitics come from flow/eco_extract.tcl: this session must
# not extract, since extract_parasitics drops the router's patches from the
# wires in memory, and this session writes the database. On full-7fecadb
# the ECO extracted and wrote in one session, and the database lost its
# patches: thousands of corner-spacing and via-enclosure faults at
# sign-off. One rule set for the kit: the same wires at every corner.
rss_load 5_route.odb $::env(RSS_FUNC_SDC)
set spef $::env(RESULTS_DIR)/6_1_eco.spef
if {![file exists $spef]} {
  utl::error FLW 43 "no extracted parasitics in $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
rss_report "functional mode, before"
rss_report_corners "functional mode, before"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded

set swapped [rss_vt_swap $margin 5 20]
puts "ECO: $swapped cells swapped to SL"
set slowed [rss_vt_hold $margin 20 10]
puts "ECO: $slowed cells swapped one flavour slower for hold"
rss_report "functional mode, after"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3

orfs_write_db $::env(RESULTS_DIR)/6_1_vt.odb
