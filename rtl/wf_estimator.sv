// Lag-one autocorrelation R1 and power R0 of each ensemble. The six 16x16
// products of x[n] with itself and with the previous sample are taken straight
// from the ens register and a one-sample delay, and registered. The next edge
// adds them into 36-bit sums, which the first sample of an ensemble restarts,
// so R1 and R0 are complete in the cycle after the last sample's products.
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

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] a_prev;
  logic signed [15:0] b_prev;

  assign a = ens_data[15:0];
  assign b = ens_data[31:16];

  // previous sample
  always_ff @(posedge clk) begin
    a_prev <= a;
    b_prev <= b;
  end

  // products
  logic signed [31:0] cross_aa;
  logic signed [31:0] cross_bb;
  logic signed [31:0] cross_ba;
  logic signed [31:0] cross_ab;
  logic signed [31:0] square_a;
  logic signed [31:0] square_b;
  logic               prod_first;
  logic               prod_sof;
  logic               prod_last;

  always_ff @(posedge clk) begin
    cross_aa   <= a * a_prev;
    cross_bb   <= b * b_prev;
    cross_ba   <= b * a_prev;
    cross_ab   <= a * b_prev;
    square_a   <= a * a;
    square_b   <= b * b;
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
      r1_re <= r1_re + 36'(cross_aa) + 36'(cross_bb);
      r1_im <= r1_im + 36'(cross_ba) - 36'(cross_ab);
    end
    r0      <= power_base + 36'(square_a[30:0]) + 36'(square_b[30:0]);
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
