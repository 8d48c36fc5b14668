source flow/setup.tcl

source eco/eco_setup.tcl
file delete $build/final/tsu.odb $build/eco_placed.odb
read_db $input
load_updated_kit
set block [ord::get_db_block]

# BEFORE
# The frozen layout is extracted in a session of its own, since extraction rewrites the wires in memory and the
# detailed router then fails on them (a segmentation fault on a routed trial design).
set ::env(ECO_INPUT) $input
set ::env(ECO_KIT) $kit
set ::env(ECO_SPEF) $build/reports/eco_before.spef
exec openroad -threads [thread_count] -no_init -exit eco/start_parasitics.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_stage eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_electrical eco_before
report_insertion eco_before

# The resizer's own list holds both bars.
tee -quiet -variable listing {report_dont_use}
set barred [dict create]
foreach line [split $listing \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set barred $name 1
  }
}

# FROZEN CELLS
# Decaps and fillers fill every gap, so they go first and come back at the end. Fill, taps and macros are not
# standard cells for the changed-instance share.
remove_fillers

proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

proc place {inst} {
  return [concat [$inst getLocation] [$inst getOrient]]
}

set masters [dict create]
set places [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[standard_cell $inst]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [place $inst]
  }
}

# WIRES HELD ASIDE
# The resizer stops (RSZ-0074) where it reads a routed net as a global route that misses a pin, so every signal net's
# wires are detached while the netlist changes, and given back afterwards to each net whose pins stayed as they were.
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  $wire detach
  dict set held [$net getName] $wire
}
puts "ECO signal nets with their wires held aside: [dict size $held]"

# NETS BEFORE REPAIR
# Each frozen cell's nets, so that the nets of a cell that repair removes are routed again too.
set cell_nets [dict create]
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  dict set cell_nets [$inst getName] $nets
}

global_route -start_incremental

# BANNED INSTANCES
# The frozen design should hold none. Each one found takes the LVT master of the same function and pins at the drive
# nearest its own that neither the kit nor the flow bars. One without such a master stops the stage here, since
# only new synthesis can remove it.
set kit_cell {^(\w+?)x(\d*(?:p\d+)?)([A-Za-z]*)_ASAP7_75t_(SL|L|R|SRAM)$}

proc drive_value {drive} {
  if {$drive eq ""} {
    return 1.0
  }
  if {[string index $drive 0] eq "p"} {
    return "0.[string range $drive 1 end]"
  }
  return [string map {p .} $drive]
}

proc allowed_twin {master} {
  global banned barred kit_cell
  if {![regexp $kit_cell [$master getName] -> base drive suffix]} {
    return NULL
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp $kit_cell $name -> other_base other_drive other_suffix flavour]} continue
      if {$other_base ne $base || $other_suffix ne $suffix || $flavour ne "L"} continue
      if {[dict exists $banned $name] || [dict exists $barred $name]} continue
      if {![llength [get_lib_cells -quiet */$name]]} continue
      if {[lsort [lmap term [$candidate getMTerms] {$term getName}]] ne $pins} continue
      set distance [expr {abs([drive_value $other_drive] - [drive_value $drive])}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

set swapped 0
set stranded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $banned [$master getName]]} continue
  set twin [allowed_twin $master]
  if {$twin eq "NULL"} {
    lappend stranded "[$inst getName] [$master getName]"
    continue
  }
  puts "ECO swap [$inst getName] [$master getName] -> [$twin getName]"
  if {![$inst swapMaster $twin]} {
    error "eco: [$inst getName] does not take [$twin getName]"
  }
  incr swapped
}
puts "ECO banned instances swapped: $swapped"
if {[llength $stranded]} {
  error "eco: [llength $stranded] banned instances have no allowed master of their function, first:\
    [join [lrange $stranded 0 9] {, }]"
}

# REPAIR UNDER THE NEW CAPACITANCE
# Nets that repair changes are estimated from the placement. The SPEF read over that estimate keeps the frozen
# layout's extracted parasitics on every other net.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/eco_before.spef
}
puts [format "ECO repair start: setup WNS %.1f ps, hold WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The modes hold scan_en, test_mode and every scan_in constant, so repair would leave their nets unbuffered. Their case
# analysis is lifted for the electrical repair alone, as in the flow.
set test_ports [get_ports -quiet {scan_en test_mode scan_in*}]
if {[llength $test_ports]} {
  unset_case_analysis $test_ports
}
# Nets whose far loads miss the slew limit on their extracted wires, which repair_design, timing them from placement,
# leaves (eco/slew_split.tcl). The threshold keeps 32 ps, a tenth of the 320 ps limit, for the sign-off extraction at
# FF, which read the frozen block's worst pin 17.6 ps above its SS figure (314.2 against 296.6 ps, r20).
source eco/slew_split.tcl
split_slow_signal_nets 288 15 20 BUFx4_ASAP7_75t_L
repair_design
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock leaf nets whose far pins miss the clock slew limit get buffers near those pins (flow/clock_leaf_split.tcl),
# before timing repair, which then sees the new clock arrivals. The limit is sign-off's 60 ps at TT, taken at the slow
# corner, which reads a few ps more on these wire-bound nets.
source flow/clock_leaf_split.tcl
split_slow_clock_leaves 60 15 20

# A split leaf keeps, in the SPEF, the wires of the sinks it lost, and the new buffers' input nets lack the wires
# to them: the SPEF is read again without the split nets and the nets of new cells (flow/spef_filter.tcl), which
# are estimated from placement. Resized cells keep their nets' wires, and so their parasitics.
source flow/spef_filter.tcl
set stale [dict create]
foreach net_name $::clock_leaf_split_nets {
  dict set stale $net_name 1
}
foreach net_name $::slew_split_nets {
  dict set stale $net_name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set stale [$net getName] 1
    }
  }
}
set dropped [spef_without $build/reports/eco_before.spef $build/reports/eco_repair.spef [dict keys $stale]]
puts "ECO nets changed ahead of timing repair: [dict size $stale], $dropped of them dropped from the SPEF"
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/eco_repair.spef
}
repair_timing -setup -repair_tns 100

# Hold margin as in the flow's route repair (flow/route_repair.tcl): sign-off reads up to about 7 ps less than the
# repair on the nets that repair touched.
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin

# Hold in scan shift last, since it leaves the session in shift mode (flow/shift_hold.tcl).
source flow/shift_hold.tcl
repair_shift_hold $sdc $hold_margin

# LEGALIZATION
# Only new and resized cells may move, so every other placed instance is locked while they are legalized.
set added {}
set resized {}
set locked {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[standard_cell $inst]} {
    dict set present $name 1
    if {![dict exists $masters $name]} {
      lappend added $inst
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      continue
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed {}
foreach name [dict keys $masters] {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Frozen cells that legalization moved or that repair removed, for the [frozen] exception of the ECO's sign-off.
set moved {}
foreach inst $resized {
  if {[place $inst] ne [dict get $places [$inst getName]]} {
    lappend moved [$inst getName]
  }
}
set names {}
foreach name [lsort [concat $moved $removed]] {
  lappend names "\"[string map {\\ \\\\ \" \\\"} $name]\""
}
set stream [open $build/final/frozen_except.toml w]
puts $stream "# Generated by eco/eco.tcl: frozen cells that the ECO moved or removed"
puts $stream "except = \[[join $names {, }]\]"
puts $stream "reason = \"cells resized by the ECO and moved by legalization, and buffers that repair removed\""
close $stream
puts "ECO frozen cells moved [llength $moved], removed [llength $removed]"

# ROUTING
# Nets that gained, lost or moved a pin lose their wires and are routed again: those of added, resized and swapped
# cells, and those that removed cells were on. Every other net keeps its frozen wires.
set rerouted [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach name $removed {
  foreach net_name [dict get $cell_nets $name] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set rerouted $net_name $net
    }
  }
}
foreach net_name $::clock_leaf_split_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    dict set rerouted $net_name $net
  }
}
set restored 0
dict for {name wire} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $rerouted $name] || [$net getWire] ne "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
    incr restored
  }
}
# Clock nets keep their wires through repair, which leaves them alone; one that gained or lost a pin, such as a leaf
# split by new buffers, loses its wires here and is routed again.
set cleared 0
dict for {name net} $rerouted {
  if {![dict exists $held $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts [format "ECO nets routed again: %d (%d of them clock nets); nets with their frozen wires: %d" \
  [dict size $rerouted] $cleared $restored]
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt


# The router runs in the next session, which holds no timing data, since its passes take 43 to 47 GB.
set frozen [dict size $masters]
set stream [open $build/reports/eco_cells.txt w]
puts $stream [list added [llength $added] removed [llength $removed] resized [llength $resized] swapped $swapped \
  frozen $frozen nets_to_route [dict size $rerouted]]
close $stream
write_db $build/eco_placed.odb

