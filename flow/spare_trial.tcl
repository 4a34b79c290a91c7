# Spare cell trial on a routed database

source flow/load.tcl
source flow/check_stage.tcl
read_stage 10_final
source flow/padding.tcl

# Insert the spares
set spare_into_routed 1
source flow/spare_cells.tcl

# Fill the gaps again
set fillers {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fillers

# Join supplies of the new fill
set power [$block findNet VDD]
set ground [$block findNet VSS]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $power }
      GROUND { $iterm connect $ground }
    }
  }
}
check_placement -verbose

check_macros
check_supplies
write_stage spare_trial
write_verilog $build/spare_trial.v
