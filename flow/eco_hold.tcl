# Hold ECO on the routed database, after the Vt ECO: endpoints that still
# miss hold, in functional mode or in scan shift mode
# (flow/eco_hold_shift.tcl), get delay buffers in front of them. The
# buffers are placed beside their endpoint with every other cell locked,
# and only the nets that they touch are routed again. Drivers of nets
# whose loads are over the slew limit on the routed wires get a stronger
# cell in the same pass. With no miss the database goes on unchanged.
# This session ends at the global route: it writes 6_1_hold_guides.odb,
# whose changed nets have guides and no wires, and the detailed route runs
# in a session of its own (flow/eco_hold_route.tcl), so that a run stopped
# during that route starts again there. Its result, 6_1_hold.odb, goes to
# the touch-up by threshold voltage (flow/eco_touch.tcl), which reads the
# new wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSS_FLOW_DIR)/eco_procs.tcl
source $::env(RSS_FLOW_DIR)/eco_slew.tcl

rss_load 6_1_vt.odb $::env(RSS_FUNC_SDC)
rss_read_eco_spef
rss_report "functional mode, before the hold ECO"

set target $::env(RSS_ECO_HOLD_TARGET)
# Hold delay of one buffer at FF that a shift-mode miss is counted in
set step 8.0

# Misses of both modes; a shift-mode miss asks for a number of buffers
set wanted [dict create]
foreach miss [rss_hold_misses $target] {
  dict set wanted [lindex $miss 0] 1
}
set handle [open $::env(RESULTS_DIR)/6_1_hold_shift.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line pin slack
  set count [expr {max(1, int(ceil(($target - $slack) / $step)))}]
  if {![dict exists $wanted $pin] || [dict get $wanted $pin] < $count} {
    dict set wanted $pin $count
  }
}
close $handle
puts "hold ECO: [dict size $wanted] endpoints under $target ps in either mode"

# Slew misses over the routed wires, counted here and mended below
set report $::env(REPORTS_DIR)/eco_slew_before.rpt
report_check_types -max_slew -violators > $report
set handle [open $report]
set slew_misses [regexp -all -line {VIOLATED} [read $handle]]
close $handle
puts "slew ECO: $slew_misses slew violations"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set upsized {}
if {[dict size $wanted] > 0 || $slew_misses > 0} {
  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental

  # Slew misses, and loads within 10% of the 320 ps limit, get a stronger
  # driver, placed and routed again with the hold buffers
  # (flow/eco_slew.tcl), to 10% under the limit so that the new wires keep
  # a margin. This comes after the start of the
  # incremental global route, so that a net that the repair splits gets
  # guides: on full-b4bce5f's database the split net made before it had
  # none, and the detailed route of the whole block left it unrouted.
  set upsized [rss_upsize_slew_drivers 288.0]
  puts "slew ECO: [llength $upsized] drivers replaced"

  # Buffers in front of each endpoint until functional hold meets the
  # target and the shift-mode count is reached
  set unmended [rss_pad_hold [dict keys $wanted] $target eco_hold $wanted]
  puts "hold ECO: $::rss_pad_count buffers added"
  foreach pin $unmended {
    puts "hold ECO: not mended, $pin"
  }

  # Only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]] && $inst ni $upsized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The nets on each new buffer are routed again. The buffers' names carry
  # a number that insert_buffer appends. So are the nets of pins at which
  # an earlier attempt of this stage stopped with DRT-1231 (no access
  # point): the router can stop so at pins of nets that were not touched
  # (on full-e26a2ca's routed database, scan-enable pins of flops near new
  # buffers), and it routes them once their old wires are gone.
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]] && $inst ni $upsized} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set access_file $::env(RESULTS_DIR)/6_1_hold_access.txt
  if {[file exists $access_file]} {
    set handle [open $access_file]
    foreach pin [split [string trim [read $handle]] \n] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 47 "hold ECO: pin $pin from $access_file not found"
      }
      set net [$iterm getNet]
      dict set touched [$net getName] $net
    }
    close $handle
  }
  # The second attempt routes every net again from its global-route guides
  # (RSS_ECO_REROUTE=all, set by make after a DRT-1231 stop). The router
  # stopped with DRT-1231 on pins of scan flops that the ECO had not
  # touched (SE pins in full-e26a2ca and full-bd8ffc7; SI pins in
  # full-2fbc645 once every scan-enable net was rerouted as well), always
  # on a database that already held wires; the
  # detailed route of the whole block from guides never stopped so in any
  # run. This costs a full detailed route (about 100 minutes and 49 GB).
  set reroute [expr {[info exists ::env(RSS_ECO_REROUTE)] ? $::env(RSS_ECO_REROUTE) : "touched"}]
  if {$reroute eq "all"} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    puts "hold ECO: every signal and clock net routed again from its guides"
  } elseif {$reroute ne "touched"} {
    utl::error FLW 50 "hold ECO: RSS_ECO_REROUTE is '$reroute', not touched or all"
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "hold ECO: [dict size $touched] nets routed again"

  # Every net of two pins or more needs wires or guides, or the detailed
  # route leaves it unrouted and its session fails only after it
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 55 "hold ECO: [llength $unguided] nets with neither wires nor guides: [lrange $unguided 0 9]"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_hold_guides.odb
