# Flat timing of the quad across its hierarchy, in sta.
#
# Every level's final netlist and SPEF are read, the partitions once per copy,
# and the top's SDC is applied to the whole. Inputs come from the environment:
#   FLAT_CORNER   slow or fast
#   FLAT_MODE     func or shift
#   FLAT_QUAD     FLAT_INGRESS     FLAT_CROSSBAR       final netlists
#   FLAT_QUAD_SPEF FLAT_INGRESS_SPEF FLAT_CROSSBAR_SPEF  parasitics of the corner
#   FLAT_SDC      the top's SDC
#   FLAT_MACRO_SDC the derates of the memory macros, which the top's SDC leaves at 5%
#   FLAT_OUT      report folder
# The script stops with an error on any missing input, so a run that cannot
# be made never reads as a pass.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    puts "FLAT ERROR: $name names $path, which cannot be read"
    exit 2
  }
  return $path
}

set corner [need FLAT_CORNER]
set mode   [need FLAT_MODE]
set out    [need FLAT_OUT]
file mkdir $out

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_code [dict get {slow SS fast FF} $corner]
set libs {}
# The platform's releases of each group; SIMPLE has a later FF file that the flow does not read.
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_code}_nldm_${release}.lib*]
  }
}
if {[llength $libs] != 15} {
  puts "FLAT ERROR: found [llength $libs] cell libraries for $corner, expected 15"
  exit 2
}
lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_256x32.lib
foreach lib $libs {
  read_liberty $lib
}

# NETLISTS
read_verilog [need_file FLAT_INGRESS]
read_verilog [need_file FLAT_CROSSBAR]
read_verilog [need_file FLAT_QUAD]
link_design quad

# PARASITICS
# The top's SPEF names the partitions' pins, and each copy of a partition
# takes its own SPEF under its instance path.
read_spef [need_file FLAT_QUAD_SPEF]
set ingress_spef [need_file FLAT_INGRESS_SPEF]
foreach copy {u_ingress0 u_ingress1 u_ingress2 u_ingress3} {
  read_spef -path $copy $ingress_spef
}
read_spef -path u_crossbar [need_file FLAT_CROSSBAR_SPEF]

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need_file FLAT_SDC]
read_sdc [need_file FLAT_MACRO_SDC]
set_propagated_clock [all_clocks]

# CHECKS
if {$corner eq "slow"} {
  set delay max
} else {
  set delay min
}
report_checks -path_delay $delay -group_path_count 20 -format end > $out/endpoints_${corner}_${mode}.rpt
report_checks -path_delay $delay -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/paths_${corner}_${mode}.rpt

# Queue depths to the plane decision (DR-13) and the decision itself. The final
# netlists are flat, so register names keep their module path with dots.
set depth_registers [get_cells {u_planes.qdepth*}]
set decision_registers [get_cells {u_ingress*/u_head.*}]
if {![llength $depth_registers] || ![llength $decision_registers]} {
  puts "FLAT ERROR: no queue depth or decision registers found"
  exit 2
}
report_checks -path_delay $delay -from $depth_registers \
  -group_path_count 3 -digits 1 > $out/qdepth_${corner}_${mode}.rpt
report_checks -path_delay $delay -to $decision_registers \
  -group_path_count 3 -digits 1 > $out/decision_${corner}_${mode}.rpt

# CLOCK ARRIVALS
# The worst path of each group with its whole clock tree, and each level's register arrivals,
# so that a path between levels splits into the top's part and each partition's own tree.
report_checks -path_delay $delay -format full_clock_expanded -digits 1 > $out/clock_path_${corner}_${mode}.rpt
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set level top
  regexp {^(u_ingress[0-3]|u_crossbar)/} [get_full_name $pin] -> level
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {abs($late) > 1e6 || abs($early) > 1e6} continue
  dict lappend arrivals $level [list $late $early]
}
set channel [open $out/clock_arrivals_${corner}_${mode}.rpt w]
puts $channel [format "%-10s %6s %8s %8s %8s %8s %8s %8s" level regs late_min late_mean late_max early_min early_mean early_max]
foreach level [lsort [dict keys $arrivals]] {
  set lates {}
  set earlies {}
  foreach pair [dict get $arrivals $level] {
    lassign $pair late early
    lappend lates $late
    lappend earlies $early
  }
  set count [llength $lates]
  puts $channel [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $level $count \
    [tcl::mathfunc::min {*}$lates] [expr {[tcl::mathop::+ {*}$lates] / $count}] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$earlies] [expr {[tcl::mathop::+ {*}$earlies] / $count}] [tcl::mathfunc::max {*}$earlies]]
}
close $channel

set worst [sta::worst_slack_cmd $delay]
set total [sta::total_negative_slack_cmd $delay]
set line [format "FLAT %s %s %s worst %.1f ps total %.1f ps" $corner $mode $delay \
  [expr {$worst * 1e12}] [expr {$total * 1e12}]]
puts $line
set summary [open $out/summary_${corner}_${mode}.txt w]
puts $summary $line
close $summary

if {$worst < 0} {
  puts "FLAT FAIL: negative $delay slack"
  exit 1
}
exit 0
