# SCAN FLOPS
# ASAP7's Liberty has no scan-cell groups, so each DFFHQN flop is replaced here by the SDFH scan
# flop of the same drive, under the same name. SDFH has only QN, as DFFHQN, so function is kept and
# chains invert. Scan inputs and scan enables stay open until placement: the enables go to scan_en when the placement
# stage starts, and the chains are stitched by the legal locations. With its 25,220 pins on scan_en, the net took 14 of
# global placement's 19 minutes, in the electrical repair that the timing-driven placer runs, whose parasitics
# estimate built its Steiner tree and pi model again and again (CI time, trial of 2026-12-25).
set scan_block [ord::get_db_block]
set swapped 0
foreach inst [$scan_block getInsts] {
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFH${drive}_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "scan: $swapped flops swapped to SDFH"
