read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

# A scanner die with the block placed at y = BLOCK_Y um and Metal5 tracks
# every 0.42 um from the die's origin.
set db [ord::get_db]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip scanner]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {4000 * $dbu}] [expr {2500 * $dbu}]]
set inst [odb::dbInst_create $block [$db findMaster doppler_gapfill] u_gapfill]
$inst setLocation [expr {100 * $dbu}] [expr {round($::env(BLOCK_Y) * $dbu)}]
$inst setPlacementStatus PLACED
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42

source $::env(SCRIPT)
