// Satun-WF clutter wall filter, top level
module satun_wf #(
  parameter int NUM_BASIS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [0:0]  s_axis_tuser,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [18:0] m_axis_tuser,

  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets and the pipe clock
  logic rst_core_n;
  logic rst_axil_n;
  logic core_ready_axil;
  logic clk_pipe;

  // configuration
  logic                          cfg_enable;
  logic [4:0]                    cfg_pulses;
  logic [6:0]                    cfg_gates;
  logic [32*(NUM_BASIS-1)-1:0]   cfg_threshold;
  logic [256*NUM_BASIS-1:0]      cfg_basis;

  // scheduling
  logic       adv;
  logic       pipe_en;
  logic       rd_issued;
  logic       ct_idle;
  logic       status_idle;
  logic       framing_error;
  logic [3:0] out_fill;

  // write side
  logic        wr_req;
  logic        wr_restart;
  logic        wr_last;
  logic        wr_sof;
  logic        wr_issue;
  logic [31:0] wr_data;
  logic [5:0]  wr_cs;
  logic [8:0]  wr_word;
  logic        in_idle;

  // read side
  logic        rd_valid;
  logic [5:0]  rd_cs;
  logic [53:0] rd_word;
  logic        rd_first;
  logic        rd_last;
  logic        rd_sof;

  // ens stream
  logic        ens_valid;
  logic [31:0] ens_data;
  logic [31:0] est_data;
  logic        ens_first;
  logic        ens_last;
  logic        ens_sof;

  // estimate
  logic               sum_valid;
  logic               sum_sof;
  logic signed [35:0] r1_re;
  logic signed [35:0] r1_im;
  logic [35:0]        r0;
  logic [1:0]         sum_order;
  logic               est_valid;
  logic [15:0]        est_theta;
  logic [1:0]         est_order;
  logic               est_sof;

  // holds and mixing
  logic        raw_read_bank;
  logic [3:0]  raw_read_index;
  logic [31:0] raw_read_data;
  logic [3:0]  mix_next_index;
  logic        mix_valid;
  logic        mix_bank;
  logic [3:0]  mix_index;
  logic [35:0] mix_data;
  logic        mixed_read_bank;
  logic [3:0]  mixed_read_index;
  logic [35:0] mixed_read_data;

  // coefficients
  logic                     coef_next;
  logic                     coef_next_bank;
  logic [40*NUM_BASIS-1:0]  coef;
  logic [15:0]              coef_theta;
  logic [1:0]               coef_order;
  logic                     coef_sof;

  // filtered samples
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        rec_sof;
  logic [15:0] rec_theta;
  logic [1:0]  rec_order;

  // register bus
  logic        load_address;
  logic        load_data;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        request_set;
  logic        request_clear;
  logic        crossing_idle;
  logic        crossing_done;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        reg_strobe;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // The chains are stitched after placement, which rewires these ports.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

  // reset synchronizers
  wf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_n)
  );

  wf_reset_sync u_axil_reset (
    .clk       (s_axil_aclk),
    .rst_n_in  (s_axil_aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (rst_axil_n)
  );

  wf_reset_sync u_core_ready (
    .clk       (s_axil_aclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_ready_axil)
  );

  // pipe clock
  wf_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .clk_gated   (clk_pipe)
  );

  // corner turn
  wf_in_stage u_in_stage (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser[0]),
    .cfg_enable    (cfg_enable),
    .cfg_pulses    (cfg_pulses),
    .cfg_gates     (cfg_gates),
    .wr_req        (wr_req),
    .wr_restart    (wr_restart),
    .wr_last       (wr_last),
    .wr_sof        (wr_sof),
    .wr_issue      (wr_issue),
    .wr_data       (wr_data),
    .in_idle       (in_idle),
    .framing_error (framing_error)
  );

  wf_ct_addr u_ct_addr (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .cfg_pulses (cfg_pulses),
    .cfg_gates  (cfg_gates),
    .adv        (adv),
    .wr_req     (wr_req),
    .wr_restart (wr_restart),
    .wr_last    (wr_last),
    .wr_sof     (wr_sof),
    .wr_issue   (wr_issue),
    .wr_cs      (wr_cs),
    .wr_word    (wr_word),
    .rd_valid   (rd_valid),
    .rd_cs      (rd_cs),
    .rd_word    (rd_word),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_sof     (rd_sof),
    .in_idle    (in_idle),
    .ct_idle    (ct_idle)
  );

  wf_corner_turn u_corner_turn (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .clk_pipe  (clk_pipe),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .adv       (adv),
    .wr_cs     (wr_cs),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_cs     (rd_cs),
    .rd_word   (rd_word),
    .rd_first  (rd_first),
    .rd_last   (rd_last),
    .rd_sof    (rd_sof),
    .rd_issued (rd_issued),
    .ens_valid (ens_valid),
    .ens_data  (ens_data),
    .est_data  (est_data),
    .ens_first (ens_first),
    .ens_last  (ens_last),
    .ens_sof   (ens_sof)
  );

  // estimate
  wf_estimator u_estimator (
    .clk       (clk_pipe),
    .rst_n     (rst_core_n),
    .ens_valid (ens_valid),
    .ens_data  (est_data),
    .ens_first (ens_first),
    .ens_last  (ens_last),
    .ens_sof   (ens_sof),
    .sum_valid (sum_valid),
    .sum_sof   (sum_sof),
    .r1_re     (r1_re),
    .r1_im     (r1_im),
    .r0        (r0)
  );

  wf_order_sel #(
    .NUM_BASIS (NUM_BASIS)
  ) u_order_sel (
    .r0            (r0),
    .cfg_threshold (cfg_threshold),
    .order         (sum_order)
  );

  // The order and the frame flag ride through the CORDIC with its side-band.
  wf_cordic_vec #(
    .SIDE_WIDTH (3)
  ) u_cordic_vec (
    .clk         (clk_pipe),
    .rst_n       (rst_core_n),
    .in_valid    (sum_valid),
    .in_re       (r1_re),
    .in_im       (r1_im),
    .side_in     ({sum_order, sum_sof}),
    .theta_valid (est_valid),
    .theta       (est_theta),
    .side_out    ({est_order, est_sof})
  );

  // holds and mixing
  wf_hold u_hold (
    .clk              (clk_pipe),
    .rst_n            (rst_core_n),
    .ens_valid        (ens_valid),
    .ens_data         (ens_data),
    .ens_first        (ens_first),
    .ens_last         (ens_last),
    .raw_read_bank    (raw_read_bank),
    .raw_read_index   (raw_read_index),
    .raw_read_data    (raw_read_data),
    .mix_valid        (mix_valid),
    .mix_bank         (mix_bank),
    .mix_index        (mix_index),
    .mix_data         (mix_data),
    .mixed_read_bank  (mixed_read_bank),
    .mixed_read_index (mixed_read_index),
    .mixed_read_data  (mixed_read_data)
  );

  wf_rotator u_rotator (
    .clk            (clk_pipe),
    .rst_n          (rst_core_n),
    .cfg_pulses     (cfg_pulses),
    .est_valid      (est_valid),
    .est_theta      (est_theta),
    .read_bank      (raw_read_bank),
    .read_index     (raw_read_index),
    .read_data      (raw_read_data),
    .mix_next_index (mix_next_index),
    .mix_valid      (mix_valid),
    .mix_bank       (mix_bank),
    .mix_index      (mix_index),
    .mix_data       (mix_data)
  );

  // The rotator reads the ensembles in hold order, so its bank at est_valid is the ensemble's bank.
  wf_projector #(
    .NUM_BASIS (NUM_BASIS)
  ) u_projector (
    .clk            (clk_pipe),
    .rst_n          (rst_core_n),
    .cfg_pulses     (cfg_pulses),
    .cfg_basis      (cfg_basis),
    .est_valid      (est_valid),
    .est_bank       (raw_read_bank),
    .est_theta      (est_theta),
    .est_order      (est_order),
    .est_sof        (est_sof),
    .mix_next_index (mix_next_index),
    .mix_valid      (mix_valid),
    .mix_bank       (mix_bank),
    .mix_index      (mix_index),
    .mix_data       (mix_data),
    .coef_next      (coef_next),
    .coef_next_bank (coef_next_bank),
    .coef           (coef),
    .coef_theta     (coef_theta),
    .coef_order     (coef_order),
    .coef_sof       (coef_sof)
  );

  wf_reconstructor #(
    .NUM_BASIS (NUM_BASIS)
  ) u_reconstructor (
    .clk              (clk_pipe),
    .rst_n            (rst_core_n),
    .cfg_pulses       (cfg_pulses),
    .cfg_basis        (cfg_basis),
    .coef_next        (coef_next),
    .coef_next_bank   (coef_next_bank),
    .coef             (coef),
    .coef_theta       (coef_theta),
    .coef_order       (coef_order),
    .coef_sof         (coef_sof),
    .mixed_read_bank  (mixed_read_bank),
    .mixed_read_index (mixed_read_index),
    .mixed_read_data  (mixed_read_data),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_last         (rec_last),
    .rec_sof          (rec_sof),
    .rec_theta        (rec_theta),
    .rec_order        (rec_order)
  );

  // output and scheduling
  wf_out_stage u_out_stage (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .pipe_en       (pipe_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_sof       (rec_sof),
    .rec_theta     (rec_theta),
    .rec_order     (rec_order),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .out_fill      (out_fill)
  );

  wf_sched u_sched (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .out_fill    (out_fill),
    .rd_issued   (rd_issued),
    .ct_idle     (ct_idle),
    .adv         (adv),
    .pipe_en     (pipe_en),
    .status_idle (status_idle)
  );

  // register bus
  wf_axil_slave u_axil_slave (
    .s_axil_aclk     (s_axil_aclk),
    .rst_axil_n      (rst_axil_n),
    .core_ready_axil (core_ready_axil),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .load_address    (load_address),
    .load_data       (load_data),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_wstrb    (access_wstrb),
    .request_set     (request_set),
    .request_clear   (request_clear),
    .crossing_idle   (crossing_idle),
    .crossing_done   (crossing_done),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  wf_reg_cdc u_reg_cdc (
    .s_axil_aclk     (s_axil_aclk),
    .rst_axil_n      (rst_axil_n),
    .load_address    (load_address),
    .load_data       (load_data),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_wstrb    (access_wstrb),
    .request_set     (request_set),
    .request_clear   (request_clear),
    .crossing_idle   (crossing_idle),
    .crossing_done   (crossing_done),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .reg_strobe      (reg_strobe),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  wf_regs #(
    .NUM_BASIS (NUM_BASIS)
  ) u_regs (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .reg_strobe    (reg_strobe),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .status_idle   (status_idle),
    .framing_error (framing_error),
    .cfg_enable    (cfg_enable),
    .cfg_pulses    (cfg_pulses),
    .cfg_gates     (cfg_gates),
    .cfg_threshold (cfg_threshold),
    .cfg_basis     (cfg_basis)
  );

endmodule
