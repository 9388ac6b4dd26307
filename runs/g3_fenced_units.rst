=====================================
p5 and g3: fenced units
=====================================

Run p5 placed the split stack of run p4 with the write address generator
fenced into the west read gap, the output stage into the east read gap and
the input stage into the west write channel. The fences are exclusive
during global placement and are removed before repair, because the
legalizer keeps buffers that belong to no group out of every fence and
could not place 453 of them. An empty fence over the east write channel
was meant to keep it clear, but the placer ignores a fence without members
and put 13,459 um2 of the hold buffer there. Run g3 routed p5 globally on
the stock clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - p4 and g2
     - p5 and g3
   * - centre strip, placed density
     - 59.4%
     - 63.0%
   * - placed ss WNS, hold WNS at ff (ns)
     - +0.798, +0.075
     - +0.582, +0.072
   * - after the tree and repair, ss WNS and ff hold (ns)
     - not recorded
     - +0.048, +0.088
   * - global route overflow
     - 22,840
     - 9,258
   * - overflow over the SRAMs, nets
     - 18,416, 362
     - 8,409, 183

Sorted by where their pins lie, the congested GCells over the SRAMs
belong to nets between the centre strip and the east write channel
(2,119), between the centre strip and the west read gap (1,269), between
the west read gap and the west write channel across row B (765, the input
stage talking to the address generator), between the east read gap and
the east write channel (720), and to buffers in a gap that drive write
pins on the far side of their macro (679, 524 and 373). A typical one is
``place23306`` at (1726, 994) in the east write channel driving
``din0[26]`` of bank 5 on row C's top edge, straight across the macro.

The next floorplan removes the rows of both write channels, so that they
carry routing only, fences the input stage together with the address
generator in the west read gap, and turns every row's write face to a gap
(rows A and C now read into the margins), so that write-bus buffers stand
beside their pins.
