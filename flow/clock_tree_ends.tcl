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
# A tree buffer whose loads get the clock later than the other buffers of
# their level by more than a margin is taken out: its loads join its input
# net, so that their branch has one buffer fewer. The change is kept only
# where the latest leaf buffer output of that clock comes earlier by at
# least the gain, and no load of the parent net gets a slower edge than
# the slowest leaf buffer input had before, both on placement parasitics
# at every corner loaded. Buffers that drive leaf buffers or registers are
# never taken out, so that each leaf keeps its buffer: a buffer counts as
# a branch only if all its loads are tree buffers and none is a leaf buffer
# (clkbuf_leaf_*, the leaf splits of flow/clock_leaf_split.tcl among them).

# Arrival (late, rising) at a pin, and its slew, in the SDC's unit (ps)
proc rss_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc rss_slew {pin} {
  get_property [get_pins $pin] slew_max_rise
}

# Clock tree buffers as {inst depth clock}: depth 0 drives from the clock
# mux's root buffer
proc rss_tree_buffers {} {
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

proc rss_median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc rss_bypass_late_branches {margin_ps gain_ps} {
  set block [ord::get_db_block]
  set buffers [rss_tree_buffers]
  set taken {}
  foreach clock {core noc cfg} {
    # Buffers of this clock by depth, and which of them are leaves
    set by_depth [dict create]
    set leaves {}
    foreach entry $buffers {
      lassign $entry inst depth name
      if {$name ne $clock} {
        continue
      }
      dict lappend by_depth $depth $inst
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
    if {[llength $leaves] == 0} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {rss_arrival [$leaf getName]/Y}]]
    set slowest [tcl::mathfunc::max {*}[lmap leaf $leaves {rss_slew [$leaf getName]/A}]]
    # Candidates: internal buffers below the top whose loads are late
    set candidates {}
    dict for {depth insts} $by_depth {
      if {$depth == 0 || ![dict exists $by_depth [expr {$depth + 1}]]} {
        continue
      }
      set median [rss_median [lmap inst [dict get $by_depth [expr {$depth + 1}]] {rss_arrival [$inst getName]/A}]]
      foreach inst $insts {
        if {$inst in $leaves} {
          continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        set late [tcl::mathfunc::max {*}[lmap iterm $loads {rss_arrival [[$iterm getInst] getName]/A}]]
        if {$late - $median > $margin_ps} {
          lappend candidates [list [expr {$late - $median}] $inst $loads]
        }
      }
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate excess inst loads
      set name [$inst getName]
      set parent [[$inst findITerm A] getNet]
      set own [[$inst findITerm Y] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $parent
      }
      estimate_parasitics -placement
      set now [tcl::mathfunc::max {*}[lmap leaf $leaves {rss_arrival [$leaf getName]/Y}]]
      set edge 0
      foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
          set edge [expr {max($edge, [rss_slew [[$iterm getInst] getName]/A])}]
        }
      }
      set verdict [expr {$now <= $latest - $gain_ps && $edge <= $slowest}]
      puts [format "clock branch %s (%s_clk): loads %.1f ps late, latest leaf %.1f -> %.1f ps, edge %.1f (bound %.1f) ps: %s" \
        $name $clock $excess $latest $now $edge $slowest [expr {$verdict ? "taken out" : "kept"}]]
      if {$verdict} {
        set latest $now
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
