===========================
g1: first global route
===========================

The first global route ran on the c1 clock tree (flow/satun_wf/route_global.tcl,
signals on met1 to met4 with layer adjustments of 0.45, 0.35, 0.1 and 0.1,
30 congestion iterations). It did not converge and the stage stopped on its
overflow:

::

    total overflow 25,817 in 18,992 GCells
    met1 8,302   met2 10,830   met3 3,954   met4 2,731

Counting the congestion report by region, not the heat map, puts the
overflow over the macros and in the channels between them:

.. list-table::
   :header-rows: 1

   * - where
     - congested GCells
     - overflow
   * - over the SRAMs (no capacity on met1 to met4)
     - 17,238
     - 20,994
   * - read gap
     - 1,018
     - 2,490
   * - write channel
     - 503
     - 777
   * - margins and west strip
     - 196
     - 216
   * - east strip
     - 37
     - 64

About 400 nets were routed straight across the SRAM stack because the
channels were full. Among them are the leaf nets of the pipe gate's clock
tree (clknet_5_*__leaf_clk_pipe, up to 188 GCells each), delay-buffer chains
of the tree, and estimator nets whose repair buffers sit at the mouth of the
read gap. The east strip at 62% placed density is not the cause. A flat 0.2
adjustment on all four layers left 15,351 overflow, so the adjustments alone
do not clear it.

The congestion map is runs/g1_congestion.png (red is full; the SRAMs read
full because they have no routing capacity). The timing on the detoured
routes (ss WNS -2.42 ns, hold -1.21 ns at ss and -0.76 ns at ff) is not
meaningful until the overflow is gone. Antenna repair comes after the
overflow check and has not run.

The next floorplan has to give the channels more capacity: wider read gap
and write channel, fewer cells placed in them (the estimator share and the
677 write-channel and 236 read-gap flops on the pipe tree), and clock leaves
kept on their own side of the stack. The second review's case S5 therefore
stays open as a routing case between the macros rather than a density case
in the east strip.
