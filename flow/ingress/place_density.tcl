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

# PIN-SIDE GAPS
# Global placement sees the open parts of each regfile gap, outside the M6 bands, at 80%. The
# placer scales this by the placement density (0.6), so the north gaps end at 36 to 47%, against
# 40 to 54% in earlier layouts that routed clean. Left open, the gaps took a cluster of descriptor
# registers with their clock gates, the tree and hold repair filled two of them to 68%, and the
# global route overflowed there. At 45% (about 27%) the logic packed the band between the rows
# instead, and the global route overflowed at the south row's top edge.
source flow/common/m6_bands.tcl

set gap_density 80
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row {north south} {
  set row_macros {}
  foreach inst $macros {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($row eq "north") == ($centre > $middle)} {
      lappend row_macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set row_macros [lsort -integer -index 0 $row_macros]
  for {set index 1} {$index < [llength $row_macros]} {incr index} {
    lassign [lindex $row_macros [expr {$index - 1}]] -> left west_bottom west_top
    lassign [lindex $row_macros $index] right -> east_bottom east_top
    set bottom [expr {double(max($west_bottom, $east_bottom)) / $dbu}]
    set top [expr {double(min($west_top, $east_top)) / $dbu}]

    # Open spans between the bands, which are blocked in full already
    set open [list [list $bottom $top]]
    foreach span [m6_band_spans] {
      lassign $span band_bottom band_top
      set rest {}
      foreach piece $open {
        lassign $piece low high
        if {$band_top <= $low || $band_bottom >= $high} {
          lappend rest $piece
          continue
        }
        if {$band_bottom > $low} {
          lappend rest [list $low $band_bottom]
        }
        if {$band_top < $high} {
          lappend rest [list $band_top $high]
        }
      }
      set open $rest
    }
    foreach piece $open {
      lassign $piece low high
      set gap [odb::dbBlockage_create $block $left [expr {round($low * $dbu)}] $right \
        [expr {round($high * $dbu)}]]
      $gap setSoft
      $gap setMaxDensity $gap_density
      puts [format "gap density blockage %.3f %.3f %.3f %.3f, %d%%" [expr {double($left) / $dbu}] \
        $low [expr {double($right) / $dbu}] $high $gap_density]
    }
  }
}
