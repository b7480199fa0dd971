# A placed database with its core 400 um too wide, for the utilization check to reject
read_db $::env(DATABASE)
set block [ord::get_db_block]

set core [$block getCoreArea]
set wide [odb::Rect]
$wide init [$core xMin] [$core yMin] [expr {[$core xMax] + [ord::microns_to_dbu 400]}] [$core yMax]
$block setCoreArea $wide

write_db $::env(BAD_DATABASE)
