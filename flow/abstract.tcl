# LEF abstract

read_db $::env(ABSTRACT_SOURCE)

# Release the reserved tracks unless a bad case keeps them
if {![info exists ::env(ABSTRACT_KEEP_RESERVE)]} {
  source flow/release_tracks.tcl
}

# Write the abstract without bloating
# The default bloat widens each M6 and M7 shape by four tracks a side, which covers the reserved tracks next to the supply via stacks.
write_abstract_lef -bloat_factor 0 $::env(ABSTRACT_LEF)
puts "wrote $::env(ABSTRACT_LEF) from $::env(ABSTRACT_SOURCE)"
