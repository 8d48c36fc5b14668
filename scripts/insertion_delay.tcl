source flow/setup.tcl
read_db $::env(INSERTION_ODB)
read_sdc constraints/tsu.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set limit 350
if {[info exists ::env(INSERTION_LIMIT_PS)] && $::env(INSERTION_LIMIT_PS) ne ""} {
  set limit $::env(INSERTION_LIMIT_PS)
}

# ARRIVALS AT ONE PIN
# The earliest and latest rising arrival of each clock at the slow corner, in ps, read from the timer's paths.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      if {$corner ne "slow"} continue
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# CLOCK PINS
sta::worst_slack_cmd max
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set pins [get_full_name $pin] [list register $pin]
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
  dict set pins [get_full_name $pin] [list gate $pin]
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
  dict set pins [get_full_name $pin] [list sram $pin]
}

# LISTING
set summary {}
puts [format "%-6s %-9s %8s %8s  %s" clock kind early late pin]
dict for {name entry} $pins {
  lassign $entry kind pin
  dict for {clock times} [arrivals $pin] {
    if {$clock ni {clk pclk}} continue
    set early [dict get $times min]
    set late [dict get $times max]
    puts [format "%-6s %-9s %8.1f %8.1f  %s" $clock $kind $early $late $name]
    set key [list $clock $kind]
    if {[dict exists $summary $key]} {
      lassign [dict get $summary $key] count lowest highest worst_name
      if {$late > $highest} {
        set worst_name $name
      }
      dict set summary $key [list [incr count] [expr {min($lowest, $early)}] [expr {max($highest, $late)}] $worst_name]
    } else {
      dict set summary $key [list 1 $early $late $name]
    }
  }
}

# SUMMARY AND LIMIT
set latest 0.0
puts "\nclock  kind       pins  earliest   latest  latest at"
dict for {key values} $summary {
  lassign $key clock kind
  lassign $values count lowest highest worst_name
  puts [format "%-6s %-9s %5d %8.1f %8.1f  %s" $clock $kind $count $lowest $highest $worst_name]
  if {$clock eq "clk"} {
    set latest [expr {max($latest, $highest)}]
  }
}
if {![dict exists $summary {clk register}] || ![dict exists $summary {clk sram}]} {
  puts "FAIL: no propagated arrival on clk at the registers or SRAMs"
  exit 1
}
if {$latest > $limit} {
  puts [format "FAIL: latest insertion on clk %.1f ps exceeds %s ps" $latest $limit]
  exit 1
}
puts [format "PASS: latest insertion on clk %.1f ps within %s ps" $latest $limit]
exit 0
