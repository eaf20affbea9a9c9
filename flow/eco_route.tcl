# ECO on the routed database, last session: detailed routing of the nets
# that flow/eco.tcl touched, on the global routes that it saved, then fill.
# The database alone is read: no timing data, which would cost memory that
# the router needs.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
if {![grt::have_routes]} {
  utl::error FLW 43 "ECO: the placed patch has no global routes"
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 40 "ECO: unrouted nets remain"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
