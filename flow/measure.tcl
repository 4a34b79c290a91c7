# Synthesized area for the floorplan

source flow/load.tcl
read_verilog $build/synth/synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
      [$inst getName] [$master getName] $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
  }
}

# List ports
set ports {}
foreach term [$block getBTerms] {
  lappend ports [format {{"name": "%s", "direction": "%s", "type": "%s"}} \
    [$term getName] [$term getIoType] [$term getSigType]]
}

# Find the row site
set site ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE" && $site eq ""} {
      set site $candidate
    }
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set site_height [expr {double([$site getHeight]) / $dbu}]

set out [open $build/2_measure.json w]
puts $out "{\"cell_area\": $cell_area, \"cell_count\": $cell_count,"
puts $out " \"site\": {\"name\": \"[$site getName]\", \"width\": $site_width, \"height\": $site_height},"
puts $out " \"macros\": \[[join $macros {, }]\],"
puts $out " \"ports\": \[[join $ports {, }]\]}"
close $out
puts "measured $cell_count cells of [format %.1f $cell_area] um2 and [llength $macros] macros"
