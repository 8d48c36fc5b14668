# SLOW CLOCK LEAVES
# The global router keeps the clock on M4 to M7 only for nets that reach no register: a leaf net, from the tree's last
# buffer to the clock pins, routes on the signal layers like any net. In r12, leaf nets of the free register taps ran
# 40 to 57 um on M3 and up to 26 um on M2 to sinks 45 to 60 um from their buffer, and the pins at their far end read
# up to 140 ps of slew at TT against 60 (about 1.6 kOhm between the buffer and 17 fF of far load). The slew there is
# the wires', so the slow corner reads about the same as the typical one (141.6 against 140.0 ps).
#
# split_slow_clock_leaves takes each clock net with a register clock pin over the limit at the slow corner, and drives
# its sinks that lie more than `near` um from the driver by new buffers of the driver's own master, one for each group
# of sinks within `span` um of each other, placed at the group's centre. Each new buffer takes its input from the
# driver's own input net, in parallel with the driver, so that the far sinks stay at the same depth in the tree as the
# near ones; that input net reaches no register and routes on M4 to M7. (r13 put the new buffers in series, behind the
# driver: the far sinks then came one buffer later, which made the block's latest clock arrival, 340.3 ps, its
# port-register skew, 72.8 ps at SS, and two hold misses at FF.) A driver left with no sink, where every sink was far,
# is removed with its net. A driver that is not a buffer or an inverter, which has no input to share, gets its new
# buffers in series as before, and says so. The stage legalizes the new buffers with the rest of its repair. Returns
# the new buffers' names; ::clock_leaf_split_nets then lists every net that gained or lost a pin here, which loses
# its wires and any extracted parasitics.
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
  set removed 0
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
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    # The driver's input, shared by the new buffers; none for a cell with more than one signal input.
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set parallel [expr {[llength $inputs] == 1 && [regexp {^(BUF|INV)} [$master getName]]}]
    if {$parallel} {
      set input_pin [[lindex $inputs 0] getMTerm]
      set input_net [[lindex $inputs 0] getNet]
      set output_pin [$driver getMTerm]
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    # Sinks beyond `near` um from the driver, sorted along x, then grouped so that each group spans at most `span` um
    # in x and in y.
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance > $near} {
        lappend far [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
      }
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
    if {[llength $groups]} {
      lappend ::clock_leaf_split_nets $name
    }
    foreach group $groups {
      lassign $group x0 y0 x1 y1 members
      incr count
      set buffer_name "clock_leaf_split_$count"
      set net_name "clknet_leaf_split_$count"
      set centre_x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
      set centre_y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
      if {$parallel} {
        set buffer [odb::dbInst_create $block $master $buffer_name]
        if {$buffer eq "NULL"} {
          error "split_slow_clock_leaves: cannot create $buffer_name"
        }
        $buffer setLocation $centre_x $centre_y
        $buffer setOrient R0
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block $net_name]
        $new_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
          $new_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$buffer findITerm [$input_pin getName]] connect $input_net
        [$buffer findITerm [$output_pin getName]] connect $new_net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $new_net
        }
        set how "beside [$driver_inst getName]"
      } else {
        set pins {}
        foreach member $members {
          set iterm [lindex $member 2]
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -load_pins $pins \
          -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
          -buffer_name $buffer_name -net_name $net_name
        set new_net [$block findNet $net_name]
        set buffer [$block findInst $buffer_name]
        if {$new_net eq "NULL" || $buffer eq "NULL" || [$buffer getMaster] ne $master} {
          error "split_slow_clock_leaves: no buffer inserted on $name"
        }
        $new_net setSigType CLOCK
        set how "in series behind [$driver_inst getName], which is not a buffer"
      }
      lappend ::clock_leaf_split_nets $net_name
      lappend added [$buffer getName]
      puts [format "CLOCK LEAF %s: %d sinks within %.1f x %.1f um on %s, %s (%s)" $name [llength $members] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $buffer_name $how [$master getName]]
    }
    if {$parallel && [llength $groups]} {
      lappend ::clock_leaf_split_nets [$input_net getName]
      # A driver whose every sink moved drives nothing: it goes, with its net.
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "CLOCK LEAF $name: every sink is on a new buffer; [$driver_inst getName] and its net are removed"
        set ::clock_leaf_split_nets [lsearch -all -inline -not -exact $::clock_leaf_split_nets $name]
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  set ::clock_leaf_split_nets [lsort -unique $::clock_leaf_split_nets]
  puts "CLOCK LEAF nets over ${limit_ps} ps at the slow corner: [dict size $slow]; buffers added: [llength $added],\
    drivers removed: $removed"
  return $added
}
