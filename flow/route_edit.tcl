# EDITS ON A ROUTED LAYOUT
# The closing stage (flow/route_fix.tcl) changes a few cells and clock pins of the routed layout and routes again only
# what changed. route_edit_begin notes every cell and its nets and sets every signal net's wires aside, since the
# resizer stops (RSZ-0074) where it reads a routed net as a global route that misses a pin. route_edit_end legalizes
# the new and resized cells with every other cell locked, gives each net whose pins stayed as they were its wires back,
# and clears the wires of every other net, the named clock nets among them, for the router. It returns the number of
# nets to route. Route repair (flow/route_repair.tcl) does the same in its own lines.
proc route_edit_begin {} {
  set block [ord::get_db_block]
  set ::route_edit_masters [dict create]
  set ::route_edit_nets [dict create]
  foreach inst [$block getInsts] {
    dict set ::route_edit_masters [$inst getName] [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
    dict set ::route_edit_nets [$inst getName] $nets
  }
  set ::route_edit_held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    dict set ::route_edit_held [$net getName] $wire
  }
  puts "edit: [dict size $::route_edit_held] signal nets with their wires held aside"
  global_route -start_incremental
}

proc route_edit_end {clock_nets congestion_report} {
  set block [ord::get_db_block]
  # Only the cells locked here are set back to PLACED: the macros stay locked.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::route_edit_masters $name]
        && [dict get $::route_edit_masters $name] eq [[$inst getMaster] getName]} {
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

  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  foreach net_name $clock_nets {
    if {[$block findNet $net_name] ne "NULL"} {
      dict set rerouted $net_name 1
    }
  }
  set removed 0
  dict for {name nets} $::route_edit_nets {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      foreach net_name $nets {
        dict set rerouted $net_name 1
      }
    }
  }
  set restored 0
  dict for {name wire} $::route_edit_held {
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
    if {$net ne "NULL" && ![dict exists $::route_edit_held $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts [format "edit: %d cells added or resized, %d removed, %d nets to route (%d of them clock nets), %d keep\
    their wires" [llength $changed] $removed [dict size $rerouted] $cleared $restored]
  global_route -end_incremental -congestion_report_file $congestion_report
  return [dict size $rerouted]
}
