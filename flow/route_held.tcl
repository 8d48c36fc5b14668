# ROUTE WITH THE KEPT WIRES HELD
# Not used by any stage: its routes are not clean. On the ECO of r15 (1,117 nets to route, 989 of them kept nets over
# the new cells) it routed to 0 markers in 26 minutes with 24 GB, against about 1 h 40 min and 42 GB for an
# incremental route over the whole die, once the router worked out every cell's pin access afresh (clear_pin_access;
# before that it crashed writing its access points back, in odb::dbITerm::setAccessPoint, with the first route's
# access points beside cells that had none). But in run r16 (commit b86f684), whose closing stage routed 816 nets so
# to 0 markers in 39 minutes, sign-off's routing check found 300 violations (corner spacing on M2 to M5, end-of-line
# rules on M4 and M5, one M4 spacing) and its DRC 91 (M2.S.6, M3.S.6, M4.S.2), none of which the router had reported.
# Only 6 of the 296 routing violations name one of the 78 nets that the stage changed; which of the others the route
# had freed (738 kept nets over new cells) was not traced. Route repair and the ECO therefore route incrementally over
# the whole die (flow/route_incremental.tcl).
#
# An incremental detailed route on a routed layout takes the router over the whole die, whatever it has to route: on
# this block, 8 minutes of pin access and two passes of about 45 minutes each, with 40 GB, for 382 nets (run r13), and
# a pin without an access point on a kept net began it all again. route_held routes only the nets without wires. Every
# other signal and clock net is held: for the route its shapes become special wires, which the router keeps and routes
# around, and afterwards each net gets its own wires back, unchanged.
#
# A kept net with a shape on M1 or M2, or a via from them, over a cell that has a net to route (within `halo` um) is
# routed again as well (free_over, the default), since the router can neither move it off that cell's pins nor reach
# them past it: held so on the ECO of r15, four such nets kept M2 shorts with new nets. The nets to route then get a
# new global route, since a freed net's old guides no longer meet its pins.
# Returns the number of markers left. Needs flow/route_incremental.tcl (relax_clock_pin_spacing).
proc route_held {drc_report halo {free_over 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo_dbu [expr {round($halo * $dbu)}]

  # Nets to route and nets to hold.
  set open {}
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open $net
      }
    } else {
      dict set held [$net getName] $net
    }
  }
  if {![llength $open]} {
    puts "ROUTE HELD nothing to route"
    return 0
  }

  # Cells on the nets to route, in 5 um buckets.
  set bucket [expr {5 * $dbu}]
  set cells [dict create]
  set boxes [dict create]
  foreach net $open {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] 1
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $halo_dbu}]
      set y0 [expr {[$box yMin] - $halo_dbu}]
      set x1 [expr {[$box xMax] + $halo_dbu}]
      set y1 [expr {[$box yMax] + $halo_dbu}]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set low [dict create M1 1 M2 1]

  # Each held net's shapes; a net over one of those cells joins the nets to route.
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set shapes [dict create]
  set freed 0
  dict for {name net} $held {
    set list {}
    set over 0
    odb::dbWirePathItr_begin $path_itr [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x0 [odb::dbShape_xMin $shape]
        set y0 [odb::dbShape_yMin $shape]
        set x1 [odb::dbShape_xMax $shape]
        set y1 [odb::dbShape_yMax $shape]
        if {[odb::dbShape_isVia $shape]} {
          set via [odb::dbShape_getTechVia $shape]
          set kind tech
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $shape]
            set kind block
          }
          if {$via eq "NULL"} {
            error "route_held: a via of net $name has no definition"
          }
          lassign [odb::dbShape_getViaXY $shape] x y
          lappend list [list via $via $x $y]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[odb::dbShape_getTechLayer $shape] getName]
          lappend list [list rect [odb::dbShape_getTechLayer $shape] $x0 $y0 $x1 $y1]
        }
        if {!$over && [dict exists $low $layer]} {
          set key "[expr {(($x0 + $x1) / 2) / $bucket}],[expr {(($y0 + $y1) / 2) / $bucket}]"
          if {[dict exists $boxes $key]} {
            foreach box [dict get $boxes $key] {
              lassign $box bx0 by0 bx1 by1
              if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                set over 1
                break
              }
            }
          }
        }
      }
    }
    if {$over && $free_over} {
      odb::dbWire_destroy [$net getWire]
      lappend open $net
      incr freed
    } else {
      if {$over} {
        incr freed
      }
      dict set shapes $name $list
    }
  }

  # Hold: special wires in place of each kept net's wires, which are set aside.
  set wires [dict create]
  set count 0
  dict for {name list} $shapes {
    set net [dict get $held $name]
    set wire [$net getWire]
    $wire detach
    dict set wires $name $wire
    # A held net keeps no guide, or the router takes it for a net to route whose guide misses its pins (DRT-0218).
    $net clearGuides
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $list {
      if {[lindex $item 0] eq "via"} {
        lassign $item - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item - layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr count
    }
    $net setSpecial
  }
  puts "ROUTE HELD [llength $open] nets to route, [dict size $wires] nets held with $count shapes;\
    $freed kept nets over cells to connect, [expr {$free_over ? "routed again" : "held"}]"

  # Kept nets freed above have only their first global route's guides, which no longer meet their pins (DRT-0218 on
  # the ECO of r15): the nets to route, and only they, since the held ones are special now, get a new global route.
  if {$freed && $free_over} {
    global_route -congestion_iterations 30
  }
  relax_clock_pin_spacing
  clear_pin_access
  set failed [catch {
    detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1
  } message]

  # Each held net gets its wires back.
  dict for {name wire} $wires {
    set net [dict get $held $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  if {$failed} {
    error "route_held: the router stopped: $message"
  }
  set markers [detailed_route_num_drvs]
  puts "ROUTE HELD markers $markers"
  return $markers
}

# route_changed routes the nets without wires with the kept wires held, and where that leaves markers, routes
# incrementally over the whole die (flow/route_incremental.tcl), where the router may move kept wires too.
# With ROUTE_HELD_ONLY=1 in the environment the stage stops after the held route and leaves any markers to the
# sign-off run's routing and DRC checks, where a whole-die route does not fit the time at hand.
proc route_changed {drc_report} {
  set markers [route_held $drc_report 0.1]
  if {$markers == 0} {
    return
  }
  if {[info exists ::env(ROUTE_HELD_ONLY)] && $::env(ROUTE_HELD_ONLY) eq "1"} {
    puts "ROUTE HELD left $markers markers, and ROUTE_HELD_ONLY is set: they stay"
    return
  }
  puts "ROUTE HELD left $markers markers: the layout is routed again incrementally, kept wires free"
  route_incremental $drc_report
}


# PIN ACCESS FROM THE START
# A routed database keeps the router's pin access points: each cell's master has a table of them, and each placed
# cell an index into it. Cells that the repair made or resized have no index. With both kinds in one layout, the
# router finished the held route on r15's ECO and then crashed as it wrote its new access points back into the
# database (dbITerm::setAccessPoint). So every table and index is cleared first, and the router works out the pin
# access of every cell again, as it does on a placed layout. No shape changes.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set top -1
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    if {$index > $top} {
      set top $index
    }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set mpins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $top} {incr index} {
          $mpin clearPinAccess $index
        }
        incr mpins
      }
    }
  }
  # Clearing a pin's table frees its access points, so the block's list is read only now.
  set left 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr left
  }
  puts "ROUTE pin access cleared: [dict size $masters] masters, $mpins pins, tables 0 to $top, $left further points"
}
