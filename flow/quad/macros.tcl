# PARTITIONS
set block [ord::get_db_block]
set ingresses {}
foreach name {u_ingress0 u_ingress1 u_ingress2 u_ingress3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros.tcl: no partition $name"
  }
  lappend ingresses $inst
}
set crossbar [$block findInst u_crossbar]
if {$crossbar eq "NULL"} {
  error "macros.tcl: no partition u_crossbar"
}

# GRID
# Origins step by 1.728 um in x and 8.64 um in y, whole multiples of the site,
# the row and the M3 to M7 pitches, so partition rows and tracks continue the top's.
set x_step 1.728
set west_strip 3.456
set south_strip 17.28
set ingress_step 86.4
set spine 41.5
set east_channel 4.032
set east_column 14.0

proc put_macro {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts [format "%-12s %8.3f %8.3f R0" [$inst getName] $x $y]
}

# INGRESS COLUMN
# Ingress 0 stands at the north end, ingress 3 on the south strip.
set ingress_width [ord::dbu_to_microns [[[lindex $ingresses 0] getMaster] getWidth]]
set ingress_height [ord::dbu_to_microns [[[lindex $ingresses 0] getMaster] getHeight]]
for {set n 0} {$n < 4} {incr n} {
  put_macro [lindex $ingresses $n] $west_strip [expr {$south_strip + (3 - $n) * $ingress_step}]
}

# CROSSBAR STRIP
set crossbar_x [expr {round(($west_strip + $ingress_width + $spine) / $x_step) * $x_step}]
put_macro $crossbar $crossbar_x $south_strip
set crossbar_right [expr {$crossbar_x + [ord::dbu_to_microns [[$crossbar getMaster] getWidth]]}]
set column_top [expr {$south_strip + 3 * $ingress_step + $ingress_height}]

set die [$block getDieArea]
if {$crossbar_right + $east_channel + $east_column > [ord::dbu_to_microns [$die xMax]] + 1e-6} {
  error [format "macros.tcl: the east column ends at %.3f um, past the die" \
    [expr {$crossbar_right + $east_channel + $east_column}]]
}
if {$column_top > [ord::dbu_to_microns [$die yMax]]} {
  error [format "macros.tcl: the ingress column ends at %.3f um, past the die" $column_top]
}

# CHANNELS
# The channels between partitions carry routing and its repeaters only. Soft
# blockages keep the global placer's logic out and still take repair buffers,
# which long nets along a channel need.
proc block_cells {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
  puts [format "channel %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}

for {set n 0} {$n < 3} {incr n} {
  set bottom [expr {$south_strip + (2 - $n) * $ingress_step + $ingress_height}]
  block_cells $west_strip $bottom [expr {$west_strip + $ingress_width}] \
    [expr {$south_strip + (3 - $n) * $ingress_step}]
}
block_cells $crossbar_right $south_strip [expr {$crossbar_right + $east_channel}] $column_top
