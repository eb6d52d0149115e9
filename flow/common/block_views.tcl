# One session per corner: with several corners loaded, write_timing_model gives
# every view the slow clock-to-output, which would hide hold at the top.
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed block is timed on its tree and its extracted wires. The SPEF goes in ahead of the
# SDC, because the port budgets are taken from the clock arrivals as the SDC is read.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
}

# The SDC is read without port drivers, because write_timing_model folds the
# clock port's driver into every arc.
read_sdc $::env(VIEW_SDC)
if {![info exists ::env(VIEW_SPEF)]} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

# PASS-OVER BANDS
# The bloated abstract blocks M6 over the whole outline. A level that keeps M6 bands free
# for the buses of neighbouring quads holds them as full-width M6 obstructions of its own,
# and the abstract leaves those bands open, so that a chip's router can use them.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    lappend bands [list [$box yMin] [$box yMax]]
  }
  if {[llength $bands]} {
    set channel [open $out_dir/$design.lef]
    set text [read $channel]
    close $channel
    # Only the OBS section is searched: the supply pins also have M6 rectangles, and the first
    # of them had been taken for the obstruction (a VSS strap widened over two VDD straps).
    set obs [string first "\n  OBS\n" $text]
    if {$obs < 0 || ![regexp -start $obs -indices {(\n\s*LAYER M6 ;\n)\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n} \
        $text match head x0 y0 x1 y1]} {
      error "block_views.tcl: no M6 obstruction in $out_dir/$design.lef"
    }
    foreach name {head x0 y0 x1 y1} {
      set $name [string range $text {*}[set $name]]
    }
    set rects {}
    set low [expr {round($y0 * $dbu)}]
    foreach band [lsort -integer -index 0 $bands] {
      lassign $band band_low band_high
      if {$band_low > $low} {
        lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x0 [expr {double($low) / $dbu}] $x1 [expr {double($band_low) / $dbu}]]
      }
      set low [expr {max($low, $band_high)}]
    }
    set top [expr {round($y1 * $dbu)}]
    if {$top > $low} {
      lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x0 [expr {double($low) / $dbu}] $x1 [expr {double($top) / $dbu}]]
    }
    set text [string replace $text {*}$match "$head[join $rects \n]\n"]
    set channel [open $out_dir/$design.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "Abstract: [llength $bands] M6 bands left open"
  }
}
