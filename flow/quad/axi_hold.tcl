# AXI HOLD
# The tree's repair leaves hold on the AXI registers out (repair_setup.tcl). This step repairs
# it in sessions of its own, in the sign-off mode named by AXI_HOLD_MODE:
# - func: the crossings between clk and axi_clk, among them the scan inputs of the registers
#   where a chain passes from one domain to the other. With both corners in one session
#   axi_clk takes the slow corner's latency up to its gate at the fast corner as well, so
#   this session loads the fast corner alone.
# - shift: the AXI inputs, which test_mode puts on clk itself, and the scan inputs, which the
#   functional constraints leave out. The kit's gate holds its clock arc only under a
#   condition on its enables, which STA cannot settle, so the AXI registers lose their clock.
#   The session reads copies of the sequential libraries without that condition, at both
#   corners.
# Every other path is left out, since the tree's repair has already seen it.
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(AXI_HOLD_MODE)
set sdc [file join $::env(RESULTS_DIR) 4_cts_hold_$mode.sdc]
set out [open $sdc w]
puts $out "set ::env(SIGNOFF_MODE) $mode"
puts $out "set ::clock_tree_built 1"
puts $out "source [file normalize $::env(QUAD_SDC)]"
close $out

if {$mode eq "func"} {
  load_design 4_cts.odb [file tail $sdc]
} else {
  set copies [file join $::env(RESULTS_DIR) axi_hold_libs]
  file mkdir $copies
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set in [open $lib]
        set text [read $in]
        close $in
        regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
        set lib [file join $copies [file tail $lib]]
        set out [open $lib w]
        puts -nonewline $out $text
        close $out
      }
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(RESULTS_DIR)/4_cts.odb
  read_sdc $sdc
  source $::env(LAYER_PARASITICS_FILE)
}
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
} else {
  set others {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match s_axi_* $name] && ![string match scan_in* $name]} {
      lappend others $port
    }
  }
  set_false_path -hold -from $others
  set_false_path -hold -from [all_registers]
}
estimate_parasitics -placement

unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_timing -hold -hold_margin $::env(AXI_HOLD_[string toupper $mode]_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
