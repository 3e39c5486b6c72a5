`timescale 1ns/1ps

module wce_timeline (
  input  logic clk,
  input  logic rst_n,
  input  logic loading,
  input  logic computing,
  input  logic drain_busy,
  input  logic rescale_valid,
  input  logic output_valid
);

  localparam string ACTIVITY [8] = '{
    "idle", "loading", "computing", "loading, computing",
    "draining", "loading, draining", "computing, draining", "loading, computing, draining"
  };

  logic   draining;
  longint cycles = 0;
  longint by_activity [8] = '{default: 0};
  longint drain_busy_cycles = 0;
  longint rescale_cycles = 0;
  longint output_cycles = 0;

  assign draining = drain_busy | rescale_valid | output_valid;

  // every core cycle out of reset
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles <= cycles + 1;
      by_activity[{draining, computing, loading}] <= by_activity[{draining, computing, loading}] + 1;
      drain_busy_cycles <= drain_busy_cycles + longint'(drain_busy);
      rescale_cycles <= rescale_cycles + longint'(rescale_valid);
      output_cycles <= output_cycles + longint'(output_valid);
    end
  end

  final begin
    longint loading_cycles;
    longint computing_cycles;
    longint draining_cycles;
    loading_cycles = 0;
    computing_cycles = 0;
    draining_cycles = 0;
    for (int k = 0; k < 8; k++) begin
      if (k[0]) loading_cycles += by_activity[k];
      if (k[1]) computing_cycles += by_activity[k];
      if (k[2]) draining_cycles += by_activity[k];
    end
    $display("timeline: %0d core cycles out of reset", cycles);
    $display("timeline: loading %0d, computing %0d, draining %0d", loading_cycles, computing_cycles, draining_cycles);
    $display("timeline: drain busy %0d, rescale valid %0d, output transform valid %0d",
             drain_busy_cycles, rescale_cycles, output_cycles);
    for (int k = 0; k < 8; k++) begin
      $display("timeline: %s %0d (%0.1f %%)", ACTIVITY[k], by_activity[k], 100.0 * by_activity[k] / (cycles > 0 ? cycles : 1));
    end
  end

endmodule

bind wce wce_timeline u_timeline (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .loading       (load_valid & load_ready),
  .computing     (u_mac_array.stage_valid[1] | u_mac_array.stage_valid[2] | u_mac_array.stage_valid[3] |
                  u_mac_array.stage_valid[4]),
  .drain_busy    (u_rescale.drain_busy),
  .rescale_valid (u_rescale.pair_valid | (|u_rescale.stage_valid) | u_rescale.scaled_valid),
  .output_valid  (u_out_xform.issue_valid | (|u_out_xform.stage_valid))
);
