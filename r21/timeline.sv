`timescale 1ns/1ps

module wce_timeline (
  input  logic clk,
  input  logic rst_n,
  input  logic loading,
  input  logic computing,
  input  logic drain_busy,
  input  logic rescale_valid,
  input  logic output_valid,
  input  logic pass_start,
  input  logic tile_taken,
  input  logic pass_end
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

  // activity of every cycle, with marks on the first tile beat and on the final result beat of
  // each pass
  logic   pass_opened = 1'b0;
  byte    activity [$];
  bit     first_beat [$];
  longint pass_ends [$];

  assign draining = drain_busy | rescale_valid | output_valid;

  // every core cycle out of reset
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles <= cycles + 1;
      by_activity[{draining, computing, loading}] <= by_activity[{draining, computing, loading}] + 1;
      drain_busy_cycles <= drain_busy_cycles + longint'(drain_busy);
      rescale_cycles <= rescale_cycles + longint'(rescale_valid);
      output_cycles <= output_cycles + longint'(output_valid);
      activity.push_back(byte'({draining, computing, loading}));
      first_beat.push_back(pass_opened & tile_taken);
      if (pass_end) pass_ends.push_back(cycles);
      if (pass_start) pass_opened <= 1'b1;
      else if (tile_taken) pass_opened <= 1'b0;
    end
  end

  // The steady passes are the cycles after the first pass's final result beat up to the final
  // result beat of the second-to-last pass, so that each pass in them follows a pass and is
  // followed by one. An idle cycle there lies either within a pass or in the gap of computing and
  // draining at a pass switch, which holds the next pass's first tile beat or, at the end, the
  // last pass's final result beat.
  function automatic void report_steady();
    longint first;
    longint last;
    longint steady_by_activity [8] = '{default: 0};
    longint at_switch = 0;
    longint in_passes = 0;
    longint gap_idle = 0;
    bit     gap_switch = 0;
    if (pass_ends.size() < 3) begin
      $display("timeline: steady: %0d passes, fewer than three", pass_ends.size());
      return;
    end
    first = pass_ends[0] + 1;
    last = pass_ends[pass_ends.size() - 2];
    for (longint c = first; c <= last; c++) begin
      steady_by_activity[activity[c]]++;
      if (activity[c] < 2) begin
        gap_idle += longint'(activity[c] == 0);
        gap_switch |= first_beat[c];
      end else begin
        if (gap_switch) at_switch += gap_idle;
        else in_passes += gap_idle;
        gap_idle = 0;
        gap_switch = 0;
      end
    end
    at_switch += gap_idle;
    $display("timeline: steady: %0d core cycles, %0d of %0d passes", last - first + 1, pass_ends.size() - 2,
             pass_ends.size());
    for (int k = 0; k < 8; k++)
      $display("timeline: steady: %s %0d (%0.1f %%)", ACTIVITY[k], steady_by_activity[k],
               100.0 * steady_by_activity[k] / (last - first + 1));
    $display("timeline: steady: idle at pass switches %0d, within passes %0d", at_switch, in_passes);
  endfunction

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
    report_steady();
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
  .output_valid  (u_out_xform.issue_valid | (|u_out_xform.stage_valid)),
  .pass_start    (u_ctrl.pass_start),
  .tile_taken    (tile_valid & tile_ready),
  .pass_end      (u_ctrl.pass_active & u_ctrl.final_tile & res_valid & res_ready & res_last)
);
