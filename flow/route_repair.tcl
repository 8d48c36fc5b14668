source flow/setup.tcl
read_db $build/route.odb
restrict_cells
source flow/clock_cells.tcl
source flow/routing_layers.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# MISSES AFTER ROUTING
# The extraction session wrote the SPEF and the worst figures. Unchanged nets keep the extracted parasitics and new ones
# are estimated from placement. Every repair below runs even on a clean layout: the functional figures here do not
# cover the clock slew at the leaves or hold in scan shift, and a repair that finds nothing changes nothing, so that
# nothing is routed again.
set file [open $build/reports/routed_misses.txt]
lassign [read $file] - setup - hold - electrical
close $file
puts "routed: setup $setup ps, hold $hold ps, $electrical electrical misses"
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
source flow/port_skew.tcl
set early [early_port_registers]
file delete $build/route_repair_placed.odb $build/reports/route_repair_nets.txt

# REPAIR ON EXTRACTED PARASITICS
# Early port registers get their clock buffers first, so that hold repair sees their later clock. Only new and resized
# cells may move, so every placed cell is locked while the new ones are legalized. Nets that gained, lost or moved a pin
# lose their wires and are routed again; the rest keep theirs.
set masters [dict create]
set cell_nets [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  dict set cell_nets [$inst getName] $nets
}

# Each repair step below prints the cells it added or resized as counted in the database, beside the resizer's own
# count: in r18 the log's hold repairs reported 19 and 171 buffers, and the database held 396 new hold buffers, all
# connected and placed, with names in one unbroken sequence.
set counted 0
proc count_changed_cells {step} {
  global block masters counted
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  puts "repair step $step: [expr {$changed - $counted}] cells added or resized in the database"
  set counted $changed
}

# The resizer stops (RSZ-0074) where it reads a routed net as a global route that misses a pin, so every signal net's
# wires are detached while the netlist changes, and given back afterwards to each net whose pins stayed as they were.
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  $wire detach
  dict set held [$net getName] $wire
}
puts "repair: [dict size $held] signal nets with their wires held aside"
global_route -start_incremental
source flow/scan_out_gate.tcl
gate_scan_outputs AND2x2_ASAP7_75t_L
count_changed_cells "scan-out gates"
# The gates were made in the database, beside the estimator: the parasitics are estimated and read again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
set port_delays [delay_port_registers $early]
puts "repair: [llength $port_delays] port registers behind a clock buffer"
count_changed_cells "port-register clock buffers"

# Clock leaf nets whose far pins miss the clock slew limit get buffers near those pins (flow/clock_leaf_split.tcl),
# ahead of timing repair, which then sees the new clock arrivals. The limit is sign-off's 60 ps at TT, taken at the
# slow corner, which reads a few ps more on these wire-bound nets.
source flow/clock_leaf_split.tcl
split_slow_clock_leaves 60 15 20
count_changed_cells "clock leaf split"
source flow/spef_filter.tcl

# PARASITICS OF THE CHANGED NETS
# A net that gained or lost a pin above keeps, in the routed SPEF, the wires it had: a split leaf still carried its
# far sinks' wire, so the repairs timed its near sinks late and its new buffers' nets from placement (r13, whose hold
# repair left -2.26 ps at FF on a split leaf). The SPEF is read again without those nets, which the estimator then
# gives from placement like the other new nets.
set stale [dict create]
foreach net_name $::clock_leaf_split_nets {
  dict set stale $net_name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set stale [$net getName] 1
    }
  }
}
set dropped [spef_without $build/route.spef $build/route_repair.spef [dict keys $stale]]
puts "repair: [dict size $stale] nets changed ahead of repair, $dropped of them dropped from the routed SPEF"
if {[llength $::clock_leaf_split_nets] && $dropped == 0} {
  error "route repair: no split clock net found in $build/route.spef"
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_repair.spef
}
# The functional constraints hold scan_en, test_mode and every scan_in constant, and the resizer leaves a constant net
# alone. On r19 the flow's routed report and sign-off both found the net from a scan_in port buffer to its chain's
# first flop, 300 um away, at 333.5 ps of slew at the slow corner (limit 320, in both modes), and this repair left it:
# with scan_in's case analysis lifted, it buffers that net (two buffers) and nothing else. The case analysis is lifted
# for the electrical repair alone, as at placement and global route.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
repair_design
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
count_changed_cells "electrical"
repair_timing -setup -repair_tns 100
count_changed_cells "setup"

# HOLD MARGIN
# With a 5 ps margin, the flow's repair left sign-off's hold at +0.03 ps at FF on unchanged nets (r12) and -2.26 ps on
# a split leaf timed from placement (r13): sign-off reads up to about 7 ps less than the flow on the nets repair
# touched. The margin is 8 ps, in functional mode and in shift.
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin
count_changed_cells "functional hold"

# Hold in scan shift last, since it leaves the session in shift mode (flow/shift_hold.tcl).
source flow/shift_hold.tcl
repair_shift_hold constraints/tsu.sdc $hold_margin
count_changed_cells "shift hold"

# Only the cells locked here are set back to PLACED: the macros, locked since the floorplan, stay so. (r12's and r13's
# repairs set every locked instance back to PLACED, the 17 macros among them, which the floorplan check on r13's final
# database reported.)
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of added, resized and removed cells are routed again; every other net gets its wires back.
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach net_name $::clock_leaf_split_nets {
  if {[$block findNet $net_name] ne "NULL"} {
    dict set rerouted $net_name 1
  }
}
set removed 0
dict for {name nets} $cell_nets {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name $nets {
      dict set rerouted $net_name 1
    }
  }
}
set restored 0
dict for {name wire} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $rerouted $name] || [$net getWire] ne "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
    incr restored
  }
}
# Clock nets keep their wires through repair, which leaves them alone; one that gained or lost a pin, such as a leaf
# split by new buffers, loses its wires here and is routed again.
set cleared 0
dict for {name -} $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $held $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts [format "repair: %d cells added or resized, %d removed, %d nets routed again (%d of them clock nets),\
  %d keep their wires" [llength $changed] $removed [dict size $rerouted] $cleared $restored]
global_route -end_incremental -congestion_report_file $build/reports/congestion_route_repair.rpt

# The router runs in a session of its own that holds no timing data, since its passes take 43 to 47 GB.
set file [open $build/reports/route_repair_nets.txt w]
puts $file "nets_to_route [dict size $rerouted]"
close $file
write_db $build/route_repair_placed.odb
