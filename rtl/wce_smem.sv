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
  logic        write_take;
  logic        pin_enable;
  logic        pin_read;
  logic        pin_write;
  logic [7:0]  pin_addr;
  logic [63:0] pin_wdata;
  logic [63:0] sram_rdata;

  // pin registers
  // every input reaches the macro straight from a flip-flop. A read has
  // priority, and a write waits for a cycle without one. The write word is
  // registered here, so the load buffer is free at once and a scale burst
  // keeps one word a cycle
  assign write_take = sm_wr_valid & ~sm_rd_en;
  assign sm_wr_done = write_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_read <= 1'b0;
      pin_write <= 1'b0;
    end else begin
      pin_enable <= sm_rd_en | write_take;
      pin_read <= sm_rd_en;
      pin_write <= write_take;
    end
  end

  // address and data have no reset, so a reset that lands inside the macro's
  // hold window after a write edge cannot move or change that write
  always_ff @(posedge clk) begin
    pin_addr <= sm_rd_en ? sm_rd_addr : sm_wr_addr;
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      pin_wdata <= sm_wr_data;
    end
  end

  wce_sram_256x64 u_smem (
    .clk          (clk),
    .enable       (pin_enable),
    .write_enable (pin_write),
    .read_enable  (pin_read),
    .addr         (pin_addr),
    .wdata        (pin_wdata),
    .rdata        (sram_rdata)
  );

  // capture register, loaded straight from the macro through a clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_captured <= 1'b0;
    end else begin
      read_captured <= pin_read;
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
