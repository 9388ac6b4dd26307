=====================================
p1 and p2: first placements at size
=====================================

The first placed database (p1) was the whole design at NUM_BASIS 3 on the
designed floorplan, with scan flops and ideal clocks. It missed the core
period by 2.6 ns at the slow corner:

::

    ss_100C_1v60   setup WNS   -2.594 ns  TNS   -251.726 ns  hold WNS    0.471 ns
    ff_n40C_1v95   setup WNS    5.142 ns  TNS      0.000 ns  hold WNS    0.132 ns

     -2.594  wf_corner_turn     wf_estimator       u_estimator.square_a[26]$_DFF_P_/D
     -2.496  wf_reconstructor   wf_reconstructor   u_reconstructor.high[1][27]$_DFF_P_/D

Two kinds of path failed. The estimator squared the sample straight from
the bank mux register, which sits by the macros in the read gap, so every
product crossed the die before its multiplier. The projector and
reconstructor products were built as full-width multipliers even where one
operand was a four-bit field, giving five full-adder levels (about 6 ns)
after 1.8 ns of repeaters on the basis register's fanout.

The fixes went into the RTL. A stream register now carries each sample from
the bank mux register to the filter, so every filter unit sees the stream one
cycle later and the schedule keeps its relative timing (latency 2N + 24,
later 2N + 25). The estimator gets a copy of that register of its own. The
multipliers of the estimator, projector and reconstructor became radix-4
Booth rows in two halves, with registered digits and duplicated operand
registers next to their users, and the rotator's iterations and gain were
split along the same lines. Each stage came to 8.5 ns or less of unplaced
logic.

The second placement (p2) met the period with ideal clocks:

::

    ss_100C_1v60   setup WNS    0.462 ns  TNS      0.000 ns  hold WNS    0.306 ns
    ff_n40C_1v95   setup WNS    5.272 ns  TNS      0.000 ns  hold WNS    0.080 ns

      0.462  wf_cordic_vec      wf_cordic_vec      u_cordic_vec.y_stage[0][32]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
   * - worst setup slack, ss
     - -2.594 ns
     - +0.462 ns
   * - total negative slack, ss
     - -251.7 ns
     - 0
   * - worst hold slack, ff
     - +0.132 ns
     - +0.080 ns
   * - placed cells
     - 81,164
     - 85,893
   * - cell area after repair
     - 801,569 um2
     - 692,279 um2
   * - starting utilization
     - 46.07%
     - 45.54%
   * - die
     - 2098.21 x 1498.72 um
     - 2079.17 x 1485.12 um

The worst path of p2 is now the CORDIC's fold and normalization stage
(negation, a 37-bit leading-one search and the barrel shift in one cycle),
with 0.46 ns to spare; the multipliers follow. Both runs had ideal clocks, so
the tree's skew and the SRAM read path at half a cycle are still to be
judged. p2 was built at NUM_BASIS 3; the design then moved to NUM_BASIS 2
(cell_counts.rst), which shrinks the outline, and the next placement is
recorded when it exists.
