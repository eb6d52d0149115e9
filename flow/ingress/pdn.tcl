# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 BANDS
source flow/common/m6_bands.tcl
m6_reserve_bands

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Under the bands the cells and the regfiles draw their current up M5 alone, so the M5 pairs
# stand at 2.7 um rather than 5.4 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# The M6 straps fill only the free 28.8 um of each band period, so that no supply shape or pin
# lands in a band: five VDD and VSS pairs, each centred in a slot of 5.76 um, and one more pair
# at each edge of the free span, which halves the M5 run into the middle of a band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set free_bottom [expr {[m6_band_offset] + $::m6_band_height}]
set strap_rows [list [expr {$free_bottom + 0.6}] [expr {$free_bottom + 27.9}]]
for {set slot 0} {$slot < 5} {incr slot} {
  lappend strap_rows [expr {$free_bottom + 2.544 + 5.76 * $slot}]
}
foreach y $strap_rows {
  set offset [expr {fmod($y - $core_bottom + 10 * $::m6_band_period, $::m6_band_period)}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::m6_band_period \
    -offset [format %.3f $offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The halo matches the 0.5 um row halo, so the rails reach the ends of the short rows in the
# gaps between regfiles.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macros -layers {M4 M5}
