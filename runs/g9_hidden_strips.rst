=====================================
p9, c4 and g9: outer strips hidden
=====================================

Run g7 left most of its overflow on bank 4's capture registers, which the
placer had put in the west strip beside row C's read face in the north
margin, so their nets crossed the macro. Run p9 hides the rows of both
outer strips from global placement as well, like those of the write
channels, and run c4 is the designed clock tree on it (four threads). Run
g9 routed it globally. Runs g8 and g9 use the same stage script.

.. list-table::
   :header-rows: 1

   * - figure
     - p8, c3 and g8
     - p9, c4 and g9
   * - west and east strip, placed density
     - 12.9%, 6.7%
     - 5.9%, 5.4%
   * - centre strip, placed density
     - 63.0%
     - 63.5%
   * - placed ss WNS (ns)
     - -1.531
     - -1.304
   * - clk insertion and skew at ss, estimated (ns)
     - 3.529, 0.688
     - 3.462, 0.557
   * - global route overflow
     - 632
     - 152
   * - met1, met2, met3, met4 overflow
     - 180, 362, 58, 32
     - 4, 125, 19, 4
   * - ss setup WNS on the global route (ns)
     - -1.561
     - -1.151
   * - ff hold WNS on the global route (ns)
     - -0.132
     - +0.093

Antenna repair on the global route of g8 stopped after 21 minutes with
GRT-0232, because its incremental route does not allow overflow. The stage
now leaves the diodes to the detailed route's antenna rounds while overflow
remains, and both databases went on to detailed routing from there.
