source flow/setup.tcl
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# BUMP GRID
# The chip grid is modelled by one feed point per rail on a 50 um grid centred on the die. Each point moves across
# to the centre line of the nearest M9 strap of its rail.
set pitch 50.0
set centre_x [expr {[microns [$die xMax]] / 2}]
set centre_y [expr {[microns [$die yMax]] / 2}]
set grid_x {}
for {set x [expr {$centre_x - 2.5 * $pitch}]} {$x < [microns [$die xMax]]} {set x [expr {$x + $pitch}]} {
  lappend grid_x $x
}
set grid_y {}
for {set y [expr {$centre_y - 1.5 * $pitch}]} {$y < [microns [$die yMax]]} {set y [expr {$y + $pitch}]} {
  lappend grid_y $y
}

foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDX] > [$box getDY]} {
        error "feed_points.tcl: $name has a horizontal M9 strap"
      }
      lappend straps [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {![llength $straps]} {
    error "feed_points.tcl: $name has no M9 strap"
  }
  set points {}
  foreach x $grid_x {
    set nearest [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - $x) < abs($nearest - $x)} {
        set nearest $strap
      }
    }
    foreach y $grid_y {
      lappend points [format {["M9", %.2f, %.2f]} $nearest $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
