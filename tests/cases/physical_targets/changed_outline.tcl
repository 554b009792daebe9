# Writes a copy of a database whose die is one row (0.27 um) taller than the
# planned outline, everything else unchanged.
read_db $::env(OUTLINE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]
$block setDieArea $taller
write_db $::env(OUTLINE_OUT)
