# Mux-D scan: every register with a scan twin is swapped for it. SE goes to
# the scan_enable port. Until the chains are stitched after global placement
# each SI reads its own QN, so that no chain order pulls on the placement.

source [file join [file dirname [info script]] scan_rules.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "scan_enable drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin_name $inst]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_out"]
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped swapped"
