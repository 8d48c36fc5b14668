source flow/setup.tcl
read_db $build/placed.odb
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
restrict_cells
source flow/clock_cells.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc constraints/tsu.sdc
source flow/report.tcl
set block [ord::get_db_block]
# Trunk, tap and SRAM buffers are SLVT, which takes about a fifth off each of their stages at SS.
set tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on its macro tree beside the clock gates. Their clock pins are taken off before the
# tree is built and hung on the register tree under the same clock afterwards.
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  dict set sram_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}

# PLACEMENT HELPERS
# A buffer that lands on a macro or its halo is moved out across the nearest macro edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] [expr {[$box xMax] + 3000}] \
      [expr {[$box yMax] + 3000}]]
  }
}

proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Groups of at most limit points and at most span across, split at the median of the longer side; a group of fewer
# than twice min points is not split.
proc split_groups {points limit {span 1e12} {min 1}} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] < 2 * $min || [llength $points] <= $limit && max($width, $height) <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span $min] \
    [split_groups [lrange $sorted $half end] $limit $span $min]]
}

# A placed buffer at x, y whose output net takes the given input pins.
proc tree_buffer {name master x y loads} {
  set buffer [odb::dbInst_create $::block $master "clkbuf_$name"]
  set net [odb::dbNet_create $::block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  lassign [clear_of_macros $x $y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# One level of buffers over groups of points; each point is x, y and the input pin to drive.
proc buffer_level {prefix points limit {span 1e12}} {
  set level {}
  set count 0
  foreach group [split_groups $points $limit $span] {
    lassign [centre $group] x y
    set buffer [tree_buffer "${prefix}_[incr count]" $::tree_master $x $y [lmap point $group {lindex $point 2}]]
    lappend level [list $x $y [$buffer findITerm A]]
  }
  return $level
}

# CLOCK GATES AT THEIR REGISTERS
# Each gate on clk moves to the middle of the registers it drives, so that the tree below it is as short as it can be.
# A gate whose registers spread over much of the die, as a lane gate's do, is cloned once for each part of at most
# 50 um across, so that the tree below each clone needs no more levels than a register-level gate's. The clones share
# the enable and test pins, and the trunk reaches each one like any other gate.
set spread_limit 150000
set clone_span 50000
set clock_net [$block findNet clk]
set gate_points {}
set free_points {}
set gated_nets {}
set clones 0
set gate_nets [dict create]
foreach load [$clock_net getITerms] {
  set inst [$load getInst]
  lassign [$load getAvgXY] found x y
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_points [list $x $y $load]
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach sink [$gated_net getITerms] {
    if {[$sink isInputSignal]} {
      lassign [$sink getAvgXY] found sink_x sink_y
      lappend sinks [list $sink_x $sink_y $sink]
    }
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set parts [list $sinks]
  if {$spread > $spread_limit} {
    set parts [split_groups $sinks [llength $sinks] $clone_span]
    puts [format "gate %s: %d registers over %.1f um, %d clones" [$inst getName] [llength $sinks] [microns $spread] \
      [expr {[llength $parts] - 1}]]
  }
  set gate $inst
  set net $gated_net
  set index 0
  foreach part $parts {
    if {[incr index] > 1} {
      set gate [odb::dbInst_create $block [$inst getMaster] "clkgate_clone_[incr clones]"]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm CLK] connect $clock_net
      set net [odb::dbNet_create $block "clknet_clone_$clones"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $part {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $net
      }
    }
    set part_xs [lsort -real [lmap sink $part {lindex $sink 0}]]
    set part_ys [lsort -real [lmap sink $part {lindex $sink 1}]]
    lassign [clear_of_macros [expr {([lindex $part_xs 0] + [lindex $part_xs end]) / 2}] \
      [expr {([lindex $part_ys 0] + [lindex $part_ys end]) / 2}]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    dict lappend gate_nets [$gated_net getName] $net
    lappend gate_points [list $x $y [$gate findITerm CLK]]
  }
}
puts "clock gates: $clones clones added"

# FREE REGISTER TAPS
# Registers without a gate hang on taps of their own, one buffer below the trunk point that feeds the gates. That buffer
# stands in for the gate's delay, so the trees below gates and below taps start level. Like a gate's clones, each tap
# takes registers of at most 50 um across. Grouped by count alone, as up to r15, four of the 16 taps spread over 96 to
# 139 um, and the tree builder left the leaf buffers of those subtrees 60 to 66 um from their registers (r12's tree):
# those leaves missed the clock slew limit, and route repair's split of them made the latest clock arrival and the
# port-register skew miss (u_axi_master.fetch_data_valid[3], r15). A tap keeps at least 21 registers, one more than
# the tree builder's cluster, so that every free tap's subtree has the two levels of the larger ones: split down to
# the span alone, r12's placement gave 53 taps, nine of them with a single register, and port registers on those came
# up to 75 ps before the mean at global route.
set free_limit 64
set free_span 50000
set free_min 21
set free_nets {}
set free_taps {}
set count 0
foreach group [split_groups $free_points $free_limit $free_span $free_min] {
  lassign [centre $group] x y
  set buffer [tree_buffer "free_[incr count]" $tree_master $x $y [lmap point $group {lindex $point 2}]]
  lappend free_nets [[[$buffer findITerm Y] getNet] getName]
  lappend free_taps [list $x $y [$buffer findITerm A]]
}

# GATE TAPS AND TRUNK
# Taps drive the gates and free taps within 40 um of them directly. Above them the trunk joins groups of four until one
# hub can drive the rest. Groups of eight saved a level but lengthened every wire, and came out 35 ps later.
set level [buffer_level tap [concat $gate_points $free_taps] 16 40000]
set depth 0
while {[llength $level] > 6} {
  set level [buffer_level "trunk[incr depth]" $level 4]
}
set level [buffer_level hub $level 6]
lassign [lindex $level 0] hub_x hub_y hub_pin
set hub [$hub_pin getInst]

# PORT BUFFER
# The port's own driver would charge the trunk wire, so a buffer at the clk pin takes it. If the hub stands far north,
# a repeater halfway keeps that wire short.
set pin_box [[$block findBTerm clk] getBBox]
set port_x [$pin_box xMin]
set port_y [expr {[$pin_box yMax] + 1000}]
if {abs($hub_x - $port_x) + abs($hub_y - $port_y) > 120000} {
  set repeater [tree_buffer trunk_port $tree_master $port_x [expr {($port_y + $hub_y) / 2}] [list $hub_pin]]
  set hub_pin [$repeater findITerm A]
}
set port_buffer [tree_buffer port $tree_master $port_x $port_y [list $hub_pin]]
[$port_buffer findITerm A] connect $clock_net

# TRUNK STRAIGHTENED
# Each hub and trunk buffer moves from the middle of its loads most of the way back toward its driver, and each tap a
# little, so that the run from the pin to a gate makes no detour through the middle of every group.
proc straighten {driver} {
  lassign [$driver getLocation] driver_x driver_y
  foreach load [[[$driver findITerm Y] getNet] getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} continue
    switch -glob [$inst getName] {
      clkbuf_hub_* - clkbuf_trunk[0-9]* { set share 0.35 }
      clkbuf_tap_* { set share 0.7 }
      default { continue }
    }
    lassign [$inst getLocation] x y
    lassign [clear_of_macros [expr {$driver_x + $share * ($x - $driver_x)}] \
      [expr {$driver_y + $share * ($y - $driver_y)}]] x y
    $inst setLocation $x $y
    straighten $inst
  }
}
straighten $port_buffer

# TRUNK WIRES
# The port, hub, trunk and tap nets carry the whole tree over long runs, so they are routed at twice the width and
# spacing, which halves their resistance.
create_ndr -name clock_trunk -width {M4:M5 0.048 M6:M7 0.064} -spacing {M4:M5 0.048 M6:M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match clknet_port [$net getName]] || [regexp {^clknet_(trunk|hub|tap)} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "trunk: $trunk_nets nets at double width"

# LOCAL TREES
# The builder gets only the free taps and the gated nets, so it leaves the trunk and taps as placed. The pclk tree is
# built whole.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set apb_nets [list pclk]
foreach load [[$block findNet pclk] getITerms] {
  set inst [$load getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend apb_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -no_insertion_delay -clk_nets [join [concat $free_nets $gated_nets $apb_nets]]

# LEAF BUFFERS AT THEIR REGISTERS
# The tree builder places a buffer on the branch point of its tree, which for a leaf can stand well away from the
# registers it drives: in r12's tree, 10 leaf buffers stood more than 20 um from the middle of their registers, three of
# them about 65 um. A leaf net reaches registers, so the global router gives it the signal layers, M2 and M3 among them,
# while the net into the buffer reaches only buffers and keeps to the clock layers M4 to M7. Each leaf buffer more than
# 15 um from the middle of its registers therefore moves to that middle, clear of the macros: its net to the registers
# becomes short, and the longer run into it is on the clock layers. Detailed placement below legalizes it.
set leaf_moves {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match BUF* $master_name]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set sinks {}
  set leaf 1
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set load_master [$load getInst]
    set load_master [$load_master getMaster]
    if {[$load_master isBlock] || [regexp {^(BUF|INV|ICG)} [$load_master getName]]} {
      set leaf 0
      break
    }
    lassign [$load getAvgXY] found x y
    lappend sinks [list $x $y]
  }
  if {!$leaf || ![llength $sinks]} continue
  lassign [centre $sinks] x y
  lassign [$inst getLocation] buffer_x buffer_y
  set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  if {$distance <= 15000} continue
  lassign [clear_of_macros $x $y] x y
  $inst setLocation $x $y
  lappend leaf_moves [list [$inst getName] [llength $sinks] [microns $distance]]
}
puts "leaf buffers: [llength $leaf_moves] moved to the middle of their registers"
foreach move [lsort -real -decreasing -index 2 $leaf_moves] {
  puts [format "  %-40s %3d registers, was %5.1f um from their middle" {*}$move]
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, placed halfway from the nearest tree buffer under its own gate to its pin, and
# fed one level above that buffer. So an SRAM behind a lane gate stays behind it, no long wire hangs on a shared net,
# and the large clock pin and its wire take the place of a tree level.
proc tree_buffers {root} {
  set buffers {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [string match clknet_sram_* [$output getName]]} continue
      lappend pending $output
      lappend buffers $inst
    }
  }
  return $buffers
}

set sram_count 0
dict for {name net_name} $sram_nets {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set nearest NULL
  set best_distance 0
  set nets [list [$block findNet $net_name]]
  if {[dict exists $gate_nets $net_name]} {
    set nets [dict get $gate_nets $net_name]
  }
  foreach buffer [concat {*}[lmap net $nets {tree_buffers $net}]] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best_distance} {
      set nearest $buffer
      set best_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "cts.tcl: no tree buffer under $net_name for $name"
  }
  set feed [[$nearest findITerm A] getNet]
  set feed_driver [[$feed getFirstOutput] getInst]
  if {[string match BUF* [[$feed_driver getMaster] getName]]} {
    set feed [[$feed_driver findITerm A] getNet]
  }
  lassign [$nearest getLocation] near_x near_y
  set buffer [tree_buffer "sram_[incr sram_count]" $tree_master [expr {($near_x + $x) / 2}] [expr {($near_y + $y) / 2}] \
    [list $clock_pin]]
  [$buffer findITerm A] connect $feed
  puts [format "SRAM %s fed from %s, %.1f um from %s" $name [$feed getName] [microns $best_distance] [$nearest getName]]
}

detailed_placement
check_placement -verbose

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean arrival of the propagated tree.
set ::clock_tree_built 1
read_sdc constraints/tsu.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION DELAY
# Earliest, latest and mean rising arrival of clk at the slow corner, over register and SRAM clock pins.
proc insertion_report {label} {
  sta::worst_slack_cmd max
  set lines {}
  foreach {kind pins} [list registers [all_registers -edge_triggered -clock_pins] \
    srams [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]] {
    set count 0
    set total 0.0
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
      if {$kind eq "registers" && [get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} continue
      set vertex [lindex [$pin vertices] 0]
      set pin_latest ""
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
          set time [expr {[$path arrival] * 1e12}]
          if {$side eq "min"} {
            set earliest [expr {min($earliest, $time)}]
          } elseif {$pin_latest eq "" || $time > $pin_latest} {
            set pin_latest $time
          }
        }
        $paths finish
      }
      if {$pin_latest ne ""} {
        set latest [expr {max($latest, $pin_latest)}]
        set total [expr {$total + $pin_latest}]
        incr count
      }
    }
    lappend lines [format "  clk %-9s %5d pins  earliest %6.1f  latest %6.1f  mean of latest %6.1f ps" $kind $count \
      $earliest $latest [expr {$count ? $total / $count : 0}]]
  }
  puts "INSERTION $label\n[join $lines \n]"
}

insertion_report tree
report_clock_skew -setup -digits 1
report_stage tree

# TIMING REPAIR
# Setup and hold are repaired at the slow and fast corners together, on the propagated tree.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

insertion_report repaired
report_clock_skew -setup -digits 1
report_stage cts
write_db $build/cts.odb
write_verilog $build/cts.v
