source flow/setup.tcl
read_db $build/cts.odb
restrict_cells
source flow/clock_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
source flow/report.tcl

source flow/routing_layers.tcl
file mkdir $build/reports

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage routed_global_before_repair

# REPAIR ON ROUTED PARASITICS
# Slew and capacitance first, with the scan nets buffered as at placement (scan_in's too) and a 10% margin for the
# detailed routes, then setup and hold; the moved cells' nets are routed again.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
# Hold in scan shift too, so that its buffers are placed and routed with the rest. Left to route repair, as up to r17,
# they came all at once (636 in r17, against 44 in r15), and r17's route repair did not converge where they crowded, by
# the binner's input pins. The session stays in shift mode after this, and reading the functional constraints again
# does not undo it (a trial on r17's tree read -3,221 ps of setup so), so the stage is reported in a session of its
# own, flow/global_route_report.tcl.
source flow/shift_hold.tcl
repair_shift_hold constraints/tsu.sdc 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

write_db $build/grt.odb
