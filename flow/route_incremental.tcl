# INCREMENTAL DETAILED ROUTE
# After route repair or the ECO, most nets keep their routed wires and only the changed ones are routed again. The
# router can then stop with DRT-1231, a pin without an access point, on a net that kept its wires: the new cells beside
# it changed the pin's access. That net then loses its wires too, keeps its guide, and the router runs again, at most
# five times. Any other error, or a DRT-1231 whose pin is not found, stops the stage.
proc route_incremental {drc_report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 5} {incr round} {
    set output ""
    if {![catch {tee -variable output {detailed_route -output_drc $drc_report -verbose 1}} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error "route_incremental: DRT-1231 without a pin name in the router's output"
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$split < 1 || $inst eq "NULL"} {
        error "route_incremental: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route_incremental: no net on pin $pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] eq "NULL"} {
        error "route_incremental: pin $pin has no access point and its net [$net getName] has no wires to remove"
      }
      odb::dbWire_destroy [$net getWire]
      puts "ROUTE round $round: pin $pin without an access point; net [$net getName] is routed again"
    }
  }
  error "route_incremental: the router still stops on a pin without an access point after five rounds"
}
