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
