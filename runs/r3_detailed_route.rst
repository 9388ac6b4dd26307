=====================================
r3: detailed route of run g11, stopped
=====================================

Flow of commit 0a5017f, ``ROUTE_DETAIL_ANTENNA_ROUNDS=0
ROUTE_DETAIL_KEEP_MARKERS=1 make route THREADS=12`` on the repaired global
route of run g11 (no overflow). The run was stopped after seven iterations
and 61 minutes, because it converged far more slowly than run r2 on the
previous floorplan, and was started again with markers written after
every iteration (commit of the stage that adds -drc_report_iter_step).

==========  =================  ========================
iteration   markers, r3        markers, r2 (earlier
                                floorplan, no repair on
                                the global route)
==========  =================  ========================
0           54,926             46,999
1           40,941             31,813
2           39,804             30,552
3           13,334             8,429
4           6,162              3,271
5           4,595              1,770
6           4,100              1,320
==========  =================  ========================

The second start wrote its markers after iteration 1. Of the 16,980 in
that report, 15,664 lie in the centre strip and 1,293 in the read gaps;
14,872 are on met1, nearly all shorts (10,000) and spacing (6,877). The
densest 100 um square, x 800 to 900 and y 100 to 200, holds 1,412. The
cells between x 750 and 1000 and y 80 and 220 are 3,122, of which 1,367
belong to the register file (u_regs), 503 to the projector and 472 to the
reconstructor. The same corner is the hottest part of the global route's
congestion map. In 50 um squares the placed density reaches 82% in the
centre strip, as it did on the placement of run r2 (81%), so density alone
does not explain the slower convergence; the 2,356 antenna diodes and the
repair cells of run g11 are the other changes. No routed database was
saved from this run.
