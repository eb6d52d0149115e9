# Moves the adaptive check-word regfile 2 um west, into the pin gap of its neighbour.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"
      && [string match {g_vc?\[0?\].u_vc.g_word?\[4?\]*} [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no adaptive check-word regfile"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 2 * $dbu}] $y
$moved setPlacementStatus LOCKED
write_db $::env(MOVED_ODB)
