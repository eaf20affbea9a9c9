# Simulation models for the masters of a netlist: standard cells from their
# Liberty functions, macros and state-table cells (clock gates) from
# MODEL_DIR, cells without pins as empty modules
# Usage: tclsh cell_models.tcl NETLIST MODEL_DIR OUTPUT LIBERTY...

set libraries [lassign $argv netlist_path model_dir output_path]
set failures 0

proc failure {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {![llength $libraries]} {
  failure "no Liberty files given"
}

# Masters used, and those with no connection at all
set handle [open $netlist_path]
set text [read $handle]
close $handle
set used {}
foreach {match master} [regexp -all -inline -line {^ ([A-Za-z]\w*) } $text] {
  dict set used $master 1
}
foreach master [dict keys $used] {
  if {$master in {wire input output inout assign module endmodule}} {
    dict unset used $master
  }
}
set unconnected {}
foreach {match master} [regexp -all -inline -line {^ ([A-Za-z]\w*) \S+ \(\);$} $text] {
  dict set unconnected $master 1
}
unset text

# Cell, pin, function and state lines of each library
set keys {cell|pin|pg_pin|direction|function|ff|latch|statetable|clocked_on|next_state|clear|preset|clear_preset_var1}
foreach library $libraries {
  if {![file readable $library]} {
    failure "library $library not found"
    continue
  }
  set pipe [open "| zcat -f $library | grep -E {^\\s*($keys)\\s*\[(:\]}"]
  set cell ""
  while {[gets $pipe line] >= 0} {
    set line [string trim $line]
    if {[regexp {^cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> name]} {
      set cell [expr {[dict exists $used $name] ? $name : ""}]
      set pin ""
      if {$cell ne ""} {
        set cells($cell) {inputs {} outputs {} functions {} state {}}
      }
      continue
    }
    if {$cell eq ""} {
      continue
    }
    if {[regexp {^pin\s*\(\s*"?([^)"]+)"?\s*\)} $line -> pin]} {
      continue
    }
    if {[regexp {^pg_pin\M} $line]} {
      set pin ""
      continue
    }
    if {$pin ne "" && [regexp {^direction\s*:\s*(\w+)} $line -> direction]} {
      switch $direction {
        input {dict lappend cells($cell) inputs $pin}
        output {dict lappend cells($cell) outputs $pin}
      }
      continue
    }
    if {[regexp {^function\s*:\s*"([^"]*)"} $line -> function]} {
      dict set cells($cell) functions $pin $function
      continue
    }
    if {[regexp {^ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)} $line -> state inverse]} {
      dict set cells($cell) state [list ff $state $inverse]
      continue
    }
    if {[regexp {^(latch|statetable)\M} $line -> kind]} {
      dict set cells($cell) state [list $kind]
      continue
    }
    if {[regexp {^(clocked_on|next_state|clear|preset|clear_preset_var1)\s*:\s*"?([^";]*)"?} $line -> attribute value]} {
      dict set cells($cell) $attribute [string trim $value]
    }
  }
  if {[catch {close $pipe} message]} {
    failure "reading $library: $message"
  }
}

# Liberty expression to Verilog: ! * + ^ and parentheses over known names
proc expression {text names} {
  set verilog [regsub -all {\m([01])\M} [string map {! ~ * & + |} $text] {1'b\1}]
  foreach word [regexp -all -inline {[A-Za-z_]\w*} $verilog] {
    if {$word ni $names && $word ne "b1" && $word ne "b0"} {
      error "unknown name $word in \"$text\""
    }
  }
  if {[regexp {[^A-Za-z0-9_~&|^()' ]} $verilog]} {
    error "unexpected operator in \"$text\""
  }
  return $verilog
}

# Single literal of a clock or an asynchronous control: edge and condition
proc literal {text} {
  if {[regexp {^\s*!\s*(\w+)\s*$} $text -> name]} {
    return [list negedge $name "~$name"]
  }
  if {[regexp {^\s*(\w+)\s*$} $text -> name]} {
    return [list posedge $name $name]
  }
  error "control \"$text\" is not a single pin"
}

proc cell_model {name cell} {
  set inputs [dict get $cell inputs]
  set outputs [dict get $cell outputs]
  set lines [list "module $name ([join [concat $outputs $inputs] {, }]);"]
  foreach pin $outputs {
    lappend lines "  output $pin;"
  }
  foreach pin $inputs {
    lappend lines "  input $pin;"
  }
  set names $inputs
  set state [dict get $cell state]
  switch [lindex $state 0] {
    "" {}
    ff {
      lassign $state kind variable inverse
      lappend names $variable $inverse
      lassign [literal [dict get $cell clocked_on]] clock_edge clock
      set branches {}
      foreach {attribute value} {clear "1'b0" preset "1'b1"} {
        if {[dict exists $cell $attribute]} {
          lappend branches [list $attribute [lindex [literal [dict get $cell $attribute]] 2] $value]
        }
      }
      # Both asserted: clear_preset_var1 says which one wins
      if {[llength $branches] == 2 && [dict exists $cell clear_preset_var1] && [dict get $cell clear_preset_var1] eq "H"} {
        set branches [lreverse $branches]
      }
      lappend lines "  reg $variable;"
      if {[string match *$inverse* [dict values [dict get $cell functions]]]} {
        lappend lines "  wire $inverse = ~$variable;"
      }

      # Asynchronous controls act by level, so the one that loses is gated
      # by the winner and both trigger on becoming active
      set events [list "$clock_edge $clock"]
      set winner ""
      foreach branch $branches {
        lassign $branch attribute condition value
        set active "${attribute}_active"
        lappend lines "  wire $active = [expr {$winner eq "" ? $condition : "$condition & ~$winner"}];"
        lappend events "posedge $active"
        set winner $active
      }
      lappend lines "  always @([join $events { or }]) begin"
      set keyword "if"
      foreach branch $branches {
        lassign $branch attribute condition value
        lappend lines "    $keyword (${attribute}_active) $variable <= $value;"
        set keyword "else if"
      }
      set next "$variable <= [expression [dict get $cell next_state] $inputs];"
      lappend lines [expr {[llength $branches] ? "    else $next" : "    $next"}]
      lappend lines "  end"
    }
    default {
      error "[lindex $state 0] cells have no generated model"
    }
  }
  foreach pin $outputs {
    if {![dict exists $cell functions $pin]} {
      error "output $pin has no function"
    }
    lappend lines "  assign $pin = [expression [dict get $cell functions $pin] $names];"
  }
  lappend lines "endmodule"
  return [join $lines "\n"]
}

# Library function first; the model folder holds the macros and the cells
# that a Liberty state table describes, such as the clock gate
set models {}
foreach master [lsort [dict keys $used]] {
  set file [file join $model_dir $master.v]
  if {[info exists cells($master)] && ![catch {cell_model $master $cells($master)} model]} {
    lappend models $model
  } elseif {[file readable $file]} {
    lappend models "`include \"[file normalize $file]\""
  } elseif {[dict exists $unconnected $master]} {
    lappend models "module $master;\nendmodule"
  } elseif {[info exists cells($master)]} {
    failure "$master: $model"
  } else {
    failure "$master: no model in the libraries or in $model_dir"
  }
}

if {$failures} {
  puts "cell models: $failures failed"
  exit 1
}
set handle [open $output_path w]
puts $handle [join $models "\n\n"]
close $handle
puts "cell models: [llength $models] masters"
