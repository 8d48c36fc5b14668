set view $::env(VIEW)
if {$view ni {lef liberty netlist spef sdc}} {
  error "flow/views.tcl: unknown view $view (lef, liberty, netlist, spef or sdc)"
}
# The Liberty view is in functional mode; the SDC view is written for the mode that VIEW_MODE names.
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift} || ($view eq "liberty" && $mode ne "func")} {
  puts "VIEWS: no $view view in mode $mode"
  exit 1
}
source flow/views_setup.tcl

set out $::env(VIEW_OUT)
file mkdir $out
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]
set outputs {}

# LEF ABSTRACT
# Every layer that the block uses is blocked over its whole area. M2 to M7 are full of its own wiring and M8 and M9
# of its straps, so a top router could only thread the gaps at the risk of shorts and coupling, and the abstract
# stays small.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  lappend outputs $out/$design.lef
}

# NETLIST
# The functional netlist leaves out cells without a signal pin (taps, fill and decap).
if {$view eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  lappend outputs $out/$design.v
}

# PARASITICS
# A routed database is extracted with the platform's rules, or with the rules that VIEW_RULES names (the updated kit's
# for the ECO), and the kit's via resistance. Before routing, wires are estimated from placement as in the clock-tree
# stage, clock wires on M5. The other timing views read this corner's SPEF back.
set spef $out/${design}_$corner.spef
set rules $platform/rcx_patterns.rules
if {[info exists ::env(VIEW_RULES)] && $::env(VIEW_RULES) ne ""} {
  set rules $::env(VIEW_RULES)
}
if {$view eq "spef"} {
  set routed 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      incr routed
    }
  }
  if {$routed && $unrouted} {
    puts "VIEWS: $unrouted of [expr {$routed + $unrouted}] signal nets have no wires"
    exit 1
  }
  if {$routed} {
    if {![file isfile $rules]} {
      puts "VIEWS: no extraction rules $rules"
      exit 1
    }
    puts "PARASITICS extracted from the routing of $routed nets at $corner with $rules"
    source flow/via_resistance.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  } else {
    puts "PARASITICS estimated from placement at $corner (the database has no routing), so every view is an estimate"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $spef
  }
  lappend outputs $spef
}

if {$view in {liberty sdc}} {
  if {![file exists $spef]} {
    puts "VIEWS: $spef is missing; write the spef view of corner $corner first"
    exit 1
  }
  read_spef $spef
}

# CONSTRAINTS
# On the built tree. The timing model would count the port driver into every input arc and the 5 fF
# port load into every output arc, so for the Liberty view set_driving_cell and set_load are made no-ops while the
# constraints are read; the chip adds its own. The SDC view keeps the driver and load that sign-off times with.
if {$view in {liberty sdc}} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  if {$view eq "liberty"} {
    foreach command {set_driving_cell set_load} {
      rename $command port_$command
      proc $command {args} {}
    }
  }
  read_sdc constraints/tsu.sdc
  if {$view eq "liberty"} {
    foreach command {set_driving_cell set_load} {
      rename $command {}
      rename port_$command $command
    }
  }
  set_propagated_clock [all_clocks]
}

# LIBERTY
# The constraints as the timer holds them show whether a port still has a driving cell.
if {$view eq "liberty"} {
  set constraints [file tempfile constraints_path .sdc]
  close $constraints
  write_sdc -no_timestamp $constraints_path
  set handle [open $constraints_path]
  set written [read $handle]
  close $handle
  file delete $constraints_path
  if {[string match *set_driving_cell* $written]} {
    puts "VIEWS: the constraints still set a driving cell for the Liberty view"
    exit 1
  }

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  lappend outputs $out/${design}_$corner.lib
}

# SDC
if {$view eq "sdc"} {
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  lappend outputs $out/${design}_$mode.sdc
}

# OUTPUTS
foreach file $outputs {
  if {![file exists $file] || [file size $file] == 0} {
    puts "VIEWS: $file is missing or empty"
    exit 1
  }
  puts [format "VIEW %s %s %d bytes" $view $file [file size $file]]
}
