# Synthesis of one level, driven by tools.mk
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
set report_dir $env(SYNTH_REPORT_DIR)
set_thread_count $env(SYNTH_THREADS)

# Libraries: kit slow corner first (it sets the units), macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Cells kept out of synthesis
# Scan flops, lockup latches and delay cells are placed by the layout flow only.
set_dont_use {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner*
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# The sign-off RTL check pairs registers by name, so none may be joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

link_design
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Instantiated cells stay
# An always-enabled clock gate would otherwise be removed.
set kept_cells [get_cells -hierarchical -quiet -filter {ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*}]
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

synthesize -stages $out_dir/stages

report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_estimate > $report_dir/synth_estimate.rpt
report_checks -path_count 5 > $report_dir/synth_paths.rpt
report_self_check > $report_dir/synth_self_check.rpt
write_netlist $out_dir/synth.v
