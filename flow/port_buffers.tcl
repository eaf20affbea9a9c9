# Port buffers at their pins. buffer_ports runs before global placement, and
# the placer then puts a port's buffer anywhere on the line from the pin to
# the logic, often at the far end: after global placement in run
# full-a56331d, 505 of 1,822 port buffers stood over 30 um from their pins,
# and the wire from a pin to its buffer, which nothing repairs, broke the
# slew limit at the slow corner. Each buffer moves to its pin here, after
# global placement; the resizer's repair_design then buffers the wire from
# the buffer to the logic, and detailed placement legalises. Needs
# rss_near_port (flow/scan_ports.tcl).

proc rss_port_buffers_to_pins {} {
  set block [ord::get_db_block]
  set moved 0
  set far 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]
        || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [rss_near_port $bterm] x y
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 30} {
      incr far
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "port buffers: $moved moved to their pins, $far of them from over 30 um"
  if {$moved == 0} {
    utl::error FLW 41 "no port buffer found"
  }
  return $moved
}
