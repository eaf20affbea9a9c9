# SRAM clock pins onto the register tree, with the scheduled offsets, and
# cfg_clk balanced to core_clk
source $::env(RSS_FLOW_DIR)/clock_schedule.tcl
source $::env(RSS_FLOW_DIR)/clock_leaf_split.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl
source $::env(RSS_FLOW_DIR)/clock_tree_ends.tcl
source $::env(RSS_FLOW_DIR)/clock_tree_across.tcl

# Leaf nets no wider than 30 um (flow/clock_leaf_split.tcl)
for {set pass 0} {$pass < 6} {incr pass} {
  if {[rss_split_clock_leaves 30] == 0} {
    break
  }
}
global_connect
detailed_placement
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Leaves whose wire from their parent has to run more than 5 um over a
# macro, in groups no wider than 30 um, get a buffer of their own, driven
# by that one of the nearest 4 branch buffers that reach them round the
# macros which brings their inputs closest to their siblings', where it
# keeps the clock's earliest and latest leaf outputs within 5 ps of where
# they were (flow/clock_tree_across.tcl)
if {[rss_feed_across_macros 5 30 4 5] > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
# Late branches lose a tree level (flow/clock_tree_ends.tcl): of the
# branch buffers above the leaf buffers within 10 ps of a clock's latest,
# up to 8 are tried, and each is taken out where the latest leaf output
# and the spread of the leaf outputs both shrink by at least 2 ps
rss_bypass_late_branches 10 2 8
estimate_parasitics -placement
rss_hang_srams slow
rss_balance_cfg slow
orfs_write_db $::env(RESULTS_DIR)/4_1_scheduled.odb

# Port budgets count from the registers' mean clock arrival, which is known
# only once the tree is built, so the SDC is read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(RSS_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -format full_clock_expanded -group_path_count 1
report_tns
report_worst_slack -max
report_worst_slack -min

# Fanout is bounded in the flow's repair only. On full-e26a2ca two select
# nets of u_ingress (window_entry[10] and the skid buffer's valid) reached
# sign-off with 97 and 99 loads on one BUFx10 each, and their loads read up
# to 366 ps of slew at FF against the 320 ps limit.
#
# scan_mode and scan_enable are held at 0 by case analysis in functional
# mode, so the flow's design repair skips their nets and the buffer tree of
# scan_enable (flow/scan_enable_tree.tcl): on full-a2f2137 they reached the
# sign-off command with 635 ps edges at a scan-enable buffer and slow edges
# on the nets that they feed. They are repaired with the case analysis
# lifted.
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_max_fanout $::env(RSS_MAX_FANOUT) [current_design]
repair_design -verbose -slew_margin $::env(RSS_SLEW_MARGIN) -cap_margin $::env(RSS_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_mode scan_enable}]
estimate_parasitics -placement

# Setup repair is bounded: on the old RTL 600 printed rows (40 minutes) moved
# WNS from -209 to -166 ps and no further. With -max_iterations 150 the same
# repair stopped after 453 printed rows and 17 minutes (the option counts
# the tool's own passes, not the rows). Hold is repaired in full.
repair_timing_helper -setup -max_iterations $::env(RSS_SETUP_REPAIR_ITERATIONS)
repair_timing_helper -hold
rss_port_hold_margin $::env(RSS_PORT_HOLD_MARGIN) *
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
