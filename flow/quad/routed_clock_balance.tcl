# EAST COLUMN BALANCE ON THE ROUTE
# The tree step balances the east column 20 ps ahead of the main tree on placement's
# estimate. Once routed, the main tree's long wires made it 99 ps ahead (register means of
# 706 and 805 ps at SS), and port skew failed on 593 of 1,148 port registers. The east
# link's input moves along the main tree's delay chain to bring the column back to 20 ps
# ahead. The repair's reroute then routes the two nets that changed, and the round's
# extraction times the result.
source flow/quad/south_links.tcl
source flow/quad/clock_balance.tcl

report_worst_slack -max -digits 1
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set links [get_cells -quiet clock_link_*]

set east {}
set east_nets {}
foreach link $links {
  lassign [subtree [[[sta::sta_to_db_inst $link] findITerm Y] getNet]] nets sinks
  foreach net $nets {
    dict set east_nets [$net getName] 1
  }
  lappend east {*}$sinks
}
set west {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {![dict exists $east_nets [[$iterm getNet] getName]]} {
    lappend west $pin
  }
}

set east_lead 20.0
set east_mean [sink_mean $east]
set west_mean [sink_mean $west]
puts [format "Routed clock balance: main mean %.1f ps, east mean %.1f ps" $west_mean $east_mean]

# Only the delay chain in front of the main tree is a candidate: its buffers stand
# together, so the link's wire stays as long, and the chain's steps of about 27 ps set
# the column's arrival directly.
set chain {}
foreach tap [main_taps $port_net $east_nets] {
  if {[string match delaynet_* [[lindex $tap 0] getName]]} {
    lappend chain $tap
  }
}

# A link with a long run is balanced with its split below.
set split_distance 60.0
if {[llength $links] && abs($west_mean - $east_lead - $east_mean) > 15.0} {
  foreach link $links {
    set input [[sta::sta_to_db_inst $link] findITerm A]
    if {[driver_distance [$input getNet] $input] > $split_distance} continue
    set wanted [expr {[net_arrival [$input getNet]] + $west_mean - $east_lead - $east_mean}]
    set best [$input getNet]
    set best_error [expr {abs($west_mean - $east_lead - $east_mean)}]
    foreach tap $chain {
      lassign $tap net arrival
      if {abs($arrival - $wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($arrival - $wanted)}]
      }
    }
    if {$best ne [$input getNet]} {
      puts "Routed clock balance: [get_full_name $link] moves from [[$input getNet] getName] to [$best getName]"
      $input disconnect
      $input connect $best
    }
  }
}

# LONG LINK RUNS
# The delay chain stands in the spine at mid height and the east link in the south strip,
# about 160 um apart, which one BUFx12 drives over the slew limit at SS. A link whose tap
# drives it over more than 60 um gets a BUFx12 halfway along the run, as the partitions'
# clock pins do, and the buffer's input then takes the chain net that brings the column
# nearest its lead. The new run is timed on the placement estimate, because its wires are
# routed again after this step.
set split_index 0
foreach link $links {
  set input [[sta::sta_to_db_inst $link] findITerm A]
  set net [$input getNet]
  if {[driver_distance $net $input] <= $split_distance} continue
  set link_pin [sta::find_pin [$input getName]]
  set east_before [sink_mean $east]
  set link_before [get_property $link_pin arrival_max_rise]

  lassign [pin_centre [net_driver $net]] driver_x driver_y
  lassign [pin_centre $input] pin_x pin_y
  lassign [run_midpoint $driver_x $driver_y $pin_x $pin_y] x y
  set name east_split_$split_index
  set split [insert_buffer -load_pins [get_pins [get_full_name $link]/A] -buffer_cell BUFx12_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
  set split_input [[sta::sta_to_db_inst $split] findITerm A]
  estimate_parasitics -placement
  set run_delay [expr {[get_property $link_pin arrival_max_rise] - \
    [get_property [sta::find_pin [[net_driver [$split_input getNet]] getName]] arrival_max_rise]}]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # Only chain nets whose drivers stand within 10 um of the present one keep the run as long.
  set present [$split_input getNet]
  set best $present
  set best_error ""
  foreach tap [concat [list [list $present 0]] $chain] {
    set tap_net [lindex $tap 0]
    set tap_driver [net_driver $tap_net]
    if {$tap_driver eq "" || [driver_distance $present $tap_driver] > 10.0} continue
    set link_after [expr {[get_property [sta::find_pin [$tap_driver getName]] arrival_max_rise] + $run_delay}]
    set error [expr {abs($west_mean - $east_lead - ($east_before + $link_after - $link_before))}]
    if {$best_error eq "" || $error < $best_error} {
      set best $tap_net
      set best_error $error
    }
  }
  if {$best ne $present} {
    $split_input disconnect
    $split_input connect $best
  }
  puts [format "Routed clock balance: %s drives %s from %s, run %.1f ps, column %.1f ps from its lead" \
    $name [get_full_name $link] [$best getName] $run_delay $best_error]
  incr split_index
}
