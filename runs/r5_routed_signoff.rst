==========================================================
r5, s6, k5: detailed route, GDS and the whole sign-off run
==========================================================

The first complete pass from the tree of run c5 to a GDS and a sign-off
verdict in both modes. Flow of commit 17608cb (global-route adjustments 0.35,
0.3, 0.15 and 0.1 on met1 to met4); sign-off run s6 at commit caf7cd6, which
changed only the checks, the pending list and the optional ECO stage.

Commands::

    ROUTE_DETAIL_KEEP_MARKERS=1 ROUTE_DETAIL_ANTENNA_ROUNDS=0 \
      ROUTE_DETAIL_END_ITER=20 make route THREADS=14     # r5
    make finish THREADS=14
    SIGNOFF_RECORD=1 make signoff THREADS=12             # s6 (s5 the same at 10)
    KIT_TIMING_THREADS=3 make kit_update_timing          # k5

Detailed route (r5)
===================

The pass limit of 20 and no antenna rounds were set so that the route ended
within the session; it took 77 minutes at 14 threads.

=========  ========  =========  ========  =========  ========
pass       markers   pass       markers   pass       markers
=========  ========  =========  ========  =========  ========
0          43,830    7          1,472     14         407
1          29,559    8          1,261     15         407
2          27,773    9          1,179     16         334
3          7,494     10         838       17         705
4          3,128     11         676       18         271
5          2,238     12         528       19         185
6          1,666     13         472       20         184
=========  ========  =========  ========  =========  ========

The 184 markers left (147 shorts, 37 spacing; 125 on met1, 59 on met2) all
lie in the CORDIC corner, x 1200 to 1300 um and y 1350 to 1422 um; the
register-file spot that held a third of r4's markers routed clean. 57 nets
break the antenna ratio. On the extracted route the stage reports ss setup
-0.059 ns (TNS -0.087 ns) and hold +0.361 ns at ss and +0.068 ns at ff. The
GDS streamed with its vias, labels and cells (the finish stage's own check).

.. image:: routed_layout.png

Sign-off (s6)
=============

``SIGNOFF OPEN``, not signed off: 21 checks pass, and rtl, routing, antenna,
drc, lvs, slack, clocks and electrical miss, each with its row in
signoff/pending (run s5 printed SIGNOFF FAIL before those rows were written).
``make signoff`` ended with every own miss listed. The figures went to
runs/signoff.csv.

===========  ========================================================================
check        figure
===========  ========================================================================
slack        setup at ss in func -0.297 ns, 18 of 20,627 endpoints, all in the CORDIC's
             first stage; hold +0.048 ns; every other mode and corner passes
electrical   slew over 0.5 ns at 5,637 pins at ss (worst 4.818 ns, a scan hop to a chain
             end); capacitance over 27.56 fF at 155 SRAM output pins (worst 395 fF)
clocks       clock-pin slew at tt 288 ps against 150, 1,940 of 6,767 pins
antenna      57 nets (worst ratio 739.94 against 400)
routing      184 markers, 82 shorts, all in the CORDIC corner
drc          30 results on met1 and met2 in the same corner
lvs          8 shorts in the same corner; the rest matches
rtl          31 CORDIC angle registers unproved (as in run s3)
ir, power    pass; 111.69 mW on the workload
===========  ========================================================================

Own checks:

================  ======  ===================================================
check             result  figure
================  ======  ===================================================
clock_insertion   pass    3.655 ns at ss, func, against 4.0
clock_skew        fail    0.780 ns at ss, func, against 0.7 (2 of 12 items)
clock_slew        fail    0.533 ns at ss, func, against 0.5 (2 of 12 items)
sram_capture      pass    least +0.023 ns, bank 5, ff
floorplan         pass    outline 46.15% and 1.4000:1, macros, pins, layers
                          (no signal wire outside met1 to met4)
scan_chains       pass    8 chains, 6,767 flops
scan_shift        pass    every chain shifted on the final netlist
xprop             pass    no control output unknown after reset
latency           pass    worst 45 cycles against 60 (lat_n8_g1)
================  ======  ===================================================

Run s5 was the same pass before the floorplan check could read routed wires
(its layer item was unmeasured and failed) and before the pending rows.

Kit update (k5)
===============

The routed database of r5 timed at the kit's RC and at the kit update's
(met1 to met3 capacitance +12%), extracted, clocks propagated:

======  ============  ==========  ==========  ========  ==============
mode    corner        setup old   setup new   hold new  insertion new
======  ============  ==========  ==========  ========  ==============
func    ss_100C_1v60  -0.059      -0.544      +0.297    3.645 (+0.106)
func    tt_025C_1v80  +1.574      +1.215      +0.158    2.138 (+0.067)
func    ff_n40C_1v95  +2.013      +1.656      +0.060    1.495 (+0.047)
shift   ss_100C_1v60  +2.800      +2.522      +0.254    3.645
shift   tt_025C_1v80  +7.755      +7.608      +0.113    2.138
shift   ff_n40C_1v95  +9.662      +9.565      +0.056    1.495
======  ============  ==========  ==========  ========  ==============

Setup TNS at ss in func goes from -0.088 to -8.112 ns. The database holds
3,786 cells that the update bans: 3,174 xor2_1, 593 xnor2_1 and 19 mux2_1, no
mux4_1 and no clkdlybuf4s.

ECO stage, first run
====================

flow/satun_wf/route_eco.tcl reads the route's SPEF, repairs slew, load and
setup, legalizes and routes the touched nets and the markers' nets again. On
r5 the repair fixed 1,174 slew, 147 capacitance and 21 fanout misses with 410
buffers and 1,027 resized cells, and setup repair found nothing left; it then
stopped after 20 minutes in the incremental global route (GRT-0232,
congestion) with 7,146 nets to route again. A second run (e6) with
route_repair's adjustments of 0.25, 0.2, 0.1 and 0.1, under which that stage's
incremental routes pass, stopped the same way after 19 minutes, so the
adjustments are not the cause. Not yet understood; the finish stage does not
read this stage.

Own checks changed in this pass
===============================

- The floorplan check read routed wires through a method that does not
  exist, so its layer item was unmeasured (and failed) in run s5. It now
  decodes each wire; on r5 no signal segment lies outside met1 to met4, and
  with the top layer set to met3 in a copy of the limits it fails on 4,641
  met4 segments.
- The kit-update timing looked for the first net in the first megabyte of
  the SPEF, which on the full block is still name map, and failed on the
  routed database. It now counts the nets in the whole file; on the
  unrouted database of route_repair it still fails (no SPEF written).
