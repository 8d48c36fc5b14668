# CLOCK GATE TEST PINS
# Synthesis ties every gate's test pin low, so a flop behind a closed gate would not shift. Each SE goes to scan_en.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "clock_gates.tcl: no scan_en net"
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

foreach gate $gates {
  set test_pin [$gate findITerm SE]
  $test_pin disconnect
  $test_pin connect $scan_enable
}

# LANE GATES IN SERIES
# A register-level gate that synthesis put behind a lane gate is moved onto the lane gate's own clock, and the lane
# enable is ANDed into its enable. That keeps every register behind one gate, as the insertion-delay budget assumes.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set rerooted 0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  set upstream NULL
  foreach driver [$clock_net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set upstream [$driver getInst]
    }
  }
  if {$upstream eq "NULL"} {
    continue
  }

  set enable_pin [$gate findITerm ENA]
  set register_enable [$enable_pin getNet]
  set lane_enable [[$upstream findITerm ENA] getNet]
  set name [$gate getName]
  set joined [odb::dbNet_create $block "${name}_lane_enable"]
  set and_gate [odb::dbInst_create $block $and_master "${name}_lane_and"]

  [$and_gate findITerm A] connect $lane_enable
  [$and_gate findITerm B] connect $register_enable
  [$and_gate findITerm Y] connect $joined
  $enable_pin disconnect
  $enable_pin connect $joined
  $clock_pin disconnect
  $clock_pin connect [[$upstream findITerm CLK] getNet]
  incr rerooted
}

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

puts "clock gates: [llength $gates] test pins on scan_en, $rerooted re-rooted from a lane gate onto clk"
