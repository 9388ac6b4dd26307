===========================
g1: first global route
===========================

The first global route ran on the c1 clock tree (flow/satun_wf/route_global.tcl,
signals on met1 to met4 with layer adjustments of 0.45, 0.35, 0.1 and 0.1). It
did not converge and the stage stopped on its overflow:

::

    total overflow 25,817 in 18,992 GCells
    met1 8,302   met2 10,830   met3 3,954   met4 2,731

The congestion map (runs/g1_congestion.png; red is full) shows the overflow
spread over the whole east strip, with a hot spot in its south part where the
register bus and the output stage meet the filter, and in the read gap and
write channel. The east strip was placed at 62% after repair, against the 55%
at which the plan wants regions to start, and the gaps at 53% to 60% carry the
read data and write bus past the macros as well. The timing on the detoured
routes (ss WNS -2.42 ns, hold -1.21 ns at ss and -0.76 ns at ff) is not
meaningful until the overflow is gone.

So the second review's case S5 is not closed by the region budget alone: the
densities at the start of placement were under 55%, but placement and repair
add about ten points and 62% does not route on four signal layers here. The
next floorplan has to give the east strip more room (a lower place density
target, an outline whose starting figure is met with more of the free area in
the east strip, or units moved into wider gaps), and the next run is judged at
global route before any detailed routing.
