=============================================
p10, c5, g10 and g11: SRAM edges on the grid
=============================================

Flow of commit 0a5017f on RTL 6e9da5a, made with ``make route_repair
THREADS=8`` in one build folder.

Run g9 left 152 overflowing GCells. 122 of them lay in the row of GCells
over row A's top edge, which stood 0.88 um above a line of the 6.9 um
global-routing grid: the router takes every vertical track out of a GCell
that a macro enters, so the cells placed in the remaining 6 um of it had
no way up. Rows A and B now end 0.1 um below a grid line, so the first row
above each starts in a free GCell. Row A stands 5.92 um off the core bottom
for that, and the rows of the sliver below it are removed. The read gap
keeps its height (87.16 um), and the write channel narrows from 66.46 to
60.46 um. The outline is unchanged.

The detailed route of run r2 (previous floorplan) kept eight markers from
its 24th iteration to its 62nd: met4 shorts and spacing against VSS at
y = 521.75 to 522.06. The met5 VSS strap at y = 521.44 lay across row B's
bottom edge, got no via to the read gap's met4 straps (PDN-0110), and left
met4 stubs there. The met5 offset is now the one that keeps the straps
farthest from every horizontal SRAM edge: 3.46 um or more.

Run p10 is the placement on that floorplan and c5 its designed tree. Run
g10 routed it globally with timing repair before the antenna repair; run
g11 repairs antennas on the global route first and then timing, in a stage
of its own (route_repair), because repair_timing stopped with EST-0104 in
the session of the antenna repair.

.. list-table::
   :header-rows: 1

   * - figure
     - p9, c4 and g9
     - p10, c5, g10 and g11
   * - clk insertion and skew at ss, estimated (ns)
     - 3.462, 0.557
     - 3.441, 0.533
   * - clk slew at ss, estimated (ns)
     - 0.42
     - 0.416
   * - SRAM capture margin, least (ns)
     - positive
     - +0.026 (bank 5, ff)
   * - ss setup WNS after the tree stage's repair (ns)
     - -0.66
     - -0.057
   * - global route overflow
     - 152
     - 0 (met1 to met4 all 0)
   * - ss setup WNS on the global route (ns)
     - -1.151
     - -1.144
   * - diodes inserted on the global route
     - none (overflow)
     - 2,356 in five iterations (g11), 9 nets left
   * - ss setup WNS after antennas (ns)
     - n/a
     - -1.318 (g11)
   * - ss setup WNS after timing repair (ns)
     - n/a
     - g10: -0.072, then -0.434 after its antenna repair;
       g11: -0.101 after one round, +0.032 after two
   * - hold WNS after repair, ss and ff (ns)
     - +0.405, +0.093
     - +0.414, +0.103 (g11)

Each repair round took about 40 s. The worst path left is the CORDIC's
first stage (u_cordic_vec.y_stage[0] to z_stage[0] and x_stage[0], three
chained iterations of 18-bit adds in one cycle), at +0.032 ns on
global-route parasitics.
