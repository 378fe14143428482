Both levels pass the whole sign-off
===================================

The top's second whole run (at commit 0af2ad4, layouts of 6b6c5c3) failed two checks::

    FAIL  crossings    7 of 8 items passed
      fail synchroniser/u_counter_bank.config_ack: ... stage 1 of 2 (u_apb_regs.u_config_ack_sync.meta) must feed
      one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_312, u_apb_regs.u_config_ack_sync.q
    ERROR clocks       0 of 1 items passed
      error run: [[timing.offset]] u_clock_gen.bp_divider matches no register

The scan stitcher kept synchronizer first stages off the ends of chains but not off the ends of chain segments, where
a lockup latch joins two clock trees. It now applies the same rule there. The offset entries name the clock generator's
flops by their instance patterns. Both levels were rebuilt to GDS (the partition's chain order changed too), and the
partition was signed off before the top, whose ``levels`` check needs the partition's pass on the same GDS.

Results on the layouts of 593b160::

    SIGNOFF PASS port_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS kuskokwim_xbar: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS checks: 5 of 5 groups

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port_pair``
     - ``kuskokwim_xbar``
   * - Setup, hold slack (worst of modes and corners)
     - +0.107 ns, +0.106 ns
     - +0.346 ns, +0.107 ns
   * - Flat timing, both modes, slow and fast
     - 
     - +0.322 ns setup, +0.078 ns hold
   * - Cells placed, standard-cell area
     - 19,797, 371,609 um2
     - 13,823, 242,478 um2
   * - Power on the workload, static drop
     - 17.2 mW, 0.09%
     - 75.4 mW with the four partitions, 0.25%
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0 (main rules), clean
   * - Insertion delay (flat, slow, 5% late derate)
     - 
     - 3.50, 3.54, 3.47 ns for ``clk_core``, ``clk_bp``, ``clk_cab``
   * - Skew with OCV in each domain, at crossing pairs
     - 
     - 0.39, 0.12, 0.12 ns; 0.47 to 0.52 ns
   * - Utilization, channels
     - 52.1%
     - 20 um
   * - Coverage, mutants
     - 100%, 100% of the draw
     - 100%, 27 of 30 and 20 of 20

Not run: one ``make signoff`` from a clean checkout, the kit's extra DRC rules on the top, the stricter antenna deck
that the closing notes of the sign-off describe, and metal density. The crossing-pair skew keeps about 0.08 ns of
margin, and the SRAM side channels still run near the capacity that detailed routing can fill.
