=====================================
f14: clock nets routed first
=====================================

Run f14 rebuilds the frozen design from f13's tree stage (same inputs up to
that stage, so make kept it) with the clock nets routed before every other
net (commit 509d7d3 and after; the specification, section Closure on the
routed database). This record gives the route stages of f14, the trials that
set them (gc4, e14u) and the ECO round's rip-up limit.

Route stages
============

make in a clone, at 8 routing threads. Each stage ran the script that commit
f1e608a holds: route_clock and route_global as committed in 509d7d3,
route_repair in fa246bd, route_detail unchanged since f13, route_eco in
38bd744. The stages up to the tree stage are f13's, whose inputs are those of
f1e608a, so make at f1e608a rebuilds f14.

.. list-table::
   :header-rows: 1

   * - stage
     - what it did
     - result
   * - route_clock
     - 582 clock nets and row C's 64 dout1 nets routed alone, globally and
       in detail; double spacing on met3 and met4 for the four clock nets of
       1,000 um or more between pins
     - 0 markers, every net routed, 263 s
   * - route_global
     - the other 71,953 nets on what those wires leave
     - 0 congested GCells; -0.606 ns at ss, hold +0.081 ns at ff
       (estimates, no diodes)
   * - route_repair
     - two rounds, 7,387 cells on the routed nets locked around legalization
     - +0.106 ns at ss, hold +0.102 ns at ff; no routed net lost its wire
       to the repair
   * - route_detail
     - detailed route and three antenna rounds
     - 0 markers after 13 iterations; antenna nets 274, 24, 2, 0;
       extracted +0.098 ns at ss, hold +0.108 ns at ff; 97 min

f13's stages, for comparison: its global route had 0 congested GCells with
the clock nets among the rest, -1.117 ns at ss after the diodes, and its
detailed route ended at -0.118 ns extracted, with the trunk at 2,612 um.

Clock nets
==========

The clock wires that route_clock laid stayed through the detailed route.
Routed lengths from route_clock (report_net_wire_length):

.. list-table::
   :header-rows: 1

   * - net
     - f14 (um)
     - f13, route detail (um)
   * - clk_trunk_west24334
     - 835
     - 2,612
   * - clk_feed_capture124323
     - 1,344
     - (straight in f13 too)
   * - clk_feed_capture324325
     - 1,372
     - (straight in f13 too)
   * - clk_tree_centre_strip_1010124226 (f12's failing leaf)
     - 261
     - 503 in f12

The own clock tree check (flow/checks/clock_tree.sh, extracted, without the
common-path credit on the capture rule) on f14's route_detail database:

.. list-table::
   :header-rows: 1

   * - item
     - ss
     - tt
     - ff
     - limit
   * - insertion (clk)
     - 3.374 ns
     - 1.920 ns
     - 1.265 ns
     - 4.0 ns
   * - skew (clk)
     - 0.598 ns
     - 0.338 ns
     - 0.229 ns
     - 0.7 ns
   * - clock slew, worst pin
     - 0.470 ns (a diode)
     - 0.307 ns
     - 0.222 ns
     - 0.5 ns
   * - SRAM capture, least margin with the common-path credit
     - +0.175 ns
     - +0.053 ns
     - +0.017 ns
     - 0

Bank 3's capture stage input, 0.523 ns at ss in trial gc3, is now under the
limit with the double spacing on its feed.

The leaf clk_tree_centre_strip_1010124226 measures 440 um in f14's final
database (report_wire_length -detailed_route: met1 58, met2 167, met3 120,
met4 95 um), not the 261 um it had after route_clock; which later stage
routed it again was not traced (runs/f15_global_repair.rst, Leaf load).

Trials
======

gc4 (scratch, f13's tree stage): the clock nets and row C's dout1 nets first,
then the rest. 0 markers on the first route, 0 congested GCells on the second
(gc3 had 13, all at row C's dout1 pins). Its antenna repair in the same session
stopped with signal 11 after inserting 928 diodes; f14's first start stopped the
same way in route_global (466 violations found), in
grt::GlobalRouter::addDirtyNet under repair_antennas. The global route's
antenna repair is now left to the detailed route's rounds.

f14's first start also gave the double spacing to all 26 clock nets of 400 um or
more; its global route overflowed 2 GCells by one track, one of them in the
west read gap where the six capture feeds, the trunk and the west branch leave
the west branch node. With four nets spaced there was none.

Its route_repair, without locking, legalized cells on 560 of the 646 routed
nets and so destroyed their wires; it was stopped in the detailed route.

e14u (scratch): the ECO round on trial gc3's routed database with the rip-up
limit at 200. Its first global route had 16 congested GCells (east read gap,
x 1532 to 1739 um, y 435 to 531 um) and 49 detoured nets, and without a rip-up
its detailed route reached 0 violations in its 7th iteration (session of 18
min). With the rip-up (e14t, the same database at the old limit of 20), 6,775
nets were added; e14t was stopped there. f13's round and trial e9p had stood at
14 and 7 violations after 43 and 54 iterations with their rip-ups, in
stubborn-tile iterations of up to 74 minutes. The limit is now 1,000. e14u then
stopped in its first antenna round on the placement check (DPL-0011 at 11 of 426
diodes, inside the kit update's room), which the ECO round now legalizes.

ECO round
=========

route_eco at commit 62d9f80 (the earlier starts at 90ca154 and ea83564 stopped
in pass 1's antenna round on DRT-1231 at u_ct_addr._4780_/A, four attempts each;
a trial on the pass-1 database went on once the wire of that pin's net,
net22377, was destroyed, which the round now does on a retry). 69 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - f14
   * - pass 1, before (ss, sign-off's extraction rules)
     - -0.096 ns; 631 slew and 67 capacitance misses
   * - pass 1, repair
     - 183 drivers upsized; 37 added, 583 resized, 0 moved
   * - pass 1, route
     - 1,932 nets; 28 congested GCells, 50 detoured nets, no rip-up;
       0 markers after 9 iterations; 44 antenna nets, then 220 diodes and 0
   * - pass 2, before
     - -10.910 ns; 456 slew and 68 capacitance misses
   * - pass 2, route
     - 606 nets; 123 congested GCells, 51 detoured; 0 markers; 5 antenna nets,
       then 15 diodes and 0
   * - detour step
     - 23 detoured nets and one more routed again: 6 congested GCells, 19 still
       detoured after the detailed route; one antenna net, one diode
   * - after
     - -19.173 ns at ss (TNS -45.892 ns), hold +0.105 ns at ff; 282 slew and
       70 capacitance misses; 0 markers

The setup miss is the round's own reroute. The nets that it routes again in the
read gaps come back detoured: after the detour step, 19 of the 24 nets that it
routed once more were 1,959 to 2,594 um long (u_ct_addr._760_, _757_ and _1691_,
u_out_stage._1071_ and _1197_, and repair buffers' nets there), because the
global router routes them on what the wires left in place leave, and in the
gaps that is a way round the SRAMs. The worst path at ss runs through three of
them, each about 0.5 pF driven by an x1 or x2 cell (u_ct_addr._2630_ at 8.9 ns
of slew). Pass 2 began at -10.910 ns from the same kind of detour, left by pass 1's
antenna round. f12's round, without the room for the kit update and with the
clock nets among the rest, had no congested GCell in pass 1 and ended at
+0.357 ns. The rip-up that f13's round used for this spent hours in the
detailed router's stubborn-tile iterations, and without it these nets stay
long; neither gives a closed frozen design in one round.

Sign-off run s14
================

make signoff_frozen with SIGNOFF_RECORD=1 in the clone at 62d9f80 (runs/signoff.csv
is this run's). The clone does not sit beside the specification's locked limits,
so the command compared no lock in this run. SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - check
     - s14 (f14)
     - s13 (f12)
   * - slack
     - FAIL: setup -19.173 ns at ss and -3.700 ns at tt (func), 5 and 2
       endpoints, all in u_ct_addr; ff +3.095 ns; shift +3.619 ns at ss;
       hold +0.040 ns (shift, ff), func +0.105 ns at ff
     - PASS: +0.357 ns at ss, hold +0.042 ns
   * - clocks
     - OPEN: 153.97 ps at tt at the 20 registers of one leaf
     - FAIL: 167.2 ps at the same 20 registers
   * - electrical
     - OPEN: slew 282 pins at ss (worst 9.024 ns), capacitance 70 (64 at
       row C's dout1 pins)
     - OPEN: slew 160 at ss, capacitance 65
   * - antenna, routing, DRC, LVS
     - PASS
     - PASS
   * - IR
     - VDD 7.84 mV (0.44%), VSS 7.22 mV (0.40%)
     - VDD 7.79 mV, VSS 7.16 mV
   * - power
     - 117.96 mW
     - 117.44 mW
   * - own clock checks
     - all pass: insertion 3.414 ns, skew 0.596 ns, slew 0.485 ns, SRAM
       capture +0.016 ns (bank 5, ff)
     - clock slew FAIL (0.539 ns); insertion 3.346 ns, skew 0.610 ns,
       capture +0.019 ns
   * - every other own check
     - PASS
     - PASS

With the clock nets routed first, the own clock slew miss is gone and the one
leaf over 150 ps at tt is 13 ps nearer; that leaf's net is now straight, so what
is left there is its load. The setup miss is the ECO round's (above). The pending
list was renewed after s14: the own clock_slew row went, and the clocks and
electrical rows carry s14's figures. Run s14p (signoff run --only
clocks,electrical on f14 with that list) gave both OPEN on their rows.

Kit ECO on f14 (run k14)
========================

make eco in the same clone (eco/eco.sh at 62d9f80, 8 threads), beside s14.
Stopped in its detailed route.

.. list-table::
   :header-rows: 1

   * - step
     - k14
   * - banned cells before
     - 3,357
   * - at the new RC, before the swaps
     - -21.541 ns at ss (f14's detours), hold +0.107 ns at ff; 417 slew and
       70 capacitance misses
   * - swaps, one for one
     - 2,855 xor2_1, 481 xnor2_1 and 21 mux2_1 to their x2 cells; none moved
   * - after the swaps
     - -21.120 ns at ss; 3,241 slew misses
   * - repair
     - 133 added, 4,455 resized with the swaps (1,098 beyond them), 0 moved
   * - first global route
     - 10,392 nets; 1,669 congested GCells, 42 detoured nets
   * - rip-up (over the limit of 1,000)
     - 9,305 nets added; second global route of 19,697 nets: 3 congested
       GCells, 37 detoured
   * - detailed route
     - 43,895, 29,325, 25,096, 14,512, 9,943 and 8,313 violations after
       iterations 0 to 5, about 6 minutes each; stopped in the 7th, 50
       minutes in

Neither the ECO's timing after repair and route, its banned-cell count after,
its own checks nor its sign-off were measured.

Kit ECO k14b
============

eco/eco.sh on f14's final database at 6 threads in the clone at 62d9f80 (the
same scripts as k14, whose detailed route was stopped at 8,313 violations after
its 6th iteration), run beside f15. Its swaps, repair and
global routes repeated k14's (3,357 swaps, none moved; 133 added and 1,098
resized beyond them; 1,669 congested GCells, 9,305 nets added, then 3 congested
GCells and 19,697 nets routed again). Its detailed route on those nets:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 40,196
   * - 4
     - 9,943
   * - 9
     - 4,134
   * - 14
     - 1,285
   * - 19
     - 729
   * - 29
     - 382
   * - 39
     - 312
   * - 48
     - 87
   * - 50 (guides tiles)
     - 65

Iterations 0 to 50 took about 4 hours 10 minutes (09:13 to 13:20); from the
50th the router was in its guides-tiles iterations of about 25 minutes each.
The rerouting of 19,697 of about 75,000 nets among the wires left in place
converges, but far more slowly than the frozen design's detailed route of all
nets (0 markers after 13 iterations in f14).
