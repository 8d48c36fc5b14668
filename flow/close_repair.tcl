# CLOSING ROUND ON THE ROUTED PARASITICS
# Route repair times the nets it makes from placement, and the whole route after it gives them wires of their own. On
# r20 that left three hold endpoints at FF under 0 ps (-7.5 ps at worst, u_egress.u_frag_skid.out_valid's scan input,
# behind a scan input buffered by route repair), and r15 one at -1.7 ps, on a clock leaf that route repair split. This
# round repairs hold, setup and the electrical limits once more on the extraction of the routed repair
# (flow/close_extract.tcl), with the same 8 ps hold margin in functional mode and in shift. Its changes are few, so
# they are routed incrementally beside the kept wires (flow/close_route.tcl), as the ECO routes its own; a round that
# changes nothing leaves nothing to route. Clock leaves, scan-out gates and port registers are route repair's and are
# not visited again.
source flow/setup.tcl
read_db $build/route_repaired.odb
restrict_cells
source flow/clock_cells.tcl
source flow/routing_layers.tcl
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete $build/close_placed.odb $build/reports/close_nets.txt

set file [open $build/reports/repaired_misses.txt]
set misses [read $file]
close $file
if {![regexp {^setup (\S+) hold (\S+) hold_below_margin (\d+) electrical (\d+)\s*$} $misses -> setup hold below \
  electrical]} {
  error "closing round: unreadable figures in $build/reports/repaired_misses.txt"
}
puts "routed after repair: setup $setup ps, hold $hold ps, $below hold endpoints under 8 ps, $electrical electrical misses"
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_repaired.spef
}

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
  puts "closing step $step: [expr {$changed - $counted}] cells added or resized in the database"
  set counted $changed
}

# Every signal net's wires are held aside while the netlist changes (the resizer stops, RSZ-0074, on a routed net read
# as a global route), and given back to each net whose pins stayed as they were.
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  $wire detach
  dict set held [$net getName] $wire
}
puts "closing: [dict size $held] signal nets with their wires held aside"
global_route -start_incremental

# As in route repair, scan_en, test_mode and scan_in lose their case analysis for the electrical repair alone.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
repair_design
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
count_changed_cells "electrical"
repair_timing -setup -repair_tns 100
count_changed_cells "setup"
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin
count_changed_cells "functional hold"
source flow/shift_hold.tcl
repair_shift_hold constraints/tsu.sdc $hold_margin
count_changed_cells "shift hold"

# Only new and resized cells move; the cells locked here go back to PLACED, the macros stay LOCKED.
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
set cleared 0
dict for {name -} $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $held $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts [format "closing: %d cells added or resized, %d removed, %d nets routed again (%d of them clock nets),\
  %d keep their wires" [llength $changed] $removed [dict size $rerouted] $cleared $restored]
global_route -end_incremental -congestion_report_file $build/reports/congestion_close.rpt

set file [open $build/reports/close_nets.txt w]
puts $file "nets_to_route [dict size $rerouted]"
close $file
write_db $build/close_placed.odb
