# GEOMETRY
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# Edge pins are 0.096 um long, with their centres 0.048 um inside the die.
# M4 tracks run at 0.012 + n 0.048 um in y, M5 tracks at 0.012 + n 0.048 um in x.
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc pin_centre_y {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "pins.tcl: [$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_side_pin {name x y} {
  place_pin -pin_name $name -layer M4 -location [list $x [on_track $y]] -pin_size {0.096 0.024} -force_to_die_boundary
}

proc place_south_pin {name x y} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size {0.024 0.096} -force_to_die_boundary
}

# WEST EDGE
# Each link pin faces the ingress pin it feeds, so the port buffer in the
# west strip sits on a straight run.
set west_x [expr {$die_left + 0.048}]
for {set n 0} {$n < 4} {incr n} {
  set ingress [$block findInst u_ingress$n]
  foreach iterm [$ingress getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^lnk_(.*)$} $pin -> field]} {
      place_side_pin "lnk${n}_$field" $west_x [pin_centre_y $ingress $pin]
    }
  }
}

# EAST EDGE
# Each plane pin faces the crossbar output of the same bit, which keeps the
# lane order of the strip across the east column.
set east_x [expr {$die_right - 0.048}]
set crossbar [$block findInst u_crossbar]
set lowest_control {}
foreach iterm [$crossbar getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^out_data\[(\d+)\]$} $pin -> index]} {
    set name "pln[expr {$index / 256}]_data\[[expr {$index % 256}]\]"
  } elseif {[regexp {^out_sb\[(\d+)\]$} $pin -> index]} {
    set name "pln[expr {$index / 16}]_sb\[[expr {$index % 16}]\]"
  } elseif {[regexp {^out_(vld|vc)\[(\d+)\]$} $pin -> field plane]} {
    set name "pln${plane}_$field"
  } elseif {[regexp {^pln_crd\[(\d+)\]$} $pin -> index]} {
    set name "pln[expr {$index / 2}]_crd\[[expr {$index % 2}]\]"
  } elseif {[regexp {^pln_qdepth\[(\d+)\]$} $pin -> index]} {
    set name "pln[expr {$index / 6}]_qdepth\[[expr {$index % 6}]\]"
  } elseif {[regexp {^pln_ready\[(\d+)\]$} $pin -> plane]} {
    set name "pln${plane}_receiver_rdy"
  } else {
    continue
  }
  set y [pin_centre_y $crossbar $pin]
  place_side_pin $name $east_x $y
  if {![string match *_data* $name] && ($lowest_control eq "" || $y < $lowest_control)} {
    set lowest_control $y
  }
}

# The ready outputs come from the top's own register, below the control pins.
for {set p 0} {$p < 4} {incr p} {
  place_side_pin "pln${p}_rdy" $east_x [expr {$lowest_control - 0.096 * ($p + 1)}]
}

# SOUTH EDGE
# The clock enters at the middle. The test ports, then health and AXI, lie east
# of the ingress column, under the spine: a scan net from a partition's east
# edge then runs down the spine's repeater rows and not over the ingress below.
set south_y [expr {$die_bottom + 0.048}]
set middle [expr {($die_left + $die_right) / 2.0}]
set pitch 0.192
place_south_pin clk $middle $south_y

set spine_left 0.0
for {set n 0} {$n < 4} {incr n} {
  set spine_left [expr {max($spine_left, [ord::dbu_to_microns [[[$block findInst u_ingress$n] getBBox] xMax]])}]
}

set south_group {rst_n axi_rst_n scan_en test_mode}
for {set i 0} {$i < 24} {incr i} {
  lappend south_group "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend south_group axi_phase hlth_vld hlth_up hlth_rdy
foreach {port width} {hlth_plane 2 hlth_group 6} {
  for {set i 0} {$i < $width} {incr i} {
    lappend south_group "$port\[$i\]"
  }
}
lappend south_group {*}[lsort -dictionary [lmap port [get_ports s_axi_*] {get_full_name $port}]]
set x [expr {$spine_left + 1.0}]
foreach name $south_group {
  place_south_pin $name $x $south_y
  set x [expr {$x + $pitch}]
}

# CHECK
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced quad ports have no place"
}
