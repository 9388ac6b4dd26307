# Satun-WF block settings for the OpenROAD stages

# Outline
set starting_utilization 0.46
set aspect_ratio 1.4

# Die margins
# The outer SRAM rows sit flush with the core, and their write pins (row A's bottom, row C's top)
# are reached through the south and north margins, which hold no rows. Seven rows keep the core
# on the track grid and put row A's top edge 0.88 um above a 6.9 um GCell line.
set margin_south [expr {7 * 2.72}]
set margin_north [expr {7 * 2.72}]
set margin_west 4.6
set margin_east 4.6

# SRAM stack
# Two columns of three rows, one against the west strip and one against the east strip, with the
# pipeline in the centre strip between them. The east column is the west one mirrored, so every
# SRAM turns its read port (addr1, clk1 and the dout1 end nearest to them) to the centre strip and
# its write controls to an outer strip. Row A reads north into the read gap, row B is mirrored so
# that it reads south into the same gap, and row C is mirrored and reads south into the write
# channel, where row B's write pins also face. Each orient list is {west east}.
set west_strip 20.24
set east_strip 20.24
set macro_spacing 60.0
set gcell_pitch 6.9
set macro_top_offset 0.8
set stack_rows {
  A {banks {0 1} orient {R0 MY}}
  B {banks {2 3} orient {MX R180}}
  C {banks {4 5} orient {MX R180}}
}

# Region budget
# Each unit's scan-inserted cell area is charged to the regions below, in the shares given. The
# floorplan stops if a region starts above the ceiling, because taps, the tree and repair add 7
# to 10 points and 74% did not route on met1 to met4.
# The capture registers sit in the gaps beside each macro's dout1 pins, and the input stage and
# the write generator beside the input pins in the west write channel. Everything else is the
# centre strip's, with the estimator's front end where the read gaps open into it.
set region_ceiling 0.55
set unit_regions {
  wf_in_stage      {write_channel_west 1.0}
  wf_ct_addr       {write_channel_west 0.5 centre_strip 0.5}
  wf_corner_turn   {read_gap_west 0.33 read_gap_east 0.33 write_channel_west 0.17 write_channel_east 0.17}
  wf_estimator     {read_gap_west 0.25 read_gap_east 0.25 centre_strip 0.5}
  wf_cordic_vec    {centre_strip 1.0}
  wf_order_sel     {centre_strip 1.0}
  wf_hold          {centre_strip 1.0}
  wf_rotator       {centre_strip 1.0}
  wf_projector     {centre_strip 1.0}
  wf_reconstructor {centre_strip 1.0}
  wf_out_stage     {centre_strip 1.0}
  wf_sched         {centre_strip 1.0}
  wf_regs          {centre_strip 1.0}
  wf_axil_slave    {centre_strip 1.0}
  wf_reg_cdc       {centre_strip 1.0}
  top              {centre_strip 1.0}
}

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid
# About 110 mW (six SRAMs at 5 mW, up to 80 mW of logic) is 61 mA a net at 1.8 V, fed at both ends
# of straps 2.08 mm long. With 27 met5 straps a net at the minimum width of 1.6 um (0.0285 ohm/sq),
# a uniform load drops I R / 8 = 10.5 mV (0.6%) and the whole current at mid-die I R / 4 = 21 mV
# (1.2%), against 54 mV for 3%. The pitches are set by coverage instead: 54.4 um alternates VDD and
# VSS every 27.2 um, so the 66 um write channel is crossed by at least one of each, and the met4
# pairs land in the west and east strips. Rails between met4 pairs 90 um apart drop well under 1 mV.
set rail_width 0.48
set met4_width 1.6
set met4_pair_spacing 4.0
set met5_width 1.6
set met5_pitch 54.4

# Placement
# The target sits above the 55% starting ceiling, so that a region at its budget is not spread
# into the channels, and well under the 74% that did not route.
set place_density 0.60
