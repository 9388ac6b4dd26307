// AXI4-Lite slave for the register file, one access at a time.
// The ready signals are registers that rise one cycle after the matching valid is seen, so a write and a read
// offered together are ordered at the grant, write first. Once the address and, for a write, the data are held in
// the crossing, the request is raised and the response comes back from the core, or as SLVERR when the core is
// reset before it answers.
module wf_axil_slave (
  input  logic        s_axil_aclk,
  input  logic        rst_axil_n,
  input  logic        core_ready_axil,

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

  output logic        load_address,
  output logic        load_data,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  output logic        request_set,
  output logic        request_clear,
  input  logic        crossing_idle,
  input  logic        crossing_done,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // access states
  localparam logic [2:0] IDLE           = 3'd0;
  localparam logic [2:0] WRITE          = 3'd1;
  localparam logic [2:0] READ           = 3'd2;
  localparam logic [2:0] WAIT           = 3'd3;
  localparam logic [2:0] WRITE_RESPONSE = 3'd4;
  localparam logic [2:0] READ_RESPONSE  = 3'd5;

  logic [2:0] state;
  logic [2:0] state_next;

  logic core_ready;
  logic write_handshake_address;
  logic write_handshake_data;
  logic read_handshake;
  logic have_address;
  logic have_data;
  logic have_address_next;
  logic have_data_next;
  logic aborted;
  logic aborted_next;
  logic write_pending;
  logic free;
  logic write_complete;
  logic wait_abort;
  logic [3:0] unused_byte_offset;

  // core reset as seen in s_axil_aclk
  wf_sync u_core_ready_sync (
    .clk   (s_axil_aclk),
    .rst_n (rst_axil_n),
    .d     (core_ready_axil),
    .q     (core_ready)
  );

  assign write_handshake_address = s_axil_awvalid & s_axil_awready;
  assign write_handshake_data    = s_axil_wvalid & s_axil_wready;
  assign read_handshake          = s_axil_arvalid & s_axil_arready;

  assign have_address_next = have_address | write_handshake_address;
  assign have_data_next    = have_data | write_handshake_data;
  assign free              = core_ready & crossing_idle;
  assign write_complete    = (state == WRITE) & have_address_next & have_data_next;
  assign wait_abort        = (state == WAIT) & ~core_ready;

  // A write that is half accepted when the core is reset is answered with SLVERR and never reaches the core.
  assign aborted_next = (state == WRITE) & (aborted | (~core_ready & (have_address_next | have_data_next)));

  // Bits 1:0 of an address select a byte within the word and are ignored.
  assign unused_byte_offset = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // crossing payload
  assign load_address   = write_handshake_address | read_handshake;
  assign load_data      = write_handshake_data;
  assign access_write   = write_handshake_address;
  assign access_address = write_handshake_address ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
  assign access_wdata   = s_axil_wdata;
  assign access_wstrb   = s_axil_wstrb;
  assign request_set    = (write_complete & ~aborted_next) | read_handshake;
  assign request_clear  = (state == WAIT) & (crossing_done | ~core_ready);

  // next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (free & (s_axil_awvalid | s_axil_wvalid)) begin
          state_next = WRITE;
        end else if (free & s_axil_arvalid) begin
          state_next = READ;
        end
      end
      WRITE: begin
        if (write_complete) begin
          state_next = aborted_next ? WRITE_RESPONSE : WAIT;
        end
      end
      READ: begin
        if (read_handshake) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (crossing_done | ~core_ready) begin
          state_next = write_pending ? WRITE_RESPONSE : READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (s_axil_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // access state
  always_ff @(posedge s_axil_aclk or negedge rst_axil_n) begin
    if (!rst_axil_n) begin
      state         <= IDLE;
      have_address  <= 1'b0;
      have_data     <= 1'b0;
      aborted       <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      state         <= state_next;
      have_address  <= (state_next == WRITE) & have_address_next;
      have_data     <= (state_next == WRITE) & have_data_next;
      aborted       <= aborted_next;
      if (state == IDLE) begin
        write_pending <= state_next == WRITE;
      end
    end
  end

  // Ready registers. The core reset reaches them only through core_ready, at s_axil_aclk edges: a handshake taken
  // before core_ready falls ends with SLVERR through aborted or wait_abort and never reaches the core.
  always_ff @(posedge s_axil_aclk or negedge rst_axil_n) begin
    if (!rst_axil_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= (state_next == WRITE) & ~have_address_next & s_axil_awvalid & core_ready;
      s_axil_wready  <= (state_next == WRITE) & ~have_data_next & s_axil_wvalid & core_ready;
      s_axil_arready <= (state_next == READ) & s_axil_arvalid & core_ready;
    end
  end

  // responses
  always_ff @(posedge s_axil_aclk or negedge rst_axil_n) begin
    if (!rst_axil_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
      s_axil_rdata  <= '0;
    end else begin
      s_axil_bvalid <= state_next == WRITE_RESPONSE;
      s_axil_rvalid <= state_next == READ_RESPONSE;
      if (write_complete & aborted_next) begin
        s_axil_bresp <= RESP_SLVERR;
      end else if (request_clear & write_pending) begin
        s_axil_bresp <= (wait_abort | response_error) ? RESP_SLVERR : RESP_OKAY;
      end
      if (request_clear & ~write_pending) begin
        s_axil_rresp <= (wait_abort | response_error) ? RESP_SLVERR : RESP_OKAY;
        s_axil_rdata <= wait_abort ? '0 : response_rdata;
      end
    end
  end

endmodule
