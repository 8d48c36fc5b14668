# INCREMENTAL DETAILED ROUTE
# After route repair or the ECO, most nets keep their routed wires and only the changed ones are routed again. The
# router can then stop with DRT-1231, a pin without an access point, on a net that kept its wires: the new cells beside
# it changed the pin's access. That net then loses its wires too, keeps its guide, and the router runs again, at most
# five times. Any other error, or a DRT-1231 whose pin is not found, stops the stage. The markers of every pass are
# written beside the report.
proc route_incremental {drc_report} {
  set block [ord::get_db_block]
  relax_clock_pin_spacing
  for {set round 1} {$round <= 5} {incr round} {
    set output ""
    if {![catch {tee -variable output [list detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1]} message]} {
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


# CLOCK RULES ON THE PIN LAYERS
# The tree's non-default rules (CTS_NDR_*) ask for double spacing on every layer, M1 to M3 included, where a clock
# net's only shapes are the vias down to its pins. The router draws those vias at the layers' own spacing, and the
# routed layout had no marker, but read back as kept wires the same vias are checked against double spacing: in r12's
# route repair, 1,181 M1 and 1,462 M2 spacing markers on the clock nets of those rules and the VSS rails, in both
# attempts and whatever nets were routed, kept through the passes that route only nets without wires. The rules'
# spacing on M1 to M3 therefore falls to each layer's own before an incremental route, as the trunk's rule already has
# it; M4 to M7, where the clock routes, keep their double spacing. With them so, the route repair's first pass left 249
# markers, none on M1, against 2,903 without (run r12, 177 nets routed again).
proc relax_clock_pin_spacing {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set relaxed 0
  foreach rule [$block getNonDefaultRules] {
    foreach layer_name {M1 M2 M3} {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
      $layer_rule setSpacing [$layer getSpacing]
      incr relaxed
    }
  }
  puts "ROUTE clock rules: spacing of $relaxed layer rules on M1 to M3 set to the layers' own"
}
