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

# DERATED CHECKS
# write_timing_model sets every derate aside, and the top derates a view's delay arcs but
# never its check arcs. The setup and hold margins at the inputs are therefore measured again
# with the derates in place and written over the nominal ones. In the run of 3b1587d the
# nominal setup arc at the ingress's xb_grant was 53 ps short, and the grant return into
# u_ingress2 passed the top's sign-off by 18.4 ps but missed flat timing by 29.0 ps. A
# margin whose checks cannot be found again keeps its nominal value and is counted.
set channel [open $out_dir/${design}_$corner.lib]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
  error "block_views.tcl: no time unit in $out_dir/${design}_$corner.lib"
}
set scale [dict get {ps 1e12 ns 1e9} $unit]

set margins {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]} continue
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set clock [$end target_clk_delay]
        if {$side eq "max"} {
          set margin [expr {($data - $clock + [$end margin]) * $scale}]
        } else {
          set margin [expr {($clock - $data + [$end margin]) * $scale}]
        }
        set clock_edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
        set key [list $name $clock_edge $side $edge]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
}

# Each check arc of the view, by pin, check and input edge
set lines {}
set pin ""
set check ""
set edge ""
set written 0
set kept 0
set largest 0.0
foreach line [split $text \n] {
  regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(} $line]} {
    set check ""
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> type clock_edge]} {
    set check [list [dict get {rising rise falling fall} $clock_edge] [dict get {setup max hold min} $type]]
  } elseif {$check ne "" && [regexp {^(\s*values\s*\(\s*")([-0-9.eE]+)("\s*\)\s*;.*)$} $line -> head nominal tail]} {
    set key [list $pin {*}$check $edge]
    if {[dict exists $margins $key]} {
      set margin [dict get $margins $key]
      set largest [expr {max($largest, $margin - $nominal)}]
      set line [format "%s%.5f%s" $head $margin $tail]
      incr written
    } else {
      incr kept
    }
  }
  lappend lines $line
}
set channel [open $out_dir/${design}_$corner.lib w]
puts -nonewline $channel [join $lines \n]
close $channel
puts [format "Derated checks: %d margins written, %d kept nominal, largest increase %.1f %s" \
  $written $kept $largest $unit]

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
