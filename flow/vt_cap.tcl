# SLVT share cap

# Swap SLVT cells back to their LVT twins, those with the most setup slack
# first, until SLVT cells are at most the given share of all instances.
proc cap_slvt {share_pct} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0
  set slvt {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend slvt $inst
    }
  }
  set allowed [expr {int($total * $share_pct / 100.0)}]
  set excess [expr {[llength $slvt] - $allowed}]
  puts [format "SLVT %d of %d instances (%.2f%%), cap %.1f%%" [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}] $share_pct]
  if {$excess <= 0} {
    return 0
  }
  set ranked {}
  foreach inst $slvt {
    set worst 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    lappend ranked [list $worst $inst]
  }
  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} break
    set inst [lindex $item 1]
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  puts "swapped $swapped SLVT cells to LVT"
  return $swapped
}
