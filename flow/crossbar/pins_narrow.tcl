# GEOMETRY
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Lane band g lies beside ingress g, counted from the north edge.
set band_height 80.19
set band_step 86.4
set lanes 4
set planes 4
set lane_width 64
set sideband_width 16

set load_ports 0
set requesters 0
foreach port [$block getBTerms] {
  if {[string match {plane_load*} [$port getName]]} {
    incr load_ports
  }
  if {[string match {req_push*} [$port getName]]} {
    incr requesters
  }
}
set load_width [expr {$load_ports / ($lanes * $planes)}]

# Pins sit on M4 tracks (0.012 um offset, 0.048 um pitch), 0.096 um long, with their
# centres 0.048 um inside the edge. Two pins on one edge keep a free track between them.
set ::side_x(west) [expr {$die_left + 0.048}]
set ::side_x(east) [expr {$die_right - 0.048}]

proc track_y {track} {
  return [expr {0.012 + $track * 0.048}]
}

proc track_of {y} {
  return [expr {int(round(($y - 0.012) / 0.048))}]
}

proc is_free {side track} {
  for {set near [expr {$track - 1}]} {$near <= $track + 1} {incr near} {
    if {[info exists ::booked($side,$near)]} {
      return 0
    }
  }
  return 1
}

proc book_pin {side name track} {
  if {![is_free $side $track]} {
    error "pins_narrow.tcl: $name at [track_y $track] um is too close to another $side pin"
  }
  place_pin -pin_name $name -layer M4 -location [list $::side_x($side) [track_y $track]] \
    -pin_size {0.096 0.024} -force_to_die_boundary
  set ::booked($side,$track) 1
}

# LANE BANDS
# Every lane is centred on its whole band. Bit k of the four requesters sits on four
# consecutive pin slots on the west edge, and the four plane outputs of bit k on the
# same heights on the east edge, so each bit's selects and registers stay in its rows.
set lane_count [expr {$planes * $load_width + $lane_width * $requesters}]
set lane_step [expr {int(floor($band_height / $lane_count / 0.048))}]
set east_step [expr {$lane_step * $requesters / $planes}]
set lane_tops {}
set lane_bottoms {}
for {set g 0} {$g < $lanes} {incr g} {
  set band_top [expr {$die_top - $g * $band_step}]
  set span [expr {($lane_count - 1) * $lane_step * 0.048}]
  set track [track_of [expr {$band_top - ($band_height - $span) / 2.0}]]
  lappend lane_tops $track

  for {set i 0} {$i < $planes * $load_width} {incr i} {
    book_pin west "plane_load\[[expr {$g * $planes * $load_width + $i}]\]" $track
    incr track -$lane_step
  }
  set data_top $track
  for {set k 0} {$k < $lane_width} {incr k} {
    for {set r 0} {$r < $requesters} {incr r} {
      book_pin west "in_data\[[expr {$r * 256 + $g * $lane_width + $k}]\]" $track
      incr track -$lane_step
    }
  }
  lappend lane_bottoms [expr {$track + $lane_step}]

  set track $data_top
  for {set k 0} {$k < $lane_width} {incr k} {
    for {set p 0} {$p < $planes} {incr p} {
      book_pin east "out_data\[[expr {$p * 256 + $g * $lane_width + $k}]\]" $track
      incr track -$east_step
    }
  }
}

# SIDEBAND
# The sideband is a 16-bit lane in the gap between lanes 1 and 2, at the lane pitch.
set gap_top [expr {[lindex $lane_bottoms 1] - 2}]
set gap_bottom [expr {[lindex $lane_tops 2] + 2}]
set span [expr {($sideband_width * $requesters - 1) * $lane_step}]
if {$span > $gap_top - $gap_bottom} {
  error "pins_narrow.tcl: the sideband needs [expr {$span * 0.048}] um between lanes 1 and 2"
}
set sideband_top [expr {$gap_top - ($gap_top - $gap_bottom - $span) / 2}]
set track $sideband_top
for {set k 0} {$k < $sideband_width} {incr k} {
  for {set r 0} {$r < $requesters} {incr r} {
    book_pin west "in_sb\[[expr {$r * $sideband_width + $k}]\]" $track
    incr track -$lane_step
  }
}
set sideband_bottom [expr {$track + $lane_step}]
set track $sideband_top
for {set k 0} {$k < $sideband_width} {incr k} {
  for {set p 0} {$p < $planes} {incr p} {
    book_pin east "out_sb\[[expr {$p * $sideband_width + $k}]\]" $track
    incr track -$east_step
  }
}

# CONTROL PINS
# Control pins fill free tracks between the lane pins, outwards from the sideband, one
# every 0.48 um. Their logic needs far more height than packed pins would take, because
# it shares every row with the lanes.
set ::control_step 10

proc spread_pins {side names start direction} {
  set track $start
  set last [expr {$start - $direction * $::control_step}]
  foreach name $names {
    while {![is_free $side $track] || abs($track - $last) < $::control_step} {
      incr track $direction
    }
    book_pin $side $name $track
    set last $track
  }
}

proc requester_pins {r} {
  set names [list "req_push\[$r\]" "req_esc\[$r\]"]
  foreach {port width} {req_plane 2 req_len 5 req_group 6} {
    for {set i 0} {$i < $width} {incr i} {
      lappend names "$port\[[expr {$r * $width + $i}]\]"
    }
  }
  lappend names "xb_grant\[$r\]" "xb_reject\[$r\]" "xb_take\[$r\]"
  for {set e 0} {$e < 2} {incr e} {
    set q [expr {2 * $r + $e}]
    foreach {port width} {hq_plane 2 hq_group 6} {
      for {set i 0} {$i < $width} {incr i} {
        lappend names "$port\[[expr {$q * $width + $i}]\]"
      }
    }
    lappend names "hq_up\[$q\]"
  }
  return $names
}

# Requesters 0 and 1 go north and 2 and 3 south, on the side of their ingresses.
set half [expr {$requesters / 2}]
set north {clk rst_n scan_en}
set south {}
for {set i 0} {$i < 4} {incr i} {
  if {$i < 2} {
    lappend north "scan_in\[$i\]" "scan_out\[$i\]"
  } else {
    lappend south "scan_in\[$i\]" "scan_out\[$i\]"
  }
}
for {set r [expr {$half - 1}]} {$r >= 0} {incr r -1} {
  lappend north {*}[requester_pins $r]
}
for {set r $half} {$r < $requesters} {incr r} {
  lappend south {*}[requester_pins $r]
}
spread_pins west $north [expr {$sideband_top + 2}] 1
spread_pins west $south [expr {$sideband_bottom - 2}] -1

# Plane status and credits enter east, planes 0 and 1 north of the sideband.
set north {}
set south {}
for {set p 0} {$p < $planes} {incr p} {
  set names [list "out_vld\[$p\]" "out_vc\[$p\]" "pln_ready\[$p\]" \
    "pln_crd\[[expr {2 * $p}]\]" "pln_crd\[[expr {2 * $p + 1}]\]"]
  for {set i 0} {$i < 6} {incr i} {
    lappend names "pln_qdepth\[[expr {6 * $p + $i}]\]"
  }
  if {$p < $planes / 2} {
    set north [concat $names $north]
  } else {
    lappend south {*}$names
  }
}
spread_pins east $north [expr {$sideband_top + 2}] 1
spread_pins east $south [expr {$sideband_bottom - 2}] -1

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
