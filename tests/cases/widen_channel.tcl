# Copy of the top with u_pair1 moved 15 um east, which widens the channel west of it to 35 um
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(CHANNEL_SOURCE_DEF)

set block [ord::get_db_block]
set partition [$block findInst u_pair1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 15 * [$block getDbUnitsPerMicron]}] $y
$partition setPlacementStatus FIRM
write_def $::env(CHANNEL_DEF)
