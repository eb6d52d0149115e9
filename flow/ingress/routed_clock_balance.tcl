# LONE LATE REGISTERS ON THE ROUTE
# The cut of long clock wires can leave one register alone at the end of a chain of wire
# buffers. On the route of commit 250e8f6 the port register g_vc[1].u_vc.s_sb[1][3] was the
# only sink of such a chain and arrived 69 ps after the mean of the tree's sinks at SS, over
# the port skew limit of 55.6 ps, while every other sink stayed within 53 ps. A register that
# is the only sink of its clock net and arrives more than 40 ps after the mean moves to the
# nearest leaf net that arrives within 20 ps of it, and the buffers left without a load are
# removed. The leaf net must hang from the same clock gate, or the register would take
# another enable. The repair's reroute then routes the nets that changed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set late_limit 40.0
set leaf_window 20.0

set arrivals {}
set leaf_sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  dict set arrivals $iterm [get_property $pin arrival_max_rise]
  dict lappend leaf_sinks [[$iterm getNet] getName] $iterm
}
set mean [expr {[tcl::mathop::+ 0.0 {*}[dict values $arrivals]] / max(1, [dict size $arrivals])}]
puts [format "Routed clock balance: %d sinks, mean arrival %.1f ps" [dict size $arrivals] $mean]

# The net above the buffers of a clock net: a clock gate's output or the clock port's net
proc gate_net {net} {
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Leaf nets that a clock buffer drives, with four sinks or more, near the mean
set leaves {}
dict for {name iterms} $leaf_sinks {
  if {[llength $iterms] < 4} continue
  set driver [[$block findNet $name] getFirstDriverInst]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [dict get $arrivals $iterm]}]
  }
  set arrival [expr {$total / [llength $iterms]}]
  if {abs($arrival - $mean) <= $leaf_window} {
    lappend leaves [list $name [centre $iterms] $arrival [gate_net [$block findNet $name]]]
  }
}

set moved 0
dict for {name iterms} $leaf_sinks {
  if {[llength $iterms] != 1} continue
  set iterm [lindex $iterms 0]
  set arrival [dict get $arrivals $iterm]
  if {$arrival - $mean <= $late_limit} continue
  lassign [[$iterm getInst] getLocation] x y
  set gate [gate_net [$iterm getNet]]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_name leaf_centre leaf_arrival leaf_gate
    if {$leaf_gate ne $gate} continue
    lassign $leaf_centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "Routed clock balance: %s at %.1f ps has no leaf behind %s" \
      [[$iterm getInst] getName] $arrival $gate]
    continue
  }
  lassign $best leaf_name leaf_centre leaf_arrival leaf_gate
  set old_net [$iterm getNet]
  puts [format "Routed clock balance: %s at %.1f ps moves from %s to %s (%.1f ps, %.1f um away)" \
    [[$iterm getInst] getName] $arrival [$old_net getName] $leaf_name $leaf_arrival \
    [expr {$best_distance / $dbu}]]
  $iterm disconnect
  $iterm connect [$block findNet $leaf_name]
  incr moved

  # Wire buffers left without a load, back towards the tree
  set net $old_net
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    puts "Routed clock balance: removes [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
puts "Routed clock balance: $moved registers moved"
