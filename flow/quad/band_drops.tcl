# M6 BAND DROPS
# A net that runs on M7 and ends at a pin inside a pass-over band has to pass M6 in the
# band, which the band's obstruction bars. Every top run kept three or four such shorts
# through all of its rounds, at repeaters and partition pins in the spine. Each pin at such
# a short gets a buffer just outside the band on the side of the net's other pins, so that
# the M7 run ends there and the last few microns stay below M6. Nothing here estimates
# parasitics, since that would replace the extracted ones that the repair times.
source flow/common/m6_bands.tcl
source flow/quad/south_links.tcl

set block [ord::get_db_block]
set round $::env(ROUTED_REPAIR_ROUND)
set drc_report $::env(REPORTS_DIR)/[expr {$round == 1 ? "5_route_drc.rpt" : "5_2_route_repair_drc.rpt"}]
if {![file exists $drc_report]} {
  error "band_drops.tcl: no router report $drc_report"
}

# Shorts with an obstruction on M6, by net and place
set shorts {}
set channel [open $drc_report]
set type ""
set net ""
while {[gets $channel line] >= 0} {
  if {[regexp {violation type:\s*(\S+)} $line -> type]} {
    set net ""
  } elseif {[regexp {srcs:.*(?:obstruction|inst:u_\w+).*net:(\S+)} $line -> net]} {
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
               -> x0 y0 x1 y1 layer]} {
    if {$type eq "Short" && $net ne "" && $layer eq "M6"} {
      lappend shorts [list $net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
}
close $channel

proc band_of {y} {
  foreach span [m6_band_spans] {
    lassign $span bottom top
    if {$y >= $bottom && $y <= $top} {
      return $span
    }
  }
  return {}
}

# A short that no buffer can take away costs its net the wires, so that the round's global
# and detailed route make it again from new guides. In the top run of commit d2ec001 two
# nets kept an M6 short in a band far from their pins, and a partition pin one on M6, through
# both rounds.
proc reroute_net {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "Band drop: $net_name loses its wires and is routed again"
  }
}

set count 0
foreach short $shorts {
  lassign $short net_name x y
  set net [$block findNet $net_name]
  set span [band_of $y]
  if {$net eq "NULL" || $span eq {}} {
    reroute_net $net_name
    continue
  }
  lassign $span bottom top

  # The net's pin nearest to the short
  set nearest ""
  set nearest_distance 1e9
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] px py
    set distance [expr {abs([ord::dbu_to_microns $px] - $x) + abs([ord::dbu_to_microns $py] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} continue
  lassign [pin_centre $nearest] px py
  set px [ord::dbu_to_microns $px]
  set py [ord::dbu_to_microns $py]
  if {[band_of $py] ne $span} {
    puts "Band drop: nearest pin [$nearest getName] of $net_name lies outside the band"
    reroute_net $net_name
    continue
  }

  # The band edge that faces the net's other pins
  set others {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $nearest} {
      lappend others $iterm
    }
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  set sum 0.0
  foreach iterm $others {
    lassign [pin_centre $iterm] ox oy
    set sum [expr {$sum + [ord::dbu_to_microns $oy]}]
  }
  set centre [expr {[llength $others] ? $sum / [llength $others] : $py}]
  set buffer_y [expr {$centre > $py ? $top + 0.6 : $bottom - 0.6}]

  # A load gets the buffer in front of it. A driver keeps a short net to the buffer, which
  # drives the loads.
  if {[$nearest isInputSignal]} {
    set load_pins [get_pins [$nearest getName]]
  } else {
    set load_pins $loads
  }
  insert_buffer -load_pins $load_pins -buffer_cell BUFx4_ASAP7_75t_R -location [list $px $buffer_y] \
    -buffer_name band_drop_$count -net_name band_drop_$count
  puts [format "Band drop: %s at %s, buffer at (%.2f, %.2f) outside the band %.3f to %.3f um" \
    $net_name [$nearest getName] $px $buffer_y $bottom $top]
  incr count
}
puts "Band drops: $count buffers for [llength $shorts] M6 shorts"
