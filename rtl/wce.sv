module wce #(
  parameter int LANES = 9
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [95:0] tile_data,
  input  logic        tile_last,

  input  logic        load_valid,
  output logic        load_ready,
  input  logic [63:0] load_data,
  input  logic        load_last,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

`ifdef WCE_REV_K5
  localparam int KERNEL5_EN = 1;
`else
  localparam int KERNEL5_EN = 0;
`endif

  // resets

  logic rst_n;
  logic cfg_rst_sync_n;

  wce_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  wce_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // register file and crossings

  logic         commit_req;
  logic         commit_req_core;
  logic         commit_ack;
  logic         commit_ack_cfg;
  logic         core_up;
  logic         core_up_cfg;
  logic [3:0]   core_status;
  logic [3:0]   core_status_cfg;

  logic [7:0]   shadow_cin;
  logic [4:0]   shadow_cout;
  logic [19:0]  shadow_tiles;
  logic         shadow_half;
  logic [4:0]   shadow_scale_base;
  logic         shadow_relu;
  logic         shadow_kernel5;
  logic [7:0]   shadow_clamp_lo;
  logic [7:0]   shadow_clamp_hi;
  logic [143:0] shadow_bin_shift;

  wce_regs #(
    .KERNEL5_EN (KERNEL5_EN)
  ) u_regs (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_sync_n),
    .test_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .commit_req        (commit_req),
    .commit_ack_cfg    (commit_ack_cfg),
    .core_up_cfg       (core_up_cfg),
    .core_status_cfg   (core_status_cfg),
    .shadow_cin        (shadow_cin),
    .shadow_cout       (shadow_cout),
    .shadow_tiles      (shadow_tiles),
    .shadow_half       (shadow_half),
    .shadow_scale_base (shadow_scale_base),
    .shadow_relu       (shadow_relu),
    .shadow_kernel5    (shadow_kernel5),
    .shadow_clamp_lo   (shadow_clamp_lo),
    .shadow_clamp_hi   (shadow_clamp_hi),
    .shadow_bin_shift  (shadow_bin_shift)
  );

  wce_cdc u_cdc (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .commit_req      (commit_req),
    .commit_req_core (commit_req_core),
    .commit_ack      (commit_ack),
    .commit_ack_cfg  (commit_ack_cfg),
    .core_up         (core_up),
    .core_up_cfg     (core_up_cfg),
    .core_status     (core_status),
    .core_status_cfg (core_status_cfg)
  );

  // pass control

  logic         pass_start;
  logic         pass_active;
  logic [7:0]   cfg_cin;
  logic [4:0]   cfg_cout;
  logic [19:0]  cfg_tiles;
  logic         cfg_half;
  logic [4:0]   cfg_scale_base;
  logic         cfg_relu;
  logic         cfg_kernel5;
  logic [7:0]   cfg_clamp_lo;
  logic [7:0]   cfg_clamp_hi;
  logic [143:0] cfg_bin_shift;

  logic         burst_open;
  logic         burst_unknown;
  logic [1:0]   burst_target;
  logic         burst_half;
  logic [4:0]   burst_slot;
  logic         frame_error;
  logic         load_error;

  wce_ctrl u_ctrl (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_en           (scan_en),
    .commit_req_core   (commit_req_core),
    .commit_ack        (commit_ack),
    .core_up           (core_up),
    .core_status       (core_status),
    .shadow_cin        (shadow_cin),
    .shadow_cout       (shadow_cout),
    .shadow_tiles      (shadow_tiles),
    .shadow_half       (shadow_half),
    .shadow_scale_base (shadow_scale_base),
    .shadow_relu       (shadow_relu),
    .shadow_kernel5    (shadow_kernel5),
    .shadow_clamp_lo   (shadow_clamp_lo),
    .shadow_clamp_hi   (shadow_clamp_hi),
    .shadow_bin_shift  (shadow_bin_shift),
    .burst_open        (burst_open),
    .burst_unknown     (burst_unknown),
    .burst_target      (burst_target),
    .burst_half        (burst_half),
    .burst_slot        (burst_slot),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_last          (res_last),
    .frame_error       (frame_error),
    .load_error        (load_error),
    .pass_start        (pass_start),
    .pass_active       (pass_active),
    .cfg_cin           (cfg_cin),
    .cfg_cout          (cfg_cout),
    .cfg_tiles         (cfg_tiles),
    .cfg_half          (cfg_half),
    .cfg_scale_base    (cfg_scale_base),
    .cfg_relu          (cfg_relu),
    .cfg_kernel5       (cfg_kernel5),
    .cfg_clamp_lo      (cfg_clamp_lo),
    .cfg_clamp_hi      (cfg_clamp_hi),
    .cfg_bin_shift     (cfg_bin_shift)
  );

  // loader and memories

  logic [5:0]   wm_wr_valid;
  logic [47:0]  wm_wr_addr;
  logic [287:0] wm_wr_data;
  logic [5:0]   wm_wr_done;
  logic         sm_wr_valid;
  logic [7:0]   sm_wr_addr;
  logic [63:0]  sm_wr_data;
  logic         sm_wr_done;

  wce_load u_load (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .load_last      (load_last),
    .pass_active    (pass_active),
    .cfg_half       (cfg_half),
    .cfg_scale_base (cfg_scale_base),
    .cfg_cout       (cfg_cout),
    .burst_open     (burst_open),
    .burst_unknown  (burst_unknown),
    .burst_target   (burst_target),
    .burst_half     (burst_half),
    .burst_slot     (burst_slot),
    .load_error     (load_error),
    .wm_wr_valid    (wm_wr_valid),
    .wm_wr_addr     (wm_wr_addr),
    .wm_wr_data     (wm_wr_data),
    .wm_wr_done     (wm_wr_done),
    .sm_wr_valid    (sm_wr_valid),
    .sm_wr_addr     (sm_wr_addr),
    .sm_wr_data     (sm_wr_data),
    .sm_wr_done     (sm_wr_done)
  );

  logic         wt_rd_en;
  logic [1:0]   wt_rd_group;
  logic [7:0]   wt_rd_addr;
  logic [95:0]  wt_rd_data_g0;
  logic [95:0]  wt_rd_data_g1;
  logic [95:0]  wt_rd_data_g2;

  wce_wmem u_wmem (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .wt_rd_en      (wt_rd_en),
    .wt_rd_group   (wt_rd_group),
    .wt_rd_addr    (wt_rd_addr),
    .wt_rd_data_g0 (wt_rd_data_g0),
    .wt_rd_data_g1 (wt_rd_data_g1),
    .wt_rd_data_g2 (wt_rd_data_g2),
    .wm_wr_valid   (wm_wr_valid),
    .wm_wr_addr    (wm_wr_addr),
    .wm_wr_data    (wm_wr_data),
    .wm_wr_done    (wm_wr_done)
  );

  logic         sm_rd_en;
  logic [7:0]   sm_rd_addr;
  logic [63:0]  sm_rd_data;

  wce_smem u_smem (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .sm_rd_en    (sm_rd_en),
    .sm_rd_addr  (sm_rd_addr),
    .sm_rd_data  (sm_rd_data),
    .sm_wr_valid (sm_wr_valid),
    .sm_wr_addr  (sm_wr_addr),
    .sm_wr_data  (sm_wr_data),
    .sm_wr_done  (sm_wr_done)
  );

  // tile assembly and input transform

  logic         drain_grant;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [95:0]  beat_data;
  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic [6:0]   step_kernel;
  logic [4:0]   step_channel;
  logic [LANES*8-1:0] v_data;

  wce_tile_in #(
    .LANES (LANES)
  ) u_tile_in (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .pass_start   (pass_start),
    .pass_active  (pass_active),
    .cfg_cin      (cfg_cin),
    .cfg_cout     (cfg_cout),
    .cfg_tiles    (cfg_tiles),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_data    (tile_data),
    .tile_last    (tile_last),
    .frame_error  (frame_error),
    .drain_grant  (drain_grant),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_kernel  (step_kernel),
    .step_channel (step_channel)
  );

  wce_in_xform #(
    .LANES      (LANES),
    .KERNEL5_EN (KERNEL5_EN)
  ) u_in_xform (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .cfg_bin_shift (cfg_bin_shift),
    .cfg_kernel5   (cfg_kernel5),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .v_data        (v_data)
  );

  // product array and drain bank

  localparam int GROUPS = 36 / LANES;

  logic [GROUPS-1:0]    bank_free;
  logic [GROUPS-1:0]    bank_load;
  logic [LANES*24-1:0]  bank_data;
  logic                 drain_request;
  logic [4:0]           drain_channel;
  logic                 pair_valid;
  logic [23:0]          pair_bin0;
  logic [23:0]          pair_bin1;
  logic                 pair_first;
  logic                 pair_last;

  wce_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .cfg_half      (cfg_half),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_kernel   (step_kernel),
    .v_data        (v_data),
    .wt_rd_en      (wt_rd_en),
    .wt_rd_group   (wt_rd_group),
    .wt_rd_addr    (wt_rd_addr),
    .wt_rd_data_g0 (wt_rd_data_g0),
    .wt_rd_data_g1 (wt_rd_data_g1),
    .wt_rd_data_g2 (wt_rd_data_g2),
    .bank_free     (bank_free),
    .bank_load     (bank_load),
    .bank_data     (bank_data)
  );

  wce_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .step_valid    (step_valid),
    .step_last     (step_last),
    .step_channel  (step_channel),
    .bank_load     (bank_load),
    .bank_data     (bank_data),
    .bank_free     (bank_free),
    .drain_request (drain_request),
    .drain_channel (drain_channel),
    .drain_grant   (drain_grant),
    .pair_valid    (pair_valid),
    .pair_bin0     (pair_bin0),
    .pair_bin1     (pair_bin1),
    .pair_first    (pair_first),
    .pair_last     (pair_last)
  );

  // rescale and output transform

  logic         scaled_valid;
  logic         scaled_first;
  logic [15:0]  scaled_bin0;
  logic [15:0]  scaled_bin1;
  logic [15:0]  channel_scale;
  logic [23:0]  channel_bias;
  logic [4:0]   channel_shift;

  wce_rescale u_rescale (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_en        (scan_en),
    .cfg_scale_base (cfg_scale_base),
    .cfg_kernel5    (cfg_kernel5),
    .drain_request  (drain_request),
    .drain_channel  (drain_channel),
    .drain_grant    (drain_grant),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_bin0      (pair_bin0),
    .pair_bin1      (pair_bin1),
    .sm_rd_en       (sm_rd_en),
    .sm_rd_addr     (sm_rd_addr),
    .sm_rd_data     (sm_rd_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .scaled_valid   (scaled_valid),
    .scaled_first   (scaled_first),
    .scaled_bin0    (scaled_bin0),
    .scaled_bin1    (scaled_bin1),
    .channel_scale  (channel_scale),
    .channel_bias   (channel_bias),
    .channel_shift  (channel_shift)
  );

  wce_out_xform #(
    .KERNEL5_EN (KERNEL5_EN)
  ) u_out_xform (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .cfg_relu      (cfg_relu),
    .cfg_kernel5   (cfg_kernel5),
    .cfg_clamp_lo  (cfg_clamp_lo),
    .cfg_clamp_hi  (cfg_clamp_hi),
    .scaled_valid  (scaled_valid),
    .scaled_first  (scaled_first),
    .scaled_bin0   (scaled_bin0),
    .scaled_bin1   (scaled_bin1),
    .channel_scale (channel_scale),
    .channel_bias  (channel_bias),
    .channel_shift (channel_shift),
    .res_ready     (res_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last)
  );

endmodule
