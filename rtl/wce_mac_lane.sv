module wce_mac_lane #(
  parameter int GROUPS = 3
) (
  input  logic              clk,
  input  logic [GROUPS-1:0] acc_clk,

  input  logic [7:0]        v_operand,
  input  logic [7:0]        w_operand,

  input  logic [1:0]        acc_group,
  input  logic              acc_clear,
  input  logic              product_zero,

  output logic [23:0]       sum
);

  // product register

  logic signed [15:0] product_q;

  always_ff @(posedge clk) begin
    product_q <= signed'(v_operand) * signed'(w_operand);
  end

  // accumulate

  logic [23:0] acc_value [GROUPS];
  logic [23:0] acc_operand;
  logic [23:0] product_operand;

  always_comb begin
    acc_operand = 24'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (!acc_clear && (acc_group == 2'(g))) begin
        acc_operand = acc_value[g];
      end
    end
  end

  assign product_operand = product_zero ? 24'd0 : 24'(product_q);
  assign sum = acc_operand + product_operand;

  for (genvar g = 0; g < GROUPS; g++) begin : g_acc
    logic [23:0] acc_q;

    always_ff @(posedge acc_clk[g]) begin
      acc_q <= sum;
    end

    assign acc_value[g] = acc_q;
  end

endmodule
