# CONGESTION REPORTS
# route_report.tcl reads only the reports written after this point.
set ::route_start [clock seconds]

# LINK BUFFERS
# The links' buffers stand in one column on each side of the crossbar, so the
# nets that they drive up the spine crowd its east edge, and the router sent
# one of them over the strip. They are spread over the width of the spine's
# and the east column's south ends.
source flow/quad/south_links.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [south_strip_bounds] strip_west strip_east
set names {}
foreach inst [$block getInsts] {
  if {[string match south_link_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set spread 0
foreach name [lsort -dictionary $names] {
  set cell [$block findInst $name]
  lassign [$cell getLocation] x y
  if {$x < $strip_west} {
    set x [expr {$strip_west - round((3.0 + ($spread % 8) * 3.0) * $dbu)}]
  } else {
    set x [expr {$strip_east + round((5.0 + ($spread % 4) * 2.5) * $dbu)}]
  }
  $cell setLocation $x $y
  incr spread
}
detailed_placement
puts "Link buffers spread: $spread"

# CLOCK TRUNKS
# The trunks take the partitions' rule. While overflow was left in the narrower spine,
# global routing dropped the rule of one clock net a round and routed the whole top again
# (GRT-0273), about ten minutes a round, so the rule was off. The 41.5 um spine routes
# without overflow.
source flow/common/route_setup.tcl

# CROSSINGS
# Every net that joins the two sides of the crossbar should run through the
# south strip by now, clock nets included.
set strip [south_strip_bounds]
set crossing 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [crosses $net $strip]} {
    puts "Net [$net getName] still crosses the crossbar strip"
    incr crossing
  }
}
puts "Nets across the crossbar strip: $crossing"
