// Corner-turn address generators and ordering rules
//
// Group k is written with stride s(k) = M^k mod (L - 1) and read with s(k + 1);
// both address generators are accumulators with a conditional subtract, and
// the next stride is a shift-and-add modular multiply run during the writes.
// The read issuing register holds the next read and the SRAM takes it at the
// edge after a cycle with adv = 1, so each ordering rule looks at the other
// side's issuing register and, for writes, at adv.
module wf_ct_addr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  cfg_pulses,
  input  logic [6:0]  cfg_gates,
  input  logic        adv,

  input  logic        wr_req,
  input  logic        wr_restart,
  input  logic        wr_last,
  input  logic        wr_sof,
  output logic        wr_issue,
  output logic [5:0]  wr_cs,
  output logic [8:0]  wr_word,

  output logic        rd_valid,
  output logic [5:0]  rd_cs,
  output logic [53:0] rd_word,
  output logic        rd_first,
  output logic        rd_last,
  output logic        rd_sof,

  input  logic        in_idle,
  output logic        ct_idle
);

  // Shape, registered so that no multiply sits on an address path
  logic [7:0]  row_length;
  logic [11:0] group_last_addr;
  logic [11:0] last_row_start;
  logic [4:0]  pulse_last_index;
  logic [7:0]  column_last_index;

  always_ff @(posedge clk) begin
    row_length        <= {cfg_gates, 1'b0};
    group_last_addr   <= cfg_pulses * {cfg_gates, 1'b0} - 12'd1;
    last_row_start    <= (cfg_pulses - 5'd1) * {cfg_gates, 1'b0};
    pulse_last_index  <= cfg_pulses - 5'd1;
    column_last_index <= {cfg_gates, 1'b0} - 8'd1;
  end

  // State shared by both sides
  logic [11:0] wr_count;
  logic [11:0] rd_done;
  logic        wr_ahead;
  logic        wr_past_next;

  // Write side
  logic [11:0] wr_acc;
  logic [11:0] wr_stride;
  logic [12:0] wr_stride_wrap;
  logic        wr_sof_current;
  logic        wr_sof_previous;
  logic [11:0] wr_addr;
  logic [11:0] wr_acc_sum;
  logic [12:0] wr_acc_wrap;
  logic [11:0] wr_acc_next;
  logic [11:0] wr_stride_next;
  logic        wr_grant;

  // Read side, the next read to load into the issuing register
  logic [11:0] next_acc;
  logic [4:0]  next_pulse;
  logic [7:0]  next_column;
  logic [11:0] next_need;
  logic        next_last_pulse;
  logic        next_last_column;
  logic [11:0] rd_stride;
  logic [12:0] rd_stride_wrap;
  logic        rd_sof_group;
  logic        next_group_first;
  logic        next_group_last;
  logic        next_sof;
  logic [11:0] next_addr;
  logic [11:0] next_acc_sum;
  logic [12:0] next_acc_wrap;
  logic [11:0] next_acc_step;
  logic [11:0] rd_stride_next;
  logic [5:0]  next_bank;

  // Read issuing register, control copy
  logic        rd_group_last;
  logic        rd_take;
  logic        rd_space;
  logic        rd_allowed;
  logic        rd_load;
  logic        rd_blocked;
  logic        rd_idle;

  // Stride multiplier
  logic [11:0] mul_base;
  logic [11:0] mul_result;
  logic [7:0]  mul_bits;
  logic [11:0] mul_base_sum;
  logic [12:0] mul_base_wrap;
  logic [11:0] mul_result_sum;
  logic [12:0] mul_result_wrap;
  logic        mul_start;

  // Ordering rule 1 and restart
  // Writes of the group after the one being read may not pass the read
  // issuing register. When they meet, the write follows the read by one edge
  // if the read is taken at this edge.
  assign rd_take   = rd_valid & adv;
  assign wr_grant  = wr_restart ? rd_idle : (~wr_ahead | (wr_count != rd_done) | rd_take);
  assign wr_issue  = wr_req & wr_grant;
  assign mul_start = wr_issue & (wr_restart | wr_last);

  // Write address generator
  assign wr_acc_sum     = wr_acc + wr_stride;
  assign wr_acc_wrap    = {1'b0, wr_acc} + wr_stride_wrap;
  assign wr_acc_next    = wr_acc_wrap[12] ? wr_acc_sum : wr_acc_wrap[11:0];
  assign wr_stride_next = wr_restart ? 12'd1 : mul_result;

  always_comb begin
    if (wr_restart) begin
      wr_addr = 12'd0;
    end else if (wr_last) begin
      wr_addr = group_last_addr;
    end else begin
      wr_addr = wr_acc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_cs           <= 6'd0;
      wr_word         <= 9'd0;
      wr_count        <= 12'd0;
      wr_acc          <= 12'd0;
      wr_stride       <= 12'd1;
      wr_stride_wrap  <= 13'd0;
      wr_sof_current  <= 1'b0;
      wr_sof_previous <= 1'b0;
    end else begin
      wr_cs <= 6'd0;
      if (wr_issue) begin
        wr_cs   <= 6'd1 << wr_addr[11:9];
        wr_word <= wr_addr[8:0];
      end

      if (wr_issue) begin
        if (wr_restart) begin
          wr_count <= 12'd1;
          wr_acc   <= 12'd1;
        end else if (wr_last) begin
          wr_count <= 12'd0;
          wr_acc   <= 12'd0;
        end else begin
          wr_count <= wr_count + 12'd1;
          wr_acc   <= wr_acc_next;
        end
      end

      if (mul_start) begin
        wr_stride      <= wr_stride_next;
        wr_stride_wrap <= {1'b0, wr_stride_next} - {1'b0, group_last_addr};
      end

      if (wr_issue && (wr_restart || wr_count == 12'd0)) begin
        wr_sof_current <= wr_sof;
      end
      if (wr_issue && wr_last) begin
        wr_sof_previous <= wr_sof_current;
      end
    end
  end

  // Stride multiplier, s(k + 1) = s(k) M mod (L - 1), least significant bit of M first
  assign mul_base_sum    = {mul_base[10:0], 1'b0};
  assign mul_base_wrap   = {mul_base, 1'b0} - {1'b0, group_last_addr};
  assign mul_result_sum  = mul_result + mul_base;
  assign mul_result_wrap = {1'b0, mul_result} + {1'b0, mul_base} - {1'b0, group_last_addr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_base   <= 12'd0;
      mul_result <= 12'd0;
      mul_bits   <= 8'd0;
    end else if (mul_start) begin
      mul_base   <= wr_stride_next;
      mul_result <= 12'd0;
      mul_bits   <= row_length;
    end else if (mul_bits != 8'd0) begin
      mul_bits <= mul_bits >> 1;
      mul_base <= mul_base_wrap[12] ? mul_base_sum : mul_base_wrap[11:0];
      if (mul_bits[0]) begin
        mul_result <= mul_result_wrap[12] ? mul_result_sum : mul_result_wrap[11:0];
      end
    end
  end

  // Ordering rule 2
  // The first read of ensemble c waits until the write issuing register has
  // held write index (N - 1) M + c. The other reads of an ensemble are free.
  assign next_group_first = (next_pulse == 5'd0) & (next_column == 8'd0);
  assign next_group_last  = next_last_pulse & next_last_column;
  assign rd_blocked       = ~wr_past_next & (wr_count <= next_need);
  assign rd_allowed       = (next_pulse != 5'd0) | ~rd_blocked;
  assign rd_space         = ~rd_valid | rd_take;
  assign rd_load          = rd_space & rd_allowed;
  assign rd_idle          = ~rd_valid & (next_pulse == 5'd0) & rd_blocked;
  assign ct_idle          = rd_idle & in_idle;

  // Read address generator
  assign rd_stride_next = wr_past_next ? wr_stride : mul_result;
  assign next_acc_sum   = next_acc + rd_stride;
  assign next_acc_wrap  = {1'b0, next_acc} + rd_stride_wrap;
  assign next_acc_step  = next_acc_wrap[12] ? next_acc_sum : next_acc_wrap[11:0];
  assign next_addr      = next_group_last ? group_last_addr : next_acc;
  assign next_bank      = 6'd1 << next_addr[11:9];
  assign next_sof       = next_group_first ? (wr_past_next ? wr_sof_previous : wr_sof_current) : rd_sof_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_acc         <= 12'd0;
      next_pulse       <= 5'd0;
      next_column      <= 8'd0;
      next_need        <= 12'd0;
      next_last_pulse  <= 1'b0;
      next_last_column <= 1'b0;
      rd_stride        <= 12'd0;
      rd_stride_wrap   <= 13'd0;
      rd_sof_group     <= 1'b0;
    end else if (wr_issue && wr_restart) begin
      next_acc         <= 12'd0;
      next_pulse       <= 5'd0;
      next_column      <= 8'd0;
      next_need        <= last_row_start;
      next_last_pulse  <= 1'b0;
      next_last_column <= 1'b0;
    end else if (rd_load) begin
      if (next_group_first) begin
        next_acc       <= rd_stride_next;
        rd_stride      <= rd_stride_next;
        rd_stride_wrap <= {1'b0, rd_stride_next} - {1'b0, group_last_addr};
        rd_sof_group   <= next_sof;
      end else if (next_group_last) begin
        next_acc <= 12'd0;
      end else begin
        next_acc <= next_acc_step;
      end

      if (next_last_pulse) begin
        next_pulse      <= 5'd0;
        next_last_pulse <= 1'b0;
        if (next_last_column) begin
          next_column      <= 8'd0;
          next_need        <= last_row_start;
          next_last_column <= 1'b0;
        end else begin
          next_column      <= next_column + 8'd1;
          next_need        <= next_need + 12'd1;
          next_last_column <= (next_column + 8'd1 == column_last_index);
        end
      end else begin
        next_pulse      <= next_pulse + 5'd1;
        next_last_pulse <= (next_pulse + 5'd1 == pulse_last_index);
      end
    end
  end

  // Read issuing register, control copy and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid      <= 1'b0;
      rd_first      <= 1'b0;
      rd_last       <= 1'b0;
      rd_sof        <= 1'b0;
      rd_group_last <= 1'b0;
    end else if (rd_load) begin
      rd_valid      <= 1'b1;
      rd_first      <= (next_pulse == 5'd0);
      rd_last       <= next_last_pulse;
      rd_sof        <= next_sof & (next_column == 8'd0);
      rd_group_last <= next_group_last;
    end else if (rd_take) begin
      rd_valid <= 1'b0;
    end
  end

  // Read issuing register, one copy per SRAM
  // Each copy is placed beside its own macro because the read pins sit on
  // two faces; keep stops synthesis from sharing them.
  for (genvar b = 0; b < 6; b++) begin : g_rd_copy
    (* keep *) logic       cs_copy;
    (* keep *) logic [8:0] word_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cs_copy   <= 1'b0;
        word_copy <= 9'd0;
      end else if (rd_load) begin
        cs_copy <= next_bank[b];
        if (next_bank[b]) begin
          word_copy <= next_addr[8:0];
        end
      end else if (rd_take) begin
        cs_copy <= 1'b0;
      end
    end

    assign rd_cs[b]            = cs_copy;
    assign rd_word[9*b +: 9]   = word_copy;
  end

  // Progress of the sampled reads and the group relations
  // wr_ahead: the write side is one group ahead of the reads taken so far.
  // wr_past_next: the write side is one group ahead of the next read to load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_done      <= 12'd0;
      wr_ahead     <= 1'b0;
      wr_past_next <= 1'b0;
    end else if (wr_issue && wr_restart) begin
      rd_done      <= 12'd0;
      wr_ahead     <= 1'b0;
      wr_past_next <= 1'b0;
    end else begin
      if (rd_take) begin
        rd_done <= rd_group_last ? 12'd0 : rd_done + 12'd1;
      end

      if (wr_issue && wr_last) begin
        wr_ahead <= 1'b1;
      end else if (rd_take && rd_group_last) begin
        wr_ahead <= 1'b0;
      end

      if (wr_issue && wr_last) begin
        wr_past_next <= 1'b1;
      end else if (rd_load && next_group_last) begin
        wr_past_next <= 1'b0;
      end
    end
  end

  // Shape registers settle in two cycles
  // The constraints give the multiplies from cfg_pulses and cfg_gates into group_last_addr and
  // last_row_start two cycles. SHAPE takes a write only while ENABLE is 0 and the block is idle, so at
  // the two edges after a change no write is requested, no read is loaded and the stride multiplier
  // stands.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(((cfg_pulses != $past(cfg_pulses)) || (cfg_gates != $past(cfg_gates)) ||
       ($past(cfg_pulses) != $past(cfg_pulses, 2)) || ($past(cfg_gates) != $past(cfg_gates, 2))) &&
      (wr_req || rd_load || (mul_bits != 8'd0))))
    else $error("corner-turn shape registers used within two cycles of a SHAPE change");

endmodule
