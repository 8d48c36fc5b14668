# ECO ROUTE, FILL AND REPORTS
# The second ECO session: the nets that the repair changed, and the kept nets beside its new and resized cells, are
# routed again, the gaps are filled, and the ECO database is extracted with the updated rules and timed.
source flow/setup.tcl
source eco/eco_setup.tcl
read_db $build/eco_placed.odb
load_updated_kit
set block [ord::get_db_block]
set stream [open $build/reports/eco_cells.txt]
set cells [string trim [read $stream]]
close $stream
foreach key {added removed resized swapped frozen nets_to_route} {
  if {[catch {dict get $cells $key} value] || ![string is integer -strict $value]} {
    error "eco: no $key count in $build/reports/eco_cells.txt"
  }
}

# ROUTE
# The changed nets are routed incrementally over the whole die, beside the kept wires, as the ECO's incremental
# routing requires; on r15's ECO this reached 0 markers. (Route repair routed so up to r19, and now routes every net
# again, since its incremental routes of r17 to r19 stopped at hundreds of markers: flow/route_repair_route.tcl. A
# route that holds the kept wires, flow/route_held.tcl, reached no marker on r15's ECO in 24 minutes but crashed
# writing its result into the database, so it is not used.)
source flow/route_incremental.tcl
if {[dict get $cells nets_to_route] > 0} {
  route_incremental $build/reports/eco_drc.rpt
}
puts "ECO route markers [detailed_route_num_drvs]"

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

set left {}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] [[$inst getMaster] getName]"
  }
}
if {[llength $left]} {
  error "eco: [llength $left] banned instances left, first: [join [lrange $left 0 9] {, }]"
}

# ECO VIEWS
# Written before extraction, which would drop the router's patches. The database takes its name only once the
# reports after the ECO have run.
write_db $build/final/tsu_partial.odb
write_def $build/final/tsu.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final/tsu.v

# AFTER
set spef $build/reports/eco_after.spef
source eco/extract.tcl
report_stage eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_electrical eco_after
report_insertion eco_after

set changed [expr {[dict get $cells added] + [dict get $cells removed] + [dict get $cells resized]}]
puts [format "ECO cells: %d added, %d removed, %d resized (%d banned swapped), %d of %d frozen standard cells, %.2f%%" \
  [dict get $cells added] [dict get $cells removed] [dict get $cells resized] [dict get $cells swapped] $changed \
  [dict get $cells frozen] [expr {100.0 * $changed / [dict get $cells frozen]}]]
file rename -force $build/final/tsu_partial.odb $build/final/tsu.odb
