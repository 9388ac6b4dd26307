=========================================
p8, c3, g6 and g7: final placement
=========================================

Run p8 is the placement that the first routed pass uses. It keeps the
floorplan of run p7 and removes the 11,663 buffers that timing-driven
global placement keeps from its trial repairs, so that repair buffers the
nets again once the write channels have their rows back.

.. list-table::
   :header-rows: 1

   * - figure
     - p7 and g5
     - p8 and g6
   * - logic cells after repair
     - 74,104
     - 65,687
   * - west strip, placed density
     - 18.1%
     - 12.9%
   * - placed ss WNS (ns)
     - -0.707
     - -1.531
   * - global route overflow, stock tree
     - 2,883
     - 1,799
   * - overflow over the SRAMs, nets
     - 2,213, 100
     - 1,316, 60

Placed setup got worse, because repair after the removal rebuilt the
reset and scan-enable fan-out trees for slew and load only, and the worst
endpoints are reset and scan-enable pins (``u_in_stage.head_valid`` reset
at -1.469 ns after the placement stage's own repair).

Run g6 still overflowed by 1,799. With the closing notes' adjustments of
0.45 and 0.35 on met1 and met2 the router reads the gaps as full and sends
nets across the macros, although the whole die uses 51% of its resources.
Run g7 routed the same database with 0.25 and 0.2 and left 776 (met1 259,
met2 401, met3 80, met4 36), 465 of it over the SRAMs on 28 nets. Nearly
all of those belong to bank 4's capture registers, which the placer put in
the west strip beside row C's read face in the north margin. The stage now
uses these adjustments and goes on with the overflow written down, so that
the detailed router works on it.

Run c3 is the designed clock tree (flow/satun_wf/cts.tcl) on p8, built on
four threads. On estimated parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree on the west stack (c1)
     - designed tree on p8 (c3)
   * - clk insertion ss, tt, ff (ns)
     - 5.26, n/a, 2.12
     - 3.529, 2.075, 1.465
   * - clk skew ss, tt, ff (ns)
     - 1.19, n/a, 0.51
     - 0.688, 0.415, 0.315
   * - worst clock slew at ss (ns)
     - 0.67
     - 0.416
   * - SRAM capture margin, worst bank, ss (ns)
     - -0.37
     - +0.100
   * - after repair, ss setup and ff hold WNS (ns)
     - +0.004, +0.10
     - -0.659, +0.103

The setup miss after the tree is led by scan-enable pins, for example
``u_axil_slave.s_axil_rdata[23]/SCE``. The limits time the scan ports in
the functional mode with 40% of the period as input delay, and the
scan-enable tree, built for slew and load only, does not reach every
flop in the remaining 8 ns. That is placement and repair work that has
not been done.
