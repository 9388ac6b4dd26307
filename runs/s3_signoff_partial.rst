================================================
s3: sign-off checks on the repaired global route
================================================

Commit 0a5017f (flow) on RTL 6e9da5a. The database of run g11 (global route,
antenna repair and timing repair) was given to ``signoff run`` in place of
the final one, in two ``--only`` runs, while its detailed route (run r3) was
running. The detailed route with its antenna rounds off adds no cell, so
this netlist is the one that the final database will carry. The whole run
on the routed database has not been made.

Function and logic, ``-j 3``:

===========  ==========  ===============================================
check        result      figures and notes
===========  ==========  ===============================================
design       PASS        14 of 14 items
bench        PASS        14 of 14 runs, 1000 samples per 1000 cycles
coverage     PASS        3 of 3 items
mutants      PASS        28 of 30 and 20 of 20 caught
gatesim      PASS        20 of 20 items, synthesised and final netlist
size         PASS        64,305 cells at synthesis
equiv        PASS        6 of 6 items, with scan_en and scan_mode at 0
rtl          OPEN        31 of 6,857 registers (u_cordic_vec.theta)
                         unproved: z_stage[0..2][0] have no partner
structure    PASS        7 of 7 items, with the listed constant outputs
                         and unread inputs
crossings    PASS        8 of 8 items
frozen       N/A         nothing is frozen yet
===========  ==========  ===============================================

Layout, timing and project checks, ``-j 6``, on the same database:

===========  ==========  ===============================================
check        result      figures and notes
===========  ==========  ===============================================
lock         PASS        2 of 2 items
placement    PASS        4 of 4 items
macros       PASS        7 of 7 items
grid         FAIL        28,992 supply pins of cells added by repair on
                         no supply net; the finish stage runs
                         global_connect after fill
power, ir    ERROR       extraction found no routed net
corners,     ERROR       extraction found no routed net
clocks,
electrical,
sdc,
constrained,
exceptions
goals        ERROR       no bench figure in a run without the bench
record       ERROR       runs/signoff.csv has no row yet
===========  ==========  ===============================================

The timing, layout and deck checks wait for the routed database. The two
surviving mutants are those of the earlier runs: u_sched.adv stuck at 1
in the read-issue flag of wf_corner_turn, and wf_hold's write counter
without reset.
