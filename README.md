# Satun-WF

Satun-WF is the clutter wall filter of a color-flow ultrasound chip, placed between the receive beamformer and the
velocity estimator. It turns beamformed samples into ensembles in a corner-turn buffer of six SRAMs, mixes each
ensemble down by its tissue phase and removes the clutter with an adaptive polynomial regression, at one complex
sample per cycle of its 75 MHz clock on sky130hd. It is built with NUM_BASIS = 2, so the regression order is 0 or 1.

![Routed layout, frozen design of run f19](runs/routed_layout.png)

The picture is the frozen design of run f19: f18, rebuilt by make from synthesis with the corner turn's shape
multiplies on two cycles (the specification, section Registers and configuration), a relay stage on the two longest
capture clock feeds (section Clock) and the global route without met3 and met4 adjustment, then its ECO round run
again with the changed nets routed on a global route of the whole design (runs/f19_guided_routes.rst). The two SRAM
columns stand against the west and east edges, each with a read gap between its lower rows and a write channel
between its upper rows, and the filter pipeline fills the centre strip (the specification, section Floorplan and
physical plan). Neither level is signed off. The frozen design's whole sign-off run s19 ends SIGNOFF OPEN: 28 checks
pass, setup is met at +0.699 ns at ss and hold at +0.095 ns, and electrical is open on capacitance and slew (row C's dout1
load; 76 slew misses at ss, down from 298 in s18, and 2 at tt and at ff, worst 1.059 ns on one detoured net). Every
own check passes. The kit-update ECO k19 on f19, whose changed nets now take their guides from a global route of
every net, ran to its finish stage with no router marker and no banned cell (k16 on f16 had ended on 6 shorts and
-17.413 ns at ss). Its sign-off sk19 ends SIGNOFF FAIL: 28 checks pass and every own check passes, setup is met at
+0.211 ns at ss at the new RC, but the sign-off clocks check reads 159.2 ps at tt on one leaf of 26 registers, the
record check has no row for the ECO, and electrical is open (runs/f19_guided_routes.rst).
Release 1.0 is not declared.

The RTL at this commit carries two mends made after those runs (commit cdaf6dd, section RTL freeze). Every figure
of the layout, sign-off and hand-off views below comes from f19 and k19, which were built from the RTL before them,
so no layout of this RTL is signed off at either level. Its first layout, f20 (runs/f20_rtl_mends.rst), did not
finish its detailed route: every late marker lay in the register file's read multiplexer, which the placer packs
beside the south register-bus pins. Global placement now gives the register file's x0 and x1 gates their x2 twin's
footprint and restores them after (flow/satun_wf/place_global.tcl), and make's layout with it, f21, had 1,527
violations after four iterations against f20's 5,619 and none after eleven; its route_detail stage ended with no
marker and no antenna net in 89 minutes (runs/f21_register_file_spot.rst). f21's ECO round (route_eco) was running
at this commit; its finish stage, the kit-update ECO and both sign-offs of it have not been run.

The specification (doc/specification.rst) gives the function, the arithmetic, the schedule and the physical plan.
The interface description (doc/interface.rst) gives what is seen at the ports and registers, and the design review
(doc/design_review.rst) the failing cases found in the plan and what covers them. runs/ holds the run table and
records.

## Test

    make ci

This runs the reference model's tests, `signoff run signoff/satun_wf.toml --only lock,design,bench,coverage,mutants`,
the formal proofs of the two surviving mutants, tests/shape_settle_fault.sh (the corner turn's shape assertion, which
must fire on a register file that takes SHAPE at any time), the four-state check of the RTL, the flow through global placement, `signoff run --early` on the placed database
and the floorplan check. `.ci/run` installs what it needs and calls `make ci`.

The flow runs in stages, each restarted only when the content of its inputs changes: `make place`, `make
scan_stitch`, `make cts` (the designed clock tree and the clock tree check), `make route_clock` (the clock nets and row C's
read data routed alone, globally and in detail), `make route_global` (global route of the other nets),
`make route_repair` (timing repair on the global route), `make route` (detailed route to the
router's own end with up to three antenna rounds, at the Makefile's ROUTE_THREADS; it fails if any marker is
left), `make route_eco` (two ECO passes on the routed database, on parasitics extracted at the sign-off command's
rules; the specification, section Closure on the routed database), `make finish` (fill, final database, DEF,
netlist, GDS with its own via and label check, layout picture), `make eco` (the kit-update ECO from the frozen
final database, eco/eco.sh) and `make signoff`. That runs `signoff run` on signoff/satun_wf.toml and then on
signoff/satun_wf_eco.toml, each with every check in both modes, and the own checks on each level
(flow/signoff.sh; LEVEL=eco adds the ECO's checks in eco/checks). Other targets: `make formal` (proofs that the two
surviving mutants change no output), `make scan_shift`, `make xprop`, `make floorplan_check`, `make handoff` and
`make handoff_eco` (the views for chip integration, listed in doc/integration.rst), `make kit_update` (the late
kit release) and `make kit_update_timing` (the frozen database at the kit update's RC). `SIGNOFF_RECORD=1 make
signoff` also rewrites runs/signoff.csv, the figures that the command's record check compares; that file is
generated by the command and committed as written.

Synthesis sorts the design by name before it numbers cells, so it writes the same netlist at every run (three
runs of flow/synth.tcl gave one checksum). Up to commit b74c0a2 it wrote the same cells in another order from run
to run (runs/e4_eco_round.rst), so the frozen design of those commits (f9 with e5) cannot be rebuilt by make.

## Hand-off views

`make handoff` writes the views of the frozen design to build/flow/handoff, and `make handoff_eco` those of the
kit-update ECO to build/flow/handoff_eco, extracted at the kit update's rules. None is committed.

| view | file |
|---|---|
| layout | satun_wf.gds |
| abstract, with pins on their layers, obstructions, the met5 straps and their feed points | satun_wf.lef |
| timing model at each corner | lib/satun_wf_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib |
| netlist without and with supply pins | netlist/satun_wf.v, netlist/satun_wf.pg.v |
| parasitics at each corner | spef/satun_wf_CORNER.spef |
| constraints of each mode | sdc/satun_wf_func.sdc, sdc/satun_wf_shift.sdc (with satun_wf_common.tcl) |
| pin table | pins.rst |

doc/integration.rst says how chip integration places, powers and times the block, and which database to take
before and after the kit update. Its figures are from f19, s19 and f19's hand-off views (the command of `make handoff` on f19's build folder), and its ECO clock arrivals from k19's (the command of `make handoff_eco`).

## Tools

Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl and Python 3 with NumPy and pytest, all
on the machine's PATH. Sign-off is the `signoff` command, which the project needs and does not contain (it is
installed at /opt/signoff); only its SIGNOFF PASS counts as signed off. It is configured in signoff/satun_wf.toml,
which includes the specification's limits in signoff/satun_wf.limits.toml.

## Targets

Frozen figures come from runs f19 and s19 (runs/f19_guided_routes.rst). f19 is f18 up to its detailed route, which
make built from synthesis in a clone of commit 965ba94 at 8 threads (runs/f18_rebuild.rst), followed by the
route_eco and finish stages of commit b86fcb4 (7 threads, in a scratch build folder that takes f18's earlier stages).
s19 is `SIGNOFF_RECORD=1 THREADS=7 flow/signoff.sh` at commit b86fcb4 on that build folder, which wrote
runs/signoff.csv. The commits between 965ba94 and b86fcb4 change, before the ECO round, only the form of the shape
assertion, which synthesis ignores, and the four-state check's Icarus flags. Commit cdaf6dd changes the RTL of the
input stage and the register bus (section RTL freeze) and the Makefile's thread counts, and a later commit the
global placement of the register file's gates, so make at this commit builds another netlist and another layout,
f21, whose figures are not in this table. The previous
frozen designs, f18 and f16, and their sign-off runs s18, s16 and s17 are in runs/f18_rebuild.rst,
runs/f16_setup_margin.rst and runs/s17_shape_paths.rst. The README and records were brought up to date at the commit
that carries this text. Timing is on parasitics extracted at ss, 1.60 V, 100 C with 5% OCV, hold at every corner.
The ECO column gives k19, the kit-update ECO on f19 by eco/eco.sh at commit 6e653cb (14 threads, the Makefile's
ECO_THREADS, in a scratch folder), and its sign-off sk19, `THREADS=14 LEVEL=eco KIT=build/flow/kit_update
flow/signoff.sh` at commit e5ac40d on a build folder that holds f19 and k19, timed and extracted at the kit update's
RC. sk19 ran without --record and with a provisional pending row for the ECO's electrical items, since split in
signoff/pending into one row for each kind and corner.

| target | specification | frozen (f19, s19) | ECO (k19 on f19, sk19) |
|---|---|---|---|
| core clock `clk` | 75 MHz (13.333 ns) | +0.699 ns worst setup at ss, with the shape multiplies on two cycles (f16 in s16 without them: -0.530 ns); +3.290 ns at tt | +0.344 ns before the swaps, +0.174 ns after them, +0.211 ns at the end, all at ss; +3.204 ns at tt |
| register bus clock `s_axil_aclk` | 37.5 MHz (26.666 ns), asynchronous to `clk` | within the clk figure | within the clk figure |
| scan shift clock | 25 MHz (40 ns) | +4.289 ns setup at ss | +4.085 ns |
| hold | no negative slack at any corner | +0.095 ns worst (shift, ff); func +0.110 ns at ff | +0.098 ns (shift, ff); func +0.108 ns |
| port budgets | 5.3, 6.0 and 13.3 ns | sign-off's constrained and sdc checks pass | the same checks pass |
| modes | functional and scan shift, full scan | both timed; eight chains shift 6,763 flops on the final netlist | the same |
| clock insertion delay | at most 4.0 ns from the corner pin | 3.532 ns at ss | 3.650 ns |
| clock skew | at most 0.7 ns | 0.594 ns at ss | 0.611 ns |
| clock slew | SDC 0.5 ns at every tree pin; sign-off 150 ps at clock pins at tt | own: 0.395 ns at ss (f16: 0.592 ns at bank 1's capture stage); sign-off's clocks check: 149.1 ps at tt, met | own: 0.440 ns; sign-off's clocks check: 159.2 ps at tt at 26 pins of one leaf: missed |
| SRAM capture | clk1 after the capture registers by their hold | +0.019 ns (bank 4, ff) | +0.016 ns |
| outline | 1.4:1 rectangle, 46% starting utilization | die 2018.24 x 1441.60 um (1.400:1, 2,909,495 um2), 46.15% | unchanged |
| pin edges | input west, output east, register bus south, `clk` southwest | floorplan check passes | the same, and 220 pins unchanged |
| routing layers | signals met1 to met4, power met4 and met5 | no signal wire outside met1 to met4 | the same |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC results, LVS clean | the same |
| antennas | no net over the ratio | 0 nets | 0 nets after one antenna round (15 diodes) |
| slew, load | Liberty's and the SDC's limits | 76 slew misses at ss, 2 at tt and 2 at ff (worst 1.059 ns at ss, on one net routed 2,298 um long); 64 capacitance misses, all row C dout1 (worst 107.8 fF at ss): missed (f18: 298 slew misses at ss, worst 0.629 ns, none at tt or ff) | 740 slew misses at ss, 6 at tt, 2 at ff (worst 1.199 ns, the same net); 64 capacitance misses (worst 119.7 fF): missed |
| static IR drop | within 3% per rail, 5 mW per SRAM | VDD 7.98 mV (0.44%), VSS 7.44 mV (0.41%) | VDD 8.27 mV (0.46%), VSS 7.72 mV (0.43%) |
| power | no target; the grid was sized for about 110 mW | 118.20 mW on the workload | 121.5 mW |
| latency | at most 2N + 41 cycles | worst 45 cycles against 60 (lat_n8_g1) | the same RTL |
| throughput | at least 990 samples per 1000 cycles | 1000 on the workload run | the same RTL |
| size | about 64,000 cells at NUM_BASIS 2, at most 80,000 | 64,631 cells at synthesis | same netlist source |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.46% and 98.32%; 28 of 30 and 20 of 20; the two survivors proved to change no output | the same RTL; coverage and mutants pass in sk19 |
| equivalence to the RTL | every register | the rtl and equiv checks pass; 331 of 20,922 compare points rest on 20,000 random cycles, not a proof | the rtl and equiv checks pass on the ECO's netlist |
| ECO: banned cells | no x1 mux2, mux4, xor2 or xnor2 and no clkdlybuf4s | 3,378 in f18, 3,342 in f19 | all 3,342 swapped one for one (2,850 xor2, 471 xnor2, 21 mux2), none moved; own check: none in the database or the two netlists |
| ECO: changes | under 5% changed beyond the swaps | n/a | own check: 1.68% beyond the swaps (the round's count: 119 added, 1,019 resized) |
| ECO: outline, macros, pins | unchanged | n/a | own check: die area, 6 macros and 220 pins unchanged; sign-off's frozen check: 0 changes |

## RTL freeze

RTL freeze is declared at commit 6e9da5a. From here an RTL change needs a reason from a report, a review or a
failing test. The outline was measured at the first placement of this RTL: a die of 2018.24 x 1441.60 um
(2.910 mm2, 1.4000:1) around a core of 2008.82 x 1403.52 um, where the 513,292 um2 of the scan-inserted netlist
fill 46.15% of the 1,112,188 um2 that the six SRAMs leave free.

After freeze, wf_cordic_vec was restructured at the same latency (commit cc91019), with sign-off run s6 as its
reason: setup at ss missed by 0.297 ns in its stages, its corner held every router marker of run r5, and 31 of its
registers were unproved against the RTL. The outline did not change; the floorplan gained a band of three rows in
the south margin for row A's capture registers (runs/x2_x3_bands_and_capture.rst).

Two defects were mended after layout (commit cdaf6dd), each with a bench trial that fails before the mend and
passes after it (runs/f20_rtl_mends.rst). The input stage now judges each sample by CONTROL.ENABLE as it was at
the sample's acceptance, so a group whose first samples wait in the input buffer when ENABLE falls still leaves
in full. The register bus's ready registers and the crossing's request take the core reset only through its
synchronizer, at s_axil_aclk edges, so an access taken as rst_n falls is answered with SLVERR rather than left
hanging.

## State

Closed: the specification, reference model, full RTL at size, the self-checking testbench with coverage and
mutants and formal proofs for the two surviving mutants, the constraints of both modes, a synthesis that writes the
same netlist at every run, the flow from synthesis to a routed database with no router marker and no antenna net,
with the clock nets routed first (make route_clock), the ECO round on the routed database as the stage that the
finish stage reads (make route_eco), fill, DEF, netlists and a GDS that streams with its vias, labels and cells, scan
stitching with its shift simulation, the four-state, floorplan, clock tree and latency checks, the frozen level of
`make signoff` (flow/signoff.sh, run s19) and its record runs/signoff.csv, and the hand-off views (the command of
`make handoff`, doc/integration.rst). The ECO level is written (`make eco`, `make signoff_eco` with LEVEL=eco and
the checks in eco/checks, `make handoff_eco`) and has run to its sign-off (k19, sk19).

Failed on the frozen design (s19), with no pending row: nothing. Every own check passes.

Closed since s16 and s17: setup at ss (+0.699 ns in s19, +0.760 ns in s18). The two registers that take N times 2G
from SHAPE in one cycle (-0.530 ns in s16) have two cycles in the SDC, with an assertion in wf_ct_addr that nothing
reads them at the two edges after SHAPE changes, and tests/shape_settle_fault.sh showing the assertion fire on a
register file that takes SHAPE at any time. The own clock slew (0.592 ns in s17, 0.395 ns in s19): the capture feeds
of banks 1 and 3 ran about 1.4 mm from one buf_16 each, and now have a relay stage; rerouting bank 1's feed on met3
and met4 in the routed f16 had made it worse (trial t19, runs/s17_shape_paths.rst).

Open on the frozen design, with a row in signoff/pending for each kind and corner (capacitance and slew at ss, tt
and ff, in either mode), so that fanout, the port buffers and every other electrical item are judged:
- Capacitance over 27.56 fF at the 64 dout1 pins of row C, whose north margin has no rows. Four attempts failed:
  north bands (runs x2, x3, f8) overflowed the global route, and row C mirrored (run fc2) routed but put its write
  inputs at the rowless margin, where their antenna diodes could not be placed.
- Slew over 0.5 ns at 76 pins at ss and 2 at tt and at ff (s19). The ECO round repairs on
  extracted parasitics and routes the changed nets again. Until commit b86fcb4 it routed them alone on the grid that
  the wires leave, which sent them round the full west read gap, and it took its first pass back (f18: 451 slew and
  load misses against 373; s18: 298 at ss, worst 0.629 ns). It now takes their guides from a global route of every
  net, and keeps both passes (f19: 309 to 76 at ss). The worst, 1.059 ns at ss and the only misses at tt and ff, is
  net26542, which the detour step left 2,298 um long for about 290 um between its pins, since the route of every net
  also finds the west read gap full there.

Closed since s15: the sign-off clocks check passes (149.1 ps at tt against 150 in s19, 146.9 ps in s18). Its miss in
f14 and f15 (154 ps at one leaf of 20 registers) came from the ECO round, which upsized six of the leaf's registers
and routed the leaf again at 442 um. Its pending row is removed.

Open on the kit-update ECO (sk19 on k19): the sign-off clocks check, 159.2 ps at tt at 26 pins of the u_ct_addr leaf
whose slew was the frozen design's worst (149.1 ps): the ECO does not touch the clock nets and the kit update adds 12%
of capacitance on met1 to met3, and neither the frozen leaf nor the ECO leaves room for it; the record check, since
runs/signoff.csv has no row for satun_wf_eco; and electrical, on its pending rows for capacitance and slew at each
corner (row C's dout1 load, and 740 slew misses at ss, which the ECO repairs on placement estimates only). Every own check of the ECO passes: no banned cell,
1.68% of instances changed beyond the swaps, outline, macros and pins unchanged, and the clock insertion (3.650 ns),
skew (0.611 ns), slew (0.440 ns) and SRAM capture (+0.016 ns) at the new RC.

How the ECO got there: its swaps move no cell, since the frozen flow keeps room beside each xor2_1 and xnor2_1
(runs/f12_rebuild.rst). Its route was the problem: the changed nets, routed alone on the grid that the wires leave,
found no free track in the west read gap and went round it. k14b stalled in its detailed route
(runs/f14_clock_first.rst), and k16 on f16 ended on 6 shorts with -17.413 ns at ss on three detoured nets
(runs/f18_rebuild.rst). Since commit b86fcb4 the changed nets take their guides from a global route of every net:
k18 on f18 routed its 11,155 nets to 0 markers in 28 iterations, and k19 on f19 its 10,152 in 34. A repair pass that
b86fcb4 added after the route went wrong in k18 and is taken out (runs/f19_guided_routes.rst).

The CORDIC's slowest stage is still below the rest of the pipeline at placement (run x3). Release 1.0 is not
declared, because neither level passes.
