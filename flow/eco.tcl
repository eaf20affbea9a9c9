# ECO on the routed database, run after detailed routing and fill, in
# functional mode once flow/eco_shift.tcl has repaired hold in shift mode.
# It mends what the routed design still misses, with parasitics extracted
# from its own wires, places only what it adds or changes, routes only the
# nets that it touched (flow/eco_route.tcl), and so gives 6_1_fill.odb to
# the final report.
#
# - scan_out: the chain tail reaches the port through an AND with
#   scan_mode, so that the port is low in functional mode, and a port
#   buffer; scan_in: a port buffer where the port drives the first SI;
# - slew, capacitance and fanout, with case analysis lifted from scan_mode
#   and scan_enable so that their trees are repaired too;
# - setup, then hold.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl

rss_load 5_4_eco_shift.odb $::env(RSS_FUNC_SDC)
rss_extract $::env(RESULTS_DIR)/5_5_eco_before.spef
rss_report "functional mode, before"

set before [rss_snapshot]
global_route -start_incremental
set carried [rss_read_changes $::env(RESULTS_DIR)/5_4_eco_shift.changes]

rss_gate_scan_outputs
rss_buffer_scan_inputs

unset_case_analysis [get_ports {scan_mode scan_enable}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_mode scan_enable}]

# Pins are not swapped: a swap changes no cell, so its nets would not be
# found to route again
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(RSS_SETUP_REPAIR_ITERATIONS)
repair_timing -hold -hold_margin $::rss_eco_hold_margin -skip_pin_swap
rss_report "functional mode, after repair (estimated wires on new nets)"

# Place what changed; every other cell stays where it is
set moved [rss_place_changes $before]
global_connect

# Route the touched nets again
set dirty [lsort -unique [concat $carried [rss_dirty_nets $before]]]
foreach net $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $moved cells placed, [llength $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Detailed routing runs in a session of its own (flow/eco_route.tcl): beside
# this session's timing data and parasitics it outgrew the machine's memory
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
