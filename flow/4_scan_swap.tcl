# Scan flop swap

source flow/load.tcl
source flow/check_stage.tcl
read_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Find scan twins
# Each DFFHQN or DFFLQN size becomes the SDFH or SDFL of the same size and
# threshold. Flops with an asynchronous reset have no twin and stay out of the
# chains, as the reset synchronizers must.
proc scan_twin {name} {
  if {![regexp {^DFF(H|L)QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
    return ""
  }
  return "SDF$edge$size\_$suffix"
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  stage_fail "port scan_en has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    dict incr kept [$master getName]
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    stage_fail "no scan twin $twin_name for [$inst getName]"
  }

  # Replace the flop under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Insert the spare cells
if {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) ne ""} {
  source flow/spare_cells.tcl
}

# Join supplies of the new flops
global_connect

puts "swapped $swapped flops for scan flops"
dict for {master count} $kept {
  puts "kept $count $master without a scan twin"
}
if {!$swapped} {
  stage_fail "no flop was swapped"
}
check_supplies
write_stage 4_scan_swap
