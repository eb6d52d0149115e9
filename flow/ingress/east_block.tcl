# EAST BLOCK
# Correction, launch, both VCs' descriptors and the requests all pull toward the east pins.
# After the tree the block east of the rows stood at 85 to 100% of its rows, and the global
# route overflowed there by 200 to 970 units. Global placement sees 70% of the block, which
# moves part of that logic into the band between the rows. The blockage is made here and
# not with the macros, because the macro step counts a soft blockage as full.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set east_left [expr {max($east_left, [[$inst getBBox] xMax] + round(0.5 * $dbu))}]
  }
}
set density 70
set east [odb::dbBlockage_create $block $east_left [$core yMin] [$core xMax] [$core yMax]]
$east setSoft
$east setMaxDensity $density
puts [format "east block blockage %.3f %.3f %.3f %.3f, %d%%" [expr {double($east_left) / $dbu}] \
  [expr {double([$core yMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] \
  [expr {double([$core yMax]) / $dbu}] $density]
