# HOLD REPAIR WITH DELAY CELLS
# A level that lists HOLD_CELLS lets hold repair use them and nothing else. The kit's HB delay
# cells give about three times the delay of a BUFx2 for 1.4 times its area, where most hold
# misses are scan paths from one register to the next. The platform bars them with every
# other *xp* cell, so they are barred again once hold repair is done.
proc repair_setup_and_hold {} {
  if {![info exists ::env(HOLD_CELLS)] || $::env(HOLD_CELLS) eq ""} {
    repair_timing_helper
    return
  }
  repair_timing_helper -setup
  with_hold_cells repair_timing_helper -hold
}

proc with_hold_cells {args} {
  if {![info exists ::env(HOLD_CELLS)] || $::env(HOLD_CELLS) eq ""} {
    return [uplevel 1 $args]
  }
  unset_dont_use $::env(HOLD_CELLS)
  set status [catch {uplevel 1 $args} result]
  set_dont_use $::env(HOLD_CELLS)
  if {$status} {
    return -code error $result
  }
  return $result
}
