# ECO on the routed database, first session: hold in shift mode. Both trees
# take scan_clk there, so the paths into the synchronisers' first stages,
# which cross between trees in functional mode, are timed within one clock.
# Fillers go; the hold buffers are legalised and routed by flow/eco.tcl,
# which reads the cells and nets that this session changed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl

rss_load 5_route.odb $::env(RSS_FLOW_DIR)/rss_shift.sdc
rss_extract $::env(RESULTS_DIR)/5_4_eco_shift.spef
rss_report "shift mode, before"

remove_fillers
set before [rss_snapshot]
repair_timing -hold -hold_margin $::rss_eco_hold_margin
rss_report "shift mode, after hold repair (estimated wires on new nets)"

rss_write_changes $before $::env(RESULTS_DIR)/5_4_eco_shift.changes
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
