===================
Satun-WF interface
===================

Satun-WF has an AXI4-Stream slave for beamformed samples, an AXI4-Stream
master for filtered samples, an AXI4-Lite slave for its registers and the
scan ports. Everything below is what can be seen at these ports. The
arithmetic is in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - core clock, 75 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - s_axis_tdata
     - in
     - 32
     - clk
     - Q in 31:16, I in 15:0, two's complement
   * - s_axis_tvalid
     - in
     - 1
     - clk
     -
   * - s_axis_tready
     - out
     - 1
     - clk
     - registered
   * - s_axis_tlast
     - in
     - 1
     - clk
     - last gate of a firing
   * - s_axis_tuser
     - in
     - 1
     - clk
     - bit 0: first sample of a frame
   * - m_axis_tdata
     - out
     - 32
     - clk
     - filtered sample, Q in 31:16, I in 15:0
   * - m_axis_tvalid
     - out
     - 1
     - clk
     -
   * - m_axis_tready
     - in
     - 1
     - clk
     -
   * - m_axis_tlast
     - out
     - 1
     - clk
     - last sample of an ensemble
   * - m_axis_tuser
     - out
     - 19
     - clk
     - 15:0 tissue phase theta, 17:16 regression order, 18 first ensemble
       of a frame
   * - s_axil_aclk
     - in
     - 1
     -
     - register bus clock, 37.5 MHz, asynchronous to clk
   * - s_axil_aresetn
     - in
     - 1
     - async
     - register bus reset, active low
   * - s_axil_awaddr, s_axil_araddr
     - in
     - 12
     - s_axil_aclk
     - byte address; bits 1:0 are ignored
   * - s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready,
       s_axil_bvalid, s_axil_bready, s_axil_arvalid, s_axil_arready,
       s_axil_rvalid, s_axil_rready
     - in/out
     - 1
     - s_axil_aclk
     - AXI4-Lite handshakes
   * - s_axil_wdata, s_axil_rdata
     - in, out
     - 32
     - s_axil_aclk
     -
   * - s_axil_wstrb
     - in
     - 4
     - s_axil_aclk
     - byte enables
   * - s_axil_bresp, s_axil_rresp
     - out
     - 2
     - s_axil_aclk
     - OKAY (00) or SLVERR (10)
   * - scan_en, scan_mode
     - in
     - 1
     -
     - scan shift enable, test mode; 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8
     -
     - scan chains; scan_out is 0 until chains are stitched, and in functional
       use it shows the last flop of each chain, which has no reset

Input stream
============

A transfer takes place on a rising edge of clk with s_axis_tvalid and
s_axis_tready both 1. Samples come in firing order (the specification,
section Terms and sizes): a group of two interleaved lines, 2N firings of G
gates each, the firings alternating between line 0 and line 1. s_axis_tlast is 1 on the last
gate of every firing. s_axis_tuser[0] is 1 on the first sample of a frame.
A frame is a whole number of groups.

The block accepts and discards samples until the first sample of a frame
after reset, after CONTROL.ENABLE rises, and after a framing error. A
framing error is any of:

- s_axis_tlast is 1 on a sample other than the last gate of a firing,
- s_axis_tlast is 0 on the last gate of a firing,
- s_axis_tuser[0] is 1 on a sample that is not the first of a group.

A sample with s_axis_tuser[0] that is not the first of a group is the third
case, whatever its s_axis_tlast. The group in which the error falls is
abandoned and STATUS.FRAMING_ERROR is set. It is set once the samples
accepted before the erroneous one have left the input buffer, which can wait
for the reads of the group before. Ensembles whose N samples all arrived
before the erroneous sample still leave in full, and the rest of the group
is dropped. The erroneous sample is not stored. In the third case the sample
that carries s_axis_tuser[0] starts the next frame, unless it was accepted
while CONTROL.ENABLE was 0, in which case it is discarded; in the other two
the block discards until the next s_axis_tuser[0]. A new frame after an
error or a restart waits until the earlier complete groups have been read,
holding s_axis_tready at 0.

s_axis_tready is a register output. It is 0 while rst_n is asserted. While
CONTROL.ENABLE is 0 and no group is being finished, s_axis_tready is 1 and
every sample is discarded. A group is being finished until its last sample
has been written to the buffer, which can wait for the reads of the group
before.

Output stream
=============

Every ensemble leaves as N transfers, z[0] to z[N-1], with m_axis_tlast on
z[N-1]. m_axis_tuser[15:0] and [17:16] carry the ensemble's theta and
order on every one of its transfers. m_axis_tuser[18] is 1 on every
transfer of the first ensemble of a frame and 0 otherwise. Ensembles leave
in column order (line 0 gates 0 to G-1, then line 1), group after group.

m_axis_tvalid, once 1, stays 1 and its data stay unchanged until the
transfer. m_axis_tready may be held low for any time. The first sample of
an ensemble leaves at most 2N + 41 cycles after the SRAM captured the
ensemble's first read address, when m_axis_tready is 1. Seen from the
ports, when the block holds no other ensemble, z[0] leaves at most 2N + 44
cycles after the input transfer of the ensemble's last sample. m_axis_tvalid is 0
while rst_n is asserted.

Register map
============

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - 0 ENABLE
   * - 0x004
     - STATUS
     - RO, W1C
     - 1
     - 0 IDLE (read only, live), 1 FRAMING_ERROR (sticky, write 1 to clear),
       2 CONFIG_ERROR (sticky, write 1 to clear)
   * - 0x008
     - SHAPE
     - RW
     - 0x6010
     - 4:0 PULSES N (8 to 16), 14:8 GATES G (1 to 96)
   * - 0x00C
     - INFO
     - RO
     - NUM_BASIS
     - 3:0 NUM_BASIS
   * - 0x010 + 4 (k - 1)
     - THRESHOLD k
     - RW
     - 0xFFFFFFFF
     - 31:0, compared with R0 >> 4, for k = 1 to NUM_BASIS - 1
   * - 0x100 + 0x40 k + 4 n
     - BASIS k n
     - RW
     - 0
     - 15:0 b[k][n], Q1.15, for k below NUM_BASIS and n below 16

Unused bits read 0, and bits 1:0 of an address are ignored. An access to
an address outside the map returns SLVERR. This includes THRESHOLD k and
BASIS k for k of NUM_BASIS and above. Such a read returns 0, and such a
write changes nothing and does not set STATUS.CONFIG_ERROR. A write to a
read-only register or field (INFO, STATUS.IDLE) returns OKAY and has no
effect.

Writes honor s_axil_wstrb byte by byte. A write to SHAPE, THRESHOLD or
BASIS is carried out only while CONTROL.ENABLE is 0 and STATUS.IDLE is 1,
and for SHAPE only if both fields are in range after the byte strobes. Otherwise it returns
SLVERR, leaves the register unchanged and sets STATUS.CONFIG_ERROR.
STATUS.IDLE is 1 when no group is being written, the buffer holds no
unread ensemble, and the pipeline and the output buffer are empty. It rises
at most 72 − 2N cycles of clk after the last output transfer.

A write to CONTROL takes effect at once. ENABLE rising makes the input
stage wait for a frame start; a group still being finished finishes first.
ENABLE falling lets a group finish whose first sample was accepted before
the fall, and then input is discarded. Each sample is judged by ENABLE as
it was when the sample was accepted, however long it then waits in the
input buffer. Ensembles in flight always finish with
the configuration they started with, because the configuration can only
change when the block is idle.

Register bus
============

The slave handles one access at a time. The write address and write data
may come in either order or together; the slave holds the first until the
second arrives. When a read address and a write are offered in the same
cycle with the slave free, the write goes first, and a read of the same
address then returns the new value. Responses come in the order of the
accesses. Every access crosses to clk and back with a four-phase
handshake, and its response (s_axil_bvalid or s_axil_rvalid) rises at most
10 cycles of s_axil_aclk after the access was accepted, counted for a write
from the later of its address and data.

Resets
======

Both resets are asserted asynchronously and released through a synchronizer
in each clock that they reach. Each must be held low for at least 8 cycles
of s_axil_aclk (213.3 ns). That covers the two-flop synchronizers in both
clocks, the crossing's handshake and the input skid buffer.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - rst_n alone
     - Registers return to their reset values, the buffer and the pipeline
       are emptied, m_axis_tvalid and s_axis_tready fall. An access is in
       flight from its acceptance, for a write from the acceptance of its
       address or its data, until its response rises. One in flight ends
       with SLVERR, or with the core's answer if that reached the register
       bus before the reset did. The register bus sees rst_n through a
       two-flop synchronizer at s_axil_aclk edges, so a ready can still be
       1 at the first three edges after rst_n falls; an access accepted
       there ends with SLVERR and does not reach the core. From then until
       release no access is accepted (the ready signals stay 0). After
       release the block discards input until a frame start.
   * - s_axil_aresetn alone
     - The slave returns to idle with every ready and valid at 0. A write in
       flight either takes effect in full or not at all; its response is
       lost. The core and both streams are unaffected. No new access is
       accepted until the crossing has returned to idle.
   * - both
     - As the two together. No access is accepted until both are released
       and synchronized.

No port accepts a transfer while the logic behind it is in reset. The first
access in the first cycle after a reset's release is held off by the ready
signals and completes normally.
