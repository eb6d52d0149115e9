# MACRO QUERIES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regfiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    if {![regexp {g_vc\\?\[(\d+)\\?\].*g_word\\?\[(\d+)\\?\]} [$inst getName] -> vc word]} {
      error "macros.tcl: regfile [$inst getName] names no VC and word"
    }
    dict set regfiles $vc $word $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend rams $inst
  }
}
if {[dict size $regfiles] != 2 || [dict size [dict get $regfiles 0]] != 5 \
    || [dict size [dict get $regfiles 1]] != 5 || [llength $rams] != 1} {
  error "macros.tcl: expected 2 x 5 regfiles and one flow-table RAM"
}

# GEOMETRY
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set ram [lindex $rams 0]
set ram_width   [expr {double([[$ram getMaster] getWidth]) / $dbu}]
set ram_height  [expr {double([[$ram getMaster] getHeight]) / $dbu}]
set some_rf     [dict get $regfiles 0 0]
set rf_width    [expr {double([[$some_rf getMaster] getWidth]) / $dbu}]
set rf_height   [expr {double([[$some_rf getMaster] getHeight]) / $dbu}]

set pin_gap    6.0

# x on the site grid of the rows, y on the M4 pitch so that the macro pins sit on tracks
proc snap_x {x left} {
  expr {$left + round(($x - $left) / 0.054) * 0.054}
}
proc snap_y_down {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}
proc snap_y_up {y} {
  expr {ceil($y / 0.048 - 1e-6) * 0.048}
}

# All macros stand in MY, pins to the east. The read, correction and launch path is the critical
# one, so read data leaves toward the east logic, and write data crosses the macros on M6.
proc put_macro {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus LOCKED
  puts [format "%-40s %8.3f %8.3f MY" [$inst getName] $x $y]
}

# FLOW-TABLE RAM
# In the north-west corner, pins east toward the hash and flow-table logic. Centred on the west
# edge it closed the west end of the band between the regfile rows, which carries the link data
# to every write port, and global routing overflowed around it.
set ram_x [snap_x $core_left $core_left]
set ram_y [snap_y_down [expr {$core_top - $ram_height}]]
put_macro $ram $ram_x $ram_y

# REGFILE ROWS
# Adaptive VC (0) along the north edge, escape VC (1) along the south edge, data words 0 to 3
# west to east and the check and sideband word at the east end beside the correction logic.
# Every pin edge faces a gap, so the correction sits next to the read data it takes.
set north_y [snap_y_down [expr {$core_top - $rf_height}]]
set south_y [snap_y_up $core_bottom]
for {set word 0} {$word < 5} {incr word} {
  set x [snap_x [expr {$ram_x + $ram_width + $pin_gap + $word * ($rf_width + $pin_gap)}] $core_left]
  put_macro [dict get $regfiles 0 $word] $x $north_y
  put_macro [dict get $regfiles 1 $word] $x $south_y
}

# PIN-SIDE GAPS
# Under an M6 band no horizontal layer crosses a macro, so a net from a gap to a neighbouring
# gap or to the east logic has to leave the row and come back. The part of each gap that lies
# under a band gets a soft placement blockage: global placement puts no logic there, while
# pin buffers, hold cells and the tree can still be legalized into it. Blocking whole gaps
# packed the corners and overflowed global routing.
source flow/common/m6_bands.tcl

proc block_gap {left right bottom top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach span [m6_band_spans] {
    lassign $span band_bottom band_top
    set low [expr {max($bottom, $band_bottom)}]
    set high [expr {min($top, $band_top)}]
    if {$high <= $low} continue
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]]
    $blockage setSoft
    puts [format "gap blockage %8.3f %8.3f %8.3f %8.3f" $left $low $right $high]
  }
}

set north_row [list $ram]
set south_row {}
for {set word 0} {$word < 5} {incr word} {
  lappend north_row [dict get $regfiles 0 $word]
  lappend south_row [dict get $regfiles 1 $word]
}
foreach row [list $north_row $south_row] {
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row [expr {$index - 1}]] getBBox]
    set east [[lindex $row $index] getBBox]
    block_gap [expr {double([$west xMax]) / $dbu}] [expr {double([$east xMin]) / $dbu}] \
      [expr {double(max([$west yMin], [$east yMin])) / $dbu}] \
      [expr {double(min([$west yMax], [$east yMax])) / $dbu}]
  }
}

# LINK CORNER
# The link pins' hold buffers (about 800 after the tree) land in the strip west of the escape
# row, below the RAM. The strip then reached 76% and held most of the global route's overflow.
# Global placement sees only half of the strip, so that the buffers find room there later.
set corner_right [expr {[[[dict get $regfiles 1 0] getBBox] xMin] / double($dbu) - 0.5}]
set corner_top   [expr {[[$ram getBBox] yMin] / double($dbu) - 0.5}]
set corner [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] \
  [expr {round($core_bottom * $dbu)}] [expr {round($corner_right * $dbu)}] [expr {round($corner_top * $dbu)}]]
$corner setSoft
$corner setMaxDensity 50
puts [format "link corner blockage %8.3f %8.3f %8.3f %8.3f, 50%%" $core_left $core_bottom $corner_right $corner_top]

# MASK TIES
# The floorplan gives each of the 640 wmask pins a tie cell of its own. Global placement spread
# them as far as the west strip, and their nets crossed the rows on M6. One tie now holds
# 16 neighbouring mask pins.
proc mask_tie {net} {
  set ties {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend ties [$pin getInst]
    }
  }
  if {[llength [$net getITerms]] != 2 || [llength $ties] != 1 \
      || ![string match TIEHI* [[[lindex $ties 0] getMaster] getName]]} {
    error "macros.tcl: [$net getName] is not a tie of one mask pin"
  }
  return [lindex $ties 0]
}

set tie_group 16
dict for {vc words} $regfiles {
  dict for {word inst} $words {
    for {set bit 0} {$bit < 64} {incr bit} {
      set iterm [$inst findITerm "wmask_in\[$bit\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "macros.tcl: [$inst getName] wmask_in\[$bit\] is open"
      }
      set tie [mask_tie $net]
      if {$bit % $tie_group == 0} {
        set kept $net
        continue
      }
      $iterm disconnect
      $iterm connect $kept
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
