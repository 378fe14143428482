First whole sign-off run of the top
===================================

The top was routed at commit 390dcf3 on the views of the signed-off partition, and the whole sign-off started at
commit d957c2b with the feed points on the top's TopMetal1 straps. Every check that finished passed but one, and the
run was stopped after 25 minutes in the kit's extra DRC rules, which run on one core each::

    FAIL  clocks       8 of 13 items passed
      fail port_skew/func/slow_1p08V_125C/clk_core: 3.0923 ns (at most 0.5), u_clock_gen.bp_divider$_DFF_P_/CLK at 0.165, mean 3.257; 4 of 1476 port registers over
      fail port_skew/shift/slow_1p08V_125C/clk_core: 2.5781 ns (at most 1.2), u_clock_gen.cab_divider$_DFF_P_/CLK at 0.1651, mean 2.743; 311 of 1751 port registers over

Passed: lock, design, size, structure, placement, equiv, crossings, antenna, grid, bench, parasitics, electrical,
slack, corners, rtl, macros, constrained, exceptions, sdc, coverage, routing, power, gatesim, ir, lvs and mutants.
``drc`` had not finished.

There are two causes. In the functional mode the four clock generator flops (the two dividers and the re-phase pulse)
sit on the ``clk_core`` pin's own net by design, 3.1 ns ahead of every tree, because the divided trees start one flop
later and are built to the same insertion target. They are now listed under ``[[timing.offset]]`` with that reason. In
the shift mode ``clk_core`` reaches the 308 pclk registers through the APB clock mux, whose tree was built for pclk
alone at 0.9 ns, against 2.7 ns for the rest. The top's clock script now pads the pclk tree to the same arrival as the
other branches.

The project's own checks on the same layouts (``make checks``) found four misses, now in signoff/pending: flat fast
hold -0.052 ns, ``clk_core`` skew with OCV 0.769 ns between partitions, crossing skew 0.625 to 0.630 ns in each
partition, and a partition utilization of 49.6%. The next run takes them on in the partition (runs/05).
