=====================================
p6 and g4: write faces to the gaps
=====================================

Run p6 turned every row's write face to a gap (row A mirrored, rows B and
C in R0, the east column mirrored about a vertical axis), fenced the input
stage with the write address generator in the west read gap, moved the
input pins beside that gap, and took the rows out of both write channels.
Run g4 routed it globally on the stock clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - p5 and g3
     - p6 and g4
   * - centre strip, placed density
     - 63.0%
     - 64.6%
   * - west strip, placed density
     - 8.0%
     - 20.9%
   * - placed ss WNS, hold WNS at ff (ns)
     - +0.582, +0.072
     - +0.224, +0.036
   * - after the tree and repair, ss WNS and ff hold (ns)
     - +0.048, +0.088
     - -0.050, +0.087
   * - global route overflow
     - 9,258
     - 3,109
   * - overflow over the SRAMs, nets
     - 8,409, 183
     - 2,401, 108

Per layer the overflow is met1 1,262, met2 1,399, met3 276 and met4 172.
Two thirds of what is left over the macros (1,024 of the 2,401 GCells
sorted by pin place, and 324 more from the same buffers to the centre
strip) comes from one cause. Repair buffers on the write face of bank 4,
row C's bottom edge in the west write channel, had no row there and were
legalized into the west strip at y = 600 to 750, beside row B, so their
nets cross row B to reach the pins. For example ``place23624`` at (16, 638)
drives ``din0[8]`` of bank 4 at (187, 1006). The west strip filled to
20.9% with such buffers.

The next floorplan keeps the write channels' rows but hides them from
global placement only: they are taken away while the cells spread and put
back before repair, so the channels stay free of logic while repair and
the clock tree can still place buffers beside the write pins.
