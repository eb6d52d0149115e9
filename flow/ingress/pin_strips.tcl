# REGFILE PIN STRIPS
# The regfiles' signal pins sit on M4 at the east edge, with the macro's M4 obstruction and
# supply pins from 0.1 um inside it. The gcell that holds a pin can lie almost wholly over the
# macro (word 1 ends 8 nm past a gcell boundary), so the global route takes the pin nets up M5
# over the macro, and the router then drops back to the pin through the obstruction and the
# supply pins. M5 is blocked over the last 0.6 um of each regfile, up to 0.1 um from the edge,
# so the pin nets leave on M4 and turn up outside the macro. The block stops 50 nm short of any
# supply strap.
#
# The west edge has no pins but the same 0.1 um free of the M4 obstruction. A read data net
# whose loads lie west of its regfile crosses the macro on M6 above the band and comes down M5
# on the two tracks over that strip, and its M4 landing then touches the obstruction. The south
# regfile of VC 1 word 0 kept a spacing and a short of this kind after the last round. M5 is
# blocked over the strip as well, one M5 spacing in from the edge, so the first track outside
# the macro stays open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set margin [expr {round(0.05 * $dbu)}]
set m5_spacing [$m5 getSpacing]

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}

set pin_count 0
set west_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set strips [list \
    pin [expr {[$box xMax] - round(0.6 * $dbu)}] [expr {[$box xMax] - round(0.1 * $dbu)}] \
      [expr {round(0.1 * $dbu)}] \
    west [expr {[$box xMin] + $m5_spacing}] [expr {[$box xMin] + round(0.1 * $dbu)}] [$m5 getWidth]]
  foreach {edge left right narrowest} $strips {
    foreach strap $straps {
      lassign $strap strap_left strap_right
      if {$strap_right + $margin <= $left || $strap_left - $margin >= $right} continue
      if {$strap_right < $right} {
        set left [expr {max($left, $strap_right + $margin)}]
      } else {
        set right [expr {min($right, $strap_left - $margin)}]
      }
    }
    if {$right - $left < $narrowest} continue
    odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
    incr ${edge}_count
    puts [format "M5 %s strip %-40s %8.3f %8.3f" $edge [$inst getName] \
      [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
  }
}
puts "Regfile pin strips blocked on M5: $pin_count, west strips: $west_count"
