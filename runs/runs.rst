Runs
====

One row per run that reached a stage. Slack is at the slow corner in nanoseconds, worst of all clocks in the
functional mode. Placed rows have ideal clocks. Area is the standard-cell area in um2 (SRAMs and partitions excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 01-first-synthesis
     - 23d8fac
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - 02-first-placement
     - fe0cbfd
     - ``port_pair``
     - placement
     - +0.057
     - 0.000
     - not judged
     - 
     - 
     - 359,843
   * - 02-first-placement
     - fe0cbfd
     - ``kuskokwim_xbar``
     - placement
     - -0.479
     - -0.479
     - not judged
     - 
     - 
     - 215,161
   * - 03-partition-signoff
     - 606aeda
     - ``port_pair``
     - routed, whole sign-off PASS
     - +0.154
     - 0.000
     - +0.083
     - 0
     - 0
     - 371,252
   * - 04-top-first-signoff
     - d957c2b
     - ``kuskokwim_xbar``
     - routed, whole sign-off stopped in DRC; ``clocks`` failed
     - +0.476
     - 0.000
     - +0.099
     - 0
     - 0
     - 232,350
   * - 05-second-pass
     - 1941108
     - ``port_pair``
     - routed, whole sign-off PASS
     - +0.185
     - 0.000
     - +0.081
     - 0
     - 0
     - 371,709
   * - 06-both-levels-signed-off
     - 593b160
     - ``port_pair``
     - routed, whole sign-off PASS
     - +0.107
     - 0.000
     - +0.106
     - 0
     - 0
     - 371,609
   * - 06-both-levels-signed-off
     - 593b160
     - ``kuskokwim_xbar``
     - routed, whole sign-off PASS
     - +0.346
     - 0.000
     - +0.107
     - 0
     - 0
     - 242,478
   * - 07-clean-signoff-and-release
     - 2042e45
     - ``port_pair``
     - clean-checkout ``make signoff``, whole sign-off PASS
     - +0.107
     - 0.000
     - +0.106
     - 0
     - 0
     - 371,609
   * - 07-clean-signoff-and-release
     - 2042e45
     - ``kuskokwim_xbar``
     - clean-checkout ``make signoff``, whole sign-off PASS
     - +0.346
     - 0.000
     - +0.107
     - 0
     - 0
     - 242,478
   * - 07-clean-signoff-and-release
     - a5d3e5c
     - ``port_pair``
     - clean-checkout ``make release``, whole sign-off PASS
     - +0.107
     - 0.000
     - +0.106
     - 0
     - 0
     - 371,609
   * - 07-clean-signoff-and-release
     - a5d3e5c
     - ``kuskokwim_xbar``
     - clean-checkout ``make release``, whole sign-off PASS
     - +0.346
     - 0.000
     - +0.107
     - 0
     - 0
     - 242,478
   * - 08-release-1.1
     - 3dc4fe5
     - ``port_pair``
     - routed with spare cells and fill, sign-off with ``--record``, OPEN on TM2.c alone
     - +0.101
     - 0.000
     - +0.091
     - 0
     - 1 (TM2.c)
     - 380,922
   * - 08-release-1.1
     - 3dc4fe5
     - ``kuskokwim_xbar``
     - routed with spare cells and fill, sign-off with ``--record``, FAIL on lvs and levels refusing the open partition
     - +0.297
     - 0.000
     - +0.094
     - 0
     - 1 (TM2.c)
     - 258,147
   * - 08-release-1.1
     - 21f2d67
     - ``port_pair``
     - clean-checkout ``make release``, FAIL on the TM2.c ``tool:`` row alone
     - +0.101
     - 0.000
     - +0.091
     - 0
     - 1 (TM2.c)
     - 380,922
   * - 08-release-1.1
     - 21f2d67
     - ``kuskokwim_xbar``
     - clean-checkout ``make release``, FAIL on ``tool:`` rows alone (TM2.c, lvs and levels)
     - +0.297
     - 0.000
     - +0.094
     - 0
     - 1 (TM2.c)
     - 258,147
   * - 09-release-1.1.1
     - f8e9bf7, trial settings
     - ``port_pair``
     - clock tree stage from the 1.1 placement, tree without a distance limit (flow estimate)
     - +0.140
     - 0.000
     - +0.100
     - 
     - 
     - 
   * - 09-release-1.1.1
     - f8e9bf7, trial settings
     - ``kuskokwim_xbar``
     - routed in the flow, new partition tree, trunk repeaters 400 um apart (flow report with the fill)
     - +0.432
     - 0.000
     - +0.087
     - 
     - 
     - 
   * - 09-release-1.1.1
     - f8e9bf7, trial settings
     - ``kuskokwim_xbar``
     - the same with repeaters 1,000 um apart; flat setup with the fill -0.049 ns
     - +0.275
     - 0.000
     - +0.085
     - 
     - 
     - 
   * - 09-release-1.1.1
     - 8fe1182
     - ``port_pair``
     - routed in the flow, ``scan_en`` at 3.0 ns (flow report with the fill)
     - +0.126
     - 0.000
     - +0.079
     - 
     - 
     - 
   * - 09-release-1.1.1
     - 8fe1182
     - ``port_pair``
     - sign-off with ``--record``, OPEN on TM2.c alone
     - +0.184
     - 0.000
     - +0.081
     - 0
     - 1 (TM2.c)
     - 379,937
   * - 09-release-1.1.1
     - fa74b91
     - ``kuskokwim_xbar``
     - sign-off with ``--record``, OPEN on ``tool:`` rows alone (TM2.c, lvs and levels)
     - +0.599
     - 0.000
     - +0.113
     - 0
     - 1 (TM2.c)
     - 255,143
   * - 09-release-1.1.1
     - 2c64dea
     - ``port_pair``
     - clean-checkout ``make release``, FAIL on the TM2.c ``tool:`` row alone
     - +0.184
     - 0.000
     - +0.081
     - 0
     - 1 (TM2.c)
     - 379,937
   * - 09-release-1.1.1
     - 2c64dea
     - ``kuskokwim_xbar``
     - clean-checkout ``make release``, FAIL on ``tool:`` rows alone (TM2.c, lvs and levels)
     - +0.599
     - 0.000
     - +0.113
     - 0
     - 1 (TM2.c)
     - 255,143
   * - 10-release-1.1.2
     - e0fbad0
     - ``port_pair``
     - sign-off with ``--record``, kit's Liberty, density deck off: PASS
     - +0.124
     - 0.000
     - +0.064
     - 0
     - 0
     - 379,937
   * - 10-release-1.1.2
     - e0fbad0
     - ``kuskokwim_xbar``
     - sign-off with ``--record``, kit's Liberty, density deck off: PASS
     - +0.539
     - 0.000
     - +0.092
     - 0
     - 0
     - 255,143
   * - 10-release-1.1.2
     - e0fbad0
     - ``port_pair``
     - clean-checkout ``make release``: PASS
     - +0.124
     - 0.000
     - +0.064
     - 0
     - 0
     - 379,937
   * - 10-release-1.1.2
     - e0fbad0
     - ``kuskokwim_xbar``
     - clean-checkout ``make release``: PASS
     - +0.539
     - 0.000
     - +0.092
     - 0
     - 0
     - 255,143
   * - 11-release-1.2
     - b94c431
     - ``kuskokwim_xbar_rev2``
     - sign-off with ``--record`` of the ECO layout: PASS
     - +0.538
     - 0.000
     - +0.092
     - 0
     - 0
     - 255,143
   * - 11-release-1.2
     - b94c431
     - ``port_pair``
     - clean-checkout ``make release``: PASS
     - +0.124
     - 0.000
     - +0.064
     - 0
     - 0
     - 379,937
   * - 11-release-1.2
     - b94c431
     - ``kuskokwim_xbar``
     - clean-checkout ``make release``: PASS
     - +0.539
     - 0.000
     - +0.092
     - 0
     - 0
     - 255,143
   * - 11-release-1.2
     - b94c431
     - ``kuskokwim_xbar_rev2``
     - clean-checkout ``make release``: PASS; spare reach of revision 2 missed
     - +0.538
     - 0.000
     - +0.092
     - 0
     - 0
     - 255,143
   * - 12-release-1.2.1
     - 98e7b85
     - ``kuskokwim_xbar_rev2``
     - clean-checkout ``make release``: PASS, every check group on both tops
     - +0.538
     - 0.000
     - +0.092
     - 0
     - 0
     - 255,143
   * - 13-release-1.3
     - 30bdae0
     - ``port_pair_6p5``
     - working build, sign-off with ``--record``: PASS
     - +0.130
     - 0.000
     - +0.052
     - 0
     - 0
     - 378,206
   * - 13-release-1.3
     - 30bdae0
     - ``kuskokwim_xbar_6p5``
     - working build, sign-off with ``--record``: PASS
     - +0.189
     - 0.000
     - +0.064
     - 0
     - 0
     - 254,444
   * - 13-release-1.3
     - 30bdae0
     - ``kuskokwim_xbar_6p5``
     - clean-checkout sign-off of both grade levels with ``--release``: PASS; fill timing -0.090 ns
     - +0.189
     - 0.000
     - +0.064
     - 0
     - 0
     - 254,444
   * - 14-release-1.4
     - bda149f
     - ``kuskokwim_xbar_6p5``
     - repeated trunks, sign-off with ``--record``: FAIL on ``design`` only (bound checks in the bench)
     - +0.529
     - 0.000
     - +0.072
     - 0
     - 0
     - 288,580
   * - 15-release-1.4-repairs
     - c51b90e
     - ``port_pair``
     - sign-off from a clean checkout with ``--record``: PASS
     - +0.010
     - 0.000
     - +0.056
     - 0
     - 0
     - 380,875
   * - 15-release-1.4-repairs
     - c51b90e
     - ``kuskokwim_xbar``
     - sign-off from a clean checkout with ``--record``: PASS
     - +0.247
     - 0.000
     - +0.091
     - 0
     - 0
     - 248,941
   * - 15-release-1.4-repairs
     - c51b90e
     - ``kuskokwim_xbar_rev2``
     - metal-only ECO on the new base, sign-off with ``--record``: PASS
     - +0.115
     - 0.000
     - +0.091
     - 0
     - 0
     - 248,941
   * - 15-release-1.4-repairs
     - c51b90e
     - ``port_pair_6p5``
     - sign-off from a clean checkout with ``--record``: PASS
     - +0.088
     - 0.000
     - +0.031
     - 0
     - 0
     - 382,621
   * - 15-release-1.4-repairs
     - c51b90e
     - ``kuskokwim_xbar_6p5``
     - sign-off from a clean checkout with ``--record``: PASS
     - +0.521
     - 0.000
     - +0.069
     - 0
     - 0
     - 288,152
   * - 16-release-1.5-reset-crossings
     - 9496012 (tree)
     - ``kuskokwim_xbar``
     - first layout, sign-off: FAIL setup (9 endpoints), run stopped
     - -0.281
     - -0.895
     - 
     - 0
     - 
     - 
   * - 16-release-1.5-reset-crossings
     - e2b4b0b (tree)
     - ``kuskokwim_xbar``
     - second layout, sign-off: FAIL setup (1 endpoint), run stopped
     - -0.010
     - -0.010
     - 
     - 0
     - 
     - 
   * - 16-release-1.5-reset-crossings
     - e2b4b0b
     - ``port_pair``
     - sign-off in the working build with ``--record``: PASS
     - +0.010
     - 0.000
     - +0.056
     - 0
     - 0
     - 380,875
   * - 16-release-1.5-reset-crossings
     - e2b4b0b
     - ``kuskokwim_xbar``
     - sign-off in the working build with ``--record``: PASS
     - +0.692
     - 0.000
     - +0.093
     - 0
     - 0
     - 252,508
   * - 16-release-1.5-reset-crossings
     - e2b4b0b
     - ``kuskokwim_xbar_rev2``
     - sign-off in the working build with ``--record``: PASS
     - +0.692
     - 0.000
     - +0.093
     - 0
     - 0
     - 252,508
   * - 16-release-1.5-reset-crossings
     - e2b4b0b
     - ``port_pair_6p5``
     - sign-off in the working build with ``--record``: PASS
     - +0.088
     - 0.000
     - +0.031
     - 0
     - 0
     - 382,621
   * - 16-release-1.5-reset-crossings
     - e2b4b0b
     - ``kuskokwim_xbar_6p5``
     - sign-off in the working build with ``--record``: PASS
     - +0.378
     - 0.000
     - +0.091
     - 0
     - 0
     - 287,891
   * - 17-release-1.6-presetn-cut
     - 97be09c (tree)
     - ``port_pair``
     - sign-off in the working build with ``--record``: PASS
     - +0.010
     - 0.000
     - +0.056
     - 0
     - 0
     - 380,875
   * - 17-release-1.6-presetn-cut
     - 97be09c (tree)
     - ``kuskokwim_xbar``
     - sign-off in the working build with ``--record``: FAIL crossings (unlisted entry)
     - +0.435
     - 0.000
     - +0.078
     - 0
     - 0
     - 273,002
   * - 17-release-1.6-presetn-cut
     - 97be09c (tree)
     - ``kuskokwim_xbar_rev2``
     - sign-off in the working build with ``--record``: PASS
     - +0.318
     - 0.000
     - +0.078
     - 0
     - 0
     - 273,002
   * - 17-release-1.6-presetn-cut
     - 97be09c (tree)
     - ``port_pair_6p5``
     - sign-off in the working build with ``--record``: PASS
     - +0.088
     - 0.000
     - +0.031
     - 0
     - 0
     - 382,621
   * - 17-release-1.6-presetn-cut
     - 97be09c (tree)
     - ``kuskokwim_xbar_6p5``
     - sign-off in the working build with ``--record``: PASS
     - +0.303
     - 0.000
     - +0.071
     - 0
     - 0
     - 309,570
   * - 17-release-1.6-presetn-cut
     - e2e167b (tree)
     - ``kuskokwim_xbar``
     - sign-off repeated in the working build with the listed crossing: PASS
     - +0.435
     - 0.000
     - +0.078
     - 0
     - 0
     - 273,002
