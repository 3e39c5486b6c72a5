module wce_tile_in #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        pass_start,
  input  logic        pass_active,
  input  logic [7:0]  cfg_cin,
  input  logic [4:0]  cfg_cout,
  input  logic [19:0] cfg_tiles,

  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [95:0] tile_data,
  input  logic        tile_last,
  output logic        frame_error,

  input  logic        drain_grant,

  output logic        beat_valid,
  output logic [1:0]  beat_index,
  output logic [95:0] beat_data,

  output logic        step_valid,
  output logic        step_first,
  output logic        step_last,
  output logic [6:0]  step_kernel,
  output logic [4:0]  step_channel
);

  localparam int STEP_CYCLES = 36 / LANES;
  localparam int CHANNEL_SPACING = 18;
  localparam logic [3:0] GRANT_SPACING = 4'd13;

  // port register

  logic        port_clk;
  logic        valid_q;
  logic        ready_q;
  logic        last_q;
  logic [95:0] data_q;
  logic        taken;

  wce_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (tile_ready),
    .test_en   (test_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_q <= tile_data;
    last_q <= tile_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= tile_valid;
      ready_q <= tile_ready;
    end
  end

  assign taken = valid_q & ready_q;

  // position in the pass

  logic [1:0]  beat_q;
  logic [7:0]  ci_q;
  logic [4:0]  co_q;
  logic [19:0] tile_q;
  logic [6:0]  kernel_q;
  logic        done_q;

  logic ci_end;
  logic co_end;
  logic tile_end;
  logic channel_first_here;
  logic channel_last_here;
  logic channel_last_next;
  logic pass_last_here;
  logic pass_last_next;

  assign ci_end = ci_q == cfg_cin - 8'd1;
  assign co_end = co_q == cfg_cout - 5'd1;
  assign tile_end = tile_q == cfg_tiles - 20'd1;
  assign channel_first_here = (beat_q == 2'd0) && (ci_q == 8'd0);
  assign channel_last_here = (beat_q == 2'd2) && ci_end;
  assign channel_last_next = (beat_q == 2'd1) && ci_end;
  assign pass_last_here = channel_last_here && co_end && tile_end;
  assign pass_last_next = channel_last_next && co_end && tile_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= 2'd0;
      ci_q <= 8'd0;
      co_q <= 5'd0;
      tile_q <= 20'd0;
      kernel_q <= 7'd0;
      done_q <= 1'b0;
    end else if (pass_start) begin
      beat_q <= 2'd0;
      ci_q <= 8'd0;
      co_q <= 5'd0;
      tile_q <= 20'd0;
      kernel_q <= 7'd0;
      done_q <= 1'b0;
    end else if (taken) begin
      if (beat_q != 2'd2) begin
        beat_q <= beat_q + 2'd1;
      end else begin
        beat_q <= 2'd0;
        if (!ci_end) begin
          ci_q <= ci_q + 8'd1;
          kernel_q <= kernel_q + 7'd1;
        end else begin
          ci_q <= 8'd0;
          if (!co_end) begin
            co_q <= co_q + 5'd1;
            kernel_q <= kernel_q + 7'd1;
          end else begin
            co_q <= 5'd0;
            kernel_q <= 7'd0;
            tile_q <= tile_q + 20'd1;
            done_q <= tile_end;
          end
        end
      end
    end
  end

  // framing check

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= taken & (last_q != channel_last_here);
    end
  end

  // channel spacing and grant bookkeeping

  logic [10:0] channel_span;
  logic [4:0]  channel_gap_q;
  logic [4:0]  since_last_q;
  logic [4:0]  since_last_now;
  logic [3:0]  since_grant_q;
  logic [3:0]  since_grant_now;
  logic [1:0]  ungranted_q;
  logic [1:0]  ungranted_now;
  logic        channel_started;

  assign channel_span = 11'(STEP_CYCLES) * {3'd0, cfg_cin};
  assign channel_started = taken & channel_first_here;
  assign since_last_now = (taken & channel_last_here) ? 5'd0 : since_last_q;
  assign since_grant_now = drain_grant ? 4'd0 : since_grant_q;

  always_comb begin
    ungranted_now = ungranted_q;
    if (channel_started && !drain_grant) begin
      ungranted_now = ungranted_q + 2'd1;
    end else if (!channel_started && drain_grant) begin
      ungranted_now = ungranted_q - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_gap_q <= 5'd0;
      since_last_q <= 5'd31;
      since_grant_q <= 4'd15;
      ungranted_q <= 2'd0;
    end else begin
      if (channel_span >= 11'(CHANNEL_SPACING - 2 + STEP_CYCLES)) begin
        channel_gap_q <= 5'd0;
      end else begin
        channel_gap_q <= 5'(11'(CHANNEL_SPACING - 2 + STEP_CYCLES) - channel_span);
      end
      if (pass_start) begin
        since_last_q <= 5'd31;
      end else if (since_last_now != 5'd31) begin
        since_last_q <= since_last_now + 5'd1;
      end else begin
        since_last_q <= since_last_now;
      end
      if (since_grant_now != 4'd15) begin
        since_grant_q <= since_grant_now + 4'd1;
      end else begin
        since_grant_q <= since_grant_now;
      end
      ungranted_q <= ungranted_now;
    end
  end

  // tile_ready governs the beat two edges ahead, the next beat of the pass or the one after it
  // The first beat of an output channel waits for the channel spacing, and until the bank ahead of
  // the previous channel was granted GRANT_SPACING cycles back, so that the previous channel's sums
  // have left the accumulators before the first step of the new channel reaches them.

  logic first_a;
  logic first_b;
  logic step_first_b;
  logic end_a;
  logic end_b;
  logic spacing_a_ok;
  logic spacing_b_ok;
  logic grant_ok;
  logic beat_a_ok;
  logic beat_b_ok;
  logic ready_next;

  assign first_a = taken ? channel_last_here : channel_first_here;
  assign first_b = taken ? channel_last_next : channel_last_here;
  assign step_first_b = taken ? (beat_q == 2'd1) : (beat_q == 2'd2);
  assign end_a = done_q | (taken & pass_last_here);
  assign end_b = done_q | pass_last_here | (taken & pass_last_next);
  assign spacing_a_ok = {1'b0, since_last_now} + 6'd2 >= {1'b0, channel_gap_q};
  assign spacing_b_ok = channel_gap_q <= 5'd1;
  assign grant_ok = (ungranted_now == 2'd0) || ((ungranted_now == 2'd1) && (since_grant_now >= GRANT_SPACING - 4'd2));
  assign beat_a_ok = !end_a && (!first_a || (spacing_a_ok && grant_ok));
  assign beat_b_ok = !end_b && (!first_b || (spacing_b_ok && grant_ok)) && (!step_first_b || STEP_CYCLES <= 3);
  assign ready_next = pass_active && !pass_start && beat_a_ok && (!tile_ready || beat_b_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= ready_next;
    end
  end

  // beat and step to the datapath

  assign beat_valid = taken;
  assign beat_index = beat_q;
  assign beat_data = data_q;
  assign step_valid = taken & (beat_q == 2'd2);
  assign step_first = ci_q == 8'd0;
  assign step_last = ci_end;
  assign step_kernel = kernel_q;
  assign step_channel = co_q;

endmodule
