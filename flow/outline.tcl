# Core outline from the synthesised netlist: 2:1, long side north, with cells
# (each scan flop at its twin's area) and macros filling 53% of the core

source [file join [file dirname [info script]] scan_rules.tcl]

read_db $::env(RSS_SYNTH_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name $inst]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core sides on a 2.16 um grid, which holds whole rows (0.27 um) and puts the
# macros' M4 pins on track (0.048 um)
set utilisation 0.53
set grid 2.16
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_height [expr {$grid * round(sqrt($core_area / 2.0) / $grid)}]
set core_width [expr {2 * $core_height}]

# Die margin for the edge pins
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set reached [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $reached]

set outline [open $::env(RSS_OUTLINE) w]
puts $outline [format "DIE_AREA='0 0 %.3f %.3f'" $die_width $die_height]
puts $outline [format "CORE_AREA='%.3f %.3f %.3f %.3f'" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $outline
