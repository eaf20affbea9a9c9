# Detailed route of the hold ECO (flow/eco_hold.tcl), in a session of its
# own: it reads 6_1_hold_guides.odb, whose changed nets have guides and no
# wires, routes them, puts the filler cells back and writes 6_1_hold.odb.
# A database that is routed already (the ECO found nothing to mend) goes
# on unchanged. The routing layers are set as for the global route.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_1_hold_guides.odb
source $::env(PRE_GLOBAL_ROUTE_TCL)

if {[design_is_routed]} {
  puts "hold ECO route: the database is routed, nothing to route"
} else {
  # A stop for want of an access point adds its pins to the file and fails
  # this attempt; make runs the ECO again, with the nets of those pins
  # added to the ones that it routes again (flow/eco_hold.tcl)
  set access_file $::env(RESULTS_DIR)/6_1_hold_access.txt
  set drc_report $::env(REPORTS_DIR)/6_1_eco_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set handle [open $access_file a]
    foreach {line pin} $pins {
      puts $handle $pin
    }
    close $handle
    utl::error FLW 48 "hold ECO route: detailed route stopped ($message), [expr {[llength $pins] / 2}] pins without access point"
  }
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$violations > 0} {
    utl::error FLW 45 "hold ECO route: $violations routing violations, see $drc_report"
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 46 "hold ECO route: unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

orfs_write_db $::env(RESULTS_DIR)/6_1_hold.odb
