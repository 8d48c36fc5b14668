source flow/setup.tcl
read_db $build/route.odb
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
write_spef $build/route.spef
report_stage routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/routed_electrical.txt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set file [open $build/reports/routed_misses.txt w]
puts $file [format "setup %.1f hold %.1f electrical %d" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $electrical]
close $file
