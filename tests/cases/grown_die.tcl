# A placed database whose die is 1.08 um wider and 1.35 um taller than the frozen outline, at
# the same aspect ratio, for the floorplan check

read_db $::env(PCU_CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [ord::microns_to_dbu 1.08]
set taller [ord::microns_to_dbu 1.35]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $wider}] [expr {[$die yMax] + $taller}]]
write_db $::env(PCU_BROKEN_DB)
