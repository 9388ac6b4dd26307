// Inner products of the mixed ensemble with the basis vectors.
// Each mixed sample is multiplied by b[k][n] for every k as it leaves the rotator, as three
// partial products on the signed top six bits and the unsigned middle and bottom five bits
// of b. The next stage adds them into an exact 38-bit sum that starts from 2^14, so
// that the last update rounds and saturates straight into the coefficient registers, which
// hold c[k] for the reconstructor while the next ensemble accumulates.
module wf_projector #(
  parameter int NUM_BASIS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4:0]                 cfg_pulses,
  input  logic [256*NUM_BASIS-1:0]   cfg_basis,

  // estimator side-band, kept for each hold bank
  input  logic                       est_valid,
  input  logic                       est_bank,
  input  logic [15:0]                est_theta,
  input  logic [1:0]                 est_order,
  input  logic                       est_sof,

  // mixed samples from the rotator
  input  logic [3:0]                 mix_next_index,
  input  logic                       mix_valid,
  input  logic                       mix_bank,
  input  logic [3:0]                 mix_index,
  input  logic [35:0]                mix_data,

  // coefficients, {c[k].im, c[k].re} at bits 40k
  output logic                       coef_next,
  output logic                       coef_next_bank,
  output logic [40*NUM_BASIS-1:0]    coef,
  output logic [15:0]                coef_theta,
  output logic [1:0]                 coef_order,
  output logic                       coef_sof
);

  // side-band for each bank
  logic [15:0] side_theta [2];
  logic [1:0]  side_order [2];
  logic        side_sof   [2];

  always_ff @(posedge clk) begin
    if (est_valid) begin
      side_theta[est_bank] <= est_theta;
      side_order[est_bank] <= est_order;
      side_sof[est_bank]   <= est_sof;
    end
  end

  // basis operands, loaded with the sample that they multiply
  logic signed [17:0] sample [2];
  logic signed [15:0] basis  [NUM_BASIS];

  assign sample[0] = mix_data[17:0];
  assign sample[1] = mix_data[35:18];

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_BASIS; k++)
      basis[k] <= cfg_basis[256*k + 16*mix_next_index +: 16];
  end

  // partial products
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_bank;
  logic signed [23:0] top    [NUM_BASIS][2];
  logic signed [22:0] middle [NUM_BASIS][2];
  logic signed [22:0] bottom [NUM_BASIS][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= mix_valid;
  end

  always_ff @(posedge clk) begin
    product_first <= mix_index == 4'd0;
    product_last  <= {1'b0, mix_index} == cfg_pulses - 5'd1;
    product_bank  <= mix_bank;
    for (int k = 0; k < NUM_BASIS; k++) begin
      for (int c = 0; c < 2; c++) begin
        top[k][c]    <= sample[c] * $signed(basis[k][15:10]);
        middle[k][c] <= sample[c] * $signed({1'b0, basis[k][9:5]});
        bottom[k][c] <= sample[c] * $signed({1'b0, basis[k][4:0]});
      end
    end
  end

  // side-band of the ensemble being accumulated
  logic [15:0] theta;
  logic [1:0]  order;
  logic        sof;

  // the bank's entry is rewritten before an N = 8 ensemble finishes, so take it on the first sample
  always_ff @(posedge clk) begin
    if (product_valid & product_first) begin
      theta <= side_theta[product_bank];
      order <= side_order[product_bank];
      sof   <= side_sof[product_bank];
    end
  end

  // accumulation, with rounding and saturation on the last sample
  logic               finish;
  logic signed [37:0] sum [NUM_BASIS][2];
  logic signed [37:0] acc [NUM_BASIS][2];

  assign finish = product_valid & product_last;

  always_comb begin
    for (int k = 0; k < NUM_BASIS; k++) begin
      for (int c = 0; c < 2; c++) begin
        sum[k][c] = (product_first ? 38'sd16384 : acc[k][c])
                  + (38'(top[k][c]) <<< 10)
                  + (38'(middle[k][c]) <<< 5)
                  + 38'(bottom[k][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_BASIS; k++) begin
      for (int c = 0; c < 2; c++)
        acc[k][c] <= sum[k][c];
    end
  end

  // coefficients above the order are cleared, so the reconstructor adds all of them
  always_ff @(posedge clk) begin
    if (finish) begin
      for (int k = 0; k < NUM_BASIS; k++) begin
        for (int c = 0; c < 2; c++) begin
          if (k > int'(order))
            coef[40*k + 20*c +: 20] <= '0;
          else if (sum[k][c][37:34] != {4{sum[k][c][37]}})
            coef[40*k + 20*c +: 20] <= {sum[k][c][37], {19{~sum[k][c][37]}}};
          else
            coef[40*k + 20*c +: 20] <= sum[k][c][34:15];
        end
      end
      coef_theta <= theta;
      coef_order <= order;
      coef_sof   <= sof;
    end
  end

  assign coef_next      = finish;
  assign coef_next_bank = product_bank;

endmodule
