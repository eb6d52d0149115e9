# GEOMETRY
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set centre [expr {($die_top + $die_bottom) / 2.0}]

# Lane band g lies beside ingress g, counted from the north edge.
set band_height 80.19
set band_step 86.4
set lanes 4
set planes 4
set lane_width 64
set sideband_width 16

# Load-figure width per plane, from the ports (it follows the number of requesters).
set load_ports 0
foreach port [$block getBTerms] {
  if {[string match {plane_load*} [$port getName]]} {
    incr load_ports
  }
}
set load_width [expr {$load_ports / ($lanes * $planes)}]

# Every pin sits on every other M4 track (0.012 um offset, 0.048 um pitch).
# Pins are 0.096 um long, so their centres lie 0.048 um inside the edge.
set pin_pitch 0.096

# One requester for each read path of each ingress (READ_PATHS in the RTL).
set requesters 0
foreach port [$block getBTerms] {
  if {[string match {req_push*} [$port getName]]} {
    incr requesters
  }
}
set west_x [expr {$die_left + 0.048}]
set east_x [expr {$die_right - 0.048}]

proc on_m4_track {y} {
  return [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
}

proc place_m4_pin {name x y} {
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} -force_to_die_boundary
}

proc place_column {names x top pitch} {
  set y [on_m4_track $top]
  foreach name $names {
    place_m4_pin $name $x $y
    set y [expr {$y - $pitch}]
  }
}

# WEST CONTROL GROUP
set middle_pins {}
for {set k 0} {$k < $sideband_width} {incr k} {
  for {set r 0} {$r < $requesters} {incr r} {
    lappend middle_pins "in_sb\[[expr {$r * $sideband_width + $k}]\]"
  }
}
for {set r 0} {$r < $requesters} {incr r} {
  lappend middle_pins "req_push\[$r\]" "req_esc\[$r\]"
  foreach {port width} {req_plane 2 req_len 5 req_group 6} {
    for {set i 0} {$i < $width} {incr i} {
      lappend middle_pins "$port\[[expr {$r * $width + $i}]\]"
    }
  }
  for {set e 0} {$e < 2} {incr e} {
    set q [expr {2 * $r + $e}]
    foreach {port width} {hq_plane 2 hq_group 6} {
      for {set i 0} {$i < $width} {incr i} {
        lappend middle_pins "$port\[[expr {$q * $width + $i}]\]"
      }
    }
    lappend middle_pins "hq_up\[$q\]"
  }
}
lappend middle_pins clk rst_n scan_en
for {set i 0} {$i < 4} {incr i} {
  lappend middle_pins "scan_in\[$i\]" "scan_out\[$i\]"
}

set middle_span [expr {[llength $middle_pins] * $pin_pitch}]
set middle_top [expr {$centre + $middle_span / 2.0}]
set middle_bottom [expr {$centre - $middle_span / 2.0}]
place_column $middle_pins $west_x $middle_top $pin_pitch

# WEST LANE BANDS
# Bit k of all requesters sits side by side, so each select and
# its output register stay next to their inputs. The outer lanes are centred
# on their bands, the inner lanes between their band edge and the control group.
# Each band starts with the grant return of its own port's requesters and its
# copy of the load figure, which the ingress beside it takes.
set paths [expr {$requesters / $lanes}]
set data_tops {}
set lane_pitches {}
for {set g 0} {$g < $lanes} {incr g} {
  set names {}
  for {set r [expr {$g * $paths}]} {$r < ($g + 1) * $paths} {incr r} {
    lappend names "xb_grant\[$r\]" "xb_reject\[$r\]" "xb_take\[$r\]"
  }
  for {set i 0} {$i < $planes * $load_width} {incr i} {
    lappend names "plane_load\[[expr {$g * $planes * $load_width + $i}]\]"
  }
  for {set k 0} {$k < $lane_width} {incr k} {
    for {set r 0} {$r < $requesters} {incr r} {
      lappend names "in_data\[[expr {$r * 256 + $g * $lane_width + $k}]\]"
    }
  }

  set band_top [expr {$die_top - $g * $band_step}]
  set band_bottom [expr {$band_top - $band_height}]
  if {$g == 1} {
    set band_bottom [expr {$middle_top + $pin_pitch}]
  } elseif {$g == 2} {
    set band_top [expr {$middle_bottom - $pin_pitch}]
  }
  # Spread pins take the whole band on a multiple of the M4 pitch. Four pins of a bit need
  # about 7 um of row for their selects and registers, so packed pins push the logic along
  # the strip and fill its vertical tracks.
  set lane_pitch $pin_pitch
  if {[info exists ::env(LANE_PIN_SPREAD)] && $::env(LANE_PIN_SPREAD)} {
    set room [expr {($band_top - $band_bottom) / [llength $names]}]
    set lane_pitch [expr {max($pin_pitch, floor($room / 0.048) * 0.048)}]
  }
  set span [expr {[llength $names] * $lane_pitch}]
  if {$span > $band_top - $band_bottom} {
    error [format "lane %d needs %.1f um of west edge and has %.1f um" $g $span [expr {$band_top - $band_bottom}]]
  }

  set top [expr {$band_top - ($band_top - $band_bottom - $span) / 2.0}]
  place_column $names $west_x $top $lane_pitch
  set head_pins [expr {3 * $paths + $planes * $load_width}]
  lappend data_tops [expr {[on_m4_track $top] - $head_pins * $lane_pitch}]
  lappend lane_pitches $lane_pitch
}

# EAST LANE BANDS
# The four plane outputs of bit k are spread over the height of the bit's
# input group, so the outputs leave in the same lane order as the inputs.
for {set g 0} {$g < $lanes} {incr g} {
  set east_step [expr {[lindex $lane_pitches $g] * $requesters / $planes}]
  set y [lindex $data_tops $g]
  for {set k 0} {$k < $lane_width} {incr k} {
    for {set p 0} {$p < $planes} {incr p} {
      place_m4_pin "out_data\[[expr {$p * 256 + $g * $lane_width + $k}]\]" $east_x $y
      set y [expr {$y - $east_step}]
    }
  }
}

# EAST CONTROL GROUP
set east_step [expr {$pin_pitch * $requesters / $planes}]
set y [on_m4_track $middle_top]
for {set k 0} {$k < $sideband_width} {incr k} {
  for {set p 0} {$p < $planes} {incr p} {
    place_m4_pin "out_sb\[[expr {$p * $sideband_width + $k}]\]" $east_x $y
    set y [expr {$y - $east_step}]
  }
}

# Credits and queue depths enter beside the allocator.
set east_middle {}
for {set p 0} {$p < $planes} {incr p} {
  lappend east_middle "out_vld\[$p\]" "out_vc\[$p\]" "pln_ready\[$p\]"
  lappend east_middle "pln_crd\[[expr {2 * $p}]\]" "pln_crd\[[expr {2 * $p + 1}]\]"
  for {set i 0} {$i < 6} {incr i} {
    lappend east_middle "pln_qdepth\[[expr {6 * $p + $i}]\]"
  }
}
place_column $east_middle $east_x $y $pin_pitch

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
  error "$unplaced crossbar ports have no place"
}
