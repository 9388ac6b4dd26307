// Mixing of an ensemble down by its tissue phase.
// On est_valid we start reading the raw slots one per cycle while a phase register steps
// psi = -n theta, and the quarter turn picked by the top two bits of psi is applied to each
// sample as it is read. Fourteen rotation iterations follow, two per stage on 20-bit X and Y.
// Their directions depend on psi alone, so a 16-bit angle pipeline runs one stage ahead and
// hands every stage its two directions in registers. The gain constant C = 39797 is split
// into two partial products and one final sum, and samples come out in order with their slot
// index, 10 stages after the raw read.
module wf_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  cfg_pulses,

  // estimator
  input  logic        est_valid,
  input  logic [15:0] est_theta,

  // raw read from the hold
  output logic        read_bank,
  output logic [3:0]  read_index,
  input  logic [31:0] read_data,

  // mixed samples, and the index of the one that follows
  output logic [3:0]  mix_next_index,
  output logic        mix_valid,
  output logic        mix_bank,
  output logic [3:0]  mix_index,
  output logic [35:0] mix_data
);

  localparam int DEPTH = 10;

  // atan(2^-i) in 65536ths of a turn
  function automatic logic [15:0] angle(input int i);
    case (i)
      0:  angle = 16'd8192;
      1:  angle = 16'd4836;
      2:  angle = 16'd2555;
      3:  angle = 16'd1297;
      4:  angle = 16'd651;
      5:  angle = 16'd326;
      6:  angle = 16'd163;
      7:  angle = 16'd81;
      8:  angle = 16'd41;
      9:  angle = 16'd20;
      10: angle = 16'd10;
      11: angle = 16'd5;
      12: angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  logic              reading;
  logic              read_last;
  logic [15:0]       theta;
  logic [15:0]       psi;
  logic [DEPTH-1:0]  valid;
  logic [3:0]        index [DEPTH];
  logic              bank  [DEPTH];

  // read sequence and phase
  assign read_last = reading && ({1'b0, read_index} == cfg_pulses - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_index <= 4'd0;
      read_bank  <= 1'b0;
      psi        <= 16'd0;
    end else if (est_valid) begin
      reading    <= 1'b1;
      read_index <= 4'd1;
      psi        <= 16'd0 - est_theta;
    end else if (read_last) begin
      reading    <= 1'b0;
      read_index <= 4'd0;
      read_bank  <= ~read_bank;
      psi        <= 16'd0;
    end else if (reading) begin
      read_index <= read_index + 4'd1;
      psi        <= psi - theta;
    end
  end

  always_ff @(posedge clk) begin
    if (est_valid)
      theta <= est_theta;
  end

  // stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[DEPTH-2:0], est_valid | reading};
  end

  always_ff @(posedge clk) begin
    index[0] <= read_index;
    bank[0]  <= read_bank;
    for (int s = 1; s < DEPTH; s++) begin
      index[s] <= index[s-1];
      bank[s]  <= bank[s-1];
    end
  end

  // quarter turn on the raw read
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [16:0] negated_re;
  logic signed [16:0] negated_im;
  logic signed [16:0] turned_re;
  logic signed [16:0] turned_im;

  assign sample_re  = read_data[15:0];
  assign sample_im  = read_data[31:16];
  assign negated_re = -17'(sample_re);
  assign negated_im = -17'(sample_im);

  always_comb begin
    case (psi[15:14])
      2'd0: begin
        turned_re = 17'(sample_re);
        turned_im = 17'(sample_im);
      end
      2'd1: begin
        turned_re = negated_im;
        turned_im = 17'(sample_re);
      end
      2'd2: begin
        turned_re = negated_re;
        turned_im = negated_im;
      end
      default: begin
        turned_re = 17'(sample_im);
        turned_im = negated_re;
      end
    endcase
  end

  logic signed [19:0] x [8];
  logic signed [19:0] y [8];

  always_ff @(posedge clk) begin
    x[0] <= {turned_re[16], turned_re, 2'b00};
    y[0] <= {turned_im[16], turned_im, 2'b00};
  end

  // Angle pipeline. Stage s of the iterations needs the directions of iterations 2s and 2s + 1,
  // which come from z(2s) and z(2s + 1) one stage earlier, so each direction is registered
  // alongside x[s]. It is held once for X and once for Y to halve its fanout, and both are kept,
  // or synthesis would merge the equal registers. z(0) = r is never negative, so iteration 0
  // always turns by +1 and needs no register.
  logic signed [15:0] z_ahead  [6];
  logic               first_x  [7];
  logic               first_y  [7];
  logic               second_x [7];
  logic               second_y [7];

  for (genvar s = 0; s < 7; s++) begin : g_angle
    localparam int I = 2 * s;

    logic signed [15:0] z_in;
    logic               turn_first;
    logic signed [15:0] z_mid;
    logic               turn_second;
    logic               second_x_reg;
    logic               second_y_reg;

    // turn_* is 1 where d = +1 (z >= 0)
    if (s == 0) begin : g_start
      assign z_in        = {2'b00, psi[13:0]};
      assign turn_first  = 1'b1;
      assign first_x[s]  = 1'b1;
      assign first_y[s]  = 1'b1;
    end else begin : g_next
      logic first_x_reg;
      logic first_y_reg;

      assign z_in       = z_ahead[s-1];
      assign turn_first = ~z_in[15];

      (* keep *)
      always_ff @(posedge clk) begin
        first_x_reg <= turn_first;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        first_y_reg <= turn_first;
      end

      assign first_x[s] = first_x_reg;
      assign first_y[s] = first_y_reg;
    end

    assign z_mid       = turn_first ? z_in - angle(I) : z_in + angle(I);
    assign turn_second = ~z_mid[15];

    (* keep *)
    always_ff @(posedge clk) begin
      second_x_reg <= turn_second;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      second_y_reg <= turn_second;
    end

    assign second_x[s] = second_x_reg;
    assign second_y[s] = second_y_reg;

    if (s < 6) begin : g_ahead
      always_ff @(posedge clk) begin
        z_ahead[s] <= turn_second ? z_mid - angle(I + 1) : z_mid + angle(I + 1);
      end
    end
  end

  // Rotation iterations, two per stage. Each add or subtract is one adder, with the subtraction
  // done as inversion and a carry in. The carry rides in a low bit that is one in the first
  // operand, so that each is a plain two-operand add rather than a three-operand sum.
  function automatic logic signed [19:0] add_turned(input logic signed [19:0] base,
                                                    input logic signed [19:0] step,
                                                    input logic invert);
    logic [20:0] total;
    total      = {base, 1'b1} + {step ^ {20{invert}}, invert};
    add_turned = total[20:1];
  endfunction

  for (genvar s = 0; s < 7; s++) begin : g_stage
    localparam int I = 2 * s;

    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic signed [19:0] x_out;
    logic signed [19:0] y_out;

    assign x_mid = add_turned(x[s], y[s] >>> I, first_x[s]);
    assign y_mid = add_turned(y[s], x[s] >>> I, !first_y[s]);
    assign x_out = add_turned(x_mid, y_mid >>> (I + 1), second_x[s]);
    assign y_out = add_turned(y_mid, x_mid >>> (I + 1), !second_y[s]);

    always_ff @(posedge clk) begin
      x[s+1] <= x_out;
      y[s+1] <= y_out;
    end
  end

  // Gain, C = 311 * 2^7 - 11 with 311 = 2^8 + 2^6 - 2^3 - 1. The first stage forms both partial
  // products, the rounding constant riding with the small one, and the second adds them.
  logic signed [28:0] upper_re;
  logic signed [28:0] upper_im;
  logic signed [23:0] lower_re;
  logic signed [23:0] lower_im;
  logic signed [36:0] scaled_re;
  logic signed [36:0] scaled_im;

  always_ff @(posedge clk) begin
    upper_re <= (29'(x[7]) <<< 8) + (29'(x[7]) <<< 6) - (29'(x[7]) <<< 3) - 29'(x[7]);
    upper_im <= (29'(y[7]) <<< 8) + (29'(y[7]) <<< 6) - (29'(y[7]) <<< 3) - 29'(y[7]);
    lower_re <= (24'(x[7]) <<< 2) + 24'(x[7]) - (24'(x[7]) <<< 4) + 24'sd65536;
    lower_im <= (24'(y[7]) <<< 2) + 24'(y[7]) - (24'(y[7]) <<< 4) + 24'sd65536;
  end

  assign scaled_re = (37'(upper_re) <<< 7) + 37'(lower_re);
  assign scaled_im = (37'(upper_im) <<< 7) + 37'(lower_im);

  always_ff @(posedge clk) begin
    mix_data <= {scaled_im[34:17], scaled_re[34:17]};
  end

  // outputs
  assign mix_next_index = index[DEPTH-2];
  assign mix_valid      = valid[DEPTH-1];
  assign mix_index      = index[DEPTH-1];
  assign mix_bank       = bank[DEPTH-1];

endmodule
