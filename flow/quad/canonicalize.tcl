# PARTITION INSTANCES
# The partitions are read as black boxes of their RTL, and the reader carries
# their local parameters onto the instances, which OpenROAD's netlist reader
# rejects. A hardened block takes no parameter, so they are removed.
foreach partition {ingress crossbar} {
  select -assert-min 1 t:$partition
  set cells [tee -q -s result.string dump t:$partition]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$partition
  }
}

# READY COPIES
# Each plane's ready output has a register of its own beside the plane's pins,
# and the health port another at the south edge. All take the same input, and
# opt_merge would fold them into one register that drives pins on two edges.
select -assert-count 4 {top_plane_io*/c:$driver$pln_rdy*}
select -assert-count 1 {top_health*/c:$driver$hlth_rdy}
setattr -set keep 1 {top_plane_io*/c:$driver$pln_rdy*} {top_health*/c:$driver$hlth_rdy}
