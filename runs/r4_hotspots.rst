==============================================================
r4, e1 to e3: detailed-route hotspots and layer adjustments
==============================================================

Run r4 repeated r3 (flow of commit 5df0034, ``ROUTE_DETAIL_KEEP_MARKERS=1
make route THREADS=10``) to read its markers after every pass. Its counts
matched r3's pass for pass at 10 threads instead of 12, so the router is
repeatable across thread counts. It was stopped during pass 10, after 95
minutes, with no database saved.

==========  ==========  ==========================================
pass        r4 markers  e3 markers (met1 to met3 adjustments 0.35,
                        0.3 and 0.15)
==========  ==========  ==========================================
0           54,926      43,830
1           40,941      29,559
2           39,804      27,773
3           13,334      stopped and rerun as r5
4           6,162
5           4,595
6           4,100
7           3,796
8           3,666
9           3,519
==========  ==========  ==========================================

Where the markers stay
======================

The report after pass 9 has 3,519 markers, 2,535 of them on met1 and 910 on
met2, and all but a few dozen lie in two spots:

========================  ========  ==========================================
spot (um)                 markers   nets named in the markers
========================  ========  ==========================================
x 1200-1300, y 1350-1422  2,278     u_cordic_vec (3,555 of the named nets)
x 850-1000, y 100-200     1,192     cfg_basis, u_regs, projector and
                                    reconstructor muxes
========================  ========  ==========================================

The first is the CORDIC vectoring unit, packed into the corner between the
north core edge and the east SRAM column; the timing repair after the tree
takes its 50 um squares from 0.62 (global placement) to 0.74. The second is
the 512 basis-coefficient flops of the register file beside the south
register-bus pins, each of which fans out to the projector's and the
reconstructor's coefficient multiplexers. Neither square is the densest of
the centre strip (0.84 is), so it is the wiring of these two units, not the
density alone, that the router cannot finish.

Experiments
===========

All three start from the tree of run c5 and were judged before the detailed
route.

e1
  Global route with 0.45, 0.35, 0.15 and 0.1 on met1 to met4 (the values
  that overflowed by 1,799 on the earlier floorplan, run g6). 122 overflow,
  all at the two spots above and at the die corners: the global router now
  sees the spots that the detailed router cannot finish.

e2
  One site of padding on each side of the 11,043 cells of u_cordic_vec and
  u_regs, set before every legalization. The global placer ignores padding
  by instance (the placed database was unchanged), so only the legalizer
  spread the cells: the CORDIC square went from 0.74 to 0.69 after the tree,
  and ss setup after the tree's repair from -0.057 ns to -1.294 ns. Dropped.

e3
  0.35, 0.3, 0.15 and 0.1: no overflow, 2,717 antenna diodes against 2,356
  in g11 (10 nets left unrepaired), ss setup -0.020 ns after route_repair
  against +0.032. The detailed route's first three passes
  came out a third lower than r4's (table above). Adopted in the flow and
  rerun at 14 threads as r5.

Not tried yet: lowering the density target around the two spots with
partial placement blockages before global placement, and restructuring the
CORDIC (three chained iterations a cycle), which the design review calls for
when it is the worst path.
