# Copy of a netlist with the scan inputs of two flops of one chain swapped,
# a third and two thirds of the way along, from a trace's order file. The
# chain then skips the flops between them, which form a loop of their own.
# Usage: tclsh swap_links.tcl NETLIST ORDER CHAIN OUTPUT

lassign $argv netlist_path order_path chain output_path

set handle [open $order_path]
set order [split [string trim [read $handle]] "\n"]
close $handle

set flops {}
foreach line $order {
  if {[lindex $line 0] == $chain} {
    lappend flops [lindex $line 2]
  }
}
if {[llength $flops] < 3} {
  error "chain $chain has [llength $flops] flops"
}
set names [list [lindex $flops [expr {[llength $flops] / 3}]] [lindex $flops [expr {2 * [llength $flops] / 3}]]]

set handle [open $netlist_path]
set text [read $handle]
close $handle

# Place of the net on the SI pin of a scan flop
proc scan_input {text name} {
  set literal [regsub -all {[][\\$.^*+?(){}|]} $name {\\&}]
  if {![regexp -indices "\n\\s*SDF\\w+\\s+\\\\?$literal\\s*\\(" $text start]} {
    error "scan flop $name not in the netlist"
  }
  set start [lindex $start 0]
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {![regexp -indices {\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)} $statement -> net]} {
    error "scan flop $name has no SI connection"
  }
  lassign $net first last
  return [list [expr {$start + $first}] [expr {$start + $last}]]
}

set ranges [lmap name $names {scan_input $text $name}]
set nets [lmap range $ranges {string range $text {*}$range}]

# Replace the later range first so that the earlier one keeps its place
set edits [lsort -integer -decreasing -index 0 [list \
  [list {*}[lindex $ranges 0] [lindex $nets 1]] \
  [list {*}[lindex $ranges 1] [lindex $nets 0]]]]
foreach edit $edits {
  lassign $edit first last net
  set text [string replace $text $first $last $net]
}

set handle [open $output_path w]
puts -nonewline $handle $text
close $handle
puts "chain $chain: swapped SI of [lindex $names 0] ([string trim [lindex $nets 0]]) and [lindex $names 1] ([string trim [lindex $nets 1]])"
