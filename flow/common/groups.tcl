# Cells held to a box: a group in a region of its own
# The placer keeps all other cells out of a region, so regions cover only what their groups need.
proc place_cell_group {name cell_names box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell_name $cell_names {
    set inst [$block findInst $cell_name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts "Group $name: $count cells"
}
