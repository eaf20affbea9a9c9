# Reset structure on a netlist database (RSS_ODB). Run with openroad -exit;
# any miss ends it with status 1.
#
# A reset input may fall at any time, and the reset synchronisers pass the
# fall on at once through their asynchronous flops. Anything that samples
# that at a clock edge can go metastable or load a mixture, so from each
# reset port, through combinational cells and the asynchronous arc of the
# synchroniser flops, the only registers allowed are the flops of the reset
# synchronisers themselves and the first stage of any other synchroniser.

read_db $::env(RSS_ODB)
set block [ord::get_db_block]
set failures 0

proc result {passed what} {
  global failures
  if {$passed} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

set asynchronous_pins {RESETN SETN}

foreach port {core_rst_n cfg_rst_n noc_rst_n} {
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  set synchronisers [dict create]
  set first_stages [dict create]
  set sampled [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set sampled [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict set sampled $name 1
      } elseif {[$master isSequential]} {
        if {$pin in $asynchronous_pins} {
          dict set synchronisers $name 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } elseif {[regexp {^u_(core|cfg|noc)_reset_sync\.} $name]} {
          dict set synchronisers $name 1
        } elseif {[string match *sync_stage1* $name]} {
          dict set first_stages $name 1
        } else {
          dict set sampled $name 1
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set examples [lrange [lsort [dict keys $sampled]] 0 4]
  result [expr {[dict size $synchronisers] > 0 && [dict size $sampled] == 0}] \
    "$port: [dict size $synchronisers] reset synchroniser flops, [dict size $first_stages] synchroniser first stages, [dict size $sampled] other registers or ports reached without a clock edge $examples"
}

if {$failures} {
  puts "RESET STRUCTURE FAIL"
  exit 1
}
puts "RESET STRUCTURE PASS"
