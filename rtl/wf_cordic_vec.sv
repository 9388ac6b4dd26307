// Vectoring CORDIC from R1 to the tissue phase theta, 65536 per turn. The
// first cycle folds R1 into the right half plane and shifts it so that the
// larger magnitude has its leading one at bit 14. Twelve iterations follow at
// three per cycle, and theta is held from four cycles later until the next
// result. The side-band is held from in_valid, so in_valid pulses must be at
// least four cycles apart.
module wf_cordic_vec #(
  parameter int SIDE_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic signed [35:0]    in_re,
  input  logic signed [35:0]    in_im,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic                  theta_valid,
  output logic [15:0]           theta,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // angle table, A[11] in the top word
  localparam logic [191:0] ANGLE = {
    16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163,
    16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // Tree search, so that the depth grows with the log of the width
  function automatic logic [5:0] leading_one(input logic [63:0] bits);
    logic [63:0] found;
    logic [5:0]  place [64];
    found = bits;
    for (int k = 0; k < 64; k++) begin
      place[k] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int k = 0; k < (32 >> level); k++) begin
        place[k] = found[2*k+1] ? (place[2*k+1] | 6'(1 << level)) : place[2*k];
        found[k] = found[2*k+1] | found[2*k];
      end
    end
    return place[0];
  endfunction

  // quadrant fold
  logic               negate;
  logic signed [36:0] re_wide;
  logic signed [36:0] im_wide;
  logic signed [36:0] u;
  logic signed [36:0] v;

  assign negate  = in_re[35];
  assign re_wide = 37'(in_re);
  assign im_wide = 37'(in_im);
  assign u       = negate ? -re_wide : re_wide;
  assign v       = negate ? -im_wide : im_wide;

  // normalization
  logic [36:0]        magnitude;
  logic [5:0]         lead;
  logic signed [50:0] u_scaled;
  logic signed [50:0] v_scaled;
  logic               vector_zero;

  assign magnitude   = u | (v ^ {37{v[36]}});
  assign lead        = leading_one(64'(magnitude));
  // R1 = (0, -1) has no leading one either, so the sign of v tells it from zero
  assign vector_zero = (magnitude == 37'd0) & !v[36];

  // Shifting left by 14 and then right by the leading-one position gives
  // u << (14 - p) and u >> (p - 14) with one shifter.
  assign u_scaled = {u, 14'd0};
  assign v_scaled = {v, 14'd0};

  logic signed [17:0] x_fold;
  logic signed [17:0] y_fold;
  logic               half_fold;
  logic               zero_hold;
  logic [SIDE_WIDTH-1:0] side_hold;

  always_ff @(posedge clk) begin
    x_fold    <= 18'(u_scaled >>> lead);
    y_fold    <= 18'(v_scaled >>> lead);
    half_fold <= negate;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      zero_hold <= vector_zero;
      side_hold <= side_in;
    end
  end

  // iterations
  logic signed [17:0] x_in  [12];
  logic signed [17:0] y_in  [12];
  logic [15:0]        z_in  [12];
  logic signed [17:0] x_out [12];
  logic signed [17:0] y_out [12];
  logic [15:0]        z_out [12];
  logic signed [17:0] x_stage [3];
  logic signed [17:0] y_stage [3];
  logic [15:0]        z_stage [3];

  for (genvar i = 0; i < 12; i++) begin : g_iteration
    logic               below;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;

    if (i == 0) begin : g_first
      assign x_in[i] = x_fold;
      assign y_in[i] = y_fold;
      assign z_in[i] = {half_fold, 15'd0};
    end else if (i % 3 == 0) begin : g_registered
      assign x_in[i] = x_stage[i/3-1];
      assign y_in[i] = y_stage[i/3-1];
      assign z_in[i] = z_stage[i/3-1];
    end else begin : g_chained
      assign x_in[i] = x_out[i-1];
      assign y_in[i] = y_out[i-1];
      assign z_in[i] = z_out[i-1];
    end

    // One adder each, with the subtraction done as inversion and carry in
    assign below     = y_in[i][17];
    assign x_shifted = x_in[i] >>> i;
    assign y_shifted = y_in[i] >>> i;
    assign x_out[i]  = x_in[i] + (y_shifted ^ {18{below}}) + 18'(below);
    assign y_out[i]  = y_in[i] + (x_shifted ^ {18{!below}}) + 18'(!below);
    assign z_out[i]  = z_in[i] + (below ? -ANGLE[16*i +: 16] : ANGLE[16*i +: 16]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      x_stage[k] <= x_out[3*k+2];
      y_stage[k] <= y_out[3*k+2];
      z_stage[k] <= z_out[3*k+2];
    end
  end

  // output
  logic [3:0] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= 4'd0;
      theta_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[2:0], in_valid};
      theta_valid <= valid_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_stage[3]) begin
      theta    <= zero_hold ? 16'd0 : z_out[11];
      side_out <= side_hold;
    end
  end

endmodule
