# Procedures of the ECO on the routed database (flow/eco_shift.tcl,
# flow/eco.tcl)

# Hold margin in ps. The ECO times the extracted wires with the kit's
# extraction rules, as sign-off does: on full-3614cf8 the flow's extraction
# gave the same worst setup (-63.4 ps, func) and hold (-50.0 ps, shift) as
# the sign-off command, so the placement-stage margin of 15 ps is not needed
# here, and with it shift-mode hold repair took 772 buffers.
set ::rss_eco_hold_margin 5

# Parasitics from the routed wires, with the kit's extraction rules. The
# technology in the database carries no via resistance, so the cuts get the
# platform's values (its setRC.tcl, there in kilohms) for the extraction
# and lose them again before the database is written.
proc rss_extract {spef} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {name ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set layer [$tech findLayer $name]
    lappend saved $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  if {![info exists ::rss_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::rss_process_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {layer ohms} $saved {
    $layer setResistance $ohms
  }
  # One rule set for the kit: the same wires at every corner
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Load the routed database with one mode's constraints. The two modes live
# in sessions of their own: the SDC's port budgets cannot be read twice.
proc rss_load {odb sdc} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Slack and electrical misses at every corner loaded. The violation counts
# come from the report: the fanout counter of this build stopped the
# session with signal 11 (in CheckFanouts).
proc rss_report {label} {
  set report $::env(REPORTS_DIR)/eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set misses [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  puts "ECO $label: $misses slew and capacitance violations"
}

# Master, place and nets of every instance, to find what the ECO changed
proc rss_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $snapshot
}

# Cells changed by an earlier session of the ECO (flow/eco_shift.tcl)
set ::rss_carried_cells [dict create]

proc rss_changed {before inst} {
  set name [$inst getName]
  if {[dict exists $::rss_carried_cells $name]} {
    return 1
  }
  if {![dict exists $before $name]} {
    return 1
  }
  lassign [dict get $before $name] master location
  return [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
}

# Legalise new and resized cells while every other cell is locked
proc rss_place_changes {before} {
  set locked {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[rss_changed $before $inst]} {
      incr count
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $count
}

# Nets on a pin of a new, resized or moved cell, or of a removed one
proc rss_dirty_nets {before} {
  set block [ord::get_db_block]
  set dirty [dict create]
  foreach inst [$block getInsts] {
    if {![rss_changed $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    foreach net_name [lindex $entry 2] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set dirty $net_name $net
      }
    }
  }
  return [dict values $dirty]
}

# Changed cells and dirty nets, for the next session
proc rss_write_changes {before path} {
  set handle [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[rss_changed $before $inst]} {
      puts $handle [list cell [$inst getName]]
    }
  }
  foreach net [rss_dirty_nets $before] {
    puts $handle [list net [$net getName]]
  }
  close $handle
}

# Read them back: the cells count as changed here too, and the nets are
# disconnected and connected again at one pin, so that incremental global
# routing sees them as changed. Returns the nets.
proc rss_read_changes {path} {
  set block [ord::get_db_block]
  set handle [open $path]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line kind name
    switch $kind {
      cell {dict set ::rss_carried_cells $name 1}
      net {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 41 "ECO: net $name of the earlier session is gone"
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
          $iterm disconnect
          $iterm connect $net
        }
        lappend nets $net
      }
      default {utl::error FLW 42 "ECO: cannot read '$line' in $path"}
    }
  }
  close $handle
  return $nets
}

# A point in the core next to a port
proc rss_near_port {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

proc rss_new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan_out[n]: chain tail AND scan_mode, then a port buffer
proc rss_gate_scan_outputs {} {
  set block [ord::get_db_block]
  set mode_net [[$block findBTerm scan_mode] getNet]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set tail [$bterm getNet]
    lassign [rss_near_port $bterm] x y
    $bterm disconnect
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    set port [odb::dbNet_create $block "scan_out_port_$index"]
    set gate [rss_new_cell AND2x2_ASAP7_75t_R "scan_out_gate_$index" $x $y]
    set buffer [rss_new_cell BUFx4f_ASAP7_75t_R "scan_out_buffer_$index" $x $y]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port
    $bterm connect $port
    incr count
  }
  puts "ECO: $count scan outputs gated with scan_mode"
}

# scan_in[n]: a port buffer where the port reaches anything but one buffer
proc rss_buffer_scan_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    lassign [rss_near_port $bterm] x y
    set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
    set buffer [rss_new_cell BUFx4f_ASAP7_75t_R "scan_in_buffer_$index" $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr count
  }
  puts "ECO: $count scan inputs buffered"
}
