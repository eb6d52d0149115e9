# EAST COLUMN BALANCE
# The east column's subtree hangs below a leaf of the main tree, so its
# registers are clocked well after the partitions and the spine. Its link buffer
# moves to the clock port's own net, and buffers go in front of the main tree's
# root until the two means agree. The clock gates' subtrees, the AXI clock's
# among them, are late for the same reason: each gate moves to the main tree's
# net whose arrival brings its registers' mean nearest the main tree's.
#
# The partitions' clock pins move to the net that clocks their registers at a
# set offset from the top's, counting the partition's own tree from its slow
# timing view. An ingress is clocked 30 ps ahead: its inputs come straight from
# ports, whose hold budget counts from the top's mean arrival, and an ingress
# clocked at a leaf of the tree takes a hold buffer on every link input, which
# the 3.5 um west strip cannot hold. The crossbar is clocked with the top's
# registers, because its outputs feed the east column's plane stage registers
# across the channel with little wire, and a crossbar clocked 65 ps ahead of
# them took 5,233 hold buffers in the channel and the east column.

# Late clock tree path of a partition's timing view, in ps.
proc partition_latency {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} continue
    set text [read [set channel [open $lib]]]
    close $channel
    set scale 1000.0
    if {[regexp {time_unit\s*:\s*"1ps"} $text]} {
      set scale 1.0
    }
    if {![regexp {max_clock_tree_path.*?values\s*\(\s*"([-0-9.eE]+)"} $text -> value]} {
      error "clock_balance.tcl: $lib has no max_clock_tree_path"
    }
    return [expr {$value * $scale}]
  }
  error "clock_balance.tcl: no slow timing view of $master"
}

proc sink_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc subtree {net} {
  set nets {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks [sta::find_pin [$iterm getName]]
      }
    }
  }
  return [list $nets $sinks]
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    }
  }
  return 0.0
}

# Nets of the main tree, outside the east column's subtree, with their arrivals.
proc main_taps {port_net east_nets} {
  lassign [subtree $port_net] nets
  set taps {}
  foreach net $nets {
    if {![dict exists $east_nets [$net getName]]} {
      lappend taps [list $net [net_arrival $net]]
    }
  }
  return $taps
}

# The main-tree net whose arrival plus the wire to the pin comes nearest the wanted arrival.
# A tap farther away costs the wire to it, about 0.002 ps per square um.
proc best_tap {pin wanted taps} {
  set block [ord::get_db_block]
  lassign [pin_centre $pin] pin_x pin_y
  set best [$pin getNet]
  set best_cost [expr {abs([get_property [sta::find_pin [$pin getName]] arrival_max_rise] - $wanted)}]
  foreach tap $taps {
    lassign $tap net arrival
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [pin_centre $driver] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    set cost [expr {abs($arrival + 0.002 * $distance * $distance - $wanted) + 0.1 * $distance}]
    if {$cost < $best_cost - 10.0} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Manhattan distance in um from a net's driver to a pin.
proc driver_distance {net pin} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  lassign [pin_centre $driver] x y
  lassign [pin_centre $pin] pin_x pin_y
  return [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

# Point halfway along a run that goes first along y at the driver's x, then along x.
proc run_midpoint {driver_x driver_y pin_x pin_y} {
  set vertical [expr {abs($pin_y - $driver_y)}]
  set half [expr {($vertical + abs($pin_x - $driver_x)) / 2}]
  if {$half <= $vertical} {
    return [list $driver_x [expr {$driver_y + ($pin_y > $driver_y ? $half : -$half)}]]
  }
  set rest [expr {$half - $vertical}]
  return [list [expr {$driver_x + ($pin_x > $driver_x ? $rest : -$rest)}] $pin_y]
}

# Registers that launch to an output port or capture an input port at D, through
# combinational cells only.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [lindex $queue $head] net direction
    if {[dict exists $seen "[$net getName] $direction"]} continue
    dict set seen "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] INPUT]
            }
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend queue [list [$input getNet] OUTPUT]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc clock_balance {} {
  set block [ord::get_db_block]
  set links [get_cells -quiet clock_link_*]
  if {![llength $links]} {
    return
  }
  set port_net [[$block findBTerm clk] getNet]

  # Sinks on each side, from the link's own subtree
  set east {}
  set west {}
  set east_nets {}
  foreach link $links {
    set queue [list [[[sta::sta_to_db_inst $link] findITerm Y] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} continue
      dict set east_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    set input [[sta::sta_to_db_inst $link] findITerm A]
    $input disconnect
    $input connect $port_net
  }
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[dict exists $east_nets [[$iterm getNet] getName]]} {
      lappend east $pin
    } else {
      lappend west $pin
    }
  }

  # Root buffer of the main tree, the one buffer left on the port's net besides the links.
  # Repair at placement may have put one of its own there before the tree was built.
  set root ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clock_link_* [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    puts "Clock balance: no root buffer on the clock port's net"
    return
  }

  estimate_parasitics -placement
  set step 0
  while {1} {
    set east_mean [sink_mean $east]
    set west_mean [sink_mean $west]
    puts [format "Clock balance %d: west mean %.1f ps, east mean %.1f ps" $step $west_mean $east_mean]
    if {$east_mean - $west_mean < 25.0 || $step >= 12} break
    lassign [$root getLocation] x y
    insert_buffer -load_pins [get_pins [$root getName]/A] -buffer_cell BUFx12_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$step -net_name clock_delay_$step
    estimate_parasitics -placement
    incr step
  }

  # Taps of the main tree
  set west_mean [sink_mean $west]
  set taps [main_taps $port_net $east_nets]
  # With the partitions' tree latency counted, the main tree can end well after the east
  # column's. Each link then moves to the main-tree net that brings the column to 20 ps
  # ahead of the main mean. The plane stage registers capture the crossbar's output
  # registers across the 4 um channel with almost no wire between them, and the link's
  # long wire is slower against the partitions' cells at the fast corner than at the slow
  # one: with the column on the main mean, the 1,100 plane stage inputs missed hold by up
  # to 16 ps at the fast corner and took 2,967 hold buffers. At 45 ps ahead the plane
  # outputs missed their own hold by 32 ps at the fast corner, with the crossbar's
  # registers trimmed onto the main mean below.
  set east_lead 20.0
  set east_mean [sink_mean $east]
  if {$west_mean - $east_mean > 25.0} {
    foreach link $links {
      set input [[sta::sta_to_db_inst $link] findITerm A]
      set delay [expr {$east_mean - [get_property [sta::find_pin [$input getName]] arrival_max_rise]}]
      set tap [best_tap $input [expr {$west_mean - $east_lead - $delay}] $taps]
      if {$tap ne [$input getNet]} {
        $input disconnect
        $input connect $tap
      }
    }
    estimate_parasitics -placement
    puts [format "Clock balance: east links moved, west mean %.1f ps, east mean %.1f ps" \
      [sink_mean $west] [sink_mean $east]]
  }

  # Partition clock pins
  # A tap whose driver is more than 60 um from the pin gets a BUFx12 halfway (see the trim
  # below), which adds about 15 ps, so such a pin looks for a tap that much earlier.
  set main_mean [sink_mean $west]
  set trim_buffer BUFx4_ASAP7_75t_R
  set trim_step 20.0
  set split_distance 60.0
  set split_delay 15.0
  set split_buffer BUFx12_ASAP7_75t_R
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set latency [partition_latency [[$inst getMaster] getName]]
    set lead [dict get {ingress 30.0 crossbar 0.0} [[$inst getMaster] getName]]
    set target [expr {$main_mean - $latency - $lead - $trim_step}]
    set best [best_tap $pin $target $taps]
    if {[driver_distance $best $pin] > $split_distance} {
      set best [best_tap $pin [expr {$target - $split_delay}] $taps]
    }
    if {$best ne [$pin getNet]} {
      $pin disconnect
      $pin connect $best
    }
  }
  estimate_parasitics -placement

  # The main tree's taps lie about 30 ps apart, and the nearest one missed a partition's
  # offset by up to 61 ps. Each pin is hung a little early and trimmed with buffers.
  # Where the tap's driver is more than 60 um away, a BUFx12 is put in first, even when no
  # trim is due, halfway along the run down the spine and along the channel to the pin:
  # one BUFx12 tap drove ingress 1 and 3 over about 120 um each, and the far trim buffer's
  # input slew was 139 ps at SS once routed. Halfway on the straight line would lie inside
  # an ingress, and a BUFx4 there drove the rest of the run 95 ps late.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set latency [partition_latency [[$inst getMaster] getName]]
    set lead [dict get {ingress 30.0 crossbar 0.0} [[$inst getMaster] getName]]
    set wanted [expr {$main_mean - $latency - $lead}]
    set sta_pin [sta::find_pin "[$inst getName]/clk"]
    lassign [pin_centre $pin] pin_x pin_y
    set split [expr {[driver_distance [$pin getNet] $pin] > $split_distance}]
    if {$split} {
      lassign [pin_centre [net_driver [$pin getNet]]] driver_x driver_y
    }
    for {set count 0} {$count < 8} {incr count} {
      if {!($split && $count == 0) && $wanted - [get_property $sta_pin arrival_max_rise] < 0.5 * $trim_step} break
      lassign [pin_centre $pin] x y
      set cell $trim_buffer
      if {$split && $count == 0} {
        lassign [run_midpoint $driver_x $driver_y $pin_x $pin_y] x y
        set cell $split_buffer
      }
      insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_trim_[$inst getName]_$count -net_name clock_trim_[$inst getName]_$count
      set pin [$inst findITerm clk]
      estimate_parasitics -placement

      # The halfway buffer's own input moves to an earlier tap within reach when it leaves
      # the pin late.
      set late [expr {[get_property $sta_pin arrival_max_rise] - $wanted}]
      if {$split && $count == 0 && $late > 0.5 * $trim_step} {
        set input [[[net_driver [$pin getNet]] getInst] findITerm A]
        set arrival [get_property [sta::find_pin [$input getName]] arrival_max_rise]
        set near {}
        foreach tap $taps {
          if {[driver_distance [lindex $tap 0] $input] <= $split_distance} {
            lappend near $tap
          }
        }
        set tap [best_tap $input [expr {$arrival - $late - $trim_step}] $near]
        if {$tap ne [$input getNet]} {
          $input disconnect
          $input connect $tap
          estimate_parasitics -placement
        }
      }
    }
  }

  # Trims again
  # A halfway buffer takes its long run off the tap net, so the partitions trimmed earlier on
  # that net arrive sooner. In the run of 3b1587d u_ingress2 was trimmed to 13 ps late and
  # ended 21 ps early once u_ingress3's halfway buffer went in on their shared net. Every pin
  # is checked again after the others until none is more than half a trim step early.
  for {set pass 0} {$pass < 4} {incr pass} {
    set trimmed 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set pin [$inst findITerm clk]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      set latency [partition_latency [[$inst getMaster] getName]]
      set lead [dict get {ingress 30.0 crossbar 0.0} [[$inst getMaster] getName]]
      set wanted [expr {$main_mean - $latency - $lead}]
      set sta_pin [sta::find_pin "[$inst getName]/clk"]
      if {$wanted - [get_property $sta_pin arrival_max_rise] < 0.5 * $trim_step} continue
      lassign [pin_centre $pin] x y
      set name clock_trim_[$inst getName]_again$pass
      insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell $trim_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name $name
      estimate_parasitics -placement
      incr trimmed
    }
    if {!$trimmed} break
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [sta::find_pin "[$inst getName]/clk"]
      set latency [partition_latency [[$inst getMaster] getName]]
      puts [format "Partition clock %s at %.1f ps, registers at %.1f ps" [$inst getName] \
        [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $latency}]]
    }
  }
  # Clock gates
  # Each gate's clock input moves, in up to four steps, to the main-tree net that brings its
  # registers' mean nearest the other registers'. The arrival measured after each move sets
  # the next: a tap far from the gate adds the wire to it (the AXI gate, hung by the tap's
  # own arrival alone, was clocked 60 ps late through a wire with a 169 ps slew, and its
  # registers 84 ps after the main mean).
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm CLK]
    set output [$inst findITerm GCLK]
    if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [subtree [$output getNet]] -> sinks
    if {![llength $sinks]} continue
    set others {}
    foreach pin $west {
      if {[lsearch -exact $sinks $pin] < 0} {
        lappend others $pin
      }
    }
    set clock_pin [sta::find_pin [$input getName]]
    for {set count 0} {$count < 4} {incr count} {
      set error [expr {[sink_mean $sinks] - [sink_mean $others]}]
      if {abs($error) < 10.0} break
      set taps [main_taps $port_net $east_nets]
      set tap [best_tap $input [expr {[get_property $clock_pin arrival_max_rise] - $error}] $taps]
      if {$tap eq [$input getNet]} break
      $input disconnect
      $input connect $tap
      estimate_parasitics -placement
    }
    puts [format "Clock gate %s on %s, registers %.1f ps from the main mean" [$inst getName] \
      [[$input getNet] getName] [expr {[sink_mean $sinks] - [sink_mean $others]}]]
  }
  estimate_parasitics -placement

  # Port registers
  # Sign-off holds every register on a port path within 5% of the period of their mean
  # arrival. The main tree's registers hang where the tree builder put them, and the
  # divider's phase register, at a late leaf in the south strip, was clocked 70 ps after
  # that mean. A register of the main tree, not behind a gate, that is more than 35 ps off
  # moves to the tap nearest the mean.
  set port_pins {}
  foreach inst [port_registers] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict set port_pins [$clock_pin getName] [sta::find_pin [$clock_pin getName]]
    }
  }
  set port_pins [dict values $port_pins]
  set port_mean [sink_mean $port_pins]
  set taps [main_taps $port_net $east_nets]
  set main_nets {}
  foreach tap $taps {
    dict set main_nets [[lindex $tap 0] getName] 1
  }
  set moved 0
  foreach pin $port_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $main_nets [$net getName]]} continue
    if {abs([get_property $pin arrival_max_rise] - $port_mean) < 35.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    set tap [best_tap $iterm $port_mean $taps]
    if {$tap ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $tap
      incr moved
    }
  }
  estimate_parasitics -placement
  puts [format "Clock balance: %d of %d port registers moved, their mean %.1f ps" $moved \
    [llength $port_pins] [sink_mean $port_pins]]

  puts [format "Clock balance: main mean %.1f ps, east mean %.1f ps" [sink_mean $west] [sink_mean $east]]
}
