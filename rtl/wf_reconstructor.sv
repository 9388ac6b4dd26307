// Clutter fit and subtraction for each mixed sample.
// The mixed slots are read from the edge at which the coefficients load, and c[k] b[k][n]
// is formed for every k as four partial products on the nibbles of b, the top one signed.
// The next stage adds the partial products of each nibble over k, and the one after folds
// the fit's rounding, the subtraction and the output rounding into one sum,
// z = (2^15 y - F + 3 * 2^14 - 1) >> 16, which the last stage saturates.
module wf_reconstructor #(
  parameter int NUM_BASIS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4:0]                 cfg_pulses,
  input  logic [256*NUM_BASIS-1:0]   cfg_basis,

  // coefficients from the projector
  input  logic                       coef_next,
  input  logic                       coef_next_bank,
  input  logic [40*NUM_BASIS-1:0]    coef,
  input  logic [15:0]                coef_theta,
  input  logic [1:0]                 coef_order,
  input  logic                       coef_sof,

  // mixed read from the hold
  output logic                       mixed_read_bank,
  output logic [3:0]                 mixed_read_index,
  input  logic [35:0]                mixed_read_data,

  // filtered samples
  output logic                       rec_valid,
  output logic [31:0]                rec_data,
  output logic                       rec_last,
  output logic                       rec_sof,
  output logic [15:0]                rec_theta,
  output logic [1:0]                 rec_order
);

  // read sequence
  logic reading;
  logic read_bank;
  logic read_last;

  assign read_last       = reading && ({1'b0, mixed_read_index} == cfg_pulses - 5'd1);
  assign mixed_read_bank = reading ? read_bank : coef_next_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading          <= 1'b0;
      read_bank        <= 1'b0;
      mixed_read_index <= 4'd0;
    end else if (coef_next) begin
      reading          <= 1'b1;
      read_bank        <= coef_next_bank;
      mixed_read_index <= 4'd1;
    end else if (read_last) begin
      reading          <= 1'b0;
      mixed_read_index <= 4'd0;
    end else if (reading) begin
      mixed_read_index <= mixed_read_index + 4'd1;
    end
  end

  // stage tags
  logic [3:0] valid;
  logic       first [4];
  logic       last  [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[2:0], coef_next | reading};
  end

  always_ff @(posedge clk) begin
    first[0] <= mixed_read_index == 4'd0;
    last[0]  <= read_last;
    for (int s = 1; s < 4; s++) begin
      first[s] <= first[s-1];
      last[s]  <= last[s-1];
    end
  end

  // operands
  logic signed [17:0] sample [3][2];
  logic signed [15:0] basis  [NUM_BASIS];

  always_ff @(posedge clk) begin
    sample[0][0] <= mixed_read_data[17:0];
    sample[0][1] <= mixed_read_data[35:18];
    for (int k = 0; k < NUM_BASIS; k++)
      basis[k] <= cfg_basis[256*k + 16*mixed_read_index +: 16];
  end

  // partial products
  logic signed [19:0] coefficient [NUM_BASIS][2];
  logic signed [23:0] part        [NUM_BASIS][2][4];

  always_comb begin
    for (int k = 0; k < NUM_BASIS; k++) begin
      for (int c = 0; c < 2; c++)
        coefficient[k][c] = coef[40*k + 20*c +: 20];
    end
  end

  always_ff @(posedge clk) begin
    sample[1][0] <= sample[0][0];
    sample[1][1] <= sample[0][1];
    for (int k = 0; k < NUM_BASIS; k++) begin
      for (int c = 0; c < 2; c++) begin
        part[k][c][3] <= coefficient[k][c] * $signed(basis[k][15:12]);
        for (int j = 0; j < 3; j++)
          part[k][c][j] <= coefficient[k][c] * $signed({1'b0, basis[k][4*j +: 4]});
      end
    end
  end

  // sums over k
  logic signed [25:0] part_sum      [2][4];
  logic signed [25:0] part_sum_next [2][4];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        part_sum_next[c][j] = '0;
        for (int k = 0; k < NUM_BASIS; k++)
          part_sum_next[c][j] = part_sum_next[c][j] + 26'(part[k][c][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sample[2][0] <= sample[1][0];
    sample[2][1] <= sample[1][1];
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++)
        part_sum[c][j] <= part_sum_next[c][j];
    end
  end

  // subtraction and rounding
  logic signed [39:0] total      [2];
  logic signed [23:0] total_high [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = (40'(sample[2][c]) <<< 15)
               - (40'(part_sum[c][3]) <<< 12)
               - (40'(part_sum[c][2]) <<< 8)
               - (40'(part_sum[c][1]) <<< 4)
               - 40'(part_sum[c][0])
               + 40'sd49151;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      total_high[c] <= total[c][39:16];
  end

  // saturation
  logic [15:0] saturated [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (total_high[c][23:15] != {9{total_high[c][23]}})
        saturated[c] = {total_high[c][23], {15{~total_high[c][23]}}};
      else
        saturated[c] = total_high[c][15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last  <= 1'b0;
      rec_sof   <= 1'b0;
    end else begin
      rec_valid <= valid[3];
      rec_last  <= valid[3] & last[3];
      if (valid[3] & first[3])
        rec_sof <= coef_sof;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= {saturated[1], saturated[0]};
    if (valid[3] & first[3]) begin
      rec_theta <= coef_theta;
      rec_order <= coef_order;
    end
  end

endmodule
