First synthesis and the staging depth
=====================================

Run at commit 23d8fac (RTL as first committed), both levels synthesized with the slow corner Liberty and the kit's
LEF, registers kept by name. The partition was synthesized once for each staging depth to find the depth nearest the
planned 15,000 cells. The counts are from ``scripts/count_cells.tcl`` on ``build/port_pair/synth.v``. Logic cells
leave out buffers and ties, as the planned size does.

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - Cells
     - Logic cells
     - Buffers
     - Flops
   * - 4
     - 13,889
     - 12,890
     - 999
     - 2,938
   * - 6
     - 14,401
     - 13,422
     - 979
     - 3,094
   * - 8
     - 14,585
     - 13,594
     - 991
     - 3,234
   * - 10
     - 15,239
     - 14,242
     - 997
     - 3,390
   * - 12
     - 15,327
     - 14,262
     - 1,065
     - 3,530

The staging FIFO's entries are clock-gated flops with no input mux, so each step of depth adds 70 flops and little
else. Depth 12 comes nearest the plan in logic cells (14,262, 5% under) and is the depth built from now on. Any depth
from 4 to 12 holds the line rate, so nothing else changes.

The top has 9,467 cells, 8,828 of them logic, against the planned 10,000. The crossbar and allocators take about
3,100 cells, the counter bank about 4,200 and the APB block about 1,000. The top's size does not depend on the depth.
The specification's planned sizes are therefore corrected to about 14,300 logic cells per partition and about 8,800
in the top. Nothing was added or removed to reach a size.
