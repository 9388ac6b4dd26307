// Mixing of an ensemble down by its tissue phase.
// On est_valid we start reading the raw slots one per cycle while a phase register steps
// psi = -n theta, and the quarter turn picked by the top two bits of psi is applied to each
// sample as it is read. Fourteen rotation iterations follow, two per stage on 20-bit X and Y,
// and the gain constant C = 39797 is applied in one stage as a sum of seven shifted terms.
// Samples come out in order with their slot index, 8 stages after the raw read.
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

  localparam int DEPTH = 9;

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
  logic signed [15:0] z [8];

  always_ff @(posedge clk) begin
    x[0] <= {turned_re[16], turned_re, 2'b00};
    y[0] <= {turned_im[16], turned_im, 2'b00};
    z[0] <= {2'b00, psi[13:0]};
  end

  // rotation iterations, two per stage
  for (genvar s = 0; s < 7; s++) begin : g_stage
    localparam int I = 2 * s;

    logic               turn_first;
    logic               turn_second;
    logic signed [19:0] x_shift;
    logic signed [19:0] y_shift;
    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic signed [15:0] z_mid;
    logic signed [19:0] x_mid_shift;
    logic signed [19:0] y_mid_shift;
    logic signed [19:0] x_out;
    logic signed [19:0] y_out;
    logic signed [15:0] z_out;

    // turn_* is 1 where d = +1 (z >= 0)
    assign turn_first  = ~z[s][15];
    assign x_shift     = x[s] >>> I;
    assign y_shift     = y[s] >>> I;
    assign x_mid       = turn_first ? x[s] - y_shift : x[s] + y_shift;
    assign y_mid       = turn_first ? y[s] + x_shift : y[s] - x_shift;
    assign z_mid       = turn_first ? z[s] - angle(I) : z[s] + angle(I);

    assign turn_second = ~z_mid[15];
    assign x_mid_shift = x_mid >>> (I + 1);
    assign y_mid_shift = y_mid >>> (I + 1);
    assign x_out       = turn_second ? x_mid - y_mid_shift : x_mid + y_mid_shift;
    assign y_out       = turn_second ? y_mid + x_mid_shift : y_mid - x_mid_shift;
    assign z_out       = turn_second ? z_mid - angle(I + 1) : z_mid + angle(I + 1);

    always_ff @(posedge clk) begin
      x[s+1] <= x_out;
      y[s+1] <= y_out;
      z[s+1] <= z_out;
    end
  end

  // gain, C = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1
  logic signed [36:0] wide_re;
  logic signed [36:0] wide_im;
  logic signed [36:0] scaled_re;
  logic signed [36:0] scaled_im;

  assign wide_re   = 37'(x[7]);
  assign wide_im   = 37'(y[7]);
  assign scaled_re = (wide_re <<< 15) + (wide_re <<< 13) - (wide_re <<< 10) - (wide_re <<< 7)
                   - (wide_re <<< 4) + (wide_re <<< 2) + wide_re + 37'sd65536;
  assign scaled_im = (wide_im <<< 15) + (wide_im <<< 13) - (wide_im <<< 10) - (wide_im <<< 7)
                   - (wide_im <<< 4) + (wide_im <<< 2) + wide_im + 37'sd65536;

  always_ff @(posedge clk) begin
    mix_data <= {scaled_im[34:17], scaled_re[34:17]};
  end

  // outputs
  assign mix_next_index = index[DEPTH-2];
  assign mix_valid      = valid[DEPTH-1];
  assign mix_index      = index[DEPTH-1];
  assign mix_bank       = bank[DEPTH-1];

endmodule
