// Checks bound inside the design, for the white-box run of the testbench (make check-bound) only
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_write_clock_check u_write_clock_check (.write_clock(A_CLK), .read_clock(B_CLK));
bind reset_sync reset_sync_check u_reset_sync_check (.clk, .rst_n_in, .meta, .sync);
