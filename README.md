# Satun-WF

Satun-WF is the clutter wall filter of a color-flow ultrasound chip, placed between the receive beamformer and the
velocity estimator. It turns beamformed samples into ensembles in a corner-turn buffer of six SRAMs, mixes each
ensemble down by its tissue phase and removes the clutter with an adaptive polynomial regression, at one complex
sample per cycle of its 75 MHz clock on sky130hd. It is built with NUM_BASIS = 2, so the regression order is 0 or 1.

![Placed layout, run p3](runs/placed_layout.png)

The picture is the placement of run p3 on the first floorplan. The current floorplan puts the two SRAM columns
against the west and east edges, each with a read gap between its lower rows and a write channel between its upper
rows, and the filter pipeline in the centre strip (the specification, section Floorplan and physical plan; runs g2 to
g11). The design is **not signed off**: its detailed route (run r3) did not converge within the session, so no GDS
has been made and no whole `signoff run` has been made on a routed database.

The specification (doc/specification.rst) gives the function, the arithmetic, the schedule and the physical plan.
The interface description (doc/interface.rst) gives what is seen at the ports and registers, and the design review
(doc/design_review.rst) the failing cases found in the plan and what covers them. runs/ holds the run table and
records.

## Test

    make ci

This runs the reference model's tests, `signoff run signoff/satun_wf.toml --only lock,design,bench,coverage,mutants`,
the four-state check of the RTL, the flow through global placement, `signoff run --early` on the placed database
and the floorplan check. `.ci/run` installs what it needs and calls `make ci`.

The flow runs in stages, each restarted only when the content of its inputs changes: `make place`, `make
scan_stitch`, `make cts` (the designed clock tree and the clock tree check), `make route_global` (global route and
antenna repair), `make route_repair` (timing repair on the global route), `make route` (detailed route, with
antenna rounds set by ROUTE_DETAIL_ANTENNA_ROUNDS, default 2), `make finish` (fill, final database, DEF, netlist, GDS with its own via and
label check, layout picture) and `make signoff`, which runs `signoff run signoff/satun_wf.toml` with every check in
both modes and then the own checks (flow/signoff.sh). Other targets: `make scan_shift`, `make xprop`, `make
floorplan_check`, `make kit_update` (the late kit release) and `make kit_update_timing` (the routed database at the
kit update's RC). `make signoff` has not yet been run to its end.

## Tools

Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl and Python 3 with NumPy and pytest, all
on the machine's PATH. Sign-off is the `signoff` command, which the project needs and does not contain (it is
installed at /opt/signoff); only its SIGNOFF PASS counts as signed off. It is configured in signoff/satun_wf.toml,
which includes the specification's limits in signoff/satun_wf.limits.toml.

## Targets

Figures come from commit 6e9da5a (RTL) and the flow of commit 0a5017f: runs p10, c5 and g11 for the layout (record
runs/g10_aligned_rows.rst), sign-off's function and structure checks on the final netlist (the detailed route adds
no cell with its antenna rounds off, so the netlist of run g11 is the final one; run s3), and run k1 for the kit
update. Every timing target holds at ss, 1.60 V, 100 C with 5% OCV, and hold also at ff. All layout timing so far
uses estimated parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 75 MHz (13.333 ns) | +0.032 ns worst setup slack at ss on the global route after repair (CORDIC first stage) | g11 |
| register bus clock `s_axil_aclk` | 37.5 MHz (26.666 ns), asynchronous to `clk` | within the clk figure above | g11 |
| scan shift clock | 25 MHz (40 ns) | +2.57 ns at ss on the clock-tree database of run c4 | k1 |
| hold | no negative slack at ss and ff | global route: +0.414 ns at ss, +0.103 ns at ff | g11 |
| port budgets | 5.3, 6.0 and 13.3 ns | in the SDC; `--early` passes | CI |
| modes | functional and scan shift, full scan | both SDCs; eight chains stitched | scan_stitch |
| clock insertion delay | at most 4.0 ns from the corner pin | 3.441 ns at ss, estimated (pass); 3.619 ns on the repaired global route | c5, g11 |
| clock skew | at most 0.7 ns | 0.533 ns at ss, estimated (pass); 0.643 ns on the repaired global route | c5, g11 |
| SRAM capture | clk1 after the capture registers by their hold | positive at every bank, corner and mode, estimated (least +0.015 ns, bank 5, ff) | c5, g11 |
| outline | 1.4:1 rectangle, 46% starting utilization | die 2018.24 x 1441.60 um (1.400:1), 46.15% | p10 |
| pin edges | input west, output east, register bus south, `clk` southwest | floorplan check passes | g11 |
| routing layers | signals met1 to met4, power met4 and met5 | global route without overflow (g1 had 25,817); detailed route not finished | g11, r3 |
| static IR drop | within 3% per rail, 5 mW per SRAM | not measured; grid sized for 1.2% by hand | |
| latency | at most 2N + 41 cycles | bench latency run passes | bench |
| throughput | at least 990 samples per 1000 cycles | 1000 on the workload run | bench |
| size | about 40,000 cells, at most 80,000 | 64,305 cells at synthesis | s3 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass (28 of 30, 20 of 20) | s3 |
| equivalence to the RTL | every register | final netlist equal to the synthesised one; 31 of 6,857 registers unproved against the RTL (see signoff/pending) | s3 |
| ECO: banned cells | no x1 mux2, mux4, xor2 or xnor2 and no clkdlybuf4s | 3,740 in the database of run c4 (3,137 xor2, 584 xnor2, 19 mux2) | k1 |
| ECO: timing | every target at the raised met1 to met3 capacitance | estimated on run c4: -0.164 ns setup and +0.131 ns insertion at ss | k1 |
| ECO: placement, changes | outline, macros and pins unchanged; under 5% changed | not measured | |

## RTL freeze

RTL freeze is declared at commit 6e9da5a. From here an RTL change needs a reason from a report, a review or a
failing test. The outline was measured at the first placement of this RTL: a die of 2018.24 x 1441.60 um
(2.910 mm2, 1.4000:1) around a core of 2008.82 x 1403.52 um, where the 513,292 um2 of the scan-inserted netlist
fill 46.15% of the 1,112,188 um2 that the six SRAMs leave free.

## State

Closed: the specification, reference model, full RTL at size, the self-checking testbench with coverage and
mutants, the constraints of both modes, the flow from synthesis through global routing on the final floorplan with
a designed clock tree that meets insertion, skew, clock slew and the SRAM capture rule on estimated parasitics, a
global route without overflow with antenna repair and timing repair (ss setup +0.032 ns, run g11), scan stitching
with its shift simulation, the four-state, floorplan and clock tree checks, the detailed route, finish and sign-off
scripts, the kit-update script and its timing script. Sign-off's function and logic checks pass on the final netlist
but for the equivalence of three constant CORDIC angle bits (run s3).

Open: the detailed route (run r3 was stopped at 4,100 markers after seven iterations in an hour; its markers
gather on met1 in the centre strip around the register file by the south edge), the GDS, the whole sign-off run on a routed database with its timing, layout and deck checks, the
sign-off record file runs/signoff.csv, static IR drop, the routed kit-update measurement and the ECO. The two
mutants that survive (adv stuck at 1 in the read-issue flag, and a lost reset of the hold's write counter) were
analysed as having no effect at any port; neither has a test that catches it.
