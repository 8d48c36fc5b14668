# Writes one line per placed instance (group and box in um) for the layout picture.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match *TAPCELL* [$master getName]] || [string match *FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  } elseif {![regexp {^(DFF|SDF)} [$master getName]]} {
    set group other
  } elseif {[regexp {^lanes\\?\[(\d+)\\?\]} $name -> lane]} {
    set group lane$lane
  } elseif {[regexp {^u_(distributor|egress|axi_master|regs)} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
