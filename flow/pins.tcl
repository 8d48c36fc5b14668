set pin_block [ord::get_db_block]
set pin_die [$pin_block getDieArea]
set die_width [microns [$pin_die xMax]]
set die_height [microns [$pin_die yMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# The longest stretch of a west or east edge with no macro standing behind it, in um.
proc open_span {side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edge [expr {$side eq "left" ? [$core xMin] : [$core xMax]}]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set covered {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {($side eq "left" && [$box xMin] - $edge <= $reach) || ($side eq "right" && $edge - [$box xMax] <= $reach)} {
      lappend covered [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set best {0 0}
  set low [[$block getDieArea] yMin]
  foreach span [concat [lsort -integer -index 0 $covered] [list [list [[$block getDieArea] yMax] 0]]] {
    lassign $span bottom top
    if {$bottom - $low > [lindex $best 1] - [lindex $best 0]} {
      set best [list $low $bottom]
    }
    set low [expr {max($low, $top)}]
  }
  return [list [microns [lindex $best 0]] [microns [lindex $best 1]]]
}

# EDGES
# Binner on the west beside the staging SRAM, fragment front end on the east beside the egress
# logic, AXI on the north, and APB, clocks, resets, test and scan on the south.
lassign [open_span left] west_low west_high
lassign [open_span right] east_low east_high
set_io_pin_constraint -pin_names [port_names bin_*] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names frag_*] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [port_names axi_*] -region top:*
set_io_pin_constraint -pin_names [port_names {apb_* pclk rst_n presetn test_mode scan_*}] -region bottom:*

# The clock enters at the middle of the south edge, where the trunk starts.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5
