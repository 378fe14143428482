# Copy of a routed level without the cells and tie nets of its first spare cluster
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_SOURCE_DEF)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_00_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed cells of cluster spare_00"
write_def $::env(SPARE_DEF)
