`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD = 40.0;
  localparam int MAX_BITS = 4096;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire tile_ready, load_ready, res_valid, res_last, reg_ack;
  wire [63:0] res_data;
  wire [31:0] reg_rdata;

  wce dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_valid(1'b0),
    .tile_last(1'b0),
    .tile_data('0),
    .tile_ready(tile_ready),
    .load_valid(1'b0),
    .load_last(1'b0),
    .load_data('0),
    .load_ready(load_ready),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // both chains domains shift on the same edge
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int walk_cycles;
  int total_cycles;
  logic [MAX_BITS-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value) || value <= 0) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) value = 0;
      inverted[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end

    // walking one, then a pseudo-random stream longer than the longest chain
    walk_cycles = longest + 2;
    total_cycles = walk_cycles + 2 * longest + 37;
    if (total_cycles > MAX_BITS) begin
      $display("FAIL: chains longer than %0d bits", MAX_BITS / 3);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        if (cycle < walk_cycles) begin
          pattern[chain][cycle] = (cycle == chain + 1);
        end else begin
          state = lfsr_next(state);
          pattern[chain][cycle] = state[0];
        end
      end
    end

    // shift, with the input set up on the falling edge and the output read before the rising edge
    for (int cycle = 0; cycle < total_cycles + longest; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain];
        if (sent >= 0 && sent < total_cycles) begin
          if ($isunknown(scan_out[chain])) begin
            if (unknowns[chain] < 3)
              $display("chain %0d: unknown at scan_out after %0d shifts", chain, cycle);
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][sent] ^ inverted[chain][0])) begin
            if (errors[chain] < 3)
              $display("chain %0d: bit %0d came out as %b, sent %b", chain, sent, scan_out[chain],
                       pattern[chain][sent]);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < total_cycles ? pattern[chain][cycle] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  bits %5d  wrong %5d  unknown %5d  %s", chain, length[chain],
               total_cycles, errors[chain], unknowns[chain],
               errors[chain] == 0 && unknowns[chain] == 0 ? "PASS" : "FAIL");
      if (errors[chain] != 0 || unknowns[chain] != 0) failed++;
    end
    $display("%s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
