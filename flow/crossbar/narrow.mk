include flow/crossbar/config.mk

# NARROW STRIP
# The 7.344 um trial of the record "Crossbar at half of its rows", which did not route.
# The flow builds the strip of config.mk. Rows of 7.128 um (132 sites) hold the 1,219.6 um2
# of synthesized cells at 50.5%. The die width is a multiple of the site and of the M3
# and M5 pitches.
export DIE_AREA             = 0 0 7.344 339.39
export CORE_AREA            = 0.108 0.27 7.236 339.12
export PRE_IO_PLACEMENT_TCL = flow/crossbar/pins_narrow.tcl

# With port buffers the rows are about 59% full. The lanes fill half of their own rows,
# so at 0.65 the control logic could only be placed by spreading it over the whole strip.
export PLACE_DENSITY = 0.75
