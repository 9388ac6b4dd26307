====
Runs
====

Every run that decided something, with its own record beside this table.
Timing is at ss_100C_1v60 with 5% OCV and 0.4 ns setup uncertainty, hold
at ff_n40C_1v95 with 50 ps, and clocks are ideal until a tree is built.
Area is standard-cell area after repair, without taps and SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - s2
     - 6e9da5a, NUM_BASIS 2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,311 cells
     - cell_counts.rst
   * - s1
     - NUM_BASIS 3, before 17e0325
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 570,000 (74,412 cells)
     - cell_counts.rst
   * - p1
     - before a6afc50, NUM_BASIS 3
     - detailed placement
     - -2.594
     - -251.7
     - +0.132
     - not routed
     - not routed
     - 801,569
     - p1_first_placement.rst
   * - p2
     - 17e0325, NUM_BASIS 3
     - detailed placement
     - +0.462
     - 0
     - +0.080
     - not routed
     - not routed
     - 692,279
     - p1_first_placement.rst
   * - p3
     - 6e9da5a, NUM_BASIS 2
     - detailed placement
     - +0.689
     - 0
     - +0.074
     - not routed
     - not routed
     - 598,409 (74,650 cells)
     - p3_num_basis_2.rst
   * - c1
     - 6e9da5a, NUM_BASIS 2
     - clock tree, repaired
     - +0.009
     - 0
     - +0.09
     - not routed
     - not routed
     - not recorded
     - c1_first_clock_tree.rst
   * - g1
     - 6e9da5a, NUM_BASIS 2
     - global route (stopped)
     - -2.42
     - not recorded
     - -0.76
     - 25,817
     - not routed
     - not recorded
     - g1_first_global_route.rst
   * - g2
     - 6e9da5a, NUM_BASIS 2
     - global route (stopped)
     - not recorded
     - not recorded
     - not recorded
     - 22,840
     - not routed
     - not recorded
     - g2_split_stack.rst
   * - g3
     - 6e9da5a, NUM_BASIS 2
     - global route (stopped)
     - not recorded
     - not recorded
     - not recorded
     - 9,258
     - not routed
     - not recorded
     - g3_fenced_units.rst
   * - g4
     - 6e9da5a, NUM_BASIS 2
     - global route (stopped)
     - not recorded
     - not recorded
     - not recorded
     - 3,109
     - not routed
     - not recorded
     - g4_rowless_channels.rst
   * - g5
     - 6e9da5a, NUM_BASIS 2
     - global route (stopped)
     - not recorded
     - not recorded
     - not recorded
     - 2,883
     - not routed
     - not recorded
     - g5_hidden_rows.rst
   * - g6, g7
     - 6e9da5a, NUM_BASIS 2
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 1,799, 776
     - not routed
     - 583,054 (65,687 cells, p8)
     - g6_final_placement.rst
   * - g8
     - 6e9da5a, NUM_BASIS 2
     - global route, designed tree
     - -1.561
     - -148.6
     - -0.132
     - 632
     - not routed
     - not recorded
     - g9_hidden_strips.rst
   * - g9
     - 6e9da5a, NUM_BASIS 2
     - global route, designed tree
     - -1.151
     - -98.8
     - +0.093
     - 152
     - not routed
     - 585,075 (65,743 cells, p9)
     - g9_hidden_strips.rst
   * - g10
     - 6e9da5a, NUM_BASIS 2
     - global route, timing repair, then antennas
     - -0.434
     - -7.0
     - +0.101
     - 0
     - not routed
     - not recorded
     - g10_aligned_rows.rst
   * - g11
     - 6e9da5a, NUM_BASIS 2
     - global route, antennas, then timing repair
     - +0.032
     - 0
     - +0.103
     - 0
     - not routed
     - not recorded
     - g10_aligned_rows.rst
   * - s3
     - 6e9da5a, NUM_BASIS 2
     - sign-off, function and logic, on g11
     - n/a
     - n/a
     - n/a
     - 0
     - not routed
     - not recorded
     - s3_signoff_partial.rst
   * - r3
     - 6e9da5a, NUM_BASIS 2
     - detailed route, stopped at iteration 6
     - n/a
     - n/a
     - n/a
     - 0
     - 4,100 markers
     - not recorded
     - r3_detailed_route.rst
   * - r4
     - 6e9da5a, NUM_BASIS 2
     - detailed route of g11 again, stopped at pass 9
     - n/a
     - n/a
     - n/a
     - 0
     - 3,519 markers
     - not recorded
     - r4_hotspots.rst
   * - e3
     - 6e9da5a, NUM_BASIS 2
     - global route at met1 to met3 adjustments 0.35, 0.3, 0.15
     - -0.020
     - -0.020
     - +0.101
     - 0
     - 27,773 markers after pass 2
     - not recorded
     - r4_hotspots.rst
   * - r5
     - 6e9da5a, NUM_BASIS 2
     - detailed route (20 passes), fill, GDS
     - -0.059
     - -0.087
     - +0.068
     - 0
     - 184 markers, 57 antenna nets
     - 601,302 (sign-off's cell_area_um2)
     - r5_routed_signoff.rst
   * - s6
     - 6e9da5a, NUM_BASIS 2
     - whole sign-off on r5, both modes
     - -0.297
     - n/a
     - +0.048
     - 0
     - 30 DRC, 8 LVS shorts
     - 601,302 (sign-off's cell_area_um2)
     - r5_routed_signoff.rst
   * - k5
     - 6e9da5a, NUM_BASIS 2
     - r5 at the kit update's RC
     - -0.544
     - -8.112
     - +0.060
     - 0
     - n/a
     - 3,786 banned cells
     - r5_routed_signoff.rst
   * - x2
     - a188136, NUM_BASIS 2
     - global route, five-row margin bands open to repair
     - -1.178 (route_repair skipped)
     - -226.8
     - +0.051
     - 262
     - not routed
     - not recorded
     - x2_x3_bands_and_capture.rst
   * - x3
     - cc91019 (CORDIC restructured)
     - global route, capture fences in five-row bands
     - -0.795 after the tree
     - -54.3
     - +0.096
     - 1,377
     - not routed
     - not recorded
     - x2_x3_bands_and_capture.rst
   * - f9
     - cc91019
     - detailed route (14 passes, 3 antenna rounds), fill, GDS
     - +0.177 (flow's extraction)
     - 0
     - +0.096
     - 0
     - 0 markers, 7 antenna nets
     - 605,240 (sign-off's cell_area_um2)
     - f9_closing_run.rst
   * - s9
     - cc91019
     - whole sign-off on f9, both modes, SIGNOFF_RECORD=1
     - -0.003 (one scan_en endpoint)
     - -0.003
     - +0.025
     - 0
     - 0 DRC, LVS clean
     - 605,240 (sign-off's cell_area_um2)
     - f9_closing_run.rst
   * - k9
     - cc91019
     - f9 at the kit update's RC
     - +0.011
     - 0
     - +0.102
     - 0
     - n/a
     - 3,690 banned cells
     - f9_closing_run.rst
   * - e4
     - cc91019
     - ECO round, one pass, on a copy of f9's routed database (commit dd4d8f8)
     - -0.587 (sign-off's rules)
     - -2.549
     - +0.100
     - 142 GCells in its global route
     - 0 markers, 2 antenna nets
     - 1,824 slew misses, 93 capacitance misses
     - e4_eco_round.rst
   * - f10
     - cc91019
     - clean checkout of dd4d8f8 with build/ empty, through the detailed route
     - -0.895 (flow's extraction)
     - -94.478
     - +0.107
     - 2 GCells, so route_repair skipped
     - 0 markers, 5 antenna nets
     - another netlist order than f9's
     - closing_runs.rst
   * - e5
     - cc91019
     - ECO round, two passes, on a copy of f9's routed database (commit 7d2bf13), fill, GDS
     - +0.134 (sign-off's rules)
     - 0
     - +0.102
     - 0 and 2 GCells in its two global routes
     - 0 markers, 1 antenna net
     - 954 slew misses, 91 capacitance misses
     - closing_runs.rst
   * - s10
     - cc91019
     - whole sign-off on e5, both modes, SIGNOFF_RECORD=1 (commit 4d93b52)
     - +0.099
     - 0
     - +0.023 (shift, ff)
     - 0
     - 0 DRC, LVS clean; SIGNOFF FAIL (clocks at tt, a stale pending row)
     - 622,214 (sign-off's cell_area_um2)
     - closing_runs.rst
   * - c3
     - cc91019
     - tree stage alone with the scan_en and rst_core_n trees, on f11's stitched database (commit d7ac94c's cts.tcl)
     - +0.467 (estimates)
     - 0
     - +0.097 (ff)
     - n/a
     - n/a
     - n/a
     - f11_rebuild.rst
   * - fc2
     - cc91019
     - row C mirrored, enable and reset nets dont_touch in global placement; scratch build to the global route
     - -0.606 (global route, before route repair)
     - -6.548
     - +0.121 (ff)
     - 0 GCells; antenna repair stopped with DPL-0036 at row C's write inputs
     - n/a
     - n/a
     - f11_rebuild.rst
   * - b3
     - cc91019
     - kit ECO on the frozen design of e5 with the rip-up (commit 5881224), stopped in its detailed route
     - before repair -0.287
     - -0.754
     - n/a
     - 3,562 then 2 GCells (28,808 nets routed again)
     - 32,255 violations after three passes
     - n/a
     - f11_rebuild.rst
   * - b4
     - cc91019
     - as b3 with layer adjustments in the round (scratch change), stopped in its third global route
     - before repair -0.287
     - -0.754
     - n/a
     - 5,280, 371, then 126 GCells (44,671 nets)
     - n/a
     - n/a
     - f11_rebuild.rst
   * - f11
     - cc91019
     - clean clone, build/ empty, make at e113d87 to d7ac94c through the detailed route, then make signoff_frozen at eb56cb4 (ECO round, finish)
     - +0.479 (sign-off's rules, ECO round's after figure)
     - 0
     - +0.101 (ff)
     - 0 GCells
     - 0 markers, 0 antenna nets
     - 838 slew misses, 64 capacitance misses
     - f11_rebuild.rst
   * - s12
     - cc91019
     - whole sign-off on f11, both modes, SIGNOFF_RECORD=1 (flow of commit eb56cb4)
     - +0.479
     - 0
     - +0.034
     - 0
     - 0 DRC, LVS clean; SIGNOFF FAIL (stale antenna and clocks rows; electrical open; own clock skew and slew)
     - 630,088 (sign-off's cell_area_um2)
     - f11_rebuild.rst
   * - g12
     - cc91019
     - global route alone on f11's tree stage: as in the flow, with -resistance_aware, and with -critical_nets_percentage 10 as well
     - -1.038, -0.986, -0.986 (estimated)
     - n/a
     - n/a
     - 494, 493, 493 slew and load misses on the estimate
     - n/a
     - n/a
     - f12_rebuild.rst
   * - f12
     - cc91019
     - make in f11's clone from the tree stage at 601749e to 38cd034: nets split at 300 um, met3 adjustment 0.1, capture stage on the gate's side, slew upsizing in the ECO round
     - +0.357 (sign-off)
     - 0
     - +0.042
     - 0 GCells (6 before met3 went to 0.1)
     - 0 markers, 0 antenna nets
     - 160 slew misses, 65 capacitance misses
     - f12_rebuild.rst
   * - g13
     - cc91019
     - global route alone on f12's tree stage, four layer adjustment sets
     - -1.074 to -1.032 (estimated)
     - n/a
     - n/a
     - 6, 2, 0 and 0 GCells
     - n/a
     - n/a
     - f12_rebuild.rst
   * - s13
     - cc91019
     - whole sign-off on f12, both modes, SIGNOFF_RECORD=1
     - +0.357
     - 0
     - +0.042
     - 0
     - 0 DRC, LVS clean; SIGNOFF FAIL (clocks at tt, 20 pins at 167 ps; electrical open)
     - 637,305 (sign-off's cell_area_um2)
     - f12_rebuild.rst
   * - b6
     - cc91019
     - kit ECO on f11 (eco/eco.sh of dbb9c85, 7 threads), stopped in its detailed route
     - -0.043 after the swaps
     - -0.043
     - +0.109 (ff)
     - 6,677 GCells, then 17,828 nets after the rip-up
     - 21,129 violations after 8 passes
     - n/a
     - f12_rebuild.rst
   * - b7
     - cc91019
     - kit ECO on f11 with every net routed again (02306c1, reverted), stopped in its first detailed pass
     - -0.043 after the swaps
     - -0.043
     - +0.109 (ff)
     - 6,337 GCells
     - 68,013 violations in pass 0
     - n/a
     - f12_rebuild.rst
   * - p1
     - cc91019
     - f11's final database: 6 sites of room beside xor2_1 and xnor2_1, legalized, then the swaps with every other cell locked and a global route
     - n/a
     - n/a
     - n/a
     - 27 GCells (b7: 6,337)
     - n/a
     - n/a
     - f12_rebuild.rst
   * - s13p
     - cc91019
     - signoff run --only clocks,electrical on f12, with the pending list renewed from s13
     - n/a
     - n/a
     - n/a
     - n/a
     - clocks OPEN, electrical OPEN, each on its pending row
     - n/a
     - f12_rebuild.rst
   * - d1
     - cc91019
     - copy of f12's routed database: nets still detoured after the ECO round's passes routed again, then the antenna rounds
     - +0.357
     - 0
     - +0.106 (ff)
     - 4 GCells in the round's route
     - 0 markers, 0 antenna nets
     - 148 slew misses (f12: 160), 64 capacitance misses
     - f12_rebuild.rst
   * - f13
     - cc91019
     - make in a clone at ae9f885 (room for the swaps) from the tree stage, over f12's placement; not finished (in the ECO round's first pass)
     - -0.118 after the detailed route (extracted); -0.658 before the ECO round
     - -1.251
     - -0.000 (ff)
     - 0 GCells; 109 in the ECO round's first route
     - 0 markers, 0 antenna nets after the detailed route
     - 972 slew misses before the ECO round
     - f12_rebuild.rst
   * - f13b
     - cc91019
     - f13's ECO round again at commit 5da80ca (detoured clock nets routed again), from f13's detailed route; stopped in the first pass's detailed route (14 violations from the 43rd iteration on, stopped in the 60th)
     - -0.658 before the round (extracted)
     - -11.090 before the round
     - +0.069 (ff) before the round
     - 96 GCells and 51 detoured nets in the round's first route; 9,805 nets added around them
     - 14 violations in the round's first pass
     - 972 slew misses before the round
     - f13_clock_detours.rst
   * - gc1
     - cc91019
     - global route alone on f13's tree-stage database, clock nets routed first (global and detailed), then the other nets
     - -0.601 (global route estimate)
     - n/a
     - +0.082 (ff)
     - 13 GCells, all at row C's dout1 pins
     - clock nets: 0 markers
     - n/a
     - f13_clock_detours.rst
   * - e9p
     - cc91019
     - kit ECO (eco/eco.sh at 5da80ca, 6 threads) on f13's route_detail database; stopped in its detailed route (15 violations, stopped in the 55th iteration)
     - -1.036 before, -1.114 after the swaps (new RC)
     - -28.210 after the swaps
     - +0.045 (ff) before
     - 516 GCells in the first route; 0 after 11,448 nets were added around them
     - 15 violations
     - 3,389 banned cells swapped, 0 moved
     - f13_clock_detours.rst
   * - gc3
     - cc91019
     - gc1's routes, then the detailed route of every net over the clock wires (10 threads, no antenna rounds, no route repair), in a scratch session
     - -0.318 (extracted)
     - -0.972
     - +0.103 (ff)
     - 13 GCells at the global route
     - 0 markers after 16 iterations (32 min)
     - own clock checks: 0.523 ns slew at one pin at ss, skew 0.675 ns, every other item passes
     - f13_clock_detours.rst
   * - gc4
     - cc91019
     - f13's tree stage; clock nets and row C's dout1 nets routed first, globally and in detail, then the global route of the rest (8 threads, scratch session)
     - n/a
     - n/a
     - n/a
     - 0 GCells (gc3: 13)
     - 0 markers on the first nets; antenna repair stopped with signal 11
     - n/a
     - f14_clock_first.rst
   * - e14u
     - cc91019
     - ECO round (rip-up limit 200) on gc3's routed database, 6 threads, scratch; stopped in its first antenna round (DPL-0011)
     - n/a
     - n/a
     - n/a
     - 16 GCells, 49 detoured nets, no rip-up
     - 0 violations in the 7th iteration
     - n/a
     - f14_clock_first.rst
   * - f14
     - cc91019
     - f13's stages to the tree stage, then make at f1e608a to 62d9f80 (clock nets and row C's dout1 nets routed first, route_eco without rip-up below 1,000), through finish
     - -19.173 (s14); +0.098 extracted after the detailed route
     - -45.892 (s14)
     - +0.040 (shift, ff)
     - 0 GCells at the global route; 28 and 123 in the ECO round's two passes
     - 0 markers; 0 antenna nets
     - 637,755 (s14)
     - f14_clock_first.rst
   * - s14
     - cc91019
     - make signoff_frozen on f14 with SIGNOFF_RECORD=1 (in a clone, so the lock was not compared)
     - -19.173 (func, ss)
     - -45.892
     - +0.040
     - n/a
     - DRC and LVS clean
     - SIGNOFF FAIL: slack failed; clocks (153.97 ps at tt, one leaf) and electrical open; every own check passes
     - f14_clock_first.rst
   * - s14p
     - cc91019
     - signoff run --only clocks,electrical on f14 with the pending list renewed after s14
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clocks and electrical OPEN on their rows
     - f14_clock_first.rst
   * - k14
     - cc91019
     - kit ECO (make eco at 62d9f80, 8 threads) on f14's final database; stopped in its detailed route (8,313 violations after the 6th iteration)
     - -21.541 before, -21.120 after the swaps (new RC)
     - -52.334 after the swaps
     - +0.107 (ff) before
     - 1,669 GCells in the first route; 3 after 9,305 nets were added around them
     - 8,313 violations
     - 3,357 banned cells swapped, 0 moved
     - f14_clock_first.rst
   * - t15
     - cc91019
     - f14's global route; route_repair with slew and load repair on the global route before its setup rounds (8 threads, scratch)
     - +0.057 (global-route estimates)
     - 0.000
     - +0.101 (ff)
     - 0 GCells after the incremental routes
     - n/a
     - slew misses 541 to 50, capacitance 70 to 0 (64 row C dout1 pins kept apart)
     - f15_global_repair.rst
   * - f15a
     - cc91019
     - make at 2629714 from f14's stitched database: leaves split above 95 fF on the spanning-tree estimate; stopped in the detailed route
     - -0.846 (global route, repair skipped)
     - -16.006
     - +0.102 (ff)
     - 88 GCells, all in the read gaps
     - n/a
     - n/a
     - f15_global_repair.rst
   * - f15b
     - cc91019
     - make at 7a19d93: the same with the read gaps' leaves left whole; stopped in the detailed route
     - n/a (repair skipped)
     - n/a
     - n/a
     - 6 GCells, east read gap
     - n/a
     - n/a
     - f15_global_repair.rst
   * - f15c
     - cc91019
     - make at c844c54: f14's tree, clock route and global route, t15's route_repair; the detailed route stopped on the placement check
     - n/a
     - n/a
     - n/a
     - 0 GCells
     - 0 markers and 0 antenna nets after three rounds; DPL-0011 at two cells' padding, no database written (116 min)
     - n/a
     - f15_global_repair.rst
   * - f15
     - cc91019
     - make at 37e22ed from route_detail on, after f15c; then at d95a78c the ECO round and the finish stage; sign-off s15 (SIGNOFF FAIL: slack; clocks and electrical open)
     - -4.096 (s15); -0.573 before the ECO round, -8.608 after its first pass
     - -8.609 (s15)
     - +0.051 (s15)
     - 0 GCells at the global route; 37 and 120 in the ECO round's passes
     - 0 markers, 0 antenna nets; DRC and LVS pass in s15
     - 638,198 (s15); slew misses 237, capacitance 68 at ss
     - f15_global_repair.rst
   * - t16
     - cc91019
     - f15's global route; route_repair with setup repaired to 0.6 ns (4 threads, scratch)
     - +0.530 (global-route estimates; f15: +0.057)
     - 0.000
     - +0.101 (ff)
     - 0 GCells after the incremental route
     - n/a
     - slew misses 73; 114 resized, 27 buffers, 2 clones
     - f15_global_repair.rst
   * - t17
     - cc91019
     - f15's detailed route; ECO round with rip-up around every detoured net (7 threads, scratch); stopped before its detailed route
     - n/a
     - n/a
     - n/a
     - 0 GCells after 8,624 nets were added around 41 detoured nets
     - n/a
     - n/a
     - f15_global_repair.rst
   * - t18
     - cc91019
     - f15's detailed route; ECO round at 6b7e6c9, each step kept only if it does better (7 threads, scratch)
     - -0.571 (pass 1 at -8.608 taken back; detour step kept)
     - -0.644
     - +0.106 (ff)
     - 37 GCells in pass 1 (taken back); 0 in the detour step
     - 0 markers, 0 antenna nets
     - slew misses 256, capacitance 64
     - f15_global_repair.rst
   * - f16
     - cc91019
     - make at 6b7e6c9 from route_repair on, over f15's stages to the global route; setup repaired to 0.6 ns; the ECO round kept nothing; sign-off s16 (SIGNOFF FAIL: slack; electrical open)
     - -0.530 (s16); +0.530 on the global route's estimates
     - -0.596 (s16)
     - +0.057 (s16)
     - 0 GCells at the global route; 85 in the round's pass 1, taken back
     - 0 markers, 0 antenna nets; DRC and LVS pass in s16
     - 635,235 (s16); slew misses 315, capacitance 64 (row C only); clock pin slew 135.9 ps at tt
     - f16_setup_margin.rst
   * - k15n
     - cc91019
     - kit ECO (eco/eco.sh at 2929746, 7 threads, scratch) on f15's final database, without rip-up; stopped in its detailed route
     - -3.859 after the swaps (new RC)
     - -12.729 after the swaps
     - +0.109 (ff) after the swaps
     - 1,464 GCells, 37 detoured nets; no net added
     - 27,380 violations at the first iteration, 828 after 17 (52 min)
     - 3,354 swapped, 0 moved; 133 added, 1,035 resized beyond the swaps
     - f16_setup_margin.rst
   * - s17
     - d0ef3ce
     - sign-off of f16's database with the two-cycle shape paths in the SDC (SIGNOFF OPEN: electrical on its pending row; own clock slew missed)
     - +0.547
     - 0.000
     - +0.057 (shift, ff)
     - n/a
     - DRC and LVS pass
     - 635,235; slew misses 315, capacitance 64 (row C only)
     - s17_shape_paths.rst
   * - t19
     - d0ef3ce
     - f16's routed database, bank 1's capture feed destroyed and routed again on met3 and met4 (scratch, 8 threads); not kept
     - n/a
     - n/a
     - n/a
     - 0 GCells; the net came back 2,322 um long against 1,365
     - 0 markers, 0 antenna nets
     - own clock slew 0.659 ns at ss against 0.592
     - s17_shape_paths.rst
   * - t20
     - d0ef3ce
     - f18's first start by make at f449132: the tree with relays on the capture feeds of banks 1 and 3; stopped after the clock route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clk skew 0.770 ns at ss on estimates, over 0.7; clock slew 0.383 ns
     - f18_rebuild.rst
   * - t21, t22a, t22b
     - d0ef3ce
     - route_global on f18's clock route with 100 extra iterations (t21), met4 unadjusted (t22a), met3 and met4 unadjusted (t22b)
     - -0.481 (t22b, estimates)
     - -4.491 (t22b)
     - +0.077 (t22b)
     - 1 GCell (t21, t22a); 0 (t22b)
     - n/a
     - t22b: 3,607,589 um of wire against 3,699,759
     - f18_rebuild.rst
   * - k16
     - cc91019
     - kit ECO (eco/eco.sh at 199fdc0, 7 threads, scratch) on f16's final database, without rip-up; ended on 6 router markers, no finish stage
     - -0.973 before the swaps, -17.413 at the end (new RC, one-cycle shape paths)
     - -101.852 at the end
     - +0.106 (ff) at the end
     - 702 GCells, 47 detoured nets; 11,264 nets routed again
     - 38 markers after 64 iterations (52 min); 6 shorts and 0 antenna nets after two antenna rounds (142 min in all)
     - 3,376 swapped, 0 moved, 0 banned left; 159 added, 1,332 resized beyond the swaps; 1,327 slew and 78 capacitance misses
     - f18_rebuild.rst
   * - f18
     - 965ba94 (netlist equal to cc91019's)
     - make from synthesis at 965ba94 (8 threads): relayed capture feeds, capture lead 0.2 ns, global route without met3 and met4 adjustment; the ECO round kept its detour step; sign-off s18 (SIGNOFF OPEN: electrical on its pending row; every own check met)
     - +0.760 (s18); +0.561 on the global route's estimates
     - 0.000 (s18)
     - +0.095 (s18)
     - 0 GCells at the global route; 89 in the round's pass 1, taken back
     - 0 markers, 0 antenna nets; DRC and LVS pass in s18
     - 636,423 (s18); slew misses 298, capacitance 64 (row C only); clock pin slew 146.9 ps at tt
     - f18_rebuild.rst
   * - exp
     - 965ba94 (netlist equal to cc91019's)
     - trial: f18's final database with the kit update's swaps, global route of the 8,167 changed nets alone and of every net
     - n/a
     - n/a
     - n/a
     - alone: 108 GCells, 15 nets detoured; every net: 31 GCells, none detoured
     - n/a
     - n/a
     - f19_guided_routes.rst
   * - f19
     - 965ba94 (netlist equal to cc91019's)
     - f18 to route_detail, then route_eco and finish at b86fcb4 (t23, 7 threads): changed nets routed on a global route of every net; both passes and the detour step kept; sign-off s19 (SIGNOFF OPEN: electrical on its pending row; every own check met)
     - +0.699 (s19)
     - 0.000 (s19)
     - +0.095 (s19)
     - 30 and 42 GCells in the passes' routes of every net
     - 0 markers, 0 antenna nets; DRC and LVS pass in s19
     - 638,881 (s19); slew misses 76 at ss, 2 at tt and ff (worst 1.059 ns on net26542, detoured); capacitance 64 (row C only); clock pin slew 149.1 ps at tt
     - f19_guided_routes.rst
   * - k18
     - 965ba94 (netlist equal to cc91019's)
     - kit ECO (eco/eco.sh at b86fcb4, 8 threads, scratch) on f18's final database, guides from a route of every net; 0 markers after its antenna rounds; the repair pass after them stopped (stray bracket), so no finish stage
     - +0.351 before the swaps, +0.250 after the route (new RC)
     - 0.000 after the route
     - +0.110 (ff) after the route
     - 157 GCells in the route of every net, 7 of 11,155 changed nets detoured; the pass's: 1,378, 21
     - 0 markers after 28 iterations (43 min), 0 antenna nets after two rounds; the pass: 26 markers after 64
     - 3,378 swapped, 0 moved, 0 banned left; 153 added, 1,323 resized beyond the swaps; 973 slew and 64 capacitance misses at ss after the route
     - f19_guided_routes.rst
   * - k19, sk19
     - 965ba94 (netlist equal to cc91019's)
     - kit ECO (eco/eco.sh at 6e653cb, 14 threads, scratch) on f19's final database to its finish stage in 93 min; sign-off sk19 (SIGNOFF FAIL: clocks 159.2 ps at tt, record without a row; electrical open; every own check met)
     - +0.344 before the swaps, +0.211 at the end (sk19, new RC)
     - 0.000 (sk19)
     - +0.098 (sk19)
     - 146 GCells in the route of every net, 5 of 10,152 changed nets detoured
     - 0 markers after 34 iterations, 0 antenna nets after one round; DRC and LVS pass in sk19
     - 668,885 (sk19); 3,342 swapped, 0 banned left, 1.68% changed beyond the swaps; slew misses 740 at ss, capacitance 64
     - f19_guided_routes.rst
   * - f20
     - cdaf6dd (input stage and register bus mends)
     - make from synthesis in an empty build folder, 14 threads; route_detail stopped twice (425 violations after 16 iterations in 196 min; run again from route_repair, 360 after 17 iterations in 3 h 49 min), every late marker in the register file's spot; no route_eco, finish or sign-off; replaced by f21
     - +0.605 (route_repair, estimates)
     - 0.000 (route_repair)
     - +0.102 (route_repair)
     - 0
     - not finished
     - 64,880 cells at synthesis; slew misses 39 at ss after route_repair (estimates)
     - f20_rtl_mends.rst
   * - t24
     - cdaf6dd
     - f20 with one site of padding on each side of u_regs's gates at each legalization; stopped after 3 iterations of its detailed route
     - +0.605 (route_repair, estimates)
     - 0.000 (route_repair)
     - +0.102 (route_repair)
     - 0
     - 36,398 violations after iteration 2 (f20: 36,795), 3,028 markers in the spot (f20: 2,861)
     - 1,303 cells in the spot's box against 1,297; not taken
     - f21_register_file_spot.rst
   * - t25
     - cdaf6dd
     - f20 with a partial placement blockage over the register file's spot during global placement (maximum density 70%, then 80%); the placement diverged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - capture fences' target density below zero (GPL-0307, GPL-0305); not taken
     - f21_register_file_spot.rst
   * - f21
     - cdaf6dd RTL, flow with the register file's gates inflated during global placement
     - make from place_global on f20's synthesis, floorplan and grid, 14 threads; route_detail in 89 min (1,527 violations after iteration 4 against f20's 5,619, 0 after 11, antenna nets 236, 10, 1, 0); route_eco at 9b16901 in 87 min (both passes and the detour step kept), finish
     - +0.561 (route_eco's extraction; -0.156 at route_detail, the scan_mode recovery path)
     - 0.000 (route_eco)
     - +0.097 (route_eco)
     - 0
     - 0 markers, 0 antenna nets (route_eco)
     - route_global 3,546,531 um (f20 3,618,787); slew misses 58 and load misses 65 at ss after route_eco
     - f21_register_file_spot.rst
   * - s21a
     - cdaf6dd
     - whole sign-off (SIGNOFF_RECORD=1 THREADS=2 flow/signoff.sh at 54e9e04) on f21 with its first route_eco, whose pass 1 was given back; SIGNOFF FAIL (slack: scan_mode recovery at ss; electrical open); every own check met
     - -0.151 (recovery, scan_mode to u_regs.basis RESET_B); +0.541 setup
     - -1.085 (9 recovery endpoints)
     - +0.085 (shift, ff)
     - n/a
     - DRC and LVS pass; clocks 133.2 ps at tt
     - 637,071; slew misses 127 at ss, none at tt or ff; capacitance 64
     - f21_register_file_spot.rst
   * - s21
     - cdaf6dd
     - whole sign-off (SIGNOFF_RECORD=1 THREADS=2 flow/signoff.sh at aef6034) on f21 after route_eco at 9b16901; SIGNOFF FAIL (clocks 181.4 ps at tt at one u_ct_addr leaf; electrical open); every own check met
     - +0.520 (setup); +0.532 (recovery)
     - 0.000
     - +0.085 (shift, ff)
     - n/a
     - DRC and LVS pass; 0 antenna nets
     - 639,646; slew misses 58 at ss, 2 at tt; capacitance 65 at ss (row C and one net that legalization stretched)
     - f21_register_file_spot.rst
   * - k21
     - cdaf6dd
     - kit ECO (make eco at 9b16901, 14 threads) on f21's final database to its finish stage in 63 min
     - +0.382 before the swaps, +0.343 at the end (round's extraction, new RC)
     - 0.000
     - +0.099 (round's extraction)
     - 76 GCells in the route of every net, 7 of 10,200 changed nets detoured
     - 0 markers after 15 iterations, 0 antenna nets after one round (32 diodes)
     - 3,337 swapped, 0 banned left; 97 added and 1,052 resized beyond the swaps; slew misses 746 at ss, capacitance 64
     - f21_register_file_spot.rst
   * - sk21
     - cdaf6dd
     - ECO sign-off (THREADS=6 LEVEL=eco SIGNOFF_RECORD=1 flow/signoff.sh at aef6034) on k21; SIGNOFF FAIL (clocks 229.9 ps at tt; electrical open); every own check met
     - +0.323 (new RC)
     - 0.000
     - +0.088 (shift, ff)
     - n/a
     - DRC and LVS pass; 0 antenna nets
     - 669,276; slew misses 746 at ss, 11 at tt, 1 at ff; capacitance 64
     - f21_register_file_spot.rst
   * - f22
     - cdaf6dd RTL, f21's flow with resized cells that legalization pushes over 20 um given back their size and place (64199d2)
     - make in an empty build folder, 14 threads: route kit_update at 22ceb3a (every figure up to route_detail equal to f21's; route_detail in 57 min), finish at 64199d2 (route_eco in 37 min, both passes kept, 65 and 69 cells given back; finish 25 s)
     - +0.580 (route_eco's extraction; -0.156 at route_detail)
     - 0.000 (route_eco)
     - +0.097 (route_eco)
     - 0
     - 0 markers, 0 antenna nets (route_eco)
     - no cell moved more than 19.7 um from route_detail to finish (f21: 194.5); slew misses 65 and load misses 64 at ss after route_eco
     - f22_resized_cells.rst
   * - s22
     - cdaf6dd
     - whole sign-off (SIGNOFF_RECORD=1 THREADS=3 flow/signoff.sh at 64199d2) on f22; SIGNOFF OPEN (electrical open; clocks 136.1 ps at tt, passed); every own check met
     - +0.544 (setup); +0.542 (recovery)
     - 0.000
     - +0.085 (shift, ff)
     - n/a
     - DRC and LVS pass; 0 antenna nets
     - 638,960; slew misses 65 at ss, 1 at tt; capacitance 64 (row C)
     - f22_resized_cells.rst
   * - k22
     - cdaf6dd
     - kit ECO (make eco at 64199d2, 14 threads) on f22's final database to its finish stage in 45 min
     - +0.395 before the swaps, +0.370 at the end (round's extraction, new RC)
     - 0.000
     - +0.099 (round's extraction)
     - 75 GCells in the route of every net, 7 of 10,139 changed nets detoured
     - 0 markers after 15 iterations, 0 antenna nets after one round (38 diodes)
     - 3,338 swapped, 0 banned left; 96 added and 973 resized beyond the swaps, 143 given back; slew misses 910 at ss, capacitance 64
     - f22_resized_cells.rst
   * - sk22
     - cdaf6dd
     - ECO sign-off (THREADS=6 LEVEL=eco SIGNOFF_RECORD=1 flow/signoff.sh at 97ef0de) on k22; SIGNOFF OPEN (electrical open; clocks 141.1 ps at tt, passed); every own check met
     - +0.326 (new RC)
     - 0.000
     - +0.088 (shift, ff)
     - n/a
     - DRC and LVS pass; 0 antenna nets
     - 668,147; slew misses 910 at ss, 20 at tt, 6 at ff; capacitance 64
     - f22_resized_cells.rst
   * - k14b
     - cc91019
     - kit ECO (eco/eco.sh at 62d9f80, 6 threads) on f14's final database; stopped in its detailed route
     - -21.541 before, -21.120 after the swaps (new RC)
     - -52.334 after the swaps
     - +0.107 (ff) before
     - 1,669 GCells in the first route; 3 after 9,305 nets were added
     - 40,196 violations at the first iteration, 65 after 51 (4 h 10 min), then guides-tiles iterations
     - 3,357 swapped, 0 moved; 133 added, 1,098 resized beyond the swaps
     - f14_clock_first.rst
