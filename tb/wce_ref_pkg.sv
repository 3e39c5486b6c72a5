`timescale 1ns/1ps

package wce_ref_pkg;

`ifdef WCE_REV_K5
  localparam bit REV_K5 = 1'b1;
  localparam int REVISION = 2;
`else
  localparam bit REV_K5 = 1'b0;
  localparam int REVISION = 1;
`endif

  // F(4x4,3x3) matrices, row major
  localparam int BT [36] = '{
    4,  0, -5,  0, 1, 0,
    0, -4, -4,  1, 1, 0,
    0,  4, -4, -1, 1, 0,
    0, -2, -1,  2, 1, 0,
    0,  2, -1, -2, 1, 0,
    0,  4,  0, -5, 0, 1
  };

  localparam int AT [24] = '{
    1,  1,  1,  1,  1, 0,
    0,  1, -1,  2, -2, 0,
    0,  1,  1,  4,  4, 0,
    0,  1, -1,  8, -8, 1
  };

  // F(2x2,5x5) matrices
  localparam int BT5 [36] = '{
    1, 0, -5,  0,  4, 0,
    0, 1,  1, -4, -4, 0,
    0, 1, -1, -4,  4, 0,
    0, 1,  2, -1, -2, 0,
    0, 1, -2, -1,  2, 0,
    0, 1,  0, -5,  0, 4
  };

  localparam int AT5 [12] = '{
    1, 1,  1, 2,  2, 0,
    0, 1, -1, 1, -1, 1
  };

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_PASS_SHAPE = 8'h04;
  localparam logic [7:0] REG_PASS_TILES = 8'h05;
  localparam logic [7:0] REG_PASS_MODE = 8'h06;
  localparam logic [7:0] REG_PASS_CLAMP = 8'h07;
  localparam logic [7:0] REG_BIN_SHIFT0 = 8'h08;

  localparam int STATUS_PASS_ACTIVE = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_FRAME_ERROR = 3;
  localparam int STATUS_LOAD_ERROR = 4;
  localparam int STATUS_CONFIG_ERROR = 5;
  localparam int STATUS_ACTIVE_HALF = 8;

  // readable bits of the configuration registers
  function automatic logic [31:0] register_mask(logic [7:0] addr);
    case (addr)
      REG_PASS_SHAPE: return 32'h0000_1fff;
      REG_PASS_TILES: return 32'h000f_ffff;
      REG_PASS_MODE:  return REV_K5 ? 32'h0101_1f01 : 32'h0001_1f01;
      REG_PASS_CLAMP: return 32'h0000_ffff;
      8'h08, 8'h09, 8'h0a, 8'h0b: return 32'hffff_ffff;
      8'h0c:          return 32'h0000_ffff;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // arithmetic

  function automatic longint saturate(longint x, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 64'sd1;
    low = -(64'sd1 <<< (bits - 1));
    if (x > high) return high;
    if (x < low) return low;
    return x;
  endfunction

  function automatic longint round_shift(longint x, int s);
    if (s == 0) return x;
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic int input_coefficient(bit kernel5, int index);
    return kernel5 ? BT5[index] : BT[index];
  endfunction

  function automatic int output_coefficient(bit kernel5, int index);
    return kernel5 ? AT5[index] : AT[index];
  endfunction

  // output tile side, 4 or 2
  function automatic int tile_side(bit kernel5);
    return kernel5 ? 2 : 4;
  endfunction

  function automatic void input_transform(input int d [36], output longint x [36], input bit kernel5 = 0);
    longint row [36];
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j++) begin
        row[6*i + j] = 0;
        for (int k = 0; k < 6; k++) row[6*i + j] += input_coefficient(kernel5, 6*i + k) * d[6*k + j];
      end
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j++) begin
        x[6*i + j] = 0;
        for (int k = 0; k < 6; k++) x[6*i + j] += row[6*i + k] * input_coefficient(kernel5, 6*j + k);
      end
  endfunction

  // y holds the output tile row major, n x n for side n
  function automatic void output_transform(input longint r [36], output longint y [16], input bit kernel5 = 0);
    longint row [24];
    int side;
    side = tile_side(kernel5);
    for (int i = 0; i < 16; i++) y[i] = 0;
    for (int i = 0; i < side; i++)
      for (int j = 0; j < 6; j++) begin
        row[6*i + j] = 0;
        for (int k = 0; k < 6; k++) row[6*i + j] += output_coefficient(kernel5, 6*i + k) * r[6*k + j];
      end
    for (int i = 0; i < side; i++)
      for (int j = 0; j < side; j++)
        for (int k = 0; k < 6; k++) y[side*i + j] += row[6*i + k] * output_coefficient(kernel5, 6*j + k);
  endfunction

  function automatic longint requantize(longint x, int shift);
    return saturate(round_shift(x, shift), 8);
  endfunction

  function automatic longint rescale(longint m, longint s);
    return saturate(round_shift(m * s, 14), 16);
  endfunction

  function automatic int channel_stage(longint y, longint bias, longint channel_scale, int shift,
                                       bit relu, int clamp_lo, int clamp_hi);
    longint z;
    longint q;
    z = saturate(y + bias, 25);
    q = round_shift(z * channel_scale, shift);
    if (relu && q < 0) q = 0;
    if (q < longint'(clamp_lo)) q = longint'(clamp_lo);
    if (q > longint'(clamp_hi)) q = longint'(clamp_hi);
    return int'(q);
  endfunction

  // formats

  function automatic logic [95:0] pack_tile_beat(int d [36], int beat);
    logic [95:0] data;
    for (int q = 0; q < 2; q++)
      for (int c = 0; c < 6; c++) data[8*(6*q + c) +: 8] = 8'(d[6*(2*beat + q) + c]);
    return data;
  endfunction

  function automatic void unpack_tile_beat(logic [95:0] data, int beat, ref int d [36]);
    for (int q = 0; q < 2; q++)
      for (int c = 0; c < 6; c++) d[6*(2*beat + q) + c] = int'($signed(data[8*(6*q + c) +: 8]));
  endfunction

  // a 5x5 output tile is one beat, value (r, c) at 2r + c, the upper half zero
  function automatic logic [63:0] pack_result_beat(int out [16], int beat, bit kernel5 = 0);
    logic [63:0] data;
    data = '0;
    if (kernel5)
      for (int v = 0; v < 4; v++) data[8*v +: 8] = 8'(out[v]);
    else
      for (int q = 0; q < 2; q++)
        for (int c = 0; c < 4; c++) data[8*(4*q + c) +: 8] = 8'(out[4*(2*beat + q) + c]);
    return data;
  endfunction

  function automatic int result_beats(bit kernel5);
    return kernel5 ? 1 : 2;
  endfunction

  function automatic logic [63:0] kernel_header(int half, int first);
    logic [63:0] header;
    header = '0;
    header[1:0] = 2'd0;
    header[8] = 1'(half);
    header[30:24] = 7'(first);
    return header;
  endfunction

  function automatic logic [63:0] scale_header(int slot, int first);
    logic [63:0] header;
    header = '0;
    header[1:0] = 2'd1;
    header[20:16] = 5'(slot);
    header[30:24] = 7'(first);
    return header;
  endfunction

  function automatic logic [63:0] slot_word9(int channel_scale, longint bias, int shift);
    logic [63:0] word;
    word = '0;
    word[15:0] = 16'(channel_scale);
    word[39:16] = 24'(bias);
    word[44:40] = 5'(shift);
    return word;
  endfunction

  class pass_config;
    int cin;
    int cout;
    int tiles;
    int half;
    int scale_base;
    bit relu;
    bit kernel5;
    int clamp_lo;
    int clamp_hi;
    int bin_shift [36];

    function logic [31:0] register_value(logic [7:0] addr);
      logic [31:0] value;
      value = '0;
      case (addr)
        REG_PASS_SHAPE: begin
          value[7:0] = 8'(cin);
          value[12:8] = 5'(cout);
        end
        REG_PASS_TILES: value[19:0] = 20'(tiles);
        REG_PASS_MODE: begin
          value[0] = 1'(half);
          value[12:8] = 5'(scale_base);
          value[16] = relu;
          value[24] = kernel5;
        end
        REG_PASS_CLAMP: begin
          value[7:0] = 8'(clamp_lo);
          value[15:8] = 8'(clamp_hi);
        end
        default:
          if (addr >= 8'h08 && addr <= 8'h0c)
            for (int q = 0; q < 8; q++)
              if (8*(int'(addr) - 8) + q < 36) value[4*q +: 4] = 4'(bin_shift[8*(int'(addr) - 8) + q]);
      endcase
      return value;
    endfunction

    // decode a shadow set, indexed by register address
    function void from_registers(logic [31:0] shadow [16]);
      cin = int'(shadow[4][7:0]);
      cout = int'(shadow[4][12:8]);
      tiles = int'(shadow[5][19:0]);
      half = int'(shadow[6][0]);
      scale_base = int'(shadow[6][12:8]);
      relu = shadow[6][16];
      kernel5 = REV_K5 && shadow[6][24];
      clamp_lo = int'($signed(shadow[7][7:0]));
      clamp_hi = int'($signed(shadow[7][15:8]));
      for (int b = 0; b < 36; b++) bin_shift[b] = int'(shadow[8 + b/8][4*(b%8) +: 4]);
    endfunction

    function bit in_range();
      return cin >= 1 && cin <= 128 && cout >= 1 && cout <= 24 && cin * cout <= 128 &&
             scale_base + cout <= 24 && tiles >= 1;
    endfunction

    function string describe();
      return $sformatf("%s CIN %0d COUT %0d TILES %0d HALF %0d SCALE_BASE %0d RELU %0d CLAMP %0d..%0d",
                       kernel5 ? "5x5" : "3x3", cin, cout, tiles, half, scale_base, relu, clamp_lo, clamp_hi);
    endfunction
  endclass

  // contents of the weight and scale memories as the load stream left them
  class memory_image;
    byte kernel [2][128][36];
    bit kernel_known [2][128];
    logic [63:0] slot_word [24][10];
    bit word_known [24][10];

    function new();
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 128; k++) kernel_known[h][k] = 0;
      for (int s = 0; s < 24; s++)
        for (int w = 0; w < 10; w++) word_known[s][w] = 0;
    endfunction

    // one output tile from the CIN input tiles of output channel co
    function string output_tile(pass_config cfg, int co, int pixels [], ref int out [16]);
      longint m [36];
      longint r [36];
      longint y [16];
      longint x [36];
      int d [36];
      int k;
      int slot;
      logic [63:0] word9;

      slot = cfg.scale_base + co;
      for (int w = 0; w < 10; w++)
        if (!word_known[slot][w]) return $sformatf("slot %0d word %0d was never loaded", slot, w);
      for (int ci = 0; ci < cfg.cin; ci++) begin
        k = co * cfg.cin + ci;
        if (!kernel_known[cfg.half][k]) return $sformatf("kernel %0d of half %0d was never loaded", k, cfg.half);
      end

      for (int b = 0; b < 36; b++) m[b] = 0;
      for (int ci = 0; ci < cfg.cin; ci++) begin
        for (int p = 0; p < 36; p++) d[p] = pixels[36*ci + p];
        input_transform(d, x, cfg.kernel5);
        k = co * cfg.cin + ci;
        for (int b = 0; b < 36; b++)
          m[b] += requantize(x[b], cfg.bin_shift[b]) * longint'(kernel[cfg.half][k][b]);
      end

      for (int b = 0; b < 36; b++)
        r[b] = rescale(m[b], longint'(shortint'(slot_word[slot][b/4] >> (16*(b%4)))));
      output_transform(r, y, cfg.kernel5);

      word9 = slot_word[slot][9];
      for (int i = 0; i < 16; i++)
        out[i] = channel_stage(y[i], longint'($signed(word9[39:16])), longint'(word9[15:0]),
                               int'(word9[44:40]), cfg.relu, cfg.clamp_lo, cfg.clamp_hi);
      return "";
    endfunction
  endclass

  // xorshift, the same sequence in every simulator
  class random_source;
    int unsigned state = 32'h1234_5678;

    function void seed(int value);
      state = 32'h9e37_79b9 ^ (32'(value) * 32'h85eb_ca6b);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  class tile_beat;
    logic [95:0] data;
    bit last;
    int gap;
    int pass_id;
    int tile;
    int co;
    int ci;
    int beat;
  endclass

  class load_beat;
    logic [63:0] data;
    bit last;
    int gap;
  endclass

  class result_beat;
    logic [63:0] data;
    bit last;
    int pass_id;
    int tile;
    int co;
    int beat;
    bit pass_end;
    longint tile_last_cycle;
  endclass

  class pass_record;
    int id;
    pass_config cfg;
    int pixels [];
    bit started;
    bit ended;
    bit aborted;
    longint start_cycle;
    longint end_cycle;
    int results;
    longint steps;
    longint first_issue;
    longint last_issue;

    function new(int id, pass_config cfg);
      this.id = id;
      this.cfg = cfg;
      pixels = new[36 * cfg.cin];
      first_issue = -1;
    endfunction

    // direct-equivalent multiply-accumulates a cycle, from the first step's issue to a step after the last
    function real macs_per_cycle(int step_cycles);
      int taps;
      taps = cfg.kernel5 ? 4 * 25 : 16 * 9;
      if (steps == 0) return 0.0;
      return real'(taps) * real'(steps) / real'(last_issue - first_issue + step_cycles);
    endfunction

    function bit running();
      return started && !ended && !aborted;
    endfunction
  endclass

  class reg_request;
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int hold;
    bit done;
    bit completed;
  endclass

  // random traffic and the source queues it fills
  class stimulus;
    random_source rng;
    tile_beat tiles [$];
    load_beat loads [$];
    int kernel5_pct = 0;

    function new(random_source rng);
      this.rng = rng;
    endfunction

    function int pick_gap(int gap_pct, int gap_max);
      if (gap_pct == 0 || !rng.chance(gap_pct)) return 0;
      return rng.range(1, gap_max);
    endfunction

    function logic [63:0] random64();
      return {rng.next(), rng.next()};
    endfunction

    // bits that no field of a header uses
    function logic [63:0] header_noise();
      logic [63:0] noise;
      noise = random64();
      noise[1:0] = 2'b00;
      noise[8] = 1'b0;
      noise[20:16] = 5'd0;
      noise[30:24] = 7'd0;
      return noise;
    endfunction

    function void push_load(logic [63:0] data, bit last, int gap);
      load_beat beat;
      beat = new();
      beat.data = data;
      beat.last = last;
      beat.gap = gap;
      loads.push_back(beat);
    endfunction

    function void kernel_header_beat(int half, int first, bit last, int gap_pct, int gap_max);
      logic [63:0] header;
      header = kernel_header(half, first) | header_noise();
      header[20:16] = 5'(rng.next());
      push_load(header, last, pick_gap(gap_pct, gap_max));
    endfunction

    // payload beats of a byte stream, random filler after the last whole kernel
    function void kernel_payload(byte stream [$], int gap_pct, int gap_max);
      logic [63:0] word;
      int beats;
      beats = (stream.size() + 7) / 8;
      for (int n = 0; n < beats; n++) begin
        for (int b = 0; b < 8; b++)
          word[8*b +: 8] = (8*n + b < stream.size()) ? stream[8*n + b] : 8'(rng.next());
        push_load(word, n == beats - 1, pick_gap(gap_pct, gap_max));
      end
    endfunction

    function void kernel_burst(int half, int first, int count, int gap_pct, int gap_max, bit extreme);
      byte stream [$];
      kernel_header_beat(half, first, count == 0, gap_pct, gap_max);
      for (int i = 0; i < 36 * count; i++)
        stream.push_back(extreme ? byte'(rng.chance(50) ? -128 : 127) : byte'(rng.next()));
      kernel_payload(stream, gap_pct, gap_max);
    endfunction

    function logic [63:0] scale_word(bit extreme);
      logic [63:0] word;
      for (int q = 0; q < 4; q++)
        word[16*q +: 16] = extreme ? (rng.chance(50) ? 16'h8000 : 16'h7fff) : 16'(rng.range(-6000, 6000));
      return word;
    endfunction

    function logic [63:0] word9(bit extreme);
      if (extreme)
        return slot_word9(rng.chance(50) ? 65535 : rng.range(0, 65535),
                          rng.chance(50) ? -(1 <<< 23) : (1 <<< 23) - 1, rng.range(0, 31));
      return slot_word9(rng.range(128, 2047), longint'(rng.range(-(1 <<< 18), 1 <<< 18)), rng.range(17, 22));
    endfunction

    // half_bit below 0 leaves the ignored HALF bit of the header random
    function void word_burst(int slot, int first, logic [63:0] words [$], int gap_pct, int gap_max,
                             int half_bit = -1);
      logic [63:0] header;
      header = scale_header(slot, first) | header_noise();
      header[8] = 1'(rng.next());
      if (half_bit >= 0) header[8] = 1'(half_bit);
      push_load(header, words.size() == 0, pick_gap(gap_pct, gap_max));
      foreach (words[i]) push_load(words[i], i == words.size() - 1, pick_gap(gap_pct, gap_max));
    endfunction

    function void slot_burst(int slot, int gap_pct, int gap_max, bit extreme);
      logic [63:0] words [$];
      for (int w = 0; w < 9; w++) words.push_back(scale_word(extreme && rng.chance(50)));
      words.push_back(word9(extreme));
      word_burst(slot, 0, words, gap_pct, gap_max);
    endfunction

    // kernels and slots of one pass, the kernels in bursts of random length
    function void pass_loads(pass_config cfg, int gap_pct, int gap_max, bit extreme);
      int total;
      int first;
      int count;
      total = cfg.cin * cfg.cout;
      first = 0;
      while (first < total) begin
        count = rng.chance(50) ? total - first : rng.range(1, total - first);
        kernel_burst(cfg.half, first, count, gap_pct, gap_max, extreme);
        first += count;
      end
      for (int co = 0; co < cfg.cout; co++) slot_burst(cfg.scale_base + co, gap_pct, gap_max, extreme);
    endfunction

    function pass_config random_config(int cin, int cout, int tiles, int half, int scale_base);
      pass_config cfg;
      cfg = new();
      cfg.cin = cin;
      cfg.cout = cout;
      cfg.tiles = tiles;
      cfg.half = half;
      cfg.scale_base = scale_base;
      cfg.relu = rng.chance(40);
      if (rng.chance(20)) begin
        cfg.clamp_lo = -128;
        cfg.clamp_hi = 127;
      end else begin
        cfg.clamp_lo = rng.range(-128, 10);
        cfg.clamp_hi = rng.range(cfg.clamp_lo, 127);
      end
      for (int b = 0; b < 36; b++) cfg.bin_shift[b] = rng.chance(10) ? rng.range(0, 15) : rng.range(3, 8);
      if (kernel5_pct > 0) cfg.kernel5 = rng.chance(kernel5_pct);
      return cfg;
    endfunction

    function int pixel(int profile);
      case (profile)
        1: return rng.chance(50) ? -128 : 127;
        2: return rng.range(-16, 16);
        3: return rng.range(-1, 1);
        default: return rng.range(-128, 127);
      endcase
    endfunction

    // every tile position sends its input tiles once for every output channel;
    // gap_mode 1 holds back the last beat of every CIN = 3 channel by ten cycles
    function void tile_stream(pass_record p, int gap_pct, int gap_max, int profile, int gap_mode);
      int pixels [];
      int d [36];
      tile_beat beat;
      pass_config cfg;
      cfg = p.cfg;
      pixels = new[36 * cfg.cin];
      for (int t = 0; t < cfg.tiles; t++) begin
        foreach (pixels[i]) pixels[i] = pixel(profile);
        for (int co = 0; co < cfg.cout; co++)
          for (int ci = 0; ci < cfg.cin; ci++)
            for (int j = 0; j < 3; j++) begin
              for (int i = 0; i < 36; i++) d[i] = pixels[36*ci + i];
              beat = new();
              beat.data = pack_tile_beat(d, j);
              beat.last = (j == 2) && (ci == cfg.cin - 1);
              beat.gap = pick_gap(gap_pct, gap_max);
              if (gap_mode == 1 && cfg.cin == 3) beat.gap = (ci == 2 && j == 2) ? 10 : 0;
              beat.pass_id = p.id;
              beat.tile = t;
              beat.co = co;
              beat.ci = ci;
              beat.beat = j;
              tiles.push_back(beat);
            end
      end
    endfunction
  endclass

endpackage
