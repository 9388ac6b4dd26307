// 512x32 SRAM, port 0 write only, port 1 read only
module wf_sram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] unused_dout0;

  // scan_mode keeps both ports deselected so shift patterns never touch the array
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en | scan_mode),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~rd_en | scan_mode),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
