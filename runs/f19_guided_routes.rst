==============================================================
f19, k18 and k19: changed nets routed on a whole-design route
==============================================================

Both ECO rounds, the frozen flow's (route_eco) and the kit update's
(eco/eco.tcl), destroy the wires of the nets that they change and route only
those nets again. Until commit b86fcb4 the global router routed them alone,
on a grid that counts every wire left in place as a full blockage, while the
changed nets' own old wires, which had held their room, were gone. Where the
wires are dense that grid has no free horizontal track at all, and the
changed nets went round:

- k16 (kit ECO on f16): 702 congested GCells, 575 of them with capacity 0, in
  the address generator and the west read gap. u_ct_addr._2241_, 176 um
  between its two pins, came back 2,487 um long; three such nets on the shape
  path carried 0.56 to 0.66 pF, and setup at ss fell to -17.413 ns.
- f18's route_eco pass 1: 89 congested GCells and 36 detoured nets among
  1,265; slew misses at ss went from 309 to 383, and the pass was taken back.

Since b86fcb4, eco_route takes the guides of the nets that it routes again
from a global route of every signal net, with the flow's layer adjustments
(met1 0.35, met2 0.3, met3 and met4 0) and the clock nets' wires kept, as in
the route_global stage. That route needs every other wire gone, so it runs in
an OpenROAD process of its own on a copy of the database; read_guides then
loads the new guides of the changed nets beside the other nets' own, and the
detailed route routes only the changed nets among the wires left.

Trial exp on f18's final database, with the kit update's swaps and no repair
(8,167 changed nets, global route only, 4 threads):

.. list-table::
   :header-rows: 1

   * - global route of the changed nets
     - congested GCells
     - changed nets detoured
   * - alone, on the grid that the wires leave (until b86fcb4)
     - 108
     - 15, all but three in u_ct_addr
   * - every signal net, wires destroyed but the clock nets' (since b86fcb4)
     - 31
     - 0

The detour rule is eco_detoured's: routed length over three times the pins'
half-perimeter (and 5% more a pin) plus 100 um.

f19: f18 with the new ECO round (t23)
=====================================

flow/satun_wf/route_eco.tcl at b86fcb4 on f18's route_detail database, 7
threads, in a scratch build folder whose earlier stages are f18's; then the
finish stage. f19 is f18 up to route_detail and this ECO round after it.

.. list-table::
   :header-rows: 1

   * - ECO round, figures on its own extraction
     - f19 (t23)
     - f18
   * - state0: setup at ss, slew and load misses
     - +0.712 ns, 309 and 64
     - +0.712 ns, 309 and 64
   * - pass 1: global route of the changed nets
     - whole design: 30 congested GCells, 8 of 1,266 nets detoured
     - alone: 89 congested GCells, 36 of 1,265 detoured
   * - pass 1: detailed route
     - 9,711 violations at the first iteration, 0 after 17; 15 antenna nets, 172 diodes in two rounds
     - 8,181, then 0; 28 antenna nets, 216 diodes
   * - pass 1: slew and load misses after it
     - 130 and 64: kept (setup +0.737 ns)
     - 383 and 68: taken back
   * - pass 2
     - 24 drivers upsized, 5 added, 94 resized; 340 nets, 0 markers, 4 diodes; 77 and 64: kept
     - not run
   * - detour step
     - 4 nets, 2 still detoured (pins across an SRAM); 76 and 64: kept
     - 3 nets; 298 and 64: kept
   * - end: setup at ss, hold at ff
     - +0.701 ns, +0.110 ns
     - +0.757 ns, +0.110 ns
   * - run time
     - 128 min (7 threads)
     - 78 min (8 threads)

The slew and load misses here are the timer's against the SDC's 0.5 ns and
Liberty's limits on the round's own extraction; the 64 load misses are row C's
dout1 pins. The first detailed route of a pass starts with more violations
than before, since the changed nets now take the ways that the wires left
crowded. It reached 0 in as many iterations (17), in 34 minutes at 7 threads
against 14 at 8.

Sign-off s19 on f19
===================

`SIGNOFF_RECORD=1 THREADS=7 flow/signoff.sh` at b86fcb4 on f19's build
folder: SIGNOFF OPEN, 28 checks passed, electrical open on its pending row.
It wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - s19 on f19
     - s18 on f18
   * - setup at ss, func and shift
     - +0.699 ns, +4.289 ns
     - +0.760 ns, +4.299 ns
   * - hold, func and shift (ff)
     - +0.110 ns, +0.095 ns
     - +0.110 ns, +0.095 ns
   * - slew over 0.5 ns
     - 76 pins at ss, 2 at tt, 2 at ff; worst 1.059 ns at u_in_stage._552_/B
     - 298 at ss, none at tt or ff; worst 0.629 ns at wire26469/A
   * - capacitance over the limit
     - 64 (row C dout1), worst 107.8 fF at ss
     - 64, worst 113.4 fF
   * - sign-off clocks check, clock pin slew at tt
     - 149.1 ps (limit 150)
     - 146.9 ps
   * - own clock checks at ss: insertion, skew, slew; SRAM capture (ff)
     - 3.532, 0.594, 0.395 ns; +0.019 ns
     - 3.503, 0.600, 0.398 ns; +0.020 ns
   * - IR drop VDD, VSS; power
     - 7.98, 7.44 mV; 118.20 mW
     - 7.97, 7.43 mV; 117.99 mW
   * - cell area
     - 638,881 um2
     - 636,423 um2
   * - DRC, LVS, antennas, router markers
     - clean, clean, 0, 0
     - clean, clean, 0, 0

Every own check passed. The worst slew, and the only misses at tt and ff,
are on net26542: wire26543 (clkbuf_16, at x 390 um) drives two nand2_1 of
the input stage 255 to 277 um east of it and one of the address generator,
all at y 472 to 483 um in the west read gap. The route is 2,298 um long.
The detour step found it among its four nets, but the route of every net
also sends it round (2 of the 4 stayed detoured): the gap is full there on
the whole-design grid as well. f18's detour step, on the grid that the
wires leave, had routed its three nets straight. The other 74 pins at ss
are 0.50 to 0.73 ns: 49 under 0.6 ns, and 7 at 0.73 ns on the address
generator's u_ct_addr._2224_, an inv_2 with six loads (the net that k16's
detours had taken to 0.6 pF). These figures are from an STA session on f19's
final database with s19's SPEF. The round keeps a step on the count of slew and load
misses and setup and hold, not on the worst slew, so the step stood.

Kit ECO k18 on f18
==================

eco/eco.sh at b86fcb4 on f18's final database, 8 threads, in a scratch
folder, beside t23. That script added a repair pass after the route, on the
extraction at the kit update's rules.

.. list-table::
   :header-rows: 1

   * - kit ECO
     - k18 on f18 (guides from every net)
     - k16 on f16 (changed nets alone)
   * - banned cells before; swaps
     - 3,378; 2,877 xor2, 480 xnor2, 21 mux2, none moved
     - 3,376; 2,872, 483, 21, none moved
   * - beyond the swaps
     - 153 added, 1,323 resized
     - 159 added, 1,332 resized
   * - global route
     - every net: 157 congested GCells, 7 of 11,155 changed nets detoured
     - changed nets alone: 702 congested GCells, 47 of 11,264 detoured
   * - detailed route
     - 27,661 violations at the first iteration, 0 after 28 (43 min); 22 antenna nets
     - 27,906, 38 after 64 (52 min); 34 antenna nets
   * - antenna rounds
     - two, each after a buffer round at SRAM inputs (3 buffers): 36 diodes, 0 markers, 0 antenna nets
     - two: 187 diodes, 6 shorts, 0 antenna nets
   * - setup WNS at ss, new RC: before the swaps, after the swaps, after the route
     - +0.351, +0.201, +0.250 ns
     - -0.973, -1.157, -17.413 ns (one-cycle shape paths)
   * - hold WNS at ff after the route
     - +0.110 ns
     - +0.106 ns
   * - slew and capacitance misses at ss, new RC: before, after the route
     - 1,003 and 64; 973 and 64
     - 931 and 64; 1,327 and 78
   * - time to the end of the antenna rounds
     - 79 min (8 threads)
     - 142 min (7 threads, with the shorts)

k18's figures after the route are its state0, measured before the pass on
the extraction at the kit update's rules. The pass then upsized 210 drivers
of the 238 whose nets missed slew, added 43 cells and resized 408, so 1,380
nets were to be routed again. The global route of every net on that
placement had 1,378 congested GCells, most of them with no capacity over the
west SRAMs, where 21 of those nets were sent; on state0's own placement the
same route had 139 (trial exp2). The detailed route left 26 markers after 64
iterations (56 minutes), and the session then stopped on a stray bracket in
the generated script, so k18 wrote no finish stage. The pass is taken out
of eco/eco.tcl (commit 6e653cb): the ECO ends after its antenna rounds, as
k18's state0 did.

Kit ECO k19 on f19
==================

eco/eco.sh at 6e653cb (without the repair pass) on f19's final database, 14
threads (the Makefile's ECO_THREADS), in a scratch folder. It ran to its end
in 93 minutes and wrote the finish stage; its GDS check passed.

.. list-table::
   :header-rows: 1

   * - kit ECO
     - k19 on f19
   * - banned cells before; swaps
     - 3,342; 2,850 xor2, 471 xnor2, 21 mux2, none moved
   * - beyond the swaps (round's count)
     - 119 added, 1,019 resized
   * - global route of every net
     - 146 congested GCells, 5 of 10,152 changed nets detoured
   * - detailed route
     - 22,343 violations at the first iteration, 0 after 34 (68 min; one marker from the 23rd to the 33rd); 7 antenna nets
   * - antenna rounds
     - one: 15 diodes, 0 markers, 0 antenna nets
   * - setup WNS at ss, new RC: before the swaps, after them, at the end
     - +0.344, +0.174, +0.211 ns
   * - hold WNS at ff, new RC: before, at the end
     - +0.109, +0.108 ns
   * - slew and capacitance misses at ss, new RC: before, after the swaps, at the end
     - 190 and 64; 2,804 and 64; 740 and 64
   * - banned cells after
     - 0

The figures are the round's own, on its extraction at the kit update's
rules, with the slew misses counted by the timer against the SDC's 0.5 ns.
The swaps' wider xor2_2 and xnor2_2 load their drivers about twice as much;
repair on placement estimates brought the 2,804 misses down, and the
extraction after the route found 740, against 190 on f19 before the swaps.

Sign-off sk19 on k19
====================

`THREADS=14 LEVEL=eco KIT=build/flow/kit_update flow/signoff.sh` at e5ac40d
(the scripts of 6e653cb) on a build folder whose frozen stages are f19's and
whose ECO folder is k19's, with a provisional pending row for the ECO's
electrical items. SIGNOFF FAIL: 28 checks passed; clocks failed; record
gave an error, since runs/signoff.csv has no row for satun_wf_eco (the run
was made without --record); electrical open.

.. list-table::
   :header-rows: 1

   * - figure (kit update's RC)
     - sk19 on k19
     - s19 on f19 (the kit's RC before the update)
   * - setup at ss, func and shift
     - +0.211 ns, +4.085 ns
     - +0.699 ns, +4.289 ns
   * - hold at ff, func and shift
     - +0.108 ns, +0.098 ns
     - +0.110 ns, +0.095 ns
   * - sign-off clocks check, clock pin slew at tt
     - 159.2 ps at 26 of 6,763 pins, u_ct_addr.rd_stride_wrap[12]: failed
     - 149.1 ps
   * - slew over 0.5 ns
     - 740 pins at ss, 6 at tt, 2 at ff; worst 1.199 ns at u_in_stage._552_/B
     - 76, 2, 2; 1.059 ns
   * - capacitance over the limit
     - 64 (row C dout1), worst 119.7 fF at ss
     - 64, worst 107.8 fF
   * - own clock checks at ss: insertion, skew, slew; SRAM capture (ff)
     - 3.650, 0.611, 0.440 ns; +0.016 ns
     - 3.532, 0.594, 0.395 ns; +0.019 ns
   * - own ECO checks
     - no banned instance in the database or the two netlists; 1.68% of instances changed beyond the swaps; die area, 6 macros and 220 pins unchanged
     - n/a
   * - frozen check (ports, logic, clock tree, pins, pin order, outline)
     - 0 changes
     - n/a
   * - IR drop VDD, VSS; power
     - 8.27, 7.72 mV; 121.5 mW
     - 7.98, 7.44 mV; 118.20 mW
   * - cell area
     - 668,885 um2
     - 638,881 um2
   * - DRC, LVS, antennas, router markers
     - clean, clean, 0, 0
     - clean, clean, 0, 0

The clocks miss is the leaf clk_tree_read_gap_west_011b24317 (26 registers
of u_ct_addr, among them rd_stride_wrap[5] and [12]), whose clock pin slew at
tt was the frozen design's worst (149.1 ps, 0.9 ps under the limit): the ECO
does not touch the clock nets, and the kit update's 12% more capacitance on
met1 to met3 takes all 26 of its pins over 150 ps. The frozen design leaves the leaf
level no room for the kit update here; either its leaf or the ECO's repair
of it is still to do.
