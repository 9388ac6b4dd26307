==============================================================
f11, c3, kx and b3: a repeatable rebuild, enable and reset trees
==============================================================

Run f11 is a rebuild from a clean clone with build/ empty, started at
commit e113d87 and carried to commit d7ac94c by make, which redid only the
stages whose inputs had changed (synthesis, placement and scan stitching
ran once). c1 and c3 are the tree stage alone on a stitched database in a
scratch build, kx the kit-update ECO's global route alone on a saved
legalized database, and b3 the kit-update ECO (eco/eco.sh, 7 threads) on
the frozen design of runs e5 and s10.

Synthesis repeats
=================

Three runs of flow/synth.tcl into three folders gave three netlists with
the same cells and the same log. Checkpoints after each step (write_rtlil)
were equal up to ABC; after ABC the same wires and cells came in another
order, and rename -enumerate numbers cells in that order, so names and the
placement that follows differed from run to run. read_slang -j 1 did not
change that. Sorting the design by name (write_rtlil -sort) before the
numbering and after flattening gave one checksum over three runs, and so a
rebuild now repeats placement. Runs f9 and e5 came before this and cannot
be rebuilt.

Capture registers at their pins before the tree
===============================================

The tree stage (flow/satun_wf/cts.tcl with flow/satun_wf/capture.tcl) now
removes the buffers between each dout1 pin of banks 0 to 3 and its capture
register and puts the register at the pin, in two rows, before it builds
the tree. On f9's stitched database (c1) and on f11's::

    capture registers: 199 buffers removed, 128 of 128 registers put at their
      dout1 pins, farthest 14.4 um from its pin once legal

c1 otherwise matched f9's tree stage (-0.208 ns at ss after repair against
-0.243 ns). The tree then fits the registers where they stand, and the ECO
round no longer moves them.

scan_en and rst_core_n trees
============================

On f11's stitched database the tree stage's repair ended at -1.255 ns at
ss (TNS -380.5 ns). Every failing endpoint was an SCE pin: scan_en passed
20 stages of buf_16 and single-fanout rebuffer cells, 8.5 ns from its port
buffer to the register-bus crossing. Run c3 removed the buffers below the
port (261) and below the reset bypass gate (83) and gave scan_en's 6,770
loads and rst_core_n's 954 bisection trees of buf_16 stages, the same
procedure as the register trees::

    cts: scan_en_tree: 261 buffers removed, 6770 loads on a tree from scan_en
    cts: rst_core_n_tree: 83 buffers removed, 954 loads on a tree from rst_core_n
    repaired     ss_100C_1v60   setup WNS    0.467 ns  TNS      0.000 ns  hold WNS    0.442 ns
    repaired     ff_n40C_1v95   setup WNS    4.107 ns  TNS      0.000 ns  hold WNS    0.097 ns

f11's tree stage at d7ac94c gave the same figures, and the own clock check
on its estimated parasitics passed: insertion 3.274 ns, skew 0.599 ns and
clock slew 0.382 ns at ss, every capture margin positive.

Global route of the kit-update ECO
==================================

b2's global route left 3,562 congested GCells, nearly all at capacity 0
over banks 0 and 2, with nets of the address generator, which sits in the
write channel between rows A and B (2,614 cells in 516 x 76 um). The
router counts every wire left in place; where changed nets are dense among
unchanged ones it finds no room and crosses the SRAMs. On the legalized
database of the same round (kx, one session, the global route alone):

==========================================  ====================  ===========
nets routed again                           congested GCells      detoured
==========================================  ====================  ===========
changed nets only (12,251)                  3,723                 not counted
and every net with a pin in the channel     16                    not counted
  (9,067 more)
and the nets with a pin within 7 um of an   11                    56
  overflowing net's pins (9,007 more)
==========================================  ====================  ===========

A detoured net is routed over twice its half-perimeter (5% more a pin)
plus 50 um. A second global route in the same session stops with
GRT-0228, so the ECO round (eco_route) now stops the session once with the
nets around the overflowing and detoured nets listed, and runs it again.
The same detours explain the electrical misses of the frozen design: on
sign-off's parasitics 954 pins miss the 0.5 ns slew limit at ss, and on
placement estimates, which the round's repair uses, 42. cfg_basis[30] has
55 um between its pins and was routed 590 um long by e5's reroute (133 fF
against 10.5 fF estimated, 1.83 ns of slew). f9's route_detail database
already had 301 nets over three times their half-perimeter plus 100 um,
and e5's 414. The flow's ECO passes now route those again as well.

fc2: row C mirrored, with the enable and reset nets left to the tree
====================================================================

Run fc (session before) mirrored row C (MX and R180) so that its read face
looks into the write channel between rows B and C, with capture fences for
banks 4 and 5 at the channel's top, and stopped twice in global placement
with RSZ-2008 at the reset bypass gate's output. fc2 is the same floorplan
on f11's netlist with the flow of commit d7ac94c, the scan_en and
rst_core_n nets kept dont_touch during global placement (their trees come
from the tree stage), in a scratch build at 7 threads, to the global
route:

- Global placement, its repair and the detailed placement passed; no
  RSZ-2008.
- Tree stage: 307 buffers removed on the dout1 nets, 192 of 192 capture
  registers put at their pins, the farthest 15.0 um from it; +0.519 ns
  at ss and +0.100 ns of hold at ff after repair.
- Global route: 0 congested GCells, -0.606 ns at ss before route repair.
- The antenna repair stopped with DPL-0036: eleven diodes for net21783,
  the write data din0[24] of bank 4, could not be placed. Mirrored, row C
  has its write port (din0, addr0, wmask0 and controls) on its top edge,
  which faces the die margin, where there are no rows: the diode's site
  lies above the die, and the nearest rows are below the macro, over
  270 um away.

Mirroring row C so mends the dout1 load (64 capacitance misses of the
frozen design) but moves the same problem to the write inputs, whose
antennas then have nowhere to take a diode or a buffer. It needs rows
above row C, which the outline has no room for unless row C moves down
into the write channel. This is the fourth attempt at row C's dout1 load
(x2, x3, f8 and fc2); its row stays in signoff/pending.

b3 and b4: the kit-update ECO's route with rip-up
=================================================

b3 is eco/eco.sh of commit 5881224 on the frozen design of run e5 at 7
threads; b4 the same with global-route layer adjustments of 0.1 on met1
and met2 and 0.05 on met3 and met4 in the round (a scratch change). Both
were stopped in their detailed route, to free the cores for f11.

=====================  ==========================  ==========================
                       b3 (no adjustment)          b4 (0.1, 0.1, 0.05, 0.05)
=====================  ==========================  ==========================
first global route     12,251 nets: 3,562          12,251 nets: 5,280
                       congested, 366 detoured     congested, 462 detoured
second                 28,808 nets: 2 congested,   35,809 nets: 371 congested,
                       13 detoured                 122 detoured
third                  not needed                  44,671 nets: 126 congested,
                                                   71 detoured
detailed route         54,226, 36,889, 32,255      not reached
                       violations after its first
                       three passes
=====================  ==========================  ==========================

The adjustments take room that the wires left in place already hold, so
the global route detours more and the rip-up grows; the round keeps no
adjustment. With 28,808 nets routed again the detailed route starts from
as many violations as the flow's own first route (44,881 in f11) and
converges at the same pace, so the kit-update ECO costs about one detailed
route: over an hour at 8 threads. b2's detailed route (no rip-up, 3,562
congested GCells) had come down from 40,992 to about 4,883 in ten passes.

f11 to the detailed route
=========================

::

    cts       repaired  ss  setup WNS  0.467 ns   hold WNS 0.442 ns
    route_global        0 congested GCells
    route_repair  round 1  ss  setup WNS  0.094 ns   hold WNS 0.446 ns (ff 0.109 ns)
    route_detail  0 router markers, antenna nets 84, 19, then 1 over its rounds
    extracted (flow's rules)  ss setup WNS 0.300 ns, ff hold WNS 0.111 ns
    3,885 s at 8 threads

Against f10 (-0.895 ns at the same point, 2 overflowing GCells, no route
repair) the enable and reset trees and the capture registers placed before
the tree left the route repair nothing it could not close.

f11's ECO round and sign-off run s12
====================================

The ECO round (route_eco.tcl of commit eb56cb4, 8 threads) on f11's routed
database; its first start, with the detour check of commit 5881224, was
stopped in pass 1 when that check was found to read no detailed-route
line and to rip up 11,139 nets round 62 long nets that go round the
SRAMs::

    pass 1
    before 1   ss  setup WNS  -0.004 ns   hold WNS 0.416 ns; slew misses 1740, capacitance misses 73
    capture registers: 0 buffers removed, farthest 15.2 um from its dout1 pin
    instances: 61 added, 0 removed, 501 resized, 0 moved
    detoured nets before: 60
    1678 nets to route again (two DRT-1231 restarts added one net each)
    global route: 0 congested GCells, 6 detoured nets
    detailed route: 0 router markers, 30 antenna nets
    antenna buffers at SRAM inputs: 11; antenna round 1: 161 diodes, 0 antenna nets
    pass 2
    before 2   ss  setup WNS   0.477 ns   hold WNS 0.433 ns; slew misses 855, capacitance misses 64
    instances: 11 added, 0 removed, 102 resized; 393 nets to route again
    global route: 0 congested GCells; detailed route: 0 router markers, 3 antenna nets
    antenna round 1: 25 diodes, 0 antenna nets
    after      ss  setup WNS   0.479 ns   hold WNS 0.436 ns; ff hold WNS 0.101 ns
    after      slew misses 838, capacitance misses 64
    runtime 52 min

Sign-off run s12 is flow/signoff.sh with SIGNOFF_RECORD=1 on f11's final
database (make signoff_frozen in the clean clone, flow of commit
eb56cb4). It ended SIGNOFF FAIL: 25 checks passed; antenna and clocks
failed only on their pending rows, under which nothing failed any more;
electrical was open. With the pending list renewed, `signoff run --only
antenna,clocks,electrical` is run s12p below.

==========================  ================================================
figure                      s12
==========================  ================================================
setup, worst                +0.479 ns (ss)
hold, worst                 +0.034 ns
antenna                     0 nets over the ratio
clocks check                passes, 150 ps at tt included
slew over 0.5 ns            838 pins at ss, 75 at tt, 21 at ff, on 80 nets
capacitance over limit      64 dout1 pins of row C (worst 103.6 fF)
DRC, LVS                    clean
IR, power                   pass; 116.85 mW
cell area                   630,088 um2
own clock_insertion         3.968 ns at ss (4.0)
own clock_skew              1.119 ns at ss (0.7): missed
own clock_slew              0.956 ns at ss (0.5): missed
own sram_capture            +0.024 ns (bank 5, ff)
every other own check       passes
==========================  ================================================

Two causes are left, both found in s12's reports:

- 674 of the 838 slew misses are antenna diode pins, on 80 nets in all.
  The worst nets carry 50 to 55 diodes for one real load (net22625 has
  57 pins, 55 of them diodes): each antenna round of the global route, the
  detailed route and the ECO round adds diodes to the same long nets, and
  they come after the last slew repair.
- Bank 2's capture stage stood at (384, 522), below row B, halfway
  between its node and its gate at (361, 952) above row B, because the
  gate now stands at the centroid of registers spread along the whole read
  face. Its 3,051 um of wire round the macro gave 0.956 ns of slew and
  made clk1 of bank 2 the latest pin (3.968 ns, skew 1.119 ns). The tree
  stage of commit after eb56cb4 puts such a stage on the gate's side of
  the macro, by its edge facing the centre strip.

With the pending list renewed (commit 321af75), `signoff run --only
antenna,clocks,electrical` on f11 (run s12p) gave antenna PASS, clocks PASS
(16 of 16) and electrical OPEN (7 of 19 items; the rest under the
electrical row).

c4 is the tree stage of commit 565fbe8 on f11's stitched database. The four
capture stages of rows A and B stand on their gates' side of the macro::

    clk_capture0  (711.6, 19.0)    gate (364.0, 17.5)    clk1 pad (717.8, 28.2)
    clk_capture1  (1304.1, 19.0)   gate (1652.1, 20.6)   clk1 pad (1303.4, 28.2)
    clk_capture2  (713.9, 952.0)   gate (364.0, 953.2)   clk1 pad (717.4, 940.1)
    clk_capture3  (1304.1, 954.7)  gate (1659.0, 956.3)  clk1 pad (1313.5, 951.0)
    repaired     ss  setup WNS 0.467 ns   hold WNS 0.458 ns (ff 0.100 ns)

It has not been routed.

b5: the kit-update ECO on f11
=============================

eco/eco.sh of commit bb6a80a (the round of commit 504fb22; the
kit ECO does not call the slew upsizing) on f11's final database, 7
threads, scratch output::

    banned cells before: 3388
    before     ss  setup WNS  0.006 ns   hold WNS 0.419 ns (ff 0.109 ns)
    before     slew misses 1058, capacitance misses 64
    swapped xor2_1 -> xor2_2: 2883, xnor2_1 -> xnor2_2: 484, mux2_1 -> mux2_2: 21
    swapped    ss  setup WNS -0.043 ns; slew misses 3887
    instances: 131 added, 0 removed, 4480 resized (swaps included), 0 moved
    10405 nets to route again: 6677 congested GCells, 101 detoured nets
    rip-up: 7423 nets around 578 overflowing or detoured nets added
    17828 nets to route again: 0 congested GCells, 11 detoured nets

At the kit update's RC, before repair, f11 keeps +0.006 ns at ss where the
earlier frozen design (e5) had -0.287 ns. Beyond the 3,388 swaps the round
added 131 cells and resized 1,092, 1,223 in all, about 1.7% of the design's
instances by the round's count (the own check eco/checks/changes.tcl has
not run).

b5's detailed route began at 57,090 violations and stood at 41,981 after
its first optimization pass. It was stopped there, before the landing
time, with its extraction, timing after repair and sign-off not run.

e6: the ECO round with the slew upsizing, on f11's routed database
==================================================================

route_eco.tcl of commit 504fb22 (the driver of each net over the slew
limit on extracted parasitics gets the next size with twice the drive,
before repair) on f11's route_detail database, 8 threads, scratch build::

    pass 1: slew on extracted parasitics: 1740 pins over the limit, 202 drivers, 180 upsized
            instances: 60 added, 0 removed, 538 resized; 1744 nets routed again
            antenna rounds: 190 then 16 diodes, 0 antenna nets
    pass 2: before 2  ss setup WNS 0.476 ns; slew misses 869, capacitance misses 64
            slew on extracted parasitics: 869 pins over the limit, 82 drivers, 23 upsized
    after   ss setup WNS 0.134 ns, hold WNS 0.433 ns (ff 0.105 ns)
    after   slew misses 757, capacitance misses 64
    runtime 70 min

Against f11's round (838 slew misses, +0.479 ns) the upsizing took 81
slew pins off and cost 0.345 ns of setup at ss. Pass 2 found the same
number of misses as f11's (869 against 855): the misses that stay are on
the nets that the antenna rounds load with diodes after the repair, whose
drivers are already at their family's largest size. The upsizing is not
the fix for those; taking the extra diodes off, or buffering the nets that
carry them, is the next step. e6 is not the frozen design.
