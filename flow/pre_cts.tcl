# The SRAM clock pins join the register tree once it is built, so that the
# tree builder puts no SRAM on a macro tree of its own
set ::rss_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected"
  }
  lappend ::rss_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins held off the tree: [llength $::rss_sram_clocks]"
if {[llength $::rss_sram_clocks] != 7} {
  error "expected 7 SRAM clock pins, found [llength $::rss_sram_clocks]"
}

# Clock wires run on M4 to M7; the platform's clock estimate is for M2
set_wire_rc -clock -layer M5

# Each clock mux sits at its clock pin and drives a strong root buffer beside
# it. Placed where its fanout pulled it, the port's driver took 56 ps on a
# long net and the mux 57 ps on the slow edge; at the pin with the wire to
# the tree's first buffer its own, the mux took 77 ps
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach {mux port} {u_core_clock_mux core_clk u_cfg_clock_mux cfg_clk u_noc_clock_mux noc_clk} {
  set inst [$block findInst $mux.u_mux]
  set bterm [$block findBTerm $port]
  if {$inst eq "NULL" || $bterm eq "NULL"} {
    error "clock mux $mux.u_mux or port $port not found"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$box xCenter] - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED

  # The fastest flavour of the same cell
  $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]

  set net [[$inst findITerm Y] getNet]
  set name "[string map {. _} $mux]_root"
  set root [odb::dbInst_create $block $root_master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $out
    }
  }
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $out
  $root setLocation $x [expr {[$core yMin] + [[$inst getMaster] getHeight]}]
  $root setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach mux {u_core_clock_mux u_cfg_clock_mux u_noc_clock_mux} {
  foreach name [list $mux.u_mux "[string map {. _} $mux]_root"] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "clock root %s at %.2f %.2f um" $name [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    $inst setPlacementStatus FIRM
  }
}
