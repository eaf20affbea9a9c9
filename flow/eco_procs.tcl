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
