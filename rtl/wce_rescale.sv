module wce_rescale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [4:0]  cfg_scale_base,
  input  logic        cfg_kernel5,
  input  logic        drain_request,
  input  logic [4:0]  drain_channel,
  output logic        drain_grant,
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic [23:0] pair_bin0,
  input  logic [23:0] pair_bin1,
  output logic        sm_rd_en,
  output logic [7:0]  sm_rd_addr,
  input  logic [63:0] sm_rd_data,
  input  logic        res_valid,
  input  logic        res_ready,
  output logic        scaled_valid,
  output logic        scaled_first,
  output logic [15:0] scaled_bin0,
  output logic [15:0] scaled_bin1,
  output logic [15:0] channel_scale,
  output logic [23:0] channel_bias,
  output logic [4:0]  channel_shift
);

  localparam logic [7:0] ChannelWordBase = 8'd216;
  localparam logic [4:0] LastDrainStep = 5'd17;

  logic [2:0]  credit;
  logic [2:0]  grant_beats;
  logic        drain_busy;
  logic [4:0]  drain_step;
  logic        grant_next;
  logic [4:0]  slot_next;
  logic [4:0]  slot;
  logic [7:0]  read_addr;
  logic        read_bin;
  logic        read_channel;
  logic [2:0]  bin_tag;
  logic [2:0]  channel_tag;
  logic [31:0] scale_now;
  logic [31:0] scale_next;
  logic        channel_clk;

  logic signed [23:0] lane_bin [2];
  logic signed [31:0] product_low [2];
  logic signed [31:0] product_high [2];
  logic signed [39:0] product [2];
  logic [15:0]        lane_scaled [2];
  logic [1:0]         stage_valid;
  logic [1:0]         stage_first;

  // grant
  // a drain is granted only while the result FIFO can take its tile and every
  // tile granted before it, counted in beats. A read frees its beat one edge
  // late, so a release of back-pressure costs at most one cycle. A 5x5 tile
  // leaves in one beat and takes one credit
  assign grant_beats = cfg_kernel5 ? 3'd1 : 3'd2;
  assign grant_next = drain_request & (credit >= grant_beats) & (~drain_busy | drain_step == LastDrainStep);
  assign slot_next = cfg_scale_base + drain_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_grant <= 1'b0;
      credit <= 3'd4;
    end else begin
      drain_grant <= grant_next;
      credit <= credit - (grant_next ? grant_beats : 3'd0) + ((res_valid & res_ready) ? 3'd1 : 3'd0);
    end
  end

  // scale read schedule
  // bin words are read on even steps and the channel word last, so the next
  // drain can start its reads on the edge after
  assign read_bin = drain_busy & drain_step[0] & (drain_step < 5'd16);
  assign read_channel = drain_busy & (drain_step == 5'd16);

  // read request for the next edge, registered at the SRAM pins
  assign sm_rd_en = grant_next | read_bin | read_channel;

  always_comb begin
    sm_rd_addr = read_addr;
    if (grant_next) begin
      sm_rd_addr = {slot_next, 3'b000} + {3'b000, slot_next};
    end else if (read_bin) begin
      sm_rd_addr = read_addr + 8'd1;
    end else if (read_channel) begin
      sm_rd_addr = ChannelWordBase + {3'b000, slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_step <= '0;
      slot <= '0;
      read_addr <= '0;
      bin_tag <= '0;
      channel_tag <= '0;
    end else begin
      if (grant_next) begin
        drain_busy <= 1'b1;
        drain_step <= '0;
        slot <= slot_next;
      end else if (drain_busy) begin
        drain_busy <= drain_step != LastDrainStep;
        drain_step <= drain_step + 5'd1;
      end

      read_addr <= sm_rd_addr;

      bin_tag <= {bin_tag[1:0], grant_next | read_bin};
      channel_tag <= {channel_tag[1:0], read_channel};
    end
  end

  // scale capture
  // each bin word serves two pairs, so its upper half waits one cycle
  always_ff @(posedge clk) begin
    if (bin_tag[2]) begin
      scale_now <= sm_rd_data[31:0];
      scale_next <= sm_rd_data[63:32];
    end else begin
      scale_now <= scale_next;
    end
  end

  wce_clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (channel_tag[2]),
    .test_en   (test_en),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel_scale <= sm_rd_data[15:0];
    channel_bias <= sm_rd_data[39:16];
    channel_shift <= sm_rd_data[44:40];
  end

  // multiplier stage 1, partial products by scale byte
  assign lane_bin[0] = pair_bin0;
  assign lane_bin[1] = pair_bin1;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      product_low[lane] <= lane_bin[lane] * $signed({1'b0, scale_now[16*lane +: 8]});
      product_high[lane] <= lane_bin[lane] * $signed(scale_now[16*lane+8 +: 8]);
    end
  end

  // multiplier stage 2, with the rounding half of 2^14
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      product[lane] <= (40'(product_high[lane]) <<< 8) + 40'(product_low[lane]) + 40'sd8192;
    end
  end

  // shift and saturate to 16 bits
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (product[lane][39:29] == {11{product[lane][39]}}) begin
        lane_scaled[lane] = product[lane][29:14];
      end else if (product[lane][39]) begin
        lane_scaled[lane] = 16'h8000;
      end else begin
        lane_scaled[lane] = 16'h7fff;
      end
    end
  end

  always_ff @(posedge clk) begin
    scaled_bin0 <= lane_scaled[0];
    scaled_bin1 <= lane_scaled[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      scaled_valid <= 1'b0;
      scaled_first <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], pair_valid};
      stage_first <= {stage_first[0], pair_valid & pair_first};
      scaled_valid <= stage_valid[1];
      scaled_first <= stage_first[1];
    end
  end

endmodule
