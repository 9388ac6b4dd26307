=====================================
s17: two-cycle shape paths, and t19
=====================================

s16 missed setup at ss by 0.530 ns on two endpoints,
u_ct_addr.group_last_addr[11] and [10], both from u_regs.cfg_pulses. The
corner turn keeps group_last_addr (N x 2G - 1) and last_row_start
((N - 1) x 2G) in registers fed straight from SHAPE, and each is a 5 x 7 bit
multiply of 19 adder cells, about 12 ns at ss. SHAPE changes only while
ENABLE is 0 and the block is idle, and ENABLE can rise only with a later
register write, which reaches the core through the crossing's four-phase
handshake several clk cycles later. So the paths from cfg_pulses and
cfg_gates into those 22 flops are given two cycles in the functional SDC
(commit d0ef3ce), with hold at the launch edge.

The proof is an assertion in wf_ct_addr: at the two edges after cfg_pulses or
cfg_gates changes, no write is requested, no read is loaded and the stride
multiplier is idle. It runs in every testbench run, and the sign-off bench
passed with it (15 of 15). tests/shape_settle_fault.sh builds the testbench
on a copy of the RTL whose register file takes SHAPE at any time, and the
register test then trips it::

    shape_settle_fault: PASS: the assertion fails on the broken copy ([9754000] %Error:
    wf_ct_addr.sv:356: Assertion failed in satun_wf_tb.dut.u_ct_addr: corner-turn shape
    registers used within two cycles of a SHAPE change)

Synthesis reads the RTL with --ignore-assertions, so the netlist does not
change.

Sign-off s17
============

`SIGNOFF_RECORD=1 THREADS=8 flow/signoff.sh` at d0ef3ce, on a build folder
that holds f16's stages (hard links), so the layout is f16's and only the
constraints are new. It wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - s17 on f16
     - s16 on f16
   * - result
     - SIGNOFF OPEN: 28 passed, electrical open on its pending row
     - SIGNOFF FAIL: 27 passed, slack failed, electrical open
   * - setup at ss
     - +0.547 ns
     - -0.530 ns on 2 endpoints
   * - exceptions, excepted endpoints
     - 14, 6,636
     - 12, 6,592
   * - hold, recovery
     - +0.057 ns, +1.053 ns
     - the same
   * - slew and capacitance misses at ss
     - 315 and 64
     - the same
   * - own clock slew at ss
     - 0.592 ns at clk_capture124321/A, 0.514 ns at clk_capture324319/A: missed
     - the same

The exceptions check passes and notes that the multicycle paths at
constraints/satun_wf_func.sdc lines 36 and 37 need the project's proof or
assertion, which is the one above.

Trial t19: the feed routed again
================================

Bank 1's capture feed clk_feed_capture124323 had been moved to met1 and met2
by route_detail's antenna rounds (1,048 of its 1,365 um). A stage on f16's
routed database took the inner clock nets with pins 400 um or more apart and
half their wire on met1 and met2 (only that net), destroyed their wires and
routed them again on met3 and met4, in 5 minutes with 0 markers and 0
antenna nets. The global router found the straight way's tracks taken and
sent the net round: 2,322 um (1,684 on met3, 577 on met4), and the slew at
clk_capture124321/A went from 0.592 to 0.659 ns at ss. The stage was not
kept.

The feed's length is the cause, not its layers. Each capture feed is one
buf_16, and at ss its output slew grows by about 1.5 ns per pF:

.. list-table::
   :header-rows: 1

   * - feed (f16, extracted at ss)
     - wire
     - load
     - slew at driver
     - slew at the capture stage
   * - bank 0, clk_feed_capture024322
     - 803 um
     - 0.184 pF
     - 0.301 ns
     - 0.307 ns
   * - bank 3, clk_feed_capture324325
     - 1,403 um, 1,280 on met3 and met4
     - 0.297 pF
     - 0.460 ns
     - 0.514 ns
   * - bank 1, clk_feed_capture124323
     - 1,365 um, 1,048 on met1 and met2
     - 0.273 pF
     - n/a
     - 0.592 ns

Banks 1 and 3 have their capture stage beside their macro's edge on the
gate's side, because the macro lies between the west node and the gate, so
their feed runs the whole way. Commit f449132 gives a feed over 1,000 um a
relay stage at the corner of its way, beside the same macro edge at the
node's height; the tree's balancing pads the other branches as before. Run
f18 rebuilds the frozen design with it and with the two-cycle paths, by make
from synthesis.
