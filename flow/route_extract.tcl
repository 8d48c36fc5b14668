# The routed layout is route.odb, or with ROUTE_EXTRACT set the layout after route repair (route_repaired) or after the
# closing stage's first round (route_fixed), for the closing stage (flow/route_fix.tcl); the SPEF and reports take the
# same name.
source flow/setup.tcl
set name route
if {[info exists ::env(ROUTE_EXTRACT)] && $::env(ROUTE_EXTRACT) ne ""} {
  set name $::env(ROUTE_EXTRACT)
}
if {$name ni {route route_repaired route_fixed}} {
  error "route_extract: unknown layout $name"
}
set label [expr {$name eq "route" ? "routed" : $name}]
read_db $build/$name.odb
restrict_cells
source flow/clock_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
source flow/report.tcl

# ROUTED TIMING
# Extraction drops the router's patches from the database, so it runs in a session of its own that writes nothing but
# the SPEF and the reports.
source flow/extract.tcl
write_spef $build/$name.spef
report_stage $label
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${label}_electrical.txt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set file [open $build/reports/${label}_misses.txt w]
puts $file [format "setup %.1f hold %.1f electrical %d" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $electrical]
close $file
