source flow/setup.tcl
read_db $build/route_closed.odb
restrict_cells
source flow/clock_cells.tcl

# FILL
# Every row gap gets a decap or a filler, so the wells and rails run unbroken. A gap beside an SLVT clock buffer takes
# the SLVT library's decaps and fillers, whose implant matches (DPL-0050 stopped r12's final stage without them).
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# FINAL VIEWS
# The database, DEF and netlist are written before any extraction, which would drop the router's patches.
file mkdir $build/final
write_db $build/final/tsu.odb
write_def $build/final/tsu.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final/tsu.v

# CHECKS
# Routed timing from extracted parasitics at both corners, and the supply grid.
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
source flow/extract.tcl
source flow/report.tcl
report_stage final
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_final_$net.rpt
}
