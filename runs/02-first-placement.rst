First placement of both levels
==============================

Both levels placed with scan flops swapped in and chains stitched, at the slow corner with ideal clocks, the 5% derates
and the uncertainty in, at commit fe0cbfd with ``STAGE_DEPTH`` 12.

Two problems were found and fixed before the figures below. In the top, the first placement regions for the crossbar
slices held about 8,500 cells in a 120 um band, because the placer keeps every other cell out of a region, and the top
read -6.2 ns. The slices now get 200 um bands above their partitions. In the partition, the smallest port buffers cost
0.37 ns on the north outputs, so the port buffers are ``sg13g2_buf_4``.

The partition outline was first computed from each netlist. It is now fixed at 800 x 1,220.94 um (321 rows), sized from
this synthesis at 52% utilization at routing with 15% growth for the tree and repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Setup WNS (ns)
     - Worst endpoint
   * - ``port_pair``
     - 18,503 (2 SRAMs)
     - +0.057
     - ``scan_en`` into the scan-enable pins of the flag array
   * - ``kuskokwim_xbar``
     - 11,725 (and 4 partitions)
     - -0.479
     - ``scan_out[0]``, partition 0's last scan flop to the top pin in the functional mode

The top's worst functional path is the scan output of the western partition, timed in the functional mode against a
budget of 3.5 ns. Its next worst are allocator ``ready`` flops at +0.02 ns. Both levels are within the 0.35 ns (5% of
the core period) asked of placed timing, except that scan output. Hold and the fast corner are not judged before the
clock tree.

Chains: the partition has four of 883, 883, 882 and 882 flops with two lockup latches, and the top two of 892 with two
lockup latches.
