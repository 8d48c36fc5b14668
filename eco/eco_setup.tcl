# ECO SETUP
# Paths and reports for both ECO sessions: the repair on the frozen database, and the route, fill and reports after
# it. Each session reads its database, then the updated kit with load_updated_kit.

# PATHS
# The frozen database is only read. ECO_INPUT, ECO_OUTPUT, ECO_KIT and ECO_SDC point the stage at another design.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input [setting ECO_INPUT build/tsu/final/tsu.odb]
set build [setting ECO_OUTPUT build/tsu_eco]
set kit [setting ECO_KIT build/kit]
set sdc [setting ECO_SDC constraints/tsu.sdc]
foreach file [list $input $sdc $kit/banned_cells.txt $kit/dont_use.tcl $kit/setRC.tcl $kit/rcx_patterns.rules] {
  if {![file isfile $file]} {
    error "eco: missing input $file"
  }
}
if {[file normalize $build/final/tsu.odb] eq [file normalize $input]} {
  error "eco: output $build/final/tsu.odb would overwrite the frozen database"
}
file mkdir $build/reports $build/final

# UPDATED KIT
# restrict_cells keeps the flow's bar and loads the platform's layer RC, which the kit's file then replaces value for
# value. The kit's bar goes on top of the flow's.
proc load_updated_kit {} {
  restrict_cells
  uplevel #0 {
    source flow/clock_cells.tcl
    source $kit/setRC.tcl
    source $kit/dont_use.tcl
    source flow/routing_layers.tcl
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source flow/report.tcl
  }
}

proc report_electrical {stage} {
  puts [format "ECO %s: %d slew, %d capacitance and %d fanout violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Latest rising arrival of each clock at the slow corner over register and SRAM clock pins, read from the timer's
# paths as the project's insertion-delay check reads them.
proc report_insertion {stage} {
  sta::worst_slack_cmd max
  set pins [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet -filter "name == clk" \
    -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *]]]
  set latest [dict create]
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] || $corner ne "slow"} continue
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 0]} {
        dict set latest $clock [list $time [get_full_name $pin]]
      }
    }
    $paths finish
  }
  if {![dict size $latest]} {
    error "eco: no propagated clock arrival at a register or SRAM"
  }
  dict for {clock entry} $latest {
    puts [format "ECO %s: latest %s arrival %.1f ps at %s" $stage $clock {*}$entry]
  }
}

# BANNED MASTERS
set banned [dict create]
set stream [open $kit/banned_cells.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^([^#\s]\S*)\s+\S+} $line -> name]} {
    dict set banned $name 1
  }
}
close $stream
if {![dict size $banned]} {
  error "eco: $kit/banned_cells.txt names no cell"
}

