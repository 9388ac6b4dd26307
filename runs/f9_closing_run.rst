=========================================
f9, s9: the closing run and its sign-off
=========================================

Run f9 is `make signoff` from the floorplan on, with the restructured CORDIC
(commit cc91019) and the flow of commit a6656dd; route_repair stopped there
(below) and was rerun from the global route with the flow of commit c1b04e6,
which the rest of the run followed. Sign-off run s9 is `SIGNOFF_RECORD=1 make signoff` on that database
at commit 114f458, which changed only the pending list and the formal
check's log folder, and renewed runs/signoff.csv.

Stages
======

==============  =======  ============================================
stage           time     result
==============  =======  ============================================
place_global    836 s    worst slack 0.82 ns (estimate, ideal clocks)
place_repair    864 s    81% of the core incl. SRAMs
cts             292 s    148 pads; own check on estimates passes
route_global    121 s    0 overflow, 2,584 diodes in five rounds
route_repair    43 s     ss setup -0.925 to +0.084 ns in one round
route_detail    2,723 s  0 markers after 14 passes, 3 antenna rounds
finish          26 s     GDS with its vias, labels and cells
==============  =======  ============================================

Placement and the tree ran at 8 threads and the detailed route at 14.

The first attempt of route_repair (with repair_design in each round) stopped
in its second round: repair had put ten wire buffers where no row lay within
reach (DPL-0036). Its first round had ended at -0.595 ns, against +0.084 ns
without repair_design, so repair_design now runs only after the tree.

Detailed route
==============

Markers by pass, against run r5 at the same global-route adjustments:

====  =======  =======
pass  f9       r5
====  =======  =======
0     41,990   43,830
1     28,272   29,559
3     5,891    13,334
4     1,345    6,162
6     207      4,100
9     88       3,519
13    0        (184 at pass 20)
====  =======  =======

The antenna rounds left 70, 16, 10 and then 7 nets. Nothing remained in the
CORDIC corner: the new CORDIC, the read-port strips and the hidden top rows
of the centre strip together removed r5's hotspot, and the run does not tell
them apart.

Clock tree on extracted parasitics (own check)
==============================================

=====================  ==============  ============  ======
item                   r5 (s6)         f9            limit
=====================  ==============  ============  ======
insertion, ss          3.655 ns        3.414 ns      4.0
skew, ss               0.780 ns        0.510 ns      0.7
clock slew, ss         0.533 ns        0.474 ns      0.5
SRAM capture, least    +0.023 ns (ff)  +0.026 (ff)   0
clock-pin slew, tt     288 ps          pass          150 ps
=====================  ==============  ============  ======

The clock-pin slew at tt is sign-off's clocks check, which passed with no
pin over 150 ps. Insertion leaves 0.586 ns for the kit update, which added
0.106 ns in run k5.

Sign-off
========

::

    SIGNOFF OPEN satun_wf (not signed off): 26 passed; open: antenna, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: OPEN (signoff OPEN, not signed off; every own miss listed
    in signoff/pending)

Against run s6, routing (0 router markers, 0 opens), DRC (236 rules, no
result), LVS (no short, no open), rtl (every register proved against the
RTL), clocks (clock-pin slew at tt within 150 ps) and the record now pass,
and the own checks all pass, the formal proofs of the two surviving mutants
included.

============================  ===============  ===============
figure                        s6 (r5)          s9 (f9)
============================  ===============  ===============
setup, func ss                -0.297 ns        -0.003 ns
setup, func tt / ff           +1.802 / +2.622  +2.638 / +3.264
hold, worst (shift ff)        +0.048 ns        +0.025 ns
hold, func ss / tt / ff       +0.312 / +0.176  +0.366 / +0.171
                              / +0.095         / +0.087
slew misses at ss             5,637            5,731
capacitance misses at ss      155              86
antenna nets                  57               7
router markers, DRC, LVS      184, 30, 8       0, 0, 0
IR drop VDD / VSS             6.74 / 6.91 mV   7.74 / 7.17 mV
power (workload, tt)          111.69 mW        115.19 mW
synthesized cells             64,305           64,631
============================  ===============  ===============

What fails
==========

- Slew over 0.5 ns at 5,731 pins at ss, 183 at tt and 76 at ff. Most are just
  over (median 0.55 ns). 1,353 are antenna diodes that the global route added
  after the tree stage's slew repair, and the tree stage repairs on estimated
  parasitics with no margin, so the extracted slews come out higher. The ECO
  round on the routed database that would repair them on extracted
  parasitics does not run yet.
- Capacitance over the SRAM outputs' 27.56 fF at 86 pins. 64 are dout1 of
  banks 4 and 5 (row C), whose capture registers stay in the centre strip,
  because every north band tried overflowed the global route (runs x2, x3
  and f8, record x2_x3_bands_and_capture.rst). 20 are dout1 of banks 0 to 3,
  whose fenced capture registers stand up to the far end of the 683 um fence
  from some pins: the fence spans the macro, not the dout1 pins, and the
  placer orders the registers by their loads.
- 7 antenna nets after three rounds, six of them SRAM inputs.
- One setup endpoint at ss, by 0.003 ns: scan_en into the SCE pin of
  u_in_stage.head_data[9]. Every functional path meets.

Margin for the kit update
=========================

The routed database was timed again at the kit update's RC (make
kit_update_timing, run k9, on the flow's extraction rules, so its figures are
the flow's and not sign-off's):

=====  ======  ==================  ==================  ======
mode   corner  setup WNS (ns)      insertion (ns)      banned
=====  ======  ==================  ==================  ======
func   ss      +0.119 to +0.011    3.335 to 3.459      3,690
func   tt      +2.593 to +2.363    1.986 to 2.056
func   ff      +3.007 to +2.773    1.378 to 1.426
shift  ss      +3.971 to +3.731    3.335 to 3.459
=====  ======  ==================  ==================  ======

Hold improved everywhere (ss +0.377 to +0.397 ns, ff +0.091 to +0.102 ns).
The banned cells are 3,091 xor2_1, 578 xnor2_1 and 21 mux2_1.

Sign-off's worst setup slack at ss in func is -0.003 ns (the scan_en path
above). Timed again with sign-off's ss SPEF and the flow's func constraints
(scan inputs free, as sign-off times them), 300 endpoints lie within 0.5 ns
of failing: 58 in the input stage and 51 in the register bus, mostly behind
scan_en and the resets, 51 reset recovery checks in the write address
generator, 33 in the output stage, 8 in the reconstructor and 2 in the
CORDIC (worst +0.38 ns). That count is the project's own, from OpenSTA's
end-point report, not a sign-off figure.
