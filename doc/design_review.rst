=============
Design review
=============

The plan was reviewed before design work by reading and arithmetic alone.
Each finding below was shown with a failing case. The table keeps the case,
its severity, what the design does about it and the test or run that covers
it. A second reading of the plan added the cases S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the SRAMs counted in the 46% utilization the core is about
       2620 x 1870 um and the farthest register about 4.5 mm of routing
       from the southwest clock pin, so insertion reaches 4.19 ns with OCV
       against 4.0 ns.
     - serious
     - Starting utilization counts standard cells over the area that the
       SRAMs leave free, giving a core of about 2015 x 1440 um. The SRAMs
       sit in the west and the trunk runs through a macro gap.
     - Own insertion and skew script at every corner and mode from the first
       clock tree on, and on the ECO database.
   * - R2
     - A horizontal trunk on met4 crosses every upright met4 strap of the
       grid. A horizontal run has to be met3, which the kit update slows by
       12%.
     - minor
     - Horizontal clock runs on met3, vertical on met4, both at double
       spacing. 0.3 ns of insertion margin is kept for the ECO.
     - Layer report of the clock nets in the clock stage, and the ECO's
       insertion run.
   * - R3
     - Only dout1, clk1 and addr1[1:0] are on the macro's top edge.
       csb1 and addr1[6:2] are on the east edge 320 um lower and addr1[8:7]
       on the bottom edge, so a shared read address register sends 7 of 9
       bits down the column gaps.
     - minor
     - Every macro has its own read address and select register, placed in
       the gap beside it.
     - Global route with no overflow in the gaps, and the floorplan check of
       macro orientation.
   * - R4
     - At N = 8, G = 1 the ordering rules have no spare. Comparing against a
       registered copy of the other side loses one cycle a group, 17 cycles
       for 16 samples (94% of the rate).
     - minor
     - Both rules compare against the other side's issuing register, with
       one-cycle turnarounds.
     - Bench runs of sustained rate at N = 8 and 16 with G = 1, 2 and 96,
       and a back-pressure release at G = 1.
   * - R5
     - R1 = (-1000, 1) needs about 180 degrees but plain vectoring reaches
       only about 99.9 degrees. R1 = 0 has no leading one and drifts.
     - minor
     - The quadrant fold shares the normalization cycle in wf_cordic_vec,
       and theta = 0 when R1 = 0.
     - Bench run with R1 on each half-axis, R1 = 0 and full-scale R1
       against the model, and the model's own tests.
   * - R6
     - Gating every clock between frames loses the first sample of the next
       frame, or never reopens the gates, or hangs a register access.
     - minor
     - Only the read-side datapath is gated. The input stage, write
       controller, scheduler, output stage, registers, crossing and reset
       synchronizers run on the free clock.
     - Bench run with the next frame's first sample in the first cycle after
       the gates close, and a register access between frames.
   * - R7
     - dout1 goes unknown after every rising edge of clk1. If a stall falls
       between a read and its capture, the word is lost.
     - minor
     - The capture register loads on the edge after every issued read, and
       the pipe clock follows the issue decision two cycles later.
     - Bench run that drops m_axis_tready in every phase of an ensemble.
   * - S1
     - A core reset after 328 samples of a group makes the next sample land
       as write index 0, so every later ensemble mixes gates and lines. A
       group cut short never completes, so the writes of the next one wait
       forever.
     - serious
     - After reset, ENABLE rising or a framing error the input stage
       discards until a frame start. An unfinished group is abandoned, its
       complete ensembles still leave, and the next frame restarts both
       generators at stride 1 once the buffer has drained.
     - Bench runs of each framing error and of rst_n mid-traffic, followed
       by a frame that is checked against the model.
   * - S2
     - The capture register's edge is the edge at which dout1 goes unknown.
       If the capture clock arrives later than clk1 by more than the macro's
       hold of the old data, the word is corrupted, and STA shows half a
       cycle of hold slack because the arc starts at the falling edge.
     - serious
     - Own check on the final layout: at every macro and corner, the latest
       capture clock arrival plus the register's hold time and the hold
       uncertainty must precede the earliest clk1 arrival. The offset is
       charged to the half-cycle setup path.
     - Own clock arrival script. On the designed tree with estimated
       parasitics (run c5) every bank passes at every corner and mode, the
       least margin +0.026 ns at bank 5, ff. make signoff runs it on
       extracted parasitics: -0.022 ns in run s10, where the ECO round had
       moved the capture registers after the tree was built, and +0.024 ns
       (bank 5, ff) in run s12, where the tree stage places them first.
   * - S3
     - A change of N or of the basis while the last ensembles of a frame are
       still in the pipeline cuts them short or filters them with a mixed
       basis, and software cannot see when it is safe.
     - minor
     - SHAPE, THRESHOLD and BASIS accept writes only with ENABLE at 0 and
       the live STATUS.IDLE at 1. Any other write returns SLVERR and sets
       CONFIG_ERROR. Clearing ENABLE finishes a group whose first sample
       was accepted before it.
     - Bench run of register writes with ensembles in flight, and of ENABLE
       falling while a group's first samples or a frame start wait in the
       input buffer.
   * - S4
     - With a toggle handshake an odd number of accesses leaves the request
       at 1, and rst_n alone replays the last write. With levels, a short
       s_axil_aresetn takes the old acknowledge for a new one and returns
       stale data. The slave also accepts accesses while the core is in
       reset.
     - serious
     - Four-phase handshake. The slave keeps its ready signals low while the
       core is in reset as seen in its own clock and while the acknowledge
       is high. An access cut by rst_n ends with SLVERR. Each reset lasts
       at least 8 cycles of s_axil_aclk.
     - Bench runs of each reset alone and both, in each cycle of a transfer
       between the clocks, and of rst_n falling just before the edge after a
       ready rose, with a master that takes the readies through an input
       delay.
   * - S5
     - The east strip of the first floorplan is 490 x 1440 um and would
       hold about 0.52 mm2 of cells, 74% density, which did not route on
       met1 to met4. The fallbacks leave too little room.
     - serious
     - Cell area and met3 tracks are budgeted by region before the outline
       freezes, and the macro rows are arranged so that the spare height
       forms one wide gap for named units.
     - Placement report of density by region, and global route. The first
       global route overflowed by 25,817 in the gaps between the SRAMs and
       over them (run g1). With a column on each side of the pipeline,
       fenced gap units and SRAM edges on the routing grid, run g11 routes
       globally with no overflow. The detailed route of run r5 leaves 184
       markers, all in the corner where the CORDIC packs against the north
       edge and the east SRAM column.

Not taken
=========

Binding insertion and skew to the sign-off command's clock figures was
proposed. Those figures count the registers of the level only and leave out
the SRAM clock pins, while the requirement runs from the corner pin to every
sink, so the project's own script stays.

Tight but not shown failing
===========================

The CORDIC at three iterations a cycle and a 16 by 16 multiply in one cycle
are the longest logic in the plan. The first placed timing reports both
paths, and the RTL is restructured if either is the worst. The CORDIC's first
stage is the worst path from placement on, and on the routed database of run
r5 sign-off misses setup there by 0.297 ns at ss (run s6); its routing corner
also holds every marker that the router left. With that report as its reason,
the CORDIC was restructured after RTL freeze at the same latency (Lc = 5), so
the schedule and its N = 8 bound did not change and no new case arises. The
sign of y leaves each cycle's register in four copies, the angle sums are
formed ahead and only selected by the later signs, the constant angle bit is
no longer a register, and the normalization shifts no wider than the data.
Its unit test compares it with the reference model on 208,538 vectors, and
the bench and the rtl equivalence check pass with it. At placement its
slowest stage gained 0.75 ns but stays below the projector and the
reconstructor (run x3), so it is still the tightest logic of the pipeline.
