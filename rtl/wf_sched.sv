// Advance enable, pipe clock enable and idle flag.
// adv is 1 while the output buffer holds at most four samples, and pipe_en follows it two cycles later for as long
// as the busy count shows an ensemble in the read-side pipeline. From a fill of four, at most four more samples
// arrive before the stall reaches the pipe, so eight entries never overflow.
module wf_sched (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] out_fill,
  input  logic       rd_issued,
  input  logic       ct_idle,

  output logic       adv,
  output logic       pipe_en,
  output logic       status_idle
);

  localparam logic [6:0] BUSY_RELOAD = 7'd96;

  logic       adv_delayed;
  logic [6:0] busy;
  logic [6:0] busy_next;

  // busy count, one per pipe edge since the last read
  always_comb begin
    busy_next = busy;
    if (rd_issued) begin
      busy_next = BUSY_RELOAD;
    end else if (pipe_en) begin
      busy_next = busy - 7'd1;
    end
  end

  // pipe_en is a register, so the clock gate's enable never glitches. It is set from the next busy value so that
  // the pipe ticks at the edge after the first capture of a new ensemble.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv         <= 1'b0;
      adv_delayed <= 1'b0;
      pipe_en     <= 1'b0;
      busy        <= '0;
      status_idle <= 1'b1;
    end else begin
      adv         <= out_fill <= 4'd4;
      adv_delayed <= adv;
      pipe_en     <= adv_delayed & (busy_next != 7'd0);
      busy        <= busy_next;
      status_idle <= ct_idle & (busy_next == 7'd0) & (out_fill == 4'd0);
    end
  end

endmodule
