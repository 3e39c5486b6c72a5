module wce_drain #(
  parameter int LANES = 12,
  localparam int GROUPS = 36 / LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 step_valid,
  input  logic                 step_last,
  input  logic [4:0]           step_channel,

  input  logic [GROUPS-1:0]    bank_load,
  input  logic [LANES*24-1:0]  bank_data,
  output logic [GROUPS-1:0]    bank_free,

  output logic                 drain_request,
  output logic [4:0]           drain_channel,
  input  logic                 drain_grant,

  output logic                 pair_valid,
  output logic [23:0]          pair_bin0,
  output logic [23:0]          pair_bin1,
  output logic                 pair_first,
  output logic                 pair_last
);

  localparam int PAIRS = 18;

  // last pair that holds a bin of group g
  function automatic logic [4:0] group_last_pair(input int g);
    return 5'((LANES * (g + 1) - 1) / 2);
  endfunction

  // channels whose last step has been issued, in order

  logic       notice_q;
  logic [4:0] notice_channel_q;
  logic       head_valid_q;
  logic [4:0] head_channel_q;
  logic       tail_valid_q;
  logic [4:0] tail_channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_q <= 1'b0;
      notice_channel_q <= 5'd0;
    end else begin
      notice_q <= step_valid & step_last;
      notice_channel_q <= step_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_channel_q <= 5'd0;
      tail_valid_q <= 1'b0;
      tail_channel_q <= 5'd0;
    end else if (drain_grant) begin
      if (tail_valid_q) begin
        head_valid_q <= 1'b1;
        head_channel_q <= tail_channel_q;
        tail_valid_q <= notice_q;
        tail_channel_q <= notice_channel_q;
      end else begin
        head_valid_q <= notice_q;
        head_channel_q <= notice_channel_q;
      end
    end else if (notice_q) begin
      if (head_valid_q) begin
        tail_valid_q <= 1'b1;
        tail_channel_q <= notice_channel_q;
      end else begin
        head_valid_q <= 1'b1;
        head_channel_q <= notice_channel_q;
      end
    end
  end

  // request and readout
  // The next request waits until the bank ahead is 15 pairs into its readout, so that a grant
  // one cycle later starts its pairs right behind.

  logic       start_q;
  logic       reading_q;
  logic [4:0] index_q;
  logic       reading_next;
  logic [4:0] index_next;
  logic       request_next;

  always_comb begin
    reading_next = reading_q;
    index_next = index_q;
    if (start_q) begin
      reading_next = 1'b1;
      index_next = 5'd0;
    end else if (index_q == 5'(PAIRS - 1)) begin
      reading_next = 1'b0;
      index_next = 5'd0;
    end else if (reading_q) begin
      index_next = index_q + 5'd1;
    end
  end

  assign request_next = head_valid_q && !drain_grant && !start_q && !(reading_q && (index_q < 5'(PAIRS - 4)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_request <= 1'b0;
      start_q <= 1'b0;
      reading_q <= 1'b0;
      index_q <= 5'd0;
    end else begin
      drain_request <= request_next;
      start_q <= drain_grant;
      reading_q <= reading_next;
      index_q <= index_next;
    end
  end

  assign drain_channel = head_channel_q;

  // bank occupancy
  // A group may be loaded at the edge that presents the last pair of that group from the bank
  // ahead, or later.

  logic [GROUPS-1:0] busy_q;
  logic [GROUPS-1:0] busy_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      busy_next[g] = busy_q[g];
      if (bank_load[g]) begin
        busy_next[g] = 1'b1;
      end else if (reading_q && (index_q == group_last_pair(g))) begin
        busy_next[g] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      bank_free <= '1;
    end else begin
      busy_q <= busy_next;
      for (int g = 0; g < GROUPS; g++) begin
        bank_free[g] <= !busy_next[g] || (reading_next && (index_next == group_last_pair(g)));
      end
    end
  end

  // drain bank

  logic [GROUPS-1:0] bank_clk;
  logic [23:0]       bank_bin [36];

  for (genvar g = 0; g < GROUPS; g++) begin : g_bank
    wce_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (bank_load[g]),
      .test_en   (test_en),
      .gated_clk (bank_clk[g])
    );

    logic [23:0] bank_q [LANES];

    always_ff @(posedge bank_clk[g]) begin
      for (int l = 0; l < LANES; l++) begin
        bank_q[l] <= bank_data[24*l +: 24];
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_bin
      assign bank_bin[g*LANES + l] = bank_q[l];
    end
  end

  // pair output

  logic [47:0] pair_word;

  always_comb begin
    pair_word = {bank_bin[1], bank_bin[0]};
    for (int k = 1; k < PAIRS; k++) begin
      if (index_q == 5'(k)) begin
        pair_word = {bank_bin[2*k + 1], bank_bin[2*k]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= reading_q;
      pair_first <= reading_q && (index_q == 5'd0);
      pair_last <= reading_q && (index_q == 5'(PAIRS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (reading_q) begin
      {pair_bin1, pair_bin0} <= pair_word;
    end
  end

endmodule
