Second pass: partition clock gates, crossing hold margin, outline at 52%
========================================================================

The project's own checks on the first routed layouts (runs/04) found four misses in the partition's share:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (d957c2b)
     - After (6b6c5c3)
   * - ``clk_core`` spread in the partition, flow report
     - 0.412 ns
     - 0.140 ns
   * - Crossing-pair skew with OCV, flat, worst partition
     - 0.630 ns (limit 0.6)
     - 0.591 ns
   * - ``clk_core`` skew with OCV between partitions, flat
     - 0.769 ns (limit 0.6)
     - 0.413 ns
   * - Flat hold at the fast corner
     - -0.052 ns
     - +0.048 ns
   * - Partition utilization
     - 49.6%
     - 52.2%

Causes and fixes. Six of the twelve staging clock gates of the backplane transmit port had been placed north of the
SRAM row, pulled there by their enable logic, while their 35 flops each sit south of it. Each gated branch began with
300 um of wire on the gate's weak output and came about 0.2 ns late. The partition's clock script now moves every
clock gate to the centroid of its registers before the tree is built. The flat hold misses were register pairs inside
the partition (``read_pointer`` into ``read_pointer_link``, core to backplane), where the top brings the divided clocks
up to 0.19 ns apart from ``clk_core`` at the fast corner. Hold repair in the partition now adds 0.15 ns of uncertainty
at core to link crossings. The outline had counted a halo around each SRAM instead of one around the back-to-back row,
and allowed 15% of growth where routing added 12%, so the partition is now 800 x 1,175.58 um. In the top, the pclk
tree is padded to the other branches (runs/04), and Metal3 keeps 0.7 of its tracks, because after the partition
shrank one crossbar gcell edge was again a track short at 0.6.

Results. ``port_pair``, whole sign-off at commit 1941108::

    SIGNOFF PASS port_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Routed partition, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold slack, worst of both modes and three corners
     - +0.185 ns, +0.081 ns
   * - Router violations, DRC markers, antenna violations, LVS
     - 0, 0, 0, clean
   * - Cells, standard-cell area
     - 19,740, 371,709 um2
   * - Power on the workload, static drop
     - 17.2 mW, 0.09%
   * - Clock latency, skew, port skew (sign-off)
     - 1.32 ns, 0.21 ns, 0.15 ns
   * - Coverage, mutants
     - 100% of lines and branches, all drawn mutants caught at this level

``make checks`` on the routed levels of 6b6c5c3 passed every check: flat timing in both modes at both corners (setup
+0.253 ns, hold +0.048 ns), insertion 3.56, 3.58 and 3.47 ns, skew within the domains 0.41, 0.19 and 0.12 ns, crossing
skew 0.54 to 0.59 ns, utilization 52.2%, channels 20 um, the scan shift through all 18 chains, and the four-state reset
check. The first sign-off run of the partition on this layout failed only ``ir``: one VSS feed point at y 1,200 um lay
above the shrunk partition. The feed points now end at the partition's top edge.

What stays weak. The crossing skew of u_pair3 is 0.591 ns against 0.6, because the OCV term on 3.5 ns latencies is
0.35 ns by itself. The side channels beside the SRAM row run at up to 104% of the capacity that detailed routing can
fill, and 215 to 247 nets cross the row against the plan's 180.
