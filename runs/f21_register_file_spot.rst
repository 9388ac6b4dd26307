===================================================
f21: room for the register file's read multiplexer
===================================================

f20's detailed route (runs/f20_rtl_mends.rst) had 425 markers after 16
iterations, every one of them in x 835 to 1013 um, y 80 to 190 um, and each
later iteration took about 10 minutes on one or two cores. The frozen flow
then no longer fits one session on this machine, and a stage that is stopped
saves nothing. This record covers what was tried on that spot and the
detailed route of f20 run again from its route_repair database.

The spot
========

On f20's route_repair database, 25 um squares in the spot hold 50 to 75% of
their area in cells, as the centre strip does around it (69.5% on average),
but 340 to 480 pins against about 300. Of the 1,297 cells in x 840 to 1010,
y 80 to 170, 328 are nand2_1 and 186 nor2_1. Most belong to u_regs: the
register bus's read multiplexer over the 512 basis-coefficient bits, beside
the south register-bus pins, with the coefficient nets that also run to the
projector's and the reconstructor's multiplexers. Run r4 found the same spot
(runs/r4_hotspots.rst).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - t24
     - one site of padding on each side of u_regs's 2,751 gates, set before
       each legalization (place_detail, cts, route_repair)
     - the placer ignores padding by instance and the legalizer used the
       spot's free sites: 1,303 cells in the same box after the tree against
       1,297, total displacement 197,301 um against 194,459; cts setup
       +0.573 ns and the clock tree check's figures unchanged; route_global
       0 overflow, 3,640,798 um; detailed route 62,940, 43,083 and 36,398
       violations after iterations 0 to 2 against f20's 62,042, 43,374 and
       36,795, with 3,028 markers in the spot in the report after iteration 2
       against 2,861. Stopped there, not taken.
   * - t25
     - a partial placement blockage over x 820 to 1040, y 20 to 210 during
       global placement, at a maximum density of 70%, then 80%
     - the global placer counts the blockage into every fence's free area:
       the capture fences' target density fell from 0.65 to -0.15 (70%) and
       to -0.99 and -0.69 (80%), and the placement diverged (GPL-0307 twice,
       GPL-0305). Not taken.
   * - f21
     - u_regs's 2,579 x0 and x1 gates take their x2 twin's footprint (about
       1.7 times as wide) during global placement and their own after
     - see below

f21
===

`make finish kit_update` with place_global.tcl's inflation, 14 threads, in
a build folder whose synthesis, floorplan and power grid are f20's (the same
inputs). It was judged at global placement and by the detailed route's first
iterations against f20's route_detail, run again from f20's route_repair
database in the same hours.

.. list-table::
   :header-rows: 1

   * - stage
     - f21
     - f20
   * - place_global
     - 1,106 s; 2,579 gates inflated; worst slack +0.26 ns (estimate)
     - 1,129 s; +0.81 ns
   * - spot x 825 to 1025, y 75 to 200 after place_global
     - 58% of the area in cells, 14,253 pins
     - 60%, 18,010 pins
   * - cts: setup at ss after repair, hold at ff (estimates)
     - +0.461 ns, +0.101 ns
     - +0.573 ns, +0.100 ns
   * - clock tree check (estimates)
     - 72 of 72; clk insertion 3.424 ns, skew 0.539 ns at ss
     - 72 of 72; 3.424 ns, 0.558 ns
   * - route_global
     - 0 overflow, 3,546,531 um
     - 0 overflow, 3,618,787 um
   * - route_repair: setup at ss, hold at ff (estimates)
     - +0.036 ns, +0.100 ns; 11 slew misses
     - +0.605 ns, +0.102 ns; 39 slew misses
   * - route_detail: violations after iterations 0 to 4
     - 59,112, 36,905, 30,721, 8,258, 1,527
     - 62,042, 43,374, 36,795, 13,313, 5,619
   * - markers in the spot (x 800 to 1050, y 40 to 220) in the reports after iterations 1 to 4
     - 1,228, 990, 796, 226
     - 3,008, 3,287, 4,692, 3,797
   * - route_detail: later iterations
     - 568, 264, 176, 112, 36, 5 and 0 after iterations 5 to 11
     - 425 after 15, 360 after 16; stopped
   * - route_detail: antenna rounds
     - 236 antenna nets after the route, then 10, 1 and 0; 0 markers after each round
     - not reached
   * - route_detail: stage time
     - 5,366 s (89 min)
     - over 3 h 49 min, not finished
   * - route_detail: setup at ss, hold at ff on the stage's own extraction
     - +0.014 ns, +0.099 ns
     - not reached

f20's second detailed route repeated the first one's counts within a few markers (835, 609,
516, 451, 438 and 425 after iterations 10 to 15), reached 360 after
iteration 16 and was stopped after 3 h 49 min, once f21 had shown the
difference above.

route_repair's worst five endpoints on f21 (+0.036 to +0.056 ns) are one
path: the scan_mode input through the reset bypass and the core reset tree
to RESET_B of u_regs.basis flops, a recovery check that both the flow's SDC
and sign-off's functional mode time, since scan_mode has the scan ports'
input budget (s21a below). The reset tree reaches the register file's
flops farther out once its gates spread. The next endpoint is
u_cordic_vec.y_fold[1] at +0.537 ns (f20: +0.605 ns, the CORDIC as well).
On route_detail's extraction the same path is the worst at ss (+0.014 to
+0.040 ns at five basis flops); beyond it come s_axil_rdata at +0.699 ns
(s_axil_aclk) and u_estimator.square_b at +1.114 ns. Whether the route_eco
stage spends repair on that path is seen only when it has run.

The clock tree check on route_detail's database (flow/checks/clock_tree.sh
with extraction, every corner and mode, 2 threads) passed all 72 checks: clk
insertion 3.500 ns, skew 0.560 ns and slew 0.393 ns at ss, least SRAM
capture margin +0.040 ns at ff (bank 5). f18's, for comparison: 3.507 ns,
0.604 ns, 0.398 ns and +0.021 ns.

route_detail's placement check with the paddings ended in DPL-0033, a
warning by design (the stage fails only on the rows' own rules, as its
script says).

route_eco and finish
====================

`make finish kit_update` again at commit 54e9e04 (the same flow), 14
threads, in the build folder above: route_eco started from route_detail's
database (its earlier start had been stopped and kept nothing) and ran in
44 minutes; finish took 61 s and its GDS check passed.

.. list-table::
   :header-rows: 1

   * - route_eco, on extraction at sign-off's rules
     - f21
   * - state0: setup at ss, hold at ff
     - -0.156 ns (the scan_mode recovery path above, at five u_regs.basis
       flops), +0.097 ns
   * - state0: slew and load misses
     - 127 (worst 0.65 ns at wire25633/A) and 64 (row C dout1)
   * - pass 1: repair
     - 40 drivers upsized for slew, 14 buffers added, 363 cells resized;
       the scan_mode path to +0.536 ns by one resize
   * - pass 1: routes
     - global route of every net: 23 congested GCells, 7 of 1,286 nets
       detoured; detailed route 7,447 violations at iteration 0, 0 after
       iteration 13; 12 antenna nets, 0 after one round of 179 diodes
   * - pass 1: after it
     - setup +0.544 ns, hold +0.097 ns, 128 slew and 66 load misses
   * - pass 1: judged
     - not kept (194 misses against 191); the database before it is taken
       back, so pass 2 does not run
   * - detour step
     - 0 nets detoured after the passes
   * - end
     - setup -0.156 ns at ss on the flow's SDC, hold +0.097 ns at ff; 127
       slew and 64 load misses; 0 router markers

The stage judges a pass by its slew and load misses first, and pass 1 added
three; its +0.70 ns on the scan_mode path did not count there, so the end
state kept that path at -0.156 ns.

Sign-off s21a on that state
===========================

`SIGNOFF_RECORD=1 THREADS=2 flow/signoff.sh` at 54e9e04 on the finish
stage above, beside the kit-update ECO: SIGNOFF FAIL in 62 minutes, 27
checks passed, slack failed, electrical open. Every own check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - s21a
   * - recovery at ss, func
     - -0.151 ns, scan_mode to u_regs.basis[149] RESET_B; 9 of 1,019
       endpoints miss: failed
   * - setup at ss, func and shift
     - +0.541 ns (scan_en to u_axil_slave.s_axil_rdata[7] SCE), +3.949 ns
   * - hold at ff, func and shift
     - +0.104 ns, +0.085 ns (removal +0.097 ns)
   * - slew over 0.5 ns
     - 127 pins at ss, worst 0.649 ns at wire25633/A; none at tt or ff
   * - capacitance over the limit
     - 64 (row C dout1), worst 113.2 fF at ss
   * - sign-off clocks check, clock pin slew at tt
     - 133.2 ps (limit 150)
   * - own clock checks at ss: insertion, skew, slew; SRAM capture (ff)
     - 3.500, 0.560, 0.393 ns; +0.040 ns
   * - IR drop VDD, VSS; power
     - 7.72, 7.11 mV; 117.86 mW
   * - cell area; cells at synthesis
     - 637,071 um2; 64,874

Sign-off's functional mode does time scan_mode: it is an input with the
scan ports' budget, and its path through the reset bypass reaches the
register file's reset pins. The flow's SDC sees the same path (-0.156 ns at
route_eco). route_eco's first pass had met it and was given back for three more slew
and load misses. route_eco now keeps a pass that meets a missed setup or
hold check (commit 9b16901), and runs again from route_detail's
database. The kit-update ECO k21a, started on this state beside s21a, was
stopped in its detailed route (111 violations after iteration 15), since
its start database is replaced.

route_eco again, and finish
===========================

`make finish` at 9b16901, 14 threads, in the same build folder: route_eco
from route_detail's database in 87 minutes, finish in 45 s with its GDS
check passed. Pass 1 repeated the first run's figures exactly and was now
kept; pass 2 and the detour step ran after it.

.. list-table::
   :header-rows: 1

   * - step
     - setup at ss, hold at ff
     - slew and load misses
     - route
   * - state0 (route_detail)
     - -0.156 ns, +0.097 ns
     - 127 and 64
     -
   * - pass 1: 40 drivers upsized, 14 buffers added, 363 cells resized; kept
     - +0.544 ns, +0.097 ns
     - 128 and 66
     - 1,286 nets; 0 markers after iteration 13; 12 antenna nets, 179 diodes
   * - pass 2: 21 drivers upsized, 1 buffer added, 83 cells resized; kept
     - +0.555 ns, +0.097 ns
     - 64 and 65
     - 302 nets; 0 markers after iteration 11; 3 antenna nets, 9 diodes
   * - detour step: 1 net; kept
     - +0.561 ns, +0.097 ns
     - 58 and 65
     - 0 markers, 0 antenna nets, no net detoured after it

The figures are the stage's own, on its extraction at sign-off's rules, with
the flow's SDC.

Sign-off s21
============

`SIGNOFF_RECORD=1 THREADS=2 flow/signoff.sh` at aef6034 on that finish
stage, beside the kit-update ECO k21: SIGNOFF FAIL in 61 minutes, 27 checks
passed, clocks failed, electrical open on its pending rows. Every own check
passed. It wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - s21 on f21
     - s21a (first route_eco)
   * - setup at ss, func and shift
     - +0.520 ns (scan_en to s_axil_rdata[7] SCE), +3.958 ns
     - +0.541 ns, +3.949 ns
   * - recovery at ss, func
     - +0.532 ns (scan_mode to u_regs.basis[149] RESET_B)
     - -0.151 ns: failed
   * - hold at ff, func and shift
     - +0.104 ns, +0.085 ns
     - +0.104 ns, +0.085 ns
   * - sign-off clocks check, clock pin slew at tt
     - 181.4 ps at 50 of 6,768 pins, u_ct_addr.rd_first: failed
     - 133.2 ps
   * - slew over 0.5 ns
     - 58 pins at ss (worst 1.570 ns at u_ct_addr.next_acc[3] D), 2 at
       tt, none at ff
     - 127 at ss (worst 0.649 ns), none at tt or ff
   * - capacitance over the limit
     - 65 at ss: row C's 64 dout1 (worst 110.4 fF) and u_ct_addr._3843_/Y
       (67.3 fF against 63.2); 64 at tt and ff
     - 64 (row C), worst 113.2 fF
   * - own clock checks at ss: insertion, skew, slew; SRAM capture (ff)
     - 3.504, 0.578, 0.391 ns; +0.033 ns (bank 5)
     - 3.500, 0.560, 0.393 ns; +0.040 ns
   * - IR drop VDD, VSS; power
     - 7.75, 7.12 mV; 118.11 mW
     - 7.72, 7.11 mV; 117.86 mW
   * - cell area; wire length
     - 639,646 um2; 2,622,210 um
     - 637,071 um2; 2,609,910 um
   * - DRC, LVS, antennas, router markers
     - clean, clean, 0, 0
     - clean, clean, 0, 0

Both new misses come from route_eco's legalization, not from its repair. A
comparison of f21's route_detail and finish databases found 280 cells
moved; the farthest are resized cells in u_ct_addr, which sits in the
crowded west read gap: next_acc[3] (sdfrtp_1 to _2) 194.5 um, which leaves
its nand3_1 driver with 0.07 pF and 1.57 ns of slew, and rd_first (sdfrtp_2
to _4) 89.7 um east, to the far end of its clock leaf,
clk_tree_read_gap_west_110a24510 (26 loads from one buf_16), whose slew at
the moved flop then reads 181.4 ps at tt. The next moves are
row_length[6], [1] and [2] (136, 127 and 116 um), also on that leaf or its
neighbour. The stage's "0 moved" counts only cells that kept their size; a
resized cell that legalization pushed away counts as resized. Its repair
after each legalization (two steps, max displacement 700 by 300 sites)
mends timing but not the clock leaf. Not yet run: a resized cell that
legalization moves more than a few rows goes back to its old size and
place, so that no flop leaves the spot where its clock leaf was built.

Kit-update ECO k21
==================

`make eco` at 9b16901 (eco/eco.sh, 14 threads) on f21's final database,
beside s21: 63 minutes to its finish stage, with its GDS check passed.

.. list-table::
   :header-rows: 1

   * - kit ECO, on its extraction at the kit update's rules
     - k21 on f21
     - k19 on f19
   * - banned cells before; swaps
     - 3,337; 2,856 xor2, 460 xnor2, 21 mux2
     - 3,342; 2,850 xor2, 471 xnor2, 21 mux2
   * - beyond the swaps (round's count)
     - 97 added, 1,052 resized
     - 119 added, 1,019 resized
   * - global route of every net
     - 76 congested GCells, 7 of 10,200 changed nets detoured
     - 146, 5 of 10,152
   * - detailed route
     - 21,169 violations at iteration 0, 0 after iteration 14; 12 antenna
       nets, 0 after one round of 32 diodes
     - 22,343, 0 after 34; 7 antenna nets, 15 diodes
   * - setup at ss before, at the end; hold at ff
     - +0.382, +0.343 ns; +0.099 ns
     - +0.344, +0.211 ns; +0.108 ns
   * - slew and capacitance misses at ss: before, after the swaps, at the end
     - 100 and 65; 2,714 and 65; 746 and 64
     - 190 and 64; 2,804 and 64; 740 and 64
   * - banned cells after
     - 0
     - 0

Sign-off sk21 on k21
====================

`THREADS=6 LEVEL=eco KIT=build/flow/kit_update SIGNOFF_RECORD=1
flow/signoff.sh` at aef6034 on the build folder that holds f21 and k21:
SIGNOFF FAIL in 33 minutes, 28 checks passed, clocks failed, electrical
open. Every own check of the ECO passed. It wrote the satun_wf_eco rows of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure (kit update's RC)
     - sk21 on k21
     - s21 on f21 (the kit's RC before the update)
   * - setup at ss, func and shift
     - +0.323 ns, +3.723 ns
     - +0.520 ns, +3.958 ns
   * - hold at ff, func and shift
     - +0.099 ns, +0.088 ns
     - +0.104 ns, +0.085 ns
   * - sign-off clocks check, clock pin slew at tt
     - 229.9 ps at 50 pins, u_ct_addr.next_acc[3]: failed
     - 181.4 ps at 50 pins: failed
   * - slew over 0.5 ns
     - 746 at ss, 11 at tt, 1 at ff; worst 1.970 ns at u_ct_addr.row_length[6] D
     - 58 at ss, 2 at tt
   * - capacitance over the limit
     - 64 (row C), worst 122.8 fF at ss
     - 65 at ss
   * - own clock checks at ss: insertion, skew, slew; SRAM capture (ff)
     - 3.614, 0.602, 0.433 ns; +0.026 ns
     - 3.504, 0.578, 0.391 ns; +0.033 ns
   * - IR drop VDD, VSS; power
     - 8.04, 7.41 mV; 121.42 mW
     - 7.75, 7.12 mV; 118.11 mW
   * - ECO own checks
     - no banned cell; 1.71% changed beyond the swaps; die area, 6
       macros and 220 pins unchanged
     - n/a
   * - DRC, LVS, antennas, router markers
     - clean, clean, 0, 0
     - clean, clean, 0, 0

The clock and slew misses sit on the same u_ct_addr flops that f21's
route_eco pushed (next_acc[3], row_length[6]); the kit update's 12% on met1
to met3 adds to their stretched nets.
