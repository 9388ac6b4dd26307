===========================================================
e5, s10, b2, s11 and f10: the ECO round, both levels, a rebuild
===========================================================

Run e5 is the ECO round of commit 7d2bf13 (flow/satun_wf/route_eco.tcl: two
passes, 10% slew and load margin, no layer adjustment on its global route)
on a copy of run f9's routed database, at 7 threads in a scratch build,
followed by the finish stage. Its final database is the frozen design of
this record. s10 is flow/signoff.sh on it (the signoff command on
signoff/satun_wf.toml with every check in both modes, and the own checks),
b2 the kit-update ECO (eco/eco.sh, 9 threads) from it, and s11
flow/signoff.sh with LEVEL=eco on the ECO. f10 is a rebuild from a clean
checkout of commit dd4d8f8 with build/ empty.

The route_detail database of f9 was made by the flow of commit c1b04e6.
Since then the tree stage repairs slew and load with 20% to spare and
global placement retries on GPL-0307; neither is in f9's database, and
make from this commit builds a layout of its own (run f10 below).

e5: the ECO round on f9
=======================

::

    pass 1
    before 1   ss_100C_1v60  setup WNS   0.047 ns  TNS     0.000 ns  hold WNS   0.321 ns
    before 1   slew misses 5731, capacitance misses 86
    capture registers: 199 buffers removed, 128 of 128 registers moved to their dout1 pins
    antenna buffers at SRAM inputs: 6
    instances: 363 added, 200 removed, 2762 resized, 113 moved
    9305 nets to route again, 8942 wires destroyed
    global route: 0 congested GCells
    detailed route: 0 router markers, 57 antenna nets
    antenna buffers at SRAM inputs: 13, then 1
    antenna round 1: 241 diodes, 0 router markers, 4 antenna nets
    antenna round 2: 18 diodes, 0 router markers, 1 antenna nets
    antenna round 3: 1 diodes, 0 router markers, 1 antenna nets
    pass 2
    before 2   ss_100C_1v60  setup WNS   0.088 ns  TNS     0.000 ns  hold WNS   0.332 ns
    before 2   slew misses 1167, capacitance misses 91
    instances: 96 added, 0 removed, 540 resized, 0 moved
    2095 nets to route again, 1999 wires destroyed
    global route: 2 congested GCells
    detailed route: 0 router markers, 12 antenna nets
    antenna round 3: 1 diodes, 0 router markers, 1 antenna nets
    router markers 0
    after      ss_100C_1v60  setup WNS   0.134 ns  TNS     0.000 ns  hold WNS   0.338 ns
    after      ff_n40C_1v95  setup WNS   3.299 ns  TNS     0.000 ns  hold WNS   0.102 ns
    after      slew misses 954, capacitance misses 91
    runtime 87 min

Against run e4, the zero layer adjustment and the 10% margin took the
global route from 142 congested GCells to none, and setup stayed positive.
The antenna net left is net24053 (below).

The capture moves broke the SRAM capture rule on banks 0 to 3. Each
register moved to its dout1 pin took a longer clock leaf, so the latest
capture clock now comes after clk1 by more than the hold time plus the
50 ps uncertainty, by up to 22 ps at ff (own check sram_capture). The tree
stage had padded each clk1 against the registers where global placement
left them. The round has to pad clk1 again after the moves, or leave the
registers in place; neither is in this run.

s10: sign-off of the frozen design
==================================

flow/signoff.sh at commit 4d93b52 with SIGNOFF_RECORD=1, 6 threads, on the
final database of e5 (the signoff command's lines)::

    SIGNOFF FAIL satun_wf (not signed off): 25 passed; failed: slack, clocks; open: antenna, electrical
    slack       nothing fails under the pending row satun_wf:slack:setup/func/ss_100C_1v60: remove the row
    clocks      slew/func/tt_025C_1v80 201.44 ps (at most 150), u_corner_turn.g_bank[2].capture_word[0]$_DFF_P_/CLK; 128 of 6763 pins over
    antenna     1 nets break an antenna rule: net24053 on met1 at wire23269/A (ratio 1050.88, at most 400.00)
    electrical  slew/func/ss_100C_1v60 954 pins over; worst u_reconstructor._14119_/A1 1.827 ns
                capacitance/func/ss_100C_1v60 91 pins over; worst u_corner_turn.g_bank[5].u_sram.u_macro/dout1[26] 269.3 fF
    figures: setup_slack_ns=0.099245 hold_slack_ns=0.023387 power_mw=116.48 ir_drop_mv=7.836 cell_area_um2=6.2221e+05

Own checks: clock insertion 3.409 ns, skew 0.473 ns and slew 0.464 ns at
ss pass; sram_capture fails at -0.022 ns (bank 1, ff; 16 of 36 items);
floorplan, scan chains, scan shift (8 chains, 6,763 flops), xprop, the
mutant proofs and latency (45 cycles against 60) pass.

Setup now meets at every corner and mode (+0.099 ns at ss, func; s9 had
-0.003 ns), so the slack row is removed. The clocks check's miss is new:
the 128 capture registers of banks 0 to 3 moved by the ECO round hang on
clock leaves that the tree built for where they stood, and the leaves grew.
The same moves broke the own capture check. Both passed in s9, so the moves
cost more than the 3 to 20 fF that they took off those dout1 pins; the next
round either leaves the registers or rebuilds their leaves and pads clk1.
The pending list was amended after the run (clocks row added, slack row
removed, antenna and electrical rows renewed), and `signoff run --only
slack,clocks,antenna,electrical` then showed each as open or passed
(below).

IR drop: VDD 7.84 mV (0.44%), VSS 7.25 mV (0.40%).

f10: a rebuild from a clean checkout
====================================

A clean clone of commit e1fb687 with an empty build folder first stopped in
global placement (GPL-0307) on a netlist of another order than f9's (run e4's
record). The clone of commit dd4d8f8, which retries placement on GPL-0307,
placed at the first try and ran `make route` through the detailed route, at
the Makefile's 8 and 14 threads, beside other runs::

    cts           repaired ss setup WNS -0.990 ns  TNS -96.797 ns  hold +0.442 (ss) +0.105 (ff)
    route_global  overflow in 2 GCells (row C's read data at bank 5's corner, x 1304 um,
                  y 1421 um, and the east strip), so route_repair skipped its repair
    route_detail  round 0: 0 markers, 351 antenna nets; after three rounds 0 markers, 5 antenna nets
                  extracted ss setup WNS -0.895 ns  TNS -94.478 ns  hold +0.107 ns (ff)
                  elapsed 8,478 s

After a pull to commit 7d2bf13, which changed no input of the stages before
it, `make signoff` reran only route_eco. Its first pass removed 227 buffers,
moved 126 of 128 capture registers, buffered 5 SRAM inputs, changed 841
instances, and its detailed route stopped with DRT-1231 (pin
u_regs.basis[363]$_DFFE_PN0P_/RESET_B has no access point), on a net that
the round had not touched. Commit 4d93b52 routes the net of such a pin as
well and runs the session again. Run on f10 at commit f6388ad (6 cores,
beside b2), the stage logged "DRT-1231 at u_regs.basis\[363\]$_DFFE_PN0P_/RESET_B:
its net is routed again, session round1 runs again", routed 1,701 nets
instead of 1,700, and its detailed route went on past the point where the
first attempt stopped (2,014 violations after its second pass). It had not
finished when the run was stopped.

The rebuild's layout differs from f9's from placement on, and it is slower
after the tree's repair (-0.990 ns at ss against f9's -0.243 ns) and in routing.
A clean rebuild is therefore a run of its own and not a copy of f9.

Margin for the kit update: on the frozen design with sign-off's ss SPEF
and the flow's constraints, report_checks -slack_max 0.5 lists 305
endpoints within 0.5 ns of failing (worst +0.073 ns there, +0.099 ns in
sign-off): 102 in u_ct_addr, 62 in u_in_stage, 51 in u_axil_slave, 39 in
u_reg_cdc, 33 in u_out_stage, 8 in the reconstructor, 5 in the CORDIC and
5 elsewhere, most of them reset recovery and scan_en to SCE pins.

b2: the kit-update ECO on the frozen design
===========================================

eco/eco.sh of commit 7d2bf13 (one pass, 5% slew and load margin, setup
0.1 ns, no layer adjustment) from the frozen final database, at 9 threads,
with the kit update of eco/kit_update.tcl::

    banned cells before: 3477
    before     ss_100C_1v60  setup WNS  -0.287 ns  TNS    -0.754 ns  hold WNS   0.348 ns
    before     ff_n40C_1v95  setup WNS   3.101 ns  TNS     0.000 ns  hold WNS   0.107 ns
    before     slew misses 1451, capacitance misses 102
    swapped sky130_fd_sc_hd__xor2_1 -> sky130_fd_sc_hd__xor2_2: 2941
    swapped sky130_fd_sc_hd__xnor2_1 -> sky130_fd_sc_hd__xnor2_2: 515
    swapped sky130_fd_sc_hd__mux2_1 -> sky130_fd_sc_hd__mux2_2: 21
    swapped    slew misses 5643, capacitance misses 102
    instances: 426 added, 2 removed, 5345 resized (swaps included), 0 moved
    12251 nets to route again, 11825 wires destroyed
    global route: 3562 congested GCells

The kit update's 12% on met1 to met3 takes the frozen design from +0.099
(sign-off) to -0.287 ns at ss before any swap. Beyond the 3,477 swaps, repair
added 426 cells, removed 2 and resized 1,868, about 3.3% of the 70,534
placed instances by this count; the own check (eco/checks/changes.tcl,
which also counts moves and diodes) has not run.

Most of the congested GCells have capacity 0 and usage 1 and lie over the
west SRAM column (x 200 to 600 um, y 200 to 600 um): the global router sent
rerouted nets of the read-gap units (u_ct_addr's, for one) over the macros,
because the wires left in place fill the gap. The detailed route was still
converging when the run was stopped (40,992 violations in its first pass,
3,157 after the eighth), so b2 has no final database, and its sign-off s11,
its own checks and its views did not run.
