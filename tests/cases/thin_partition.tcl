# Copy of a placed or routed partition with every second standard cell removed, far below its utilization
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(UTIL_SOURCE_DEF)

set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed standard cells"
write_def $::env(UTIL_DEF)
