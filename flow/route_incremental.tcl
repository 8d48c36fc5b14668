# INCREMENTAL DETAILED ROUTE
# After route repair or the ECO, most nets keep their routed wires and only the changed ones are routed again. The
# router can then stop with DRT-1231, a pin without an access point, on a net that kept its wires: the new cells beside
# it changed the pin's access. That net then loses its wires too, keeps its guide, and the router runs again, at most
# five times. Any other error, or a DRT-1231 whose pin is not found, stops the stage. The markers of every pass are
# written beside the report.
proc route_incremental {drc_report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 5} {incr round} {
    set output ""
    if {![catch {tee -variable output {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1}} message]} {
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

# KEPT WIRES BESIDE NEW CELLS
# In its first three passes the router routes only the nets that have no wires and treats every kept wire as fixed.
# A kept wire on M1 to M3 that a new or moved cell now lies under, or whose pin via sits beside one, therefore stays
# in conflict with that cell's pins and access vias until the fourth pass, and each pass covers the whole die. In r12's
# route repair, 89 new and resized cells left 2,903 markers after the first pass (1,181 M1 and 1,473 M2 spacing) and
# 2,659 after the second. Each signal net with a wire or via on M1 to M3 within halo_um of such a cell therefore loses
# its wires too, keeps its guide, and is routed with the changed nets. Clock nets keep theirs. Returns the nets cleared.
proc clear_wires_near {insts halo_um} {
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend boxes $i,$j $area
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set cleared {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set near 0
    $paths begin $wire
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          if {$level < 1 || $level > 2} continue
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
          if {$level < 1 || $level > 3} continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr {$x0 / $bucket}]} {!$near && $i <= $x1 / $bucket} {incr i} {
          for {set j [expr {$y0 / $bucket}]} {!$near && $j <= $y1 / $bucket} {incr j} {
            if {![dict exists $boxes $i,$j]} continue
            foreach area [dict get $boxes $i,$j] {
              lassign $area a0 b0 a1 b1
              if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                set near 1
                break
              }
            }
          }
        }
      }
    }
    if {$near} {
      lappend cleared [$net getName]
      odb::dbWire_destroy $wire
    }
  }
  puts [format "ROUTE %d signal nets within %.2f um of %d new or moved cells lose their wires" [llength $cleared] \
    $halo_um [llength $insts]]
  return $cleared
}
