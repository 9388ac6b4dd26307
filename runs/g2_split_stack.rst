=====================================
p4 and g2: split stack, first route
=====================================

Run g1 overflowed by 25,817 with both SRAM columns in the west, so the
floorplan was changed to a column against each edge with the pipeline in a
centre strip (the specification, section Floorplan and physical plan). The
east column is mirrored so that every read port faces the centre. Run p4
placed the same netlist (6e9da5a, NUM_BASIS 2) on that stack with the
unchanged budget, and run g2 routed it globally on the stock clock tree of
the clock-tree stage as committed at that point.

.. list-table::
   :header-rows: 1

   * - figure
     - p3 and g1 (west stack)
     - p4 and g2 (split stack)
   * - placed ss WNS, hold WNS at ff (ns)
     - +0.689, +0.074
     - +0.798, +0.075
   * - main logic region, placed density
     - east strip 62.0%
     - centre strip 59.4%
   * - global route overflow
     - 25,817
     - 22,840
   * - overflow over the SRAMs
     - 20,994
     - 18,416

The congestion report, counted by region, still puts the overflow over the
macros, and the top layers stay half empty::

    met1  72.58%  overflow  7,341
    met2  77.26%  overflow 12,193
    met3  47.46%  overflow  1,912
    met4  33.68%  overflow  1,394

Only 362 nets make the 18,373 congested GCells over the SRAMs. Sorted by
where their pins lie, 9,199 of those GCells belong to nets between the
west gaps and the centre strip, 2,082 to nets between the centre strip and
the east gaps, 2,152 to the write data bus (din0) and 838 to clock nets.
The worst are two-pin nets from repair buffers at x = 276 to 460 in the west
read gap to estimator cells in the centre strip, for example
``place25492`` at (460, 514) driving ``u_estimator._15324_`` at (783, 677),
routed across 239 GCells of SRAM. The placer had split the estimator, 25,416
um2 in the west read gap and 43,124 um2 in the centre strip, and the
output stage, reconstructor and hold buffer the same way on the east side.
The cut nets of a split unit all pass the gap's mouth, which overflowed
(1,064 horizontally in the west read gap), and the rest went over the
macros.

The fix is to keep every unit whole. The next floorplan fences the write
address generator into the west read gap, the output stage into the east
read gap beside the output pins and the input stage into the west write
channel beside the input pins, and keeps the east write channel empty, so
the gaps hold only units with narrow interfaces and everything else sits in
the centre strip.
