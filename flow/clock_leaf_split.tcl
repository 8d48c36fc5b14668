# SLOW CLOCK LEAVES
# The global router keeps the clock on M4 to M7 only for nets that reach no register: a leaf net, from the tree's last
# buffer to the clock pins, routes on the signal layers like any net. In r12, leaf nets of the free register taps ran
# 40 to 57 um on M3 and up to 26 um on M2 to sinks 45 to 60 um from their buffer, and the pins at their far end read
# up to 140 ps of slew at TT against 60 (about 1.6 kOhm between the buffer and 17 fF of far load). The slew there is
# the wires', so the slow corner reads about the same as the typical one (141.6 against 140.0 ps).
#
# split_slow_clock_leaves takes each clock net with a register clock pin over the limit at the slow corner. Its sinks
# that lie more than `near` um from the driver are grouped so that each group spans at most `span` um, and each group
# is driven by a new buffer of the driver's own master at the group's centre; the sinks near the driver, if any, get
# one such buffer too. The leaf net then reaches only buffers, so the global router gives it the clock layers, M4 to
# M7, all the way to the far groups. (r13 left the near sinks on the leaf, which therefore still reached registers and
# ran on M2 and M3 to its far buffers: one port register came 72.8 ps after the mean and made the latest clock arrival,
# 340.3 ps. r14 drove the far groups by buffers in parallel with the driver, on its input net, which then ran 430 um
# over the die to them: 85 to 100 ps of wire at FF, and hold misses of up to -27.5 ps.) Every sink of a split leaf
# thus comes one buffer later, the near ones as the far ones. The stage legalizes the new buffers with the rest of its
# repair. New names take the first free number. Returns the new buffers' names; ::clock_leaf_split_nets then lists
# the split leaves and the new nets.
proc split_slow_clock_leaves {limit_ps near span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::clock_leaf_split_nets {}
  set slow [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit_ps} {
      dict set slow [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set added {}
  set count 0
  foreach name [dict keys $slow] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "split_slow_clock_leaves: no net $name in the database"
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "split_slow_clock_leaves: net $name has no driving cell"
    }
    set master [[$driver getInst] getMaster]
    lassign [$driver getAvgXY] - driver_x driver_y
    # Sinks beyond `near` um from the driver, sorted along x, then grouped so that each group spans at most `span` um
    # in x and in y; the near sinks form one group of their own.
    set far {}
    set close {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      set sink [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
      if {$distance > $near} {
        lappend far $sink
      } else {
        lappend close $sink
      }
    }
    if {![llength $far]} {
      puts "CLOCK LEAF $name: no sink beyond $near um of the driver, left as it is"
      continue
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
    if {[llength $close]} {
      set xs [lmap sink $close {lindex $sink 0}]
      set ys [lmap sink $close {lindex $sink 1}]
      lappend groups [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys] $close]
    }
    lappend ::clock_leaf_split_nets $name
    foreach group $groups {
      lassign $group x0 y0 x1 y1 members
      set pins {}
      foreach member $members {
        set iterm [lindex $member 2]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      incr count
      while {[$block findInst "clock_leaf_split_$count"] ne "NULL" || [$block findNet "clknet_leaf_split_$count"] ne "NULL"} {
        incr count
      }
      set buffer_name "clock_leaf_split_$count"
      set net_name "clknet_leaf_split_$count"
      insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -load_pins $pins \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -buffer_name $buffer_name -net_name $net_name
      # The tool may number the names it was given: the new net is the first sink's, the buffer its driver.
      set new_net [[lindex [lindex $members 0] 2] getNet]
      set buffer NULL
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$new_net eq $net || $buffer eq "NULL" || [$buffer getMaster] ne $master} {
        error "split_slow_clock_leaves: no buffer $buffer_name inserted on $name"
      }
      $new_net setSigType CLOCK
      set buffer_name [$buffer getName]
      lappend ::clock_leaf_split_nets [$new_net getName]
      lappend added $buffer_name
      puts [format "CLOCK LEAF %s: %d sinks within %.1f x %.1f um behind %s (%s)" $name [llength $members] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $buffer_name [$master getName]]
    }
  }
  puts "CLOCK LEAF nets over ${limit_ps} ps at the slow corner: [dict size $slow]; buffers added: [llength $added]"
  return $added
}
