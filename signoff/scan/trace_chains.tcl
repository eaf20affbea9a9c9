# Scan chains traced on a flat netlist from scan_in[c] through SI and QN to
# scan_out[c], across buffers, inverters and the AND with scan_mode before each
# scan_out
# Usage: tclsh trace_chains.tcl NETLIST CHAIN_COUNT OUT_PREFIX [STITCH_LOG]

lassign $argv netlist_path chain_count out_prefix stitch_log
set failures 0

proc failure {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc plain_name {name} {
  return [string map {\\ ""} [string trim $name]]
}

set handle [open $netlist_path]
set text [read $handle]
close $handle

# Index: the master of every instance, the net on every pin, and the loads
# that a chain may pass (SI of a scan flop, A of a buffer or inverter)
set net_pattern {\\\S+|[^\s(){},]+}
set flop_count 0
set gates {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(module|endmodule|input|output|wire|inout)\M} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    lappend alias($left) $right
    lappend alias($right) $left
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance pins]} {
    continue
  }
  set instance [string trim $instance]
  set master_of($instance) $master
  if {[string match SDF* $master]} {
    set on_chain($instance) ""
    incr flop_count
  }
  foreach {match pin net} [regexp -all -inline "\\.(\\w+)\\(\\s*($net_pattern)\\s*\\)" $pins] {
    set net_of($instance,$pin) $net
    if {$pin eq "SI" || ($pin eq "A" && [regexp {^(BUF|HB|INV)} $master])} {
      lappend loads($net) [list $instance $pin]
    }
    if {$pin eq "A" && [regexp {^AND2} $master]} {
      lappend gates $instance
    }
    if {$pin eq "Y"} {
      set driver($net) $instance
    }
  }
}
unset text
puts "netlist: [array size master_of] instances, $flop_count scan flops"

# A chain may also pass the A input of an AND whose B is scan_mode, through
# buffers: the gate that holds scan_out low in functional mode
proc from_scan_mode {net} {
  global driver master_of net_of
  for {set step 0} {$step < 20} {incr step} {
    set names [net_names $net]
    if {"scan_mode" in $names} {
      return 1
    }
    set cell ""
    foreach name $names {
      if {[info exists driver($name)]} {
        set cell $driver($name)
      }
    }
    if {$cell eq "" || ![regexp {^(BUF|HB)} $master_of($cell)] || ![info exists net_of($cell,A)]} {
      return 0
    }
    set net $net_of($cell,A)
  }
  return 0
}

# Every name of a net, through assign statements
proc net_names {net} {
  global alias
  set names [list $net]
  for {set index 0} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    if {[info exists alias($name)]} {
      foreach other $alias($name) {
        if {$other ni $names} {
          lappend names $other
        }
      }
    }
  }
  return $names
}

foreach gate $gates {
  if {[info exists net_of($gate,B)] && [from_scan_mode $net_of($gate,B)]} {
    lappend loads($net_of($gate,A)) [list $gate A]
  }
}

# Scan inputs and output ports reached from one net through buffers and
# inverters, each with the inversion on the way
proc reached {start inverted} {
  global loads master_of net_of
  set hits {}
  set seen {}
  set pending [list [list $start $inverted]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach name [net_names $net] {
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[regexp {^scan_out\[\d+\]$} $name]} {
        lappend hits [list port $name $parity]
      }
      if {![info exists loads($name)]} {
        continue
      }
      foreach load $loads($name) {
        lassign $load instance pin
        if {$pin eq "SI"} {
          lappend hits [list flop $instance $parity]
        } elseif {[info exists net_of($instance,Y)]} {
          lappend pending [list $net_of($instance,Y) [expr {$parity ^ [string match INV* $master_of($instance)]}]]
        }
      }
    }
  }
  return $hits
}

# Functional clock port of a flop: clock buffers back to the root mux input
proc clock_of {instance} {
  global net_of driver master_of
  set net $net_of($instance,CLK)
  for {set step 0} {$step < 100} {incr step} {
    foreach name [net_names $net] {
      if {[regexp {^(core|cfg|noc|scan)_clk$} $name]} {
        return $name
      }
    }
    if {![info exists driver($net)]} {
      return "undriven"
    }
    set cell $driver($net)
    set pin [expr {[string match AO22* $master_of($cell)] ? "A1" : "A"}]
    if {![info exists net_of($cell,$pin)]} {
      return "unknown"
    }
    set net $net_of($cell,$pin)
  }
  return "unknown"
}

# Walk each chain
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inverted 0
  set last ""
  set clocks {}
  set ends ""
  while {1} {
    set flops {}
    set ports {}
    foreach hit [reached $net $inverted] {
      lassign $hit kind name parity
      if {$kind eq "flop"} {
        lappend flops [list $name $parity]
      } else {
        lappend ports [list $name $parity]
      }
    }
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      lassign [lindex $flops 0] last parity
      if {$on_chain($last) ne ""} {
        failure "chain $chain: [plain_name $last] reached again (already on chain $on_chain($last))"
        break
      }
      set on_chain($last) $chain
      incr length
      set inverted [expr {$parity ^ 1}]
      dict set clocks [clock_of $last] 1
      lappend order "$chain $length [plain_name $last] $inverted"
      if {![info exists net_of($last,QN)]} {
        failure "chain $chain: QN of [plain_name $last] drives nothing"
        break
      }
      set net $net_of($last,QN)
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] ends inverted
      break
    } else {
      failure "chain $chain: after $length flops the net $net reaches [llength $flops] scan inputs and ports '[lmap port $ports {lindex $port 0}]'"
      break
    }
  }
  if {$length == 0} {
    failure "chain $chain holds no scan flop"
  }
  if {$ends ne "scan_out\[$chain\]"} {
    failure "chain $chain ends at '$ends', not scan_out\[$chain\]"
  }
  set clocks [dict keys $clocks]
  if {[llength $clocks] != 1} {
    failure "chain $chain has flops on clocks '$clocks'"
  }
  set chain_length($chain) $length
  set chain_inverted($chain) $inverted
  set chain_last($chain) [plain_name $last]
  puts [format "chain %d: %d flops on %s, %s, last %s" $chain $length $clocks \
    [expr {$inverted ? "inverting" : "non-inverting"}] $chain_last($chain)]
}

set orphans 0
foreach instance [array names on_chain] {
  if {$on_chain($instance) eq ""} {
    incr orphans
  }
}
if {$orphans} {
  failure "$orphans scan flops on no chain"
}

# Cross-check against the stitch log, whose last report of each chain wins.
# Later stages may resize a flop but never rename or reorder one.
if {$stitch_log ne ""} {
  if {![file readable $stitch_log]} {
    failure "stitch log $stitch_log not found"
  } else {
    set handle [open $stitch_log]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^scan chain (\d+): (\d+) flops, last (\S+)} $line -> chain length last]} {
        set stitched($chain) [list $length [plain_name $last]]
      }
    }
    close $handle
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      if {![info exists stitched($chain)]} {
        failure "chain $chain missing from the stitch log"
      } elseif {$stitched($chain) ne [list $chain_length($chain) $chain_last($chain)]} {
        failure "chain $chain: stitch log has $stitched($chain), netlist has $chain_length($chain) $chain_last($chain)"
      } else {
        puts "chain $chain agrees with the stitch log"
      }
    }
  }
}

if {$failures} {
  puts "trace: $failures failed"
  exit 1
}

# Order for the test program, and the expected lengths and inversions for
# the testbench
set handle [open $out_prefix.order w]
puts $handle [join $order "\n"]
close $handle

set lengths {}
set inversions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths $chain_length($chain)
  lappend inversions $chain_inverted($chain)
}
set handle [open $out_prefix.svh w]
puts $handle "localparam int CHAIN_COUNT = $chain_count;"
puts $handle "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
# Flat vectors, highest chain first, since Icarus takes no array parameter
puts $handle "localparam bit \[32 * CHAIN_COUNT - 1:0\] CHAIN_LENGTHS = {[join [lmap length [lreverse $lengths] {format "32'd%d" $length}] {, }]};"
puts $handle "localparam bit \[CHAIN_COUNT - 1:0\] CHAIN_INVERSIONS = $chain_count'b[join [lreverse $inversions] {}];"
close $handle
puts "trace: $chain_count chains, every scan flop on exactly one"
