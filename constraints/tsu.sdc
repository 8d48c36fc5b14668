# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "constraints/tsu.sdc: unknown mode $mode (func or shift)"
}

# CLOCKS
# Scan shift runs both clocks at 100 MHz from the tester.
set core_period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Planned insertion delay on clk; ignored once the tree is built and clocks propagate.
set_clock_latency 320 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# TEST MODE
# Functional mode holds the scan enable and the reset bypass off, shift mode holds both on.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Scan shift gives every port 4 ns of the tester's 10 ns cycle.
set budget [dict create bin 440 frag 500 axi 625 apb 4000]
if {$mode eq "shift"} {
  set budget [dict create bin 4000 frag 4000 axi 4000 apb 4000]
}

# BINNER, WEST
set bin_inputs [get_ports bin_* -filter "direction == input"]
set_input_delay {*}$core_edge -max [dict get $budget bin] $bin_inputs
set_input_delay {*}$core_edge -min 0 $bin_inputs
set_output_delay {*}$core_edge -max [dict get $budget bin] [get_ports bin_ready]
set_output_delay {*}$core_edge -min 0 [get_ports bin_ready]

# FRAGMENT FRONT END, EAST
set frag_outputs [get_ports frag_* -filter "direction == output"]
set_input_delay {*}$core_edge -max [dict get $budget frag] [get_ports frag_ready]
set_input_delay {*}$core_edge -min 0 [get_ports frag_ready]
set_output_delay {*}$core_edge -max [dict get $budget frag] $frag_outputs
set_output_delay {*}$core_edge -min 0 $frag_outputs

# PARAMETER BUFFER AXI, NORTH
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_edge -max [dict get $budget axi] $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max [dict get $budget axi] $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# APB ON PCLK, SOUTH
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_edge -max [dict get $budget apb] $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max [dict get $budget apb] $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN PORTS, SOUTH
# Chains 0 to 14 run on clk and chain 15 on pclk. Scan shift gives them the tester's 4 ns like every port.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
  set_input_delay {*}$core_edge -min 0 $core_scan_inputs
  set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
  set_output_delay {*}$core_edge -min 0 $core_scan_outputs
  set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[15]}]
  set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
  set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[15]}]
  set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]
}

# In functional mode the specification gives the scan ports no budget. The chip holds every scan_in still, so each
# stands as a constant here; with scan_en held at 0 every scan flop captures its D input, so scan_in reaches no
# register in this mode either. The scan shift test asserts it on the final netlist, where toggling every scan_in
# through functional cycles leaves every flop as it was with scan_in held. scan_out is the last flop of its chain,
# read only by the tester; it has no output delay in this mode, and sign-off lists it as unconstrained.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_in*]
}

# RESETS
# rst_n and presetn assert asynchronously and are released through a synchronizer in each domain, so
# only their delay to the synchronizers and reset bypass is bounded, at one core period, and hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The tester holds both resets inactive while it shifts. With test_mode selecting the raw resets, they would
# otherwise reach the handshake outputs through the reset AND in the same cycle.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_n presetn}]
}

# CROSSINGS BETWEEN CLK AND PCLK
# Every path between the two clocks is the APB request and acknowledge handshake: the levels enter
# two-flop synchronizers, and the address, data and read data are held stable while they cross.
# One core period bounds their skew against the synchronizer, and hold is not checked across them.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
