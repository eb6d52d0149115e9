# The output and load registers were held only through global placement.
# Released, they can be resized in repair and legalized with their neighbours.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}
