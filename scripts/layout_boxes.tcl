# Write the die, macro, partition, standard-cell and routing-blockage boxes of a database, in um.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

proc box_um {box dbu} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out "die [box_um [$block getDieArea] $dbu]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [box_um [$inst getBBox] $dbu]"
  } elseif {[$master isCore]} {
    puts $out "cell [box_um [$inst getBBox] $dbu]"
  }
}
foreach blockage [$block getObstructions] {
  puts $out "band [box_um [$blockage getBBox] $dbu]"
}
close $out
exit
