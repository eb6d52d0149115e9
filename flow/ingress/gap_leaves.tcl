# LEAF NETS IN THE REGFILE GAPS
# The regfile rows leave gaps of about 6 um between macros, and the tree builder clustered
# registers of three gaps on one leaf net. Those nets cross the macros and run down the gaps
# on M3, which gave 124 ps of clock slew at TT. Each gap's registers on a leaf net that also
# reaches elsewhere get a copy of the net's driver, placed among them.
set block [ord::get_db_block]

# Gaps between neighbouring regfiles of one row
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set ::regfile_gaps {}
dict for {bottom macros} $rows {
  set macros [lsort -integer -index 0 $macros]
  for {set i 1} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros [expr {$i - 1}]] -> left_edge top
    set right_edge [lindex $macros $i 0]
    lappend ::regfile_gaps [list $left_edge $bottom $right_edge $top]
  }
}

proc gap_of {x y} {
  set index 0
  foreach gap $::regfile_gaps {
    lassign $gap x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

set split 0
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    dict lappend groups [gap_of $x $y] $iterm
  }
  if {$driver eq "" || [dict size $groups] < 2} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set input [[$driver_inst findITerm A] getNet]

  # The driver keeps the group with the most registers.
  set keep -1
  set most 0
  dict for {gap sinks} $groups {
    if {[llength $sinks] > $most} {
      set most [llength $sinks]
      set keep $gap
    }
  }
  dict for {gap sinks} $groups {
    if {$gap == $keep || $gap < 0} continue
    set name "gap_clkbuf_$copies"
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set output [odb::dbNet_create $block "gap_clknet_$copies"]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $sink disconnect
      $sink connect $output
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr split
}
puts "Leaf nets split at the regfile gaps: $split, driver copies: $copies"
