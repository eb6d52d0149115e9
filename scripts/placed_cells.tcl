read_db $::env(CELLS_ODB)
set block [ord::get_db_block]

# CELLS BY CLASS
# Fill and decap (CORE SPACER) and taps (CORE WELLTAP) are counted apart from the
# logic cells, and the partitions and memories (BLOCK) by name.
array set count {cells 0 fill 0 taps 0 other 0}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    CORE_SPACER { incr count(fill) }
    CORE_WELLTAP { incr count(taps) }
    CORE* { incr count(cells) }
    BLOCK* { lappend macros [$master getName] }
    default { incr count(other) }
  }
}

puts [format "%s cells %d fill %d taps %d other %d" [$block getName] $count(cells) $count(fill) $count(taps) \
  $count(other)]
foreach name [lsort -unique $macros] {
  puts [format "%s macro %s %d" [$block getName] $name [llength [lsearch -all -exact $macros $name]]]
}
