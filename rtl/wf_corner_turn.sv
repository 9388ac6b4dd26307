// Corner-turn buffer: six SRAMs, capture registers and the bank mux
//
// The SRAM takes a read at the edge after a cycle in which its issuing copy
// holds it and adv is 1. The read data arrive after the falling edge, so each
// macro's capture register loads on the next edge through a clock gate of its
// own, whatever adv does by then. The bank mux register on clk_pipe takes the
// captured word one edge later, which is where pipe_en lets clk_pipe through,
// and a second pipe register presents it to the filter one edge after that.
module wf_corner_turn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_pipe,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        adv,

  input  logic [5:0]  wr_cs,
  input  logic [8:0]  wr_word,
  input  logic [31:0] wr_data,

  input  logic        rd_valid,
  input  logic [5:0]  rd_cs,
  input  logic [53:0] rd_word,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic        rd_sof,

  output logic        rd_issued,
  output logic        ens_valid,
  output logic [31:0] ens_data,
  output logic [31:0] est_data,
  output logic        ens_first,
  output logic        ens_last,
  output logic        ens_sof
);

  logic [5:0]  bank_read;
  logic [5:0]  bank_select;
  logic [31:0] capture [6];

  logic        issued_first;
  logic        issued_last;
  logic        issued_sof;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic        capture_sof;
  logic [31:0] bank_data;
  logic        mux_valid;
  logic [31:0] mux_data;
  logic        mux_first;
  logic        mux_last;
  logic        mux_sof;

  for (genvar b = 0; b < 6; b++) begin : g_bank
    logic        rd_en;
    logic [31:0] rd_data;
    logic        read_previous;
    logic        capture_clk;
    logic [31:0] capture_word;

    assign rd_en = rd_cs[b] & adv;

    wf_sram u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .wr_en     (wr_cs[b]),
      .wr_addr   (wr_word),
      .wr_data   (wr_data),
      .rd_en     (rd_en),
      .rd_addr   (rd_word[9*b +: 9]),
      .rd_data   (rd_data)
    );

    // Bank read at the previous edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_previous <= 1'b0;
      end else begin
        read_previous <= rd_en;
      end
    end

    assign bank_read[b] = read_previous;

    wf_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_previous),
      .test_enable (scan_en),
      .clk_gated   (capture_clk)
    );

    // Nothing may sit between dout1 and this register
    always_ff @(posedge capture_clk) begin
      capture_word <= rd_data;
    end

    assign capture[b] = capture_word;
  end

  // Tags at the SRAM's edge, then at the capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_issued     <= 1'b0;
      issued_first  <= 1'b0;
      issued_last   <= 1'b0;
      issued_sof    <= 1'b0;
      bank_select   <= 6'd0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last  <= 1'b0;
      capture_sof   <= 1'b0;
    end else begin
      rd_issued     <= rd_valid & adv;
      issued_first  <= rd_first;
      issued_last   <= rd_last;
      issued_sof    <= rd_sof;
      bank_select   <= bank_read;
      capture_valid <= rd_issued;
      capture_first <= issued_first;
      capture_last  <= issued_last;
      capture_sof   <= issued_sof;
    end
  end

  // Bank mux
  always_comb begin
    bank_data = 32'd0;
    for (int b = 0; b < 6; b++) begin
      bank_data = bank_data | (capture[b] & {32{bank_select[b]}});
    end
  end

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      mux_valid <= 1'b0;
      mux_first <= 1'b0;
      mux_last  <= 1'b0;
      mux_sof   <= 1'b0;
      ens_valid <= 1'b0;
      ens_first <= 1'b0;
      ens_last  <= 1'b0;
      ens_sof   <= 1'b0;
    end else begin
      mux_valid <= capture_valid;
      mux_first <= capture_first;
      mux_last  <= capture_last;
      mux_sof   <= capture_sof;
      ens_valid <= mux_valid;
      ens_first <= mux_first;
      ens_last  <= mux_last;
      ens_sof   <= mux_sof;
    end
  end

  // The bank mux register sits by the macros and the filter by the output
  // pins, so a second register carries the stream across the die.
  always_ff @(posedge clk_pipe) begin
    mux_data <= bank_data;
    ens_data <= mux_data;
  end

  // The estimator's multipliers get a copy of their own, which halves the
  // load on each stream bit.
  (* keep *)
  always_ff @(posedge clk_pipe) begin
    est_data <= mux_data;
  end

endmodule
