// Latch-based clock gate with scan test enable
module wf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_gated)
  );

endmodule
