// Ping-pong ensemble holds: 16 raw and 16 mixed slots in each of two banks
module wf_hold (
  input  logic        clk,
  input  logic        rst_n,

  // ens stream
  input  logic        ens_valid,
  input  logic [31:0] ens_data,
  input  logic        ens_first,
  input  logic        ens_last,

  // raw read by the rotator
  input  logic        raw_read_bank,
  input  logic [3:0]  raw_read_index,
  output logic [31:0] raw_read_data,

  // mixed write by the rotator
  input  logic        mix_valid,
  input  logic        mix_bank,
  input  logic [3:0]  mix_index,
  input  logic [35:0] mix_data,

  // mixed read by the reconstructor
  input  logic        mixed_read_bank,
  input  logic [3:0]  mixed_read_index,
  output logic [35:0] mixed_read_data
);

  logic [31:0] raw   [2][16];
  logic [35:0] mixed [2][16];
  logic        write_bank;
  logic [3:0]  write_count;
  logic [3:0]  write_index;

  // raw write pointer
  assign write_index = ens_first ? 4'd0 : write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank  <= 1'b0;
      write_count <= 4'd0;
    end else if (ens_valid) begin
      write_count <= write_index + 4'd1;
      if (ens_last)
        write_bank <= ~write_bank;
    end
  end

  // slots
  always_ff @(posedge clk) begin
    if (ens_valid)
      raw[write_bank][write_index] <= ens_data;
    if (mix_valid)
      mixed[mix_bank][mix_index] <= mix_data;
  end

  // read ports
  assign raw_read_data   = raw[raw_read_bank][raw_read_index];
  assign mixed_read_data = mixed[mixed_read_bank][mixed_read_index];

endmodule
