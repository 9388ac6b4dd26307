// Input stream slave, framing checks and write requests
//
// Samples enter a two-entry skid buffer behind a registered s_axis_tready. The
// head of the buffer is checked against the gate, line and pulse counters and
// offered to the write controller, which pops it when the ordering rules allow.
// While hunting for a frame start the head is discarded, except a sample with
// tuser[0], which waits at the head for the restart grant. Each entry carries
// CONTROL.ENABLE as it was at the sample's acceptance, and whether ENABLE was 0
// since the sample before, so a sample's fate never depends on how long it
// waits in the buffer.
module wf_in_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  input  logic        cfg_enable,
  input  logic [4:0]  cfg_pulses,
  input  logic [6:0]  cfg_gates,

  output logic        wr_req,
  output logic        wr_restart,
  output logic        wr_last,
  output logic        wr_sof,
  input  logic        wr_issue,
  output logic [31:0] wr_data,

  output logic        in_idle,
  output logic        framing_error
);

  logic        push;
  logic        pop;

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        head_enable;
  logic        head_stop;
  logic        tail_valid;
  logic [31:0] tail_data;
  logic        tail_last;
  logic        tail_user;
  logic        tail_enable;
  logic        tail_stop;

  logic        enable_dropped;
  logic        push_stop;

  logic        hunting;
  logic        stop_pending;
  logic        hunt;
  logic        in_frame;

  logic [6:0]  gate;
  logic        line;
  logic [4:0]  pulse;
  logic        first_of_group;
  logic        last_gate;
  logic        last_pulse;
  logic        group_last;

  logic [6:0]  gate_last_index;
  logic [4:0]  pulse_last_index;
  logic        single_gate;

  logic        user_error;
  logic        last_error;
  logic        error;

  logic        head_load;
  logic        tail_load;
  logic        head_valid_next;
  logic        tail_valid_next;

  assign gate_last_index  = cfg_gates - 7'd1;
  assign pulse_last_index = cfg_pulses - 5'd1;
  assign single_gate      = (cfg_gates == 7'd1);

  // Frame state
  // A group starts only at a sample taken with ENABLE 1 and no fall before it;
  // a fall during a group sends the stage back to hunting at the group's end,
  // so a rising enable always waits for tuser.
  assign hunt     = hunting | (first_of_group & head_valid & head_stop);
  assign in_frame = ~hunt | (head_user & head_enable);

  // Framing checks on the head
  assign group_last = last_gate & line & last_pulse;
  assign user_error = head_user & ~first_of_group;
  assign last_error = head_last ^ last_gate;
  assign error      = head_valid & in_frame & (user_error | last_error);

  assign wr_req     = head_valid & in_frame & ~user_error & ~last_error;
  assign wr_restart = hunt;
  assign wr_last    = group_last;
  assign wr_sof     = head_user;

  // A sample with a misplaced tuser[0] stays at the head and opens the next frame
  assign pop = head_valid & (~in_frame | (error & ~user_error) | wr_issue);

  // A head that is about to be discarded does not make the block busy
  assign in_idle = (~head_valid | ~in_frame) & (hunt | first_of_group);

  // Skid buffer
  assign push            = s_axis_tvalid & s_axis_tready;
  assign push_stop       = enable_dropped | ~cfg_enable;
  assign head_load       = (pop & (tail_valid | push)) | (~head_valid & push);
  assign tail_load       = push & head_valid & (tail_valid | ~pop);
  assign head_valid_next = (head_valid & ~pop) | tail_valid | push;
  assign tail_valid_next = (tail_valid & ~pop) | (push & head_valid & (tail_valid | ~pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      tail_valid     <= 1'b0;
      s_axis_tready  <= 1'b0;
      enable_dropped <= 1'b1;
    end else begin
      head_valid     <= head_valid_next;
      tail_valid     <= tail_valid_next;
      s_axis_tready  <= ~(head_valid_next & tail_valid_next);
      enable_dropped <= ~push & push_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : s_axis_tdata;
      head_last <= tail_valid ? tail_last : s_axis_tlast;
      head_user <= tail_valid ? tail_user : s_axis_tuser;
    end
    if (tail_load) begin
      tail_data <= s_axis_tdata;
      tail_last <= s_axis_tlast;
      tail_user <= s_axis_tuser;
    end
  end

  // ENABLE at acceptance, cleared with the entries so that no stale tag is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_enable <= 1'b0;
      head_stop   <= 1'b1;
      tail_enable <= 1'b0;
      tail_stop   <= 1'b1;
    end else begin
      if (head_load) begin
        head_enable <= tail_valid ? tail_enable : cfg_enable;
        head_stop   <= tail_valid ? tail_stop : push_stop;
      end
      if (tail_load) begin
        tail_enable <= cfg_enable;
        tail_stop   <= push_stop;
      end
    end
  end

  // Write data issuing register
  always_ff @(posedge clk) begin
    if (wr_issue) begin
      wr_data <= head_data;
    end
  end

  // Frame state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting        <= 1'b1;
      stop_pending   <= 1'b0;
      gate           <= 7'd0;
      line           <= 1'b0;
      pulse          <= 5'd0;
      first_of_group <= 1'b1;
      last_gate      <= 1'b0;
      last_pulse     <= 1'b0;
      framing_error  <= 1'b0;
    end else begin
      framing_error <= error;

      // a fall taken by a later sample of the group ends the frame with the group
      if (error || (wr_issue && group_last)) begin
        stop_pending <= 1'b0;
      end else if (wr_issue && !first_of_group && head_stop) begin
        stop_pending <= 1'b1;
      end

      if (error || (wr_issue && group_last)) begin
        hunting        <= error | stop_pending | head_stop;
        gate           <= 7'd0;
        line           <= 1'b0;
        pulse          <= 5'd0;
        first_of_group <= 1'b1;
        last_gate      <= single_gate;
        last_pulse     <= 1'b0;
      end else if (wr_issue) begin
        hunting        <= 1'b0;
        first_of_group <= 1'b0;
        if (last_gate) begin
          gate      <= 7'd0;
          line      <= ~line;
          last_gate <= single_gate;
          if (line) begin
            pulse      <= pulse + 5'd1;
            last_pulse <= (pulse + 5'd1 == pulse_last_index);
          end
        end else begin
          gate      <= gate + 7'd1;
          last_gate <= (gate + 7'd1 == gate_last_index);
        end
      end else begin
        hunting   <= hunt;
        last_gate <= first_of_group ? single_gate : last_gate;
      end
    end
  end

endmodule
