=====================================
p3: placement at NUM_BASIS 2
=====================================

p3 is the first placement of the design at NUM_BASIS 2, with the stream
register, the estimator's own copy of it and the Booth multipliers. The RTL
is that of commit 6e9da5a and the flow that of commit 6d0d427, run with
``make BUILD=build/lead_flow THREADS=8 report``.

The first attempt stopped in the floorplan, because the smaller outline left
the read gap 124,193 um2 and the whole estimator charged to it:

::

    read_gap           124193      94747    76.3%
    Error: floorplan.tcl, 146 regions over 55.00000000000001% at the start: read_gap

The estimator sits where the read gap opens into the east strip, so the
region budget now charges 60% of it to the read gap and 40% to the east
strip. Both regions then started below the 55% ceiling (54.8% and 52.3%),
and the run went through. Global placement took 683 s on 8 threads.

::

    outline: die 2018.24 x 1441.60 um (1.4000:1), core 2008.82 x 1403.52 um
    outline: scan netlist 513292 um2 of cells, free area 1112188 um2, starting utilization 46.15%
    placed: 74650 logic cells, 598409 um2, 53.80% of the free area (55.44% with 18135 um2 of taps)
    ss_100C_1v60   setup WNS    0.689 ns  TNS      0.000 ns  hold WNS    0.293 ns
    ff_n40C_1v95   setup WNS    5.189 ns  TNS      0.000 ns  hold WNS    0.074 ns

The worst path of each arithmetic unit, at ss_100C_1v60 with the placed
parasitics estimate and ideal clocks:

.. list-table::
   :header-rows: 1

   * - unit and stage
     - worst setup slack (ns)
   * - CORDIC fold and normalization (x_stage[0], y_stage[0])
     - +0.689
   * - CORDIC iterations into theta
     - +0.991
   * - estimator squares (square_a)
     - +1.484
   * - estimator cross products
     - +1.879
   * - reconstructor products
     - +2.188
   * - rotator iterations
     - +2.772
   * - projector products
     - +2.778
   * - corner-turn address generator
     - +1.060

.. list-table::
   :header-rows: 1

   * - region
     - start
     - placed
   * - read gap
     - 54.8%
     - 59.6%
   * - write channel
     - 34.1%
     - 52.6%
   * - east strip
     - 52.3%
     - 62.0%

Placement and repair added 9.3 points before any clock tree. The east strip
at 62% is below the 68% that routed on this kit and above the plan's 55% at
the start of placement; global routing will tell. Nothing here was routed,
no clock tree was built, and the SRAM read path at half a cycle is timed only
through the macro's typical view with its 10% derate.

The picture is runs/placed_layout.png: the six SRAMs in the west, the read
gap between the lower two rows, the write channel between the upper two,
and the filter in the east strip.
