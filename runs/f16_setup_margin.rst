=======================================
f16: setup margin and a round that keeps
=======================================

f16 is the frozen design rebuilt by make at commit 6b7e6c9 in a clone, from
route_repair on, over f15's stages up to the global route (f14's tree, clock
route and global route). It brings the two changes that f15's record and
trials t16 and t18 justify: route_repair repairs setup to 0.6 ns on the global
route's estimates, and the ECO round keeps a pass or its detour step only if
no router marker is left, setup and hold are met or no worse, and slew and
load misses do not grow. The route stages ran at 8 threads.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - f16
     - f15
   * - route_repair, setup WNS at ss on the global route's estimates
     - +0.530 ns (73 slew misses), 150 s
     - +0.057 ns (50)
   * - route_detail, antenna nets after each round
     - 275, 26, 0; 0 markers; 103 min
     - 282, 28, 3, 0; 0 markers
   * - route_detail, setup WNS at ss on the stage's own extraction
     - -0.320 ns, one endpoint
     - -0.384 ns
   * - ECO round, start (sign-off's rules)
     - -0.530 ns; 315 slew and 64 load misses
     - -0.573 ns; 284 and 64
   * - ECO round, pass 1
     - -0.459 ns; 485 slew and 68 load misses: not kept
     - -8.608 ns; 403 and 68 (kept, no rule then)
   * - ECO round, detour step
     - -0.542 ns; 381 misses: not kept
     - n/a
   * - ECO round, end (45 min)
     - the detailed route's database, -0.530 ns
     - -4.096 ns; 237 and 68

The 0.6 ns margin bought only 0.06 ns after the detailed route, on the same
endpoint: u_ct_addr.group_last_addr[11] from u_regs.cfg_pulses[2]. That
register takes cfg_pulses times twice cfg_gates, less one, in one cycle
(rtl/wf_ct_addr.sv, the shape registers): a 5 x 7 bit multiply and a
subtraction, 19 cells of half and full adders deep, about 12 ns at ss. The
global route's estimates see it 0.6 ns faster than the extraction does, and
resizing alone does not close it. The shape registers change only when the
register bus writes them, so a second register stage or a two-cycle path
with a proof would close it; neither is in this design yet.

Pass 1 of the round upsized 60 drivers, added 17 cells and resized 403, and
routed 1,402 nets again (85 congested GCells and 44 detoured nets in its
global route). It gained 0.07 ns of setup and lost on slew: 485 misses
against 315, so it was taken back, and so was the detour step.

An earlier make in the working checkout, whose route_eco.tcl already had
5af8670's wording for the round's keep lines while f16's make had stamped
the stage with 6b7e6c9's at its start, began the stage again and deleted its
database and summary before it was stopped. Since the round had kept no
step, its database was a copy of the detailed route's; it was put back as
such, and the finish stage, run again on it, wrote the same DEF and netlist
(checksums compared; the GDS carries its write time). The figures above
come from the round's session logs and its figures files.

Sign-off s16
============

`SIGNOFF_RECORD=1 make signoff_frozen` at 0402d4b on f16's build folder
(the stages' inputs are those of 5af8670). The first run ended SIGNOFF FAIL
with slack failed and clocks failed only because its pending row had
nothing left to cover: the clock pin slew at tt had gone to 135.9 ps. The
run again with that row removed from signoff/pending, as the commit that
carries this record has it, is s16: 27 checks pass, slack fails and
electrical is open. The electrical row's wording was renewed to s16's
figures after the run.

.. list-table::
   :header-rows: 1

   * - s16 on f16
     - figure
     - s15 on f15
   * - setup, func, ss
     - -0.530 ns on 2 of 20,617 endpoints (TNS -0.596 ns)
     - -4.096 ns on 6
   * - recovery, func, ss
     - +1.053 ns
     - -0.095 ns
   * - hold
     - +0.057 ns (shift, ff); func +0.104 ns at ff
     - +0.051 ns
   * - clock pin slew at tt (sign-off's 150 ps)
     - 135.9 ps: met
     - 154.82 ps
   * - slew misses at ss
     - 315, worst 1.554 ns at scan_en_tree_0000bbb24480/A; 15 at tt, 12 at ff
     - 237, worst 3.665 ns
   * - capacitance misses at ss
     - 64, all row C dout1 (worst 116.2 fF)
     - 68
   * - own clock slew at ss
     - 0.592 ns at clk_capture124321/A, 0.514 ns at bank 3's: missed
     - 0.562 ns
   * - IR drop
     - VDD 7.81 mV (0.43%), VSS 7.18 mV (0.40%)
     - 7.84 and 7.22 mV
   * - power
     - 117.67 mW
     - 117.94 mW

The sign-off clocks miss of f14 and f15 came from the ECO round, not from the
tree. The leaf clk_tree_centre_strip_1010124226 had 265 um of wire over 20
sdfrtp_1 after f15's detailed route, and 442 um with four sdfrtp_4 and two
sdfrtp_2 among its registers in f15's final database, because the round
upsized them and routed the leaf again. In f16, where the round kept
nothing, the leaf has 270 um over 20 sdfrtp_1, and no register clock pin
sees more than 135.9 ps at tt. The three attempts on the leaf (f12, f14,
f15a/b) worked on the tree and the clock route, which were not the cause.

The own clock slew miss comes from the detailed route's antenna rounds: they
gave bank 1's capture feed, clk_feed_capture124323, a diode and routed it
again with 590 um on met1 and 458 um on met2, where the clock route had laid
it on met3 and met4 (1,344 um, 4 um on met2); f14's had 79 um on met1. The
clock nets' antenna diodes belong in the clock route stage, before the other
nets are routed, so that no later round routes a clock net again.

Kit ECO k15n on f15
===================

eco/eco.sh on f15's final database at 7 threads in a scratch folder, with the
scripts of 2929746 and the round's rip-up turned off, beside f16. f15 was the
frozen design at hand when it started; the ECO of the frozen design that
closure signs off has still to run.

.. list-table::
   :header-rows: 1

   * - kit ECO
     - k15n on f15 (no rip-up)
     - k14b on f14 (rip-up)
   * - banned cells before
     - 3,354
     - 3,357
   * - swaps
     - 2,855 xor2, 478 xnor2, 21 mux2; none moved
     - 2,855, 481, 21; none moved
   * - setup WNS at ss, new RC, before and after the swaps
     - -4.769 and -3.859 ns
     - -21.541 and -21.120 ns
   * - slew misses after the swaps
     - 3,043
     - 3,241
   * - beyond the swaps
     - 133 added, 1,035 resized
     - 133 added, 1,098 resized
   * - global route
     - 1,464 congested GCells, 37 detoured nets; 10,308 nets routed again
     - 1,669; 9,305 nets added, 19,697 routed again
   * - detailed route, violations after iterations 0, 4, 9, 14, 16
     - 27,380; 3,089; 1,963; 911; 828
     - 43,895; 9,943; 4,134; 1,285; 1,006
   * - time to the 17th iteration
     - 52 min
     - 102 min

Without the rip-up the route has half the nets and reaches each count in
about half the iterations and half the time, so eco/eco.tcl now turns the
rip-up off for the kit ECO (commit 0402d4b); the flow's own ECO round keeps
it above 1,000 congested GCells, which it has not reached since f13. k15n
stood at 549 violations after 21 iterations (66 minutes) and at 119 after
38 (107 minutes; k14b: 310 after 41 in 170 minutes) when this record
was written; it is not converged, and the ECO's figures after its route,
its sign-off and its own checks are still not measured.
