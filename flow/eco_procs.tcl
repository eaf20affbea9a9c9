# Procedures of the ECO on the routed database (flow/eco_vt.tcl)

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

# Delay buffers in front of endpoints, until each has the target hold
# slack (ps) at every corner or has had six. A buffer is added only where
# the endpoint keeps 40 ps of setup slack for it. Names start with the
# prefix and carry a number that insert_buffer appends. Returns the pins
# that could not be mended.
proc rss_pad_hold {pins target prefix {minimum {}}} {
  set master BUFx2_ASAP7_75t_R
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set unmended {}
  foreach pin $pins {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      lappend unmended "$pin (a port)"
      continue
    }
    set count [expr {[dict exists $minimum $pin] ? [dict get $minimum $pin] : 0}]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $sta_pin]] getLocation] x y
    set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    for {set buffers 0} {$buffers < 6} {incr buffers} {
      if {$buffers >= $count && [get_property $sta_pin slack_min] >= $target} {
        break
      }
      if {[get_property $sta_pin slack_max] < 40.0} {
        lappend unmended "$pin (setup slack [get_property $sta_pin slack_max] ps)"
        break
      }
      incr ::rss_pad_count
      insert_buffer -buffer_cell $master -load_pins $sta_pin -location $location \
        -buffer_name "${prefix}_$::rss_pad_count" -net_name "${prefix}_net_$::rss_pad_count"
    }
  }
  return $unmended
}
set ::rss_pad_count 0

# Port paths leave the tree stage with more hold slack than the rest.
# Port input delays count from the mean register arrival, so a port
# register or chain head that is clocked late loses hold slack by its
# offset, and routing moves that offset. On full-e26a2ca scan_in[6] left
# the tree with the flow's 15 ps and reached sign-off at -17.5 ps (FF).
# Only the paths from ports get the margin: a hold uncertainty on the port
# registers' clock pins also held up their chain neighbours' paths. In
# scan shift mode only the scan inputs are taken, whose paths exist in
# that mode alone.
proc rss_port_hold_margin {margin pattern} {
  set inputs {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && ![string match *_clk $name]
        && $name ni {scan_enable scan_mode}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -path_delay min -from $inputs -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  set unmended [rss_pad_hold $pins $margin rss_port_hold]
  puts "port paths: [llength $pins] endpoints under $margin ps of hold slack, $::rss_pad_count buffers so far"
  foreach pin $unmended {
    puts "port paths: not mended, $pin"
  }
}

# Parasitics of the routed wires from flow/eco_extract.tcl, at every corner
proc rss_read_eco_spef {} {
  set spef $::env(RESULTS_DIR)/6_1_eco.spef
  if {![file exists $spef]} {
    utl::error FLW 44 "no extracted parasitics in $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Endpoints with less hold slack than the target at any corner, as
# {pin slack_ps}
proc rss_hold_misses {target} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    lappend misses [list $pin [get_property $path slack]]
  }
  return $misses
}

# Worst setup and hold slack at each corner loaded
proc rss_report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts "ECO $label, $corner corner:"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
}

# Slew misses over the routed wires. On full-bd8ffc7's routed database the
# flow's extraction found 12 pins over the 320 ps limit on three nets that
# the repair before routing had left within its margin on estimates: a
# BUFx2 driving one load 115 um away (385 ps), a BUFx10 with 49 loads
# (329 ps) and an INVx1 driving an output buffer 57 um away (324 ps). The
# driver of each such net is replaced by the weakest stronger buffer or
# inverter of its threshold voltage with which every load of the net sees
# at most the bound (ps) on the same wires; the caller places and routes
# the replaced cells again. Returns the replaced instances; a driver that
# is no buffer or inverter is reported and left. Where no size mends the
# net, because its wire sets the slew, the loads over the bound move to a
# BUFx4 of the same threshold voltage at their centre (eco_slew_*), and
# that buffer is returned with the driver.
set ::rss_drive_sizes {
  BUF {2 3 4 4f 5 6f 8 10 12 12f 16f}
  INV {1 2 3 4 5 6 8 11 13}
}

proc rss_pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc rss_upsize_slew_drivers {bound} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [read $handle]
  close $handle
  set nets [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $lines] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      puts "slew ECO: not mended, $pin (no instance pin)"
      continue
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set replaced {}
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      puts "slew ECO: not mended, net $name (driven by a port or with a port load)"
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
      puts "slew ECO: not mended, net $name (driver [$driver getName] is a $master)"
      continue
    }
    set sizes [dict get $::rss_drive_sizes $family]
    set before [tcl::mathfunc::max {*}[lmap pin $loads {rss_pin_slew $pin}]]
    set mended 0
    foreach bigger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
      set cell [get_lib_cells -quiet */${family}x${bigger}_ASAP7_75t_$vt]
      if {$cell eq ""} {
        continue
      }
      replace_cell [get_cells [$driver getName]] [lindex $cell 0]
      set after [tcl::mathfunc::max {*}[lmap pin $loads {rss_pin_slew $pin}]]
      if {$after <= $bound} {
        set mended 1
        break
      }
    }
    if {$mended} {
      puts [format "slew ECO: net %s, %d loads, driver %s %s -> %s, worst load slew %.1f -> %.1f ps" \
        $name [llength $loads] [$driver getName] $master [[$driver getMaster] getName] $before $after]
      lappend replaced $driver
      continue
    }
    # The wire, not the driver, sets the slew: the driver keeps its cell,
    # and the loads over the bound move to a buffer at their centre
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$master] 0]
    set far [lmap pin $loads {expr {[rss_pin_slew $pin] > $bound ? $pin : [continue]}}]
    set xs [lmap pin $far {lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0}]
    set ys [lmap pin $far {lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 1}]
    set micron [$block getDbUnitsPerMicron]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}] \
                       [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}]]
    incr ::rss_slew_count
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_$vt] 0] -load_pins $far -location $location \
      -buffer_name "eco_slew_$::rss_slew_count" -net_name "eco_slew_net_$::rss_slew_count"
    # insert_buffer appends a number to the name: the buffer is the new
    # driver of the moved loads
    set buffer ""
    foreach iterm [[[$block findITerm [get_full_name [lindex $far 0]]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match eco_slew_* [$buffer getName]]} {
      utl::error FLW 49 "slew ECO: no buffer eco_slew_$::rss_slew_count drives the moved loads of net $name"
    }
    puts [format "slew ECO: net %s, %d loads, driver %s %s: a larger driver gave %.1f ps at best, so %d loads over %.1f ps moved to buffer %s at (%.1f, %.1f) um" \
      $name [llength $loads] [$driver getName] $master $after [llength $far] $bound [$buffer getName] {*}$location]
    lappend replaced $buffer $driver
  }
  return $replaced
}
set ::rss_slew_count 0
