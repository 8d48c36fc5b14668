# Report of the global route stage in functional mode, in a session of its own, since flow/global_route.tcl ends in
# scan shift mode. The global routes are not kept in the database, so they are made again, as in that stage.
source flow/setup.tcl
read_db $build/grt.odb
restrict_cells
source flow/clock_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
source flow/report.tcl
source flow/routing_layers.tcl
file mkdir $build/reports

pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion_final.rpt
estimate_parasitics -global_routing
report_stage routed_global
