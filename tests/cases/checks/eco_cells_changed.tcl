# Swaps one RVT logic cell in 20 to its LVT twin and moves one RVT inverter 2.5 um east, against its base.
read_db $::env(CASE_SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
set moved ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_R $name]} continue
  if {$moved eq "" && [string match INVx* $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round(2.5 * $dbu)}] $y
    set moved [$inst getName]
    continue
  }
  if {[incr index] % 20 == 0} {
    set twin [[ord::get_db] findMaster [regsub {_R$} $name _L]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
puts "moved $moved"
write_db $::env(CASE_ODB)
