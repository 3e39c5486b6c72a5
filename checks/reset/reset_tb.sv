`timescale 1ns / 1ps

module reset_tb;
  localparam real CORE_PERIOD = 6.734;
  localparam real CFG_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic tile_valid = 1'b0;
  logic tile_last = 1'b0;
  logic [95:0] tile_data = '0;
  logic load_valid = 1'b0;
  logic load_last = 1'b0;
  logic [63:0] load_data = '0;
  logic res_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire tile_ready, load_ready, res_valid, res_last, reg_ack;
  wire [63:0] res_data;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  wce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .tile_valid(tile_valid),
    .tile_last(tile_last),
    .tile_data(tile_data),
    .tile_ready(tile_ready),
    .load_valid(load_valid),
    .load_last(load_last),
    .load_data(load_data),
    .load_ready(load_ready),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // the register clock starts off the core clock's phase, as the two are asynchronous
  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  int core_cycles = 2000;
  int skip_core = 0;
  int skip_cfg = 0;
  bit released = 1'b0;
  int core_edges = 0;
  int cfg_edges = 0;
  int unknown_core [4];
  int unknown_cfg = 0;
  int samples = 0;

  always @(posedge core_clk) if (!core_rst_n) core_edges++;
  always @(posedge cfg_clk) if (!cfg_rst_n) cfg_edges++;

  // idle sources, with random data while valid is low
  always @(negedge core_clk) begin
    tile_last <= $urandom;
    load_last <= $urandom;
    tile_data <= {$urandom, $urandom, $urandom};
    load_data <= {$urandom, $urandom};
    res_ready <= $urandom;
  end
  always @(negedge cfg_clk) begin
    reg_write <= $urandom;
    reg_addr <= $urandom;
    reg_wdata <= $urandom;
  end

  // outputs sampled in the middle of each cycle of their own clock
  always @(negedge core_clk) begin
    if (released) begin
      logic [3:0] outputs;
      outputs = {tile_ready, load_ready, res_valid, res_last};
      samples++;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if ($isunknown(outputs[bit_index])) begin
          if (unknown_core[bit_index] == 0)
            $display("%t: %s is %b after the release", $realtime,
                     bit_index == 3 ? "tile_ready" : bit_index == 2 ? "load_ready" :
                     bit_index == 1 ? "res_valid" : "res_last", outputs[bit_index]);
          unknown_core[bit_index]++;
        end
      end
    end
  end
  always @(negedge cfg_clk) begin
    if (released && $isunknown(reg_ack)) begin
      if (unknown_cfg == 0) $display("%t: reg_ack is %b after the release", $realtime, reg_ack);
      unknown_cfg++;
    end
  end

  initial begin
    int failed;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("skip_core_reset=%d", skip_core));
    void'($value$plusargs("skip_cfg_reset=%d", skip_cfg));

    // both resets asserted together for four cycles of each clock, 80 ns, unless one is left out
    #1;
    core_rst_n = skip_core ? 1'b1 : 1'b0;
    cfg_rst_n = skip_cfg ? 1'b1 : 1'b0;
    fork
      #(RESET_CYCLES * CFG_PERIOD);
      #(RESET_CYCLES * CORE_PERIOD);
    join
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("%t: resets released after %0d core_clk and %0d cfg_clk edges", $realtime, core_edges,
             cfg_edges);
    released = 1'b1;

    repeat (core_cycles) @(posedge core_clk);

    failed = 0;
    foreach (unknown_core[bit_index]) failed += unknown_core[bit_index];
    failed += unknown_cfg;
    $display("tile_ready  unknown in %0d of %0d core_clk cycles", unknown_core[3], samples);
    $display("load_ready  unknown in %0d of %0d core_clk cycles", unknown_core[2], samples);
    $display("res_valid   unknown in %0d of %0d core_clk cycles", unknown_core[1], samples);
    $display("res_last    unknown in %0d of %0d core_clk cycles", unknown_core[0], samples);
    $display("reg_ack     unknown in %0d cfg_clk cycles", unknown_cfg);
    if (failed != 0) $error("control outputs unknown after the reset");
    $display("%s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
