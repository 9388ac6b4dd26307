===================================================
x2, x3: margin bands, capture fences and leaf loads
===================================================

These runs took the closure changes to the global route before any detailed
route was spent on them. Each ran from the floorplan in a scratch build at
8 threads (x2 at 7), with the flow of the working tree copied at its start.
x2 used the RTL of commit a188136, before the CORDIC change, and x3 the
restructured CORDIC of commit cc91019. Nothing here was detail-routed.

Margin bands (x2)
=================

Run s6 had 155 capacitance misses at the SRAMs' dout1 pins (up to 395 fF
against the model's 27.56 fF). Rows A and C read out into the south and north
margins, which had no rows, so no register or buffer could stand within the
100 um or so of wire that the limit allows. x2 added five rows of each margin
to the core (the outline, the macros and the starting utilization stay sized
on the core without them) and hid the band rows from global placement, so
that only repair could use them. The floorplan check passed on its placement
(starting utilization 46.15%, core margins within a site).

Repair then chained four or five wire buffers on each dout1 net along the
band, the capture paths of row A missed setup at ss by 1.05 ns after the tree,
and the global route overflowed in 262 GCells, all in the north band over
row C. Dropped.

Capture fences (x3)
===================

x3 fenced each bank's 32 capture registers during global placement into the
band or channel beside its read face, so that every dout1 pin drives one
register. It also hid a 20 um strip along each row C macro's read-port edge
and the band rows of the centre strip and the outer strips, where the CORDIC
had packed in run r5 (all 184 of r5's markers lay there).

::

    place_global  worst slack max 0.71   (x2, earlier CORDIC: 0.29)
    cts repaired  ss setup WNS -0.795 ns TNS -54.276 ns, hold +0.363 (ss) +0.096 (ff)
    route_global  overflow in 1377 GCells: met1 683, met2 699, met3 118, met4 69

After the tree the worst paths were scan_en into the register-bus flops, which
the flow times in func with scan_en free and sign-off does not (scan_en is
held at 0 in func, and shift runs at 40 ns). The capture paths met.

The overflow lay along row C at both read-port edges (x 400 to 700 and 1300
to 1700 um, y 1200 to 1422 um), in nets of the capture registers' outputs,
the capture clock branches and row C's read address. Five band rows with their
met1 rails and cells gave fewer horizontal tracks than the bare margin of r5
did, so the global router crossed the macro corners. With two band rows the
power grid had no room for its met4 between row C and the core top
(PDN-0179); with three it built (6 PDN-0110 warnings, every shape
connected). The closing flow takes three band rows and leaves four bare rows
of margin, which was not global-routed before the closing run.

CORDIC at placement
===================

Worst setup slack by unit at ss on the detailed placement (estimated
parasitics, ideal clocks, OCV, 0.4 ns uncertainty, scan flops and gates in).
The test-port paths (scan_mode into resets and scan_en into SCE pins) are
left out, because sign-off holds both at 0 in func.

==================  ===============  ==============
unit                x2 (earlier)     x3 (cc91019)
==================  ===============  ==============
CORDIC, worst       -0.602 (fold)    +0.143 (stage 1)
CORDIC, theta       +0.901           +1.948
reconstructor       +0.026           +0.423
projector           +0.227           +0.827
out stage           -0.245           -0.007
estimator           +1.826           +1.671
rotator             +1.836           +1.599
==================  ===============  ==============

The CORDIC gained 0.75 ns at its worst stage, but at placement it is still
below the projector and the reconstructor, so the issue's bar (at least the
margin of the rest of the pipeline) is not met by x3. Its stage 1 path starts
at a sign copy of stage 0 and is 1.2 ns worse than stages 0 and 2, which
points at the placement of that stage rather than its logic.

Leaf loads (x3, x3a to x3c)
===========================

Sign-off holds register clock pins to 0.15 ns at tt, and r5's routed tree
gave 0.288 ns at 1,940 pins. A probe on the tree stage's database at tt
(estimated parasitics) read 0.282 ns and 2,005 pins over on r5's tree, so
it tracks the routed figure. Leaves are now split by estimated load (2 fF a
pin, 0.215 fF/um over half the Chung-Graham Steiner length, at most
100 fF).

=======  ============================================  ======  ======  =====  ======
run      leaves and stages                             tt max  over    ins.   skew
=======  ============================================  ======  ======  =====  ======
r5 c5    40 registers or 150 x 150 um                  0.282   2,005   3.441  0.533
x3       split by load, parts halved without limit     0.130   0       3.743  0.574
x3a      leaf splits and stage halvings to two levels  0.205   10      3.725  0.527
x3b      one level of each                             0.238   40      3.693  0.518
x3c      as x3, the pipe gate's root halved once,      0.128   0       3.676  0.506
         other roots drive their parts
=======  ============================================  ======  ======  =====  ======

tt max in ns at register clock pins, over is the count above 0.15 ns;
insertion and skew are the own check's at ss on estimated parasitics. In x3
the pipe gate drove four root parts and took 0.81 ns against 0.63 in r5. x3c
is the closing flow. Its worst clock slew at ss is 0.504 ns, at one pad of
bank 5's capture branch, against the SDC's 0.5, and its ss setup after
repair is -0.283 ns (scan_en into the register bus).

On r5 the own check's extracted skew came out 0.25 ns above its estimate
(0.780 against 0.533), so x3c's 0.506 does not yet show that the routed tree
meets 0.7.
