# Satun-WF block settings for the OpenROAD stages

# Outline
set starting_utilization 0.46
set aspect_ratio 1.4

# Die margins
# The outer SRAM rows sit flush with the core, and their write pins (row A's bottom, row C's top)
# are reached through the south and north margins, which hold no rows. Seven rows keep the core
# on the track grid.
set margin_south [expr {7 * 2.72}]
set margin_north [expr {7 * 2.72}]
set margin_west 4.6
set margin_east 4.6

# Margin band
# Rows A and C read out into the south and north margins, and a dout1 pin may carry 27.56 fF, about
# 100 um of wire, so its register has to stand beside it. Run s6 had no rows there, and the read data
# ran up to 540 um to the centre strip with up to 395 fF on a pin. The core therefore takes the inner
# three rows of the south margin as a band for row A's capture registers. The outline, the macros and
# the starting utilization are sized on the core without it. The north margin stays bare: with a band
# there too, the global route overflowed along row C in every trial (262 GCells with five rows and no
# fences in run x2, 1,377 with fences in x3, 790 with three rows in run f8), in the capture outputs,
# the capture clock branches and the scan hops that enter the band past row C's read port, and with
# two rows the power grid found no room for its met4 (PDN-0179). Row C's capture registers stay in the
# centre strip, as in run r5.
set band_rows_south 3
set band_rows_north 0

# SRAM stack
# Two columns of three rows, one against the west strip and one against the east strip, with the
# pipeline in the centre strip between them. The east column is the west one mirrored, so every
# SRAM turns its read port (addr1, clk1 and the dout1 end nearest to them) to the centre strip and
# its write controls to an outer strip. Every row turns its write face (din0, wmask0) to a gap, so
# that repair buffers on the write bus land beside their pins: row A, mirrored, and row B write
# into the read gap, and row C writes into the write channel, which row B reads into. Rows A and C
# read out into the margin bands, and their read data run along the bands to the centre strip.
# Each orient list is {west east}.
set west_strip 20.24
set east_strip 20.24
set macro_spacing 60.0
set gcell_pitch 6.9
set macro_top_offset 0.8
# Rows A and B end 0.1 um below a GCell line. The global router takes every vertical track out of a
# GCell that a macro enters, so with row A's top 0.88 um into a GCell, the rows placed in the rest of
# it had no way up: 122 of the 152 overflowing GCells of run g9 lay along that edge. Row A therefore
# stands 5.92 um off the core bottom, and the rows below it are removed.
set macro_top_clearance 0.1
set stack_rows {
  A {banks {0 1} orient {MX R180}}
  B {banks {2 3} orient {R0 MY}}
  C {banks {4 5} orient {R0 MY}}
}

# Region budget
# Each unit's scan-inserted cell area is charged to the regions below, in the shares given. The
# floorplan stops if a region starts above the ceiling. Taps, the tree and repair add 7 to 10
# points, and a final 68% routed on met1 to met4 where 74% did not, so a region may start at 58%.
# Units that share a gap with through traffic are fenced into it whole: a unit split between a gap
# and the centre strip sends its inner nets through the gap's mouth, and on the first split stack
# (run g2) those nets overflowed the mouth and were routed across the SRAMs. The input stage and
# the write address generator sit together in the west read gap beside the input pins and the
# write faces of rows A and B, and the output stage beside the output pins in the east read gap.
# The write channels and the outer strips carry routing and buffers only, because cells in a
# channel on the first fenced run (g3) talked to the read gaps across row B, and bank 4's capture
# registers in the west strip crossed row C (g7). Their rows are hidden from global placement and
# come back for repair and the clock tree, so that buffers on the write faces and the write controls
# stand beside their pins (run g4 had no rows in the channels and put them in the west strip). Soft blockages are not used, because the placer
# charges every fence with the area of every blockage on the die and then diverges.
set region_ceiling 0.58
set unit_regions {
  wf_in_stage      {read_gap_west 1.0}
  wf_ct_addr       {read_gap_west 1.0}
  wf_corner_turn   {centre_strip 1.0}
  wf_estimator     {centre_strip 1.0}
  wf_cordic_vec    {centre_strip 1.0}
  wf_order_sel     {centre_strip 1.0}
  wf_hold          {centre_strip 1.0}
  wf_rotator       {centre_strip 1.0}
  wf_projector     {centre_strip 1.0}
  wf_reconstructor {centre_strip 1.0}
  wf_out_stage     {read_gap_east 1.0}
  wf_sched         {centre_strip 1.0}
  wf_regs          {centre_strip 1.0}
  wf_axil_slave    {centre_strip 1.0}
  wf_reg_cdc       {centre_strip 1.0}
  top              {centre_strip 1.0}
}
set fences {
  read_gap_west {wf_in_stage wf_ct_addr}
  read_gap_east {wf_out_stage}
}
set hidden_row_regions {
  write_channel_west write_channel_east west_strip east_strip read_port_west read_port_east north_edge
  south_band_west_strip south_band_centre south_band_east_strip
}

# Capture registers
# The capture registers of rows A and B are fenced during global placement beside their read faces,
# capture_K for bank K: row A's in the south band's outer row, one row off the macro, and row B's in
# the first capture_rows rows of the write channel. Every dout1 pin of those banks then drives one
# register within its 27.56 fF, and the half-cycle read path stays short. In run x2, with the bands
# open to repair only, repair chained four or five buffers on each dout1 net along the band, the
# capture paths of row A missed setup at ss by 1.05 ns after the tree, and the band overflowed.
set capture_banks {0 1 2 3}
set capture_rows 6
set capture_pattern {^u_corner_turn\.g_bank\\?\[%d\\?\]\.capture_word}

# Row C's read ports
# Every marker that the detailed route of run r5 left (184) lay in the corner where the CORDIC, the
# densest and most heavily wired unit, packed against row C's read port on the east column and the
# north core edge (x 1200 to 1300 um, y 1350 to 1422 um), through which row C's read data and address
# enter the centre strip. The CORDIC has narrow interfaces, so the placer puts it in the free top of the
# strip. A strip of this width along the read-port edge of each row C macro, and the centre strip's top
# rows between them, are hidden from global placement, so that the pins keep their access and only
# buffers stand there.
set read_port_width 20.24
set north_edge_rows 3
set keepout_regions {}

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid
# About 110 mW (six SRAMs at 5 mW, up to 80 mW of logic) is 61 mA a net at 1.8 V, fed at both ends
# of straps 2.08 mm long. With 27 met5 straps a net at the minimum width of 1.6 um (0.0285 ohm/sq),
# a uniform load drops I R / 8 = 10.5 mV (0.6%) and the whole current at mid-die I R / 4 = 21 mV
# (1.2%), against 54 mV for 3%. The pitches are set by coverage instead: 54.4 um alternates VDD and
# VSS every 27.2 um, so the 60 um write channel is crossed by at least one of each, and the met4
# pairs land in the west and east strips. Rails between met4 pairs 90 um apart drop well under 1 mV.
set rail_width 0.48
set met4_width 1.6
set met4_pair_spacing 4.0
set met5_width 1.6
set met5_pitch 54.4

# Placement
# The centre strip starts near 56% with every unfenced cell, so the target sits above that, and
# well under the 74% that did not route.
set place_density 0.65
