# Turns a good floorplan into a bad one: the staging SRAM faces away from its logic and a lane bank moves 5 um into
# its neighbour's channel.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
    }
  }
}
set bank [lindex [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}}]] 0]
set inst [$block findInst $bank]
$inst setPlacementStatus PLACED
set box [$inst getBBox]
$inst setLocation [expr {[$box xMin] + 5 * [$block getDbUnitsPerMicron]}] [$box yMin]
write_db $::env(BAD_ODB)
