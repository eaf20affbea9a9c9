# Clock tree, routing and final settings, included by flow/config.mk

# Clock tree: SRAM clock pins off the tree while it is built, then hung on
# the register tree with their scheduled offsets (flow/clock_schedule.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)pre_cts.tcl
export RSS_FLOW_DIR = $(FLOW_DIR)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60

# Setup repair after the tree and after global route works on the worst 5%
# of the violating endpoints: on the old RTL's 6,094 endpoints a full repair
# after the tree moved WNS by 10 ps in 60 iterations of several seconds each.
# Hold is repaired in full.
export TNS_END_PERCENT = 5

# Repair after the tree: fanout bound, slew and capacitance margin in
# percent, and the hold slack in ps that paths from the ports must have
# (flow/post_cts.tcl, flow/eco_procs.tcl)
export RSS_MAX_FANOUT = 64
export RSS_SLEW_MARGIN = 20
export RSS_PORT_HOLD_MARGIN = 45
# repair_timing -max_iterations for setup, after the tree and global route
export RSS_SETUP_REPAIR_ITERATIONS = 150

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_global_route.tcl

# The stock metrics reports take several minutes a stage at this size
export SKIP_REPORT_METRICS = 1

# Final report: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)pre_final_report.tcl
