================================================
f18: rebuild with relayed capture feeds, and k16
================================================

f18 is the frozen design rebuilt by make from synthesis in a clone of commit
965ba94, at 8 threads. It is the first full rebuild since f13 and carries
three changes:

- the two-cycle shape paths of sign-off s17 (commit d0ef3ce), with their
  assertion;
- a relay stage on the capture feeds of banks 1 and 3, and the capture
  branches padded to 0.2 ns short of the register target (commits f449132
  and 088f96f), for the own clock slew miss of s17;
- met3 and met4 without layer adjustment in the global route (commit
  f1f5d3a, trial t22b).

Synthesis wrote a netlist byte for byte equal to f16's: it reads the RTL
without assertions.

Clock tree
==========

The first tree with the relays (trial t20, f18's first start) gave the
capture stages 0.383 ns of slew at ss on placement estimates, but 0.770 ns
of clk skew against the 0.7 ns limit: the relays made banks 1 and 3's capture
branches, and the clk1 pins that follow them, one stage later (clk1 of bank
3 at 3.433 ns), while banks 0, 2 and 4's capture registers stayed at the
0.4 ns lead (2.664 ns). With the lead at 0.2 ns those three branches took a
pad each:

.. list-table::
   :header-rows: 1

   * - clk tree at ss
     - f18 (estimates)
     - t20 (estimates)
     - f16 (estimates)
   * - insertion
     - 3.433 ns
     - 3.433 ns
     - 3.406 ns
   * - skew
     - 0.598 ns
     - 0.770 ns
     - 0.625 ns
   * - slew
     - 0.382 ns
     - 0.383 ns
     - 0.475 ns
   * - least SRAM capture margin (ff)
     - +0.023 ns
     - +0.023 ns
     - +0.026 ns

Extracted after the clock route, with only the clock nets and row C's read
data routed, f18's worst clock pin slew at ss is 0.269 ns at bank 5's
capture stage, against 0.288 ns at bank 3's in f16 measured the same way
(0.514 ns once f16 was routed). Only bank 5's capture net keeps the double
spacing now, since no other clock net has pins 1,000 um apart.

Global route
============

With 0.1 on met3 and met4, f18's global route kept one overflowing GCell on
met4 at bank 0's csb0 pin, at the west edge, where the macro leaves one
track. The second net there was net21165 of the address generator, 143 um
between its pins in the west read gap, which the router sent round the
die's southwest corner because the gap was full on every layer. With any
overflow left, route_repair skips its repair (setup -0.453 ns at ss on
estimates). 100 extra iterations left the same GCell (trial t21), as did
met4 alone at 0 (t22a, one GCell on met3). met3 and met4 at 0 (t22b) routed
with no overflow and 2.5% less wire (3,607,589 um against 3,699,759).

.. list-table::
   :header-rows: 1

   * - stage
     - f18
     - f16
   * - cts, setup WNS at ss after repair (estimates)
     - +0.600 ns
     - +0.570 ns
   * - route_global, overflow
     - 0 GCells
     - 0 GCells
   * - route_repair, setup WNS at ss (global route estimates)
     - +0.561 ns, 45 slew misses
     - +0.530 ns, 73

Kit ECO k16 on f16
==================

eco/eco.sh on f16's final database at 7 threads in a scratch folder, with
the scripts of 199fdc0 (the SDC before the two-cycle paths), beside s17 and
f18. It ran to its end in 142 minutes and stopped there on its router
markers, so it wrote no finish stage.

.. list-table::
   :header-rows: 1

   * - kit ECO
     - k16 on f16 (no rip-up)
     - k15n on f15 (no rip-up)
   * - banned cells before, after
     - 3,376, 0
     - 3,354, not reached
   * - swaps
     - 2,872 xor2, 483 xnor2, 21 mux2; none moved
     - 2,855, 478, 21; none moved
   * - beyond the swaps
     - 159 added, 1,332 resized
     - 133 added, 1,035 resized
   * - global route
     - 702 congested GCells, 47 detoured nets; 11,264 nets routed again
     - 1,464 congested GCells, 37 detoured nets; 10,308
   * - detailed route
     - 38 markers and 34 antenna nets after 64 iterations (52 min)
     - 119 after 38 iterations (107 min), stopped
   * - antenna rounds
     - round 1: 181 diodes, 9 markers, 2 antenna nets; a buffer at one SRAM input; round 2: 6 diodes, 6 markers (shorts), 0 antenna nets
     - n/a
   * - setup WNS at ss, new RC, before the swaps and at the end
     - -0.973 ns and -17.413 ns
     - -4.769 ns before the swaps
   * - slew and capacitance misses at the end (ss)
     - 1,327 and 78
     - n/a

The route converged about twice as fast as k15n's, but the global route's
702 congested GCells left detours that the detailed route kept. The end's
worst path is the shape multiply (u_regs.cfg_pulses[1] to
u_ct_addr.group_last_addr[11]), through a net of the address generator
that came back with 0.607 pF and a 9.8 ns slew at the next gate; with two
cycles it would still miss by about 4 ns. Part of the address generator
stands in the west read gap, which f18's frozen route also found full
(net21165 above).
Detour repair in the ECO's own round, and the ECO on f18, are still to do.

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - route_detail
     - f18
     - f16
   * - antenna nets after each round
     - 296, 17, 4, 1; 0 markers
     - 275, 26, 0; 0 markers
   * - setup WNS at ss on the stage's own extraction
     - +0.945 ns
     - -0.320 ns (one-cycle shape paths)
   * - time
     - 125 min
     - 103 min

The one antenna net left after the stage's three rounds went to the ECO
round, whose own antenna rounds follow each of its steps. The route
stages' own clock check on route_detail's database (extracted, every
corner and mode) passed all 72 checks: clock slew 0.398 ns at ss, skew
0.604 ns, insertion 3.507 ns, least SRAM capture margin +0.021 ns at ff.

ECO round and finish
====================

.. list-table::
   :header-rows: 1

   * - route_eco (sign-off's rules)
     - f18
     - f16
   * - start: setup at ss, slew and load misses
     - +0.712 ns; 309 and 64
     - -0.530 ns; 315 and 64
   * - pass 1
     - +0.702 ns; 451 misses with 206 diodes: not kept
     - -0.459 ns; 553: not kept
   * - detour step (3 nets, then 151, 7 and 1 diodes)
     - +0.757 ns; 362 misses, 0 markers, 0 antenna nets: kept
     - -0.542 ns; 381: not kept
   * - end: setup and hold at ss and ff, misses at ss
     - +0.757 ns, +0.110 ns; 298 slew and 64 capacitance
     - -0.530 ns, +0.104 ns; 315 and 64
   * - time
     - 78 min
     - 45 min

The detour step is kept: its 362 slew and load misses are fewer than the
373 of the start, and it took the last antenna net away (u_reconstructor.g_basis[1].low_re[8]
at an fa_1's B pin, which needed a diode in its third round). The finish
stage wrote the GDS with its vias, labels and cells found (gds check PASS).

Sign-off s18
============

`SIGNOFF_RECORD=1 THREADS=14 flow/signoff.sh` at commit d128132 on f18's
build folder. It wrote runs/signoff.csv. SIGNOFF OPEN: 28 checks pass and
electrical is open on its pending row, whose wording was renewed to s18's
figures after the run. Every own check passes.

.. list-table::
   :header-rows: 1

   * - check
     - s18 on f18
     - s17 on f16
   * - setup at ss (func, shift)
     - +0.760 ns, +4.299 ns
     - +0.547 ns, +3.679 ns
   * - hold
     - +0.095 ns (shift, ff); func +0.110 ns at ff
     - +0.057 ns; +0.104 ns
   * - clock pin slew at tt (sign-off's 150 ps)
     - 146.9 ps
     - 135.9 ps
   * - own clock slew, skew, insertion at ss
     - 0.398 ns, 0.600 ns, 3.503 ns: met
     - 0.592 ns (missed), 0.629 ns, 3.406 ns
   * - least SRAM capture margin
     - +0.020 ns (bank 4, ff)
     - +0.012 ns (bank 5, ff)
   * - slew misses
     - 298 at ss (worst 0.629 ns at wire26469/A), none at tt or ff
     - 315 at ss (worst 1.554 ns), 15 at tt, 12 at ff
   * - capacitance misses
     - 64, row C dout1 (worst 113.4 fF at ss)
     - 64 (116.2 fF)
   * - IR drop
     - VDD 7.97 mV (0.44%), VSS 7.43 mV (0.41%)
     - 7.81 and 7.18 mV
   * - power
     - 117.99 mW
     - 117.67 mW
   * - cell area, wire
     - 636,423 um2, 2,639,640 um
     - 635,235 um2, 2,663,850 um

The clock pin slew at tt has 3.1 ps left under sign-off's 150 ps. The
hand-off views of f18 read back in full; their timing models give clk's
mean arrival from the pin as 2.839 ns at ss, and the pin table is the same
as f16's.
