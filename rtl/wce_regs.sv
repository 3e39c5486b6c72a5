module wce_regs #(
  parameter int KERNEL5_EN = 0
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         commit_req,
  input  logic         commit_ack_cfg,
  input  logic         core_up_cfg,
  input  logic [3:0]   core_status_cfg,

  output logic [7:0]   shadow_cin,
  output logic [4:0]   shadow_cout,
  output logic [19:0]  shadow_tiles,
  output logic         shadow_half,
  output logic [4:0]   shadow_scale_base,
  output logic         shadow_relu,
  output logic         shadow_kernel5,
  output logic [7:0]   shadow_clamp_lo,
  output logic [7:0]   shadow_clamp_hi,
  output logic [143:0] shadow_bin_shift
);

  localparam logic [7:0] REVISION = (KERNEL5_EN != 0) ? 8'd2 : 8'd1;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PASS_SHAPE = 8'h04;
  localparam logic [7:0] ADDR_PASS_TILES = 8'h05;
  localparam logic [7:0] ADDR_PASS_MODE = 8'h06;
  localparam logic [7:0] ADDR_PASS_CLAMP = 8'h07;
  localparam logic [7:0] ADDR_BIN_SHIFT0 = 8'h08;
  localparam logic [7:0] ADDR_BIN_SHIFT4 = 8'h0C;

  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  logic        commit_pending;
  logic        core_reset;
  logic        config_error;
  logic        shadow_addressed;
  logic        access;
  logic        write_strobe;
  logic        commit_write;
  logic        commit_checked;
  logic        shape_ok;
  logic [12:0] kernel_count;
  logic [5:0]  slot_end;
  logic [8:0]  shadow_write;
  logic [8:0]  shadow_clk;
  logic [15:0] bin_shift_last;
  logic [31:0] read_value;

  // port registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request <= reg_req;
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  assign commit_pending = commit_req | commit_ack_cfg;
  assign core_reset = ~core_up_cfg;
  assign shadow_addressed = (request_addr >= ADDR_PASS_SHAPE) && (request_addr <= ADDR_BIN_SHIFT4);

  // a shadow write waits while a commit is pending, so the core never copies a half-written set
  assign access = request & ~reg_ack & ~(request_write & shadow_addressed & commit_pending);
  assign write_strobe = access & request_write;

  // four-phase acknowledge
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= request_write ? 32'd0 : read_value;
    end else if (reg_ack && !request) begin
      reg_ack <= 1'b0;
    end
  end

  // shadow pass configuration
  for (genvar i = 0; i < 9; i++) begin : g_shadow_gate
    assign shadow_write[i] = write_strobe && (request_addr == ADDR_PASS_SHAPE + 8'(i));

    wce_clock_gate u_gate (
      .clk       (cfg_clk),
      .enable    (shadow_write[i]),
      .test_en   (test_en),
      .gated_clk (shadow_clk[i])
    );
  end

  // no reset on the shadow set, so it holds through a register reset
  always_ff @(posedge shadow_clk[0]) begin
    shadow_cin <= request_wdata[7:0];
    shadow_cout <= request_wdata[12:8];
  end

  always_ff @(posedge shadow_clk[1]) begin
    shadow_tiles <= request_wdata[19:0];
  end

  always_ff @(posedge shadow_clk[2]) begin
    shadow_half <= request_wdata[0];
    shadow_scale_base <= request_wdata[12:8];
    shadow_relu <= request_wdata[16];
  end

  if (KERNEL5_EN != 0) begin : g_kernel5
    always_ff @(posedge shadow_clk[2]) begin
      shadow_kernel5 <= request_wdata[24];
    end
  end else begin : g_no_kernel5
    assign shadow_kernel5 = 1'b0;
  end

  always_ff @(posedge shadow_clk[3]) begin
    shadow_clamp_lo <= request_wdata[7:0];
    shadow_clamp_hi <= request_wdata[15:8];
  end

  for (genvar n = 0; n < 4; n++) begin : g_bin_shift
    logic [31:0] word;

    always_ff @(posedge shadow_clk[4 + n]) begin
      word <= request_wdata;
    end
  end

  always_ff @(posedge shadow_clk[8]) begin
    bin_shift_last <= request_wdata[15:0];
  end

  assign shadow_bin_shift = {bin_shift_last, g_bin_shift[3].word, g_bin_shift[2].word, g_bin_shift[1].word, g_bin_shift[0].word};

  // commit check
  assign kernel_count = 13'(shadow_cin) * 13'(shadow_cout);
  assign slot_end = 6'(shadow_scale_base) + 6'(shadow_cout);
  assign shape_ok = (shadow_cin != 8'd0) && (shadow_cin <= 8'd128)
                 && (shadow_cout != 5'd0) && (shadow_cout <= 5'd24)
                 && (kernel_count <= 13'd128)
                 && (slot_end <= 6'd24)
                 && (shadow_tiles != 20'd0);

  assign commit_write = write_strobe && (request_addr == ADDR_CTRL) && request_wdata[0];
  assign commit_checked = commit_write & ~commit_pending & ~core_reset;

  // commit request, dropped while the core is down
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      commit_req <= 1'b0;
      config_error <= 1'b0;
    end else begin
      if (commit_checked) begin
        config_error <= ~shape_ok;
      end
      if (core_reset || commit_ack_cfg) begin
        commit_req <= 1'b0;
      end else if (commit_checked && shape_ok) begin
        commit_req <= 1'b1;
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_ID: read_value = {16'h5743, 8'h00, REVISION};
      ADDR_STATUS: read_value = {23'd0, core_status_cfg[3], 2'd0, config_error, core_status_cfg[2], core_status_cfg[1], core_reset, commit_pending, core_status_cfg[0]};
      ADDR_PASS_SHAPE: read_value = {19'd0, shadow_cout, shadow_cin};
      ADDR_PASS_TILES: read_value = {12'd0, shadow_tiles};
      ADDR_PASS_MODE: read_value = {7'd0, shadow_kernel5, 7'd0, shadow_relu, 3'd0, shadow_scale_base, 7'd0, shadow_half};
      ADDR_PASS_CLAMP: read_value = {16'd0, shadow_clamp_hi, shadow_clamp_lo};
      ADDR_BIN_SHIFT0: read_value = shadow_bin_shift[31:0];
      ADDR_BIN_SHIFT0 + 8'd1: read_value = shadow_bin_shift[63:32];
      ADDR_BIN_SHIFT0 + 8'd2: read_value = shadow_bin_shift[95:64];
      ADDR_BIN_SHIFT0 + 8'd3: read_value = shadow_bin_shift[127:96];
      ADDR_BIN_SHIFT4: read_value = {16'd0, shadow_bin_shift[143:128]};
      default: read_value = '0;
    endcase
  end

endmodule
