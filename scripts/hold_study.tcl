# HOLD STUDY AT THE TREE STAGE
# Why the tree stage's hold repair adds thousands of buffers: the tree stage's database (cts.odb) is read, every
# buffer that hold repair made (instances named hold*) is taken out with its load pins joined back to its input net,
# and the design is timed as the tree stage times it (placement parasitics, clock wires at M5's RC, the constraints
# read on the built tree). Every hold path under the tree stage's 10 ps margin at the fast corner is written with its
# clock paths, for scripts/hold_study.py to sort by cause.
#   HOLD_STUDY_ODB   the tree stage's database
#   HOLD_STUDY_OUT   the paths report to write
source flow/setup.tcl
read_db $::env(HOLD_STUDY_ODB)
restrict_cells
source flow/clock_cells.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set removed 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  # A buffer that drives a port keeps it: its output net carries the port's name.
  if {[llength [$output getBTerms]]} {
    incr kept
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
if {$removed == 0} {
  error "hold study: no hold buffer in $::env(HOLD_STUDY_ODB)"
}
puts "HOLD STUDY hold buffers taken out: $removed, kept on a port: $kept"

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "HOLD STUDY hold WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
# Slack bounds are in the constraints' time unit (ps for this kit): the margin is converted from seconds.
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [sta::time_sta_ui 10e-12] \
  -format full_clock_expanded -digits 1 > $::env(HOLD_STUDY_OUT)
