=======================
c1: first clock trees
=======================

The first clock trees were built with the tree builder's own algorithm on
the p3 placement after scan stitching (flow/satun_wf/cts.tcl, clkbuf_8 and
clkbuf_16 only, since the kit update bans clkdlybuf4s), then timed with the
SDC read again and repaired at ss_100C_1v60 and ff_n40C_1v95 with a 0.1 ns
hold margin. The project's clock tree check measured them with placement
parasitics (``flow/checks/clock_tree.sh --estimate``). They are not signed
off and not routed.

In the first tree the clk port itself drove the long wire to the tree's
centred root buffer: 2.45 ns of slew at the port and 7.58 ns of insertion at
ss. A clkbuf_16 beside each clock pin fixed the port and cut the insertion.

::

    CHECK insertion clk ss_100C_1v60 func max=5.973 limit=4.0 FAIL
    CHECK skew clk ss_100C_1v60 func skew=1.906 limit=0.7 FAIL (early/late spread 2.293)
    CHECK insertion s_axil_aclk ss_100C_1v60 func max=1.050 limit=4.0 PASS
    CHECK slew clk ss_100C_1v60 func max=0.666 limit=0.500 FAIL (8003 pins, limit from design)
    CHECK hazard u_corner_turn.g_bank[5].u_sram.u_macro ss_100C_1v60 func margin=-0.392 limit=0.0 FAIL (32 flops, 0.020 with the common-path credit)

.. list-table::
   :header-rows: 1

   * - figure (ss_100C_1v60)
     - first tree
     - root buffer at the pin
     - delay chains shortened
   * - clk insertion
     - 7.58 ns
     - 5.97 ns
     - 5.26 ns
   * - clk skew
     - 1.88 ns
     - 1.91 ns
     - 1.19 ns
   * - clock slew
     - 2.45 ns
     - 0.67 ns
     - not recorded
   * - setup WNS after repair
     - -1.15 ns
     - +0.009 ns
     - +0.004 ns
   * - hold WNS after repair, ss and ff
     - +0.21, +0.10 ns
     - +0.21, +0.09 ns
     - +0.37, +0.10 ns

The skew comes from the tree builder balancing the free-running branches
(input stage, write controller, output stage, registers and the twelve SRAM
clock pins) against the subtree behind the pipe clock gate, which holds most
of the registers. It padded those branches with 61 delay buffers and
overshot by about 1 ns. Shortening each padded chain by its measured
overshot (11 of the 61 buffers) brought the skew to 1.19 ns at ss and
0.51 ns at ff, and the insertion at ss to 5.26 ns. The same imbalance leaves four of the six SRAMs'
capture registers clocked after clk1 by more than their hold time, which is
the hazard of design-review case S2.

The fix the plan calls for is the designed trunk of the architecture's Clock
section, with the SRAM clock pins and capture gates on matched branches, in
place of the stock algorithm. It is not built yet. Insertion, skew, clock
slew and the capture margins stay open.
