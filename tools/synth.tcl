# mezz_enc synthesis

set threads $::env(FLOW_THREADS)
set out $::env(SYNTH_DIR)

# Read libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $threads

# Read sources
read_rtl -top $::env(DESIGN_TOP) -parameter NUM_CAND=$::env(NUM_CAND) $::env(SYNTH_SOURCES)

# Keep registers as written
# Registers stay one to one with the RTL, because the sign-off comparison against the RTL cannot follow merged or constant flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages

# Write results
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.rpt
