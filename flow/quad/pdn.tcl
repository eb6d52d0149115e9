# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 BANDS
source flow/common/m6_bands.tcl
m6_reserve_bands

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 straps take the partitions' five slots in every band period, so the
# top's straps and the partitions' line up and none lands in a band.
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
for {set slot 0} {$slot < 5} {incr slot} {
  set y [expr {[m6_band_offset] + $::m6_band_height + 2.544 + 5.76 * $slot}]
  set offset [expr {fmod($y - $core_bottom + 10 * $::m6_band_period, $::m6_band_period)}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::m6_band_period \
    -offset [format %.3f $offset]
}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0

# The default via arrays break the V6 and V8 spacing rules, so those cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are their M6 straps, reached from the top's M7.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ingress crossbar}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
