// Vectoring CORDIC from R1 to the tissue phase theta, 65536 per turn. The
// first cycle folds R1 into the right half plane and normalizes it to a
// leading one at bit 14, and each of the next four cycles runs three
// iterations, taking the sign of y for the first from four registered copies
// and only selecting its angle sums by the other two signs. theta and the
// side-band are held from four cycles after in_valid until the next result,
// so in_valid pulses must be at least four cycles apart.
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

  // Each sign copy drives a quarter of the 51 sign loads of a cycle's first
  // iteration, counted from bit 0 of the x adder through the y adder to z.
  localparam int COPIES = 4;
  localparam int LOADS  = 51;

  function automatic int copy_of(input int load);
    return load * COPIES / LOADS;
  endfunction

  // angle step i, subtracted when y < 0
  function automatic logic [15:0] step(input int i, input logic below);
    return below ? -ANGLE[16*i +: 16] : ANGLE[16*i +: 16];
  endfunction

  // bit 0 of z after a number of steps
  function automatic logic step_parity(input int steps);
    logic parity;
    parity = 1'b0;
    for (int i = 0; i < steps; i++) begin
      parity ^= ANGLE[16*i];
    end
    return parity;
  endfunction

  // Tree count of the leading zeros of a word that is never zero
  function automatic logic [5:0] leading_zeros(input logic [35:0] bits);
    logic [35:0] found;
    logic [5:0]  count [36];
    int          nodes;
    for (int k = 0; k < 36; k++) begin
      found[k] = bits[35-k];
      count[k] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      nodes = (36 + (1 << level) - 1) >> level;
      for (int k = 0; k < 18; k++) begin
        if (2*k + 1 < nodes) begin
          count[k] = found[2*k] ? count[2*k] : (count[2*k+1] | 6'(1 << level));
          found[k] = found[2*k] | found[2*k+1];
        end else if (2*k < nodes) begin
          count[k] = count[2*k];
          found[k] = found[2*k];
        end
      end
    end
    return count[0];
  endfunction

  // The width checks in simulation start at the first reset, because the
  // registers may start at random.
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(negedge rst_n) begin
    checks_armed <= 1'b1;
  end

  // valid pipeline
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

  // quadrant fold
  logic               negate;
  logic signed [36:0] re_wide;
  logic signed [36:0] im_wide;
  logic [35:0]        u;
  logic signed [36:0] v;

  assign negate  = in_re[35];
  assign re_wide = 37'(in_re);
  assign im_wide = 37'(in_im);
  assign u       = 36'(negate ? -re_wide : re_wide);
  assign v       = negate ? -im_wide : im_wide;

  // normalization
  logic [35:0]        magnitude;
  logic [5:0]         shift;
  logic [35:0]        u_shifted;
  logic signed [36:0] v_shifted;
  logic               vector_zero;

  assign magnitude   = u | 36'(v ^ {37{v[36]}});
  // R1 = (0, -1) has no leading one either, so the sign of v tells it from zero
  assign vector_zero = (magnitude == 36'd0) & !v[36];

  // The shift by the leading zeros moves the leading one to bit 35, so the top
  // bits hold u and v scaled to a leading one at bit 14, rounded down. The 1
  // below magnitude[1] gives the shift for a leading one at bit 0, or none.
  assign shift     = leading_zeros({magnitude[35:1], 1'b1});
  assign u_shifted = u << shift;
  assign v_shifted = v << shift;

  logic [14:0]           x_fold;
  logic [14:0]           y_fold;
  logic [COPIES-1:0]     sign_fold;
  logic                  half_fold;
  logic                  zero_hold;
  logic [SIDE_WIDTH-1:0] side_hold;

  always_ff @(posedge clk) begin
    x_fold    <= u_shifted[35:21];
    y_fold    <= v_shifted[35:21];
    half_fold <= negate;
  end

  // sign of y, in copies that synthesis would merge without keep
  for (genvar c = 0; c < COPIES; c++) begin : g_sign_fold
    (* keep *)
    always_ff @(posedge clk) begin
      sign_fold[c] <= v[36];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      zero_hold <= vector_zero;
      side_hold <= side_in;
    end
  end

  // width check, no bit shifted out
  always_ff @(posedge clk) begin
    if (checks_armed && in_valid) begin
      assert ((u_shifted >> shift) == u);
      assert ((v_shifted >>> shift) == v);
    end
  end

  // x and y iterations
  for (genvar i = 0; i < 11; i++) begin : g_iteration
    logic signed [17:0] x_in;
    logic signed [17:0] y_in;
    logic [COPIES-1:0]  sign;
    logic [16:0]        flip_x;
    logic [17:0]        flip_y;
    logic [17:0]        y_shifted;
    logic signed [17:0] x_shifted;
    logic signed [17:0] x_out;
    logic signed [17:0] y_out;

    if (i == 0) begin : g_first
      assign x_in = 18'(x_fold);
      assign y_in = {{3{sign_fold[copy_of(34)]}}, y_fold};
      assign sign = sign_fold;
    end else if (i % 3 == 0) begin : g_registered
      assign x_in = 18'(g_stage[i/3-1].x_stage);
      assign y_in = {g_stage[i/3-1].sign_stage[copy_of(34)], g_stage[i/3-1].y_stage};
      assign sign = g_stage[i/3-1].sign_stage;
    end else begin : g_chained
      assign x_in = g_iteration[i-1].x_out;
      assign y_in = g_iteration[i-1].y_out;
      assign sign = {COPIES{g_iteration[i-1].y_out[17]}};
    end

    for (genvar b = 0; b < 18; b++) begin : g_flip
      if (b < 17) begin : g_x
        assign flip_x[b] = sign[copy_of(b)];
      end
      assign flip_y[b] = sign[copy_of(17 + b)];
    end

    // One adder each, with the subtraction done as inversion and carry in.
    // y is flipped before the shift, which turns its sign bits to 0.
    assign y_shifted = {1'b0, y_in[16:0] ^ flip_x} >> i;
    assign x_shifted = x_in >>> i;
    assign x_out     = x_in + y_shifted + 18'(flip_x[0]);
    assign y_out     = y_in + (x_shifted ^ ~flip_y) + 18'(!flip_y[0]);
  end

  // angle
  // Each cycle adds its first step by the registered sign and then the sums
  // for all four signs of its other two steps, which those signs select. The
  // fourth cycle gives theta.
  for (genvar k = 0; k < 4; k++) begin : g_angle
    logic [15:0]      z_in;
    logic [15:0]      flip_z;
    logic [15:0]      z_first;
    logic [3:0][15:0] z_sum;
    logic             below_second;
    logic             below_third;
    logic [15:0]      z_up;
    logic [15:0]      z_down;
    logic [15:0]      z_out;

    if (k == 0) begin : g_first
      assign z_in = {half_fold, 15'd0};
    end else begin : g_registered
      assign z_in = {g_stage[k-1].z_stage, step_parity(3*k)};
    end

    for (genvar b = 0; b < 16; b++) begin : g_flip
      assign flip_z[b] = g_iteration[3*k].sign[copy_of(35 + b)];
    end

    assign z_first = z_in + ((step(3*k, 1'b1) & flip_z) | (step(3*k, 1'b0) & ~flip_z));

    for (genvar s = 0; s < 4; s++) begin : g_sum
      assign z_sum[s] = z_first + 16'(step(3*k + 1, s[0]) + step(3*k + 2, s[1]));
    end

    assign below_second = g_iteration[3*k].y_out[17];
    assign below_third  = g_iteration[3*k+1].y_out[17];
    assign z_up         = below_second ? z_sum[1] : z_sum[0];
    assign z_down       = below_second ? z_sum[3] : z_sum[2];
    assign z_out        = below_third ? z_down : z_up;
  end

  // stage registers
  // x is never negative and stays below 2^17, and bit 0 of z is known from
  // the number of odd steps, so neither is kept. The sign of y is kept in the
  // copies alone.
  for (genvar k = 0; k < 3; k++) begin : g_stage
    logic [16:0]       x_stage;
    logic [16:0]       y_stage;
    logic [15:1]       z_stage;
    logic [COPIES-1:0] sign_stage;

    always_ff @(posedge clk) begin
      x_stage <= g_iteration[3*k+2].x_out[16:0];
      y_stage <= g_iteration[3*k+2].y_out[16:0];
      z_stage <= g_angle[k].z_out[15:1];
    end

    for (genvar c = 0; c < COPIES; c++) begin : g_sign_stage
      (* keep *)
      always_ff @(posedge clk) begin
        sign_stage[c] <= g_iteration[3*k+2].y_out[17];
      end
    end

    // width check of the bits left out
    always_ff @(posedge clk) begin
      if (checks_armed && valid_stage[k]) begin
        assert (g_iteration[3*k+2].x_out[17] == 1'b0);
        assert (g_angle[k].z_out[0] == step_parity(3*k + 3));
      end
    end
  end

  // output
  always_ff @(posedge clk) begin
    if (valid_stage[3]) begin
      theta    <= zero_hold ? 16'd0 : g_angle[3].z_out;
      side_out <= side_hold;
    end
  end

endmodule
