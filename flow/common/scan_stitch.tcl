# Scan chains, stitched by the first global placement
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/scan.tcl

open_stage place_global
read_constraints

set scan_in_ports {}
set scan_out_ports {}
foreach bit $scan_chain_bits {
  lappend scan_in_ports "scan_in\[$bit\]"
  lappend scan_out_ports "scan_out\[$bit\]"
}
stitch_scan_chains $scan_in_ports $scan_out_ports $reports_dir/scan_chains.rpt
global_connect
write_db $results_dir/scan_stitch.odb
