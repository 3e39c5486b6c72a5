module wce_smem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        sm_rd_en,
  input  logic [7:0]  sm_rd_addr,
  output logic [63:0] sm_rd_data,

  input  logic        sm_wr_valid,
  input  logic [7:0]  sm_wr_addr,
  input  logic [63:0] sm_wr_data,
  output logic        sm_wr_done
);

  logic        read_captured;
  logic        capture_clk;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;

  // a read has priority, a write waits for a cycle without one
  assign sram_addr = sm_rd_en ? sm_rd_addr : sm_wr_addr;
  assign sm_wr_done = sm_wr_valid & ~sm_rd_en;

  wce_sram_256x64 u_smem (
    .clk    (clk),
    .enable (sm_rd_en | sm_wr_valid),
    .write  (~sm_rd_en),
    .addr   (sram_addr),
    .wdata  (sm_wr_data),
    .rdata  (sram_rdata)
  );

  // capture register, loaded straight from the macro through a clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_captured <= 1'b0;
    end else begin
      read_captured <= sm_rd_en;
    end
  end

  wce_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_captured),
    .test_en   (test_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_rd_data <= '0;
    end else begin
      sm_rd_data <= sram_rdata;
    end
  end

endmodule
