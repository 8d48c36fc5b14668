# CLOCK GROUPS LEVELLED
# The tree builder builds each gate's subtree on its own, so a gate with many registers behind it gets more levels
# than its neighbours, and the trunk reaches the gates and free taps at different times. With r19's tree, hold repair
# at the tree stage found 1,886 endpoints under its 10 ps margin and added 7,724 buffers: 1,250 of the 1,295 register
# paths among them crossed from one gate's subtree to another's, captured 42.3 ps after launch on average
# (`make hold-study`). Here every clock group on clk, a gate or a free tap with the registers and SRAMs below it, is
# timed at the slow corner, and a group whose registers are clocked early gets a chain of buffers ahead of its gate or
# tap, so that its mean arrival comes up to the latest group mean. No chain may take a group's latest register past
# the latest register of the whole tree, so the insertion delay stays as built.
#
# TRIAL, NOT IN THE FLOW. Trial gb1 (runs/r19-scan-enable-at-placement.rst) sourced this file from the tree stage,
# after the SRAMs are hung on the register tree and before its legalization, with every gate on clk and every free tap
# as a group:
#   source flow/gate_balance.tcl
#   set clock_groups [dict create]
#   foreach inst [$block getInsts] {
#     if {[string match ICG* [[$inst getMaster] getName]]} {
#       set input [$inst findITerm CLK]; set output [$inst findITerm GCLK]
#     } elseif {[string match clkbuf_free_* [$inst getName]]} {
#       set input [$inst findITerm A]; set output [$inst findITerm Y]
#     } else {
#       continue
#     }
#     if {[clock_root [$input getNet]] eq "clk" && [$output getNet] ne "NULL"} {
#       dict set clock_groups $input [$output getNet]
#     }
#   }
#   balance_clock_groups $clock_groups [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 24.0
# flow/cts.tcl does not source it until a routed run has shown what it does to setup, the insertion delay and the
# route.

# The registers and SRAMs below a clock net, through buffers and inverters.
proc clock_group_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        # The timer names instances without the database's escapes.
        lappend sinks [string map {\\ ""} [$inst getName]]
      }
    }
  }
  return $sinks
}

# The port or undriven net at the top of a clock net's buffers and inverters.
proc clock_root {net} {
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# {instance ps}: the latest rising arrival of clk at the slow corner at each register and SRAM clock pin.
proc latest_clock_arrivals {} {
  sta::worst_slack_cmd max
  set found [dict create]
  set pins [concat [all_registers -edge_triggered -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
      set time [expr {[$path arrival] * 1e12}]
      set name [get_full_name [$pin instance]]
      if {![dict exists $found $name] || $time > [dict get $found $name]} {
        dict set found $name $time
      }
    }
    $paths finish
  }
  return $found
}

# {group {mean latest}} over the groups' sinks.
proc clock_group_times {groups arrivals} {
  set times [dict create]
  dict for {group net} $groups {
    set values {}
    foreach sink [clock_group_sinks $net] {
      if {[dict exists $arrivals $sink]} {
        lappend values [dict get $arrivals $sink]
      }
    }
    if {![llength $values]} {
      error "gate_balance: no timed register below [$net getName]"
    }
    dict set times $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $times
}

# groups: {input pin (dbITerm of the gate's CLK or the tap's A)} -> the group's clock net below it.
# Each chain buffer stands beside the group's input; detailed placement legalizes it.
proc balance_clock_groups {groups master step} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set before [clock_group_times $groups [latest_clock_arrivals]]
  set means [lmap {group time} $before {lindex $time 0}]
  set target [tcl::mathfunc::max {*}$means]
  set latest [tcl::mathfunc::max {*}[lmap {group time} $before {lindex $time 1}]]
  set added 0
  set chained 0
  set count 0
  foreach pass {1 2} {
    set times [expr {$pass == 1 ? $before : [clock_group_times $groups [latest_clock_arrivals]]}]
    set pass_added 0
    dict for {input times_of} $times {
      lassign $times_of mean late
      set stages [expr {int(floor(min($target - $mean, $latest - $late) / $step))}]
      if {$stages < 1} continue
      if {$pass == 1} {
        incr chained
      }
      lassign [[$input getInst] getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $master "clkbuf_level_[incr count]"]
        set output [odb::dbNet_create $block "clknet_level_$count"]
        $output setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $input connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr pass_added
      }
    }
    incr added $pass_added
    estimate_parasitics -placement
    puts [format "LEVEL pass %d: %d chain buffers of %s (%.1f ps a stage assumed)" $pass $pass_added [$master getName] $step]
    if {$pass == 1} {
      # The second pass takes the step that the first pass's chains gave, over every chained group.
      set after [clock_group_times $groups [latest_clock_arrivals]]
      set shift 0.0
      set stages 0
      dict for {input times_of} $before {
        set moved [expr {[lindex [dict get $after $input] 0] - [lindex $times_of 0]}]
        set net_stages [expr {int(floor(min($target - [lindex $times_of 0], $latest - [lindex $times_of 1]) / $step))}]
        if {$net_stages >= 1} {
          set shift [expr {$shift + $moved}]
          incr stages $net_stages
        }
      }
      if {$stages} {
        set step [expr {$shift / $stages}]
      }
    }
  }
  set after [clock_group_times $groups [latest_clock_arrivals]]
  foreach {label times} [list before $before after $after] {
    set means [lmap {group time} $times {lindex $time 0}]
    set lates [lmap {group time} $times {lindex $time 1}]
    puts [format "LEVEL %-6s %d groups: means %.1f to %.1f ps, latest register %.1f ps" $label [dict size $times] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [tcl::mathfunc::max {*}$lates]]
  }
  puts "LEVEL $chained groups chained, $added buffers"
  return $added
}
