# Late clock leaves fed again on the global router's parasitics, in the
# branch stage (flow/clock_tree_branches.tcl).
#
# The tree stage builds and tunes the trees on placement estimates, which
# draw each clock wire as a straight line on M5. On full-b26ea78 the global
# router's parasitics then put core_clk's register clocks at 252.1 to
# 355.7 ps at SS (mean of early and late), and the routed wires at 279.8
# to 383.6 ps: the spread of about 104 ps missed the 80 ps skew limit and
# the latest register the 350 ps insertion limit, and both were there at
# global route. Globally routed, the same tree (full-08baba2, before this
# step) showed why: the leaves west of u_node_a_lo and u_node_a_hi hang on
# level-6 buffers in the channel at x = 93 um, 50 to 70 um east of them
# (one drives ten leaves with 214 to 230 ps of slew at their inputs), or on
# feed buffers whose own driver, after the tree stage's bypass, takes a
# 100 um wire from clkbuf_3_2_0 with 137 ps of slew. Their outputs came at
# 370 to 411 ps (late, SS) against 300 to 330 ps for most leaves.
#
# Here the design is routed globally, with the clock layers of the global
# route stage, and every leaf buffer (a tree buffer that drives register
# clock pins, not an SRAM) whose output comes more than a margin after its
# clock's median leaf output (late arrival at SS) is fed again. Late leaves
# of one clock are grouped by nearness; each group gets a new buffer of
# the tree's master at its centre, and that buffer hangs, with up to three
# more buffers spaced on the way, on the output net of the tree buffer
# whose predicted arrival at the group's leaf inputs comes closest to the
# median leaf input. Only buffers from the tree's fourth level down (depth
# 3 and more) drive feeds: the trunk and the first levels carry the whole
# tree, and feeds hung on them in a trial made every leaf later. The
# prediction is the driver's output arrival, a fixed delay for each buffer
# on the way and a measured one for the last, and the wire estimate of each
# segment. The changed nets are routed again (incremental global route),
# and a group whose leaves did not come at least 2 ps earlier goes back to
# its old parents. The last stage's delay of the next round is the mean
# that the kept groups measured. Tree buffers left without loads are
# removed at the end.
#
# On full-08baba2's tree (the same as full-b26ea78's), this session's
# global route put core_clk's leaf outputs (mean of early and late, SS) at
# 298.1 / 322.8 / 399.6 / 402.2 ps (earliest, median, 99th percentile,
# latest), about 20 ps above what full-b26ea78's routed wires gave for the
# same tree (279.8 / 301.5 / 379.9 / 383.6 ps at its registers), with the
# same spread. Three rounds took them to 292.8 / 326.7 / 343.1 / 344.9 ps
# (31 groups fed; runs/full-08baba2.rst).

source $::env(RSS_FLOW_DIR)/clock_tree_ends.tcl

set ::rss_refeed_master BUFx12_ASAP7_75t_SL
set ::rss_refeed_count 0

# Wire estimate, ps for a Manhattan distance in um: the distributed delay
# of an M5 wire (0.5 r c d^2 with the platform's M5 values) plus a tree
# buffer's output resistance (about 0.15 kohm) on that wire's capacitance
proc rss_refeed_wire {um} {
  expr {0.5 * 0.0193 * 0.1716 * $um * $um + 0.15 * 0.1716 * $um}
}

proc rss_refeed_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc rss_refeed_driver {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Late rising arrival at a pin in ps (all corners loaded: the slow one), or
# "" where the pin has none
proc rss_refeed_late {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Tree buffers of core_clk and noc_clk, as two dicts {clock {inst ...}}:
# leaves (they drive register clock pins) and branches (the others). Leaf
# splits and feeds take their parent's clock. Buffers that drive an SRAM
# clock pin are left out of both.
proc rss_refeed_tree {leaves_var branches_var {depth_var ""}} {
  upvar 1 $leaves_var leaves $branches_var branches
  if {$depth_var ne ""} {
    upvar 1 $depth_var depth_of
  }
  set depth_of [dict create]
  set leaves [dict create]
  set branches [dict create]
  set names {core core_clk noc noc_clk cfg cfg_clk}
  set clock_of [dict create]
  set entries [lsort -integer -index 1 [rss_branch_buffers]]
  foreach entry $entries {
    lassign $entry inst depth clock
    if {[dict exists $names $clock]} {
      set clock [dict get $names $clock]
    } else {
      set parent [rss_refeed_driver $inst]
      if {$parent ne "" && [dict exists $clock_of $parent]} {
        set clock [dict get $clock_of $parent]
      }
    }
    dict set clock_of $inst $clock
  }
  foreach entry $entries {
    lassign $entry inst depth clock
    dict set depth_of $inst $depth
    set clock [dict get $clock_of $inst]
    if {$clock ni {core_clk noc_clk}} {
      continue
    }
    set registers 0
    set blocks 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        incr blocks
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$blocks > 0} {
      continue
    }
    if {$registers > 0} {
      dict lappend leaves $clock $inst
    } else {
      dict lappend branches $clock $inst
    }
  }
}

proc rss_refeed_quantiles {values} {
  set values [lsort -real $values]
  set n [llength $values]
  list [lindex $values 0] [lindex $values [expr {$n / 2}]] \
    [lindex $values [expr {min($n - 1, int(0.99 * $n))}]] [lindex $values end]
}

# Leaf outputs of each clock, late and (with rss_arrival loaded) the mean
# of early and late that the own clock check reads
proc rss_refeed_summary {label} {
  rss_refeed_tree leaves branches
  dict for {clock insts} $leaves {
    set late {}
    foreach inst $insts {
      set value [rss_refeed_late [$inst getName]/Y]
      if {$value ne ""} {
        lappend late $value
      }
    }
    puts [format "clock refeed %s %s: %d leaves, late outputs %.1f / %.1f / %.1f / %.1f ps (earliest, median, 99th, latest)" \
      $label $clock [llength $insts] {*}[rss_refeed_quantiles $late]]
    if {[info commands rss_arrival] ne ""} {
      set means [lmap inst $insts {rss_arrival [$inst getName]/Y $clock slow}]
      puts [format "clock refeed %s %s: mean of early and late, outputs %.1f / %.1f / %.1f / %.1f ps" \
        $label $clock {*}[rss_refeed_quantiles $means]]
    }
  }
}

# Predicted arrival at the group's leaf inputs: the driver's output, the
# buffers on the way (one buffer load each) and the last buffer (the
# group's leaves), each with its segment's wire. On full-08baba2's tree the
# plain wire estimate came out 10 to 30 ps short on the global router's
# parasitics, which detour round the macros, so it counts one and a half
# times; the last stage is measured again each round.
set ::rss_refeed_mid_ps 22.0
proc rss_refeed_predict {out stages segment last_ps} {
  set wire [expr {1.5 * [rss_refeed_wire $segment]}]
  expr {$out + ($stages - 1) * ($::rss_refeed_mid_ps + $wire) + $last_ps + $wire}
}

# Best driver and chain length for a group centre: {driver stages
# predicted} or "" where none comes within reach
proc rss_refeed_choose {centre drivers target last_ps max_segment_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $centre cx cy
  set best ""
  set best_error Inf
  dict for {inst out} $drivers {
    lassign [rss_refeed_centre $inst] x y
    set um [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]
    for {set stages 1} {$stages <= 4} {incr stages} {
      set segment [expr {$um / $stages}]
      if {$segment > $max_segment_um} {
        continue
      }
      set predicted [rss_refeed_predict $out $stages $segment $last_ps]
      set error [expr {abs($predicted - $target) + 0.02 * $um}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $inst $stages $predicted]
      }
    }
  }
  return $best
}

# One round: returns {kept measured_stage_ps}
proc rss_refeed_round {margin_ps group_um group_size last_ps max_segment_um min_depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::rss_refeed_master]
  rss_refeed_tree leaves branches depth_of
  set groups {}
  set before [dict create]
  set target [dict create]
  foreach clock [dict keys $leaves] {
    set inputs {}
    set late {}
    set outputs {}
    foreach leaf [dict get $leaves $clock] {
      set in [rss_refeed_late [$leaf getName]/A]
      set out [rss_refeed_late [$leaf getName]/Y]
      if {$in eq "" || $out eq ""} {
        continue
      }
      lappend inputs $in
      lappend outputs $out
      dict set before $leaf $out
    }
    dict set target $clock [lindex [rss_refeed_quantiles $inputs] 1]
    set bound [expr {[lindex [rss_refeed_quantiles $outputs] 1] + [dict get $margin_ps $clock]}]
    dict for {leaf out} $before {
      if {$leaf in [dict get $leaves $clock] && $out > $bound} {
        lappend late [list $leaf $out]
      }
    }
    puts [format "clock refeed %s: median leaf input %.1f ps, %d leaf outputs over %.1f ps" \
      $clock [dict get $target $clock] [llength $late] $bound]
    # Groups: the latest leaf left and the late leaves near it
    set late [lsort -real -decreasing -index 1 $late]
    set left [lmap entry $late {lindex $entry 0}]
    while {[llength $left]} {
      set seed [lindex $left 0]
      lassign [rss_refeed_centre $seed] sx sy
      set near {}
      foreach leaf $left {
        lassign [rss_refeed_centre $leaf] x y
        set um [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
        if {$um <= $group_um} {
          lappend near [list $um $leaf]
        }
      }
      set group [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$group_size - 1}]] {lindex $entry 1}]
      set rest {}
      foreach leaf $left {
        if {$leaf ni $group} {
          lappend rest $leaf
        }
      }
      set left $rest
      lappend groups [list $clock $group]
    }
  }
  if {![llength $groups]} {
    return [list 0 $last_ps]
  }

  # Drivers: branch buffers with an arrival
  set drivers [dict create]
  foreach clock [dict keys $branches] {
    foreach inst [dict get $branches $clock] {
      if {[dict get $depth_of $inst] < $min_depth} {
        continue
      }
      set out [rss_refeed_late [$inst getName]/Y]
      if {$out ne ""} {
        dict set drivers $clock $inst $out
      }
    }
  }

  global_route -start_incremental
  set built {}
  foreach entry $groups {
    lassign $entry clock group
    set x 0
    set y 0
    foreach leaf $group {
      lassign [rss_refeed_centre $leaf] lx ly
      incr x $lx
      incr y $ly
    }
    set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set choice [rss_refeed_choose $centre [dict get $drivers $clock] [dict get $target $clock] $last_ps $max_segment_um]
    if {$choice eq ""} {
      puts "clock refeed $clock: no driver for [llength $group] leaves from [[lindex $group 0] getName]"
      continue
    }
    lassign $choice driver stages predicted
    # The driver must not hang below a leaf of the group
    set up $driver
    set below 0
    while {$up ne ""} {
      if {$up in $group} {
        set below 1
        break
      }
      set up [rss_refeed_driver $up]
      if {$up ne "" && ![string match clkbuf_* [$up getName]]} {
        break
      }
    }
    if {$below} {
      puts "clock refeed $clock: [$driver getName] hangs below the group of [[lindex $group 0] getName]"
      continue
    }
    lassign [rss_refeed_centre $driver] bx by
    lassign $centre cx cy
    set dx [expr {$cx - $bx}]
    set dy [expr {$cy - $by}]
    set total [expr {abs($dx) + abs($dy)}]
    set name "clkbuf_refeed_[incr ::rss_refeed_count]"
    set input [[$driver findITerm Y] getNet]
    set cells {}
    set nets {}
    for {set i 1} {$i <= $stages} {incr i} {
      # Along the L from the driver to the centre, the last at the centre
      set along [expr {$total * $i / double($stages)}]
      if {$along <= abs($dx)} {
        set px [expr {$bx + ($dx < 0 ? -$along : $along)}]
        set py $by
      } else {
        set px $cx
        set py [expr {$by + ($dy < 0 ? -($along - abs($dx)) : ($along - abs($dx)))}]
      }
      set cell [odb::dbInst_create $block $master "${name}_$i"]
      set output [odb::dbNet_create $block "${name}_${i}_net"]
      $output setSigType CLOCK
      [$cell findITerm A] connect $input
      [$cell findITerm Y] connect $output
      $cell setLocation [expr {int($px - [$master getWidth] / 2)}] [expr {int($py - [$master getHeight] / 2)}]
      $cell setPlacementStatus PLACED
      lappend cells $cell
      lappend nets $output
      set input $output
    }
    set parents {}
    foreach leaf $group {
      set pin [$leaf findITerm A]
      lappend parents [list $leaf [$pin getNet]]
      $pin disconnect
      $pin connect $input
    }
    set segment [expr {$total / double($dbu) / $stages}]
    lappend built [list $clock $group $parents $cells $nets $driver $stages $predicted $segment [dict get $drivers $clock $driver]]
  }
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing

  # Keep or undo, group by group
  set undo {}
  set kept 0
  set stage_sum 0.0
  set stage_n 0
  foreach entry $built {
    lassign $entry clock group parents cells nets driver stages predicted segment driver_before
    set old 0.0
    set new 0.0
    set inputs 0.0
    foreach leaf $group {
      set old [expr {$old + [dict get $before $leaf]}]
      set new [expr {$new + [rss_refeed_late [$leaf getName]/Y]}]
      set inputs [expr {$inputs + [rss_refeed_late [$leaf getName]/A]}]
    }
    set n [llength $group]
    set old [expr {$old / $n}]
    set new [expr {$new / $n}]
    set inputs [expr {$inputs / $n}]
    set driver_out [rss_refeed_late [$driver getName]/Y]
    set text [format "clock refeed %s: %d leaves from %s, %s + %d stages, leaf inputs %.1f (predicted %.1f, target %.1f), outputs %.1f -> %.1f ps" \
      $clock $n [[lindex $group 0] getName] [$driver getName] $stages $inputs $predicted [dict get $target $clock] $old $new]
    if {$new > $old - 2.0} {
      lappend undo $entry
      puts "$text: undone"
    } else {
      incr kept
      # The chain's measured stage, less the wire estimate
      # The last stage as measured, the rest as predicted
      set stage_sum [expr {$stage_sum + $inputs - [rss_refeed_predict $driver_before $stages $segment 0.0]}]
      incr stage_n
      puts "$text: kept"
    }
  }
  if {[llength $undo]} {
    global_route -start_incremental
    foreach entry $undo {
      lassign $entry clock group parents cells nets
      foreach pair $parents {
        lassign $pair leaf net
        set pin [$leaf findITerm A]
        $pin disconnect
        $pin connect $net
      }
      foreach cell $cells {
        odb::dbInst_destroy $cell
      }
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  set measured $last_ps
  if {$stage_n} {
    set measured [expr {$stage_sum / $stage_n}]
  }
  return [list $kept $measured]
}

# Tree buffers left without loads
proc rss_refeed_prune {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Late subtrees fed one level higher.
#
# On full-b7f0fa7's routed database (6_1_eco.spef, SS) noc_clk's registers
# were clocked 254.8 to 340.7 ps after the port, 85.8 ps apart against the
# 80 ps skew limit, and the 1,023 registers under clkbuf_2_1_0 (the
# north-west quarter) at 288.5 to 340.7 ps, median 320.5 ps, against 254.8
# to 303.0 ps for the other quarters. That quarter hangs on clkbuf_1_0_1, a
# repeater that clkbuf_1_0_0 drives alone, 15 um from it: one buffer more
# than the east half on the way from the root. The refeed (below) cannot
# mend a whole quarter, since its feeds hang on buffers that come after
# that repeater.
#
# A branch buffer whose leaves' median output comes more than a margin
# after the clock's median leaf output (late arrival at SS, global router's
# parasitics) is fed from the output of its driver's driver, which takes
# the driver's delay out of its subtree. Subtrees with an SRAM clock pin
# are left alone (their offsets were set on the tree as built, in
# flow/clock_schedule.tcl). The changed net is routed again (incremental
# global route), and the move is kept only where the clock's leaf outputs
# (latest less earliest) come at least 2 ps closer; otherwise it is undone.
# Higher branches are tried first, and no subtree is moved twice.
#
# A trial on full-b7f0fa7's tree (branch stage and global route from its
# 4_2_cts_shift.odb, registers read with estimate_parasitics
# -global_routing at SS) moved clkbuf_2_1_0 of noc_clk (its 42 leaves'
# median output 344.6 -> 326.2 ps on the branch stage's route) and of
# core_clk. noc_clk's registers came at 275.7 to 314.5 ps (38.8 ps apart)
# against 267.8 to 362.5 ps (94.7 ps) on the same reading of full-b7f0fa7's
# global route; core_clk's at 293.4 to 367.1 ps (73.7 ps) against 293.6 to
# 349.4 ps (55.8 ps), so the branch stage applies the step to noc_clk
# alone.

# Leaves under a tree buffer and whether an SRAM clock pin is among its
# loads: {leaves sram}
proc rss_skip_walk {inst} {
  set found {}
  set sram 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set sram 1
      continue
    }
    if {[dict exists $::rss_skip_leaf $load]} {
      lappend found $load
    }
    if {[string match clkbuf_* [$load getName]]} {
      lassign [rss_skip_walk $load] more below
      lappend found {*}$more
      set sram [expr {$sram || $below}]
    }
  }
  list $found $sram
}

# Late leaf outputs of a list of leaves
proc rss_skip_outputs {insts} {
  set values {}
  foreach inst $insts {
    set value [rss_refeed_late [$inst getName]/Y]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return $values
}

proc rss_skip_spread {insts} {
  set values [lsort -real [rss_skip_outputs $insts]]
  expr {[lindex $values end] - [lindex $values 0]}
}

# margin_ps: dict of clock to margin; min_leaves: smallest subtree tried.
# Returns the number of subtrees moved.
proc rss_skip_repeaters {margin_ps min_leaves} {
  rss_refeed_tree leaves branches depth_of
  set moved 0
  dict for {clock insts} $leaves {
    if {![dict exists $margin_ps $clock]} {
      continue
    }
    set ::rss_skip_leaf [dict create]
    foreach leaf $insts {
      dict set ::rss_skip_leaf $leaf 1
    }
    set median [lindex [rss_refeed_quantiles [rss_skip_outputs $insts]] 1]
    set bound [expr {$median + [dict get $margin_ps $clock]}]
    set done [dict create]
    set candidates [lsort -integer -index 1 [lmap inst [dict get $branches $clock] {list $inst [dict get $depth_of $inst]}]]
    foreach entry $candidates {
      lassign $entry inst depth
      set repeater [rss_refeed_driver $inst]
      if {$repeater eq "" || ![string match clkbuf_* [$repeater getName]]} {
        continue
      }
      set driver [rss_refeed_driver $repeater]
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        continue
      }
      lassign [rss_skip_walk $inst] subtree sram
      if {$sram || [llength $subtree] < $min_leaves} {
        continue
      }
      set overlap 0
      foreach leaf $subtree {
        if {[dict exists $done $leaf]} {
          set overlap 1
          break
        }
      }
      if {$overlap} {
        continue
      }
      set outputs [rss_skip_outputs $subtree]
      if {![llength $outputs]} {
        continue
      }
      set sub_median [lindex [rss_refeed_quantiles $outputs] 1]
      if {$sub_median <= $bound} {
        continue
      }
      set spread_before [rss_skip_spread $insts]
      set pin [$inst findITerm A]
      set old_net [$pin getNet]
      global_route -start_incremental
      $pin disconnect
      $pin connect [[$driver findITerm Y] getNet]
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      set spread_after [rss_skip_spread $insts]
      set sub_after [lindex [rss_refeed_quantiles [rss_skip_outputs $subtree]] 1]
      set text [format "clock skip %s: %s (%d leaves, median output %.1f ps against %.1f) fed from %s past %s, subtree median %.1f -> %.1f ps, spread %.1f -> %.1f ps" \
        $clock [$inst getName] [llength $subtree] $sub_median $median [$driver getName] [$repeater getName] \
        $sub_median $sub_after $spread_before $spread_after]
      if {$spread_after > $spread_before - 2.0} {
        global_route -start_incremental
        $pin disconnect
        $pin connect $old_net
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        puts "$text: undone"
        continue
      }
      puts "$text: kept"
      incr moved
      foreach leaf $subtree {
        dict set done $leaf 1
      }
    }
  }
  return $moved
}

# Rounds on both trees: late bounds per clock in ps (late arrival at SS on
# the global router's parasitics), groups of up to group_size leaves within
# group_um of the latest, segments of at most max_segment_um
proc rss_refeed_leaves {margin_ps group_um group_size last_ps max_segment_um min_depth rounds {route 1} {skip_margin_ps {}}} {
  if {$route} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
    global_route -congestion_iterations 30 -verbose
  }
  estimate_parasitics -global_routing
  rss_refeed_summary before
  if {[dict size $skip_margin_ps]} {
    puts "clock skip: [rss_skip_repeaters $skip_margin_ps 8] subtrees fed one level higher"
    rss_refeed_summary "after the skips"
  }
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [rss_refeed_round $margin_ps $group_um $group_size $last_ps $max_segment_um $min_depth] kept measured
    puts [format "clock refeed round %d: %d groups kept, last stage %.1f ps (was %.1f)" $round $kept $measured $last_ps]
    set last_ps $measured
    incr total $kept
    rss_refeed_summary "after round $round"
    if {$kept == 0} {
      break
    }
  }
  puts "clock refeed: [rss_refeed_prune] tree buffers without loads removed"
  return $total
}
