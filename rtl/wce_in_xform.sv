module wce_in_xform #(
  parameter int LANES = 12,
  parameter int KERNEL5_EN = 0,
  localparam int GROUPS = 36 / LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [143:0] cfg_bin_shift,
  input  logic         cfg_kernel5,

  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [95:0]  beat_data,

  output logic [LANES*8-1:0] v_data
);

  function automatic logic [71:0] row_transform(input logic [47:0] pixels);
    logic signed [11:0] d [6];
    logic signed [11:0] r [6];
    logic [71:0] result;
    for (int c = 0; c < 6; c++) begin
      d[c] = 12'(signed'(pixels[8*c +: 8]));
    end
    r[0] = 12'sd4 * (d[0] - d[2]) + (d[4] - d[2]);
    r[1] = (d[4] - 12'sd4 * d[2]) - (12'sd4 * d[1] - d[3]);
    r[2] = (d[4] - 12'sd4 * d[2]) + (12'sd4 * d[1] - d[3]);
    r[3] = (d[4] - d[2]) + 12'sd2 * (d[3] - d[1]);
    r[4] = (d[4] - d[2]) - 12'sd2 * (d[3] - d[1]);
    r[5] = 12'sd4 * (d[1] - d[3]) + (d[5] - d[3]);
    for (int c = 0; c < 6; c++) begin
      result[12*c +: 12] = r[c];
    end
    return result;
  endfunction

  function automatic logic [89:0] column_transform(input logic [71:0] rows);
    logic signed [14:0] d [6];
    logic signed [14:0] x [6];
    logic [89:0] result;
    for (int k = 0; k < 6; k++) begin
      d[k] = 15'(signed'(rows[12*k +: 12]));
    end
    x[0] = 15'sd4 * (d[0] - d[2]) + (d[4] - d[2]);
    x[1] = (d[4] - 15'sd4 * d[2]) - (15'sd4 * d[1] - d[3]);
    x[2] = (d[4] - 15'sd4 * d[2]) + (15'sd4 * d[1] - d[3]);
    x[3] = (d[4] - d[2]) + 15'sd2 * (d[3] - d[1]);
    x[4] = (d[4] - d[2]) - 15'sd2 * (d[3] - d[1]);
    x[5] = 15'sd4 * (d[1] - d[3]) + (d[5] - d[3]);
    for (int i = 0; i < 6; i++) begin
      result[15*i +: 15] = x[i];
    end
    return result;
  endfunction

  // step pipeline

  logic       step_q1;
  logic       quant_valid;
  logic [1:0] quant_group;
  logic       round_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q1 <= 1'b0;
      quant_valid <= 1'b0;
      quant_group <= 2'd0;
      round_valid <= 1'b0;
    end else begin
      step_q1 <= beat_valid & (beat_index == 2'd2);
      if (step_q1) begin
        quant_valid <= 1'b1;
        quant_group <= 2'd0;
      end else if (quant_valid && (quant_group != 2'(GROUPS - 1))) begin
        quant_group <= quant_group + 2'd1;
      end else begin
        quant_valid <= 1'b0;
      end
      round_valid <= quant_valid;
    end
  end

  // row transform, two rows a beat

  logic [71:0] row_q [6];
  logic [71:0] column [6];
  logic [89:0] column_result [6];
  logic [14:0] x_bin [36];

  if (KERNEL5_EN != 0) begin : g_kernel5
    // BT5 is BT with its columns reversed and rows 0 and 5 exchanged. A 5x5 tile is therefore
    // turned by 180 degrees on its way in, and transformed rows and columns 0 and 5 change places.

    logic [95:0] beat_turned;
    logic [1:0]  beat_place;

    function automatic logic [71:0] exchange_ends(input logic [71:0] row);
      return {row[11:0], row[59:12], row[71:60]};
    endfunction

    // beat j carries rows 5 - 2j and 4 - 2j of the turned tile
    always_comb begin
      for (int p = 0; p < 12; p++) begin
        beat_turned[8*p +: 8] = cfg_kernel5 ? beat_data[8*(11 - p) +: 8] : beat_data[8*p +: 8];
      end
    end

    assign beat_place = cfg_kernel5 ? 2'd2 - beat_index : beat_index;

    always_ff @(posedge clk) begin
      for (int j = 0; j < 3; j++) begin
        if (beat_valid && (beat_place == 2'(j))) begin
          row_q[2*j] <= cfg_kernel5 ? exchange_ends(row_transform(beat_turned[47:0])) : row_transform(beat_turned[47:0]);
          row_q[2*j+1] <= cfg_kernel5 ? exchange_ends(row_transform(beat_turned[95:48])) : row_transform(beat_turned[95:48]);
        end
      end
    end

    // column transform

    always_comb begin
      for (int j = 0; j < 6; j++) begin
        for (int k = 0; k < 6; k++) begin
          column[j][12*k +: 12] = row_q[k][12*j +: 12];
        end
        column_result[j] = column_transform(column[j]);
        for (int i = 0; i < 6; i++) begin
          x_bin[6*i + j] = column_result[j][15*i +: 15];
        end
        if (cfg_kernel5) begin
          x_bin[j] = column_result[j][75 +: 15];
          x_bin[30 + j] = column_result[j][0 +: 15];
        end
      end
    end
  end else begin : g_base
    logic unused_kernel5;

    assign unused_kernel5 = cfg_kernel5;

    always_ff @(posedge clk) begin
      for (int j = 0; j < 3; j++) begin
        if (beat_valid && (beat_index == 2'(j))) begin
          row_q[2*j] <= row_transform(beat_data[47:0]);
          row_q[2*j+1] <= row_transform(beat_data[95:48]);
        end
      end
    end

    // column transform

    always_comb begin
      for (int j = 0; j < 6; j++) begin
        for (int k = 0; k < 6; k++) begin
          column[j][12*k +: 12] = row_q[k][12*j +: 12];
        end
        column_result[j] = column_transform(column[j]);
        for (int i = 0; i < 6; i++) begin
          x_bin[6*i + j] = column_result[j][15*i +: 15];
        end
      end
    end
  end

  // X register, one group a cycle toward the requantizers
  // A step loads whole and its groups then move down one place a cycle, so each lane reads place 0
  // and needs no group multiplexer. The last group is read in the cycle before the next step loads.

  logic        x_enable;
  logic        x_clk;
  logic [14:0] x_q [GROUPS][LANES];

  assign x_enable = step_q1 | (quant_valid & (quant_group != 2'(GROUPS - 1)));

  wce_clock_gate u_x_gate (
    .clk       (clk),
    .enable    (x_enable),
    .test_en   (test_en),
    .gated_clk (x_clk)
  );

  always_ff @(posedge x_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GROUPS - 1; g++) begin
        x_q[g][l] <= step_q1 ? x_bin[g*LANES + l] : x_q[g+1][l];
      end
      x_q[GROUPS-1][l] <= x_bin[(GROUPS-1)*LANES + l];
    end
  end

  // requantize, shift with one fraction bit kept

  function automatic logic [8:0] shift_saturate(input logic [14:0] x, input logic [3:0] shift);
    logic signed [15:0] doubled;
    logic signed [15:0] shifted;
    doubled = {x, 1'b0};
    shifted = doubled >>> shift;
    if (shifted > 16'sd255) begin
      return 9'h0ff;
    end else if (shifted < -16'sd256) begin
      return 9'h100;
    end else begin
      return shifted[8:0];
    end
  endfunction

  logic [3:0] lane_shift [LANES];
  logic [8:0] half_q [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_shift[l] = cfg_bin_shift[4*l +: 4];
      for (int g = 1; g < GROUPS; g++) begin
        if (quant_group == 2'(g)) begin
          lane_shift[l] = cfg_bin_shift[4*(g*LANES + l) +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      half_q[l] <= shift_saturate(x_q[0][l], lane_shift[l]);
    end
  end

  // round half up and saturate to int8

  function automatic logic [7:0] round_saturate(input logic [8:0] half);
    logic [8:0] rounded;
    rounded = 9'(({half[8], half} + 10'd1) >> 1);
    if (rounded == 9'd128) begin
      return 8'h7f;
    end else begin
      return rounded[7:0];
    end
  endfunction

  // V register, group g from edge 4 + g

  logic       v_clk;
  logic [7:0] v_q [LANES];

  wce_clock_gate u_v_gate (
    .clk       (clk),
    .enable    (round_valid),
    .test_en   (test_en),
    .gated_clk (v_clk)
  );

  always_ff @(posedge v_clk) begin
    for (int l = 0; l < LANES; l++) begin
      v_q[l] <= round_saturate(half_q[l]);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      v_data[8*l +: 8] = v_q[l];
    end
  end

endmodule
