# Clock leaves across a macro from their parent get a feed on their side.
#
# The tree builder puts each level's buffers at the branch points of its
# H-tree and moves those that fall on an SRAM to the nearest free edge, so
# a branch buffer can stand on one side of a macro with some of its leaf
# buffers on the other. In full-b896cac clkbuf_6_26__f and clkbuf_6_27__f
# of core_clk stood just west of u_pool_bank0 and drove three leaf buffers
# in the channel just east of it, 40 to 46 um away. M6 over the macro
# carries the pool's buses, and the router took those clock wires round
# the macro's top or bottom edge, 135 um for one net. Routed, the three
# leaves had 94 to 97 ps of input slew and came 30 to 37 ps after their
# siblings; they set core_clk's insertion delay and skew and one port
# register's skew. The tree stage's estimate draws the wire straight over
# the macro and sees none of it (runs/full-b896cac.rst). Re-parenting the
# leaves to other buffers of their parent's level reached 14 of the 76
# leaves across a macro, but none of these three, since no such buffer
# stood on their side.
#
# Here the leaves whose wire from their parent has to run more than a
# limit over a macro, along either L-shaped route, are grouped by parent
# and by nearness, up to a size, and each group gets a new buffer of the
# parent's master, placed at the group's centre. Its driver is a branch
# buffer of the same clock at the parent's level or the one above, so that
# the group's registers keep their number of stages or take one more;
# where they take one more, the arrival that they are given is still
# their siblings'. The candidates are the nearest few such buffers with an
# L-shaped route to the group that crosses no macro; in a channel between
# two macros that is a buffer at one of the channel's ends. On
# full-b896cac's tree the only buffers of the level above that reached the
# three leaves that way stood 85 to 135 um off, and their inputs came 40
# to 50 ps late on the placement estimate; a buffer of the parent's own
# level at the channel's end brings one more stage and a shorter wire.
#
# The candidates are tried in rounds, every group on its next candidate at
# once, with one estimate of the placement parasitics a round: a trial a
# group took 17 s on the full block. Of a group's candidates, the one whose
# leaf inputs come closest to the mean input of the parent's other loads
# is taken, at every corner loaded. A group is fed only where, with the
# feeds taken before it, its clock's earliest and latest leaf buffer
# outputs stay within a bound of where they were before any feed;
# otherwise it stays on its parent and is listed. A parent left without loads is removed. Two trials on
# full-b896cac's tree stage set these rules: without the bound, two groups
# on one branch buffer of core_clk made its latest leaf output 16.8 ps
# later, and groups that mixed parents put leaves from both sides of
# u_pool_bank1 into one group that no candidate could serve. A limit of
# two groups a driver, tried in the first run of this stage, turned away
# the third of the three late leaves from the only buffer at its channel's
# end, 1.7 ps from its target.
#
# A group that stays on its parent is routed round the macro, which the
# estimate does not see: three leaves in full-b896cac came 30 to 37 ps
# late, and in the first try of full-2f1d47f a noc_clk leaf and a core_clk
# leaf came about 100 and 110 ps late once globally routed. They had been
# kept because their best feeds lay 18 and 56 ps from the target, beyond a
# tolerance of 10 ps. So every group takes its best feed, and only the
# bound, a few picoseconds on the clock's spread, keeps one on its parent.

# Centre of an instance, in database units
proc rss_across_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Length in database units of the segment from a to b inside a rectangle,
# by clipping the segment to it
proc rss_across_inside {a b box} {
  lassign $a x0 y0
  lassign $b x1 y1
  lassign $box xl yl xh yh
  set t0 0.0
  set t1 1.0
  set dx [expr {double($x1 - $x0)}]
  set dy [expr {double($y1 - $y0)}]
  foreach {p q} [list [expr {-$dx}] [expr {$x0 - $xl}] $dx [expr {$xh - $x0}] \
                      [expr {-$dy}] [expr {$y0 - $yl}] $dy [expr {$yh - $y0}]] {
    if {$p == 0} {
      if {$q <= 0} {
        return 0.0
      }
      continue
    }
    set t [expr {double($q) / $p}]
    if {$p < 0} {
      if {$t > $t1} {
        return 0.0
      }
      set t0 [expr {max($t0, $t)}]
    } else {
      if {$t < $t0} {
        return 0.0
      }
      set t1 [expr {min($t1, $t)}]
    }
  }
  expr {max(0.0, $t1 - $t0) * hypot($dx, $dy)}
}

# Length in database units of the segment inside all macros
proc rss_across_segment {a b boxes} {
  set length 0.0
  foreach box $boxes {
    set length [expr {$length + [rss_across_inside $a $b $box]}]
  }
  return $length
}

# Length in database units inside the macros of the shorter of the two
# L-shaped wires from a to b: a wire between them has to run at least that
# far over the macros unless it goes round them
proc rss_across_length {a b boxes} {
  lassign $a x0 y0
  lassign $b x1 y1
  set first [expr {[rss_across_segment $a [list $x1 $y0] $boxes] + [rss_across_segment [list $x1 $y0] $b $boxes]}]
  set second [expr {[rss_across_segment $a [list $x0 $y1] $boxes] + [rss_across_segment [list $x0 $y1] $b $boxes]}]
  expr {min($first, $second)}
}

# Driver instance of the net on an instance's input A, or ""
proc rss_across_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc rss_across_inputs {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Arrivals that are numbers: a pin without one reads -INF, which made the
# target of eight groups -INF in the first try of full-2f1d47f
proc rss_across_finite {values} {
  set finite {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend finite $value
    }
  }
  return $finite
}

proc rss_across_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Earliest and latest leaf buffer output of each clock
proc rss_across_spread {leaves_of} {
  set spread [dict create]
  dict for {clock leaves} $leaves_of {
    set outputs [lmap leaf $leaves {rss_branch_arrival [$leaf getName]/Y}]
    dict set spread $clock [list [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs]]
  }
  return $spread
}

# Leaves that one feed may drive: in full-b896cac the tree builder's
# buffers above the leaves drove 4 to 12
set ::rss_feed_group_size 8

# Feeds the groups; returns the number of buffers added
proc rss_feed_across_macros {limit_um group_um candidates bound_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set depth_of [dict create]
  set clock_of [dict create]
  set by_level [dict create]
  set leaves_of [dict create]
  set entries [rss_branch_buffers]
  foreach entry $entries {
    lassign $entry inst depth clock
    dict set depth_of $inst $depth
    dict set clock_of $inst $clock
  }
  # Leaf splits drive nets not named after their clock; the parent's clock
  # is theirs
  foreach entry $entries {
    lassign $entry inst depth clock
    set parent [rss_across_driver $inst]
    if {$clock eq "other" && $parent ne "" && [dict exists $clock_of $parent]} {
      set clock [dict get $clock_of $parent]
      dict set clock_of $inst $clock
    }
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      dict lappend leaves_of $clock $inst
    } else {
      dict lappend by_level "$clock $depth" $inst
    }
  }
  # Leaves across a macro, grouped by parent and nearness
  set groups {}
  set across [dict create]
  set parent_of [dict create]
  foreach leaf [concat {*}[dict values $leaves_of]] {
    set parent [rss_across_driver $leaf]
    if {$parent eq "" || ![dict exists $depth_of $parent]} {
      continue
    }
    set length [rss_across_length [rss_across_centre $parent] [rss_across_centre $leaf] $boxes]
    if {$length > $limit} {
      dict lappend across [list [dict get $clock_of $parent] $parent] $leaf
      dict set parent_of $leaf $parent
    }
  }
  dict for {key members} $across {
    set clock [lindex $key 0]
    while {[llength $members] > 0} {
      set first [lindex $members 0]
      lassign [rss_across_centre $first] fx fy
      set near {}
      set rest {}
      foreach leaf $members {
        lassign [rss_across_centre $leaf] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance <= $group_um * $dbu} {
          lappend near [list $distance $leaf]
        } else {
          lappend rest $leaf
        }
      }
      # The nearest up to the size limit; the others wait for a group
      set near [lsort -integer -index 0 $near]
      set group [lmap entry [lrange $near 0 [expr {$::rss_feed_group_size - 1}]] {lindex $entry 1}]
      foreach entry [lrange $near $::rss_feed_group_size end] {
        lappend rest [lindex $entry 1]
      }
      lappend groups [list $clock $group]
      set members $rest
    }
  }
  puts [format "clock leaves across a macro (over %.1f um inside): %d groups of %d leaves" \
    $limit_um [llength $groups] [llength [concat {*}[lmap group $groups {lindex $group 1}]]]]

  # Per group: target, centre, candidates, and a feed buffer on its net
  set leaves_all [concat {*}[dict values $leaves_of]]
  set spread_before [rss_across_spread $leaves_of]
  set work {}
  set index 0
  foreach entry $groups {
    lassign $entry clock group
    set parents {}
    foreach leaf $group {
      if {[dict get $parent_of $leaf] ni $parents} {
        lappend parents [dict get $parent_of $leaf]
      }
    }
    set parent [lindex $parents 0]
    set depth [dict get $depth_of $parent]
    set others {}
    foreach one $parents {
      foreach iterm [rss_across_inputs [[$one findITerm Y] getNet]] {
        if {[$iterm getInst] ni $group} {
          set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
          lappend others $value
        }
      }
    }
    set others [rss_across_finite $others]
    if {[llength $others] == 0} {
      set others [rss_across_finite [lmap leaf [dict get $leaves_of $clock] {rss_branch_arrival [$leaf getName]/A}]]
    }
    set target [rss_across_mean $others]
    set before [lmap leaf $group {rss_branch_arrival [$leaf getName]/A}]
    set x 0
    set y 0
    foreach leaf $group {
      lassign [rss_across_centre $leaf] lx ly
      incr x $lx
      incr y $ly
    }
    set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set drivers {}
    foreach level [list [expr {$depth - 1}] $depth] {
      if {![dict exists $by_level "$clock $level"]} {
        continue
      }
      foreach inst [dict get $by_level "$clock $level"] {
        set there [rss_across_centre $inst]
        if {$inst in $parents || [rss_across_length $there $centre $boxes] > 0} {
          continue
        }
        lappend drivers [list [expr {abs([lindex $there 0] - [lindex $centre 0]) + abs([lindex $there 1] - [lindex $centre 1])}] $inst]
      }
    }
    set drivers [lsort -integer -index 0 $drivers]
    set names [lmap leaf $group {$leaf getName}]
    if {[llength $drivers] == 0} {
      puts [format "clock feed %s_clk {%s} from {%s} (depth %d): no buffer of depth %d or %d reaches them without crossing a macro, kept" \
        $clock [join $names] [join [lmap one $parents {$one getName}]] $depth [expr {$depth - 1}] $depth]
      continue
    }
    incr index
    set master [$parent getMaster]
    set feed [odb::dbInst_create $block $master "clkbuf_feed_${index}_[$parent getName]"]
    set feed_net [odb::dbNet_create $block "clknet_feed_${index}_[$parent getName]"]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    foreach leaf $group {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $feed_net
    }
    $feed setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [lindex $centre 1]
    $feed setPlacementStatus PLACED
    lappend work [dict create clock $clock parents $parents group $group target $target before $before \
      drivers $drivers feed $feed feed_net $feed_net tried {} names $names depth $depth]
  }
  # Rounds: each group on its next candidate
  for {set round 0} {$round < $candidates} {incr round} {
    set live 0
    set updated {}
    foreach item $work {
      set feed [dict get $item feed]
      if {[[$feed findITerm A] getNet] ne "NULL"} {
        [$feed findITerm A] disconnect
      }
      set drivers [dict get $item drivers]
      dict set item current [lindex $drivers $round]
      if {$round < [llength $drivers]} {
        [$feed findITerm A] connect [[[lindex $drivers $round 1] findITerm Y] getNet]
        incr live
      }
      lappend updated $item
    }
    set work $updated
    if {$live == 0} {
      break
    }
    estimate_parasitics -placement
    set updated {}
    foreach item $work {
      set driver [dict get $item current]
      if {$driver ne ""} {
        set now [lmap leaf [dict get $item group] {rss_branch_arrival [$leaf getName]/A}]
        set cost [tcl::mathfunc::max {*}[lmap value $now {expr {abs($value - [dict get $item target])}}]]
        dict lappend item tried [list $cost [lindex $driver 1] [lindex $driver 0] $now]
      }
      lappend updated $item
    }
    set work $updated
  }
  # The leaves go back to their parents, and then each group in turn
  # takes its best candidate. The feed is kept only
  # where its clock's earliest and latest leaf buffer outputs stay within
  # the bound of where they were before any feed, since a long wire on a
  # branch buffer slows all of its branch. The groups whose best feed
  # lies nearest its target go first: in the third try of full-2f1d47f,
  # taken in the order found, groups 41 to 77 ps off used up the bound and
  # turned away one 3.2 ps off
  set ranked {}
  foreach item $work {
    set costs [lmap trial [dict get $item tried] {lindex $trial 0}]
    set best [expr {[llength $costs] ? [tcl::mathfunc::min {*}$costs] : 1e9}]
    lappend ranked [list $best $item]
  }
  set work [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
  foreach item $work {
    set feed [dict get $item feed]
    if {[[$feed findITerm A] getNet] ne "NULL"} {
      [$feed findITerm A] disconnect
    }
    foreach leaf [dict get $item group] {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect [[[dict get $parent_of $leaf] findITerm Y] getNet]
    }
  }
  estimate_parasitics -placement
  set spread [rss_across_spread $leaves_of]
  set added 0
  set emptied {}
  foreach item $work {
    set feed [dict get $item feed]
    set feed_net [dict get $item feed_net]
    set parents [dict get $item parents]
    set from [join [lmap one $parents {$one getName}]]
    set clock [dict get $item clock]
    set best ""
    foreach trial [lsort -real -index 0 [dict get $item tried]] {
      lassign $trial cost driver distance now
      puts [format "clock feed %s_clk {%s} from {%s} (depth %d), driver %s at %.1f um: leaf inputs %s -> %s ps, target %.1f" \
        $clock [join [dict get $item names]] $from [dict get $item depth] [$driver getName] \
        [expr {$distance / double($dbu)}] [join [lmap value [dict get $item before] {format %.1f $value}] /] \
        [join [lmap value $now {format %.1f $value}] /] [dict get $item target]]
      if {$best eq ""} {
        set best $trial
      }
    }
    set verdict "no candidate"
    if {$best ne ""} {
      set driver [lindex $best 1]
      foreach leaf [dict get $item group] {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $feed_net
      }
      [$feed findITerm A] connect [[$driver findITerm Y] getNet]
      estimate_parasitics -placement
      set now [rss_across_spread [dict create $clock [dict get $leaves_of $clock]]]
      lassign [dict get $spread $clock] earliest latest
      lassign [dict get $now $clock] now_earliest now_latest
      if {$now_latest <= $latest + $bound_ps && $now_earliest >= $earliest - $bound_ps} {
        incr added
        foreach one $parents {
          if {$one ni $emptied} {
            lappend emptied $one
          }
        }
        puts [format "clock feed %s_clk {%s}: fed by %s from %s, %.1f ps from the target; leaf buffer outputs %.1f to %.1f -> %.1f to %.1f ps" \
          $clock [join [dict get $item names]] [$feed getName] [$driver getName] [lindex $best 0] \
          $earliest $latest $now_earliest $now_latest]
        continue
      }
      set verdict [format "through %s the leaf buffer outputs would go from %.1f to %.1f ps to %.1f to %.1f ps" \
        [$driver getName] $earliest $latest $now_earliest $now_latest]
      [$feed findITerm A] disconnect
      foreach leaf [dict get $item group] {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [[[dict get $parent_of $leaf] findITerm Y] getNet]
      }
    }
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
    puts [format "clock feed %s_clk {%s}: %s, kept on {%s}" $clock [join [dict get $item names]] $verdict $from]
  }
  foreach parent $emptied {
    set parent_net [[$parent findITerm Y] getNet]
    if {[llength [rss_across_inputs $parent_net]] == 0} {
      [$parent findITerm A] disconnect
      puts "clock feed: [$parent getName] has no loads left and is removed"
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $parent_net
    }
  }
  estimate_parasitics -placement
  set spread_after [rss_across_spread $leaves_of]
  dict for {clock figures} $spread_before {
    lassign $figures earliest latest
    lassign [dict get $spread_after $clock] now_earliest now_latest
    puts [format "clock feeds of %s_clk: leaf buffer outputs %.1f to %.1f ps before, %.1f to %.1f ps after" \
      $clock $earliest $latest $now_earliest $now_latest]
  }
  puts "clock feeds: $added buffers added"
  return $added
}
