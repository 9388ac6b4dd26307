// Lag-one autocorrelation R1 and power R0 of each ensemble. The six products of x[n] with
// itself and with the previous sample are formed on radix-4 Booth digits, as two partial
// products of four digits each, and registered. The digits of x[n - 1] are registered with the
// sample, while those of x[n] for the squares come straight from the ens register. The next
// edge adds the partial products, with the ones of the negative digits, into 36-bit sums, which
// the first sample of an ensemble restarts, so R1 and R0 are complete in the cycle after the
// last sample's products.
module wf_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ens_valid,
  input  logic [31:0]        ens_data,
  input  logic               ens_first,
  input  logic               ens_last,
  input  logic               ens_sof,
  output logic               sum_valid,
  output logic               sum_sof,
  output logic signed [35:0] r1_re,
  output logic signed [35:0] r1_im,
  output logic [35:0]        r0
);

  // radix-4 Booth digits of a sample, {negative, two, one} of digit j at bits 3j
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] window;
    window = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      booth_digits[3*j]     = window[2*j+1] ^ window[2*j];
      booth_digits[3*j + 1] = (window[2*j+2] ^ window[2*j+1]) & ~(window[2*j+1] ^ window[2*j]);
      booth_digits[3*j + 2] = window[2*j+2];
    end
  endfunction

  // negated digits, for a product that is subtracted
  function automatic logic [23:0] negate_digits(input logic [23:0] digits);
    negate_digits = digits;
    for (int j = 0; j < 8; j++)
      negate_digits[3*j + 2] = ~digits[3*j + 2];
  endfunction

  // Sample times four digits, one row for each digit and inverted where the digit is negative.
  // The one that completes each inverted row is left out, so that the rows need no more than two
  // levels of full adders, and is added a stage later (digit_ones).
  function automatic logic signed [23:0] partial_product(input logic signed [15:0] sample,
                                                         input logic [11:0] digits);
    logic signed [23:0] row;
    partial_product = '0;
    for (int j = 0; j < 4; j++) begin
      if (digits[3*j])
        row = 24'(sample);
      else if (digits[3*j + 1])
        row = 24'(sample) <<< 1;
      else
        row = '0;
      partial_product = partial_product + ((row ^ {24{digits[3*j + 2]}}) <<< (2 * j));
    end
  endfunction

  // the ones left out of the inverted rows of all eight digits
  function automatic logic [15:0] digit_ones(input logic [23:0] digits);
    digit_ones = '0;
    for (int j = 0; j < 8; j++)
      digit_ones[2*j] = digits[3*j + 2];
  endfunction

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic [23:0]        digits_a;
  logic [23:0]        digits_b;

  assign a        = ens_data[15:0];
  assign b        = ens_data[31:16];
  assign digits_a = booth_digits(a);
  assign digits_b = booth_digits(b);

  // Digits of the previous sample, one copy for each product that it feeds. The copies are
  // equal registers, so each is kept, or synthesis would merge them back into one. The copy that
  // multiplies x[n].re holds the digits of -x[n-1].im, so that R1.im adds both of its products.
  logic [23:0] prev_a_aa;
  logic [23:0] prev_a_ba;
  logic [23:0] prev_b_bb;
  logic [23:0] prev_b_ab;

  (* keep *)
  always_ff @(posedge clk) begin
    prev_a_aa <= digits_a;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    prev_a_ba <= digits_a;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    prev_b_bb <= digits_b;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    prev_b_ab <= negate_digits(digits_b);
  end

  // partial products, low and high four digits
  logic signed [23:0] cross_aa [2];
  logic signed [23:0] cross_bb [2];
  logic signed [23:0] cross_ba [2];
  logic signed [23:0] cross_ab [2];
  logic signed [23:0] square_a [2];
  logic signed [23:0] square_b [2];
  logic [16:0]        ones_re;
  logic [16:0]        ones_im;
  logic [16:0]        ones_power;
  logic               prod_first;
  logic               prod_sof;
  logic               prod_last;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      cross_aa[h] <= partial_product(a, prev_a_aa[12*h +: 12]);
      cross_bb[h] <= partial_product(b, prev_b_bb[12*h +: 12]);
      cross_ba[h] <= partial_product(b, prev_a_ba[12*h +: 12]);
      cross_ab[h] <= partial_product(a, prev_b_ab[12*h +: 12]);
      square_a[h] <= partial_product(a, digits_a[12*h +: 12]);
      square_b[h] <= partial_product(b, digits_b[12*h +: 12]);
    end
    ones_re    <= 17'(digit_ones(prev_a_aa)) + 17'(digit_ones(prev_b_bb));
    ones_im    <= 17'(digit_ones(prev_a_ba)) + 17'(digit_ones(prev_b_ab));
    ones_power <= 17'(digit_ones(digits_a)) + 17'(digit_ones(digits_b));
    prod_first <= ens_first;
    prod_sof   <= ens_sof;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_last <= 1'b0;
    end else begin
      prod_last <= ens_valid & ens_last;
    end
  end

  // sums
  logic [35:0] power_base;

  // The first sample has no predecessor in its ensemble, so its cross
  // products are dropped rather than added.
  assign power_base = prod_first ? 36'd0 : r0;

  always_ff @(posedge clk) begin
    if (prod_first) begin
      r1_re <= 36'sd0;
      r1_im <= 36'sd0;
    end else begin
      r1_re <= r1_re + (36'(cross_aa[1]) <<< 8) + 36'(cross_aa[0])
                     + (36'(cross_bb[1]) <<< 8) + 36'(cross_bb[0]) + 36'(ones_re);
      r1_im <= r1_im + (36'(cross_ba[1]) <<< 8) + 36'(cross_ba[0])
                     + (36'(cross_ab[1]) <<< 8) + 36'(cross_ab[0]) + 36'(ones_im);
    end
    r0      <= power_base + (36'(square_a[1]) <<< 8) + 36'(square_a[0])
                          + (36'(square_b[1]) <<< 8) + 36'(square_b[0]) + 36'(ones_power);
    sum_sof <= prod_sof;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prod_last;
    end
  end

endmodule
