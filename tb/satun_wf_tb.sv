// Self-checking top-level testbench of satun_wf
`timescale 1ns/1ps

module satun_wf_tb;

  localparam int CASE_WORDS    = 32768;
  localparam int HEADER_PAUSES = 256;
  localparam int HEADER_DATA   = 1280;
  localparam int AXIL_TIMEOUT  = 400;

  localparam logic [11:0] CONTROL   = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] SHAPE     = 12'h008;
  localparam logic [11:0] INFO      = 12'h00C;
  localparam logic [11:0] THRESHOLD = 12'h010;
  localparam logic [11:0] BASIS     = 12'h100;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and resets

  real period_ns;
  real axil_period_ns;
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  // Both resets start released, so that every synchronizer fills with ones and the power-up assertion is an edge
  // on every reset net. Simulation models an asynchronous reset by its edge, while silicon holds it by level.
  logic rst_n = 1'b1;
  logic s_axil_aresetn = 1'b1;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [0:0]  s_axis_tuser = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic [18:0] m_axis_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  satun_wf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    axil_period_ns = 2.0 * period_ns;
  end

  always #(period_ns / 2.0) clk = ~clk;

  // the register bus clock starts at an odd offset so that no edge meets a core edge
  initial begin
    #(0.377 * period_ns);
    forever #(axil_period_ns / 2.0) s_axil_aclk = ~s_axil_aclk;
  end

  // verdict

  // the caller never resumes, so nothing is printed after the verdict
  task automatic fail(input string why);
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, why, cycle, $time);
    $finish;
    forever #1000;
  endtask

  // generators, one per process so that each stream is reproducible

  logic [31:0] random_in = 32'h1;
  logic [31:0] random_ready = 32'h1;
  logic [31:0] random_main = 32'h1;

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = xorshift(state);
    return int'(value % limit);
  endfunction

  // core cycle count

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int axil_cycle = 0;
  always @(posedge s_axil_aclk) axil_cycle <= axil_cycle + 1;

  // case vectors

  logic [63:0] case_mem [CASE_WORDS];
  string case_name;
  int case_pulses, case_gates, case_inputs, case_outputs, case_basis, case_pause_count;
  int num_basis = 3;

  task automatic load_case(input string name);
    for (int i = 0; i < HEADER_DATA; i++) case_mem[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_mem);
    case_name = name;
    case_pulses = int'(case_mem[0]);
    case_gates = int'(case_mem[1]);
    case_inputs = int'(case_mem[2]);
    case_outputs = int'(case_mem[3]);
    case_basis = int'(case_mem[4]);
    case_pause_count = int'(case_mem[5]);
    if (case_pulses < 8 || case_pulses > 16 || case_gates < 1 || case_gates > 96)
      fail($sformatf("case %s did not load", name));
    if (case_basis != num_basis)
      fail($sformatf("case %s is for NUM_BASIS %0d but INFO reads %0d", name, case_basis, num_basis));
  endtask

  function automatic int case_aux(input int slot);
    return int'(case_mem[slot]);
  endfunction

  function automatic int pause_index(input int p);
    return int'(case_mem[HEADER_PAUSES + 2 * p]);
  endfunction

  function automatic int pause_outputs(input int p);
    return int'(case_mem[HEADER_PAUSES + 2 * p + 1][31:0]);
  endfunction

  function automatic bit pause_error(input int p);
    return case_mem[HEADER_PAUSES + 2 * p + 1][32];
  endfunction

  // input stream master

  int in_base = HEADER_DATA;
  int in_idx = 0;
  int in_stop = 0;
  int in_end = 0;
  int in_mode = 0;
  int in_prob = 1000;
  int in_on = 1;
  int in_off = 0;
  int in_stalls = 0;
  int in_cycles [CASE_WORDS];

  always @(posedge clk) begin : input_master
    logic go;
    logic [63:0] word;
    if (s_axis_tvalid && s_axis_tready) begin
      in_cycles[in_idx] = cycle;
      in_idx = in_idx + 1;
    end else if (s_axis_tvalid) begin
      in_stalls = in_stalls + 1;
    end

    // a presented sample stays until it is taken
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      go = 1'b0;
      if (in_idx < in_stop && in_idx < in_end) begin
        case (in_mode)
          1: go = 1'b1;
          2: go = below(random_in, 1000) < in_prob;
          3: go = (cycle % (in_on + in_off)) < in_on;
          default: go = 1'b0;
        endcase
      end
      if (go) begin
        word = case_mem[in_base + in_idx];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= word[31:0];
        s_axis_tlast <= word[32];
        s_axis_tuser <= word[33];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= xorshift(random_in);
        s_axis_tlast <= random_in[7];
        s_axis_tuser <= random_in[11];
      end
    end
  end

  // output stream ready

  int ready_mode = 0;
  int ready_prob = 1000;
  int ready_low = 0;
  int ready_period = 1;
  int ready_from = 0;
  int ready_until = 0;
  int ready_run = 0;
  bit ready_state = 1'b1;

  always @(posedge clk) begin : output_ready
    case (ready_mode)
      1: m_axis_tready <= below(random_ready, 1000) < ready_prob;
      2: m_axis_tready <= ((cycle - ready_from) % ready_period) >= ready_low;
      3: m_axis_tready <= 1'b0;
      4: begin
        if (ready_run == 0) begin
          ready_state = !ready_state;
          ready_run = ready_state ? 1 + below(random_ready, 20) : 1 + below(random_ready, 12);
        end
        ready_run = ready_run - 1;
        m_axis_tready <= ready_state;
      end
      5: m_axis_tready <= !(cycle + 1 >= ready_from && cycle + 1 < ready_until);
      default: m_axis_tready <= 1'b1;
    endcase
  end

  // output checker

  int exp_base = HEADER_DATA;
  int exp_idx = 0;
  int exp_end = 0;
  int out_cycles [CASE_WORDS];
  int out_gaps = 0;
  bit out_hold = 1'b0;
  logic [51:0] out_held;

  always @(posedge clk) begin : output_checker
    logic [63:0] word;
    logic [51:0] got;
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (!reset_applied) begin
      out_hold = 1'b0;
    end else if (!rst_n) begin
      if (m_axis_tvalid) fail("m_axis_tvalid is 1 while rst_n is asserted");
      if (s_axis_tready) fail("s_axis_tready is 1 while rst_n is asserted");
      out_hold = 1'b0;
    end else begin
      if (out_hold && !m_axis_tvalid) fail("m_axis_tvalid fell before its transfer");
      if (out_hold && got != out_held)
        fail($sformatf("output changed while m_axis_tready was 0: %013x became %013x", out_held, got));
      out_hold = m_axis_tvalid && !m_axis_tready;
      out_held = got;

      if (m_axis_tvalid && m_axis_tready) begin
        if (exp_idx >= exp_end)
          fail($sformatf("unexpected output transfer after %0d of %s: tdata %08x tlast %0d tuser %05x",
                         exp_idx, case_name, m_axis_tdata, m_axis_tlast, m_axis_tuser));
        word = case_mem[exp_base + exp_idx];
        if (got != word[51:0])
          fail($sformatf("%s output %0d (ensemble %0d, z[%0d]): expected tdata %08x tlast %0d tuser %05x, got %08x %0d %05x",
                         case_name, exp_idx, exp_idx / case_pulses, exp_idx % case_pulses,
                         word[31:0], word[32], word[51:33], m_axis_tdata, m_axis_tlast, m_axis_tuser));
        out_cycles[exp_idx] = cycle;
        exp_idx = exp_idx + 1;
      end else if (m_axis_tready) begin
        out_gaps = out_gaps + 1;
      end
    end
  end

  // nothing is judged before the power-up reset
  bit reset_applied = 1'b0;

  always @(negedge rst_n) begin
    #1;
    if (!rst_n && s_axis_tready) fail("s_axis_tready stays 1 after rst_n is asserted");
    if (!rst_n && m_axis_tvalid) fail("m_axis_tvalid stays 1 after rst_n is asserted");
  end

  // register bus master

  bit          wr_start = 1'b0;
  bit          wr_in_reset = 1'b0;
  bit          wr_done = 1'b1;
  bit          wr_lost = 1'b0;
  int          wr_state = 0;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  int          wr_aw_delay = 0;
  int          wr_w_delay = 0;
  int          wr_b_delay = 0;
  logic [1:0]  wr_resp;
  int          wr_aw_edge, wr_w_edge, wr_b_edge;
  bit          wr_aw_done, wr_w_done;
  int          wr_aw_left, wr_w_left, wr_b_left;

  bit          rd_start = 1'b0;
  bit          rd_in_reset = 1'b0;
  bit          rd_done = 1'b1;
  bit          rd_lost = 1'b0;
  int          rd_state = 0;
  logic [11:0] rd_addr;
  int          rd_ar_delay = 0;
  int          rd_r_delay = 0;
  logic [1:0]  rd_resp;
  logic [31:0] rd_data;
  int          rd_ar_edge, rd_r_edge;
  int          rd_ar_left, rd_r_left;

  bit          aw_seen, w_seen, b_seen, ar_seen, r_seen;
  bit          b_valid_seen, r_valid_seen;
  logic [1:0]  b_resp_seen, r_resp_seen;
  logic [31:0] r_data_seen;
  bit          b_hold = 1'b0;
  bit          r_hold = 1'b0;
  logic [1:0]  b_held;
  logic [33:0] r_held;
  int          axil_latency_max = 0;
  real         wr_aw_ns, wr_w_ns, rd_ar_ns;

  // The master takes the ready signals through an input delay: with axil_input_ns above 0 it sees each ready as it
  // stood that long before the edge, as a master with a longer path from the pin to its flop does.
  real  axil_input_ns = 0.0;
  logic awready_early, wready_early, arready_early;
  logic awready_in, wready_in, arready_in;
  int   core_reset_edges = 0;

  always @(negedge s_axil_aclk) begin : axil_input_delay
    if (axil_input_ns > 0.0) begin
      #(axil_period_ns / 2.0 - axil_input_ns);
      awready_early = s_axil_awready;
      wready_early = s_axil_wready;
      arready_early = s_axil_arready;
    end
  end

  // handshakes are sampled on the rising edge and consumed on the falling edge
  always @(posedge s_axil_aclk) begin : axil_sampler
    awready_in = axil_input_ns > 0.0 ? awready_early : s_axil_awready;
    wready_in = axil_input_ns > 0.0 ? wready_early : s_axil_wready;
    arready_in = axil_input_ns > 0.0 ? arready_early : s_axil_arready;
    if (!reset_applied) begin
      b_hold = 1'b0;
      r_hold = 1'b0;
    end else if (!s_axil_aresetn) begin
      if ((s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("register bus handshake signals not 0 while s_axil_aresetn is asserted: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      b_hold = 1'b0;
      r_hold = 1'b0;
    end else begin
      // the readies see rst_n through a two-flop synchronizer, so they may stand at the first three edges
      if (!rst_n && core_reset_edges >= 3 && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("register bus ready %0d edges after rst_n was asserted: awready %0d wready %0d arready %0d",
                       core_reset_edges, s_axil_awready, s_axil_wready, s_axil_arready));
      if (s_axil_bvalid && wr_state != 2) fail("bvalid without an accepted write");
      if (s_axil_rvalid && rd_state != 2) fail("rvalid without an accepted read");
      if (b_hold && (!s_axil_bvalid || s_axil_bresp != b_held)) fail("write response changed before bready");
      if (r_hold && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held)) fail("read response changed before rready");
      b_hold = s_axil_bvalid && !s_axil_bready;
      b_held = s_axil_bresp;
      r_hold = s_axil_rvalid && !s_axil_rready;
      r_held = {s_axil_rresp, s_axil_rdata};

      if (s_axil_awvalid && awready_in) aw_seen = 1'b1;
      if (s_axil_wvalid && wready_in) w_seen = 1'b1;
      if (s_axil_awvalid && awready_in) begin
        wr_aw_edge = axil_cycle;
        wr_aw_ns = $realtime;
      end
      if (s_axil_wvalid && wready_in) begin
        wr_w_edge = axil_cycle;
        wr_w_ns = $realtime;
      end
      if (s_axil_bvalid && !b_valid_seen && wr_state == 2) begin
        b_valid_seen = 1'b1;
        wr_b_edge = axil_cycle;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_seen = 1'b1;
        b_resp_seen = s_axil_bresp;
      end
      if (s_axil_arvalid && arready_in) begin
        ar_seen = 1'b1;
        rd_ar_edge = axil_cycle;
        rd_ar_ns = $realtime;
      end
      if (s_axil_rvalid && !r_valid_seen && rd_state == 2) begin
        r_valid_seen = 1'b1;
        rd_r_edge = axil_cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_seen = 1'b1;
        r_resp_seen = s_axil_rresp;
        r_data_seen = s_axil_rdata;
      end
    end
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
  end

  function automatic int later(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic real later_ns(input real a, input real b);
    return a > b ? a : b;
  endfunction

  function automatic real earlier_ns(input real a, input real b);
    return a < b ? a : b;
  endfunction

  // the release of s_axil_aresetn wakes the master so that a waiting access is offered on the first edge
  always @(negedge s_axil_aclk or s_axil_aresetn) begin : axil_write_master
    if (!s_axil_aresetn) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      // the assertion drops whatever is open, and an access posted during reset waits for release
      if (!wr_in_reset && (wr_state != 0 || wr_start)) begin
        wr_lost = 1'b1;
        wr_done = 1'b1;
        wr_start = 1'b0;
      end
      wr_in_reset = 1'b1;
      wr_state = 0;
      aw_seen = 1'b0;
      w_seen = 1'b0;
      b_seen = 1'b0;
    end else begin
      wr_in_reset = 1'b0;
      if (wr_state == 0 && wr_start) begin
        wr_start = 1'b0;
        wr_state = 1;
        wr_lost = 1'b0;
        wr_aw_done = 1'b0;
        wr_w_done = 1'b0;
        wr_aw_left = wr_aw_delay;
        wr_w_left = wr_w_delay;
        wr_b_left = wr_b_delay;
        aw_seen = 1'b0;
        w_seen = 1'b0;
        b_seen = 1'b0;
        b_valid_seen = 1'b0;
      end
      if (wr_state == 1) begin
        if (aw_seen) begin
          s_axil_awvalid = 1'b0;
          wr_aw_done = 1'b1;
          aw_seen = 1'b0;
        end
        if (w_seen) begin
          s_axil_wvalid = 1'b0;
          wr_w_done = 1'b1;
          w_seen = 1'b0;
        end
        if (!wr_aw_done && !s_axil_awvalid) begin
          if (wr_aw_left == 0) begin
            s_axil_awvalid = 1'b1;
            s_axil_awaddr = wr_addr;
          end else begin
            wr_aw_left = wr_aw_left - 1;
          end
        end
        if (!wr_w_done && !s_axil_wvalid) begin
          if (wr_w_left == 0) begin
            s_axil_wvalid = 1'b1;
            s_axil_wdata = wr_data;
            s_axil_wstrb = wr_strb;
          end else begin
            wr_w_left = wr_w_left - 1;
          end
        end
        if (wr_aw_done && wr_w_done) wr_state = 2;
      end
      if (wr_state == 2) begin
        if (b_seen) begin
          s_axil_bready = 1'b0;
          b_seen = 1'b0;
          wr_resp = b_resp_seen;
          wr_state = 0;
          wr_done = 1'b1;
          axil_latency_max = later(axil_latency_max, wr_b_edge - later(wr_aw_edge, wr_w_edge));
          if (wr_b_edge - later(wr_aw_edge, wr_w_edge) > 10)
            fail($sformatf("write to %03x answered %0d s_axil_aclk cycles after it was accepted",
                           wr_addr, wr_b_edge - later(wr_aw_edge, wr_w_edge)));
        end else if (wr_b_left == 0) begin
          s_axil_bready = 1'b1;
        end else begin
          wr_b_left = wr_b_left - 1;
        end
      end
    end
  end

  always @(negedge s_axil_aclk or s_axil_aresetn) begin : axil_read_master
    if (!s_axil_aresetn) begin
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      if (!rd_in_reset && (rd_state != 0 || rd_start)) begin
        rd_lost = 1'b1;
        rd_done = 1'b1;
        rd_start = 1'b0;
      end
      rd_in_reset = 1'b1;
      rd_state = 0;
      ar_seen = 1'b0;
      r_seen = 1'b0;
    end else begin
      rd_in_reset = 1'b0;
      if (rd_state == 0 && rd_start) begin
        rd_start = 1'b0;
        rd_state = 1;
        rd_lost = 1'b0;
        rd_ar_left = rd_ar_delay;
        rd_r_left = rd_r_delay;
        ar_seen = 1'b0;
        r_seen = 1'b0;
        r_valid_seen = 1'b0;
      end
      if (rd_state == 1) begin
        if (ar_seen) begin
          s_axil_arvalid = 1'b0;
          ar_seen = 1'b0;
          rd_state = 2;
        end else if (!s_axil_arvalid) begin
          if (rd_ar_left == 0) begin
            s_axil_arvalid = 1'b1;
            s_axil_araddr = rd_addr;
          end else begin
            rd_ar_left = rd_ar_left - 1;
          end
        end
      end
      if (rd_state == 2) begin
        if (r_seen) begin
          s_axil_rready = 1'b0;
          r_seen = 1'b0;
          rd_resp = r_resp_seen;
          rd_data = r_data_seen;
          rd_state = 0;
          rd_done = 1'b1;
          axil_latency_max = later(axil_latency_max, rd_r_edge - rd_ar_edge);
          if (rd_r_edge - rd_ar_edge > 10)
            fail($sformatf("read of %03x answered %0d s_axil_aclk cycles after it was accepted",
                           rd_addr, rd_r_edge - rd_ar_edge));
        end else if (rd_r_left == 0) begin
          s_axil_rready = 1'b1;
        end else begin
          rd_r_left = rd_r_left - 1;
        end
      end
    end
  end

  // register bus tasks

  task automatic post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf);
    @(posedge s_axil_aclk);
    if (!wr_done) fail("a write was posted while another was open");
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_done = 1'b0;
    wr_start = 1'b1;
  endtask

  task automatic post_read(input logic [11:0] addr);
    @(posedge s_axil_aclk);
    if (!rd_done) fail("a read was posted while another was open");
    rd_addr = addr;
    rd_done = 1'b0;
    rd_start = 1'b1;
  endtask

  task automatic finish_write(input string what);
    int waited;
    waited = 0;
    while (!wr_done) begin
      @(posedge s_axil_aclk);
      waited++;
      if (waited > AXIL_TIMEOUT) fail($sformatf("%s: write to %03x got no response", what, wr_addr));
    end
  endtask

  task automatic finish_read(input string what);
    int waited;
    waited = 0;
    while (!rd_done) begin
      @(posedge s_axil_aclk);
      waited++;
      if (waited > AXIL_TIMEOUT) fail($sformatf("%s: read of %03x got no response", what, rd_addr));
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp,
                           input string what, input logic [3:0] strb = 4'hf);
    post_write(addr, data, strb);
    finish_write(what);
    if (wr_lost) fail($sformatf("%s: write to %03x was lost", what, addr));
    if (wr_resp != resp)
      fail($sformatf("%s: write of %08x to %03x answered %s, expected %s", what, data, addr,
                     wr_resp == OKAY ? "OKAY" : $sformatf("%b", wr_resp), resp == OKAY ? "OKAY" : "SLVERR"));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, input string what);
    post_read(addr);
    finish_read(what);
    if (rd_lost) fail($sformatf("%s: read of %03x was lost", what, addr));
    data = rd_data;
    resp = rd_resp;
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string what,
                           input logic [31:0] mask = 32'hffffffff, input logic [1:0] resp = OKAY);
    logic [31:0] data;
    logic [1:0] got;
    read_reg(addr, data, got, what);
    if (got != resp) fail($sformatf("%s: read of %03x answered %b, expected %b", what, addr, got, resp));
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, addr, data & mask, expected & mask));
  endtask

  function automatic logic [11:0] basis_addr(input int k, input int n);
    return BASIS + 12'(64 * k + 4 * n);
  endfunction

  task automatic wait_idle(input string what);
    logic [31:0] data;
    logic [1:0] resp;
    int polls;
    polls = 0;
    do begin
      read_reg(STATUS, data, resp, what);
      polls++;
      if (polls > 400) fail($sformatf("%s: STATUS.IDLE never rose", what));
    end while (!data[0]);
  endtask

  // shape, thresholds and basis of the loaded case, then ENABLE
  task automatic program_case(input bit enable = 1'b1);
    write_reg(SHAPE, 32'(case_gates << 8 | case_pulses), OKAY, "programming SHAPE");
    for (int k = 1; k < num_basis; k++)
      write_reg(THRESHOLD + 12'(4 * (k - 1)), case_mem[8 + k - 1][31:0], OKAY, "programming THRESHOLD");
    for (int k = 0; k < num_basis; k++)
      for (int n = 0; n < case_pulses; n++)
        write_reg(basis_addr(k, n), {16'h0, case_mem[16 + 16 * k + n][15:0]}, OKAY, "programming BASIS");
    check_reg(SHAPE, 32'(case_gates << 8 | case_pulses), "SHAPE after programming");
    check_reg(basis_addr(num_basis - 1, case_pulses - 1),
              {16'h0, case_mem[16 + 16 * (num_basis - 1) + case_pulses - 1][15:0]}, "BASIS after programming");
    if (enable) write_reg(CONTROL, 32'h1, OKAY, "setting ENABLE");
  endtask

  // stream control

  task automatic start_stream(input int mode, input int stop = -1);
    @(negedge clk);
    in_idx = 0;
    in_end = case_inputs;
    in_stop = stop < 0 ? case_inputs : stop;
    exp_base = HEADER_DATA + case_inputs;
    exp_idx = 0;
    exp_end = case_outputs;
    in_mode = mode;
  endtask

  task automatic wait_inputs(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (in_idx < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: input stuck at %0d of %0d (s_axis_tready %0d)", what, in_idx, count, s_axis_tready));
    end
  endtask

  task automatic wait_outputs(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (exp_idx < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d of %0d expected outputs of %s arrived", what, exp_idx, count, case_name));
    end
  endtask

  task automatic run_case(input string what, input int limit);
    wait_inputs(case_inputs, limit, what);
    wait_outputs(case_outputs, limit, what);
  endtask

  // first ensemble of a frame that starts on an empty block
  task automatic check_first_latency(input string what);
    int latency;
    latency = out_cycles[0] - in_cycles[(case_pulses - 1) * 2 * case_gates];
    $display("%s: first ensemble latency %0d cycles, bound %0d", what, latency, 2 * case_pulses + 44);
    if (latency > 2 * case_pulses + 44)
      fail($sformatf("%s: z[0] left %0d cycles after the last sample, bound 2N + 44 = %0d",
                     what, latency, 2 * case_pulses + 44));
  endtask

  // resets, held exactly the minimum of 8 s_axil_aclk cycles

  real reset_start_ns;
  real reset_end_ns;

  task automatic apply_reset(input bit core, input bit bus);
    reset_start_ns = $realtime;
    if (core) rst_n = 1'b0;
    if (bus) s_axil_aresetn = 1'b0;
    #(8.0 * axil_period_ns);
    if (core) rst_n = 1'b1;
    if (bus) s_axil_aresetn = 1'b1;
    reset_end_ns = $realtime;
  endtask

  task automatic read_num_basis();
    logic [31:0] data;
    logic [1:0] resp;
    read_reg(INFO, data, resp, "reading INFO");
    if (resp != OKAY) fail("INFO read answered SLVERR");
    num_basis = int'(data[3:0]);
    if (num_basis < 2 || num_basis > 4) fail($sformatf("INFO.NUM_BASIS reads %0d", num_basis));
  endtask

  // both resets from power-up, with a read of INFO waiting on the first edge after release
  task automatic power_up();
    repeat (3) @(posedge s_axil_aclk);
    #(0.3 * axil_period_ns);
    fork
      apply_reset(1'b1, 1'b1);
      begin
        #1;
        reset_applied = 1'b1;
        rd_addr = INFO;
        rd_done = 1'b0;
        rd_start = 1'b1;
      end
    join
    finish_read("INFO read in the first cycle after power-up reset");
    if (rd_lost || rd_resp != OKAY) fail("INFO read in the first cycle after reset did not complete with OKAY");
    num_basis = int'(rd_data[3:0]);
    if (num_basis < 2 || num_basis > 4) fail($sformatf("INFO.NUM_BASIS reads %0d", num_basis));
    if (rd_data[31:4] != 0) fail("unused INFO bits read 1");
  endtask

  task automatic check_reset_values(input string what);
    check_reg(CONTROL, 32'h0, {what, ": CONTROL reset value"});
    check_reg(STATUS, 32'h1, {what, ": STATUS reset value"});
    check_reg(SHAPE, 32'h6010, {what, ": SHAPE reset value"});
    check_reg(INFO, 32'(num_basis), {what, ": INFO"});
    for (int k = 1; k < num_basis; k++)
      check_reg(THRESHOLD + 12'(4 * (k - 1)), 32'hffffffff, {what, ": THRESHOLD reset value"});
    check_reg(basis_addr(0, 0), 32'h0, {what, ": BASIS reset value"});
    check_reg(basis_addr(num_basis - 1, 15), 32'h0, {what, ": BASIS reset value"});
  endtask

  // tests

  // sustained workload at N = 16, G = 96
  task automatic test_workload();
    int first, last, count, rate10;
    load_case("workload");
    program_case();
    start_stream(1);
    run_case("workload", 60000);
    check_first_latency("workload");
    first = out_cycles[0];
    last = out_cycles[case_outputs - 1];
    count = case_outputs;
    rate10 = (10000 * count) / (last - first + 1);
    $display("workload: %0d outputs in %0d cycles, %0d input stalls", count, last - first + 1, in_stalls);
    $display("FIGURE samples_per_kcycle %0d.%0d", rate10 / 10, rate10 % 10);
    $display("FIGURE cycles %0d", last - in_cycles[0] + 1);
    if (in_stalls != 0) fail($sformatf("input stalled %0d cycles at full rate", in_stalls));
    if (rate10 < 9900) fail($sformatf("sustained rate %0d.%0d samples per 1000 cycles", rate10 / 10, rate10 % 10));
  endtask

  // full rate at N = 8 and 16 with G = 1, 2 and 96, and a back-pressure release at G = 1
  task automatic rate_case(input string name, input bit with_release);
    int first, last, rate10, stalls_before, hold_from, resumed, stalls;
    load_case(name);
    program_case();
    in_stalls = 0;
    ready_mode = 0;
    start_stream(1);
    if (with_release) begin
      wait_outputs(case_outputs * 2 / 5, 20000, name);
      @(negedge clk);
      stalls_before = in_stalls;
      ready_mode = 3;
      hold_from = exp_idx;
      repeat (80) @(negedge clk);
      if (in_stalls == stalls_before)
        fail($sformatf("%s: s_axis_tready stayed 1 through 80 cycles of output back pressure", name));
      ready_mode = 0;
      repeat (30) @(negedge clk);
      resumed = exp_idx;
      stalls = in_stalls;
      $display("%s: back pressure held at output %0d, released with %0d stall cycles", name, hold_from, stalls - stalls_before);
      run_case(name, 20000);
      if (in_stalls != stalls)
        fail($sformatf("%s: input stalled %0d cycles after the release", name, in_stalls - stalls));
      first = out_cycles[resumed];
      last = out_cycles[case_outputs - 1];
      rate10 = (10000 * (case_outputs - resumed)) / (last - first + 1);
      $display("%s: %0d.%0d samples per 1000 cycles after the release", name, rate10 / 10, rate10 % 10);
      if (rate10 < 9900) fail($sformatf("%s: rate after the release %0d.%0d", name, rate10 / 10, rate10 % 10));
      last = out_cycles[hold_from - 1];
      first = out_cycles[0];
      rate10 = (10000 * hold_from) / (last - first + 1);
      if (stalls_before != 0) fail($sformatf("%s: input stalled %0d cycles before the back pressure", name, stalls_before));
    end else begin
      run_case(name, 40000);
      first = out_cycles[0];
      last = out_cycles[case_outputs - 1];
      rate10 = (10000 * case_outputs) / (last - first + 1);
      if (in_stalls != 0) fail($sformatf("%s: input stalled %0d cycles at full rate", name, in_stalls));
    end
    $display("%s: %0d.%0d samples per 1000 cycles sustained", name, rate10 / 10, rate10 % 10);
    if (rate10 < 9900) fail($sformatf("%s: sustained rate %0d.%0d samples per 1000 cycles", name, rate10 / 10, rate10 % 10));
    check_first_latency(name);
    write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE");
    wait_idle(name);
  endtask

  task automatic test_rate();
    rate_case("rate_n8_g1", 1'b1);
    rate_case("rate_n8_g2", 1'b0);
    rate_case("rate_n8_g96", 1'b0);
    rate_case("rate_n16_g1", 1'b1);
    rate_case("rate_n16_g2", 1'b0);
  endtask

  // stalls of 5 to 8 cycles fill the output buffer past its threshold, so the advance enable falls at each
  // phase of an ensemble while reads stream at full rate
  task automatic stall_sweep(input string name);
    int n, phase, length;
    load_case(name);
    program_case();
    n = case_pulses;
    start_stream(1);
    for (int k = 0; (2 * k + 2) * n <= case_outputs; k++) begin
      wait_outputs((2 * k + 1) * n, 4000, name);
      phase = k % (n + 3);
      length = 5 + (k / (n + 3)) % 4;
      @(negedge clk);
      ready_from = cycle + 1 + phase;
      ready_until = ready_from + length;
      ready_mode = 5;
    end
    run_case(name, 8000);
    ready_mode = 0;
    write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE");
    wait_idle(name);
  endtask

  // periodic, random and burst patterns on both streams, changed every 150 cycles
  task automatic pattern_case(input string name, input int shift);
    int segment, n;
    load_case(name);
    program_case();
    n = case_pulses;
    start_stream(1);
    segment = shift;
    while (exp_idx < case_outputs) begin
      @(negedge clk);
      case (segment % 8)
        0: begin ready_mode = 2; ready_low = 1; ready_period = n + 1; in_mode = 1; end
        1: begin ready_mode = 2; ready_low = 2; ready_period = n + 3; in_mode = 2; in_prob = 800; end
        2: begin ready_mode = 2; ready_low = 3; ready_period = 2 * n + 1; in_mode = 1; end
        3: begin ready_mode = 1; ready_prob = 500; in_mode = 2; in_prob = 600; end
        4: begin ready_mode = 2; ready_low = 40; ready_period = 97; in_mode = 1; end
        5: begin ready_mode = 1; ready_prob = 850; in_mode = 1; end
        6: begin ready_mode = 4; in_mode = 3; in_on = 5; in_off = 3; end
        default: begin ready_mode = 2; ready_low = 1; ready_period = n - 1; in_mode = 2; in_prob = 950; end
      endcase
      ready_from = cycle;
      repeat (150) begin
        @(negedge clk);
        if (exp_idx >= case_outputs) break;
      end
      if (cycle > 200000) fail($sformatf("%s: outputs stuck at %0d of %0d", name, exp_idx, case_outputs));
      segment++;
    end
    ready_mode = 0;
    in_mode = 1;
    run_case(name, 2000);
    write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE");
    wait_idle(name);
  endtask

  task automatic test_backpressure();
    stall_sweep("bp_n8_g1");
    pattern_case("bp_n8_g2", seed);
    pattern_case("bp_n16_g3", seed + 3);
    pattern_case("bp_n11_g5", seed + 5);
  endtask

  // the next one-group frame arrives at each cycle offset after the previous frame has left
  task automatic test_frame_gap();
    int frames, sweep, length, delay, idle_after, base;
    bit reloaded, was_reloaded;
    logic [31:0] data;
    logic [1:0] resp;
    load_case("gap_n8_g1");
    program_case();
    length = 2 * case_pulses * case_gates;
    frames = case_inputs / length;
    sweep = case_aux(80);
    was_reloaded = 1'b0;
    start_stream(1, length);
    for (int f = 0; f < frames; f++) begin
      wait_inputs((f + 1) * length, 4000, "frame gap");
      wait_outputs((f + 1) * length, 4000, "frame gap");
      if (f == frames - 1) break;

      // IDLE rises with the busy count at zero, which is when the pipe clock gate closes
      if (f == 0) begin
        wait_idle("frame gap");
        idle_after = cycle - out_cycles[length - 1];
        base = idle_after > 50 ? idle_after - 50 : 0;
        $display("frame gap: STATUS.IDLE read 1 %0d cycles after the last output, next frames start %0d to %0d cycles after it",
                 idle_after, base, base + sweep - 2);
      end

      reloaded = f + 1 >= sweep && (f + 1) % 2 == 1;
      delay = f == 0 ? 0 : f < sweep ? base + f - 1 : 7 * (f - sweep);
      while (cycle - out_cycles[(f + 1) * length - 1] < delay) @(negedge clk);

      // a status read between frames that overlaps the next first sample
      if (f < sweep && f % 10 == 5) post_read(STATUS);

      if (reloaded != was_reloaded) begin
        write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE between frames");
        wait_idle("frame gap");
        write_reg(THRESHOLD, reloaded ? 32'(case_aux(81)) : case_mem[8][31:0], OKAY, "THRESHOLD 1 between frames");
        if (num_basis > 2)
          write_reg(THRESHOLD + 12'h4, reloaded ? 32'(case_aux(82)) : case_mem[9][31:0], OKAY, "THRESHOLD 2 between frames");
        check_reg(THRESHOLD, reloaded ? 32'(case_aux(81)) : case_mem[8][31:0], "THRESHOLD 1 between frames");
        write_reg(CONTROL, 32'h1, OKAY, "setting ENABLE between frames");
        was_reloaded = reloaded;
      end
      @(negedge clk);
      in_stop = (f + 2) * length;
      if (f < sweep && f % 10 == 5) begin
        finish_read("STATUS between frames");
        if (rd_resp != OKAY || rd_data[2:1] != 2'b00)
          fail($sformatf("STATUS between frames reads %08x with response %b", rd_data, rd_resp));
      end
    end
    run_case("frame gap", 4000);
    repeat (200) @(negedge clk);
    check_reg(STATUS, 32'h1, "STATUS after the last frame");
  endtask

  // estimator, CORDIC, order and saturation corners
  task automatic test_arith();
    string names [5] = '{"arith_n16_g8", "arith_n14_g6", "arith_n8_g4", "arith_n13_g3", "arith_n16_g2"};
    foreach (names[i]) begin
      load_case(names[i]);
      program_case();
      start_stream(1);
      run_case(names[i], 20000);
      write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE");
      wait_idle(names[i]);
    end
  endtask

  // framing errors, each checked in STATUS and cleared by W1C
  task automatic framing_case(input string name);
    logic [31:0] data;
    logic [1:0] resp;
    load_case(name);
    program_case();
    start_stream(1, pause_index(0));
    for (int p = 0; p < case_pause_count; p++) begin
      @(negedge clk);
      in_stop = pause_index(p);
      wait_inputs(pause_index(p), 8000, name);
      wait_outputs(pause_outputs(p), 8000, name);
      repeat (120) @(negedge clk);
      if (exp_idx != pause_outputs(p))
        fail($sformatf("%s: %0d outputs at pause %0d, expected %0d", name, exp_idx, p, pause_outputs(p)));
      read_reg(STATUS, data, resp, name);
      if (resp != OKAY) fail("STATUS read answered SLVERR");
      if (data[1] != pause_error(p))
        fail($sformatf("%s: STATUS.FRAMING_ERROR is %0d at pause %0d, expected %0d", name, data[1], p, pause_error(p)));
      if (data[1]) begin
        write_reg(STATUS, 32'h2, OKAY, "clearing FRAMING_ERROR");
        check_reg(STATUS, 32'h0, "FRAMING_ERROR after W1C", 32'h2);
      end
      @(negedge clk);
      in_stop = p + 1 < case_pause_count ? pause_index(p + 1) : case_inputs;
    end
    run_case(name, 8000);
    write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE");
    wait_idle(name);
    repeat (100) @(negedge clk);
  endtask

  task automatic test_framing();
    framing_case("framing_n8_g3");
    framing_case("framing_n9_g1");
  endtask

  // register writes while ensembles are in flight, then the map while idle
  task automatic test_config();
    int disable_at, length, stalls;
    logic [31:0] data, threshold;
    logic [1:0] resp;
    load_case("config_n16_g8");
    program_case();
    length = 2 * case_pulses * case_gates;
    disable_at = case_aux(80);
    threshold = case_mem[8][31:0];
    start_stream(1);
    wait_inputs(10, 2000, "config");

    // refused while enabled
    write_reg(SHAPE, 32'h0509, SLVERR, "SHAPE while enabled");
    write_reg(THRESHOLD, 32'h12345678, SLVERR, "THRESHOLD 1 while enabled");
    write_reg(basis_addr(num_basis - 1, 0), 32'h0, SLVERR, "last BASIS vector while enabled");
    write_reg(basis_addr(0, 0), 32'h1111, SLVERR, "BASIS while enabled");
    write_reg(basis_addr(num_basis - 1, 15), 32'h2222, SLVERR, "BASIS while enabled");
    check_reg(SHAPE, 32'(case_gates << 8 | case_pulses), "SHAPE after a refused write");
    check_reg(THRESHOLD, threshold, "THRESHOLD after a refused write");
    check_reg(basis_addr(0, 0), {16'h0, case_mem[16][15:0]}, "BASIS after a refused write");
    check_reg(STATUS, 32'h4, "STATUS with CONFIG_ERROR while running");
    write_reg(STATUS, 32'h4, OKAY, "clearing CONFIG_ERROR");
    check_reg(STATUS, 32'h0, "STATUS after W1C while running");
    write_reg(CONTROL, 32'h1, OKAY, "ENABLE written again");
    write_reg(INFO, 32'h0, OKAY, "write to INFO");
    check_reg(INFO, 32'(num_basis), "INFO after a write");
    if (in_idx >= disable_at) fail("the refused writes took longer than two groups");

    // ENABLE falls in group 2, which finishes, and group 3 is discarded
    wait_inputs(disable_at, 4000, "config");
    write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE in group 2");
    if (in_idx >= 3 * length) fail("ENABLE fell after group 2 had been written");
    write_reg(THRESHOLD, 32'h0, SLVERR, "THRESHOLD while the group finishes");
    check_reg(STATUS, 32'h4, "STATUS while the group finishes", 32'h5);
    check_reg(THRESHOLD, threshold, "THRESHOLD after a refused write");
    // group 3 is discarded with s_axis_tready at 1 even while the outputs wait
    wait_inputs(3 * length + 8, 4000, "config");
    @(negedge clk);
    ready_mode = 3;
    stalls = in_stalls;
    write_reg(SHAPE, 32'h0509, SLVERR, "SHAPE while outputs wait");
    write_reg(basis_addr(1, 3), 32'h0, SLVERR, "BASIS while outputs wait");
    wait_inputs(case_inputs, 4000, "discarding group 3");
    if (in_stalls != stalls) fail($sformatf("s_axis_tready fell %0d cycles while input was discarded", in_stalls - stalls));
    @(negedge clk);
    ready_mode = 0;
    wait_outputs(case_outputs, 8000, "config");
    wait_idle("config");
    write_reg(STATUS, 32'h4, OKAY, "clearing CONFIG_ERROR");
    check_reg(STATUS, 32'h1, "STATUS when idle");
    repeat (300) @(negedge clk);

    // shape range and byte strobes
    write_reg(SHAPE, 32'h0407, SLVERR, "SHAPE with N = 7");
    write_reg(SHAPE, 32'h0411, SLVERR, "SHAPE with N = 17");
    write_reg(SHAPE, 32'h0010, SLVERR, "SHAPE with G = 0");
    write_reg(SHAPE, 32'h6110, SLVERR, "SHAPE with G = 97");
    check_reg(SHAPE, 32'(case_gates << 8 | case_pulses), "SHAPE after range errors");
    check_reg(STATUS, 32'h5, "CONFIG_ERROR after range errors");
    write_reg(STATUS, 32'h5, OKAY, "clearing CONFIG_ERROR");
    write_reg(SHAPE, 32'hffff_e00c, OKAY, "SHAPE with unused bits");
    check_reg(SHAPE, 32'h600c, "SHAPE unused bits");
    write_reg(SHAPE, 32'h0000_0009, OKAY, "SHAPE PULSES byte", 4'b0001);
    check_reg(SHAPE, 32'h6009, "SHAPE after a PULSES byte write");
    write_reg(SHAPE, 32'h0000_0200, OKAY, "SHAPE GATES byte", 4'b0010);
    check_reg(SHAPE, 32'h0209, "SHAPE after a GATES byte write");
    write_reg(SHAPE, 32'h0000_0007, SLVERR, "SHAPE PULSES byte out of range", 4'b0001);
    check_reg(SHAPE, 32'h0209, "SHAPE after a refused byte write");
    check_reg(STATUS, 32'h5, "CONFIG_ERROR after a refused byte write");
    write_reg(STATUS, 32'h4, OKAY, "clearing CONFIG_ERROR");
    write_reg(THRESHOLD, 32'haabbccdd, OKAY, "THRESHOLD 1");
    write_reg(THRESHOLD, 32'h11223344, OKAY, "THRESHOLD 1 bytes 0 and 2", 4'b0101);
    check_reg(THRESHOLD, 32'haa22cc44, "THRESHOLD 1 after byte writes");
    write_reg(basis_addr(1, 3), 32'hffff_8001, OKAY, "BASIS 1 3");
    check_reg(basis_addr(1, 3), 32'h0000_8001, "BASIS unused bits");
    write_reg(basis_addr(1, 3), 32'h0000_7f00, OKAY, "BASIS 1 3 upper byte", 4'b0010);
    check_reg(basis_addr(1, 3), 32'h0000_7f01, "BASIS after a byte write");
    write_reg(CONTROL, 32'h1, OKAY, "CONTROL without strobes", 4'b0000);
    check_reg(CONTROL, 32'h0, "CONTROL after a write without strobes");
    write_reg(STATUS, 32'h1, OKAY, "write to STATUS.IDLE");
    check_reg(STATUS, 32'h1, "STATUS.IDLE after a write", 32'h7);

    // addresses outside the map, and bits 1:0 ignored
    check_reg(12'h00B, 32'h0209, "SHAPE at an unaligned address");
    write_reg(12'h013, 32'h01020304, OKAY, "THRESHOLD 1 at an unaligned address");
    check_reg(THRESHOLD, 32'h01020304, "THRESHOLD 1 after an unaligned write");
    check_reg(THRESHOLD + 12'(4 * (num_basis - 1)), 32'h0, "THRESHOLD beyond NUM_BASIS", 32'hffffffff, SLVERR);
    write_reg(THRESHOLD + 12'(4 * (num_basis - 1)), 32'h1, SLVERR, "THRESHOLD beyond NUM_BASIS");
    check_reg(basis_addr(num_basis, 0), 32'h0, "BASIS beyond NUM_BASIS", 32'hffffffff, SLVERR);
    write_reg(basis_addr(num_basis, 0), 32'h1, SLVERR, "BASIS beyond NUM_BASIS");
    check_reg(12'h020, 32'h0, "unmapped 020", 32'hffffffff, SLVERR);
    check_reg(12'h0FC, 32'h0, "unmapped 0FC", 32'hffffffff, SLVERR);
    check_reg(12'h200, 32'h0, "unmapped 200", 32'hffffffff, SLVERR);
    check_reg(12'hFFC, 32'h0, "unmapped FFC", 32'hffffffff, SLVERR);
    write_reg(12'h7F0, 32'h1, SLVERR, "unmapped 7F0");
    check_reg(CONTROL, 32'h0, "CONTROL after unmapped writes");

    // a write and a read offered together, and address and data apart
    write_reg(STATUS, 32'h6, OKAY, "clearing status");
    fork
      post_write(THRESHOLD, 32'h5a5a0001);
      post_read(THRESHOLD);
    join
    finish_write("write offered with a read");
    finish_read("read offered with a write");
    if (wr_resp != OKAY || rd_resp != OKAY || rd_data != 32'h5a5a0001)
      fail($sformatf("read offered with a write returned %08x (%b), expected the written 5a5a0001", rd_data, rd_resp));
    if (rd_r_edge < wr_b_edge) fail("the read offered with a write was answered first");
    wr_aw_delay = 3;
    write_reg(THRESHOLD, 32'h00000777, OKAY, "data ahead of address");
    wr_aw_delay = 0;
    wr_w_delay = 3;
    write_reg(basis_addr(1, 3), 32'h00000888, OKAY, "address ahead of data");
    wr_w_delay = 0;
    wr_b_delay = 4;
    rd_r_delay = 3;
    check_reg(THRESHOLD, 32'h00000777, "THRESHOLD 1 with slow ready");
    check_reg(basis_addr(1, 3), 32'h00000888, "BASIS 1 3 with slow ready");
    write_reg(THRESHOLD, 32'h00000999, OKAY, "write with a slow bready");
    wr_b_delay = 0;
    rd_r_delay = 0;

    // the next configuration, set while idle
    load_case("config_n9_g2");
    program_case();
    check_reg(THRESHOLD, case_mem[8][31:0], "THRESHOLD 1 of the next configuration");
    start_stream(1);
    run_case("config_n9_g2", 8000);
    check_reg(STATUS, 32'h0, "STATUS after the next frame", 32'h6);
    write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE");
    wait_idle("config_n9_g2");
    test_enable_fall();
    $display("register bus: longest access %0d s_axil_aclk cycles", axil_latency_max);
  endtask

  // a reset cuts a frame; the rest of its samples are discarded
  task automatic cut_frame(input bit core, input bit bus, input string what);
    int cut_at, length;
    load_case("reset_cut");
    program_case();
    length = 2 * case_pulses * case_gates;
    cut_at = length + below(random_main, 4 * length);
    start_stream(2);
    in_prob = 900;
    ready_mode = 1;
    ready_prob = 800;
    wait_inputs(cut_at, 20000, what);
    $display("%s: reset after input %0d with %0d outputs out", what, in_idx, exp_idx);

    // an access in flight, and one waiting on the first edge after release
    post_read(STATUS);
    repeat (1 + below(random_main, 6)) @(negedge s_axil_aclk);
    fork
      apply_reset(core, bus);
      begin
        #1;
        exp_end = exp_idx;
      end
      begin
        #(8.0 * axil_period_ns - axil_period_ns);
        if (core && !bus) begin
          finish_read(what);
          if (rd_resp == OKAY && rd_data[2:1] != 2'b00) fail($sformatf("%s: STATUS read returned %08x", what, rd_data));
        end
        rd_addr = CONTROL;
        rd_done = 1'b0;
        rd_start = 1'b1;
      end
    join
    finish_read({what, ": read in the first cycle after release"});
    if (rd_lost || rd_resp != OKAY || rd_data != 32'h0)
      fail($sformatf("%s: first read after release returned %08x (%b)", what, rd_data, rd_resp));
    check_reset_values(what);
    wait_inputs(case_inputs, 8000, {what, ": discard after reset"});
    ready_mode = 0;
    repeat (150) @(negedge clk);
    if (exp_idx != exp_end) fail($sformatf("%s: outputs after the reset", what));
  endtask

  // a register bus reset during a frame that must leave in full
  task automatic full_frame(input bit bus_reset, input string what);
    int reset_at, stalls;
    logic [31:0] shape;
    load_case("reset_full");
    program_case();
    shape = 32'(case_gates << 8 | case_pulses);
    in_stalls = 0;
    start_stream(1);
    if (bus_reset) begin
      reset_at = 2 * case_pulses * case_gates + below(random_main, case_inputs / 2);
      wait_inputs(reset_at, 20000, what);
      stalls = in_stalls;
      post_write(STATUS, 32'h6);
      repeat (below(random_main, 6)) @(negedge s_axil_aclk);
      fork
        apply_reset(1'b0, 1'b1);
        begin
          #(8.0 * axil_period_ns - axil_period_ns);
          rd_addr = SHAPE;
          rd_done = 1'b0;
          rd_start = 1'b1;
        end
      join
      finish_read({what, ": read in the first cycle after release"});
      if (rd_lost || rd_resp != OKAY || rd_data != shape)
        fail($sformatf("%s: first read after release returned %08x (%b), expected %08x", what, rd_data, rd_resp, shape));
      if (in_stalls != stalls) fail($sformatf("%s: the input stalled during the register bus reset", what));
    end
    run_case(what, 20000);
    if (in_stalls != 0) fail($sformatf("%s: input stalled %0d cycles", what, in_stalls));
    write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE");
    wait_idle(what);
  endtask

  task automatic test_reset_traffic();
    cut_frame(1'b1, 1'b0, "rst_n alone in mid-traffic");
    full_frame(1'b0, "frame after rst_n");
    full_frame(1'b1, "s_axil_aresetn alone in mid-traffic");
    cut_frame(1'b1, 1'b1, "both resets in mid-traffic");
    full_frame(1'b0, "frame after both resets");
  endtask

  // rst_n with the input paused after an odd number of complete ensembles, so that the reset must also bring
  // the hold's ping-pong back to its first bank
  task automatic test_reset_odd();
    int m, length, ensembles, stop_at;
    string what;
    load_case("reset_cut");
    program_case();
    m = 2 * case_gates;
    length = case_pulses * m;
    ensembles = m + 3;
    stop_at = length + (case_pulses - 1) * m + 3;
    what = $sformatf("rst_n after %0d ensembles", ensembles);

    // group 0 and the first three ensembles of group 1 complete, then all of them out
    start_stream(1, stop_at);
    wait_inputs(stop_at, 4000, what);
    wait_outputs(ensembles * case_pulses, 4000, what);
    repeat (100) @(negedge clk);
    if (exp_idx != ensembles * case_pulses)
      fail($sformatf("%s: %0d outputs with the input paused, expected %0d", what, exp_idx, ensembles * case_pulses));
    $display("%s: reset after input %0d with %0d outputs out", what, in_idx, exp_idx);

    fork
      apply_reset(1'b1, 1'b0);
      begin
        #1;
        exp_end = exp_idx;
      end
    join
    check_reg(CONTROL, 32'h0, {what, ": CONTROL"});

    // the rest of the cut frame is discarded
    @(negedge clk);
    in_stop = case_inputs;
    wait_inputs(case_inputs, 4000, {what, ": discard after reset"});
    repeat (150) @(negedge clk);
    if (exp_idx != exp_end) fail($sformatf("%s: outputs after the reset", what));

    full_frame(1'b0, {"frame after ", what});
  endtask

  int outcomes [8] = '{default: 0};

  // resets at each core cycle of a register access between the clocks
  task automatic bus_trial(input int kind, input bit is_write, input int offset);
    bit core, bus, taken_before, taken_after;
    logic [31:0] old_value, new_value, shape, expected;
    string what;
    core = kind != 1;
    bus = kind != 0;
    what = $sformatf("%s reset %0d core cycles into a %s", kind == 0 ? "rst_n" : kind == 1 ? "s_axil_aresetn" : "both",
                     offset, is_write ? "write" : "read");
    old_value = xorshift(random_main);
    new_value = ~old_value;
    shape = 32'h0509;
    write_reg(SHAPE, shape, OKAY, what);
    write_reg(THRESHOLD, old_value, OKAY, what);

    if (is_write) post_write(THRESHOLD, new_value);
    else post_read(THRESHOLD);
    #((offset + 0.29) * period_ns);
    fork
      apply_reset(core, bus);
      begin
        // the next access waits on the first edge after release
        #(7.4 * axil_period_ns);
        if (is_write) begin
          rd_addr = THRESHOLD;
          rd_done = 1'b0;
          rd_start = 1'b1;
        end else begin
          wr_addr = basis_addr(1, 0);
          wr_data = new_value;
          wr_strb = 4'hf;
          wr_done = 1'b0;
          wr_start = 1'b1;
        end
      end
    join

    if (is_write) begin
      if (!bus) finish_write(what);
      finish_read({what, ": read in the first cycle after release"});
      if (rd_lost || rd_resp != OKAY) fail($sformatf("%s: read after release answered %b", what, rd_resp));
      if (!bus) begin
        // a write taken after release completes, one taken before is cut or done but never replayed
        taken_before = later_ns(wr_aw_ns, wr_w_ns) < reset_start_ns;
        taken_after = earlier_ns(wr_aw_ns, wr_w_ns) > reset_end_ns;
        if (taken_after && wr_resp != OKAY) fail($sformatf("%s: a write taken after release answered %b", what, wr_resp));
        outcomes[taken_after ? 0 : wr_resp == OKAY ? 1 : 2]++;
        expected = taken_before || wr_resp != OKAY ? 32'hffffffff : new_value;
      end else if (wr_lost) begin
        expected = core ? 32'hffffffff : rd_data == old_value ? old_value : new_value;
        if (!core) outcomes[rd_data == new_value ? 3 : 4]++;
      end else begin
        if (wr_resp != OKAY) fail($sformatf("%s: a write done before the reset answered %b", what, wr_resp));
        expected = core ? 32'hffffffff : new_value;
      end
      if (rd_data != expected)
        fail($sformatf("%s: THRESHOLD 1 reads %08x after release (write %s, answered %b), expected %08x",
                       what, rd_data, wr_lost ? "lost" : "done", wr_resp, expected));
    end else begin
      if (!bus) begin
        finish_read(what);
        outcomes[rd_ar_ns > reset_end_ns ? 5 : rd_resp == OKAY ? 6 : 7]++;
        if (rd_ar_ns > reset_end_ns) begin
          if (rd_resp != OKAY || rd_data != 32'hffffffff)
            fail($sformatf("%s: a read taken after release returned %08x (%b)", what, rd_data, rd_resp));
        end else if (rd_resp == OKAY && rd_data != old_value) begin
          fail($sformatf("%s: a cut read returned %08x with OKAY, expected %08x", what, rd_data, old_value));
        end
      end else if (!rd_lost) begin
        if (rd_resp != OKAY || rd_data != old_value)
          fail($sformatf("%s: a read done before the reset returned %08x (%b)", what, rd_data, rd_resp));
      end
      finish_write({what, ": write in the first cycle after release"});
      if (wr_lost || wr_resp != OKAY) fail($sformatf("%s: write after release answered %b", what, wr_resp));
      check_reg(basis_addr(1, 0), {16'h0, new_value[15:0]}, {what, ": the write after release"});
      check_reg(THRESHOLD, core ? 32'hffffffff : old_value, {what, ": THRESHOLD 1"});
    end

    // no stale data and no replay
    check_reg(SHAPE, core ? 32'h6010 : shape, {what, ": SHAPE"});
    write_reg(THRESHOLD, 32'h0badf00d, OKAY, what);
    repeat (12) @(posedge s_axil_aclk);
    check_reg(THRESHOLD, 32'h0badf00d, {what, ": no replayed write"});
    if (core) check_reg(CONTROL, 32'h0, {what, ": CONTROL"});
  endtask

  task automatic test_reset_bus();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 26; offset++) begin
        bus_trial(kind, 1'b1, offset);
        bus_trial(kind, 1'b0, offset);
      end
    for (int t = 0; t < 12; t++)
      bus_trial(below(random_main, 3), below(random_main, 2), below(random_main, 26));
    test_reset_ready();
    $display("rst_n cutting a write: %0d taken after release, %0d answered OKAY before, %0d cut with SLVERR",
             outcomes[0], outcomes[1], outcomes[2]);
    $display("s_axil_aresetn losing a write: %0d took effect, %0d did not", outcomes[3], outcomes[4]);
    $display("rst_n cutting a read: %0d taken after release, %0d answered OKAY before, %0d cut with SLVERR",
             outcomes[5], outcomes[6], outcomes[7]);
    full_frame(1'b0, "frame after the register bus resets");
    $display("register bus: longest access %0d s_axil_aclk cycles", axil_latency_max);
  endtask

  // rst_n falls 3 ns before the edge after a ready rose; a master with a longer input path counts the access as
  // taken, and it must still get its response, SLVERR since the core was reset
  task automatic reset_ready_trial(input bit is_write, input real before_ns);
    string what;
    string readies;
    logic [31:0] value;
    readies = is_write ? "awready and wready" : "arready";
    what = $sformatf("rst_n %.1f ns before the edge after %s rose", before_ns, readies);
    value = xorshift(random_main);
    write_reg(THRESHOLD, value, OKAY, what);
    axil_input_ns = before_ns + 0.5;
    if (is_write) post_write(THRESHOLD, ~value);
    else post_read(THRESHOLD);
    do begin
      @(posedge s_axil_aclk);
      #0.1;
    end while (is_write ? !(s_axil_awready && s_axil_wready) : !s_axil_arready);
    #(axil_period_ns - 0.1 - before_ns);
    apply_reset(1'b1, 1'b0);
    if (is_write) begin
      finish_write(what);
      if (wr_resp != SLVERR) fail($sformatf("%s: the write answered %b, expected SLVERR", what, wr_resp));
    end else begin
      finish_read(what);
      if (rd_resp != SLVERR) fail($sformatf("%s: the read answered %b, expected SLVERR", what, rd_resp));
    end
    axil_input_ns = 0.0;
    check_reg(THRESHOLD, 32'hffffffff, {what, ": THRESHOLD 1 after release"});
    write_reg(THRESHOLD, value, OKAY, {what, ": a write after release"});
    check_reg(THRESHOLD, value, {what, ": a read after release"});
  endtask

  task automatic test_reset_ready();
    for (int i = 0; i < 4; i++) begin
      reset_ready_trial(1'b0, i == 0 ? 1.0 : i == 1 ? 3.0 : i == 2 ? 6.0 : 12.0);
      reset_ready_trial(1'b1, i == 0 ? 1.0 : i == 1 ? 3.0 : i == 2 ? 6.0 : 12.0);
    end
  endtask

  // ENABLE falls after the first samples of group 4 were accepted, with m_axis_tready 1 in five cycles so that the
  // group's first write waits for the reads of group 3: the group leaves in full
  task automatic enable_fall_case(input int taken);
    int length;
    string what;
    logic [31:0] data;
    logic [1:0] resp;
    what = $sformatf("ENABLE falling after %0d samples of group 4", taken);
    load_case("enable_n11_g1");
    program_case();
    length = 2 * case_pulses * case_gates;
    ready_mode = 2;
    ready_period = 5;
    ready_low = 4;
    ready_from = cycle;
    start_stream(1, 4 * length + taken);
    if (taken == 0) exp_end = 4 * length;
    wait_inputs(4 * length + taken, 8000, what);
    write_reg(CONTROL, 32'h0, OKAY, what);
    @(negedge clk);
    in_stop = case_inputs;
    wait_inputs(case_inputs, 8000, what);
    wait_outputs(exp_end, 8000, what);
    repeat (300) @(negedge clk);
    ready_mode = 0;
    repeat (50) @(negedge clk);
    $display("%s: %0d outputs", what, exp_idx);
    read_reg(STATUS, data, resp, what);
    if (resp != OKAY || data[1]) fail($sformatf("%s: STATUS reads %08x (%b)", what, data, resp));
    wait_idle(what);
  endtask

  // a frame start inside group 4 waits for the reads of the frame before when ENABLE falls: its group leaves in
  // full and the group after it is discarded
  task automatic enable_restart_case();
    int start;
    string what;
    logic [31:0] data;
    logic [1:0] resp;
    what = "ENABLE falling while a frame start waits for the restart";
    load_case("enable_restart_n11_g1");
    program_case();
    start = case_aux(80);
    ready_mode = 2;
    ready_period = 5;
    ready_low = 4;
    ready_from = cycle;
    start_stream(1, start + 1);
    wait_inputs(start + 1, 8000, what);
    write_reg(CONTROL, 32'h0, OKAY, what);
    @(negedge clk);
    in_stop = case_inputs;
    wait_inputs(case_inputs, 8000, what);
    wait_outputs(case_outputs, 8000, what);
    repeat (300) @(negedge clk);
    ready_mode = 0;
    repeat (50) @(negedge clk);
    $display("%s: %0d outputs", what, exp_idx);
    read_reg(STATUS, data, resp, what);
    if (resp != OKAY || !data[1]) fail($sformatf("%s: STATUS reads %08x, expected FRAMING_ERROR", what, data));
    write_reg(STATUS, 32'h2, OKAY, "clearing FRAMING_ERROR");
    wait_idle(what);
  endtask

  task automatic test_enable_fall();
    enable_fall_case(1);
    enable_fall_case(2);
    enable_fall_case(0);
    enable_restart_case();
  endtask

  // latency from the last sample of an ensemble to its z[0], with the block otherwise empty
  task automatic latency_case(input string name);
    int m, length, ensembles, last, latency, worst;
    load_case(name);
    program_case();
    m = 2 * case_gates;
    length = case_pulses * m;
    ensembles = case_outputs / case_pulses;
    worst = 0;
    start_stream(1, 0);
    for (int e = 0; e < ensembles; e++) begin
      last = (e / m) * length + (case_pulses - 1) * m + e % m;
      @(negedge clk);
      in_stop = last;
      wait_inputs(last, 4000, name);
      wait_outputs(e * case_pulses, 4000, name);
      // the last ensemble of each group waits for the clock gates to close
      if (e % m == m - 1) repeat (150) @(negedge clk);
      else repeat (2) @(negedge clk);
      in_stop = last + 1;
      wait_outputs(e * case_pulses + 1, 4000, name);
      latency = out_cycles[e * case_pulses] - in_cycles[last];
      if (latency > worst) worst = latency;
      if (latency > 2 * case_pulses + 44)
        fail($sformatf("%s: ensemble %0d z[0] left %0d cycles after its last sample, bound 2N + 44 = %0d",
                       name, e, latency, 2 * case_pulses + 44));
    end
    @(negedge clk);
    in_stop = case_inputs;
    run_case(name, 4000);
    $display("%s: worst latency %0d cycles, bound %0d", name, worst, 2 * case_pulses + 44);
    write_reg(CONTROL, 32'h0, OKAY, "clearing ENABLE");
    wait_idle(name);
  endtask

  task automatic test_latency();
    latency_case("lat_n8_g1");
    latency_case("lat_n8_g3");
    latency_case("lat_n16_g1");
    latency_case("lat_n16_g2");
  endtask

  // watchdog

  initial begin
    #4_000_000;
    fail("watchdog: the run did not finish in 4 ms");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_in = 32'h9e3779b9 ^ 32'(seed);
    random_ready = 32'h7f4a7c15 ^ 32'(seed * 3);
    random_main = 32'h94d049bb ^ 32'(seed * 7);
    $display("satun_wf_tb: test %s, seed %0d, clk %.3f ns", test_name, seed, period_ns);

    power_up();
    case (test_name)
      "workload":      test_workload();
      "rate":          test_rate();
      "backpressure":  test_backpressure();
      "frame_gap":     test_frame_gap();
      "arith":         test_arith();
      "framing":       test_framing();
      "config":        test_config();
      "reset_traffic": test_reset_traffic();
      "reset_odd":     test_reset_odd();
      "reset_bus":     test_reset_bus();
      "latency":       test_latency();
      "reset_ready":   test_reset_ready();
      "enable_fall":   test_enable_fall();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name != "workload") $display("FIGURE cycles %0d", cycle);
    repeat (4) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
