module wce_out_xform #(
  parameter int KERNEL5_EN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        cfg_relu,
  input  logic        cfg_kernel5,
  input  logic [7:0]  cfg_clamp_lo,
  input  logic [7:0]  cfg_clamp_hi,
  input  logic        scaled_valid,
  input  logic        scaled_first,
  input  logic [15:0] scaled_bin0,
  input  logic [15:0] scaled_bin1,
  input  logic [15:0] channel_scale,
  input  logic [23:0] channel_bias,
  input  logic [4:0]  channel_shift,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last
);

  // AT, with zero columns up to the reach of a 3-bit index
  localparam int AT [4][8] = '{
    '{1,  1,  1, 1,  1, 0, 0, 0},
    '{0,  1, -1, 2, -2, 0, 0, 0},
    '{0,  1,  1, 4,  4, 0, 0, 0},
    '{0,  1, -1, 8, -8, 1, 0, 0}
  };

  logic [1:0]         column_count;
  logic [2:0]         row_count;
  logic [1:0]         pair_column;
  logic [2:0]         pair_row;
  logic signed [24:0] pair_value [2];
  logic signed [20:0] row_partial [4];
  logic               row_ready;
  logic [2:0]         row_index;
  logic               sum_clk;
  logic signed [24:0] row_sum [4][4];

  logic               issue_valid;
  logic [1:0]         issue_row;
  logic signed [25:0] biased [4];
  logic signed [24:0] channel_input [4];
  logic signed [32:0] product_low [4];
  logic signed [32:0] product_high [4];
  logic signed [40:0] round_half;
  logic signed [40:0] product [4];
  logic [31:0]        tile_row;
  logic               result_clk;
  logic [127:0]       result;
  logic [2:0]         stage_valid;
  logic [2:0]         stage_last;
  logic               beat_first;
  logic               beat_second;

  // coefficient of AT, as shifts
  function automatic logic signed [24:0] weigh(input int coefficient, input logic signed [24:0] value);
    logic signed [24:0] term;
    case (coefficient)
      1: term = value;
      -1: term = -value;
      2: term = value <<< 1;
      -2: term = -(value <<< 1);
      4: term = value <<< 2;
      8: term = value <<< 3;
      -8: term = -(value <<< 3);
      default: term = '0;
    endcase
    return term;
  endfunction

  function automatic logic [7:0] requantize(
    input logic signed [40:0] value,
    input logic [4:0]         shift,
    input logic               relu,
    input logic signed [7:0]  low,
    input logic signed [7:0]  high
  );
    logic signed [40:0] shifted;
    logic signed [7:0]  narrow;
    logic               below;
    logic               above;
    shifted = value >>> shift;
    if (shifted[40:7] == {34{shifted[40]}}) begin
      narrow = shifted[7:0];
    end else if (shifted[40]) begin
      narrow = -8'sd128;
    end else begin
      narrow = 8'sd127;
    end
    if (relu && value[40]) begin
      narrow = '0;
    end
    // both bounds are compared in parallel, an inverted range gives CLAMP_HI
    below = narrow < low;
    above = narrow > high;
    if (above || (below && low > high)) begin
      return high;
    end else if (below) begin
      return low;
    end
    return narrow;
  endfunction

  // pair position in the tile
  assign pair_column = scaled_first ? 2'd0 : column_count;
  assign pair_row = scaled_first ? 3'd0 : row_count;
  assign pair_value[0] = 25'(signed'(scaled_bin0));
  assign pair_value[1] = 25'(signed'(scaled_bin1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_count <= '0;
      row_count <= '0;
      row_ready <= 1'b0;
      row_index <= '0;
    end else begin
      if (scaled_valid) begin
        column_count <= (pair_column == 2'd2) ? 2'd0 : pair_column + 2'd1;
        row_count <= (pair_column == 2'd2) ? pair_row + 3'd1 : pair_row;
      end
      row_ready <= scaled_valid && pair_column == 2'd2;
      if (scaled_valid && pair_column == 2'd2) begin
        row_index <= pair_row;
      end
    end
  end

  // row transform, R row times transpose(AT)
  if (KERNEL5_EN != 0) begin : g_kernel5_partial
    // partial c of a 5x5 tile uses AT5 row c % 2
    localparam int AT5_PARTIAL [4][8] = '{
      '{1,  1,  1, 2,  2, 0, 0, 0},
      '{0,  1, -1, 1, -1, 1, 0, 0},
      '{1,  1,  1, 2,  2, 0, 0, 0},
      '{0,  1, -1, 1, -1, 1, 0, 0}
    };

    always_ff @(posedge clk) begin
      if (scaled_valid) begin
        for (int c = 0; c < 4; c++) begin
          row_partial[c] <= 21'((pair_column == 2'd0 ? 25'sd0 : 25'(row_partial[c])) + weigh(cfg_kernel5 ? AT5_PARTIAL[c][2*pair_column] : AT[c][2*pair_column], pair_value[0]) + weigh(cfg_kernel5 ? AT5_PARTIAL[c][2*pair_column+1] : AT[c][2*pair_column+1], pair_value[1]));
        end
      end
    end
  end else begin : g_base_partial
    logic unused_kernel5;

    assign unused_kernel5 = cfg_kernel5;

    always_ff @(posedge clk) begin
      if (scaled_valid) begin
        for (int c = 0; c < 4; c++) begin
          row_partial[c] <= 21'((pair_column == 2'd0 ? 25'sd0 : 25'(row_partial[c])) + weigh(AT[c][2*pair_column], pair_value[0]) + weigh(AT[c][2*pair_column+1], pair_value[1]));
        end
      end
    end
  end

  // row sums, AT times the transformed rows
  wce_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (row_ready),
    .test_en   (test_en),
    .gated_clk (sum_clk)
  );

  if (KERNEL5_EN != 0) begin : g_kernel5_sum
    // A 5x5 tile is kept flat in output row 0, Y5[r][c] in row_sum[0][2*r + c], so that its
    // four values reach the channel stage in one issue. Sum c of that row weighs the partials
    // by AT5 row c / 2.
    localparam int AT5_SUM [4][8] = '{
      '{1,  1,  1, 2,  2, 0, 0, 0},
      '{1,  1,  1, 2,  2, 0, 0, 0},
      '{0,  1, -1, 1, -1, 1, 0, 0},
      '{0,  1, -1, 1, -1, 1, 0, 0}
    };

    always_ff @(posedge sum_clk) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          row_sum[r][c] <= (row_index == 3'd0 ? 25'sd0 : row_sum[r][c]) + weigh((cfg_kernel5 && r == 0) ? AT5_SUM[c][row_index] : AT[r][row_index], 25'(row_partial[c]));
        end
      end
    end

    // channel stage issue
    // Column 5 of AT5 is not zero for output row 1, so a 5x5 tile issues once R row 5 is
    // summed. Its single issue falls in the cycle of the last 3x3 row and it leaves as the
    // second beat of a 3x3 tile would, which keeps the latency of both modes equal.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
        issue_row <= '0;
        stage_valid <= '0;
        stage_last <= '0;
        beat_first <= 1'b0;
        beat_second <= 1'b0;
      end else begin
        if (row_ready && row_index == (cfg_kernel5 ? 3'd5 : 3'd4)) begin
          issue_valid <= 1'b1;
          issue_row <= '0;
        end else if (issue_valid) begin
          issue_valid <= !cfg_kernel5 && issue_row != 2'd3;
          issue_row <= issue_row + 2'd1;
        end
        stage_valid <= {stage_valid[1:0], issue_valid};
        stage_last <= {stage_last[1:0], issue_valid && (cfg_kernel5 || issue_row == 2'd3)};
        beat_first <= stage_valid[2] & stage_last[2] & ~cfg_kernel5;
        beat_second <= cfg_kernel5 ? stage_valid[2] & stage_last[2] : beat_first;
      end
    end
  end else begin : g_base_sum
    always_ff @(posedge sum_clk) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          row_sum[r][c] <= (row_index == 3'd0 ? 25'sd0 : row_sum[r][c]) + weigh(AT[r][row_index], 25'(row_partial[c]));
        end
      end
    end

    // channel stage issue, one output row a cycle
    // rows 0 to 2 are final once R row 4 is summed, because column 5 of AT is
    // zero for them, so the issue starts before row 5 arrives
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
        issue_row <= '0;
        stage_valid <= '0;
        stage_last <= '0;
        beat_first <= 1'b0;
        beat_second <= 1'b0;
      end else begin
        if (row_ready && row_index == 3'd4) begin
          issue_valid <= 1'b1;
          issue_row <= '0;
        end else if (issue_valid) begin
          issue_valid <= issue_row != 2'd3;
          issue_row <= issue_row + 2'd1;
        end
        stage_valid <= {stage_valid[1:0], issue_valid};
        stage_last <= {stage_last[1:0], issue_valid && issue_row == 2'd3};
        beat_first <= stage_valid[2] & stage_last[2];
        beat_second <= beat_first;
      end
    end
  end

  // bias and saturation to 25 bits
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      biased[c] = 26'(row_sum[issue_row][c]) + 26'(signed'(channel_bias));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (biased[c][25] == biased[c][24]) begin
        channel_input[c] <= biased[c][24:0];
      end else begin
        channel_input[c] <= {biased[c][25], {24{~biased[c][25]}}};
      end
    end
  end

  // channel scale multipliers, stage 1 by scale byte
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      product_low[c] <= channel_input[c] * $signed({1'b0, channel_scale[7:0]});
      product_high[c] <= channel_input[c] * $signed({1'b0, channel_scale[15:8]});
    end
  end

  // stage 2, with the rounding half of 2^SHIFT
  assign round_half = (channel_shift == 5'd0) ? 41'sd0 : 41'sd1 <<< (channel_shift - 5'd1);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      product[c] <= (41'(product_high[c]) <<< 8) + 41'(product_low[c]) + round_half;
    end
  end

  // shift, ReLU and clamp into the tile rows
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tile_row[8*c +: 8] = requantize(product[c], channel_shift, cfg_relu, cfg_clamp_lo, cfg_clamp_hi);
    end
  end

  wce_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .test_en   (test_en),
    .gated_clk (result_clk)
  );

  // a 5x5 tile goes to the upper beat, with zeros above it
  if (KERNEL5_EN != 0) begin : g_kernel5_result
    always_ff @(posedge result_clk) begin
      result <= cfg_kernel5 ? {32'd0, tile_row, result[95:32]} : {tile_row, result[127:32]};
    end
  end else begin : g_base_result
    always_ff @(posedge result_clk) begin
      result <= {tile_row, result[127:32]};
    end
  end

  // result FIFO and port
  wce_res_fifo u_res_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .write_valid (beat_first | beat_second),
    .write_data  (beat_second ? result[127:64] : result[63:0]),
    .write_last  (beat_second),
    .res_ready   (res_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last)
  );

endmodule
