# Satun-WF

Satun-WF is the clutter wall filter of a color-flow ultrasound chip, placed between the receive beamformer and the
velocity estimator. It turns beamformed samples into ensembles in a corner-turn buffer of six SRAMs, mixes each
ensemble down by its tissue phase and removes the clutter with an adaptive polynomial regression, at one complex
sample per cycle of its 75 MHz clock on sky130hd. It is built with NUM_BASIS = 2, so the regression order is 0 or 1.

![Placed layout, run p3](runs/placed_layout.png)

The placed design of run p3: six SRAMs in the west, the read gap between the lower rows, the write channel between
the upper rows, and the filter pipeline in the east strip. The design is **not signed off**: it has been placed and
given a first clock tree that misses insertion and skew, its first global route overflows, and no whole `signoff run` has been made.

The specification (doc/specification.rst) gives the function, the arithmetic, the schedule and the physical plan.
The interface description (doc/interface.rst) gives what is seen at the ports and registers, and the design review
(doc/design_review.rst) the failing cases found in the plan and what covers them. runs/ holds the run table and
records.

## Test

    make ci

This runs the reference model's tests, `signoff run signoff/satun_wf.toml --only lock,design,bench,coverage,mutants`,
the four-state check of the RTL, the flow through global placement, `signoff run --early` on the placed database
and the floorplan check. `.ci/run` installs what it needs and calls `make ci`.

Other targets: `make place` (through detailed placement and its reports), `make scan_stitch`, `make scan_shift`
(shift simulation through every chain), `make xprop`, `make floorplan_check`, `make kit_update` (the late kit
release: don't-use list and met1 to met3 capacitance raised 12%). `make cts` builds a first clock tree and runs the clock tree check. Routing, the hand-off views and `make signoff`
are not written yet and stop with a message.

## Tools

Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl and Python 3 with NumPy and pytest, all
on the machine's PATH. Sign-off is the `signoff` command, which the project needs and does not contain (it is
installed at /opt/signoff); only its SIGNOFF PASS counts as signed off. It is configured in signoff/satun_wf.toml,
which includes the specification's limits in signoff/satun_wf.limits.toml.

## Targets

Figures come from commit 6e9da5a (RTL) and 6d0d427 (flow), run p3 for the layout and the sign-off bench, coverage
and mutant checks for the RTL. Every timing target holds at ss, 1.60 V, 100 C with 5% OCV, and hold also at ff.
Placed timing uses estimated parasitics and ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 75 MHz (13.333 ns) | placed: +0.689 ns worst setup slack, TNS 0 | p3 |
| register bus clock `s_axil_aclk` | 37.5 MHz (26.666 ns), asynchronous to `clk` | placed: met (within the clk figure above) | p3 |
| scan shift clock | 25 MHz (40 ns) | not yet timed (shift mode judged only by `--early`) | |
| clock uncertainty | 0.4 ns setup, 50 ps hold | in the SDC; `--early` sdc check passes | CI |
| hold | no negative slack at ss and ff | placed: +0.074 ns at ff, +0.293 ns at ss, ideal clocks | p3 |
| input stream budget | 5.3 ns both ways | in the SDC; `--early` passes | CI |
| output stream budget | 6.0 ns both ways | in the SDC; `--early` passes | CI |
| register bus budget | 13.3 ns both ways | in the SDC; `--early` passes | CI |
| modes | functional and scan shift, full scan | both SDCs; eight chains stitched, shift simulation passed on an earlier placement (NUM_BASIS 3) | scan_stitch |
| clock insertion delay | at most 4.0 ns from the corner pin | first stock tree: 5.26 ns at ss, 2.12 ns at ff (miss) | c1 |
| clock skew | at most 0.7 ns | first stock tree: 1.19 ns at ss (miss), 0.51 ns at ff | c1 |
| outline | 1.4:1 rectangle, 46% starting utilization | die 2018.24 x 1441.60 um (1.400:1), 46.15% | p3 |
| pin edges | input west, output east, register bus south, `clk` southwest | floorplan check passes | p3 |
| routing layers | signals met1 to met4, power met4 and met5 | first global route overflows (25,817), nets crossing the SRAMs and the full channels | g1 |
| static IR drop | within 3% per rail, 5 mW per SRAM | not measured; grid sized for 1.2% by hand | |
| latency | at most 2N + 41 cycles | 2N + 25 by the schedule; bench latency run passes | bench |
| throughput | at least 990 samples per 1000 cycles | 1000 on the RTL workload run | bench |
| size | about 40,000 cells, at most 80,000 | 64,311 cells at synthesis | s2 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass (28 of 30, 20 of 20) | CI |
| ECO: banned cells | no x1 mux2, mux4, xor2 or xnor2 and no clkdlybuf4s | kit update script written; ECO not started | |
| ECO: timing | every target at the raised met1 to met3 capacitance | not measured | |
| ECO: placement | outline, macros and pins unchanged | not measured | |
| ECO: changes | fewer than 5% of instances beyond swaps | not measured | |

## State

Closed: the specification, reference model, full RTL at size, the self-checking testbench (ten runs) with coverage
and mutants, the constraints of both modes, the flow through detailed placement on the designed floorplan with
placed slow-corner timing met, scan stitching with its shift simulation, the four-state check, the floorplan check
and the kit-update script.

Open: RTL freeze is not declared yet. A designed clock trunk that meets insertion, skew and the SRAM capture margin, routing, GDS, the hand-off views, `make signoff` and the whole
sign-off run, the clock insertion and skew measurement, static IR drop, and the ECO. The two mutants that survive
(adv stuck at 1 in the read-issue flag, and a lost reset of the hold's write counter) were analysed as having no
effect at any port: the first changes only the busy count while reads are held off, the second is realigned by the
first sample of every ensemble. Neither has a test that catches it.
