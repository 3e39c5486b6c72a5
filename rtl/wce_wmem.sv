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
  logic [5:0]  read_next;
  logic [5:0]  write_take;
  logic [5:0]  pin_enable;
  logic [5:0]  pin_read;
  logic [5:0]  pin_write;
  logic [7:0]  pin_addr [6];
  logic [47:0] sram_rdata [6];

  // pin registers
  // every address and strobe reaches its macro straight from a flip-flop, so the
  // read and write selection stays off the SRAM's input timing. A read has
  // priority, and a write waits for a cycle without one
  for (genvar j = 0; j < 6; j++) begin : g_port
    assign read_next[j] = wt_rd_en && (wt_rd_group == 2'(j / 2));
    assign write_take[j] = wm_wr_valid[j] & ~read_next[j] & ~pin_write[j];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_enable[j] <= 1'b0;
        pin_read[j] <= 1'b0;
        pin_write[j] <= 1'b0;
      end else begin
        pin_enable[j] <= read_next[j] | write_take[j];
        pin_read[j] <= read_next[j];
        pin_write[j] <= write_take[j];
      end
    end

    // the address has no reset, so a reset that lands inside the macro's hold
    // window after a write edge cannot move that write to another word
    always_ff @(posedge clk) begin
      pin_addr[j] <= read_next[j] ? wt_rd_addr : wm_wr_addr[8*j +: 8];
    end
  end

  // a write buffer is freed in the cycle in which the macro takes its word,
  // since its data drives the macro's inputs until that edge
  assign wm_wr_done = pin_write;

  for (genvar g = 0; g < 3; g++) begin : g_group
    assign group_read[g] = pin_read[2 * g];
  end

  // macros
  wce_sram_256x48 u_wmem_g0_a (
    .clk          (clk),
    .enable       (pin_enable[0]),
    .write_enable (pin_write[0]),
    .read_enable  (pin_read[0]),
    .addr         (pin_addr[0]),
    .wdata        (wm_wr_data[47:0]),
    .rdata        (sram_rdata[0])
  );

  wce_sram_256x48 u_wmem_g0_b (
    .clk          (clk),
    .enable       (pin_enable[1]),
    .write_enable (pin_write[1]),
    .read_enable  (pin_read[1]),
    .addr         (pin_addr[1]),
    .wdata        (wm_wr_data[95:48]),
    .rdata        (sram_rdata[1])
  );

  wce_sram_256x48 u_wmem_g1_a (
    .clk          (clk),
    .enable       (pin_enable[2]),
    .write_enable (pin_write[2]),
    .read_enable  (pin_read[2]),
    .addr         (pin_addr[2]),
    .wdata        (wm_wr_data[143:96]),
    .rdata        (sram_rdata[2])
  );

  wce_sram_256x48 u_wmem_g1_b (
    .clk          (clk),
    .enable       (pin_enable[3]),
    .write_enable (pin_write[3]),
    .read_enable  (pin_read[3]),
    .addr         (pin_addr[3]),
    .wdata        (wm_wr_data[191:144]),
    .rdata        (sram_rdata[3])
  );

  wce_sram_256x48 u_wmem_g2_a (
    .clk          (clk),
    .enable       (pin_enable[4]),
    .write_enable (pin_write[4]),
    .read_enable  (pin_read[4]),
    .addr         (pin_addr[4]),
    .wdata        (wm_wr_data[239:192]),
    .rdata        (sram_rdata[4])
  );

  wce_sram_256x48 u_wmem_g2_b (
    .clk          (clk),
    .enable       (pin_enable[5]),
    .write_enable (pin_write[5]),
    .read_enable  (pin_read[5]),
    .addr         (pin_addr[5]),
    .wdata        (wm_wr_data[287:240]),
    .rdata        (sram_rdata[5])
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
