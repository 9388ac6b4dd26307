======================
Satun-WF specification
======================

Satun-WF is the clutter wall filter of the color-flow chip. It sits between
the receive beamformer and the velocity estimator. It takes beamformed
baseband samples in firing order, turns each interleave group into ensembles
in a corner-turn buffer of six SRAMs, and removes the tissue signal from each
ensemble with an adaptive polynomial regression after mixing the ensemble
down by its tissue phase. It sustains one complex sample per cycle of the
75 MHz core clock.

The ports, the register map and the reset behavior are given in the
interface description, Satun-WF interface. This document gives the function,
the arithmetic to the bit, the schedule, the unit partition and the physical
plan. The reference model in model/ implements the arithmetic of this
document exactly.

Terms and sizes
===============

.. list-table::
   :header-rows: 1

   * - symbol
     - meaning
     - range
   * - N
     - pulses per line, the ensemble length
     - 8 to 16
   * - G
     - range gates per line
     - 1 to 96
   * - M
     - samples per pulse row, M = 2G (two interleaved lines)
     - 2 to 192
   * - L
     - samples per group, L = NM = 2NG
     - 16 to 3072
   * - NUM_BASIS
     - basis vectors evaluated in parallel; the highest order is NUM_BASIS - 1
     - 2 to 4, built with 2

The block was planned at about 40,000 cells. The first synthesis at
NUM_BASIS 2 measured 64,311 cells (run p3), so the planned size is corrected
to about 64,000 cells at NUM_BASIS 2. The ceiling of 80,000 cells stands.
NUM_BASIS 3 gave about 73,000 cells and NUM_BASIS 4 about 82,000, over the
ceiling.

A group is two interleaved lines. The beamformer fires line 0, pulse 0, then
line 1, pulse 0, then line 0, pulse 1 and so on, and each firing delivers G
gates. The write index of a sample within its group is therefore
i = (2p + l) G + g for pulse p, line l and gate g. A pixel is one (line, gate)
pair, with column index c = lG + g, and its ensemble is the N samples of
that column, x[n] for n = 0 to N - 1, taken from write indices nM + c.
Ensembles leave in column order, c = 0 to M - 1, so the read index of pulse
n of column c is j = cN + n.

Samples and number formats
==========================

All arithmetic is on two's-complement integers. The formats below are exact;
every shift right is arithmetic (toward minus infinity) unless rounding is
stated.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - input sample x, I and Q
     - 16 + 16 signed
     - integer
   * - R1 (re, im)
     - 36 + 36 signed
     - product of samples
   * - R0
     - 36 unsigned
     - product of samples
   * - tissue phase theta
     - 16 unsigned
     - 65536 per turn
   * - mixed sample y, I and Q
     - 18 + 18 signed
     - 2 per input unit (one fraction bit)
   * - basis b[k][n]
     - 16 signed
     - 2^15 per unit (Q1.15)
   * - coefficient c[k], re and im
     - 20 + 20 signed
     - as y
   * - output sample z, I and Q
     - 16 + 16 signed
     - as x

Estimator
---------

For an ensemble x[0..N-1] with x[n] = a[n] + j b[n]::

    R1 = sum over n = 1..N-1 of x[n] * conj(x[n-1])
    R1.re = sum (a[n] a[n-1] + b[n] b[n-1])
    R1.im = sum (b[n] a[n-1] - a[n] b[n-1])
    R0 = sum over n = 0..N-1 of (a[n]^2 + b[n]^2)

Both are exact. Each term of R1 lies within [-2^31, 2^31] and there are at
most 15 terms, so 36 bits hold R1. R0 is at most 16 * 2^31 = 2^35.

Tissue phase
------------

The vectoring CORDIC turns R1 into theta in three steps.

1. Fold. If R1.re < 0 the vector is negated, u = -R1.re, v = -R1.im and
   z0 = 32768 (half a turn). Otherwise u = R1.re, v = R1.im and z0 = 0.
   u and v are 37-bit signed.
2. Normalize. Let w = u OR (v XOR (v >> 36)), the bitwise OR of u and the
   one's-complement magnitude of v, and let p be the position of the leading
   one of w. The shift is s = 14 - p. Then x0 = u << s and y0 = v << s when
   s >= 0, and x0 = u >> -s and y0 = v >> -s when s < 0. Both fit in 18 bits
   signed, and the larger magnitude has its leading one at bit 14, which
   leaves room for the CORDIC gain of 1.647 times the square root of two.
3. Iterate. For i = 0 to 11, with d = +1 when y(i) < 0 and d = -1 otherwise::

       x(i+1) = x(i) - d * (y(i) >> i)
       y(i+1) = y(i) + d * (x(i) >> i)
       z(i+1) = z(i) - d * A[i]

   starting at z(0) = z0, on 18-bit x and y and 16-bit z that wraps modulo
   65536. theta = z(12).

When R1.re = R1.im = 0 the vector has no angle and theta = 0. In that case
steps 2 and 3 are skipped (w = 0 would give no leading one). Note that
R1 = (0, -1) gives w = 0 as well but is not zero; for it, and for every w = 0
with R1 not zero, p is taken as 0.

The angle table is A[i] = round(65536 atan(2^-i) / 2 pi):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

wf_cordic_vec takes five cycles (Lc = 5). The first does the fold and the
normalization, and each of the next four runs three iterations, the last of
them ending in theta. The normalization counts the leading zeros of w over
its 36 bits (both u and the magnitude of v are at most 2^35), shifts u and v
left by that count and keeps bits 35 to 21 and 36 to 21. Because u and v lie
within plus or minus 2^(p+1), the shift by 35 - p loses no bit, and dropping
the low 21 bits rounds down exactly as the right shift of step 2 does, for
either sign.

The registers hold only the bits that can change:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - content
   * - x_fold, y_fold
     - 15, 15
     - x(0), and y(0) without its sign
   * - sign_fold
     - 4 x 1
     - sign of y(0)
   * - half_fold
     - 1
     - bit 15 of z(0)
   * - x_stage (stage k = 0 to 2)
     - 17
     - x(3k + 3)
   * - y_stage
     - 17
     - y(3k + 3) without its sign
   * - sign_stage
     - 4 x 1
     - sign of y(3k + 3)
   * - z_stage
     - 15
     - bits 15 to 1 of z(3k + 3)
   * - theta
     - 16
     - z(12), or 0 when R1 = 0

x is never negative, because x(0) = u and every step adds the magnitude of
y(i) >> i. The vector starts shorter than 2^15 sqrt(2), and twelve steps
lengthen it by the gain 1.6468 and by less than sqrt(2) of rounding each, so
x stays below 76,400. The 18-bit iterations therefore never wrap, and 17 bits
hold x in every stage. Bit 0 of z flips at every odd angle whatever the sign,
so it is 1 after three and after six steps, 0 after nine and 1 after twelve.
The z registers leave it out, and theta[0] is 1 for every R1 but zero.
Assertions in the RTL check these bits in simulation.

The sign of y that ends a cycle steers about 50 loads in the first iteration
of the next, in the x and y adders and the angle. It is registered in four
copies that share those loads, so that no buffer tree stands between the flop
and the adders. The other two signs of a cycle only select the angle: the four
sums z + (plus or minus A[3k+1]) + (plus or minus A[3k+2]) are formed ahead,
and the two signs pick one of them.

Regression order
----------------

The power R0 is compared as R0s = R0 >> 4, a 32-bit unsigned value, with the
NUM_BASIS - 1 threshold registers T[1] to T[NUM_BASIS - 1]. The order is the
number of thresholds that R0s reaches, order = count of k with R0s >= T[k].
Thresholds are normally programmed rising, so that a stronger clutter echo
gets a higher order, but the rule holds for any values.

Mixing
------

Sample n of the ensemble is turned by minus n times theta. The phase is
phi[0] = 0 and phi[n+1] = (phi[n] + theta) mod 65536, and the rotation angle
is psi[n] = (65536 - phi[n]) mod 65536. A rotation CORDIC then computes
y[n] = x[n] e^(j 2 pi psi[n] / 65536) in four steps.

1. Quadrant. q = psi >> 14 and r = psi mod 16384. The sample is turned by q
   quarter turns exactly: q = 0 gives (a, b), q = 1 gives (-b, a), q = 2
   gives (-a, -b), q = 3 gives (b, -a). The result is scaled by 4 into
   20-bit signed X(0) and Y(0).
2. Iterate. z(0) = r as a 16-bit signed value. For i = 0 to 13, with
   d = +1 when z(i) >= 0 and d = -1 otherwise::

       X(i+1) = X(i) - d * (Y(i) >> i)
       Y(i+1) = Y(i) + d * (X(i) >> i)
       z(i+1) = z(i) - d * A[i]

   on 20-bit X and Y and 16-bit signed z.
3. Gain. The 14 iterations have a gain of K = 1.64676. The result is scaled
   to y's format by the constant C = 39797, which is round(2^17 / 2K)::

       y.re = (X(14) * C + 2^16) >> 17
       y.im = (Y(14) * C + 2^16) >> 17

4. The results fit in 18 bits signed (at most 2 * 32768 * sqrt(2) * 1.001).

Projection
----------

For k = 0 to NUM_BASIS - 1 the projector forms, separately for the real and
imaginary parts::

    P[k] = sum over n = 0..N-1 of y[n] * b[k][n]
    c[k] = saturate20((P[k] + 2^14) >> 15)

P is exact in 38 bits. saturate20 clamps to [-524288, 524287]. With an
orthonormal basis, the coefficient is bounded by 4 times the largest
sample, which is well inside 20 bits; the clamp only acts on a basis that is
not normalized.

Reconstruction
--------------

For each n, with the order from above::

    F[n] = sum over k = 0..order of c[k] * b[k][n]
    f[n] = (F[n] + 2^14) >> 15
    e[n] = y[n] - f[n]
    z[n] = saturate16((e[n] + 1) >> 1)

for the real and imaginary parts separately. F is exact in 38 bits and e in
23. saturate16 clamps to [-32768, 32767]. The output word is
m_axis_tdata = {z.im, z.re}, Q in the upper half as on the input.

The basis b[k][n] is the one in the registers. Software loads an orthonormal
polynomial basis for the current N (a discrete Legendre basis, with b[0] the
constant 1/sqrt(N), each scaled by 2^15 and rounded). Entries for n >= N are
not read.

Corner-turn buffer
==================

The six SRAMs are one buffer of 3072 words, address a = 512 * bank + word.
A group of L samples occupies addresses 0 to L - 1. We transpose in place,
so the buffer holds exactly one group at full size and still sustains one
sample per cycle.

Address sequences
-----------------

Group k (counted from the last restart) is written with stride
s(k) = M^k mod (L - 1) and read with stride s(k+1). The write address of
index i and the read address of read index j are::

    write(i) = i * s(k) mod (L - 1)        for i < L - 1,   write(L-1) = L - 1
    read(j)  = j * s(k+1) mod (L - 1)      for j < L - 1,   read(L-1)  = L - 1

Reading group k in ensemble order visits the addresses at which its samples
were written, because (cN + n) M is congruent to nM + c modulo L - 1 (NM = L
is congruent to 1). The read sequence of group k is then exactly the write
sequence of group k + 1, so group k + 1 can overwrite each word just after it
was read. M and L - 1 are coprime (L - 1 = NM - 1), so every stride is a
permutation.

Each address generator is an accumulator with a conditional subtract,
next = a + s, minus L - 1 if that reaches L - 1. The next stride
s(k+2) = s(k+1) * M mod (L - 1) is computed sequentially during group k + 1's
writes by a shift-and-add modular multiply over the 8 bits of M, which needs
at most 9 cycles. The read of group k + 1 cannot start before (N - 1)M
samples have been written, at least 14 cycles, so the new stride is always
ready in time.

Example, N = 8, G = 1: M = 2, L = 16, L - 1 = 15. Group 0 is written at
0, 1, ..., 15. Its first ensemble (column 0) is read from 0, 2, 4, ..., 14,
the second from 1, 3, ..., 13 and then 15. Group 1 is written in that same
order, and read with stride 4: 0, 4, 8, 12, 1, 5, ...

Ordering rules
--------------

Both rules are judged at the SRAM pins. The SRAM captures an address on a
rising edge and reads or writes the array after the following falling edge,
so a read and a write of one word on the same edge would race.

1. The write of group k + 1, index i, reaches the SRAM at least one edge
   after the read of group k, index i.
2. The read of ensemble c of group k reaches the SRAM at least one edge after
   that ensemble's last sample, write index (N - 1)M + c, was written.

Each side compares against the other side's issuing register, the register
that drives the SRAM pins. On the read side each macro has its own copy of
that register, and its select reaches csb1 through one gate with adv, so
that a read waiting in the register is taken at an edge only if adv was 1
in the cycle before. A write may be loaded into the write issuing
register at an edge only if the read issuing register already held that read
index before the edge, and a read of the first sample of ensemble c may be
loaded only if the write issuing register already held write index
(N - 1)M + c. Once an ensemble's first read is issued, its remaining N - 1
reads depend on no further write.

At full rate the write of index i follows the read of index i by exactly one
edge, and the read of group k + 1 starts one edge after write (N - 1)M. The
spare in rule 1 is M - 2 cycles and is zero at G = 1 (design-review R4), so
neither rule may compare against a delayed copy of the other side.

Restart
-------

The first group after reset, after ENABLE rises, and after a framing error
starts a frame at stride 1. It waits until every earlier complete ensemble
has been read. A group that is not complete when a framing error ends it is
abandoned. If the error falls on write index e, the ensembles whose N samples
were all written before it (columns c with (N - 1)M + c < e) are read and
leave in full, and the rest of the group is dropped. The sample on which the
error is found is not written. A new frame that follows a complete group without error goes on
with the stride sequence, with no gap.

Pipeline and schedule
=====================

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - wf_in_stage
     - clk
     - input stream, registered s_axis_tready, two-entry skid buffer, gate,
       line and pulse counters, framing checks, discard until frame start
   * - wf_ct_addr
     - clk
     - write and read address generators, strides, the two ordering rules,
       the read tags
   * - wf_corner_turn
     - clk, gated
     - six wf_sram, capture registers at each dout1, bank mux register
   * - wf_estimator
     - pipe
     - R1 and R0
   * - wf_cordic_vec
     - pipe
     - fold, normalization and 12 vectoring iterations to theta
   * - wf_order_sel
     - pipe
     - order from R0 and the thresholds
   * - wf_hold
     - pipe
     - two ping-pong holds of 16 slots, 32-bit raw and 36-bit mixed
   * - wf_rotator
     - pipe
     - phase accumulator and rotation CORDIC with gain correction
   * - wf_projector
     - pipe
     - NUM_BASIS complex inner products
   * - wf_reconstructor
     - pipe
     - fit, subtraction, rounding and saturation
   * - wf_out_stage
     - clk
     - eight-entry output buffer, output stream and side-band
   * - wf_sched
     - clk
     - advance enable, pipeline busy count, clock-gate enables, idle
   * - wf_axil_slave
     - s_axil_aclk
     - AXI4-Lite slave, one access at a time
   * - wf_reg_cdc
     - both
     - four-phase request and acknowledge crossing
   * - wf_regs
     - clk
     - register file
   * - wf_sram, wf_clock_gate, wf_sync, wf_reset_sync
     - any
     - wrappers of the SRAM macro, the sdlclkp clock gate, two-flop
       synchronizers and reset synchronizers

The pipe clock is clk behind one clock gate. Its enable is the advance
enable delayed by two cycles and qualified by the pipeline's busy count, so
the read-side datapath neither clocks nor needs enable muxes while it is
stalled or empty. The capture registers of each SRAM have a gate of their
own that opens only on the edge after a read of that bank.

Advance and back pressure
-------------------------

wf_sched holds one registered advance enable, adv. It is 1 while the output
buffer holds at most four samples. A read is issued at an edge only when adv
was 1 in the cycle before. The SRAM drives dout1 unknown after every rising
edge, so the capture register must load on the edge after every issued read,
whatever adv does (design-review R7). The bank mux register and the whole
pipe domain therefore advance on adv delayed by two cycles, which is exactly
the issue decision carried to the edge after the capture. A stall thus
stops reads first and the pipe two cycles later, and no read datum is lost.
From m_axis_tready falling, at most six more samples reach the output
buffer (one for adv, two for the delay, and the output register), so eight
entries are enough.

When the read-side pipeline holds no ensemble, the busy count is zero and
the pipe clock stops. The input stage, the write controller, wf_sched, the
output stage, the registers, the clk side of the crossing and the reset
synchronizers stay on the free-running clock (design-review R6), so the
first sample of the next frame and a register access between frames are
never lost.

Schedule
--------

Cycle numbers count pipe edges from the edge at which the SRAM captures an
ensemble's first read address (cycle 0). Without back pressure pipe edges
are clk edges.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - n
     - SRAM captures the read address of x[n]
   * - 1 + n
     - capture register at the macro's dout1 loads x[n]
   * - 2 + n
     - bank mux register holds x[n]
   * - 3 + n
     - the stream register beside the filter holds x[n]; raw slot n of the
       hold is written
   * - N + 4
     - R1 and R0 complete (E = 2 after the last sample at N + 2)
   * - N + 5
     - fold and normalization register
   * - N + 9
     - theta and the order valid (Lc = 5)
   * - N + 10 + n
     - rotator reads raw slot n
   * - N + 20 + n
     - mixed slot n written and presented to the projector (Lr = 10)
   * - 2N + 21
     - coefficients c[k] complete (P = 2)
   * - 2N + 25 + n
     - z[n] enters the output register (R = 4)

The next ensemble in the same hold is two ensembles later and writes its
raw slot n at 2N + 3 + n. The rotator must read raw slot n before then, so
E + Lc plus the one rotator stage ahead of the raw read must not exceed N,
and at N = 8 this leaves one cycle. It is the tightest constraint of the
schedule. The mixed slot of the next user is written at 3N + 20 + n, after
the reconstructor's read at 2N + 21 + n.

The latency from cycle 0 to z[0] on m_axis_tdata is 2N + 25 cycles, within
the required 2N + 41. The stream register at 3 + n was added after the first
placement, where the path from the bank mux register by the macros to the
estimator's multipliers by the output pins missed by 2.6 ns. Every unit of
the filter sees the stream one cycle later, so their relative schedule and
the hold reuse bound are unchanged. At the ports, when the buffer holds nothing else, the
input transfer of an ensemble's last sample at edge a is written into the
write issuing register at a + 1, captured by the SRAM at a + 2, and the
ensemble's first read is captured at a + 3, so z[0] leaves at most
2N + 44 cycles after that transfer. The units may add pipeline stages inside these
intervals only where the schedule table above keeps its bounds, and the
latency test holds the total.

Throughput
----------

Reads of group k + 1 follow those of group k without a gap, and writes follow
reads by one edge, so at any N and G the block accepts one sample per cycle
and delivers one sample per cycle on average. The workload test at N = 16,
G = 96 measures at least 990 output samples per 1000 cycles over three
groups.

Registers and configuration
===========================

The register map is in the interface description. N, G, the thresholds and
the basis may be written only while CONTROL.ENABLE is 0 and STATUS.IDLE is 1;
any other write to them is refused with SLVERR and sets
STATUS.CONFIG_ERROR. Ensembles in flight therefore always see one
configuration. Clearing ENABLE lets a group finish whose first sample was
accepted before, and the block then discards input and drains. Each entry of
the input stage's skid buffer keeps ENABLE as it was at the sample's
acceptance, and whether ENABLE was 0 since the sample before, so a sample's
fate does not depend on how long it waits for the write.

The corner turn keeps two products of the shape in registers,
group_last_addr (N x 2G - 1) and last_row_start ((N - 1) x 2G). Their
multiplies are about 12 ns of adders at ss, against the 12.9 ns that a cycle
leaves after the setup uncertainty, so the functional constraints give the
paths from SHAPE into these two registers two cycles, and hold stays at the
launch edge. This holds because SHAPE changes only while the block is idle
and disabled, and the next register write that could set ENABLE reaches the
core through the crossing several cycles later. An assertion in wf_ct_addr
checks it in every testbench run: at the two edges after SHAPE changes, no
write is requested, no read is loaded and the stride multiplier is idle.
tests/shape_settle_fault.sh builds the testbench on a copy of the register
file that takes SHAPE at any time, and passes only if the assertion fires.

Test and clocking
=================

The core runs on clk at 75 MHz (13.333 ns) and the register bus on
s_axil_aclk at 37.5 MHz (26.666 ns). The two clocks have no phase relation
and meet only in the register crossing and the reset synchronizers. Two
modes are timed: func, and shift, in which scan_en and scan_mode are 1 and
both clocks run at 40 ns.

The block has seven clock gates, all wf_clock_gate: the pipe gate, which
gives clk_pipe, and one gate in front of the capture registers of each SRAM
bank. The SRAM clock pins clk0 and clk1 are on the ungated clk.

Scan is full, with eight chains stitched by location after placement.
Chains 0 to 6 are in clk and chain 7 in s_axil_aclk, so no chain crosses a
clock and none needs a lockup latch. scan_mode bypasses the reset
synchronizers and holds every SRAM deselected. scan_en opens every clock
gate through its test enable. No chain ends on a synchronizer's first
stage.

Floorplan and physical plan
===========================

The six SRAMs stand in two columns of three rows, one column against the
west edge of the core and one against the east edge, and the filter
pipeline fills a strip in the centre between them. The read data leave each
column through gaps between its rows that open into the centre strip. The
floorplan script (flow/satun_wf/floorplan.tcl) derives every size below
from the scan-inserted netlist and the block settings
(flow/satun_wf/config.tcl), and finds the SRAMs and ports by query. Figures
are for the current netlist at NUM_BASIS 2, in um from the die's southwest
corner.

Outline
-------

Starting utilization is the standard-cell area of the scan-inserted netlist,
before taps, clock tree and repair, over the core area that the SRAMs leave
free. The SRAMs are not counted, because 46% of a core that includes them
puts registers too far from the clock pin (design review, R1). The script
solves for the core that gives 46% with the die at 1.4:1, then takes the row
count nearest 46% among those that leave row C flush with the core top.

=======================  ====================  ===============================
quantity                 value                 derivation
=======================  ====================  ===============================
cell area, scan netlist  513,292 um2           measured, NUM_BASIS 2
SRAM area                1,707,231 um2         6 x 683.10 x 416.54
core target              2,823,083 um2         513,292 / 0.46 + 1,707,231
core                     2008.82 x 1403.52 um  516 rows of 2.72, 4367 sites
die                      2018.24 x 1441.60 um  core and margins, 1441.60 x 1.4
free area                1,112,188 um2         2,819,419 - 1,707,231
starting utilization     46.15%                513,292 / 1,112,188
=======================  ====================  ===============================

The south and north margins are 19.04 um (seven rows). Rows A and C read
out into them, and a dout1 pin may carry only 27.56 fF, about 100 um of
wire, so the core takes the inner three rows of each margin as a band
(8.16 um) for the capture registers of those rows (see Regions). The outline,
the macro positions and the starting utilization above are figured on the
core without the bands, which the floorplan script adds afterwards; the core
in the database is therefore 2008.82 x 1419.84 um. The outer four rows of
each margin (10.88 um) stay bare for the read data and the pins. Seven rows
keep the core on the track grid. The west and east margins are 4.6 um (ten
sites) and only keep the core on the site grid.

The outline is fixed at RTL freeze, which has not been declared. Until then
each netlist gives its own outline, and the figures here move with it.

SRAM stack and channels
-----------------------

The west column starts 20.24 um east of the core edge and the east column
ends 20.24 um west of it, which leaves a centre strip 2008.82 - 2 x 20.24 -
2 x 683.10 = 602.14 um wide. Row C (banks 4 and 5) sits under the core top,
row B (banks 2 and 3) as high as a 60 um channel under row C allows, and
row A (banks 0 and 1) as low as it can, so that most of the spare height,
1403.52 - 3 x 416.54 = 153.90 um, gathers in one read gap. Even banks are
in the west column and odd banks in the east column.

The architecture put both columns in the west, 60 um apart, with the
pipeline in an east strip. On that stack the first global route (run g1)
overflowed by 25,817, nearly all of it in the row gaps and over the
macros, because each gap carried the read data of four banks and the write
bus of two over the whole 1426 um stack. With a column on each side of the
pipeline, each gap carries one column's traffic over 683 um, and no net
has to cross a macro to reach the pipeline.

The orientations follow the pin faces (architecture, Memories). In R0 the
read data, clk1 and addr1[1:0] are on the top edge, csb1 and addr1[6:2] on
the east edge, the write data, wmask0 and addr1[8:7] on the bottom edge,
and clk0, csb0, web0 and addr0[8:2] on the west edge. Every row turns its
write face to a gap, because the write bus is buffered and a buffer that
serves pins on a margin face can only stand in the gap on the far side of
the macro, from where its net crosses the macro. Row A is mirrored and
writes north into the read gap, row B writes south into the same gap, and
row C writes south into the write channel, which row B reads into. Rows A
and C read out into the margin bands, where their capture registers stand,
and the registered read data run along the bare margins to the centre
strip. The east column is the west column mirrored about a vertical axis,
so every SRAM turns its read port (addr1, clk1 and the dout1 end nearest
to them) to the centre strip, where the read address registers and the
capture registers sit, and its west-edge write controls to an outer strip.

===  =====  ==============  =========================  ==========================
row  banks  orientation     south face                 north face
===  =====  ==============  =========================  ==========================
A    0, 1   MX, R180        read pins, south band      write pins, read gap
B    2, 3   R0, MY          write pins, read gap       read pins, write channel
C    4, 5   R0, MY          write pins, write channel  read pins, north band
===  =====  ==============  =========================  ==========================

=============  ==========================================  ===============
channel        extent                                      size
=============  ==========================================  ===============
south band     y 10.88 to 24.96, under row A               14.08 um high
north band     y 1422.20 to 1430.72, over row C            8.52 um high
read gap       y 441.50 to 528.66, each column             87.16 um high
write channel  y 945.20 to 1005.66, each column            60.46 um high
centre strip   x 707.94 to 1310.08, full height            602.14 um wide
west strip     x 4.60 to 24.84, full height                20.24 um wide
east strip     x 1993.18 to 2013.42, full height           20.24 um wide
=============  ==========================================  ===============

The global router takes every vertical track out of a GCell of its 6.9 um
grid that a macro enters. With row A's top edge 0.88 um above a grid line
(run g9), the rows in the rest of that GCell had no way up, and 122 of the
152 overflowing GCells lay along it. So the top edges of rows A and B end
0.1 um below a grid line, and the first row above each starts in a free
GCell. Row A then stands 5.92 um above the sized core's bottom, and the
south band takes those rows too. Row C's top edge, at
the core top, stays 0.80 um above a grid line. Rounding row B's top down
to the grid widens the 60 um write channel to 60.46 um.

Regions
-------

Each unit's cell area in the scan netlist is charged to the regions where it
is meant to sit, and the floorplan stops if a region starts above 58%.
Taps, the clock tree and repair add 7 to 10 points, and a final 68% routed
on met1 to met4 where 74% did not.

Global routing showed what the gaps can hold (runs g2 to g6). A unit split
between a gap and the centre strip sends its inner nets through the gap's
mouth, where they overflow and are routed across the macros, and a buffer
that serves pins on the far side of a macro does the same. So units with
narrow interfaces are fenced whole into the read gaps during global
placement: the input stage and the write address generator in the west
read gap beside the input pins and the write faces of rows A and B, and the
output stage in the east read gap beside the output pins. The fences are
removed before repair, because the legalizer keeps every buffer out of a
fence. The write channels carry routing and buffers only, so their rows are
hidden from global placement and come back before repair.

Each bank's 32 capture registers are fenced the same way beside its read
face: for rows A and C in the band's two rows away from the macro, and for
row B in the first six rows of the write channel. Every dout1 pin then drives
one register a few microns away, the half-cycle read path stays short, and
the registered data have a full cycle to the bank mux. With the bands open
to repair only (run x2), repair chained four or five buffers on each dout1
net, row A's capture paths missed setup by 1.05 ns, and the band overflowed.
The rest of the bands, the outer strips and a 20.24 um strip along each row C
macro's read-port edge are hidden from global placement as well. All 184
markers of run r5 lay where the CORDIC, the most heavily wired unit, packed
against row C's read port on the east column and the north core edge, where
row C's read data and address enter the centre strip. The buffers that
timing-driven placement keeps from its trial repairs are removed before
repair too, since they were placed while those rows were hidden.

The register file's 512 basis-coefficient bits meet in its read multiplexer
beside the south register-bus pins, and the same nets run on to the
projector's and the reconstructor's multiplexers. Packed at the density of
the logic around it, that spot held every late marker of f20's detailed
route. During global placement the register file's x0 and x1 gates take the
footprint of their x2 twins, about 1.7 times as wide, and get their own back
before repair, so the spot holds fewer pins after global placement (14,253
in run f21 against f20's 18,010) and the router has room for them. Padding
does not serve, since the global placer ignores it by instance, and a
partial blockage does not either, since the placer charges it to every
fence's free area.

======================  =========  =========  ========  ========
region                  free       charged    start     placed
======================  =========  =========  ========  ========
centre strip            841,334    462,761    55.0%     62.5%
read gap, west          59,539     29,035     48.8%     58.1%
read gap, east          59,539     21,524     36.2%     42.8%
write channel, west     30,152     0          0%        1.7%
write channel, east     30,152     0          0%        1.6%
row B capture, west     11,148     0          0%        13.9%
row B capture, east     11,148     0          0%        14.3%
south band, west        9,618      0          0%        16.2%
south band, east        9,618      0          0%        16.5%
west strip              28,280     0          0%        3.6%
east strip              28,280     0          0%        3.5%
======================  =========  =========  ========  ========

Areas are in um2, from run f9; the centre strip's free area includes the
read-port strips and top rows that global placement does not see. The
placed density counts every standard cell, taps and repair buffers
included, at its centre, on the detailed placement before scan stitching
and the tree. After placement and repair the cells fill 51.12% of the free
area, 52.74% with taps.

Pins
----

The pin placer spreads each group over its span, and clk and rst_n are set
after it at fixed points. Supply pins are described under Power grid.

==================  =====  ==========================================  =====
ports               edge   span                                        layer
==================  =====  ==========================================  =====
clk, rst_n          west   southwest corner, clk at y = 20.06 (1.02    met3
                           um above the core), rst_n 3.4 um above it
s_axis_*            west   beside the west read gap, y 440.58 to       met3
                           517.66
m_axis_*            east   beside the east read gap, y 440.58 to       met3
                           517.66
s_axil_*            south  along the centre strip, x 727.94 to         met2
                           1290.08
scan_*              north  along the centre strip, x 727.94 to         met2
                           1290.08
==================  =====  ==========================================  =====

Clock
-----

The first figures in this subsection are plan estimates. The clk trunk runs north
on met4 in the west strip to the read gap, east on met3 along the west read
gap to the centre strip, and on to a root near the centroid of the centre
strip's registers, from which a balanced tree covers the strip. The capture
registers, the twelve SRAM clock pins and the write-side registers hang from
the trunk at matched depths. Horizontal runs are met3 and vertical runs
met4, because met4 is the vertical layer and its straps cross every channel
(design review, R2). The s_axil_aclk tree stays local to the register-bus
logic by the south edge.

The farthest registers lie at the centre strip's northeast corner,
(1310.08, 1422.56), and the clk pin is at (0.6, 20.06), which is
1309.5 + 1402.5 = 2712 um of Manhattan routing. The farthest clock pins are
the write clocks (clk0) of the east column, on the east strip. Row C's is at
about (1993.2, 1380.7), 3353 um from the pin, so the budget takes 3.35 mm
for those three pins and the architecture's 3.1 mm covers every register.

=====================  ===============================================  =======
part (plan estimate)   basis                                            delay
=====================  ===============================================  =======
trunk and tree         3.35 mm in five clkbuf_16 stages of 670 um       2.25 ns
clock gate             sdlclkp, pipe or capture gate                    0.50 ns
leaf                                                                    0.40 ns
with 5% OCV            3.15 x 1.05                                      3.31 ns
kept for the ECO       12% more capacitance on the met3 runs            0.30 ns
insertion              against the limit of 4.0 ns                      3.61 ns
=====================  ===============================================  =======

Stages must stay near the long end of the 600 to 800 um range, because six
stages of 600 um give 3.78 ns with OCV and leave nothing for the ECO. We aim
at 0.35 ns of skew against 0.7 ns, which leaves room for the tree builder's
coarse balance of gated against free branches and for the ECO.

Each SRAM's capture register loads on the same edge at which dout1 goes
unknown (design review, S2). If its clock arrives later than clk1 by more
than its hold time, it loads the unknown word, and STA misses it because
the read arc starts at the falling edge and shows half a cycle of hold
slack. The capture clock passes the bank's capture gate and clk1 does not,
so the tree must delay clk1 to match. At every macro, corner and mode the
earliest arrival at clk1 must follow the latest arrival at the capture
registers by their hold time plus the 50 ps hold uncertainty, with no
clock-to-output delay of the macro counted. The path that both clocks share
is counted once, as the timer does for a hold check, so its early and late
derates do not add up to a skew that no edge can have. That offset comes out of the
2 ns planned on the half-cycle read path.

Our own check (flow/checks/clock_tree.sh) measures insertion from the clk
pin to every register and SRAM clock pin, skew, the slew at every pin of the
tree and this capture margin, at every corner and mode. make cts runs it on
estimated parasitics and make signoff on extracted ones.

The built tree (flow/satun_wf/cts.tcl) follows the plan with buf_16 stages,
which are 0.06 to 0.08 ns faster than clkbuf_16 on the same load at ss. Two
trunk stages of about 850 um reach the pipe gate in the middle of the
centre strip: one beside the pin drives north in the west strip and into
the west read gap, where the second drives east. Each register group gets
its own tree by recursive bisection, a stage for about 40 registers or
150 x 150 um, so that every path has the same number of stages. Sign-off
holds register clock pins to 0.15 ns at tt, and r5's leaves gave 0.29 ns
there, so a leaf whose estimated load (2 fF a pin and 0.215 fF/um over half
the Chung-Graham Steiner length) is over 100 fF is split into stages at the
centroids of its halves, and a stage whose children lie over 1200 um from it
in sum is halved into stages side by side. That estimate reads 72 fF for
f14's one leaf over 150 ps at tt (20 registers in two groups 70 um apart,
136 fF extracted, 154 ps). An estimate from the rectilinear spanning tree at
0.17 fF/um held to 95 fF split it, but split 44 other leaves too, and the
extra clock wires overflowed the read gaps' global route: by 88 GCells with
every leaf under the rule, by 6 in the east read gap with the read gaps'
leaves left whole (f15's first two starts, runs/f15_global_repair.rst). The
f14 rule stands. The pipe gate's root is halved
once only, because the gate is a weak driver. Every clock
gate moves to the centroid of its registers. Branch nodes in the west read
gap, each outer strip, beside the pipe gate and in the east read gap carry
the write clocks and the rest, padded with clkbuf_8 stages to the pipe
tree's arrival; each bank's clk1 hangs from its capture gate's stage and is
padded to the capture rule. A capture stage stands halfway between its node
and its gate, unless the bank's own macro lies between them: then it stands
on the gate's side, by the macro edge that faces the centre strip, since a
stage on the far side routes round the macro (run f11: 3,051 um at bank 2,
1.119 ns of skew at ss).

That leaves banks 1 and 3 a feed of about 1.4 mm from the west node to their
capture stage. At ss one buf_16 adds about 1.5 ns of output slew per pF,
and those feeds ended at 0.514 and 0.592 ns in run s17, over the 0.5 ns
limit. A feed over 1,000 um therefore gets a relay stage where its way
turns, by the same macro edge at the node's height. The relay makes those
two capture branches, and their clk1, one stage later, so the other capture
branches are padded to 0.2 ns short of the register target, not 0.4 ns, and
their capture registers stay within the skew limit of bank 3's clk1.

==========================  ==============  ===================
estimated, run c5           worst corner    limit
==========================  ==============  ===================
clk insertion               3.441 ns (ss)   4.0 ns
clk skew                    0.533 ns (ss)   0.7 ns
clock slew                  0.416 ns (ss)   0.5 ns
least SRAM capture margin   +0.026 ns (ff)  0
==========================  ==============  ===================

scan_en and rst_core_n get trees of the same kind once the clock trees are
built. scan_en reaches 6,770 SCE pins across the die (flops and clock
gates) against 40% of the period as input delay in the flow's constraints,
and rst_core_n about 950 reset pins against one period of recovery.
Placement's repair buffers both by load and slew only, and setup repair
then strings single-fanout buffers on them. On the stitched database of run
f11, scan_en took 8.5 ns from its port buffer to the register-bus
crossing, and the tree stage's repair ended at -1.255 ns at ss. Their
buffers are removed (261 on scan_en, 83 on rst_core_n) and the loads get a
bisection tree of buf_16 stages, scan_en's from a stage beside its port.
The same repair then ended at +0.467 ns (run c3, the tree stage on f11's
database). A tree of 6,770 loads has about seven stages, or 2 ns at ss.

Power grid
----------

The grid has met1 rails (0.48 um) on every row, met4 straps upright and
met5 straps across. The met4 straps come in pairs, VSS and then VDD 4.0 um
to its east, each 1.6 um wide. One pair stands in the middle of the west
strip and one in the middle of the east strip, and their distance in 22
steps, rounded down to the site grid, gives a pitch of 90.16 um, with seven
pairs over the centre strip. The SRAMs block met4,
so over the stack met4 exists only in short pieces in the read gap and the
write channel. The met5 straps, 1.6 um wide, run from edge to edge, VSS
and VDD alternating every 27.2 um, 26 of VSS and 25 of VDD. Their offset
is the one that keeps them farthest from every horizontal SRAM edge, at
least 3.46 um: a strap across an edge leaves the met4 pieces below it
without a via (PDN-0110), and in run r2 such stubs under the VSS strap at
y = 521.44, across row B's bottom edge, shorted eight signal wires that
the detailed router never cleared. The straps cross every SRAM and land on
its met4 ring through a macro grid.

The chip feeds the block at both ends of the met5 straps, so each end has a
1.6 um met5 supply pin on the west or east edge, 102 in all, and the IR
analysis is fed there and nowhere else. Width and pitch follow from the 3%
limit with 5 mW in each SRAM. The logic power is a plan estimate.

====================================  ===============  =============================
quantity                              value            derivation
====================================  ===============  =============================
power                                 110 mW           6 x 5 mW of SRAM, up to 80 mW
                                                       of logic
current of a net                      61 mA            110 mW / 1.8 V
met5 strap resistance                 35.9 ohm         0.0285 ohm/sq x 2018.24 / 1.6
current of a strap                    2.44 mA          61 mA / 25
drop, uniform load, fed at both ends  10.9 mV (0.61%)  2.44 mA x 35.9 ohm / 8
drop, strap current at mid-die        21.9 mV (1.2%)   2.44 mA x 35.9 ohm / 4
limit                                 54 mV            3% of 1.8 V
====================================  ===============  =============================

The minimum met5 width therefore meets the limit, and the pitch is set for
coverage. Every channel gets at least one met5 strap of each net (lower
edges): VDD at y = 450.52 and 504.92 and VSS at 477.72 in the read gap,
VSS at 967.32 and VDD at 994.52 in the write channel. The met1 rails span
at most 90.62 um between met4 pairs and drop well under 1 mV.

Sign-off's IR check on the frozen design (run s10), fed at the met5 pins
only and with the workload's activity at 116.48 mW, gives 7.84 mV (0.44%)
on VDD and 7.25 mV (0.40%) on VSS, under the 10.9 mV derived above for a
uniform load.

Closure on the routed database
------------------------------

The stages before the detailed route repair on estimated parasitics. In run
s9 the extracted slews ran about 10% over those estimates, and the global
route's antenna diodes came after the last slew repair, so 5,731 pins missed
0.5 ns at ss, mostly just over. One ECO round on the routed database
(flow/satun_wf/route_eco.tcl, make route_eco) closes what is left, on
parasitics extracted at the sign-off command's rules (max RC at ss, min RC
at ff), and the finish stage reads its database. The tree stage repairs slew
and load with 20% to spare, which leaves the round less to do, and splits
every net longer than 300 um. In run s12 the worst slew misses at ss lay on
SRAM input, scan-enable and reset nets of 500 to 700 um between their pins,
which the router laid over 1,000 to 1,900 um, mostly on met1 and met2. At
about 2.2 ohm/um extracted there, and 0.2 fF/um, the far-end slew grows with
the square of the length:

.. math::

   t_{slew} \approx 2.2 \cdot \tfrac{1}{2} r c L^2 = 0.48\ \text{ns at } L = 1{,}000\ \text{um}

so a net of 300 um between its pins stays under 0.5 ns even at three times
its length. The placement estimate (met1, 0.89 ohm/um) does not see this,
and the repair's own default length is longer than these nets.

==  ==========================================================================
    step of the round
==  ==========================================================================
1   On banks 0 to 3, any repair buffer left between a dout1 pin and its
    capture register is removed. The registers stay where the tree stage put
    them (below).
2   A buf_4 goes at each SRAM input that still breaks the antenna ratio. The
    SRAM's inputs carry 0.06 um2 of gate area, the buffer's 0.2475 um2.
3   Slew and load are repaired with 10% to spare, setup with 0.1 ns and hold
    with 0.05 ns, twice around a legalization in which every unchanged cell
    is locked. The dout1 nets are kept from repair, since no buffer could
    stand nearer the pin than its register.
4   The wires of every changed net are destroyed, with those of every net
    that the route before left detoured (a signal net over three times its
    half-perimeter plus 100 um, a clock net over 1.5 times), and those nets
    are routed again, globally
    and in detail, with no layer adjustment, since the wires left in place
    already take their tracks. Where the global route overflows in more
    than 1,000 GCells or detours more than 1,000 nets, the unchanged nets
    with a pin within 7 um of a local overflowing or detoured net's pins
    are added and the session runs again, up to twice. Below that the
    detailed router clears the overflow faster alone (trial e14u: 16
    congested GCells, 0 violations in 7 iterations; with the rip-up, f13's
    round and trial e9p still had 7 to 15 after 50). Up to three antenna rounds follow, each giving SRAM
    inputs that still break the ratio their buffer first.
5   Steps 2 to 4 run a second time on the new extraction, for what the
    first pass left: its antenna diodes came after its repair, and its new
    wires differ from the estimates that repair saw.
6   Nets that the antenna rounds' incremental route left detoured are
    routed again on their own, and the antenna rounds repeat if needed
    (run f12: a 261 um net had come out of an antenna round at 2,394 um).
    The stage fails on any router marker.
7   Each pass and the detour step is extracted and kept only if it leaves
    no router marker, setup and hold each met or no worse than before it,
    and no more slew and load misses; otherwise the database before it is
    taken back and the passes stop.
==  ==========================================================================

Step 7 is there because each step repairs before it routes, and nothing
repairs what its own routes lengthen. On f15 the first pass took setup at
ss from -0.573 to -8.608 ns: one changed u_ct_addr net that its global
route detoured came out with 0.525 pF and a slew of 9.8 ns, and the round
ended at -4.096 ns, worse than the detailed route it started from. With
step 7 the same round (trial t18) took that pass back and kept the detour
step, -0.571 ns with 320 misses against 348.

Detours are what the repair does not see. It times changed nets on
placement estimates, and on the frozen design of run e5 those estimates
gave 42 pins over the slew limit at ss where sign-off's parasitics gave
954: cfg_basis[30], with 55 um between its pins, had been routed 590 um
long (133 fF against 10.5 fF estimated). The round's global router, which
counts every wire left in place, had sent it round a full patch. Rerouting
the neighbours of such nets gives it room again (runs/f11_rebuild.rst).

A clock net is held to a tighter rule, because its stages were placed for
the straight way and a detour costs slew and insertion at once. f13's
global route sent the second trunk stage's net, 844 um between its pins,
2,612 um long, and four capture feeds up to 3,248 um, which gave 0.87 ns of
slew at tt at the pipe gate (the record of run f13, "Clock nets in f13's routed
database").

The clock nets are therefore routed before any other net, alone, globally
and in detail (flow/satun_wf/route_clock.tcl, make route_clock), and the
later stages keep their wires. Row C's 64 dout1 nets go with them: routed
after the clock wires, each overflowed the GCell at its pin (capacity 0,
usage 1) in 13 places (trial gc3), which stops the global route's repairs.
The four clock nets whose pins lie 1,000 um or more apart (banks 1 and 3's
capture feeds, bank 5's capture stage and one centre-strip net) get twice
the spacing on met3 and met4. About half of a long clock net's capacitance
is coupling: bank 3's feed had 0.313 pF, 0.17 pF of it coupling, and gave
0.523 ns of slew at ss at its stage's input against the 0.5 ns limit (trial
gc3). Given to all 26 clock nets of 400 um or more, the spacing overflowed
the west read gap by one track, where six capture feeds, the trunk and the
west branch leave the west branch node. The global route then routes the
other nets on what these wires leave. Its antenna repair is left to the
detailed route's rounds: with detailed wires in the database,
repair_antennas works from them and stopped with signal 11 at its first
diode on a net that had only a global route. The route-repair stage locks
every unresized cell on a routed net while it legalizes, and destroys the
wire of any such net whose pins it still changed; unlocked, the
legalization had moved cells on 560 of the 646 nets (run f14's first
start).

The route-repair stage also repairs slew and load on the global route
before its setup rounds. Until f14 nothing did between the tree stage's
placement estimates and the ECO round: f14's global route had 547 pins over
the slew limit and 70 over the load limit at ss, most on nets taken round
the SRAMs, and the ECO round's reroutes of them on the routed database
detoured in the read gaps (s14). Repair on the global route's own parasitics
stops with DPL-0036, because the incremental router legalizes new buffers
within 500 sites and 100 rows, which a buffer over a write channel does not
reach. The stage therefore writes the global route's parasitics as SPEF,
reads them back, times changed nets on placement estimates as the ECO round
does, and legalizes the buffers itself before the incremental route takes
the changed nets. On f14's global route one pass took the misses to 89 and 0
(trial t15); a second pass repairs what the new routes show. Its setup
rounds then repair to 0.6 ns on the global route's estimates, since the
extraction of the routed database costs the u_ct_addr adder chain about
0.6 ns more at ss: f15's rounds stopped at +0.057 ns with 0.1 ns asked
and measured -0.573 ns after the detailed route, and on f15's global route
the 0.6 ns margin reached +0.530 ns for 114 resized cells, 27 buffers and
2 clones (trial t16).

The tree stage puts the capture registers of banks 0 to 3 at their dout1
pins before it builds the tree (flow/satun_wf/capture.tcl): the repair
buffers between each pin and its register are removed, and the registers go
in two rows along the read face, alternate pins to alternate rows, one free
row off the macro edge. A register is 9.66 um wide and the pins stand
12.5 um apart, so each row stays about 60% free for the cells already there.
Placement's repair buffers join no fence, so they had stood outside it, up
to 540 um from the pin (run s9). On f9's stitched database this removed 199
buffers and left every register within 14.4 um of its pin. Until run e5 the
ECO round moved the registers instead, after the tree: their clock leaves
grew (201 ps of slew at tt against sign-off's 150 ps) and clk1 was no longer
padded for them (SRAM capture rule -0.022 ns at ff, run s10). The tree and
route-repair stages keep the dout1 nets from repair, like the round.

Row C's dout1 pins face the north margin, which has no rows, so neither
stage moves its registers; their load is the open item of the electrical
check (README, State).

Room for the kit update
-----------------------

The late kit release bans the x1 mux2, mux4, xor2 and xnor2, and the
kit-update ECO swaps each for the x2 cell with every other cell locked. xor2_2 and xnor2_2 are 2.76 um (6 sites) wider
than the x1 cells, and the frozen design has about 2,900 xor2_1 and 480
xnor2_1, most in the address generator in the west read gap. Without room
beside them, the ECO's legalization moved 1,708 cells 20 um or more, out of
the read gap, and its global route then crossed the west SRAM column in
6,337 GCells (runs b6 and b7). Every legalization from the tree stage on
therefore keeps 6 sites free to the right of each xor2_1 and xnor2_1
(flow/satun_wf/eco_room.tcl), about 25,000 um2 or 2.2% of the core's free
area. On f11's final database this let all 3,388 swaps stay in place, and
the ECO's global route had 27 congested GCells (trial p1).

Unit interfaces
===============

Signals between the units, as the top module wires them. Widths are in
brackets. All control registers reset asynchronously on the synchronized
core reset rst_core_n; datapath registers need no reset.

Clocks and resets at the top
----------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - source
     - use
   * - rst_core_n
     - wf_reset_sync on clk from rst_n
     - every clk and pipe register
   * - rst_axil_n
     - wf_reset_sync on s_axil_aclk from s_axil_aresetn
     - wf_axil_slave, the s_axil_aclk side of wf_reg_cdc
   * - core_ready_axil
     - wf_reset_sync on s_axil_aclk from rst_n
     - 1 once the core is out of reset, as seen in s_axil_aclk
   * - clk_pipe
     - wf_clock_gate on clk, enable pipe_en, test enable scan_en
     - bank mux register and the units from wf_estimator to
       wf_reconstructor

Every wf_reset_sync passes its raw input straight through while scan_mode
is 1. Every wf_clock_gate has its test enable on scan_en.

Corner turn (wf_in_stage, wf_ct_addr, wf_corner_turn)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - s_axis_* [ ]
     - in/out
     - the input stream ports
   * - cfg_enable, cfg_pulses [5], cfg_gates [7]
     - in
     - from wf_regs; static while a frame is processed
   * - adv
     - in
     - from wf_sched; a read may be issued at the next edge only if adv is 1
   * - clk_pipe
     - in
     - the bank mux register's clock
   * - scan_mode
     - in
     - holds every SRAM deselected
   * - ens_valid, ens_data [32], ens_first, ens_last, ens_sof
     - out
     - the stream register on clk_pipe: x[n] of an ensemble during cycle
       3 + n, first on n = 0, last on n = N - 1, sof on every sample of the
       first ensemble of a frame
   * - rd_issued
     - out
     - register, 1 in the cycle after an edge at which the SRAM captured a
       read
   * - ct_idle
     - out
     - no group is being written, no ensemble is left to read, and the input
       skid buffer is empty
   * - framing_error
     - out
     - one-cycle pulse on a framing error

Filter pipeline (wf_estimator to wf_reconstructor)
---------------------------------------------------

Everything here runs on clk_pipe, and a cycle means a clk_pipe edge.
wf_estimator, wf_cordic_vec and wf_order_sel take the ens stream and give:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - est_valid
     - 1 for exactly one cycle, 7 cycles after the cycle in which ens_last
       was presented (cycle N + 9)
   * - est_theta [16], est_order [2], est_sof
     - the ensemble's theta, order and frame flag, valid with est_valid
       and held until the next one

wf_hold, wf_rotator, wf_projector and wf_reconstructor take the ens stream
(raw slots), the est signals, cfg_pulses and cfg_basis, and give:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - rec_valid, rec_data [32], rec_last, rec_sof, rec_theta [16],
       rec_order [2]
     - z[n] of an ensemble, one per cycle, in order, with its side-band;
       registers on clk_pipe

Configuration (wf_regs)
-----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - cfg_enable, cfg_pulses [5], cfg_gates [7]
     - CONTROL.ENABLE, SHAPE.PULSES, SHAPE.GATES
   * - cfg_threshold [32 (NUM_BASIS - 1)]
     - T[k] at bits 32 (k - 1) and up
   * - cfg_basis [256 NUM_BASIS]
     - b[k][n] at bits 16 (16k + n) and up
   * - status_idle, framing_error
     - inputs for STATUS

Scheduling and output (wf_sched, wf_out_stage)
----------------------------------------------

wf_out_stage is an eight-entry buffer whose head is the output register.
It pushes rec_* at an edge when rec_valid and pipe_en were both 1 in the
cycle before, since those are the edges at which clk_pipe ticks.

wf_sched registers adv = 1 when the output buffer holds at most four
entries. pipe_en is adv delayed by two registers and ANDed with busy, a
count that reloads to 96 at every issued read (rd_issued) and counts down
at every clk_pipe edge; 96 exceeds the deepest path from the last read of
an ensemble to its last output (2N + 25 at N = 16 is 57). pipe_en is a
register output, so the gate sees no glitch. status_idle = ct_idle, busy
at zero and the output buffer empty.
