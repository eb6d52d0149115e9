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
if {[llength $links] && abs($west_mean - $east_lead - $east_mean) > 15.0} {
  # Only the delay chain in front of the main tree is a candidate: its buffers stand
  # together, so the link's wire stays as long, and the chain's steps of about 27 ps set
  # the column's arrival directly.
  set chain {}
  foreach tap [main_taps $port_net $east_nets] {
    if {[string match delaynet_* [[lindex $tap 0] getName]]} {
      lappend chain $tap
    }
  }
  foreach link $links {
    set input [[sta::sta_to_db_inst $link] findITerm A]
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
# clock pins do, and stays on the tap chosen above. The buffer adds about 35 ps to the run
# on the placement estimate, and the move above times the run on its first route, which
# came out about 25 ps slower than its reroute in the layout of commit 430677b.
set split_distance 60.0
set split_index 0
foreach link $links {
  set input [[sta::sta_to_db_inst $link] findITerm A]
  set net [$input getNet]
  if {[driver_distance $net $input] <= $split_distance} continue
  lassign [pin_centre [net_driver $net]] driver_x driver_y
  lassign [pin_centre $input] pin_x pin_y
  lassign [run_midpoint $driver_x $driver_y $pin_x $pin_y] x y
  set name east_split_$split_index
  insert_buffer -load_pins [get_pins [get_full_name $link]/A] -buffer_cell BUFx12_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
  puts [format "Routed clock balance: %s drives %s from %s, at %.1f %.1f um" $name [get_full_name $link] \
    [$net getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr split_index
}
