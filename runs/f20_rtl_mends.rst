=====================================================
f20: input stage and register bus mends, a new layout
=====================================================

Two defects lost data or hung with legal input. Both were mended in the RTL
at commit cdaf6dd, and the frozen design was built again by make from
synthesis (f20), since the machine's earlier build folders were gone and an
ECO on f19 could not have been checked against a database that no longer
existed.

ENABLE falling while a group waits in the input buffer
======================================================

wf_in_stage decided whether the head of its skid buffer belonged to a group
from cfg_enable as it was when the head was processed. A group's first write
waits for the reads of the group before (ordering rule 1), so with slow reads
its first one or two samples could sit at the head for hundreds of cycles.
ENABLE falling in that time made the stage hunt, the head was discarded, and
the rest of the group followed as input before a frame start. The same read
of cfg_enable dropped a frame start that waited for the restart grant, and
the stop flag applied a fall to the next group when that group's first
sample already waited behind the last sample of the group before.

Each entry now carries ENABLE as it was at the sample's acceptance, and
whether ENABLE was 0 at any cycle since the sample before. A group starts
only at a sample taken with ENABLE 1 and no fall before it, a fall carried by
a later sample of the group ends the frame with the group, and a frame start
is judged by its own ENABLE. cfg_enable is read only where a sample enters
the buffer.

Bench trials, in the config test: N = 11, G = 1, a basis loaded, m_axis_tready
1 in 5 cycles, groups 0 to 3 of one frame and the first samples of group 4,
then CONTROL written 0, then the rest.

.. list-table::
   :header-rows: 1

   * - trial
     - expected
     - before the mend (RTL of 36b71ea)
     - after (cdaf6dd)
   * - 1 sample of group 4 accepted before the write
     - 110 transfers
     - 88
     - 110
   * - 2 samples accepted before the write
     - 110
     - 88
     - 110
   * - 0 samples (the fall before group 4)
     - 88
     - not run (the test stops at the first miss)
     - 88
   * - a frame start inside group 4 waiting for the restart when ENABLE
       falls; one group after it taken with ENABLE 0
     - 110, STATUS.FRAMING_ERROR set
     - 88
     - 110

The before column was run with the new bench on the old RTL (Verilator, seed
1), each trial first in its own build.

Register bus readies and request cleared inside a cycle
=======================================================

The ready registers of wf_axil_slave and the request of wf_reg_cdc were
cleared asynchronously by rst_axil_n AND core_ready_axil, and core_ready_axil
falls at once with rst_n. With rst_n falling 3 ns before an edge, arready was
cleared inside the cycle. The slave saw no handshake at the edge and stayed
in READ, while a master whose input path is longer than 3 ns (the constraints
leave it 13.3 ns) had taken arready as 1, lowered arvalid and waited for
rvalid for ever. Cleared the same way, the request made crossing_done fall
inside a cycle, and the slave's state and its response registers could
resolve that edge differently.

Both now reset only on rst_axil_n. The core reset reaches them through the
synchronized core_ready: a ready can still be 1 at the first three edges after
rst_n falls, and an access taken there ends with SLVERR through aborted or
wait_abort, and the request is cleared by request_clear within three cycles,
well inside the 8 cycles that rst_n is held, so it never reaches the core.

The bench's master now can take the readies through an input delay. New
trials in the reset_bus test: rst_n falls 1, 3, 6 and 12 ns before the edge
after arready (a read) or awready and wready (a write) rose, the master
sampling 0.5 ns earlier still.

.. list-table::
   :header-rows: 1

   * - trial
     - before the mend
     - after
   * - read, rst_n 1 ns before the edge
     - no response (400 cycles)
     - SLVERR, then THRESHOLD 1 at its reset value and normal accesses
   * - the other seven
     - not run (the test stops at the first miss)
     - SLVERR each

The bench's assertion that no ready is 1 while rst_n is asserted now allows
the first three edges, which the synchronizer takes.

Front checks at cdaf6dd
=======================

`signoff run --only lock,design,bench,coverage,mutants` (-j 2): bench 15 of 15
items, line coverage 99.47%, branch coverage 98.37%, mutants 28 of 30 and 20
of 20, the same two survivors (their proofs pass, make formal). xprop and the
shape assertion's fault run pass. CI (.ci/run in a clean clone, empty HOME)
passed 8 of 8 at f3bb58a and at a745f81.

The new layout f20
==================

`make finish kit_update` at cdaf6dd in an empty build folder, THREADS and
ROUTE_THREADS 14.

.. list-table::
   :header-rows: 1

   * - stage
     - f20 at cdaf6dd (14 threads)
     - f18 at 965ba94 (8 threads)
   * - synthesis
     - 64,880 cells
     - 64,631 cells
   * - place_global, place_repair
     - 1,129 s, 1,146 s
     - about 11 min each
   * - cts: setup at ss after repair (estimates)
     - +0.573 ns
     - +0.600 ns
   * - route_global
     - 0 overflow, 3,618,787 um
     - 0 overflow, 3,607,589 um
   * - route_repair: setup at ss on global route estimates
     - +0.605 ns (hold at ff +0.102 ns)
     - +0.561 ns
   * - route_detail
     - 425 violations after 16 iterations (196 min); not finished at this commit
     - 0 markers

Synthesis at 36b71ea, the commit before the mends, with the same script
(flow/synth.tcl, make synth in a scratch folder on this machine) gives 64,637
cells, against f18's 64,631 for the same RTL. By unit, f20's 243 more are
+125 in u_in_stage, the mend's own logic, and +118 in units whose RTL did not
change (u_projector +49, u_rotator +37, u_estimator +32, u_regs +9, u_ct_addr
-6, the two bus units -3 together): ABC maps an unchanged unit somewhat
differently once the design around it changes.

The clock tree check on the designed tree (estimated parasitics) passed all
72 checks: clk insertion 3.424 ns, skew 0.558 ns and slew 0.375 ns at ss.

Placement took 19 minutes a stage at 14 threads, against about 11 at 8 in
f18's build on another machine. The detailed route's
later iterations ran on one or two cores for about 10 minutes each, since the
few regions with violations left hold little parallel work.

The violations left sit in the corner that run r3 found hottest, the register
file's (runs/r3_detailed_route.rst). The report after iteration 15
(route_detail/reports/drc.rpt-15.rpt) lists 425: 306 shorts, 118 metal spacing
and 1 cut spacing, nearly all on met1.

.. list-table::
   :header-rows: 1

   * - 100 um square (x, y from)
     - violations
   * - 900, 100
     - 268
   * - 800, 100
     - 82
   * - 900, 0
     - 36
   * - 1000, 100
     - 20
   * - elsewhere
     - 19

Of the nets named in them, 321 belong to u_regs and 144 are cfg_basis bits,
66 u_projector's and 34 u_reconstructor's. After iterations 10 to 15 the count was 835, 609, 517,
451, 438 and 425.

The route_eco and finish stages, the frozen sign-off, the kit-update ECO on
f20 and its sign-off have not been run, so no figure of the README's targets
table comes from f20.
