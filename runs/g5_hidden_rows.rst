=====================================
p7 and g5: channel rows hidden
=====================================

Run p7 put the write channels' rows back and hid them from global
placement only (flow/satun_wf/place_global.tcl), so that the channels stay
free of logic. Run g5 routed it globally on the stock clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - p6 and g4
     - p7 and g5
   * - write channels, placed density
     - no rows
     - 4.3% and 3.3%
   * - west strip, placed density
     - 20.9%
     - 18.1%
   * - global route overflow
     - 3,109
     - 2,883
   * - overflow over the SRAMs, nets
     - 2,401, 108
     - 2,213, 100

The channels gained only repair buffers, and the overflow hardly moved.
The same nets still cross row B: ``place23660`` at (13, 616) drives
``din0[21]`` of bank 4 at (263, 1006). Timing-driven global placement
keeps the buffers of its trial repairs, 11,663 of them named ``place*``,
and places them while the channel rows are hidden, so the write-face
buffers of row C were already in the west strip beside row B before the
rows came back. The next run removes those buffers after global placement
and lets repair buffer the nets again on the final rows.
