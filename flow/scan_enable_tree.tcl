# Buffer tree for scan_enable. The port is held constant by case analysis in
# both modes, so the flow's design repair leaves its net alone, and one port
# would otherwise drive every SE pin. Loads are grouped by place, 24 to a
# buffer, level by level until the port drives one root buffer.

proc spread_net {source_net loads level} {
  set block [ord::get_db_block]
  set fanout 24
  if {[llength $loads] == 1} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source_net
    }
    return
  }

  # Strips by x, each strip in y order, cut into groups of 24
  set placed {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {([llength $placed] + $fanout - 1) / $fanout}]
  set strips [expr {max(1, int(sqrt($groups)))}]
  set per_strip [expr {([llength $placed] + $strips - 1) / $strips}]
  set master [[ord::get_db] findMaster [expr {$level ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]]
  set inputs {}
  set count 0
  for {set first 0} {$first < [llength $placed]} {incr first $per_strip} {
    set strip [lsort -integer -index 1 [lrange $placed $first [expr {$first + $per_strip - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
      set group [lrange $strip $start [expr {$start + $fanout - 1}]]
      set name "scan_enable_buffer_${level}_$count"
      set net [odb::dbNet_create $block "scan_enable_${level}_$count"]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry load_x load_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr count
    }
  }
  spread_net $source_net $inputs [expr {$level + 1}]
}

set scan_enable_net [[[ord::get_db_block] findBTerm scan_enable] getNet]
set scan_enable_loads [$scan_enable_net getITerms]
spread_net $scan_enable_net $scan_enable_loads 0
puts "scan_enable: [llength $scan_enable_loads] loads through a buffer tree"
