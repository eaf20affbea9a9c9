# Clock tree, offset, hold buffer and Vt targets on one database, run
# through the flow's "run" target so that both corners are loaded

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc check {name passed figures} {
  global failures
  if {$passed} {
    puts "CHECK $name PASS $figures"
  } else {
    puts "CHECK $name FAIL $figures"
    incr failures
  }
}

proc input_file {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [file normalize $::env($variable)]
  }
  return $default
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc figure {value} {
  return [format %.1f $value]
}

# Matching row pattern of an instance, or nothing
proc scheduled {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

# The offset table is the first list-table of the document. Each row is
# "* - " then "  - " per further cell; deeper lines continue a cell. The
# header must name the columns "instances", "offset (ps)" and "path it
# pays for", and may add "fast offset (ps)" where the fast corner differs.
# Instances are glob patterns, bare or in double backquotes, separated by
# commas or spaces; an offset is a number of ps. Returns {pattern {slow ps
# fast ps}}.
proc read_offset_table {path} {
  if {![file exists $path]} {
    error "offset table $path is missing"
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set start [lsearch -regexp $lines {^\s*\.\. list-table::}]
  if {$start < 0} {
    error "$path has no list-table"
  }
  regexp {^(\s*)} [lindex $lines $start] -> directive_indent
  set rows {}
  set header_rows ""
  for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} {
      continue
    }
    regexp {^(\s*)} $line -> indent
    if {[string length $indent] <= [string length $directive_indent]} {
      break
    }
    set number [expr {$index + 1}]
    if {[regexp {^\s*:header-rows:\s*(\S+)\s*$} $line -> header_rows]} {
      continue
    }
    if {[regexp {^\s*:[a-z-]+:} $line]} {
      continue
    }
    if {[regexp {^\s*\* - (.*)$} $line -> text]} {
      lappend rows [list $number [list $text]]
    } elseif {[regexp {^\s*- (.*)$} $line -> text] && [llength $rows]} {
      lset rows end 1 [linsert [lindex $rows end 1] end $text]
    } elseif {[llength $rows]} {
      set cells [lindex $rows end 1]
      lset rows end 1 end "[lindex $cells end] [string trim $line]"
    } else {
      error "$path line $number is not part of a list-table row"
    }
  }
  if {$header_rows ne "1"} {
    error "$path: the list-table needs :header-rows: 1"
  }
  if {![llength $rows]} {
    error "$path: the list-table has no header row"
  }

  set header {}
  foreach cell [lindex $rows 0 1] {
    lappend header [string tolower [regsub -all {\s+} [string trim $cell] " "]]
  }
  set columns {}
  foreach name {instances "offset (ps)" "path it pays for"} {
    set column [lsearch -exact $header $name]
    if {$column < 0} {
      error "$path: the list-table has no column \"$name\" (header: [join $header {, }])"
    }
    lappend columns $column
  }
  lassign $columns instance_column offset_column path_column
  set fast_column [lsearch -exact $header "fast offset (ps)"]
  if {$fast_column < 0} {
    set fast_column $offset_column
  }

  set table {}
  foreach row [lrange $rows 1 end] {
    lassign $row number cells
    if {[llength $cells] != [llength $header]} {
      error "$path line $number: row has [llength $cells] cells, the header [llength $header]"
    }
    set patterns {}
    foreach word [split [string map {, " "} [lindex $cells $instance_column]] " "] {
      if {$word eq ""} {
        continue
      }
      regexp {^``(.*)``$} $word -> word
      if {![regexp {^[A-Za-z0-9_.*?\[\]]+$} $word]} {
        error "$path line $number: \"$word\" is not an instance pattern"
      }
      lappend patterns $word
    }
    set offset [string trim [lindex $cells $offset_column]]
    set fast [string trim [lindex $cells $fast_column]]
    if {![llength $patterns] || ![regexp {^[0-9]+(\.[0-9]+)?$} $offset] || ![regexp {^[0-9]+(\.[0-9]+)?$} $fast]} {
      error "$path line $number: row not understood: [join $cells { | }]"
    }
    if {[string trim [lindex $cells $path_column]] eq ""} {
      error "$path line $number: no path given for [join $patterns {, }]"
    }
    foreach pattern $patterns {
      if {[dict exists $table $pattern]} {
        error "$path line $number: $pattern has a second row"
      }
      dict set table $pattern [list slow $offset fast $fast]
    }
  }
  return $table
}

# Clock cells that a tree walk passes, and the input that it follows
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    ICG* {return [$inst findITerm CLK]}
    AO22* {return [$inst findITerm A1]}
    BUF* - INV* - CKINV* {return [$inst findITerm A]}
  }
  return NULL
}

# Driving cells from a pin back to a port, as {port cells}
proc clock_source {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $cells] < 200} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $cells]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend cells $driver
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $cells]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Whether a register clock pin lies below a net, through clock cells
proc reaches_register {net} {
  global register_pins
  if {$net eq "NULL"} {
    return 0
  }
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[dict exists $register_pins $pin]} {
        return 1
      }
      set inst [$pin getInst]
      if {[clock_input $inst] ne $pin} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return 0
}

# Pins of a clock's network in the command mode, from its sources along
# every timing edge that stays on the clock
proc clock_network_pins {clock} {
  set found {}
  set pending [$clock sources]
  foreach pin $pending {
    dict set found $pin 1
  }
  while {[llength $pending]} {
    set next {}
    foreach pin $pending {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set to [[$edges next] to_pin]
          if {![dict exists $found $to] && [sta::is_clock $to]} {
            dict set found $to 1
            lappend next $to
          }
        }
        $edges finish
      }
    }
    set pending $next
  }
  return [dict keys $found]
}

# Clock-path slew limits of the constraints read, {clock ps}: those set
# on clocks, without -data_path alone
proc clock_path_limits {} {
  set limits {}
  foreach arguments $::slew_limits {
    set flags {}
    set words {}
    foreach word $arguments {
      if {$word in {-clock_path -data_path -rise -fall}} {
        lappend flags $word
      } else {
        lappend words $word
      }
    }
    lassign $words value objects
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
      continue
    }
    foreach object $objects {
      if {[sta::object_type $object] eq "Clock"} {
        set clock [get_name $object]
        set limit [ps [sta::time_ui_sta $value]]
        if {![dict exists $limits $clock] || $limit < [dict get $limits $clock]} {
          dict set limits $clock $limit
        }
      }
    }
  }
  return $limits
}

# Worst slew on each limited clock's network at both corners, as {passed
# figures}
proc clock_slew {mode limits} {
  set passed 1
  set figures {}
  dict for {clock limit} $limits {
    set pins [clock_network_pins [get_clocks $clock]]
    if {![llength $pins]} {
      set passed 0
      lappend figures "$mode $clock reaches no pin"
      continue
    }
    foreach corner {slow fast} {
      set scenes [sta::find_scenes $corner]
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        foreach vertex [$pin vertices] {
          foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
            if {$slew > $worst} {
              set worst $slew
              set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
              incr over
            }
          }
        }
      }
      if {$over} {
        set passed 0
      }
      lappend figures "$mode $corner $clock worst [figure $worst] ps at $worst_pin (limit [figure $limit] ps), $over transitions over on [llength $pins] clock network pins"
    }
  }
  return [list $passed $figures]
}

# Early and late mean of the rising arrival at a pin, {clock {corner ps}}
proc rise_arrival {pin} {
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner seconds} $corners {
      dict set times $clock $corner [ps $seconds]
    }
  }
  return $times
}

if {[catch {
  # Limits of the specification, in ps and percent. The self-test alone
  # sets RSS_SELFTEST_LIMITS, which may only tighten them.
  set limits {skew 80 insertion 350 offset 120 offset_table 20 cfg_balance 30 hold_area 10 slvt 35}
  if {[info exists ::env(RSS_SELFTEST_LIMITS)]} {
    dict for {name value} $::env(RSS_SELFTEST_LIMITS) {
      if {![dict exists $limits $name] || !($value < [dict get $limits $name])} {
        error "RSS_SELFTEST_LIMITS may only tighten a known limit ($name $value)"
      }
      dict set limits $name $value
    }
    puts "LIMITS tightened for the self-test: $::env(RSS_SELFTEST_LIMITS)"
  }

  # Inputs
  set results $root/build/flow/results
  set odb [input_file RSS_ODB $results/6_final.odb]
  set sdc [input_file RSS_SDC "[file rootname $odb].sdc"]
  if {[info exists ::env(RSS_SLEW_SESSION_SDC)]} {
    set sdc $::env(RSS_SLEW_SESSION_SDC)
  }
  set shift_sdc [input_file RSS_SHIFT_SDC $root/flow/rss_shift.sdc]
  set table_file [input_file RSS_OFFSET_TABLE $root/doc/clock_offsets.rst]
  set spef_slow [input_file RSS_SPEF_SLOW ""]
  set spef_fast [input_file RSS_SPEF_FAST ""]
  if {$spef_slow eq "" && $spef_fast eq "" && [file exists "[file rootname $odb].spef"]} {
    set spef_slow "[file rootname $odb].spef"
    set spef_fast $spef_slow
  }
  foreach file [list $odb $sdc $shift_sdc $spef_slow $spef_fast] {
    if {$file ne "" && ![file exists $file]} {
      error "missing input $file"
    }
  }
  if {($spef_slow eq "") != ($spef_fast eq "")} {
    error "RSS_SPEF_SLOW and RSS_SPEF_FAST go together"
  }

  # The shift constraints source their surroundings by a path from the
  # top of the checkout
  cd $root

  # Libraries of both corners, database and functional constraints
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source /opt/signoff/sdc.tcl
  source $root/flow/clock_offsets.tcl

  # Slew limits are recorded as the constraints are read
  set slew_limits {}
  rename ::set_max_transition ::rss_set_max_transition
  proc ::set_max_transition {args} {
    lappend ::slew_limits $args
    uplevel 1 [list ::rss_set_max_transition {*}$args]
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    if {$corner ni [sta::scenes]} {
      error "no $corner corner (corners: [sta::scenes])"
    }
  }

  # The scan shift session measures clock-path slew alone, and only where
  # its constraints set a limit
  set slew_session [info exists ::env(RSS_SLEW_SESSION_SDC)]
  if {$slew_session && ![dict size [clock_path_limits]]} {
    puts "SLEW 0 1 none"
    exit 0
  }

  # Parasitics. Clock wires are estimated on M5 as in the clock tree stage.
  if {$spef_slow ne ""} {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
    set parasitics "SPEF $spef_slow (slow), $spef_fast (fast)"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement, no SPEF"
  }
  puts "DATABASE $odb with $sdc, parasitics from $parasitics"
  if {$slew_session} {
    lassign [clock_slew shift [clock_path_limits]] passed figures
    puts "SLEW 1 $passed [join $figures {; }]"
    exit 0
  }

  # Register latency: the active edge's arrival, mean of early and late,
  # as in mean_clock_arrival, with the SRAMs left out
  set latencies {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [get_full_name [$pin instance]]
      dict for {corner seconds} $corners {
        dict set latencies $clock $name $corner [ps $seconds]
      }
    }
  }
  set means {}
  dict for {clock registers} $latencies {
    foreach corner {slow fast} {
      set sum 0.0
      dict for {name corners} $registers {
        set sum [expr {$sum + [dict get $corners $corner]}]
      }
      dict set means $clock $corner [expr {$sum / [dict size $registers]}]
    }
  }

  # Offset table, and the rows the flow applies
  set table_error ""
  if {[catch {read_offset_table $table_file} table]} {
    set table_error $table
    set table {}
  }
  set flow_offsets {}
  foreach {pattern offset} $::rss_clock_offsets {
    dict set flow_offsets $pattern $offset
  }
  set patterns [lsort -unique [concat [dict keys $table] [dict keys $flow_offsets]]]

  # SRAM clock pins
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [$inst getName]
      dict set srams $name [rise_arrival [get_pins $name/clk]]
    }
  }

  # 1. Skew and insertion delay over the sinks of each tree: registers and
  # SRAMs, less the scheduled offsets
  set passed 1
  set figures {}
  set details {}
  foreach clock {core_clk noc_clk} {
    set sinks {}
    set excepted 0
    if {[dict exists $latencies $clock]} {
      dict for {name corners} [dict get $latencies $clock] {
        if {[scheduled $name $patterns] eq ""} {
          dict set sinks $name $corners
        } else {
          incr excepted
        }
      }
    }
    set registers [dict size $sinks]
    dict for {name arrivals} $srams {
      if {[dict exists $arrivals $clock]} {
        if {[scheduled $name $patterns] eq ""} {
          dict set sinks $name [dict get $arrivals $clock]
        } else {
          incr excepted
        }
      }
    }
    if {$registers == 0} {
      set passed 0
      lappend figures "$clock reaches no register"
      continue
    }
    set port [rise_arrival [lindex [[get_clocks $clock] sources] 0]]
    set text $clock
    foreach corner {slow fast} {
      set times {}
      dict for {name corners} $sinks {
        lappend times [dict get $corners $corner]
      }
      set port_arrival [dict get $port $clock $corner]
      set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      set insertion [expr {[tcl::mathfunc::max {*}$times] - $port_arrival}]
      if {$skew > [dict get $limits skew] || $insertion > [dict get $limits insertion]} {
        set passed 0
      }
      append text " $corner skew [figure $skew] ps insertion [figure $insertion] ps,"
      lappend details "$clock $corner: sinks $registers registers and [expr {[dict size $sinks] - $registers}] SRAMs, $excepted scheduled excepted, latency [figure [tcl::mathfunc::min {*}$times]] to [figure [tcl::mathfunc::max {*}$times]] ps, port arrival [figure $port_arrival] ps"
    }
    lappend figures [string trimright $text ,]
  }
  lappend figures "limits [dict get $limits skew] ps skew, [dict get $limits insertion] ps insertion; latency is the active edge's arrival, mean of early and late, insertion counted from the clock port"
  check clock_tree $passed [join $figures "; "]
  foreach line $details {
    puts "  $line"
  }

  # 2. Intentional offsets: mean register arrival less the pin's arrival,
  # held to the table at each corner, and each SRAM clock on the register
  # tree
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set register_pins $iterm 1
    }
  }

  set passed 1
  set problems {}
  set details {}
  if {$table_error ne ""} {
    set passed 0
    lappend problems $table_error
  }
  foreach pattern $patterns {
    if {![dict exists $table $pattern] && $table_error eq ""} {
      set passed 0
      lappend problems "$pattern is offset by the flow but has no table row"
    } elseif {![dict exists $flow_offsets $pattern]} {
      set passed 0
      lappend problems "$pattern has a table row but no offset in the flow"
    } elseif {$table_error eq "" && [dict get $flow_offsets $pattern] != [dict get $table $pattern slow]} {
      set passed 0
      lappend problems "$pattern is [dict get $flow_offsets $pattern] ps in the flow (slow corner), [dict get $table $pattern slow] ps in the table"
    }
  }

  set offsets {}
  dict for {name arrivals} $srams {
    set pattern [scheduled $name $patterns]
    if {$pattern ne ""} {
      dict set offsets $name [list $pattern $arrivals]
    }
  }
  dict for {clock registers} $latencies {
    dict for {name corners} $registers {
      set pattern [scheduled $name $patterns]
      if {$pattern ne ""} {
        dict set offsets $name [list $pattern [dict create $clock $corners]]
      }
    }
  }
  set matched {}
  set largest 0.0
  set worst_miss 0.0
  dict for {name entry} $offsets {
    lassign $entry pattern arrivals
    dict set matched $pattern 1
    if {[dict size $arrivals] != 1} {
      set passed 0
      lappend problems "$name is reached by [dict size $arrivals] clocks ([dict keys $arrivals])"
      continue
    }
    set clock [dict keys $arrivals]
    if {![dict exists $means $clock]} {
      set passed 0
      lappend problems "$name is on $clock, which reaches no register"
      continue
    }
    set text "$name ($pattern) on $clock:"
    foreach corner {slow fast} {
      set offset [expr {[dict get $means $clock $corner] - [dict get $arrivals $clock $corner]}]
      set largest [expr {max($largest, abs($offset))}]
      if {abs($offset) > [dict get $limits offset]} {
        set passed 0
        lappend problems "$name offset [figure $offset] ps at $corner"
      }
      append text " $corner [figure $offset] ps"
      if {[dict exists $table $pattern]} {
        set expected [dict get $table $pattern $corner]
        set miss [expr {abs($offset - $expected)}]
        set worst_miss [expr {max($worst_miss, $miss)}]
        if {$miss > [dict get $limits offset_table]} {
          set passed 0
          lappend problems "$name offset [figure $offset] ps at $corner against $expected ps in the table"
        }
      }
    }
    if {[dict exists $table $pattern]} {
      append text ", table slow [dict get $table $pattern slow] ps fast [dict get $table $pattern fast] ps"
    }
    lappend details $text
  }
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
      set passed 0
      lappend problems "$pattern matches no SRAM or register"
    }
  }

  # The SRAM's own buffers end at the first one that also feeds registers
  set on_tree 0
  dict for {name arrivals} $srams {
    lassign [clock_source [[$block findInst $name] findITerm clk]] port cells
    set mux ""
    set shared ""
    set own 0
    foreach cell $cells {
      if {[string match AO22* [[$cell getMaster] getName]]} {
        set mux [$cell getName]
        break
      }
      if {$shared eq ""} {
        if {[reaches_register [output_net $cell]]} {
          set shared [$cell getName]
        } else {
          incr own
        }
      }
    }
    set clocks [dict keys $arrivals]
    if {$port eq "" || $clocks ne [list $port] || $mux eq "" || $shared eq ""} {
      set passed 0
      lappend problems "$name clock is not on the register tree (port '$port', timed by '$clocks', mux '$mux', shared buffer '$shared')"
    } else {
      incr on_tree
      lappend details "$name from $port through $mux, $own own buffers below tree buffer $shared"
    }
  }

  set text "[dict size $offsets] offsets, largest [figure $largest] ps (limit [dict get $limits offset] ps), worst miss against the table [figure $worst_miss] ps (limit [dict get $limits offset_table] ps) at both corners; $on_tree of [dict size $srams] SRAM clocks on the register tree; table $table_file"
  if {[llength $problems]} {
    append text "; [join $problems {; }]"
  }
  check clock_offsets $passed $text
  foreach line $details {
    puts "  $line"
  }

  # 3. cfg_clk tree balanced to core_clk
  set passed 1
  set figures {}
  if {![dict exists $means cfg_clk] || ![dict exists $means core_clk]} {
    set passed 0
    lappend figures "cfg_clk or core_clk reaches no register"
  } else {
    foreach corner {slow fast} {
      set cfg [dict get $means cfg_clk $corner]
      set core [dict get $means core_clk $corner]
      if {abs($cfg - $core) > [dict get $limits cfg_balance]} {
        set passed 0
      }
      lappend figures "$corner cfg_clk mean [figure $cfg] ps, core_clk mean [figure $core] ps, difference [figure [expr {$cfg - $core}]] ps"
    }
    lappend figures "limit [dict get $limits cfg_balance] ps, means over [dict size [dict get $latencies cfg_clk]] and [dict size [dict get $latencies core_clk]] registers"
  }
  check cfg_balance $passed [join $figures "; "]

  # Standard cells: logic and tie cells, without macros, taps and fillers
  set cell_count 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  set hold_masters {}
  set vt_count {SL 0 R 0 L 0}
  set vt_area {SL 0.0 R 0.0 L 0.0}
  set unclassified {}
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isFiller]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]

    # repair_timing names its hold buffers hold<N> in this version
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    }

    if {[regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
      dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
    } else {
      dict incr unclassified [$master getName]
    }
  }
  if {$cell_count == 0} {
    error "the database holds no standard cells"
  }

  # 4. Hold buffers
  set share [expr {100.0 * $hold_area / $cell_area}]
  check hold_buffers [expr {$share < [dict get $limits hold_area]}] [format "%d hold buffers, %.2f um2 = %.2f%% of %.2f um2 standard-cell area (limit under %s%%); masters: %s" $hold_count $hold_area $share $cell_area [dict get $limits hold_area] [expr {$hold_count ? $hold_masters : "none"}]]

  # 5. SLVT share, by the master's Vt suffix
  set figures {}
  foreach vt {SL R L} {
    lappend figures [format "%s %.1f%% of cells, %.1f%% of area" $vt [expr {100.0 * [dict get $vt_count $vt] / $cell_count}] [expr {100.0 * [dict get $vt_area $vt] / $cell_area}]]
  }
  set slvt [expr {100.0 * [dict get $vt_count SL] / $cell_count}]
  set text [format "SLVT %.1f%% of %d standard cells by count (limit %s%%); %s" $slvt $cell_count [dict get $limits slvt] [join $figures ", "]]
  if {[dict size $unclassified]} {
    append text "; no Vt suffix: $unclassified"
  }
  check slvt [expr {$slvt <= [dict get $limits slvt] && ![dict size $unclassified]}] $text

  # 6. Clock-path slew in both modes. The shift mode is timed in a second
  # session on the same inputs, since this build of OpenROAD crashes when
  # a second mode joins a timed design.
  set shift_log [file join [file normalize $::env(LOG_DIR)] check_clocks_shift.log]
  set ::env(RSS_ODB) $odb
  set ::env(RSS_SPEF_SLOW) $spef_slow
  set ::env(RSS_SPEF_FAST) $spef_fast
  set ::env(RSS_SLEW_SESSION_SDC) $shift_sdc
  if {[catch {exec -ignorestderr [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) $root/signoff/check_clocks.tcl > $shift_log 2>@1}]} {
    error "the scan shift session failed, see $shift_log"
  }
  set handle [open $shift_log]
  set shift_output [read $handle]
  close $handle
  if {![regexp -line {^SLEW (\d) (\d) (.*)$} $shift_output -> shift_applies shift_passed shift_figures]} {
    error "the scan shift session gave no result, see $shift_log"
  }

  set functional [clock_path_limits]
  if {![dict size $functional] && !$shift_applies} {
    check clock_slew 1 "not applicable: neither [file tail $sdc] (functional) nor [file tail $shift_sdc] (scan shift) sets set_max_transition on a clock or with -clock_path, so no clock-path slew limit applies; library and design slew limits are for the sign-off command"
  } else {
    lassign [clock_slew functional $functional] passed figures
    if {$shift_applies} {
      set passed [expr {$passed && $shift_passed}]
      lappend figures $shift_figures
    }
    check clock_slew $passed [join $figures "; "]
  }
} message]} {
  puts "CHECK run FAIL Tcl error: $message"
  puts "OWN CLOCKS FAIL (stopped)"
  exit 1
}

if {$failures} {
  puts "OWN CLOCKS FAIL ($failures failed)"
  exit 1
}
puts "OWN CLOCKS PASS"
