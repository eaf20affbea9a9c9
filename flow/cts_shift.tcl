# Hold in scan shift mode, after the tree and the functional repair
# (flow/post_cts.tcl). Both trees take scan_clk in shift mode, so the paths
# into the synchronisers' first stages, which cross between trees in
# functional mode and which functional hold repair cannot see, are timed
# within one clock here; so are the chains from QN to SI. On full-a2f2137,
# which lacked this session, they missed hold by up to 51.4 ps at SS after
# routing. Timed with placement estimates and the tree's wire setting, with
# the flow's hold margin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl

rss_load 4_cts.odb $::env(RSS_FLOW_DIR)/rss_shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
rss_report "shift mode after the tree, before hold repair"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
rss_port_hold_margin $::env(RSS_PORT_HOLD_MARGIN) scan_in*
detailed_placement
check_placement -verbose
estimate_parasitics -placement
rss_report "shift mode after hold repair"

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
