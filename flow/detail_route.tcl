source flow/setup.tcl
read_db $build/grt.odb
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports

# DETAILED ROUTE
# The router runs until no marker is left or its iterations end; the markers left are its report.
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 \
  -drc_report_iter_step 10
set markers [detailed_route_num_drvs]
puts "ROUTE markers $markers"
write_db $build/route.odb
