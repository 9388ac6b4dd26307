===============================================
f22: resized cells kept near their place
===============================================

Sign-off s21 of f21 (runs/f21_register_file_spot.rst) failed the clocks check
at tt, 181.4 ps against 150 at one leaf of u_ct_addr, where s21a, on the
state before route_eco's passes, read 133.2 ps. Comparing f21's route_detail
and finish databases, 280 cells had moved. The farthest were cells that the
round's repair had upsized in the crowded west read gap and that its
legalization, with every unchanged neighbour locked, had pushed to the next
free room: u_ct_addr.next_acc[3] 194.5 um (sdfrtp_1 to sdfrtp_2), row_length[6]
136 um, row_length[1] 127 um, row_length[2] 116 um, and rd_first 89.7 um
(sdfrtp_2 to sdfrtp_4) to the far end of its clock leaf. The stage's count of
moved cells had read 0, since it counted a cell that changed size as resized
only. next_acc[3]'s nand3_1 driver then had the worst slew (1.570 ns at ss)
and one of the load misses.

The mend
========

Commit 64199d2: after the round's two repair and legalization steps,
eco_restore_far gives every resized cell that lies over 20 um from its place
its old master, origin and orientation, and legalizes again. Such a cell now
fits where it stood and is locked there as unchanged, so the legalization
moves the new and changed cells around it. The check and the legalization
repeat up to five times. The kit ECO runs the same step, and its swapped cells
keep their new master.

A trial on f22's cts database upsized one step every one of u_ct_addr's 1,378
cells of eight families (sdfrtp, sdfstp, dfrtp, nand2, nand3, nor2, a21oi,
o21ai) and legalized them as the round does: 779 went over 20 um, farthest
169.3 um. The restore gave 1,052 back in five legalizations (779, 187, 65, 20
and 1 a round); the farthest resized cell was then 20.0 um from its place and
check_placement passed.

f22
===

The build folder of f21 was gone, so f22 is make in an empty build folder at
14 threads: `make route kit_update` at commit 22ceb3a, then `make finish` at
commit 64199d2, whose stages up to route_detail have the same inputs. Up to
route_detail every figure repeats f21's.

.. list-table::
   :header-rows: 1

   * - stage
     - f22
     - f21
   * - synthesis
     - 64,880 cells
     - 64,880
   * - place_global, place_repair
     - 865 s, 823 s
     - 1,106 s, not recorded
   * - cts: setup at ss, hold at ff after repair (estimates)
     - +0.461 ns, +0.101 ns
     - +0.461 ns, +0.101 ns
   * - clock tree check (estimates)
     - 72 of 72; clk insertion 3.424 ns, skew 0.539 ns at ss
     - the same
   * - route_global
     - 0 overflow, 3,546,531 um
     - the same
   * - route_detail: violations after iterations 0 to 11
     - 59,112, 36,905, 30,721, 8,258, 1,527, 568, 264, 176, 112, 36, 5, 0
     - the same
   * - route_detail: antenna nets, stage time
     - 236 after the route, then 10, 1 and 0; 3,431 s
     - the same counts; 5,366 s
   * - route_detail: setup at ss, hold at ff (stage's extraction)
     - +0.014 ns, +0.099 ns
     - the same

route_eco and finish
--------------------

route_eco took 37 minutes from route_detail's database and finish 25 s, with
its GDS check passed. Both passes were kept and the detour step found no
detoured net. The figures are the stage's own, on its extraction at
sign-off's rules, with the flow's SDC.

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
   * - pass 1: 40 drivers upsized, 14 buffers added, 298 cells resized; 65
       given back their master and place (farthest push 122.7 um, then
       136.5 and 38.2 um in the next legalizations); kept
     - +0.579 ns, +0.097 ns
     - 82 and 64
     - 1,083 nets; 0 markers after iteration 9; 5 antenna nets, 171 diodes
   * - pass 2: 26 drivers upsized, 2 buffers added, 41 cells resized; 69
       given back (farthest push 144.8 um); kept
     - +0.580 ns, +0.097 ns
     - 65 and 64
     - 155 nets; 0 markers after iteration 6; 0 antenna nets
   * - detour step
     - no net detoured after the passes
     -
     -

Against f21's round (runs/f21_register_file_spot.rst), setup at ss ends
19 ps better and the load misses are row C's 64 alone; 65 slew misses
remain against 58. The cells that the legalization pushed are the same
u_ct_addr flops (row_length[1] to [3] first), and repair upsizes them
again in pass 2, which gives them back again.

Between route_detail's and finish's databases 188 cells moved, every one
resized, the farthest 19.7 um (u_rotator.y[4][14], sdfxtp_1 to sdfxtp_2);
f21 had 280, the farthest 194.5 um (diagnostic script in odb comparing the
two databases' origins).

Sign-off s22
============

`SIGNOFF_RECORD=1 THREADS=3 flow/signoff.sh` at commit 64199d2 on f22's
build folder, beside the kit-update ECO k22: SIGNOFF OPEN in 29 minutes,
28 checks passed, electrical open on its pending rows (the rows of s21,
which matched; signoff/pending then took s22's figures, and `signoff run
--only electrical` with the renewed rows read open). Every own check
passed. It wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - s22 on f22
     - s21 on f21
   * - sign-off clocks check: clock pin slew at tt
     - 136.1 ps (u_ct_addr.g_rd_copy[2].word_copy[1]), passed
     - 181.4 ps at 50 pins of one u_ct_addr leaf, failed
   * - setup at ss
     - +0.544 ns (scan_en to s_axil_rdata[7]'s scan input)
     - +0.520 ns
   * - recovery at ss
     - +0.542 ns (scan_mode to u_regs.basis[149] RESET_B)
     - +0.532 ns
   * - hold
     - +0.085 ns (shift, ff); func +0.097 ns at ff
     - +0.085 ns; +0.104 ns
   * - slew over 0.5 ns
     - 65 pins at ss (worst 0.737 ns at wire25836/A), 1 at tt (0.515 ns), 0 at ff
     - 58 at ss (worst 1.570 ns), 2 at tt
   * - capacitance over the limit
     - row C's 64 dout1 pins at each corner (worst 113.7 fF at ss)
     - the same 64 and u_ct_addr._3843_/Y at ss
   * - own clock tree check at ss: insertion, skew, slew; SRAM capture
     - 3.494 ns, 0.585 ns, 0.393 ns; +0.033 ns (bank 5, ff)
     - 3.504 ns, 0.578 ns, 0.391 ns; +0.033 ns
   * - IR drop VDD, VSS
     - 7.74 mV (0.43%), 7.12 mV (0.40%)
     - 7.75 mV, 7.12 mV
   * - power on the workload
     - 118.01 mW
     - 118.11 mW
   * - cell area, wire length
     - 638,960 um2, 2,615,315 um
     - 639,646 um2, 2,622,210 um
   * - rtl check: compare points on random cycles
     - 319 of 20,937
     - 137 of 21,456

The worst slew is no longer a pushed cell's net: wire25836/A is the far
end of a 713 um span along the north margin, from the buf_12 wire27110 at
the west edge to the buf_6 wire25836, which the flow's repair_design left
and route_eco's repair did not mend.

Kit-update ECO k22
==================

`make eco` at commit 64199d2 (14 threads, the Makefile's ECO_THREADS) on
f22's final database, beside s22: 45 minutes to its finish stage, GDS
check passed. The figures are the ECO's own, on its extraction at the kit
update's rules.

.. list-table::
   :header-rows: 1

   * - figure
     - k22 on f22
     - k21 on f21
   * - banned cells swapped one for one, left after
     - 3,338 (2,857 xor2, 460 xnor2, 21 mux2), 0
     - 3,337, 0
   * - setup at ss before the swaps, at the end
     - +0.395 ns, +0.370 ns
     - +0.382 ns, +0.343 ns
   * - hold at ff at the end
     - +0.099 ns
     - +0.099 ns
   * - beyond the swaps
     - 96 added, 973 resized; 143 resized cells given back their master
       and place (farthest push 82.4 um, u_out_stage.store[4][5])
     - 97 added, 1,052 resized
   * - route
     - 10,139 nets, 0 markers after 15 iterations; one antenna round, 38
       diodes, 0 antenna nets
     - 10,200 nets, 0 markers after 15 iterations; 32 diodes
   * - slew and load misses at the end
     - 910 and 64
     - 746 and 64

ECO sign-off sk22
=================

`THREADS=6 LEVEL=eco KIT=build/flow/kit_update SIGNOFF_RECORD=1
flow/signoff.sh` at commit 97ef0de on k22, beside make handoff_eco: SIGNOFF
OPEN in 23 minutes, 29 checks passed, electrical open on its pending rows
(sk21's, which matched; signoff/pending then took sk22's figures, and
`signoff run --only electrical` with the renewed rows read open). Every own
check, the ECO's included, passed. It wrote the satun_wf_eco rows of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - sk22 on k22
     - sk21 on k21
   * - sign-off clocks check: clock pin slew at tt
     - 141.1 ps (u_ct_addr.mul_base[2]), passed
     - 229.9 ps, failed
   * - setup, recovery at ss
     - +0.326 ns (scan_en to s_axil_rdata[7]'s scan input), +0.326 ns
       (scan_mode to u_regs.basis[149] RESET_B)
     - +0.323 ns
   * - hold
     - +0.088 ns (shift, ff); func +0.106 ns at ff
     - +0.088 ns
   * - slew over 0.5 ns
     - 910 pins at ss, 20 at tt, 6 at ff (worst 1.844 ns at ss at
       u_ct_addr._3875_/A)
     - 746, 11, 1 (worst 1.970 ns)
   * - capacitance over the limit
     - row C's 64 dout1 pins (worst 124.4 fF at ss)
     - the same 64
   * - own ECO checks
     - no banned cell in the database or the two netlists; 1.61% changed
       beyond the swaps; die, 6 macros and 220 pins unchanged
     - the same; 1.71%
   * - own clock tree check at ss: insertion, skew, slew; SRAM capture
     - 3.619 ns, 0.603 ns, 0.432 ns; +0.026 ns
     - 3.614 ns, 0.602 ns, 0.433 ns; +0.026 ns
   * - IR drop VDD, VSS; power
     - 8.03 mV (0.45%), 7.40 mV (0.41%); 121.27 mW
     - 8.04 mV, 7.41 mV; 121.42 mW

The worst slew is net20554, the clkbuf_16 load_slew20554 driving eight
u_ct_addr gates spread over 225 um, which s22 finds under the limit in the
frozen design. The ECO's slew misses, which come from its repair on
placement estimates, the swaps' heavier inputs and the new RC, remain its
open item with row C's load.
