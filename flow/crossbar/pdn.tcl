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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 straps use the same five slots per band period as the ingress, so the
# top's M7 drops land on both columns at the same heights.
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
for {set slot 0} {$slot < 5} {incr slot} {
  set y [expr {[m6_band_offset] + $::m6_band_height + 2.544 + 5.76 * $slot}]
  set offset [expr {fmod($y - $core_bottom + 10 * $::m6_band_period, $::m6_band_period)}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::m6_band_period \
    -offset [format %.3f $offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
