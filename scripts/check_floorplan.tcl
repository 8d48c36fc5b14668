source flow/setup.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {ok item text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [format %.3f [microns $value]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE
# Starting utilization counts each DFFHQN flop at the size of its SDFH scan twin, taps left out.
# It is judged on a database whose cells are not yet placed, before repair adds any.
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
  if {[$inst isPlaced]} {
    incr placed_cells
  }
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFH${drive}_$flavour]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$placed_cells == 0} {
  verdict [expr {abs($utilization - 52.0) <= 0.5}] utilization [format "%.2f%% (52%% +- 0.5)" $utilization]
} else {
  puts [format "note utilization           %.2f%% after placement and repair" $utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 1.4) <= 0.014}] aspect [format "%.4f (1.4 +- 1%%), core %s x %s um" $aspect [um [$core dx]] [um [$core dy]]]

# PIN SIDES
# Binner west, fragment front end east, AXI north, everything else south, the clock at the middle.
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set distance [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  switch -glob $name {
    bin_* { set wanted west }
    frag_* { set wanted east }
    axi_* { set wanted north }
    default { set wanted south }
  }
  if {$side ne $wanted || [dict get $distance $side] > 0} {
    lappend misplaced "$name ($side)"
  }
  if {$name eq "clk"} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    verdict [expr {$offset <= 0.02 * [$die dx]}] clock_entry "clk [um $offset] um from the middle of the south edge"
  }
}
verdict [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# MACROS
# R0 or MY, on the site and row grid, at a multiple of 2.16 um where the rows meet the M4 tracks of the
# pins, inside the core, and the pin edge (west in R0) facing 15 um of open core with no macro in it.
set macro_pitch [expr {round(2.16 * $dbu)}]
set channel [expr {15 * $dbu}]
set halo [expr {2 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set problems {}
  if {$orientation ni {R0 MY}} {
    lappend problems "orientation $orientation"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend problems "off the site or row grid"
  }
  if {[$box yMin] % $macro_pitch} {
    lappend problems "pins off the M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$orientation eq "R0"} {
    set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  lassign $front front_left front_bottom front_right front_top
  if {$front_left < [$core xMin] || $front_right > [$core xMax]} {
    lappend problems "pins face the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $front_right && [$other_box xMax] > $front_left
        && [$other_box yMin] < $front_top && [$other_box yMax] > $front_bottom} {
      lappend problems "pins face [$other getName]"
    }
  }
  verdict [expr {![llength $problems]}] macro "$name [$inst getOrient] at [um [$box xMin]] [um [$box yMin]] [join $problems {, }]"
}

# CHANNELS AND KEEP-OUTS
# Facing macros stand closer than their two halos, which leaves no row between them, or at least 15 um
# apart. No cell stands within a macro's 2 um halo.
set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] >= 0} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap_x >= 0 && $gap_y >= 0} continue
    if {$gap > 2 * $halo && $gap < $channel} {
      lappend narrow "[$inst getName] [$other getName] [um $gap]"
    }
  }
}
verdict [expr {![llength $narrow]}] channels "[llength $narrow] channels between 4 and 15 um [lrange $narrow 0 2]"

set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
        && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr rows_inside
    }
  }
}
verdict [expr {$rows_inside == 0}] keep_out_rows "$rows_inside rows within 2 um of a macro"

# Cells are judged once they are legalized, standing on the row grid.
set intruders 0
set off_rows 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height} {
    incr off_rows
    continue
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
        && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr intruders
    }
  }
}
if {$off_rows} {
  puts "note keep_out_cells          $off_rows cells not legalized yet"
} else {
  verdict [expr {$intruders == 0}] keep_out_cells "$intruders cells within 2 um of a macro"
}

# ROUTING LAYERS
# Signal pins on M1 to M7, supply pins on M9, and the flow's signal routing no higher than M7.
set high {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {(!$supply && $level > 7) || ($supply && $level != 9)} {
        lappend high "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {![llength $high]}] pin_layers "[llength $high] pins on the wrong layer [lrange $high 0 3]"

set setting [exec grep -h -o {set_routing_layers -signal M[0-9]*-M[0-9]*} flow/setup.tcl flow/place.tcl]
regexp {M(\d+)$} $setting -> top_signal
verdict [expr {$top_signal <= 7}] routing_setting "$setting"

# SCAN
# Once flops are swapped, none is left without scan, and every scan enable and clock gate test enable
# is on scan_en, directly or through the buffers that repair adds.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [list $scan_enable]
set pending [list $scan_enable]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} continue
    set output [[[$load getInst] findITerm Y] getNet]
    if {$output ne "NULL" && $output ni $enable_nets} {
      lappend enable_nets $output
      lappend pending $output
    }
  }
}
set plain 0
set scan 0
set loose {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[string match SDFH* $master]} {
      incr scan
    }
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      lappend loose [$inst getName]
    }
  }
}
if {$scan} {
  verdict [expr {$plain == 0}] scan_flops "$scan scan flops, $plain DFFHQN left"
}
verdict [expr {![llength $loose]}] scan_enable "[llength $loose] scan flops or clock gates off scan_en [lrange $loose 0 2]"

puts "checks failed: $failures"
exit [expr {$failures ? 1 : 0}]
