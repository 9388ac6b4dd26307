============================
Cell counts against NUM_BASIS
============================

The plan counts about 40,000 cells and the specification lets NUM_BASIS be
2, 3 or 4. We synthesized the whole design with the flow's own script
(flow/synth.tcl, sky130_fd_sc_hd at ss_100C_1v60, before scan replacement)
at each value. Counts include every standard cell and leave out the six
SRAMs.

.. list-table::
   :header-rows: 1

   * - NUM_BASIS
     - first RTL (before 17e0325)
     - restructured RTL (17e0325)
   * - 2
     - 69,683
     - 64,279
   * - 3
     - 74,412 to 79,909
     - 73,181
   * - 4
     - not run
     - 81,762

The first RTL was counted twice at NUM_BASIS 3 while its units were still
changing, hence the range. Four basis vectors exceed the specification's
ceiling of 80,000 cells. Two come nearest the plan, so the top's default is
NUM_BASIS 2, and the highest regression order is 1. Throughput does not
depend on it.

By unit at NUM_BASIS 3 (first count), the holds take 12,500 cells (2,176 flops,
each with its load mux), the projector 12,800, the reconstructor 11,700, the
rotator 9,500, the CORDIC 7,700 and the estimator 6,900. The count is well
above the plan's 40,000 because the multipliers map to many small cells;
the cell area, 0.57 mm2, is close to the plan's 0.55 mm2.
