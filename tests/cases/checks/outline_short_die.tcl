# Cuts the die to 300 um of height, an outline well under 1.8:1.
read_db $::env(CASE_SOURCE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(300 * [$block getDbUnitsPerMicron])}]]
write_db $::env(CASE_ODB)
