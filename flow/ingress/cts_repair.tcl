source flow/ingress/gap_leaves.tcl

# LONG CLOCK WIRES
# A small gated tree can leave one net across the core. With the M6 bands over the cell rows,
# the net of clkbuf_2_3_0__20567_ ran 85 um from u_rx in the east to three u_head registers in
# the west, whose clock pins had 83 ps of slew at TT against 60 ps at sign-off. Clock wires are
# cut into lengths of 40 um or less, which took 14 buffers on 13 nets of that trial's tree.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

# EARLY GATED BRANCHES
# The balanced tree leaves some small gated branches well ahead of the registers' mean, and
# routing widens the gap, since the long trunks of the register tree gain more delay than these
# short branches. On the tree of commit 3b1587d the mean at SS rose 20 ps from the estimate to
# the extracted wires and the registers of g_vc[1].u_vc.ug_ptr[0] only 3 ps, so they stood 41 ps
# ahead on estimates and 55.6 ps once routed, against 5% of the period for port registers. A
# clock gate whose registers all stand more than 30 ps ahead gets a delay buffer of the tree at
# its clock pin, and the check is made once more, since one buffer may not be enough.
set_propagated_clock [all_clocks]
set early_limit 30.0
set delay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set delay_count 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set mean [register_clock_mean]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set latest -inf
    foreach sink [clock_tree_taps [[[$gate findITerm GCLK] getNet] getName]] {
      foreach iterm [[lindex $sink 0] getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        set latest [expr {max($latest, [pin_arrival [sta_pin $iterm]])}]
      }
    }
    if {$latest == -inf || $latest > $mean - $early_limit} continue
    set clock_pin [$gate findITerm CLK]
    lassign [iterm_centre $clock_pin] x y
    insert_buffer -buffer_cell [$delay_master getName] -load_pins [sta_pin $clock_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name gate_delaybuf_$delay_count -net_name gate_delaynet_$delay_count
    [$clock_pin getNet] setSigType CLOCK
    puts [format "Clock gate %s: registers %.1f ps ahead of the mean, delay buffer added" \
      [$gate getName] [expr {$mean - $latest}]]
    incr delay_count
  }
}
puts "Clock gate delay buffers: $delay_count"
detailed_placement

source flow/common/cts_repair.tcl

# SETUP AFTER LEGALIZATION
# Legalizing the hold buffers moves their neighbours (up to 41 um, 17% more wire on the first
# run), which cost about 45 ps of setup, so setup is repaired once more on the legal placement.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
