# Parasitics of a routed level by the layout tool's extraction, with its metal fill or with the fill taken out,
# since the extraction from the DEF leaves the fill out
read_db $::env(FILL_ODB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
  error "no fill shapes in $::env(FILL_ODB)"
}
if {$::env(FILL_MODE) eq "without"} {
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }
} elseif {$::env(FILL_MODE) ne "with"} {
  error "FILL_MODE must be with or without, not $::env(FILL_MODE)"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FILL_SPEF)
puts "extracted $::env(FILL_MODE) [llength $fills] fill shapes: $::env(FILL_SPEF)"
