module wce_load (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [63:0]  load_data,
  input  logic         load_last,

  input  logic         pass_active,
  input  logic         cfg_half,
  input  logic [4:0]   cfg_scale_base,
  input  logic [4:0]   cfg_cout,

  output logic         burst_open,
  output logic         burst_unknown,
  output logic [1:0]   burst_target,
  output logic         burst_half,
  output logic [4:0]   burst_slot,
  output logic         load_error,

  output logic [5:0]   wm_wr_valid,
  output logic [47:0]  wm_wr_addr,
  output logic [287:0] wm_wr_data,
  input  logic [5:0]   wm_wr_done,

  output logic         sm_wr_valid,
  output logic [7:0]   sm_wr_addr,
  output logic [63:0]  sm_wr_data,
  input  logic         sm_wr_done
);

  localparam logic [1:0] TARGET_KERNEL = 2'd0;
  localparam logic [1:0] TARGET_SCALE = 2'd1;
  localparam int DEPTH = 3;

  logic        port_valid;
  logic        port_ready;
  logic        port_last;
  logic [63:0] port_data;
  logic        port_taken;
  logic        expect_header;
  logic        port_header;

  logic [1:0]  stream_target_q;
  logic        stream_half_q;
  logic [4:0]  stream_slot_q;
  logic        stream_open;
  logic [1:0]  stream_target;
  logic        stream_half;
  logic [4:0]  stream_slot;
  logic        stream_held;

  logic [63:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_header;
  logic [DEPTH-1:0] entry_valid;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;

  logic        head_valid;
  logic        head_last;
  logic [63:0] head_data;

  logic        burst_active;
  logic        burst_bad;
  logic        writes_pending;
  logic        header_pop;
  logic        payload_pop;
  logic        pop;
  logic [1:0]  header_target;
  logic [4:0]  header_slot;
  logic [6:0]  header_first;
  logic        header_bad;
  logic [7:0]  header_slot_times9;

  logic [5:0]  slot_end;
  logic        slot_in_use;
  logic        held;
  logic        kernel_burst;
  logic        scale_burst;

  logic [1:0]  phase;
  logic [31:0] carry;
  logic [2:0]  sram_index;
  logic [7:0]  kernel;
  logic [7:0]  kernel_plus;
  logic [47:0] word0;
  logic [47:0] word1;
  logic        two_words;
  logic [2:0]  sram0;
  logic [2:0]  sram1;
  logic [7:0]  kernel0;
  logic [7:0]  kernel1;
  logic        word0_ok;
  logic        word1_ok;
  logic        kernel_room;
  logic        kernel_drop;
  logic [7:0]  wm_busy;
  logic [5:0]  wm_load;

  logic [3:0]  scale_word;
  logic        scale_over;
  logic [7:0]  scale_addr;
  logic [7:0]  word9_addr;
  logic        scale_room;
  logic        sm_load;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_last <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= load_valid;
      port_ready <= load_ready;
      port_last <= load_last;
      port_data <= load_data;
    end
  end

  assign port_taken = port_valid & port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
    end else if (port_taken) begin
      expect_header <= port_last;
    end
  end

  // beat queue
  always_comb begin
    case (read_ptr)
      2'd1: begin
        head_valid = entry_valid[1];
        head_last = entry_last[1];
        head_data = entry_data[1];
      end
      2'd2: begin
        head_valid = entry_valid[2];
        head_last = entry_last[2];
        head_data = entry_data[2];
      end
      default: begin
        head_valid = entry_valid[0];
        head_last = entry_last[0];
        head_data = entry_data[0];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_data[i] <= '0;
      end
      entry_last <= '0;
      entry_header <= '0;
      entry_valid <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && read_ptr == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
        if (port_taken && write_ptr == 2'(i)) begin
          entry_data[i] <= port_data;
          entry_last[i] <= port_last;
          entry_header[i] <= expect_header;
          entry_valid[i] <= 1'b1;
        end
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      if (port_taken) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
    end
  end

  // burst at the port, ahead of the queue
  assign port_header = port_taken & expect_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_target_q <= '0;
      stream_half_q <= 1'b0;
      stream_slot_q <= '0;
    end else if (port_header) begin
      stream_target_q <= port_data[1:0];
      stream_half_q <= port_data[8];
      stream_slot_q <= port_data[20:16];
    end
  end

  assign stream_open = port_taken ? ~port_last : ~expect_header;
  assign stream_target = port_header ? port_data[1:0] : stream_target_q;
  assign stream_half = port_header ? port_data[8] : stream_half_q;
  assign stream_slot = port_header ? port_data[20:16] : stream_slot_q;
  assign stream_held = stream_open & pass_active &
                       (((stream_target == TARGET_KERNEL) & (stream_half == cfg_half)) |
                        ((stream_target == TARGET_SCALE) & (stream_slot >= cfg_scale_base) & (6'(stream_slot) < slot_end)));

  // a beat taken now lands in the queue one cycle later, so load_ready
  // leaves room for that beat and for the next one
  assign count_next = count + 2'(port_taken) - 2'(pop);

  // the header of a burst is decoded a cycle after it is taken, so load_ready
  // stays low for the edge after any edge that may take a header, and then
  // stays low while the burst is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      load_ready <= 1'b0;
    end else begin
      count <= count_next;
      load_ready <= ((3'(count_next) + 3'(load_ready)) <= 3'(DEPTH - 1)) & ~(load_ready & ~stream_open) & ~stream_held;
    end
  end

  // header decode
  assign header_target = head_data[1:0];
  assign header_slot = head_data[20:16];
  assign header_first = head_data[30:24];
  assign header_bad = header_target[1] || ((header_target == TARGET_SCALE) && (header_slot > 5'd23));
  assign header_slot_times9 = {header_slot, 3'd0} + 8'(header_slot);

  assign writes_pending = (|wm_wr_valid) | sm_wr_valid;

  // a new header waits for the last writes of the previous burst, so that
  // the burst fields below also cover every pending write
  assign header_pop = head_valid & ~burst_active & ~writes_pending;

  // hold-off into the half and slots of the running pass
  assign kernel_burst = (burst_target == TARGET_KERNEL) & ~burst_bad;
  assign scale_burst = (burst_target == TARGET_SCALE) & ~burst_bad;
  assign slot_end = 6'(cfg_scale_base) + 6'(cfg_cout);
  assign slot_in_use = (burst_slot >= cfg_scale_base) && (6'(burst_slot) < slot_end);
  assign held = pass_active & ((kernel_burst & (burst_half == cfg_half)) | (scale_burst & slot_in_use));

  // kernel words, three beats give four words
  always_comb begin
    word1 = head_data[63:16];
    two_words = 1'b0;
    case (phase)
      2'd1: word0 = {head_data[31:0], carry[15:0]};
      2'd2: begin
        word0 = {head_data[15:0], carry[31:0]};
        two_words = 1'b1;
      end
      default: word0 = head_data[47:0];
    endcase
  end

  assign kernel_plus = kernel[7] ? kernel : kernel + 8'd1;
  assign sram0 = sram_index;
  assign sram1 = (sram_index == 3'd5) ? 3'd0 : sram_index + 3'd1;
  assign kernel0 = kernel;
  assign kernel1 = (sram_index == 3'd5) ? kernel_plus : kernel;
  assign word0_ok = ~kernel0[7];
  assign word1_ok = two_words & ~kernel1[7];
  assign wm_busy = {2'b00, wm_wr_valid};
  assign kernel_room = (~word0_ok | ~wm_busy[sram0]) & (~word1_ok | ~wm_busy[sram1]);
  assign kernel_drop = ~word0_ok | (two_words & ~word1_ok);

  // scale words, the buffer takes a new word in the cycle its last one is written
  assign scale_room = scale_over | ~sm_wr_valid | sm_wr_done;

  // beat consumption
  always_comb begin
    payload_pop = 1'b0;
    if (head_valid && burst_active) begin
      if (burst_bad) begin
        payload_pop = 1'b1;
      end else if (!held) begin
        if (kernel_burst) begin
          payload_pop = kernel_room;
        end else begin
          payload_pop = scale_room;
        end
      end
    end
  end

  assign pop = header_pop | payload_pop;

  // burst state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_bad <= 1'b0;
      burst_target <= '0;
      burst_half <= 1'b0;
      burst_slot <= '0;
      load_error <= 1'b0;
    end else begin
      load_error <= (header_pop & header_bad) | (payload_pop & (burst_bad | (kernel_burst & kernel_drop) | (scale_burst & scale_over)));
      if (header_pop) begin
        burst_active <= ~head_last;
        burst_bad <= header_bad;
        burst_target <= header_target;
        burst_half <= head_data[8];
        burst_slot <= header_slot;
      end else if (payload_pop && head_last) begin
        burst_active <= 1'b0;
      end
    end
  end

  assign burst_open = burst_active | writes_pending;
  assign burst_unknown = (port_taken & expect_header) | (|(entry_valid & entry_header));

  // kernel word sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      carry <= '0;
      sram_index <= '0;
      kernel <= '0;
    end else if (header_pop) begin
      phase <= '0;
      sram_index <= '0;
      kernel <= {1'b0, header_first};
    end else if (payload_pop && kernel_burst) begin
      case (phase)
        2'd0: begin
          phase <= 2'd1;
          carry <= {16'd0, head_data[63:48]};
          sram_index <= sram1;
          kernel <= kernel1;
        end
        2'd1: begin
          phase <= 2'd2;
          carry <= head_data[63:32];
          sram_index <= sram1;
          kernel <= kernel1;
        end
        default: begin
          phase <= 2'd0;
          sram_index <= (sram_index >= 3'd4) ? sram_index - 3'd4 : sram_index + 3'd2;
          kernel <= (sram_index >= 3'd4) ? kernel_plus : kernel;
        end
      endcase
    end
  end

  // weight write buffers, one word per SRAM
  for (genvar j = 0; j < 6; j++) begin : g_wm_buffer
    assign wm_load[j] = payload_pop & kernel_burst & ((word0_ok & (sram0 == 3'(j))) | (word1_ok & (sram1 == 3'(j))));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wm_wr_valid[j] <= 1'b0;
      end else begin
        wm_wr_valid[j] <= (wm_wr_valid[j] & ~wm_wr_done[j]) | wm_load[j];
      end
    end

    // the word drives the macro's inputs directly, so it has no reset and a
    // reset inside the macro's hold window cannot change a write under way
    always_ff @(posedge clk) begin
      if (wm_load[j]) begin
        if (sram0 == 3'(j)) begin
          wm_wr_addr[8*j +: 8] <= {burst_half, kernel0[6:0]};
          wm_wr_data[48*j +: 48] <= word0;
        end else begin
          wm_wr_addr[8*j +: 8] <= {burst_half, kernel1[6:0]};
          wm_wr_data[48*j +: 48] <= word1;
        end
      end
    end
  end

  // scale write buffer
  assign sm_load = payload_pop & scale_burst & ~scale_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_wr_valid <= 1'b0;
      sm_wr_addr <= '0;
      sm_wr_data <= '0;
    end else begin
      sm_wr_valid <= (sm_wr_valid & ~sm_wr_done) | sm_load;
      if (sm_load) begin
        sm_wr_addr <= scale_addr;
        sm_wr_data <= head_data;
      end
    end
  end

  // scale word sequence, words 0 to 8 at 9*SLOT, word 9 at 216 + SLOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_word <= '0;
      scale_over <= 1'b0;
      scale_addr <= '0;
      word9_addr <= '0;
    end else if (header_pop) begin
      scale_word <= header_first[3:0];
      scale_over <= header_first > 7'd9;
      scale_addr <= (header_first <= 7'd8) ? header_slot_times9 + 8'(header_first) : 8'd216 + 8'(header_slot);
      word9_addr <= 8'd216 + 8'(header_slot);
    end else if (sm_load) begin
      if (scale_word == 4'd9) begin
        scale_over <= 1'b1;
      end else begin
        scale_word <= scale_word + 4'd1;
        scale_addr <= (scale_word == 4'd8) ? word9_addr : scale_addr + 8'd1;
      end
    end
  end

endmodule
