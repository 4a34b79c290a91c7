# Placement padding

# Pad every core master with five or more pins that are not supplies by one
# site on each side. CLK counts too, because the LEF gives it the use CLOCK,
# and only so do the scan flops (D, SI, SE, CLK, QN) reach five.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    if {$pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
if {![llength [lsearch -all -glob $padded SDFH*]]} {
  stage_fail "padding query found no SDFH master"
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padded [llength $padded] masters by one site on each side"
