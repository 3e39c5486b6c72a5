module wce_in_xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [143:0] cfg_bin_shift,

  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [95:0]  beat_data,

  output logic [287:0] v_data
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

  logic step_q1;
  logic step_q2;
  logic step_q3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q1 <= 1'b0;
      step_q2 <= 1'b0;
      step_q3 <= 1'b0;
    end else begin
      step_q1 <= beat_valid & (beat_index == 2'd2);
      step_q2 <= step_q1;
      step_q3 <= step_q2;
    end
  end

  // row transform, two rows a beat

  logic [71:0] row_q [6];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (beat_valid && (beat_index == 2'(j))) begin
        row_q[2*j] <= row_transform(beat_data[47:0]);
        row_q[2*j+1] <= row_transform(beat_data[95:48]);
      end
    end
  end

  // column transform

  logic [71:0] column [6];
  logic [89:0] column_result [6];
  logic [14:0] x_q [36];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      for (int k = 0; k < 6; k++) begin
        column[j][12*k +: 12] = row_q[k][12*j +: 12];
      end
      column_result[j] = column_transform(column[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_q1) begin
      for (int i = 0; i < 6; i++) begin
        for (int j = 0; j < 6; j++) begin
          x_q[6*i + j] <= column_result[j][15*i +: 15];
        end
      end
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

  logic [8:0] half_q [36];

  always_ff @(posedge clk) begin
    if (step_q2) begin
      for (int b = 0; b < 36; b++) begin
        half_q[b] <= shift_saturate(x_q[b], cfg_bin_shift[4*b +: 4]);
      end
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

  // V register

  logic       v_clk;
  logic [7:0] v_q [36];

  wce_clock_gate u_v_gate (
    .clk       (clk),
    .enable    (step_q3),
    .test_en   (test_en),
    .gated_clk (v_clk)
  );

  always_ff @(posedge v_clk) begin
    for (int b = 0; b < 36; b++) begin
      v_q[b] <= round_saturate(half_q[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < 36; b++) begin
      v_data[8*b +: 8] = v_q[b];
    end
  end

endmodule
