source flow/setup.tcl
read_db $build/place_global.odb
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc constraints/tsu.sdc
source flow/report.tcl

# TIMING REPAIR
# Setup is repaired at the slow and fast corners together, with ideal clocks at the planned
# insertion. Hold waits for the clock tree, where the real skew is known.
estimate_parasitics -placement

# The modes hold scan_en and test_mode constant, so repair would leave their nets, which reach every scan
# flop, unbuffered. Their case analysis is lifted for the electrical repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc constraints/tsu.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# Chains are stitched by the legal locations. Stitching moves and adds no cell.
source flow/scan_stitch.tcl
estimate_parasitics -placement
report_stage placed
write_db $build/placed.odb
write_verilog $build/placed.v

# SUPPLY CHECK
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
file mkdir $build/reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}
