# SLOW SIGNAL NETS
# The resizer's electrical repair times a net that it repairs from placement again, so a net whose extracted wires miss
# the slew limit but whose placement estimate meets it is left as it is. On r20's ECO, net7092 (a BUFx10 with 57 loads
# over 36 um, at M2 and M3) read 323.5 ps at its far pins at the slow corner with the updated kit's rules against the
# 320 ps limit, and repair_design counted it repaired with no cell changed; the frozen block's sign-off read 314.2 ps
# there at FF with the installed kit.
#
# split_slow_signal_nets takes each signal net with a load pin whose slew, at either corner, is over `threshold` ps. Its loads that lie more than `near` um from the driver are grouped so that each group spans at most
# `span` um, and each group gets a buffer of `buffer` halfway between the driver and the group's centre, so the
# driver's net reaches the near loads and the buffers only, and a long wire to a far load is cut in two. Returns the nets split and the new nets in ::slew_split_nets.
proc split_slow_signal_nets {threshold near span buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::slew_split_nets {}
  set slow [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
    if {![dict exists $slow $name] || $slew > [dict get $slow $name]} {
      dict set slow $name $slew
    }
  }
  set count 0
  dict for {name figures} $slow {
    set net [$block findNet $name]
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL"} {
      puts "SLEW SPLIT $name: driven by a port, left to repair_design"
      continue
    }
    # A tie cell's output has no timing arc, so the timer's slew on its net comes from no drive, and a buffer behind it
    # takes that slew at its own input (r20's ECO at commit 75658e3: four BUFx4 behind a TIELO read 0.71 to 2.21 ns at
    # sign-off, where the SRAM pins they replaced were not listed). Such a net carries a constant and is left as it is.
    set inputs 0
    foreach mterm [[[$driver getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    if {!$inputs} {
      puts [format "SLEW SPLIT %s (%.1f ps): driven by %s, which has no input, left as it is" $name $figures \
        [[[$driver getInst] getMaster] getName]]
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $near} {
        lappend far [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
      }
    }
    if {![llength $far]} {
      error "split_slow_signal_nets: net $name reads $figures ps with no load beyond $near um of its driver"
    }
    set groups {}
    foreach sink [lsort -real -index 0 $far] {
      lassign $sink x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] x0 y0 x1 y1 members
        set nx0 [expr {min($x0, $x)}]
        set nx1 [expr {max($x1, $x)}]
        set ny0 [expr {min($y0, $y)}]
        set ny1 [expr {max($y1, $y)}]
        if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
          lset groups $i [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $sink]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y $x $y [list $sink]]
      }
    }
    lappend ::slew_split_nets $name
    foreach group $groups {
      lassign $group x0 y0 x1 y1 members
      set pins [lmap member $members {
        set iterm [lindex $member 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      incr count
      while {[$block findInst "slew_split_$count"] ne "NULL" || [$block findNet "slew_split_net_$count"] ne "NULL"} {
        incr count
      }
      # Halfway between the driver and the group's centre, so that each half of the wire carries its own transition.
      set x [expr {(($x0 + $x1) / 2.0 + $driver_x / double($dbu)) / 2.0}]
      set y [expr {(($y0 + $y1) / 2.0 + $driver_y / double($dbu)) / 2.0}]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -load_pins $pins -location [list $x $y] \
        -buffer_name slew_split_$count -net_name slew_split_net_$count
      set new_net [[lindex [lindex $members 0] 2] getNet]
      if {$new_net eq $net} {
        error "split_slow_signal_nets: no buffer inserted on $name"
      }
      lappend ::slew_split_nets [$new_net getName]
      puts [format "SLEW SPLIT %s (%.1f ps): %d loads within %.1f x %.1f um behind a %s at (%.1f, %.1f)" $name \
        $figures [llength $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $buffer $x $y]
    }
  }
  puts "SLEW SPLIT signal nets with a load over $threshold ps: [dict size $slow]"
}
