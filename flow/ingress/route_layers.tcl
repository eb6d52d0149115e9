# Wires between the west strip and the core cross the regfile rows and the flow-table RAM
# on M4 and M6 alone, so the horizontal layers keep more of their tracks for the global
# router than the platform's 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10

# REGFILE PIN COLUMNS
# The regfiles' signal pins sit on M4 at the east edge, and their M4 obstruction and supply
# pins start 0.1 um inside it. The gcell that holds the pins can lie almost wholly over the
# macro (word 1 ends 8 nm past a gcell boundary), and the router then ran pin nets up M5 over
# the macro and came back down through the obstruction and the supply pins. M5 over that strip
# is taken from the global router, so the pin nets turn up outside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set pin_edge [expr {double([$box xMax]) / $dbu}]
  set_global_routing_region_adjustment \
    [list [expr {$pin_edge - 0.5}] [expr {double([$box yMin]) / $dbu}] \
          [expr {$pin_edge - 0.1}] [expr {double([$box yMax]) / $dbu}]] \
    -layer M5 -adjustment 1.0
}
