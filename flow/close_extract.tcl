# CLOSING ROUND: EXTRACTION
# The database routed after route repair is extracted in a session of its own, since extraction drops the router's
# patches (flow/route_extract.tcl); it writes the SPEF, the stage report and the count of hold endpoints under the
# closing round's margin, which flow/close_repair.tcl reads.
source flow/setup.tcl
read_db $build/route_repaired.odb
restrict_cells
source flow/clock_cells.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
source flow/report.tcl
source flow/extract.tcl
write_spef $build/route_repaired.spef
report_stage repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/repaired_electrical.txt
# Slack bounds are in the constraints' time unit (ps for this kit), so the 8 ps margin is converted from seconds.
set margin [sta::time_sta_ui 8e-12]
report_checks -path_delay min -format end -group_path_count 20 -slack_max $margin > $build/reports/repaired_hold.txt
set below [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set file [open $build/reports/repaired_misses.txt w]
puts $file [format "setup %.1f hold %.1f hold_below_margin %d electrical %d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $below $electrical]
close $file
puts "CLOSE repaired: [string trim [exec cat $build/reports/repaired_misses.txt]]"
