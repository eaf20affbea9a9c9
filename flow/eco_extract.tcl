# Parasitics of the routed block for the ECO, in a session of its own that
# writes no database: extract_parasitics drops the router's patches from
# the wires in memory. By default the routed database before the ECOs
# (for flow/eco_vt.tcl); RSS_ECO_ODB and RSS_ECO_SPEF name another, such as
# the hold ECO's rerouted database for the touch-up (flow/eco_touch.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl

set odb [expr {[info exists ::env(RSS_ECO_ODB)] ? $::env(RSS_ECO_ODB) : "5_route.odb"}]
set spef [expr {[info exists ::env(RSS_ECO_SPEF)] ? $::env(RSS_ECO_SPEF) : "6_1_eco.spef"}]
rss_load $odb $::env(RSS_FUNC_SDC)
rss_extract $::env(RESULTS_DIR)/$spef
