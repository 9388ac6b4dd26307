// Unit testbench of wf_cordic_vec against the reference model's vectors
`timescale 1ns/1ps

module cordic_tb;

  localparam real PERIOD_NS   = 13.333;
  localparam int  LATENCY     = 4;
  localparam int  MAX_VECTORS = 400000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               in_valid = 1'b0;
  logic signed [35:0] in_re = '0;
  logic signed [35:0] in_im = '0;
  logic [2:0]         side_in = '0;
  logic               theta_valid;
  logic [15:0]        theta;
  logic [2:0]         side_out;

  wf_cordic_vec #(
    .SIDE_WIDTH (3)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_re       (in_re),
    .in_im       (in_im),
    .side_in     (side_in),
    .theta_valid (theta_valid),
    .theta       (theta),
    .side_out    (side_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // vectors: gap before the pulse, R1, side-band and the model's theta
  logic [7:0]  vector_gap   [MAX_VECTORS];
  logic [35:0] vector_re    [MAX_VECTORS];
  logic [35:0] vector_im    [MAX_VECTORS];
  logic [2:0]  vector_side  [MAX_VECTORS];
  logic [15:0] vector_theta [MAX_VECTORS];
  int          vectors;

  initial begin
    string path;
    int    file;
    int    items;
    logic [7:0]  gap;
    logic [35:0] re;
    logic [35:0] im;
    logic [2:0]  side;
    logic [15:0] angle;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("CORDIC FAIL: no +vectors=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CORDIC FAIL: cannot open %s", path);
      $finish;
    end
    vectors = 0;
    while (vectors < MAX_VECTORS) begin
      items = $fscanf(file, "%h %h %h %h %h\n", gap, re, im, side, angle);
      if (items != 5) begin
        break;
      end
      vector_gap[vectors]   = gap;
      vector_re[vectors]    = re;
      vector_im[vectors]    = im;
      vector_side[vectors]  = side;
      vector_theta[vectors] = angle;
      vectors++;
    end
    $fclose(file);
  end

  // expected outputs, one entry per edge after the edge that takes in_valid
  logic        expect_valid [LATENCY+1];
  logic [15:0] expect_theta [LATENCY+1];
  logic [2:0]  expect_side  [LATENCY+1];
  int          expect_index [LATENCY+1];
  int          current;

  initial begin
    for (int k = 0; k <= LATENCY; k++) begin
      expect_valid[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int k = LATENCY; k > 0; k--) begin
      expect_valid[k] <= expect_valid[k-1];
      expect_theta[k] <= expect_theta[k-1];
      expect_side[k]  <= expect_side[k-1];
      expect_index[k] <= expect_index[k-1];
    end
    expect_valid[0] <= in_valid;
    expect_theta[0] <= vector_theta[current];
    expect_side[0]  <= side_in;
    expect_index[0] <= current;
  end

  // checks after each edge
  int          errors = 0;
  int          checked = 0;
  logic        held = 1'b0;
  logic [15:0] held_theta;
  logic [2:0]  held_side;

  task automatic report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("error at %0t: %s", $time, what);
    end
  endtask

  // Nothing is judged before the first reset.
  logic reset_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      if (reset_seen && theta_valid !== 1'b0) begin
        report("theta_valid not 0 in reset");
      end
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      if (theta_valid !== expect_valid[LATENCY]) begin
        report($sformatf("theta_valid %b, expected %b", theta_valid, expect_valid[LATENCY]));
      end
      if (expect_valid[LATENCY]) begin
        if (theta !== expect_theta[LATENCY] || side_out !== expect_side[LATENCY]) begin
          report($sformatf("vector %0d, R1 = (%0d, %0d): theta %0d side %0d, expected %0d side %0d",
            expect_index[LATENCY], $signed(vector_re[expect_index[LATENCY]]),
            $signed(vector_im[expect_index[LATENCY]]), theta, side_out,
            expect_theta[LATENCY], expect_side[LATENCY]));
        end
        checked++;
        held       = 1'b1;
        held_theta = theta;
        held_side  = side_out;
      end else if (held && (theta !== held_theta || side_out !== held_side)) begin
        report($sformatf("theta or side_out changed to %0d, %0d without theta_valid", theta, side_out));
      end
    end
  end

  // stimulus, changed half a cycle before each edge
  task automatic idle();
    in_valid = 1'b0;
    in_re    = 36'($urandom) ^ (36'($urandom) << 18);
    in_im    = 36'($urandom) ^ (36'($urandom) << 18);
    side_in  = 3'($urandom);
  endtask

  initial begin
    int seed;
    seed = 7;
    void'($urandom(seed));
    current = 0;
    @(negedge clk);
    idle();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int n = 0; n < vectors; n++) begin
      current = n;
      in_valid = 1'b1;
      in_re    = vector_re[n];
      in_im    = vector_im[n];
      side_in  = vector_side[n];
      @(negedge clk);
      idle();
      repeat (int'(vector_gap[n]) - 1) @(negedge clk);
    end
    repeat (LATENCY + 4) @(negedge clk);
    $display("vectors %0d, results checked %0d, errors %0d", vectors, checked, errors);
    $display("theta_valid and theta came %0d edges after the edge that took in_valid in every check", LATENCY);
    if (!dut.checks_armed) begin
      report("the width checks of wf_cordic_vec were never armed");
    end
    if (vectors == 0 || checked != vectors || errors != 0) begin
      $display("CORDIC FAIL");
    end else begin
      $display("CORDIC PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 20.0 * MAX_VECTORS);
    $display("CORDIC FAIL: watchdog");
    $finish;
  end

endmodule
