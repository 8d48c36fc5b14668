source flow/setup.tcl
read_db $build/placed.odb
restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc constraints/tsu.sdc
source flow/report.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on its macro tree beside the clock gates. Their clock pins are taken off before the
# tree is built and hung on the register tree under the same clock afterwards.
set sram_nets {}
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  dict set sram_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}

# TREE
# Clock wires are estimated on M5, where the trunk runs. The tree is fed from the clk pin at the middle of the south edge.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable \
  -no_insertion_delay

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own at its clock pin, fed from the net that feeds the nearest register leaf under
# its own clock net. So an SRAM behind a lane gate stays behind it, and no long leaf wire reaches its pin.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend pending $output
      foreach sink [$output getITerms] {
        set master [[[$sink getInst] getMaster] getName]
        if {[string match *DFF* $master] || [string match SDF* $master]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
dict for {name net_name} $sram_nets {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set nearest NULL
  set best_distance 0
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "cts.tcl: no register leaf under $net_name for $name"
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_[incr sram_count]"]
  set leaf_net [odb::dbNet_create $block "clknet_sram_$sram_count"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $clock_pin connect $leaf_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s on %s, fed from %s" $name [$leaf_net getName] [$feed getName]]
}

# PORT BUFFER
# The port's own driver would charge the wire to the tree's first buffer, so a buffer at the clk pin takes it.
set port_net [$block findNet clk]
set root_net [odb::dbNet_create $block clk_port]
$root_net setSigType CLOCK
foreach load [$port_net getITerms] {
  $load disconnect
  $load connect $root_net
}
set port_buffer [odb::dbInst_create $block $leaf_master clkbuf_port]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
set pin_box [[$block findBTerm clk] getBBox]
$port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 1000}]
$port_buffer setPlacementStatus PLACED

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
