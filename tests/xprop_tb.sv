// Four-state check of satun_wf at its ports, from an unknown start through reset, idle and one short frame
`timescale 1ns/1ps

module xprop_tb;

  localparam real RESET_NS    = 213.33;
  localparam real WATCHDOG_NS = 40000.0;
  localparam int  IDLE_CYCLES = 300;
  localparam int  TAIL_CYCLES = 200;

  // two groups at N = 8, G = 1, one sample per firing
  localparam int PULSES  = 8;
  localparam int GATES   = 1;
  localparam int GROUPS  = 2;
  localparam int SAMPLES = GROUPS * 2 * PULSES * GATES;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] SHAPE   = 12'h008;
  localparam logic [11:0] INFO    = 12'h00C;

  // Inputs have no initial value. Data inputs go back to unknown whenever their valid is 0, so that a control
  // output which depends on them shows up as unknown.
  logic        clk = 1'b0;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [0:0]  s_axis_tuser;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [18:0] m_axis_tuser;
  logic        s_axil_aclk = 1'b0;
  logic        s_axil_aresetn;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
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

  // clocks, the register bus offset so that its edges never meet core edges
  always #6.667 clk = ~clk;

  initial begin
    #5.1;
    forever #13.333 s_axil_aclk = ~s_axil_aclk;
  end

  // verdict

  // Each signal is reported at its first failure, and the run goes on so that the others are seen as well.
  string failed[$];

  task automatic fail(input string signal);
    foreach (failed[i]) begin
      if (failed[i] == signal) begin
        return;
      end
    end
    failed.push_back(signal);
    $display("XPROP FAIL %s %t", signal, $realtime);
  endtask

  // Each signal is tested alone, because $isunknown of a concatenation can return 1 for known bits in Icarus.
  task automatic check(input string signal, input logic [31:0] value);
    if (^value === 1'bx) begin
      fail(signal);
    end
  endtask

  string stage = "reset";
  int    sent = 0;
  int    received = 0;

  initial begin
    #WATCHDOG_NS;
    $display("xprop: watchdog during %s, %0d samples in, %0d out", stage, sent, received);
    fail("watchdog");
    $finish;
  end

  // checks on every edge once reset is asserted

  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
      if (m_axis_tvalid === 1'b1) begin
        check("m_axis_tdata", m_axis_tdata);
        check("m_axis_tuser", m_axis_tuser);
      end
    end
  end

  // scan_out is left out: in functional mode it shows the last flop of each
  // chain, a datapath register without reset, and it is no control output.
  always @(posedge s_axil_aclk) begin
    if (checking) begin
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      if (s_axil_bvalid === 1'b1) begin
        check("s_axil_bresp", s_axil_bresp);
      end
      if (s_axil_rvalid === 1'b1) begin
        check("s_axil_rdata", s_axil_rdata);
        check("s_axil_rresp", s_axil_rresp);
      end
    end
  end

  // register bus

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;

    @(posedge s_axil_aclk);
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= 4'hf;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge s_axil_aclk);
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
        s_axil_awaddr  <= 'x;
      end
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
        s_axil_wdata  <= 'x;
        s_axil_wstrb  <= 'x;
      end
    end

    do @(posedge s_axil_aclk); while (s_axil_bvalid !== 1'b1);
    s_axil_bready <= 1'b0;
    $display("xprop: write %h <= %h answered %b at %t", address, data, s_axil_bresp, $realtime);
    if (s_axil_bresp !== 2'b00) begin
      fail("s_axil_bresp");
    end
  endtask

  task automatic axil_read(input logic [11:0] address);
    @(posedge s_axil_aclk);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_arready !== 1'b1);
    s_axil_arvalid <= 1'b0;
    s_axil_araddr  <= 'x;

    while (s_axil_rvalid !== 1'b1) @(posedge s_axil_aclk);
    s_axil_rready <= 1'b0;
    $display("xprop: read %h = %h answered %b at %t", address, s_axil_rdata, s_axil_rresp, $realtime);
  endtask

  // input stream

  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic drive_sample(input int index);
    s_axis_tvalid   <= 1'b1;
    s_axis_tdata    <= next_random();
    s_axis_tlast    <= ((index % GATES) == GATES - 1);
    s_axis_tuser[0] <= (index == 0);
  endtask

  task automatic send_frame;
    @(posedge clk);
    drive_sample(0);
    while (sent < SAMPLES) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        sent++;
        if (sent < SAMPLES) begin
          drive_sample(sent);
        end else begin
          s_axis_tvalid <= 1'b0;
          s_axis_tdata  <= 'x;
          s_axis_tlast  <= 1'bx;
          s_axis_tuser  <= 'x;
        end
      end
    end
  endtask

  // output stream, with m_axis_tready low in one cycle of four

  int ready_phase = 0;

  always @(posedge clk) begin
    if (checking) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        received++;
      end
      ready_phase = (ready_phase + 1) % 4;
      m_axis_tready <= (ready_phase != 3);
    end
  end

  // sequence

  initial begin
    $timeformat(-9, 3, "ns", 0);

    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = 8'd0;
    s_axis_tvalid  = 1'b0;
    m_axis_tready  = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;

    // both resets for the minimum time
    #2;
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    checking       = 1'b1;
    #RESET_NS;
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    $display("xprop: resets asserted at 2.000ns and released at %t", $realtime);

    stage = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // N = 8, G = 1, enabled
    stage = "programming";
    axil_read(INFO);
    axil_write(SHAPE, {17'd0, 7'(GATES), 3'd0, 5'(PULSES)});
    axil_write(CONTROL, 32'd1);

    stage = "frame";
    send_frame();
    wait (received == SAMPLES);
    $display("xprop: %0d samples in, %0d out at %t", sent, received, $realtime);

    // idle again with the pipe clock stopped
    stage = "tail";
    repeat (TAIL_CYCLES) @(posedge clk);
    axil_read(STATUS);

    if (received != SAMPLES) begin
      $display("xprop: %0d samples out after the frame, expected %0d", received, SAMPLES);
      fail("m_axis_tvalid");
    end
    if (failed.size() == 0) begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
