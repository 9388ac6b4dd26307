// Output stream with an eight-entry buffer whose head is the output register.
// A filtered sample is pushed at the edges where clk_pipe ticks with rec_valid set, which are the edges after a
// cycle with both pipe_en and rec_valid at 1. The head loads from the seven-entry store behind it, or straight from
// the pipeline when the store is empty, and changes only when it is empty or taken.
module wf_out_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pipe_en,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  input  logic        rec_last,
  input  logic        rec_sof,
  input  logic [15:0] rec_theta,
  input  logic [1:0]  rec_order,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [18:0] m_axis_tuser,

  output logic [3:0]  out_fill
);

  localparam int STORE_DEPTH = 7;
  localparam int WORD_WIDTH  = 52;

  logic [WORD_WIDTH-1:0] store [STORE_DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [2:0]            store_count;
  logic [WORD_WIDTH-1:0] push_word;
  logic [31:0]           head_data;
  logic [19:0]           head_side;
  logic                  push;
  logic                  pop;
  logic                  head_load;
  logic                  from_store;
  logic                  bypass;
  logic                  store_write;

  assign push_word = {rec_sof, rec_order, rec_theta, rec_last, rec_data};
  assign push      = rec_valid & pipe_en;
  assign pop       = m_axis_tvalid & m_axis_tready;
  assign head_load = ~m_axis_tvalid | pop;

  assign from_store  = head_load & (store_count != 3'd0);
  assign bypass      = head_load & (store_count == 3'd0) & push;
  assign store_write = push & ~bypass;

  assign out_fill = {1'b0, store_count} + {3'b000, m_axis_tvalid};

  // store pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      store_count <= store_count + {2'b00, store_write} - {2'b00, from_store};
      if (head_load) begin
        m_axis_tvalid <= from_store | push;
      end
    end
  end

  // store words
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= push_word;
    end
  end

  // Head register. The side-band bits are reset so that tlast and tuser are never unknown, and the data need none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_side <= '0;
    end else if (from_store) begin
      head_side <= store[read_pointer][WORD_WIDTH-1:32];
    end else if (bypass) begin
      head_side <= push_word[WORD_WIDTH-1:32];
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      head_data <= store[read_pointer][31:0];
    end else if (bypass) begin
      head_data <= push_word[31:0];
    end
  end

  assign m_axis_tdata = head_data;
  assign m_axis_tlast = head_side[0];
  assign m_axis_tuser = head_side[19:1];

endmodule
