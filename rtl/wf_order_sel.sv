// Regression order: the number of power thresholds that R0 >> 4 reaches
module wf_order_sel #(
  parameter int NUM_BASIS = 3
) (
  input  logic [35:0]                  r0,
  input  logic [32*(NUM_BASIS-1)-1:0]  cfg_threshold,
  output logic [1:0]                   order
);

  logic [31:0] power;

  assign power = r0[35:4];

  always_comb begin
    order = 2'd0;
    for (int k = 1; k < NUM_BASIS; k++) begin
      if (power >= cfg_threshold[32*(k-1) +: 32]) begin
        order = order + 2'd1;
      end
    end
  end

endmodule
