module wce_cdc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,

  input  logic       commit_req,
  output logic       commit_req_core,

  input  logic       commit_ack,
  output logic       commit_ack_cfg,

  input  logic       core_up,
  output logic       core_up_cfg,

  input  logic [3:0] core_status,
  output logic [3:0] core_status_cfg
);

  // register side to core
  wce_sync #(.WIDTH(1)) u_sync_commit_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_req),
    .sync_out (commit_req_core)
  );

  // core to register side
  wce_sync #(.WIDTH(1)) u_sync_commit_ack (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (commit_ack),
    .sync_out (commit_ack_cfg)
  );

  wce_sync #(.WIDTH(1)) u_sync_core_up (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (core_up),
    .sync_out (core_up_cfg)
  );

  wce_sync #(.WIDTH(4)) u_sync_status (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (core_status),
    .sync_out (core_status_cfg)
  );

endmodule
