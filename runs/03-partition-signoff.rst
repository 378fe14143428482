Partition routed and signed off
===============================

``port_pair`` was taken from placement to GDS by ``make final`` at commit 0fe477b (RTL of cd6e610, with the receive
port's FRES rule), and the whole sign-off ran at commit 606aeda with ``--record``. It gave::

    SIGNOFF PASS port_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The first whole run, at commit 0fe477b, failed two checks. ``ir`` could not start, because the estimated feed points
lay on no strap::

    error drop/VDD: power.sources: ['TopMetal1', 150.0, 100.0] lies on no wire of VDD

The feed points now stand where the chip's TopMetal2 straps, taken as alternating VDD and VSS every 100 um, cross the
partition's TopMetal1 straps (82 um pitch), sixty a net. ``record`` had no row yet, and the second run wrote
runs/signoff.csv.

.. list-table:: Routed partition (slow corner unless stated, sign-off extraction)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of modes and corners
     - +0.154 ns
   * - Hold slack, worst of modes and corners
     - +0.083 ns
   * - Global-route overflow, detailed-route violations, antenna violations
     - 0, 0, 0
   * - Standard cells, area, utilization
     - 19,635 cells, 371,252 um2, 49.6% of the core less the SRAMs and halos
   * - Power on the workload, static drop
     - 17.4 mW, 0.09% (limit 2.0% at this level)
   * - Clock latency from the partition pins (flow report)
     - ``clk_core`` 1.38 to 1.80 ns, ``clk_bp`` 1.44 to 1.48 ns, ``clk_cab`` 1.40 to 1.43 ns
   * - Worst nominal skew at crossing register pairs, and with 5% of both latencies
     - 0.335 ns and 0.498 ns, ``clk_core`` to ``clk_bp``

The skew at crossing pairs meets the limit of 0.6 ns with OCV but not the plan's nominal 0.2 ns. The spread of the
``clk_core`` tree grew from 0.08 ns in the run before the receive-port change to 0.41 ns here, with a few late
branches. That is the next clock-tree work in the partition, together with the channel congestion: the router's first
pass has 426 tracks of overflow, all in the SRAM row's side channels, which the later passes clear. About 215 to 247
nets cross the row against the plan's 180.
