# BROKEN CHAIN
# A copy of the stitched netlist in which one scan input of chain 3 skips the flop before it, so that the
# chain is one flop short. The scan shift simulation must fail on chain 3 alone.
source flow/setup.tcl
read_db $build/placed.odb
set block [ord::get_db_block]

set order {}
set chain_file [open $build/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  lassign [split $line] chain domain position name
  if {$chain == 3} {
    lappend order $name
  }
}
close $chain_file

set middle [expr {[llength $order] / 2}]
set inst [$block findInst [lindex $order $middle]]
set skipped_from [$block findInst [lindex $order $middle-2]]
[$inst findITerm SI] connect [[$skipped_from findITerm QN] getNet]
puts "broken chain: [$inst getName] SI now from [$skipped_from getName]"
write_verilog $build/broken_chain.v
