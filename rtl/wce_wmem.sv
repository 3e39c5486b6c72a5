module wce_wmem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         wt_rd_en,
  input  logic [1:0]   wt_rd_group,
  input  logic [7:0]   wt_rd_addr,
  output logic [95:0]  wt_rd_data_g0,
  output logic [95:0]  wt_rd_data_g1,
  output logic [95:0]  wt_rd_data_g2,

  input  logic [5:0]   wm_wr_valid,
  input  logic [47:0]  wm_wr_addr,
  input  logic [287:0] wm_wr_data,
  output logic [5:0]   wm_wr_done
);

  logic [2:0]  group_read;
  logic [2:0]  group_captured;
  logic [2:0]  capture_clk;
  logic [5:0]  sram_read;
  logic [5:0]  sram_enable;
  logic [7:0]  sram_addr [6];
  logic [47:0] sram_rdata [6];

  // a read has priority, a write waits for a cycle without one
  for (genvar g = 0; g < 3; g++) begin : g_group
    assign group_read[g] = wt_rd_en && (wt_rd_group == 2'(g));
  end

  for (genvar j = 0; j < 6; j++) begin : g_port
    assign sram_read[j] = group_read[j / 2];
    assign sram_enable[j] = sram_read[j] | wm_wr_valid[j];
    assign sram_addr[j] = sram_read[j] ? wt_rd_addr : wm_wr_addr[8*j +: 8];
    assign wm_wr_done[j] = wm_wr_valid[j] & ~sram_read[j];
  end

  // macros
  wce_sram_256x48 u_wmem_g0_a (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (~sram_read[0]),
    .addr   (sram_addr[0]),
    .wdata  (wm_wr_data[47:0]),
    .rdata  (sram_rdata[0])
  );

  wce_sram_256x48 u_wmem_g0_b (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (~sram_read[1]),
    .addr   (sram_addr[1]),
    .wdata  (wm_wr_data[95:48]),
    .rdata  (sram_rdata[1])
  );

  wce_sram_256x48 u_wmem_g1_a (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (~sram_read[2]),
    .addr   (sram_addr[2]),
    .wdata  (wm_wr_data[143:96]),
    .rdata  (sram_rdata[2])
  );

  wce_sram_256x48 u_wmem_g1_b (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (~sram_read[3]),
    .addr   (sram_addr[3]),
    .wdata  (wm_wr_data[191:144]),
    .rdata  (sram_rdata[3])
  );

  wce_sram_256x48 u_wmem_g2_a (
    .clk    (clk),
    .enable (sram_enable[4]),
    .write  (~sram_read[4]),
    .addr   (sram_addr[4]),
    .wdata  (wm_wr_data[239:192]),
    .rdata  (sram_rdata[4])
  );

  wce_sram_256x48 u_wmem_g2_b (
    .clk    (clk),
    .enable (sram_enable[5]),
    .write  (~sram_read[5]),
    .addr   (sram_addr[5]),
    .wdata  (wm_wr_data[287:240]),
    .rdata  (sram_rdata[5])
  );

  // capture registers
  // the macro outputs settle late in the cycle, so they go straight into
  // flip-flops, and the load enable is a clock gate instead of a mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_captured <= '0;
    end else begin
      group_captured <= group_read;
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_capture_gate
    wce_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_captured[g]),
      .test_en   (test_en),
      .gated_clk (capture_clk[g])
    );
  end

  always_ff @(posedge capture_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      wt_rd_data_g0 <= '0;
    end else begin
      wt_rd_data_g0 <= {sram_rdata[1], sram_rdata[0]};
    end
  end

  always_ff @(posedge capture_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      wt_rd_data_g1 <= '0;
    end else begin
      wt_rd_data_g1 <= {sram_rdata[3], sram_rdata[2]};
    end
  end

  always_ff @(posedge capture_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      wt_rd_data_g2 <= '0;
    end else begin
      wt_rd_data_g2 <= {sram_rdata[5], sram_rdata[4]};
    end
  end

endmodule
