===================================================
f13: clock nets detoured, and the kit ECO with room
===================================================

Run f13 rebuilds the frozen design with room for the kit update's swaps
(runs/f12_rebuild.rst). Its detailed route ended with 0 markers and 0 antenna
nets, but its clock trunk and capture feeds came out detoured. This record
gives that cause, the change to the ECO round that it led to (commit 5da80ca),
f13's second ECO round at that commit, and trial e9p, the kit-update ECO run on
f13's routed database.

Clock nets in f13's routed database
===================================

flow/checks/clock_tree.sh on f13's route_detail database, extracted at tt with
the slew limit set to sign-off's 150 ps, gave 0.872 ns at the pipe gate's clock
pin and 1.082 ns at bank 2's capture stage input. On the same extraction (an
OpenSTA session on the SPEF that the check wrote) no register clock pin was over
150 ps; the three pins over are the clock gates' (pipe gate 0.872 ns, bank 5's
capture gate 0.276 ns, bank 4's 0.154 ns). The routed lengths
(report_net_wire_length on the databases):

.. list-table::
   :header-rows: 1

   * - net
     - between pins (HPWL, um)
     - f12, route detail (um)
     - f12, final (um)
     - f13, route detail (um)
   * - clk_trunk_west24334
     - 844
     - 838
     - 838
     - 2,612
   * - clk_feed_capture024322
     - 786
     - 813
     - 813
     - 1,615
   * - clk_feed_capture224324
     - 770
     - 946
     - 946
     - 2,845
   * - clk_feed_capture324325
     - 1,382
     - 1,378
     - 1,378
     - 3,248
   * - clk_feed_capture424326
     - 631
     - 1,107
     - 1,108
     - 2,948
   * - ``clk_tree_centre_strip_1010124226`` (20 registers)
     - 148
     - 503
     - 503
     - (not detoured)

The detour comes from the global route. The guides that f13's global route
stored in its database (the longer side of each guide box, summed) span 2,933
um for the trunk and 1,898 to 3,671 um for the capture feeds, against 918 um
and 1,083 to 1,780 um in f12's. Clock nets may use met3 and met4 only, and
both global routes needed their extra iterations to remove overflow (f13:
3,808,965 um of wire in all, f12: 3,713,193 um); in f13 those iterations sent
the long clock nets round the read gaps, and the detailed route followed.

f12's one leaf over sign-off's 150 ps at tt (s13: 167.2 ps at
u_regs.basis[84]) is the same fault at leaf level: 20 registers 148 um apart,
503 um routed (185 um of it on met4, 156 um on met2; from f12's final DEF).

The ECO round's detour check took only signal nets, and at three times the
half-perimeter it would not have taken the trunk (2,612 against a threshold
of about 2,760 um). It now also takes clock nets at 1.5 times the
half-perimeter (and 5% more a pin) plus 100 um. On f13's route_detail
database the rule takes the five nets above (43 detoured nets in all with the
signal nets); on f12's final database it takes the leaf and no other clock net.

gc1: clock nets routed first (a trial at the global route)
==========================================================

The ECO round's reroute treats the symptom. Trial gc1 tried the cause on
f13's tree-stage database, in a scratch session with route_global's
settings (room, layer ranges and adjustments): a global route of the 582
clock nets alone (OpenSTA's clock nets, given to the router with
grt::add_net_to_route), a detailed route of those nets alone, then a global
route of the 72,017 other nets on the grid that the clock wires leave.

.. list-table::
   :header-rows: 1

   * - figure
     - f13
     - gc1
   * - trunk guide span (um)
     - 2,933
     - 938
   * - capture feed guide spans (um)
     - 1,898 to 3,671
     - 835 to 1,470
   * - clock nets' detailed route
     - (with the rest)
     - 582 of 582 routed, 0 markers
   * - signal global route, congested GCells
     - 0
     - 13
   * - signal wire (um)
     - 3,808,965 with clocks
     - 3,714,470
   * - setup at ss on the global route
     - -0.689 ns
     - -0.601 ns
   * - hold at ff on the global route
     - -0.113 ns
     - +0.082 ns

All 13 congested GCells lie in the GCell row along the top edge of banks 4
and 5 (y 1421 to 1428 um), one for each of 13 dout1 nets of row C, in
vertical capacity (12 on met2, 1 on met4): the clock wires to row C's
capture registers take met2 tracks where those pins leave the macro.

gc3 repeated gc1's routes (the same figures) and then ran the detailed route
of every net over the clock wires, at 10 threads, without antenna rounds or
timing repair. The extraction and timing below are flow/checks/clock_tree.sh
(func mode, every corner) and an OpenSTA session with the flow's derates on
the SPEF that it wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - f13, route detail
     - gc3
   * - detailed route
     - 0 markers, 68 min at 8 threads (with antenna rounds)
     - 0 markers after 16 iterations, 32 min
   * - clock wire (um)
     - 113,182 (clock nets named clk_*)
     - 102,457 on the 582 clock nets (102,090 before the route of the rest)
   * - trunk / capture feeds (um)
     - 2,612 / 1,615 to 3,248
     - 843 / 762 to 1,372
   * - f12's failing leaf net (um)
     - (f12: 503)
     - 274
   * - setup at ss, extracted
     - -0.118 ns (after route repair)
     - -0.318 ns (no route repair)
   * - hold at ff
     - -0.000 ns
     - +0.103 ns
   * - register clock pins over 150 ps at tt
     - 0
     - 0
   * - own clock slew, worst tree pin
     - 1.082 ns at tt (ss not run)
     - 0.523 ns at ss (bank 3's capture stage input), 0.338 ns at tt
   * - own clock skew / insertion at ss
     - not run
     - 0.675 / 3.468 ns
   * - SRAM capture margin with the common-path credit, worst (bank 5)
     - +0.050 ns at tt (tt only run)
     - +0.056 ns at tt, +0.017 ns at ff

So routing the clock nets first keeps every clock net straight, and the
detailed route of the rest reached 0 markers in 32 minutes, over the 13
GCells that the global route left. What stays open before it goes into the
flow: the antenna rounds and route repair with the clock wires in place,
the 13 GCells at row C's pin edge, the scan shift mode, and bank 3's capture
feed (1,372 um, 0.523 ns at ss), which like bank 1's in f12 needs the tree
stage. gc3 is a scratch session, not a stage of the flow; the flow at this
commit still routes every net in one global route.

What the ECO round's clock reroute does not reach: bank 1's capture feed (clk_feed_capture124323)
is 1,386 um routed over 1,352 um between its pins in f12, so it is not a detour.
Its slew at bank 1's capture stage input (0.539 ns at ss in s13) comes from
the distance between the west branch node and bank 1's capture gate in the
south-east corner, which only the tree stage can change.

f13's ECO round at commit 5da80ca
=================================

make in f13's clone at 5da80ca restarted route_eco; every stage before it was
f13's own. Pass 1 (8 threads):

.. list-table::
   :header-rows: 1

   * - step
     - f13, pass 1
   * - before, ss / ff (extracted)
     - -0.658 / +3.300 ns setup, +0.069 ns hold at ff
   * - slew and capacitance misses before
     - 972 and 73
   * - slew upsizing
     - 197 drivers, 182 upsized
   * - instances changed
     - 43 added, 1 removed, 615 resized, 0 moved
   * - detoured nets before (signal and clock)
     - 59
   * - first global route
     - 2,041 nets, 96 congested GCells, 51 detoured
   * - rip-up around them
     - 9,805 nets added
   * - second global route
     - 11,846 nets
   * - detailed route
     - 16,448 violations at its first pass; 14 from the 43rd iteration on; stopped in the 60th

The pass had not ended after about four hours and fifty minutes, and it was
stopped in its 60th iteration, so f13 has no final database, sign-off run or
kit ECO yet. Its stage folder stays in the build cache of the clone.

e9p: the kit ECO on f13's routed database
=========================================

Trial e9p ran eco/eco.sh (commit 5da80ca, 6 threads, from a snapshot of the
tree) on f13's route_detail database, since f13 had no final database yet.
That database has not been through the ECO round, so its timing before the
ECO is worse than a final database's, and its figures are a trial of the
ECO's mechanics, not the ECO of the frozen design. At the kit update's RC:

.. list-table::
   :header-rows: 1

   * - step
     - e9p
   * - banned cells before
     - 3,389 (2,883 xor2_1, 485 xnor2_1, 21 mux2_1, no mux4_1 or clkdlybuf4s)
   * - before, ss / ff
     - -1.036 / +3.070 ns setup; hold +0.093 / +0.045 ns
   * - slew and capacitance misses before
     - 1,844 and 75
   * - after the swaps, ss setup
     - -1.114 ns (TNS -28.210 ns)
   * - slew misses after the swaps
     - 4,723
   * - repair
     - 1,545 resized, 212 buffers on slew; 80 setup endpoints and 2 hold endpoints repaired; after it no setup or hold miss on its parasitics
   * - cells moved by the ECO's legalization
     - 0
   * - instances changed
     - 218 added, 1 removed, 4,960 resized (3,389 of them swaps)
   * - first global route
     - 11,885 nets, 516 congested GCells, 67 detoured
   * - rip-up around them
     - 11,448 nets added
   * - second global route
     - 23,333 nets, 0 congested GCells, 7 detoured
   * - detailed route
     - 26,405 violations at its first pass; 15 at the 50th; stopped in the 55th

The room holds: with the padding kept from the tree stage, none of the 3,389
swapped cells moved (b6 on f11, without the room, moved 1,708 cells 20 um or
more), and the second global route had no congested GCell (b7: 6,337). By the
round's own count the instances changed beyond the swaps are 218 + 1 + 1,571
= 1,790, 2.6% of the 69,098 instances of f13's routed database (well taps left
out, as the ECO's own change check does; that check needs the ECO's final DEF
and did not run).

e9p's detailed route was stopped in its 55th iteration, so it has no timing after the route, no antenna rounds, fill or views, and the
ECO's own checks did not run on it.

What these runs cost
====================

Both detailed routes converge slowly once they reach a few tens of
violations: their "stubborn tiles" iterations ran 10 to 15 minutes each on
few threads (load average about 4 on 14 threads given). In f13 the ECO
round's first pass ran over four and a half hours without reaching its
antenna rounds, and e9p's route about as long, before both were stopped. The cause is the rip-up: a changed set of 2,000
nets (f13) or 12,000 nets (e9p) whose global route overflows is grown by
about 10,000 nets around the overflow, so the detailed route rebuilds a
third of the design.
