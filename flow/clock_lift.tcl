# CLOCK BUFFERS LIFTED ONE LEVEL
# The tree builder placed the leaf buffers of the free register taps near the taps' roots, and route repair's split
# buffers then carry the clock from there to sinks 50 to 100 um away (flow/clock_leaf_split.tcl); in the gated trees
# the split of a slow leaf adds a stage to all its sinks. In r15 the latest port register, 72.1 ps after the mean at SS
# in sign-off, hung on a split buffer 106 um from its leaf buffer, whose own driver sat 78 um from it, and the latest
# clock arrival, 339.5 ps, was there too.
#
# A lift moves the input of the buffer that drives a late clock pin from its net to the net that drives the buffer
# before it, which takes one buffer stage off the path. Only buffers are lifted, over buffers, so no clock gate and no
# inversion is passed. The lifts are made together, and the parasitics are read again with the changed nets estimated
# from placement (`reread`, the caller's procedure, given the net names). A lift is kept where the pin's figure (given
# by `measure`) fell by at least 5 ps and no clock pin on the nets it changed reads more slew than slew_ps at the slow
# corner; the others are undone, and the parasitics read again. Each candidate is a list {name pin figure}, the figure
# in ps. Returns the names of the nets whose pins changed for the lifts kept.
proc lift_clock_buffers {label candidates measure reread slew_ps} {
  set block [ord::get_db_block]
  set lifts {}
  set lifted [dict create]
  foreach candidate $candidates {
    lassign $candidate name pin before
    set leaf [[sta::sta_to_db_pin $pin] getNet]
    set buffer [clock_net_driver $leaf]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      puts [format "LIFT %s %s %.1f ps: its clock net has no buffer as driver, left" $label $name $before]
      continue
    }
    if {[dict exists $lifted [$buffer getName]]} {
      lappend lifts [list $name $pin $before [dict get $lifted [$buffer getName]]]
      continue
    }
    set input [$buffer findITerm A]
    set parent_net [$input getNet]
    set parent [clock_net_driver $parent_net]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      puts [format "LIFT %s %s %.1f ps: %s is not behind a buffer, left" $label $name $before [$buffer getName]]
      continue
    }
    set grand_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $grand_net
    set move [list $input $parent_net $grand_net $buffer]
    dict set lifted [$buffer getName] $move
    lappend lifts [list $name $pin $before $move]
    puts [format "LIFT %s %s %.1f ps: %s moved from %s to %s" $label $name $before [$buffer getName] \
      [$parent_net getName] [$grand_net getName]]
  }
  if {![llength $lifts]} {
    puts "LIFT $label: nothing to lift"
    return {}
  }
  set nets [dict create]
  dict for {- move} $lifted {
    dict set nets [[lindex $move 1] getName] 1
    dict set nets [[lindex $move 2] getName] 1
  }
  $reread [dict keys $nets]
  sta::worst_slack_cmd max

  # A buffer stays lifted if every pin that it carries fell by 5 ps and no clock pin on its nets is over the slew.
  set keep [dict create]
  foreach lift $lifts {
    lassign $lift name pin before move
    set buffer_name [[lindex $move 3] getName]
    set after [$measure $pin]
    set good [expr {$after ne "" && $after <= $before - 5.0}]
    puts [format "LIFT %s %s: %s ps, was %.1f" $label $name [expr {$after eq "" ? "none" : [format %.1f $after]}] $before]
    if {![dict exists $keep $buffer_name]} {
      dict set keep $buffer_name $good
    } elseif {!$good} {
      dict set keep $buffer_name 0
    }
  }
  dict for {buffer_name move} $lifted {
    if {![dict get $keep $buffer_name]} continue
    lassign $move input parent_net grand_net buffer
    set worst 0.0
    foreach net [list $grand_net [[$buffer findITerm Y] getNet]] {
      set sta_net [get_nets -quiet [$net getName]]
      if {$sta_net eq ""} {
        error "lift_clock_buffers: the timer has no net [$net getName]"
      }
      foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $slew_ps} {
      puts [format "LIFT %s %s: %.1f ps of slew on its nets, over %.1f" $label $buffer_name $worst $slew_ps]
      dict set keep $buffer_name 0
    }
  }
  set kept [dict create]
  set undone 0
  dict for {buffer_name move} $lifted {
    lassign $move input parent_net grand_net buffer
    if {[dict get $keep $buffer_name]} {
      dict set kept [$parent_net getName] 1
      dict set kept [$grand_net getName] 1
    } else {
      $input disconnect
      $input connect $parent_net
      incr undone
    }
  }
  if {$undone} {
    $reread [dict keys $nets]
  }
  puts [format "LIFT %s: %d of %d buffers kept lifted" $label [expr {[dict size $lifted] - $undone}] \
    [dict size $lifted]]
  return [dict keys $kept]
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Latest rising arrival of clk at a pin at the slow corner, in ps, as the insertion-delay check reads it.
proc clk_late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    if {$corner ne "slow" || $clock ne "clk"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# PORT REGISTERS
# Sign-off holds the port registers within 62.5 ps of their mean arrival at every corner. Those on clk more than
# window_ps after the mean at the slow corner (flow/port_skew.tcl's mid arrival) are lifted.
proc lift_late_port_registers {window_ps reread slew_ps} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set candidates {}
  dict for {name pin} [port_register_clock_pins] {
    set arrival [clk_arrival $pin]
    if {$arrival ne "" && $arrival > $mean + $window_ps} {
      lappend candidates [list $name $pin $arrival]
    }
  }
  puts [format "LIFT port: mean %.1f ps, %d port registers more than %.1f ps after it" $mean [llength $candidates] \
    $window_ps]
  return [lift_clock_buffers port $candidates clk_arrival $reread $slew_ps]
}

# LATEST CLOCK PINS
# The insertion delay on clk is at most 350 ps, and 320 at freeze so that the kit update's wire capacitance still meets
# the cap. Register and SRAM clock pins whose latest arrival at the slow corner is over limit_ps are lifted.
# No stage calls this yet. On r15's layout after route repair, a trial that lifted the buffers of the pins later than
# 315 ps after the port lifts (7 buffers) read the latest arrival at 314.3 ps in the flow's view, against 339.5, with the
# lifted nets timed from placement. Trial r17, the closing stage's first round with it at 312 ps (13 buffers over 139
# pins), was stopped before its route for want of memory beside a sign-off run; and r16 then showed that lifted nets
# come out later once routed than placement timed them (flow/route_fix.tcl).
proc lift_latest_clock_pins {limit_ps reread slew_ps} {
  sta::worst_slack_cmd max
  set candidates {}
  set pins [all_registers -edge_triggered -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
    lappend pins $pin
  }
  foreach pin $pins {
    set late [clk_late_arrival $pin]
    if {$late ne "" && $late > $limit_ps} {
      lappend candidates [list [get_full_name $pin] $pin $late]
    }
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]
  puts [format "LIFT latest: %d clock pins later than %.1f ps" [llength $candidates] $limit_ps]
  return [lift_clock_buffers latest $candidates clk_late_arrival $reread $slew_ps]
}
