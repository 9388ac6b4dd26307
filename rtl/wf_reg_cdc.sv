// Four-phase request and acknowledge crossing between the register bus and the register file.
// The access is held in s_axil_aclk registers without reset while the request is high, and the core answers with
// one strobe per rising request, keeping its response in clk registers while the acknowledge is high. A new request
// is raised only after the acknowledge of the last one has been seen low, so no access is repeated or answered twice
// after either reset.
module wf_reg_cdc (
  input  logic        s_axil_aclk,
  input  logic        rst_axil_n,
  input  logic        load_address,
  input  logic        load_data,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  input  logic        request_set,
  input  logic        request_clear,
  output logic        crossing_idle,
  output logic        crossing_done,
  output logic [31:0] response_rdata,
  output logic        response_error,

  input  logic        clk,
  input  logic        rst_core_n,
  output logic        reg_strobe,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        held_write;
  logic [11:2] held_address;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;
  logic [31:0] held_rdata;
  logic        held_error;

  // Held access. These have no reset, so a write cut by s_axil_aresetn is still seen whole by the core.
  always_ff @(posedge s_axil_aclk) begin
    if (load_address) begin
      held_write   <= access_write;
      held_address <= access_address;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (load_data) begin
      held_wdata <= access_wdata;
      held_wstrb <= access_wstrb;
    end
  end

  // Request level. A core reset clears it through the slave's request_clear, at an s_axil_aclk edge, within three
  // cycles of rst_n falling and so before the core leaves reset.
  always_ff @(posedge s_axil_aclk or negedge rst_axil_n) begin
    if (!rst_axil_n) begin
      request <= 1'b0;
    end else if (request_set) begin
      request <= 1'b1;
    end else if (request_clear) begin
      request <= 1'b0;
    end
  end

  // The acknowledge synchronizer resets to 1, so after s_axil_aresetn the slave waits until the real acknowledge
  // level has reached it before it raises a new request.
  wf_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (s_axil_aclk),
    .rst_n (rst_axil_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign crossing_idle  = ~request & ~acknowledge_seen;
  assign crossing_done  = request & acknowledge_seen;
  assign response_rdata = held_rdata;
  assign response_error = held_error;

  // core side
  wf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_strobe  <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_strobe  <= request_seen & ~acknowledge & ~reg_strobe;
      acknowledge <= reg_strobe | (acknowledge & request_seen);
    end
  end

  // Response. No reset, so a core reset never turns an answer already given into a different one.
  always_ff @(posedge clk) begin
    if (reg_strobe) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

  assign reg_write = held_write;
  assign reg_addr  = held_address;
  assign reg_wdata = held_wdata;
  assign reg_wstrb = held_wstrb;

endmodule
