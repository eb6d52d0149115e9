# CLOCK GATES
# The stock script has no hook between coarse synthesis and flop mapping, so the gates are
# inserted by a wrapper around its dfflibmap call. The test enable goes to the scan enable port
# so that every gated register shifts.
yosys -import
rename dfflibmap stock_dfflibmap

proc dfflibmap {args} {
  set cell $::env(CLOCK_GATE_CELL)
  set flops *
  if {[info exists ::env(CLOCK_GATE_SKIP_CLOCK)]} {
    set flops [list * w:$::env(CLOCK_GATE_SKIP_CLOCK) %co1:+\[C\] %d]
  }
  clockgate -pos $cell ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) {*}$flops

  set gates [tee -q -s result.string select -list t:$cell]
  set count 0
  yosys cd $::env(DESIGN_NAME)
  foreach gate [split [string trim $gates] "\n"] {
    if {$gate eq ""} continue
    set name [string range $gate [expr {[string first / $gate] + 1}] end]
    yosys connect -port $name SE $::env(SCAN_ENABLE_PORT)
    incr count
  }
  yosys cd ..
  puts "Clock gates with test enable on $::env(SCAN_ENABLE_PORT): $count"

  stock_dfflibmap {*}$args
}

# FLAVOURS
# Cells barred from synthesis only, such as the faster flavours that are kept for timing repair.
# The platform rewrites DONT_USE_CELLS, so they are added here, where every run of synthesis sees them.
if {[info exists ::env(SYNTH_DONT_USE_CELLS)]} {
  set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)"
}

source $::env(SCRIPTS_DIR)/synth.tcl
