# ROUTE AFTER REPAIR
# Route repair's changes are routed by a whole detailed route of the repaired placement: every signal net loses its
# wires and is routed again along its global route, which route repair kept for the unchanged nets and made again for
# the changed ones. The stage used to route only the changed nets beside the kept wires (flow/route_incremental.tcl,
# as the ECO still does). That converged on r15 (0 markers), but not on r17, r18 and r19: r17's was stopped at
# 1,779 markers, falling by 1% to 3% a pass, r18's stayed at 2,988 and r19's at 530 from about the fifth pass to the
# 64th, and on r19 528 of the 530 lay between a net routed again and a kept wire, or on a net routed again alone. The same three layouts' whole detailed routes each ended at 0 markers
# in 1 h 40 min to 1 h 50 min on 14 threads, and r19's incremental route took 1 h 33 min with its two restarts on
# DRT-1231 (a kept net's pin without an access point). A repair that changed nothing leaves nothing to route.
source flow/setup.tcl
read_db $build/route_repair_placed.odb
restrict_cells
source flow/routing_layers.tcl
set block [ord::get_db_block]
set file [open $build/reports/route_repair_nets.txt]
set count [read $file]
close $file
if {![regexp {^nets_to_route (\d+)\s*$} $count -> nets]} {
  error "route repair: unreadable net count in $build/reports/route_repair_nets.txt"
}
if {$nets > 0} {
  # The first detailed route drew the trunk rule at each layer's default width (flow/detail_route.tcl), and the
  # database keeps the rule so. Every signal net needs its global route here.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      error "route repair: net [$net getName] has no global route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ROUTE REPAIR $nets nets changed by repair; the wires of all $cleared routed nets cleared"
  detailed_route -output_drc $build/reports/route_repair_drc.rpt -verbose 1 -drc_report_iter_step 10
  puts "ROUTE REPAIR markers [detailed_route_num_drvs]"
} else {
  puts "ROUTE REPAIR nothing to route"
}
write_db $build/route_repaired.odb
