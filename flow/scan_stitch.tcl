# Scan chains by placement: six on core_clk, one on noc_clk, one on cfg_clk,
# so that no chain crosses from one clock tree to another. Each core chain
# takes one strip of the core, climbing its west half and returning down its
# east half, so both ends lie near the scan pins on the south edge.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, clock gates and the root
# muxes (functional input A1). Each net is traced once.
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists ::scan_clock_port($name)]} {
    return $::scan_clock_port($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        ICG* {set port [clock_port [[$inst findITerm CLK] getNet]]}
        AO22* {set port [clock_port [[$inst findITerm A1] getNet]]}
        default {set port [clock_port [[$inst findITerm A] getNet]]}
      }
    }
  }
  set ::scan_clock_port($name) $port
  return $port
}

set domains {core_clk {} noc_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 30 "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of four rows, upward or downward
proc serpentine {flops upward} {
  set band [expr {4 * 270}]
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $across $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Split flops into strips of equal count by x; each strip goes up its west
# half and down its east half
proc chains_of {flops count} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set west {}
    set east {}
    for {set index $first} {$index <= $last} {incr index} {
      if {$index < $middle} {
        lappend west [lindex $by_x $index 1]
      } else {
        lappend east [lindex $by_x $index 1]
      }
    }
    lappend chains [concat [serpentine $west 1] [serpentine $east 0]]
  }
  return $chains
}

set chains [concat [chains_of [dict get $domains core_clk] 6] \
  [chains_of [dict get $domains noc_clk] 1] [chains_of [dict get $domains cfg_clk] 1]]

# Stitch: scan_in[n] to the first SI, each QN to the next SI, the last QN to
# scan_out[n] in place of the tie that the RTL left there
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 31 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set last [lindex $chain end]
  if {[string match *sync_stage1* [$last getName]]} {
    utl::error FLW 32 "chain $index ends on synchroniser stage [$last getName]"
  }
  puts [format "scan chain %d: %d flops, last %s" $index [llength $chain] [$last getName]]
  incr index
}
