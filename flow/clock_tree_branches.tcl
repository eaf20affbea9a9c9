# Branch buffers far from their leaves are moved to them, after the tree
# stage and its shift-mode hold repair (flow/cts_shift.tcl).
#
# The tree builder puts each level's buffers at the branch points of its
# H-tree, not at the centre of the loads that it then gives them. In
# full-b26ea78 clkbuf_6_21__f of core_clk stood at (95.3, 134.2) um,
# between u_node_a_lo and u_node_b_lo, and drove nine leaf buffers of the
# ray_in port registers in the channel above u_node_a_lo, 63 to 86 um to
# the west and 29 to 38 um to the north. On the tree stage's estimate that
# wire took 50 ps; globally routed, it read 339 to 367 ps of slew at the
# leaf buffers' inputs and 102 to 122 ps of wire delay at SS. core_clk's
# latest register arrival went from 391 ps on the tree stage's estimate to
# 493 ps at global route, and flow repair could not mend hold at those
# registers' scan inputs (-11.4 ps at FF), whose siblings on other leaves
# were clocked 134 ps earlier.
#
# A buffer whose loads are all leaf buffers (buffers that drive register
# or macro clock pins) is moved to the centre of the box round its loads
# when it stands more than a limit from that centre, measured as the
# Manhattan distance between centres. Its input wire then carries the
# distance to one buffer input instead of its output wire carrying it to
# all its loads. A centre on a macro, or within a margin of one, is moved
# to the nearest point outside. The legaliser then places the cell.
# Only the level above the leaves is moved: higher buffers also drive the
# SRAM clock pins' scheduled buffers (flow/clock_schedule.tcl), whose
# offsets were set on the tree as built. Timing repair after global route
# (flow/post_global_route.tcl and the stock stage) sees the new arrivals.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl

# Centre of an instance, in database units
proc rss_branch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Output net of a one-output clock buffer, or NULL
proc rss_branch_out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Load instances of a net (input pins only)
proc rss_branch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# 1 when inst is a buffer of the clock tree whose loads include a register
# or macro clock pin
proc rss_branch_is_leaf {inst} {
  if {![[$inst getMaster] isCore] || [[$inst getMaster] isSequential]} {
    return 0
  }
  set net [rss_branch_out_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach load [rss_branch_loads $net] {
    if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Moves every buffer above the leaves that stands more than limit_um from
# the centre of its loads' box; keeps centres margin_um off every macro.
# Returns the number moved.
proc rss_pull_branch_buffers {limit_um margin_um} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $micron}]
  set margin [expr {round($margin_um * $micron)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set net [rss_branch_out_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [rss_branch_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    set all_leaves 1
    foreach load $loads {
      if {![rss_branch_is_leaf $load]} {
        set all_leaves 0
        break
      }
    }
    if {!$all_leaves} {
      continue
    }
    set xl Inf; set yl Inf; set xh -Inf; set yh -Inf
    foreach load $loads {
      lassign [rss_branch_centre $load] x y
      set xl [expr {min($xl, $x)}]; set xh [expr {max($xh, $x)}]
      set yl [expr {min($yl, $y)}]; set yh [expr {max($yh, $y)}]
    }
    set cx [expr {round(($xl + $xh) / 2.0)}]
    set cy [expr {round(($yl + $yh) / 2.0)}]
    lassign [rss_branch_centre $inst] x0 y0
    set distance [expr {abs($x0 - $cx) + abs($y0 - $cy)}]
    if {$distance <= $limit} {
      continue
    }
    # Off every macro and its margin, by the shortest way out
    foreach box $macros {
      lassign $box bxl byl bxh byh
      if {$cx > $bxl && $cx < $bxh && $cy > $byl && $cy < $byh} {
        set ways [list [list [expr {$cx - $bxl}] $bxl $cy] [list [expr {$bxh - $cx}] $bxh $cy] \
                       [list [expr {$cy - $byl}] $cx $byl] [list [expr {$byh - $cy}] $cx $byh]]
        lassign [lindex [lsort -real -index 0 $ways] 0] _ cx cy
      }
    }
    set cx [expr {max([$core xMin], min([$core xMax], $cx))}]
    set cy [expr {max([$core yMin], min([$core yMax], $cy))}]
    set master [$inst getMaster]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "clock branch %s: %d loads, %.1f um from their centre, moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
      [$inst getName] [llength $loads] [expr {double($distance) / $micron}] \
      [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
      [expr {double($cx) / $micron}] [expr {double($cy) / $micron}]]
    incr moved
  }
  return $moved
}

# Stage: from the shift-mode result of the tree stage to 4_cts.odb's
# content, which global route reads. Limit 40 um, margin 2 um.
if {[info exists ::env(RSS_BRANCH_STAGE)]} {
  rss_load 4_2_cts_shift.odb $::env(RSS_FUNC_SDC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  report_clock_latency -scene slow
  set moved [rss_pull_branch_buffers 40 2]
  puts "clock branches moved: $moved"
  if {$moved > 0} {
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_clock_latency -scene slow
    rss_report "functional mode after the branch moves"
  }
  # On the global router's parasitics (flow/clock_tree_balance.tcl):
  # first, noc_clk subtrees of at least 8 leaves whose median leaf output
  # comes more than 20 ps after the clock's median are fed past their
  # driver (core_clk's are not: on full-b7f0fa7's tree that made its
  # latest register later, runs/full-64190da.rst); then
  # late leaves are fed again: leaves more than 20 ps after their clock's
  # median leaf output (late arrival at SS), groups of up to 12 leaves
  # within 30 um, 32 ps for the last stage at the start, segments of up to
  # 60 um, drivers at depth 3 or more, three rounds
  source $::env(RSS_FLOW_DIR)/clock_schedule.tcl
  source $::env(RSS_FLOW_DIR)/clock_tree_balance.tcl
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set fed [rss_refeed_leaves {core_clk 20 noc_clk 20} 30 12 32 60 3 3 1 {noc_clk 20}]
  puts "clock refeed: $fed groups fed"
  check_placement -verbose
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  rss_report "functional mode after the refeed, placement estimate"
  orfs_write_db $::env(RESULTS_DIR)/4_3_cts_branches.odb
}
