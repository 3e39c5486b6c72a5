module wce_mac_array #(
  parameter int LANES = 12,
  localparam int GROUPS = 36 / LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  input  logic                  cfg_half,

  input  logic                  step_valid,
  input  logic                  step_first,
  input  logic                  step_last,
  input  logic [6:0]            step_kernel,

  input  logic [LANES*8-1:0]    v_data,

  output logic                  wt_rd_en,
  output logic [1:0]            wt_rd_group,
  output logic [7:0]            wt_rd_addr,
  input  logic [95:0]           wt_rd_data_g0,
  input  logic [95:0]           wt_rd_data_g1,
  input  logic [95:0]           wt_rd_data_g2,

  input  logic [GROUPS-1:0]     bank_free,
  output logic [GROUPS-1:0]     bank_load,
  output logic [LANES*24-1:0]   bank_data
);

  // step sequencer, one group a cycle

  logic       read_valid;
  logic [1:0] read_group;
  logic       read_first;
  logic       read_last;
  logic [7:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_group <= 2'd0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_addr <= 8'd0;
    end else if (step_valid) begin
      read_valid <= 1'b1;
      read_group <= 2'd0;
      read_first <= step_first;
      read_last <= step_last;
      read_addr <= {cfg_half, step_kernel};
    end else if (read_valid && (read_group != 2'(GROUPS - 1))) begin
      read_group <= read_group + 2'd1;
    end else begin
      read_valid <= 1'b0;
    end
  end

  // read request for the next edge
  // the weight memory registers it at the SRAM pins, so the macro sees it
  // one edge after the group enters the sequencer
  always_comb begin
    wt_rd_en = 1'b0;
    wt_rd_group = read_group + 2'd1;
    wt_rd_addr = read_addr;
    if (step_valid) begin
      wt_rd_en = 1'b1;
      wt_rd_group = 2'd0;
      wt_rd_addr = {cfg_half, step_kernel};
    end else if (read_valid && (read_group != 2'(GROUPS - 1))) begin
      wt_rd_en = read_group != 2'd2;
    end
  end

  // group pipeline behind the read request

  logic       stage_valid [1:4];
  logic [1:0] stage_group [1:4];
  logic       stage_first [1:4];
  logic       stage_last [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        stage_valid[s] <= 1'b0;
        stage_group[s] <= 2'd0;
        stage_first[s] <= 1'b0;
        stage_last[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= read_valid;
      stage_group[1] <= read_group;
      stage_first[1] <= read_first;
      stage_last[1] <= read_last;
      for (int s = 2; s <= 4; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_group[s] <= stage_group[s-1];
        stage_first[s] <= stage_first[s-1];
        stage_last[s] <= stage_last[s-1];
      end
    end
  end

  // second weight register, at the array

  logic [287:0] weight_words;
  logic [7:0]   weight_q [LANES];

  assign weight_words = {wt_rd_data_g2, wt_rd_data_g1, wt_rd_data_g0};

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (stage_group[2] == 2'(g)) begin
          weight_q[l] <= weight_words[8*(g*LANES + l) +: 8];
        end
      end
    end
  end

  // accumulate, or move held sums to the drain bank
  // The last step of a channel loads a free bank group straight from the adders. Sums whose bank
  // group is still busy stay in the accumulators and cross later through the adders with a zero
  // product, in a cycle without a step.

  logic              op_valid;
  logic [1:0]        op_group;
  logic [GROUPS-1:0] pending_q;
  logic              move_valid;
  logic [1:0]        move_group;
  logic [1:0]        acc_group;
  logic              acc_clear;
  logic [GROUPS-1:0] acc_enable;
  logic [GROUPS-1:0] acc_clk;

  assign op_valid = stage_valid[4];
  assign op_group = stage_group[4];

  always_comb begin
    move_valid = 1'b0;
    move_group = 2'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (!op_valid && pending_q[g] && bank_free[g]) begin
        move_valid = 1'b1;
        move_group = 2'(g);
      end
    end
  end

  assign acc_group = op_valid ? op_group : move_group;
  assign acc_clear = op_valid & stage_first[4];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      acc_enable[g] = op_valid && (op_group == 2'(g));
      bank_load[g] = (acc_enable[g] && stage_last[4] && bank_free[g]) || (move_valid && (move_group == 2'(g)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (acc_enable[g] && stage_last[4] && !bank_free[g]) begin
          pending_q[g] <= 1'b1;
        end else if (move_valid && (move_group == 2'(g))) begin
          pending_q[g] <= 1'b0;
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_acc_gate
    wce_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (acc_enable[g]),
      .test_en   (test_en),
      .gated_clk (acc_clk[g])
    );
  end

  // lanes

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wce_mac_lane #(
      .GROUPS (GROUPS)
    ) u_lane (
      .clk          (clk),
      .acc_clk      (acc_clk),
      .v_operand    (v_data[8*l +: 8]),
      .w_operand    (weight_q[l]),
      .acc_group    (acc_group),
      .acc_clear    (acc_clear),
      .product_zero (!op_valid),
      .sum          (bank_data[24*l +: 24])
    );
  end

endmodule
