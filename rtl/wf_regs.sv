// Register file in clk, written and read through one strobe per access from the crossing.
// SHAPE, THRESHOLD and BASIS take a write only while ENABLE is 0 and the block is idle, and SHAPE only with both
// fields in range after the byte strobes are applied. A refused write leaves the register as it was, answers SLVERR
// and sets the sticky CONFIG_ERROR.
module wf_regs #(
  parameter int NUM_BASIS = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          reg_strobe,
  input  logic                          reg_write,
  input  logic [11:2]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  input  logic [3:0]                    reg_wstrb,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_error,

  input  logic                          status_idle,
  input  logic                          framing_error,

  output logic                          cfg_enable,
  output logic [4:0]                    cfg_pulses,
  output logic [6:0]                    cfg_gates,
  output logic [32*(NUM_BASIS-1)-1:0]   cfg_threshold,
  output logic [256*NUM_BASIS-1:0]      cfg_basis
);

  localparam int NUM_THRESHOLD = NUM_BASIS - 1;
  localparam int NUM_COEFF     = 16 * NUM_BASIS;

  logic [31:0] threshold [NUM_THRESHOLD];
  logic [15:0] basis [NUM_COEFF];
  logic        framing_flag;
  logic        config_flag;

  logic        control_hit;
  logic        status_hit;
  logic        shape_hit;
  logic        info_hit;
  logic        threshold_hit;
  logic        basis_hit;
  logic        mapped;
  logic        config_allowed;
  logic        refused;
  logic        write_strobe;
  logic [4:0]  shape_pulses;
  logic [6:0]  shape_gates;
  logic        shape_in_range;
  logic [1:0]  threshold_index;
  logic [5:0]  basis_index;
  logic [31:0] threshold_rdata;
  logic [15:0] basis_rdata;

  // decode
  assign threshold_index = reg_addr[3:2];
  assign basis_index     = reg_addr[7:2];
  assign control_hit   = reg_addr == 10'h000;
  assign status_hit    = reg_addr == 10'h001;
  assign shape_hit     = reg_addr == 10'h002;
  assign info_hit      = reg_addr == 10'h003;
  assign threshold_hit = (reg_addr[11:4] == 8'h01) & ({30'd0, threshold_index} < NUM_THRESHOLD);
  assign basis_hit     = (reg_addr[11:8] == 4'h1) & ({30'd0, reg_addr[7:6]} < NUM_BASIS);
  assign mapped        = control_hit | status_hit | shape_hit | info_hit | threshold_hit | basis_hit;

  // SHAPE after the byte strobes
  assign shape_pulses   = reg_wstrb[0] ? reg_wdata[4:0] : cfg_pulses;
  assign shape_gates    = reg_wstrb[1] ? reg_wdata[14:8] : cfg_gates;
  assign shape_in_range = (shape_pulses >= 5'd8) & (shape_pulses <= 5'd16) & (shape_gates >= 7'd1) & (shape_gates <= 7'd96);

  // write refusal
  assign config_allowed = ~cfg_enable & status_idle;
  assign refused        = ((shape_hit | threshold_hit | basis_hit) & ~config_allowed) | (shape_hit & ~shape_in_range);
  assign write_strobe   = reg_strobe & reg_write & ~refused;
  assign reg_error      = ~mapped | (reg_write & refused);

  // CONTROL and SHAPE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_pulses <= 5'd16;
      cfg_gates  <= 7'd96;
    end else begin
      if (write_strobe & control_hit & reg_wstrb[0]) begin
        cfg_enable <= reg_wdata[0];
      end
      if (write_strobe & shape_hit) begin
        cfg_pulses <= shape_pulses;
        cfg_gates  <= shape_gates;
      end
    end
  end

  // STATUS flags, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_flag <= 1'b0;
      config_flag  <= 1'b0;
    end else begin
      if (framing_error) begin
        framing_flag <= 1'b1;
      end else if (write_strobe & status_hit & reg_wstrb[0] & reg_wdata[1]) begin
        framing_flag <= 1'b0;
      end
      if (reg_strobe & reg_write & refused) begin
        config_flag <= 1'b1;
      end else if (write_strobe & status_hit & reg_wstrb[0] & reg_wdata[2]) begin
        config_flag <= 1'b0;
      end
    end
  end

  // THRESHOLD
  for (genvar k = 0; k < NUM_THRESHOLD; k++) begin : g_threshold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold[k] <= '1;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe & threshold_hit & (threshold_index == 2'(k)) & reg_wstrb[b]) begin
            threshold[k][8*b +: 8] <= reg_wdata[8*b +: 8];
          end
        end
      end
    end

    assign cfg_threshold[32*k +: 32] = threshold[k];
  end

  // BASIS
  for (genvar i = 0; i < NUM_COEFF; i++) begin : g_basis
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        basis[i] <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (write_strobe & basis_hit & (basis_index == 6'(i)) & reg_wstrb[b]) begin
            basis[i][8*b +: 8] <= reg_wdata[8*b +: 8];
          end
        end
      end
    end

    assign cfg_basis[16*i +: 16] = basis[i];
  end

  // read data, an AND-OR select so the wide muxes stay balanced
  always_comb begin
    threshold_rdata = '0;
    for (int k = 0; k < NUM_THRESHOLD; k++) begin
      threshold_rdata = threshold_rdata | ({32{threshold_index == 2'(k)}} & threshold[k]);
    end
  end

  always_comb begin
    basis_rdata = '0;
    for (int i = 0; i < NUM_COEFF; i++) begin
      basis_rdata = basis_rdata | ({16{basis_index == 6'(i)}} & basis[i]);
    end
  end

  always_comb begin
    reg_rdata = '0;
    if (control_hit) begin
      reg_rdata[0] = cfg_enable;
    end
    if (status_hit) begin
      reg_rdata[2:0] = {config_flag, framing_flag, status_idle};
    end
    if (shape_hit) begin
      reg_rdata[14:0] = {cfg_gates, 3'b000, cfg_pulses};
    end
    if (info_hit) begin
      reg_rdata[3:0] = 4'(NUM_BASIS);
    end
    if (threshold_hit) begin
      reg_rdata = threshold_rdata;
    end
    if (basis_hit) begin
      reg_rdata[15:0] = basis_rdata;
    end
  end

endmodule
