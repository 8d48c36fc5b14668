# PORT-REGISTER WINDOW
# Port budgets count from the mean clock arrival at the registers, and sign-off holds every register on a port path
# within 5% of the period (62.5 ps) of that mean at every corner. After routing, a port register on clk that arrives
# more than port_window_ps early at the slow corner gets a clock buffer of its own in front of its clock pin. The mean
# is the one that the constraints' port delays count from (mean_clock_arrival).
set port_window_ps 50.0
set port_delay_cell BUFx2_ASAP7_75t_L

# Arrival of clk at one register clock pin at the slow corner, in ps, midway between early and late, as the mean counts
# it (the constraints' clock-arrival procedures).
proc clk_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Clock pins of the registers that take an input port or drive an output port on clk, as the insertion-delay check
# finds them.
proc port_register_clock_pins {} {
  set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports {rst_n presetn}]]
  set port_pins {}
  foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_pins [$end pin]
  }
  foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [lreverse [[$end path] pins]] {
      if {[get_property $pin is_register_clock]} {
        lappend port_pins $pin
        break
      }
    }
  }
  set clock_pins [dict create]
  foreach pin $port_pins {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return $clock_pins
}

# Port registers on clk more than port_window_ps before the mean, each with its distance from the mean in ps.
proc early_port_registers {} {
  global port_window_ps
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set early {}
  set late 0
  set count 0
  dict for {name pin} [port_register_clock_pins] {
    set arrival [clk_arrival $pin]
    if {$arrival eq ""} continue
    incr count
    if {$arrival < $mean - $port_window_ps} {
      lappend early [list $name [expr {$arrival - $mean}]]
    } elseif {$arrival > $mean + $port_window_ps} {
      puts [format "  late, left as it is: %s +%.1f ps" $name [expr {$arrival - $mean}]]
      incr late
    }
  }
  puts [format "port registers on clk: %d, mean arrival at the registers %.1f ps, %d more than %.1f ps early, %d late" \
    $count $mean [llength $early] $port_window_ps $late]
  foreach entry $early {
    puts [format "  %s %.1f ps" {*}$entry]
  }
  return $early
}

# One buffer between each early register's clock pin and its clock net; the new net takes the old one's rules.
proc delay_port_registers {early} {
  global port_delay_cell
  set block [ord::get_db_block]
  set added {}
  set index 0
  foreach entry $early {
    set pin_name [lindex $entry 0]
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    insert_buffer -load_pins $pin -buffer_cell $port_delay_cell -buffer_name port_delay_$index \
      -net_name port_delay_net_$index
    set new_net [$iterm getNet]
    set inst NULL
    foreach driver [$new_net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
      }
    }
    if {$new_net eq $old_net || $inst eq "NULL" || [[$inst getMaster] getName] ne $port_delay_cell} {
      error "port_skew: no buffer inserted before $pin_name"
    }
    $new_net setSigType CLOCK
    if {[$old_net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$old_net getNonDefaultRule]
    }
    lappend added $inst
    incr index
  }
  return $added
}
