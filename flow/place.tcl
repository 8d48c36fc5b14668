source flow/setup.tcl
read_db $build/place_global.odb
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc constraints/tsu.sdc
source flow/report.tcl

# SCAN ENABLE
# Global placement leaves the scan flops' SE pins open (flow/scan_swap.tcl); they go here to scan_en, where the clock
# gates' test enables already are, and the electrical repair below buffers the net.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set enables 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne "NULL"} {
    error "scan enable of [$inst getName] already on [[$pin getNet] getName]"
  }
  $pin connect $scan_enable
  incr enables
}
puts "scan: $enables scan enables on [$scan_enable getName]"
unset inst pin

# TIMING REPAIR
# Setup is repaired at the slow and fast corners together, with ideal clocks at the planned
# insertion. Hold waits for the clock tree, where the real skew is known.
estimate_parasitics -placement

# The modes hold scan_en and test_mode constant, so repair would leave their nets, which reach every scan
# flop, unbuffered; functional mode holds every scan_in constant too, whose nets stitching later runs to the first
# flop of each chain (on r19, 300 um from its port for one chain, at 333.5 ps of routed slew against 320). Their case
# analysis is lifted for the electrical repair alone.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
repair_design
read_sdc constraints/tsu.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# Chains are stitched by the legal locations.
source flow/scan_stitch.tcl

# PORT BUFFERS AFTER STITCHING
# Stitching joins scan_in and scan_out straight to flops, so every port without a buffer of its own gets one at its pin.
set block [ord::get_db_block]
estimate_parasitics -placement
set port_buffers 0
set buffered_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in {clk pclk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  set driver [$net getFirstOutput]
  if {![llength $iterms] || $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set load_pins {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set load_pins [list -load_pins [get_ports $name]]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] {*}$load_pins -location $location \
    -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers
  lappend buffered_ports $name
}
puts "port buffers after stitching: $port_buffers on [lsort -dictionary $buffered_ports]"
unset name net iterms driver box location load_pins

# Stitched nets run from flop to flop, some across the die, so they get the electrical repair too, the scan inputs'
# nets from their port buffers among them.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
estimate_parasitics -placement
repair_design
read_sdc constraints/tsu.sdc
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage placed
write_db $build/placed.odb
write_verilog $build/placed.v

# SUPPLY CHECK
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
file mkdir $build/reports
foreach supply {VDD VSS} {
  check_power_grid -net $supply -error_file $build/reports/grid_$supply.rpt
}
