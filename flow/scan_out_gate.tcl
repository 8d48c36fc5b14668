# SCAN OUTPUTS IN FUNCTIONAL MODE
# Stitching leaves each scan_out on the last flop of its chain, so it toggles in functional mode, where the
# specification gives the scan ports no budget: an output delay there has no limit to meet, and an output without
# one is unconstrained (sign-off, run r12). Each scan_out is therefore driven through an AND with scan_en, ahead of its
# port buffer: it follows its chain while scan_en is high, in shift, and stays low in functional mode, where the chip
# reads no scan output. The gate takes scan_en after its port buffer and stands at the scan_out port buffer, from
# where the stage's legalization moves it. Returns the new gates.
proc gate_scan_outputs {gate_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    error "gate_scan_outputs: no master $gate_master"
  }
  proc only_buffer {net what} {
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend loads $iterm
      }
    }
    return [list $drivers $loads]
  }

  # scan_en after its port buffer
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "gate_scan_outputs: no scan_en port net"
  }
  lassign [only_buffer [$enable_port getNet] scan_en] - loads
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "gate_scan_outputs: scan_en does not drive a single port buffer"
  }
  set enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]

  set gates {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set out_net [$bterm getNet]
    lassign [only_buffer $out_net scan_out] drivers -
    if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      error "gate_scan_outputs: [$bterm getName] is not driven by a port buffer"
    }
    set buffer [[lindex $drivers 0] getInst]
    set input [$buffer findITerm A]
    set chain_net [$input getNet]
    set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setOrient [$buffer getOrient]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    $input disconnect
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated
    $input connect $gated
    lappend gates $gate
  }
  if {[llength $gates] != 16} {
    error "gate_scan_outputs: [llength $gates] scan outputs gated, where the block has 16"
  }
  puts "SCAN OUT gated by scan_en ([$enable getName]): [llength $gates] outputs with $gate_master"
  return $gates
}
