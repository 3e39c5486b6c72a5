module wce_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         commit_req_core,
  output logic         commit_ack,
  output logic         core_up,
  output logic [3:0]   core_status,

  input  logic [7:0]   shadow_cin,
  input  logic [4:0]   shadow_cout,
  input  logic [19:0]  shadow_tiles,
  input  logic         shadow_half,
  input  logic [4:0]   shadow_scale_base,
  input  logic         shadow_relu,
  input  logic         shadow_kernel5,
  input  logic [7:0]   shadow_clamp_lo,
  input  logic [7:0]   shadow_clamp_hi,
  input  logic [143:0] shadow_bin_shift,

  input  logic         burst_open,
  input  logic         burst_unknown,
  input  logic [1:0]   burst_target,
  input  logic         burst_half,
  input  logic [4:0]   burst_slot,

  input  logic         res_valid,
  input  logic         res_ready,
  input  logic         res_last,
  input  logic         frame_error,
  input  logic         load_error,

  output logic         pass_start,
  output logic         pass_active,
  output logic [7:0]   cfg_cin,
  output logic [4:0]   cfg_cout,
  output logic [19:0]  cfg_tiles,
  output logic         cfg_half,
  output logic [4:0]   cfg_scale_base,
  output logic         cfg_relu,
  output logic         cfg_kernel5,
  output logic [7:0]   cfg_clamp_lo,
  output logic [7:0]   cfg_clamp_hi,
  output logic [143:0] cfg_bin_shift
);

  logic        request_valid;
  logic        request_armed;
  logic        staged;
  logic        next_half;
  logic [4:0]  next_scale_base;
  logic [4:0]  next_cout;
  logic [5:0]  next_slot_end;
  logic        kernel_conflict;
  logic        scale_conflict;
  logic        load_conflict;
  logic        take;
  logic        config_clk;
  logic        result_done;
  logic [4:0]  channels_left;
  logic [19:0] positions_left;
  logic        final_tile;
  logic        frame_flag;
  logic        load_flag;

  // core up level and request arming
  // the request synchronizer reads 0 for two cycles after reset whatever the request is,
  // so the request only counts as seen low once request_valid is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      request_valid <= 1'b0;
      request_armed <= 1'b0;
    end else begin
      core_up <= 1'b1;
      request_valid <= core_up;
      request_armed <= request_armed | (request_valid & ~commit_req_core);
    end
  end

  // staged copy of the fields that the load check needs
  // the shadow set is held while the request is high, so it is sampled only then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      next_half <= 1'b0;
      next_scale_base <= '0;
      next_cout <= '0;
    end else begin
      staged <= commit_req_core & ~commit_ack;
      if (commit_req_core && !commit_ack) begin
        next_half <= shadow_half;
        next_scale_base <= shadow_scale_base;
        next_cout <= shadow_cout;
      end
    end
  end

  // commit taking
  assign next_slot_end = 6'(next_scale_base) + 6'(next_cout);
  assign kernel_conflict = (burst_target == 2'd0) && (burst_half == next_half);
  assign scale_conflict = (burst_target == 2'd1) && (burst_slot >= next_scale_base) && (6'(burst_slot) < next_slot_end);
  assign load_conflict = burst_unknown | (burst_open & (kernel_conflict | scale_conflict));
  assign take = commit_req_core & staged & ~commit_ack & request_armed & ~pass_active & ~load_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (take) begin
      commit_ack <= 1'b1;
    end else if (!commit_req_core) begin
      commit_ack <= 1'b0;
    end
  end

  // active configuration
  wce_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (take),
    .test_en   (test_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cin <= '0;
      cfg_cout <= '0;
      cfg_tiles <= '0;
      cfg_half <= 1'b0;
      cfg_scale_base <= '0;
      cfg_relu <= 1'b0;
      cfg_kernel5 <= 1'b0;
      cfg_clamp_lo <= '0;
      cfg_clamp_hi <= '0;
      cfg_bin_shift <= '0;
    end else begin
      cfg_cin <= shadow_cin;
      cfg_cout <= shadow_cout;
      cfg_tiles <= shadow_tiles;
      cfg_half <= shadow_half;
      cfg_scale_base <= shadow_scale_base;
      cfg_relu <= shadow_relu;
      cfg_kernel5 <= shadow_kernel5;
      cfg_clamp_lo <= shadow_clamp_lo;
      cfg_clamp_hi <= shadow_clamp_hi;
      cfg_bin_shift <= shadow_bin_shift;
    end
  end

  // output tile count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
    end else begin
      result_done <= res_valid & res_ready & res_last;
    end
  end

  assign final_tile = (channels_left == 5'd1) && (positions_left == 20'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_active <= 1'b0;
      channels_left <= '0;
      positions_left <= '0;
    end else begin
      pass_start <= take;
      if (take) begin
        pass_active <= 1'b1;
      end else if (pass_active && result_done && final_tile) begin
        pass_active <= 1'b0;
      end
      if (pass_start) begin
        channels_left <= cfg_cout;
        positions_left <= cfg_tiles;
      end else if (pass_active && result_done) begin
        if (channels_left == 5'd1) begin
          channels_left <= cfg_cout;
          positions_left <= positions_left - 20'd1;
        end else begin
          channels_left <= channels_left - 5'd1;
        end
      end
    end
  end

  // sticky status, an error in the start cycle is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_flag <= 1'b0;
      load_flag <= 1'b0;
    end else begin
      frame_flag <= (frame_flag & ~take) | frame_error;
      load_flag <= (load_flag & ~take) | load_error;
    end
  end

  assign core_status = {cfg_half, load_flag, frame_flag, pass_active};

endmodule
