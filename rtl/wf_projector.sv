// Inner products of the mixed ensemble with the basis vectors.
// Each mixed sample is copied once for every k, and b[k][n] is Booth-encoded into eight radix-4
// digits for each of re and im, so that every operand register drives one multiplier. The next
// stage forms y[n] b[k][n] as two partial products of four digits each, and the one after adds
// them, with the ones of the negative digits, into an exact 38-bit sum that starts from 2^14.
// The last update rounds and saturates straight into the coefficient registers, which hold c[k]
// for the reconstructor while the next ensemble accumulates.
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

  // radix-4 Booth digits of b, {negative, two, one} of digit j at bits 3j
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] window;
    window = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      booth_digits[3*j]     = window[2*j+1] ^ window[2*j];
      booth_digits[3*j + 1] = (window[2*j+2] ^ window[2*j+1]) & ~(window[2*j+1] ^ window[2*j]);
      booth_digits[3*j + 2] = window[2*j+2];
    end
  endfunction

  // Sample times four digits, one row for each digit and inverted where the digit is negative.
  // The one that completes each inverted row is left out, so that the rows need no more than two
  // levels of full adders, and is added a stage later (digit_ones).
  function automatic logic signed [25:0] partial_product(input logic signed [17:0] sample,
                                                         input logic [11:0] digits);
    logic signed [25:0] row;
    partial_product = '0;
    for (int j = 0; j < 4; j++) begin
      if (digits[3*j])
        row = 26'(sample);
      else if (digits[3*j + 1])
        row = 26'(sample) <<< 1;
      else
        row = '0;
      partial_product = partial_product + ((row ^ {26{digits[3*j + 2]}}) <<< (2 * j));
    end
  endfunction

  // the ones left out of the inverted rows of all eight digits
  function automatic logic [15:0] digit_ones(input logic [23:0] digits);
    digit_ones = '0;
    for (int j = 0; j < 8; j++)
      digit_ones[2*j] = digits[3*j + 2];
  endfunction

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

  // The look-ahead index is not needed, because the basis is encoded at the operand copy.
  logic [3:0] unused_next_index;

  assign unused_next_index = mix_next_index;

  // operand and product stage tags
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic operand_bank;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= mix_valid;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= mix_index == 4'd0;
    operand_last  <= {1'b0, mix_index} == cfg_pulses - 5'd1;
    operand_bank  <= mix_bank;
    product_first <= operand_first;
    product_last  <= operand_last;
    product_bank  <= operand_bank;
  end

  // Operand copies, partial products and sums for each basis vector. The copies are equal
  // registers, so each is kept, or synthesis would merge them back into one with the whole fanout.
  logic signed [37:0] sum [NUM_BASIS][2];

  for (genvar k = 0; k < NUM_BASIS; k++) begin : g_basis
    logic [35:0]        sample;
    logic [23:0]        digits_re;
    logic [23:0]        digits_im;
    logic               restart;
    logic signed [25:0] low_re;
    logic signed [25:0] low_im;
    logic signed [25:0] high_re;
    logic signed [25:0] high_im;
    logic [15:0]        ones;
    logic signed [37:0] acc_re;
    logic signed [37:0] acc_im;

    (* keep *)
    always_ff @(posedge clk) begin
      sample <= mix_data;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      digits_re <= booth_digits(cfg_basis[256*k + 16*mix_index +: 16]);
    end

    (* keep *)
    always_ff @(posedge clk) begin
      digits_im <= booth_digits(cfg_basis[256*k + 16*mix_index +: 16]);
    end

    // the first sample restarts the sum at 2^14
    (* keep *)
    always_ff @(posedge clk) begin
      restart <= operand_first;
    end

    always_ff @(posedge clk) begin
      low_re  <= partial_product(sample[17:0], digits_re[11:0]);
      high_re <= partial_product(sample[17:0], digits_re[23:12]);
      low_im  <= partial_product(sample[35:18], digits_im[11:0]);
      high_im <= partial_product(sample[35:18], digits_im[23:12]);
      ones    <= digit_ones(digits_re);
    end

    assign sum[k][0] = (restart ? 38'sd16384 : acc_re) + (38'(high_re) <<< 8) + 38'(low_re) + 38'(ones);
    assign sum[k][1] = (restart ? 38'sd16384 : acc_im) + (38'(high_im) <<< 8) + 38'(low_im) + 38'(ones);

    always_ff @(posedge clk) begin
      acc_re <= sum[k][0];
      acc_im <= sum[k][1];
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

  // rounding and saturation on the last sample
  logic finish;

  assign finish = product_valid & product_last;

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
