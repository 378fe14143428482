# Parasitics of one level for the project's own timing scripts
# Run in openroad with PARASITICS_DEF, PARASITICS_SPEF, TECH_LEF, CELL_LEFS, LIBS, RCX_RULES and THREADS.

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# A layout without signal wires has nothing to extract, so its nets are estimated from placement
# instead, and the kind is written beside the SPEF for the timing scripts to print.
set spef $::env(PARASITICS_SPEF)
file mkdir [file dirname $spef]
if {$routed > 0} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set kind "extracted from $routed routed nets"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  set kind "estimated from placement, no routed nets"
}
if {![file exists $spef] || [file size $spef] == 0} {
  puts "FAIL parasitics of [$block getName]: no SPEF written"
  exit 1
}
set channel [open $spef.kind w]
puts $channel $kind
close $channel
puts "parasitics of [$block getName]: $kind, $spef"
