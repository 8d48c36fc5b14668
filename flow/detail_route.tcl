source flow/setup.tcl
read_db $build/grt.odb
restrict_cells
source flow/routing_layers.tcl
file mkdir $build/reports

# TRUNK WIRES AT DEFAULT WIDTH
# M2 to M7 take rectangles only (RECTONLY in the kit's LEF). A trunk wire of twice the default width meets the default
# via pads and pin shapes in L and T shapes, and in run r12 these stayed as 'Rect Only' markers on M4, M5 and M6 when
# the rest had gone: 1,144 after the first pass and 544 after the fifth, of 682 in all, falling by about 15% a pass.
# The router therefore draws the tree stage's trunk rule at each layer's default width and keeps its double spacing.
# Global route has reserved room for the wider wires.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL"} {
  set tech [[ord::get_db] getTech]
  set narrowed {}
  foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    $layer_rule setWidth [$layer getWidth]
    lappend narrowed [format "%s %.3f um wide, %.3f um apart" $layer_name [ord::dbu_to_microns [$layer_rule getWidth]] \
      [ord::dbu_to_microns [$layer_rule getSpacing]]]
  }
  puts "trunk rule: [join $narrowed {; }]"
}

# DETAILED ROUTE
# The router runs until no marker is left or its iterations end; the markers left are its report.
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 \
  -drc_report_iter_step 10
set markers [detailed_route_num_drvs]
puts "ROUTE markers $markers"
write_db $build/route.odb
