# Checks on the finished floorplan: every supply pin on its net, each supply
# net in one piece from its pins, and every macro legal. The flow stops here
# on a failure.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Grid connectivity. The platform gives M8 and M9 no resistance, which the
# grid checker refuses, so they get the extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt} message]} {
    lappend failures "grid $net_name: $message"
  }
}

# Macros: fixed, on the manufacturing grid, inside the core, clear of each
# other and of the rows
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
proc boxes_overlap {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED FIXED}} {
    lappend failures "macro $name is $status"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap $box [$row getBBox]]} {
      lappend failures "macro $name lies over row [$row getName]"
      break
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 20 "[llength $failures] floorplan checks failed"
}
puts "floorplan checks: supply pins, grid and [llength $macros] macros pass"
