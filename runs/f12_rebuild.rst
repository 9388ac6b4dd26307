=========================================================
f12 and b6: long nets split, and the kit ECO to its end
=========================================================

Run f12 rebuilds the frozen design from the tree stage at commit 601749e
and later (make, in the clone that built f11: synthesis, placement and scan
stitching are f11's, since their inputs did not change and synthesis
repeats). b6 is the kit-update ECO (eco/eco.sh at commit dbb9c85, 7
threads) on a copy of f11's final database. g12 and g13 are global routes
alone in scratch builds.

Where s12's slew misses come from
=================================

s12's max_slew report at ss names pins on 51 nets. Read against f11's
final database (report_wire_length, the ss SPEF):

===========================  ===========  =====  ======  ==========  ====================
net                          driver       sinks  diodes  HPWL (um)   routed (um)
===========================  ===========  =====  ======  ==========  ====================
u_out_stage._1022_           nand2_8      1      16      486         1,899 (met1 943, met2 956)
net25730 (bank din0[22])     buf_16       1      50      612         1,047 (met1 502, met2 537)
net22625                     clkbuf_16    1      55      506         1,086 (met1 337, met2 474)
net22562                     buf_12       1      22      516         1,423 (met1 669, met2 561)
scan_en_tree_1011aabb24724   clkbuf_16    2      1       778         1,393
rst_core_n_tree_1111bbbb...  clkbuf_16    1      1       730         1,654
u_ct_addr._798_              xor2_2       1      1       124         163
===========================  ===========  =====  ======  ==========  ====================

net25730 carries 0.202 pF and 2,349 ohm in the ss SPEF, about 2.2 ohm per
routed um, where the placement estimate takes met1's 0.89. Its 50 diodes
add 49 fF; the rest is wire. The far-end slew of such a net grows with the
square of its length, so the diodes are a symptom: the antenna rounds add
them because the wire is long on thin metal. The same nets were as long in
f11's route_detail database, before the ECO round. The few short nets
(u_ct_addr) are weak drivers, which the ECO round's upsizing (run e6)
already handles.

g12: the global route at f11's tree stage, three ways
=====================================================

============================================  =============  ==================
global_route                                  ss WNS (est.)  slew/load misses
============================================  =============  ==================
as in the flow                                -1.038         494
-resistance_aware                             -0.986         493
-resistance_aware -critical_nets_percentage   -0.986         493
============================================  =============  ==================

Resistance-aware layer assignment moved none of the long nets, so it was
not taken. repair_design -max_wire_length on the same database added 1,222
buffers on 1,016 nets at 300 um and 476 at 400 um, with the estimated ss
slack unchanged (+0.467 ns). The tree stage now splits every net over
300 um (specification, section "Closure on the routed database").

f12: tree stage and global route
================================

The tree stage inserted 1,630 buffers in 1,367 nets (slew and length) and
ended at +0.467 ns at ss, as f11's. Its first global route overflowed by
one track in 6 horizontal GCells of the east strip (x 1684 to 1732 um,
y 449 to 531 um), among the new buffers' nets and the east column's write
nets. With overflow the route's antenna repair and route_repair's timing
repair are skipped, and the detailed route would have started at -1.074 ns;
it was stopped. Trial g13 on the same database:

==========================================  ========  =============
layer adjustments met1/met2/met3/met4       overflow  ss WNS (est.)
==========================================  ========  =============
0.35/0.3/0.15/0.1, 30 iterations            6         -1.074
0.35/0.3/0.15/0.1, 60 iterations            2         -1.074
0.3/0.3/0.15/0.1                            0         -1.043
0.35/0.3/0.1/0.1                            0         -1.032
==========================================  ========  =============

met3 at 0.1 was taken: it removes the overflow and gives the horizontal
traffic the low-resistance layer. f12's global route then had no overflow,
and route_repair's first round reached +0.113 ns at ss (f11: +0.094).

f12: detailed route, ECO round and sign-off
===========================================

The detailed route (8 threads, 58 minutes) reached 0 markers in its main
passes and 0 antenna nets after two antenna rounds; extracted at sign-off's
rules it had +0.476 ns at ss and +0.073 ns of hold at ff. The first start of
the ECO round stopped at once: the slew upsizing read the timer's report
line for the port s_axil_awvalid as an instance pin. Ports are now read as
ports (commit 38cd034), and the second start ran in 49 minutes:

==========================  ===========  ===========  ===========  ===========
figure                      f11 before   f11 after    f12 before   f12 after
==========================  ===========  ===========  ===========  ===========
setup at ss (ns)            +0.300       +0.479       +0.296       +0.357
hold at ff (ns)             n/a          +0.101       +0.099       +0.106
slew misses at ss           n/a          838          726          160
capacitance misses at ss    n/a          64           66           65
==========================  ===========  ===========  ===========  ===========

Pass 1 upsized 168 of the 175 drivers of nets over the slew limit, added 31
cells and resized 520, and routed 1,724 nets again; pass 2 upsized 28 more.

Sign-off run s13 (make signoff_frozen, SIGNOFF_RECORD=1, runs/signoff.csv
from it) ended SIGNOFF FAIL: 26 checks passed, clocks failed and
electrical was open.

=====================  =============================================================
check                  s13 on f12
=====================  =============================================================
setup                  +0.357 ns at ss (func); hold +0.042 ns
clocks                 fail: 167.2 ps at tt against 150 at 20 of 6,763 register
                       clock pins, all on one buf_16 leaf
                       (clk_tree_centre_strip_1010124226: 20 registers, 147 um
                       between its pins, 503 um routed); f11 passed
electrical             open: 160 slew pins at ss (s12: 838), 60 at tt, 56 at ff, on 34 nets; 65 capacitance
                       pins at ss, 64 at tt and ff (row C's dout1, worst 111.3 fF)
antenna, DRC, LVS      pass: 0 antenna nets, 0 DRC results, LVS clean
IR                     VDD 7.79 mV (0.43%), VSS 7.16 mV (0.40%)
power                  117.44 mW; cell area 637,305 um2
=====================  =============================================================

Own checks on f12: clock insertion 3.346 ns (limit 4.0), clock skew 0.610
ns (0.7), SRAM capture +0.019 ns at ff, and every floorplan, scan, xprop,
mutant proof and latency check pass. Clock slew misses at one pin, 0.539 ns
at ss against 0.5: clk_capture124321/A, the input of bank 1's capture
stage. s12's skew (1.119 ns) and clock slew (0.956 ns) at bank 2's capture
stage are gone.

With the pending list renewed from s13 (signoff/pending), ``signoff run
--only clocks,electrical`` (run s13p) gave both checks OPEN, each on its row.

The three worst slew nets of s13 are detours made after the round's detour
check, at up to nine times their half-perimeter:

=====================  ===========  ===========  ===========  ======  ===========
net                    driver       HPWL (um)    routed (um)  diodes  slew at ss
=====================  ===========  ===========  ===========  ======  ===========
u_out_stage._1315_     clkinv_4     261          2,394        12      2.254 ns
net25804               clkbuf_16    294          2,183        15      1.290 ns
net25587               clkbuf_16    363          2,223        25      1.221 ns
=====================  ===========  ===========  ===========  ======  ===========

Each is about half met1 and half met2. u_out_stage._1315_ left pass 2's
route at 402 um and its antenna round at 2,394 um.

d1: the detour check after the last antenna round
=================================================

Trial d1 ran the ECO round's new last step (commit after 38cd034) on a copy
of f12's routed database: the nets still detoured after the two passes are
routed again on their own, then the antenna rounds as before.

==============================  ===========  ===========
figure                          f12          d1
==============================  ===========  ===========
detoured nets                   4            3
router markers, antenna nets    0, 0         0, 0
setup at ss (ns)                +0.357       +0.357
slew misses at ss               160          148
capacitance misses at ss        65           64
==============================  ===========  ===========

The three nets that stay detoured (net25587, net25800, net25804: 2,100 to
2,400 um routed) have every pin inside the east read gap, between banks 1
and 3 (y 441 to 528 um), at x 1,496 to 1,825 um. There the global route
finds no horizontal room, and it routes them out of the gap and back: it is
the spot where f12's first global route overflowed (f12, above). The gap
holds u_out_stage; the next fix is to give that unit less of the gap or
the gap more height.

Make
====

``make signoff`` had never reached the ECO level: the rule for signoff_eco
named $(ECO)/finish before ECO was defined, so make read /finish and
stopped. The kit-update and ECO folders are now defined at the top of the
Makefile.

b6 and b7: the kit ECO on f11, and why its route does not converge
==================================================================

b6 (eco/eco.sh of commit dbb9c85, 7 threads, on a copy of f11's final
database) repeated b5 up to its route, figure for figure: 3,388 banned
cells swapped, -0.043 ns at ss after the swaps, 131 cells added and 4,480
resized (swaps included), 10,405 nets to route again, 6,677 congested
GCells, and after the rip-up 17,828 nets. Its detailed route then stalled:

=====  ==========
pass   violations
=====  ==========
0      57,090
1      41,981
2      37,692
4      23,082
5      22,112
6      21,530
7      21,129
=====  ==========

The passes took about ten minutes each, and pass 7 still had 11,551 met1
and 4,489 met2 shorts, so b6 was stopped. b7 (commit 02306c1) routed every
net again instead, with the flow's layer adjustments. Its global route had
6,337 congested GCells, 4,976 of them with capacity 0 and usage 1, over the
west SRAM column (x 200 to 700 um, y 200 to 600 um), and its first
detailed pass 68,013 violations; it was stopped and the change reverted.
The same global route on f11's own databases (g14: all wires destroyed)
had 25 congested GCells on route_detail's and 23 on the final one with the
fillers removed, so the cause lies in the ECO's placement:

==================  ==============
moved by            cells (b7)
==================  ==============
under 5 um          556
5 to 20 um          1,770
20 to 50 um         1,515
50 to 100 um        74
100 um or more      119
==================  ==============

xor2_2 and xnor2_2 are 2.76 um (6 sites) wider than the x1 cells, and with
every other cell locked the legalizer finds a gap that wide only far away.
149 of the 193 moves over 50 um start in the west read gap (x 200 to 600
um, y 400 to 600 um), where u_ct_addr and u_in_stage hold most of the
2,883 xor2 cells. The read gap then fills, and its nets cross the SRAMs.

p1: room for the swaps
======================

Trial p1 on f11's final database: fillers removed, 6 sites of padding to
the right of each xor2_1 and xnor2_1 (mux2_2 is as wide as mux2_1), one
legalization as the frozen flow would do it, then the ECO's swaps with
every other cell locked, and a global route of every net:

==================================================  ==========
step                                                result
==================================================  ==========
legalization with the padding                       8,450 cells moved, 7 over 20 um
swaps moved by the ECO's legalization               0 of 3,388
global route, congested GCells                      27 (b7: 6,337)
==================================================  ==========

Every legalization of the frozen design from the tree stage on now keeps
that room (flow/satun_wf/eco_room.tcl). f12 was started before this change;
run f13 rebuilds from the tree stage with it.

f13: the rebuild with room for the swaps (not finished)
=======================================================

f13 is make in a clone at commit ae9f885 (the room for the kit update's
swaps, before the ECO round's detour step), over f12's stages up to scan
stitching. It had not finished when this record was written; its figures
so far:

===============================  ===================  ===================
stage                            f12                  f13
===============================  ===================  ===================
tree stage, ss (estimated)       +0.467               +0.570
global route overflow            0                    0
route_repair, ss (estimated)     +0.113               +0.042
detailed route                   0 markers, 0 nets    0 markers, 0 nets
  over the antenna ratio         (58 min)             (68 min)
extracted after it, ss / ff      +0.476 / +0.073 ns   -0.118 / -0.000 ns
  hold
ECO round pass 1 before, ss      +0.296               -0.658
ECO round pass 1, slew misses    726                  972
ECO round pass 1, nets routed    1,724                9,442 (7,406 added by
                                                      the rip-up around 109
                                                      congested GCells)
===============================  ===================  ===================

The room costs the routed design about 0.6 ns of setup at ss before the
ECO round, and the round's first global route overflowed where f12's did
not. Its first pass's detailed route was down to 14 violations after about
40 minutes. Neither its sign-off nor its kit ECO has run.
