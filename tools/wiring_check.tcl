# Wiring check of the router

# Count opens, dead ends and rings by metal alone
set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"
if {$wiring_faults} {
  stage_fail "$wiring_faults wiring faults"
}
