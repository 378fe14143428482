# Copy of a routed level in which a spare inverter drives the input of a buffer of the design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_SOURCE_DEF)

set block [ord::get_db_block]
set spare [$block findInst spare_01_inv_0]
set load ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set load $inst
    break
  }
}
if {$spare eq "NULL" || $load eq ""} {
  puts "no spare_01_inv_0 or no buffer to load it"
  exit 1
}
set net [odb::dbNet_create $block spare_01_inv_0_used]
[$spare findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
puts "spare_01_inv_0 now drives [$load getName]/A"
write_def $::env(SPARE_DEF)
