# Late branches of the clock trees lose one tree level.
#
# The tree builder puts each level's buffers at the branch points of its
# H-tree and moves those that fall on an SRAM out of it. In full-1e5ad52
# clkbuf_5_12_0 of core_clk, with its two loads, sat in the channel west
# of u_node_b_lo, and the leaves of those loads lay 130 to 140 um away in
# the channels east of it. Their leaf buffers took the clock about 25 ps
# after those of every other branch, and their registers set core_clk's
# insertion delay (352.8 ps against 350 at the slow corner). Moving the
# two loads to the centre of their leaves only moved the long wire up one
# level, where its slow edge cost as much in the next buffer (runs/ends.rst).
#
# The branch buffers above the leaf buffers whose output comes within a
# margin of the clock's latest are tried one at a time, deepest first: the
# buffer's loads join its input net, so that their branch has one buffer
# fewer. The change is kept only where the latest leaf buffer output of
# that clock and the spread of all leaf buffer outputs both shrink by at
# least the gain, and no load of the parent net gets a slower edge than
# the slowest leaf buffer input had before, on placement parasitics at
# every corner loaded; otherwise the loads go back. Buffers that drive
# leaf buffers or registers are never taken out, so that each leaf keeps
# its buffer and its parent: a buffer counts as a branch only if all its
# loads are tree buffers and none is a leaf buffer (clkbuf_leaf_*). The
# leaf splits of flow/clock_leaf_split.tcl hang below the leaf buffers and
# are not measured.

# Arrival (late, rising) at a pin, and its slew, in the SDC's unit (ps)
proc rss_branch_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc rss_branch_slew {pin} {
  get_property [get_pins $pin] slew_max_rise
}

# Clock tree buffers as {inst depth clock}: depth 0 drives from the clock
# mux's root buffer
proc rss_branch_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set depth 0
    set driver $inst
    while 1 {
      set net [[$driver findITerm A] getNet]
      set up ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set up [$iterm getInst]
        }
      }
      if {$up eq "" || ![string match clkbuf_* [$up getName]]} {
        break
      }
      set driver $up
      incr depth
    }
    regexp {_u_(core|noc|cfg)_clock_mux_root_net$} [[$output getNet] getName] -> clock
    if {![info exists clock]} {
      set clock other
    }
    lappend buffers [list $inst $depth $clock]
    unset clock
  }
  return $buffers
}

proc rss_branch_median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc rss_bypass_late_branches {margin_ps gain_ps trials} {
  set block [ord::get_db_block]
  set buffers [rss_branch_buffers]
  set taken {}
  foreach clock {core noc cfg} {
    # Buffers of this clock by depth, and which of them are leaves
    set by_depth [dict create]
    set depth_of [dict create]
    set leaves {}
    foreach entry $buffers {
      lassign $entry inst depth name
      if {$name ne $clock} {
        continue
      }
      dict lappend by_depth $depth $inst
      dict set depth_of $inst $depth
      set internal 1
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && (![string match clkbuf_* $load] || [string match clkbuf_leaf_* $load])} {
          set internal 0
        }
      }
      if {!$internal} {
        lappend leaves $inst
      }
    }
    # The leaf buffers proper, at whose outputs the tree is measured
    set ends [lmap leaf $leaves {expr {[string match clkbuf_leaf_* [$leaf getName]] ? $leaf : [continue]}}]
    if {[llength $ends] == 0} {
      continue
    }
    set outputs [lmap leaf $ends {rss_branch_arrival [$leaf getName]/Y}]
    set latest [tcl::mathfunc::max {*}$outputs]
    set earliest [tcl::mathfunc::min {*}$outputs]
    set slowest [tcl::mathfunc::max {*}[lmap leaf $ends {rss_branch_slew [$leaf getName]/A}]]
    # Candidates: the branch buffers above the leaf buffers whose output
    # comes within the margin of the latest, deepest first, latest first
    set lateness [dict create]
    foreach leaf $ends output $outputs {
      if {$output < $latest - $margin_ps} {
        continue
      }
      set inst $leaf
      while 1 {
        set up ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set up [$iterm getInst]
          }
        }
        if {$up eq "" || ![dict exists $depth_of $up]} {
          break
        }
        set inst $up
        if {[dict get $depth_of $inst] == 0 || $inst in $leaves} {
          continue
        }
        if {![dict exists $lateness $inst] || [dict get $lateness $inst] < $output} {
          dict set lateness $inst $output
        }
      }
    }
    set candidates {}
    dict for {inst output} $lateness {
      lappend candidates [list [dict get $depth_of $inst] [expr {$output - $earliest}] $inst]
    }
    set candidates [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $candidates]]
    puts [format "clock branches of %s_clk: %d leaf buffers, leaf outputs %.1f to %.1f ps, %d branch buffers by depth {%s}, %d above leaves within %.1f ps of the latest" \
      $clock [llength $ends] $earliest $latest [llength [concat {*}[dict values $by_depth]]] \
      [join [lmap depth [lsort -integer [dict keys $by_depth]] {format "%d: %d" $depth [llength [dict get $by_depth $depth]]}] ", "] \
      [llength $candidates] $margin_ps]
    foreach candidate [lrange $candidates 0 [expr {$trials - 1}]] {
      lassign $candidate depth excess inst
      set name [$inst getName]
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set parent [[$inst findITerm A] getNet]
      set own [[$inst findITerm Y] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $parent
      }
      estimate_parasitics -placement
      set outputs [lmap leaf $ends {rss_branch_arrival [$leaf getName]/Y}]
      set now [tcl::mathfunc::max {*}$outputs]
      set now_earliest [tcl::mathfunc::min {*}$outputs]
      set edge 0
      foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
          set edge [expr {max($edge, [rss_branch_slew [[$iterm getInst] getName]/A])}]
        }
      }
      set verdict [expr {$now <= $latest - $gain_ps && $now - $now_earliest <= $latest - $earliest - $gain_ps && $edge <= $slowest}]
      puts [format "clock branch %s (%s_clk, depth %d): leaf outputs %.1f to %.1f -> %.1f to %.1f ps, parent net's slowest edge %.1f (bound %.1f) ps: %s" \
        $name $clock $depth $earliest $latest $now_earliest $now $edge $slowest [expr {$verdict ? "taken out" : "kept"}]]
      if {$verdict} {
        set latest $now
        set earliest $now_earliest
        [$inst findITerm A] disconnect
        estimate_parasitics -placement
        lappend taken $inst $own
      } else {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $own
        }
        estimate_parasitics -placement
      }
    }
  }
  foreach {inst net} $taken {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "clock branches: [expr {[llength $taken] / 2}] tree buffers taken out"
  return [expr {[llength $taken] / 2}]
}
