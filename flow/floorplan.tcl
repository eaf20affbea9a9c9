# Pins and macros, placed from the data flow. Sourced by the flow right after
# the outline and the routing tracks are made.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# North pins in the crossbar's order, west to east. Pins alternate between
# M5 and M7 tracks so that each layer carries every other signal.
set north_groups {ray_in_* node_* ray_out_* m_axi_* s_axil_*}
set north_pins {}
foreach pattern $north_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 1 "no port matches $pattern"
  }
  set group_first($pattern) [llength $north_pins]
  lappend north_pins {*}[lsort -dictionary $names]
  set group_last($pattern) [expr {[llength $north_pins] - 1}]
}

set pin_pitch [expr {($core_right - $core_left) / [llength $north_pins]}]
set pin_layers {M5 M7}
set pin_sizes {{0.024 0.192} {0.032 0.192}}
set index 0
foreach name $north_pins {
  set x [expr {$core_left + ($index + 0.5) * $pin_pitch}]
  set layer_index [expr {$index % 2}]
  place_pin -pin_name $name -layer [lindex $pin_layers $layer_index] \
    -location [list $x $die_height] -pin_size [lindex $pin_sizes $layer_index] \
    -force_to_die_boundary
  incr index
}

set pin_span {}
foreach pattern $north_groups {
  dict set pin_span $pattern [list [expr {$core_left + $group_first($pattern) * $pin_pitch}] \
    [expr {$core_left + ($group_last($pattern) + 1) * $pin_pitch}]]
}
puts [format "north pins: %d at %.3f um pitch" [llength $north_pins] $pin_pitch]
dict for {pattern span} $pin_span {
  puts [format "  %-8s %7.2f to %7.2f um" $pattern {*}$span]
}

# South pins, centred: clocks in the middle, then resets and scan controls,
# scan chains outermost
set south_pins {}
foreach pattern {scan_in* core_rst_n cfg_rst_n scan_mode core_clk cfg_clk scan_clk noc_clk scan_enable noc_rst_n scan_out*} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lappend south_pins {*}[lsort -dictionary $names]
}
set south_pitch 1.92
set south_left [expr {$die_width / 2 - $south_pitch * ([llength $south_pins] - 1) / 2.0}]
set index 0
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list [expr {$south_left + $index * $south_pitch}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
if {[llength $north_pins] + [llength $south_pins] != [llength [$block getBTerms]]} {
  utl::error FLW 2 "ports left without a side"
}

# Macros by master. Each pair of columns faces one shared channel, where the
# bank muxes and the SRAM hold buffers go: the west column is mirrored so that
# its pins (on the macro's west edge in R0) face east.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.432] [snap $y 2.16]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

set node_macros [macros_of fakeram7_64x256]
set pool_macros [macros_of fakeram7_256x256]
set spill_macros [macros_of fakeram_256x64]
if {[llength $node_macros] != 4 || [llength $pool_macros] != 2 || [llength $spill_macros] != 1} {
  utl::error FLW 3 "expected 4 node, 2 pool and 1 spill macros"
}

# Port registers take a band under the north pins; pairs share a 20 um
# channel, and groups stand 16 um apart
set port_band 10.8
set channel 19.872
set group_gap 15.984
set stack_gap 2.16
set macro_top [expr {$core_top - $port_band}]

# Node cache under the node pins: buffer A west, buffer B east, low halves on
# top. Names end in _a_hi, _a_lo, _b_hi, _b_lo.
lassign [macro_size [lindex $node_macros 0]] node_width node_height
set node_group [expr {2 * $node_width + $channel}]
lassign [dict get $pin_span node_*] node_west node_east
set node_left [expr {max($core_left, ($node_west + $node_east - $node_group) / 2)}]
set node_right [expr {$node_left + $node_group}]
foreach inst $node_macros {
  set name [$inst getName]
  set x [expr {[string match *_a_* $name] ? $node_left : $node_right - $node_width}]
  set orientation [expr {[string match *_a_* $name] ? "MY" : "R0"}]
  set y [expr {[string match *_lo* $name] ? $macro_top - $node_height : $macro_top - 2 * $node_height - $stack_gap}]
  put_macro $inst $x $y $orientation
}

# Pool banks under the ray output pins, reaching toward the AXI4 side, bank
# 0 west
lassign [macro_size [lindex $pool_macros 0]] pool_width pool_height
set pool_group [expr {2 * $pool_width + $channel}]
lassign [dict get $pin_span ray_out_*] ray_out_west ray_out_east
set pool_left [expr {max($node_right + $group_gap, $ray_out_east - $pool_group / 2)}]
put_macro [lindex $pool_macros 0] $pool_left [expr {$macro_top - $pool_height}] MY
put_macro [lindex $pool_macros 1] [expr {$pool_left + $pool_width + $channel}] [expr {$macro_top - $pool_height}] R0

# Spill table east of the pool and level with its foot, its pins facing the
# spill engine in the channel between them. The AXI4 register slices and
# FIFOs take the space above it, under their pins.
lassign [macro_size [lindex $spill_macros 0]] spill_width spill_height
set spill_left [expr {$pool_left + $pool_group + $channel}]
put_macro [lindex $spill_macros 0] $spill_left [expr {$macro_top - $pool_height}] R0

foreach inst [concat $node_macros $pool_macros $spill_macros] {
  set box [$inst getBBox]
  puts [format "  %-28s %-4s %7.2f %7.2f %7.2f %7.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
