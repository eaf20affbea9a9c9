source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
rss_port_buffers_to_pins
if {[rss_gate_scan_outputs] != 8} {
  utl::error FLW 35 "expected 8 scan outputs"
}
rss_buffer_scan_inputs

# Every endpoint constrained, every register clocked, no loop. Ports are
# held to their budgets by the SDC itself, and the reset inputs have only a
# bound.
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  utl::error FLW 40 "check_setup found unconstrained or unclocked logic"
}
