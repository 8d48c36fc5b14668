source flow/setup.tcl
read_db $build/pdn.odb
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# CONSTRAINTS
# The flow stops on a constraint that names nothing.
utl::teeStringBegin
read_sdc constraints/tsu.sdc
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $sdc_messages]
if {[llength $unmatched]} {
  error "constraints name nothing: [join $unmatched {; }]"
}

source flow/scan_swap.tcl

# BUFFERS
# Synthesis buffers are removed so that placement buffers by distance, and every port that switches
# gets its own buffer.
remove_buffers
buffer_ports
global_connect

# GLOBAL PLACEMENT
# A first pass without pins, then pins on their edges by connectivity, then the timing-driven pass.
set density 0.65
global_placement -skip_io -density $density
source flow/pins.tcl
# The routability target is 1.02 and not the placer's 1.01: in run r11, six routability passes took the weighted
# congestion only from 1.0190 to 1.0167, and global route then had no overflow. With 1.02 the placer stops after the
# first pass.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 1.02 -density $density
estimate_parasitics -placement
source flow/report.tcl
report_stage global
write_db $build/place_global.odb
write_verilog $build/place_global.v

# ENDPOINTS
# Every endpoint is constrained, and an input without a delay must be bounded by set_max_delay.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay
set setup_messages [utl::teeStringEnd]
# Scan inputs and scan enables, left open until placement, are no endpoints yet.
if {[regexp {unconstrained endpoints?\.\n((?:  \S+\n?)+)} $setup_messages -> names]} {
  set loose {}
  set unconstrained {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 end-3]]]
    set pin [string range $name end-1 end]
    if {[string match {*/S[IE]} $name] && $inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] &&
        [[$inst findITerm $pin] getNet] eq "NULL"} {
      lappend loose $name
    } else {
      lappend unconstrained $name
    }
  }
  puts "[llength $loose] open scan inputs and enables wait for placement"
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
}
# The scan inputs carry no data in func, where the constraints cut them by a false path.
set unbounded {}
if {[regexp {input ports missing set_input_delay\.\n((?:  \S+\n)+)} $setup_messages -> names]} {
  foreach name $names {
    if {[string match {scan_in\[*\]} $name]} continue
    if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
      lappend unbounded $name
    }
  }
}
if {[llength $unbounded]} {
  error "inputs with neither a delay nor a bound: $unbounded"
}
