// Clutter fit and subtraction for each mixed sample.
// The mixed slots are read from the edge at which the coefficients load, and b[k][n] is
// Booth-encoded into eight radix-4 digits for each of re and im as the sample is read. The next
// stage forms c[k] b[k][n] for every k as two partial products of four digits each, the one after
// adds each half over k, with the ones of the negative digits in the low half, and the last folds
// the fit's rounding, the subtraction and the output rounding into one sum,
// z = (2^15 y - F + 3 * 2^14 - 1) >> 16, and saturates it.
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

  // Coefficient times four digits, one row for each digit and inverted where the digit is
  // negative. The one that completes each inverted row is left out, so that the rows need no more
  // than two levels of full adders, and is added a stage later (digit_ones).
  function automatic logic signed [27:0] partial_product(input logic signed [19:0] coefficient,
                                                         input logic [11:0] digits);
    logic signed [27:0] row;
    partial_product = '0;
    for (int j = 0; j < 4; j++) begin
      if (digits[3*j])
        row = 28'(coefficient);
      else if (digits[3*j + 1])
        row = 28'(coefficient) <<< 1;
      else
        row = '0;
      partial_product = partial_product + ((row ^ {28{digits[3*j + 2]}}) <<< (2 * j));
    end
  endfunction

  // the ones left out of the inverted rows of all eight digits
  function automatic logic [15:0] digit_ones(input logic [23:0] digits);
    digit_ones = '0;
    for (int j = 0; j < 8; j++)
      digit_ones[2*j] = digits[3*j + 2];
  endfunction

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
  logic [2:0] valid;
  logic       first [3];
  logic       last  [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[1:0], coef_next | reading};
  end

  always_ff @(posedge clk) begin
    first[0] <= mixed_read_index == 4'd0;
    last[0]  <= read_last;
    for (int s = 1; s < 3; s++) begin
      first[s] <= first[s-1];
      last[s]  <= last[s-1];
    end
  end

  // samples, carried to the subtraction
  logic signed [17:0] sample [3][2];

  always_ff @(posedge clk) begin
    sample[0][0] <= mixed_read_data[17:0];
    sample[0][1] <= mixed_read_data[35:18];
    for (int s = 1; s < 3; s++) begin
      sample[s][0] <= sample[s-1][0];
      sample[s][1] <= sample[s-1][1];
    end
  end

  // Basis digits and partial products for each basis vector. The digit copies for re and im are
  // equal registers, so each is kept, or synthesis would merge them back into one.
  logic signed [27:0] low  [NUM_BASIS][2];
  logic signed [27:0] high [NUM_BASIS][2];
  logic [23:0]        digits [NUM_BASIS];

  for (genvar k = 0; k < NUM_BASIS; k++) begin : g_basis
    logic [23:0]        digits_re;
    logic [23:0]        digits_im;
    logic signed [27:0] low_re;
    logic signed [27:0] low_im;
    logic signed [27:0] high_re;
    logic signed [27:0] high_im;

    (* keep *)
    always_ff @(posedge clk) begin
      digits_re <= booth_digits(cfg_basis[256*k + 16*mixed_read_index +: 16]);
    end

    (* keep *)
    always_ff @(posedge clk) begin
      digits_im <= booth_digits(cfg_basis[256*k + 16*mixed_read_index +: 16]);
    end

    always_ff @(posedge clk) begin
      low_re  <= partial_product(coef[40*k +: 20], digits_re[11:0]);
      high_re <= partial_product(coef[40*k +: 20], digits_re[23:12]);
      low_im  <= partial_product(coef[40*k + 20 +: 20], digits_im[11:0]);
      high_im <= partial_product(coef[40*k + 20 +: 20], digits_im[23:12]);
    end

    assign digits[k]  = digits_re;
    assign low[k][0]  = low_re;
    assign low[k][1]  = low_im;
    assign high[k][0] = high_re;
    assign high[k][1] = high_im;
  end

  // ones of the negative digits over k, which are the same for re and im
  logic [17:0] ones;
  logic [17:0] ones_next;

  always_comb begin
    ones_next = '0;
    for (int k = 0; k < NUM_BASIS; k++)
      ones_next = ones_next + 18'(digit_ones(digits[k]));
  end

  always_ff @(posedge clk) begin
    ones <= ones_next;
  end

  // sums over k
  logic signed [29:0] low_sum       [2];
  logic signed [29:0] high_sum      [2];
  logic signed [29:0] low_sum_next  [2];
  logic signed [29:0] high_sum_next [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      low_sum_next[c]  = 30'(ones);
      high_sum_next[c] = '0;
      for (int k = 0; k < NUM_BASIS; k++) begin
        low_sum_next[c]  = low_sum_next[c] + 30'(low[k][c]);
        high_sum_next[c] = high_sum_next[c] + 30'(high[k][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      low_sum[c]  <= low_sum_next[c];
      high_sum[c] <= high_sum_next[c];
    end
  end

  // subtraction, rounding and saturation
  logic signed [39:0] total     [2];
  logic [15:0]        saturated [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = (40'(sample[2][c]) <<< 15)
               - (40'(high_sum[c]) <<< 8)
               - 40'(low_sum[c])
               + 40'sd49151;
      if (total[c][39:31] != {9{total[c][39]}})
        saturated[c] = {total[c][39], {15{~total[c][39]}}};
      else
        saturated[c] = total[c][31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last  <= 1'b0;
      rec_sof   <= 1'b0;
    end else begin
      rec_valid <= valid[2];
      rec_last  <= valid[2] & last[2];
      if (valid[2] & first[2])
        rec_sof <= coef_sof;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= {saturated[1], saturated[0]};
    if (valid[2] & first[2]) begin
      rec_theta <= coef_theta;
      rec_order <= coef_order;
    end
  end

endmodule
