`timescale 1ns/1ps

// reset and clock delays come from plusargs
/* verilator lint_off ZERODLY */

module wce_tb;
  import wce_ref_pkg::*;

  localparam int LATENCY_NOMINAL = 34;
  localparam int STEP_CYCLES = 4;
  localparam real MACS_EXPECTED = 36.0;
  localparam real MACS5_EXPECTED = 25.0;
  localparam int ACK_LIMIT = 4;
  localparam int STALL_LIMIT = 40000;
  localparam int FREE_LOAD_WAIT = 40;
  localparam int MAX_ERRORS = 20;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        tile_valid = 1'b0;
  wire         tile_ready;
  logic [95:0] tile_data = '0;
  logic        tile_last = 1'b0;
  logic        load_valid = 1'b0;
  wire         load_ready;
  logic [63:0] load_data = '0;
  logic        load_last = 1'b0;
  wire         res_valid;
  logic        res_ready = 1'b0;
  wire  [63:0] res_data;
  wire         res_last;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wce dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_data  (tile_data),
    .tile_last  (tile_last),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_data  (load_data),
    .load_last  (load_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state

  string        test_name = "workload";
  int           seed = 1;
  random_source rng = new();
  stimulus      stim = new(rng);
  int           errors = 0;
  bit           finished = 0;
  real          core_period = 6.734;
  real          cfg_phase = 0.0;
  realtime      last_core_rise = 0;
  realtime      last_cfg_rise = 0;
  longint       core_cycle = 0;
  longint       cfg_cycle = 0;

  memory_image  image = new();
  pass_record   passes [$];
  logic [31:0]  shadow [16];
  bit           shadow_known [16];
  reg_request   reg_requests [$];
  result_beat   expect_queue [$];

  // stream sources and sink
  bit           tile_offered = 0;
  bit           tile_wait_armed = 0;
  int           tile_wait = 0;
  bit           load_offered = 0;
  bit           load_wait_armed = 0;
  int           load_wait = 0;
  bit           ready_random = 0;
  int           ready_pct = 100;
  int           stretch_permille = 0;
  int           stretch_max = 20;
  int           mid_tile_stretch_pct = 0;
  int           ready_low_left = 0;
  bit           mid_tile_hint = 0;
  int           end_hold_pct = 0;

  // load stream decode
  bit           burst_open = 0;
  int           burst_target;
  int           burst_half;
  int           burst_slot;
  int           burst_first;
  int           burst_beats;
  int           burst_kernels;
  byte          burst_bytes [$];
  int           burst_id = 0;
  longint       kernel_written [2][128];
  longint       word_written [24][10];
  int           kernel_burst [2][128];
  int           word_burst [24][10];
  longint       last_load_cycle = 0;
  int           held_cycles = 0;
  bit           check_free_loads = 0;
  int           free_wait = 0;

  // result port
  bit           res_prev_valid = 0;
  bit           res_prev_taken = 0;
  logic [63:0]  res_prev_data;
  logic         res_prev_last;
  longint       res_offer_cycle = 0;
  longint       results_taken = 0;
  longint       last_progress = 0;

  // figures
  bit           measure_latency = 0;
  int           latency_max = 0;
  int           latency_tiles = 0;

  // resets and register port
  int           core_since_release = 0;
  int           cfg_since_release = 0;
  bit           no_pass_window = 0;
  int           ack_wait = 0;
  bit           reg_prev_req = 0;
  bit           reg_prev_ack = 0;
  logic [7:0]   reg_prev_addr = '0;

  function automatic int unsigned random32();
    return rng.next();
  endfunction

  function automatic int urange(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  function automatic void finish_bench();
    if (finished) return;
    finished = 1;
    $display("summary: test %s, seed %0d, passes %0d, result beats %0d, errors %0d",
             test_name, seed, passes.size(), results_taken, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= MAX_ERRORS && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.734;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    rng.seed(seed);
    cfg_phase = 0.5 + real'(random32() % 19000) / 1000.0;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        if (core_clk) last_core_rise = $realtime;
      end
      begin
        #(cfg_phase);
        forever begin
          #10.0;
          cfg_clk = ~cfg_clk;
          if (cfg_clk) last_cfg_rise = $realtime;
        end
      end
    join_none
  end

  // reset edges are kept 0.4 ns away from both clock edges
  function automatic bit near_clock_edge();
    realtime now;
    now = $realtime;
    return (now - last_core_rise < 0.4) || (last_core_rise + core_period - now < 0.4) ||
           (now - last_cfg_rise < 0.4) || (last_cfg_rise + 20.0 - now < 0.4);
  endfunction

  task automatic clear_of_edges();
    while (near_clock_edge()) #0.25;
  endtask

  // stream sources, driven at the falling edge

  always @(negedge core_clk) begin
    if (!tile_offered && stim.tiles.size() > 0) begin
      if (!tile_wait_armed) begin
        tile_wait = stim.tiles[0].gap;
        tile_wait_armed = 1;
      end
      if (tile_wait > 0) tile_wait--;
      else begin
        tile_offered = 1;
        tile_wait_armed = 0;
      end
    end
    tile_valid <= tile_offered;
    if (tile_offered) begin
      tile_data <= stim.tiles[0].data;
      tile_last <= stim.tiles[0].last;
    end else begin
      tile_data <= {random32(), random32(), random32()};
      tile_last <= random32() % 2 == 1;
    end
  end

  always @(negedge core_clk) begin
    if (!load_offered && stim.loads.size() > 0) begin
      if (!load_wait_armed) begin
        load_wait = stim.loads[0].gap;
        load_wait_armed = 1;
      end
      if (load_wait > 0) load_wait--;
      else begin
        load_offered = 1;
        load_wait_armed = 0;
      end
    end
    load_valid <= load_offered;
    if (load_offered) begin
      load_data <= stim.loads[0].data;
      load_last <= stim.loads[0].last;
    end else begin
      load_data <= {random32(), random32()};
      load_last <= random32() % 2 == 1;
    end
  end

  always @(negedge core_clk) begin
    if (!ready_random) res_ready <= 1'b1;
    else if (ready_low_left > 0) begin
      ready_low_left--;
      res_ready <= 1'b0;
    end else if ((mid_tile_hint && chance(mid_tile_stretch_pct)) ||
                 int'(random32() % 1000) < stretch_permille) begin
      ready_low_left = urange(20, stretch_max);
      res_ready <= 1'b0;
    end else res_ready <= chance(ready_pct);
    mid_tile_hint = 0;
  end

  // core side observation, sampled at the rising edge

  function automatic string pass_progress(pass_record p);
    int tiles_left;
    int results_left;
    tiles_left = 0;
    results_left = 0;
    foreach (stim.tiles[i]) if (stim.tiles[i].pass_id == p.id) tiles_left++;
    foreach (expect_queue[i]) if (expect_queue[i].pass_id == p.id) results_left++;
    return $sformatf("%0d tile beats and %0d result beats to go, %0d cycles after its first beat",
                     tiles_left, results_left, core_cycle - p.start_cycle);
  endfunction

  function automatic pass_record pass_using(bit is_kernel, int half, int slot);
    foreach (passes[i]) begin
      if (!passes[i].running()) continue;
      if (is_kernel && passes[i].cfg.half == half) return passes[i];
      if (!is_kernel && slot >= passes[i].cfg.scale_base && slot < passes[i].cfg.scale_base + passes[i].cfg.cout)
        return passes[i];
    end
    return null;
  endfunction

  // no pass that is committed and not yet ended uses the half or slot of the open burst
  function automatic bit payload_free();
    if (!check_free_loads || !burst_open || burst_target > 1 || (burst_target == 1 && burst_slot > 23)) return 0;
    foreach (passes[i]) begin
      if (passes[i].ended || passes[i].aborted) continue;
      if (burst_target == 0 && passes[i].cfg.half == burst_half) return 0;
      if (burst_target == 1 && burst_slot >= passes[i].cfg.scale_base &&
          burst_slot < passes[i].cfg.scale_base + passes[i].cfg.cout)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit payload_in_use();
    if (!burst_open || burst_target > 1) return 0;
    return pass_using(burst_target == 0, burst_half, burst_slot) != null;
  endfunction

  function automatic void check_held_off();
    pass_record p;
    p = pass_using(burst_target == 0, burst_half, burst_slot);
    if (p == null) return;
    if (burst_target == 0)
      fail($sformatf("kernel payload beat %0d into half %0d taken while pass %0d uses it (%s)", burst_beats,
                     burst_half, p.id, pass_progress(p)));
    else
      fail($sformatf("scale payload beat %0d into slot %0d taken while pass %0d uses it (%s)", burst_beats,
                     burst_slot, p.id, pass_progress(p)));
  endfunction

  function automatic void take_load();
    logic [63:0] data;
    int word;
    void'(stim.loads.pop_front());
    load_offered = 0;
    data = load_data;
    if (!burst_open) begin
      burst_target = int'(data[1:0]);
      burst_half = int'(data[8]);
      burst_slot = int'(data[20:16]);
      burst_first = int'(data[30:24]);
      burst_beats = 0;
      burst_kernels = 0;
      burst_bytes.delete();
      burst_open = !load_last;
      burst_id++;
      return;
    end
    burst_beats++;
    if (burst_target == 0) begin
      check_held_off();
      for (int b = 0; b < 8; b++) burst_bytes.push_back(byte'(data[8*b +: 8]));
      while (burst_bytes.size() >= 36) begin
        if (burst_first + burst_kernels <= 127) begin
          for (int b = 0; b < 36; b++) image.kernel[burst_half][burst_first + burst_kernels][b] = burst_bytes[b];
          image.kernel_known[burst_half][burst_first + burst_kernels] = 1;
          kernel_written[burst_half][burst_first + burst_kernels] = core_cycle;
          kernel_burst[burst_half][burst_first + burst_kernels] = burst_id;
        end
        for (int b = 0; b < 36; b++) void'(burst_bytes.pop_front());
        burst_kernels++;
      end
    end else if (burst_target == 1 && burst_slot <= 23) begin
      word = burst_first + burst_beats - 1;
      if (word <= 9) begin
        check_held_off();
        image.slot_word[burst_slot][word] = data;
        image.word_known[burst_slot][word] = 1;
        word_written[burst_slot][word] = core_cycle;
        word_burst[burst_slot][word] = burst_id;
      end
    end
    if (load_last) begin
      burst_open = 0;
      last_load_cycle = core_cycle;
    end
  endfunction

  function automatic void take_tile();
    tile_beat beat;
    pass_record p;
    int group [36];
    int out [16];
    int beats;
    string problem;
    result_beat expected;
    beat = stim.tiles.pop_front();
    tile_offered = 0;
    if (beat.pass_id < 0) return;
    p = passes[beat.pass_id];
    if (!p.started) begin
      p.started = 1;
      p.start_cycle = core_cycle;
      foreach (passes[i])
        if (passes[i].id < p.id && !passes[i].ended && !passes[i].aborted)
          fail($sformatf("first tile beat of pass %0d taken before pass %0d ended", p.id, passes[i].id));
    end

    for (int i = 0; i < 36; i++) group[i] = p.pixels[36*beat.ci + i];
    unpack_tile_beat(tile_data, beat.beat, group);
    for (int i = 0; i < 36; i++) p.pixels[36*beat.ci + i] = group[i];

    if (beat.beat == 2) begin
      p.steps++;
      if (p.first_issue < 0) p.first_issue = core_cycle;
      p.last_issue = core_cycle;
    end
    if (beat.beat != 2 || beat.ci != p.cfg.cin - 1) return;

    problem = image.output_tile(p.cfg, beat.co, p.pixels, out);
    if (problem != "") fail($sformatf("reference for pass %0d: %s", p.id, problem));
    beats = result_beats(p.cfg.kernel5);
    for (int j = 0; j < beats; j++) begin
      expected = new();
      expected.data = pack_result_beat(out, j, p.cfg.kernel5);
      expected.last = (j == beats - 1);
      expected.pass_id = p.id;
      expected.tile = beat.tile;
      expected.co = beat.co;
      expected.beat = j;
      expected.pass_end = (j == beats - 1) && beat.tile == p.cfg.tiles - 1 && beat.co == p.cfg.cout - 1;
      expected.tile_last_cycle = core_cycle;
      expect_queue.push_back(expected);
    end

    // results of a pass end wait in the engine while the next pass is committed
    if (beat.tile == p.cfg.tiles - 1 && beat.co == p.cfg.cout - 1 && ready_random && end_hold_pct > 0 &&
        chance(end_hold_pct))
      ready_low_left = urange(40, 120);
  endfunction

  function automatic void observe_result();
    bit valid_now;
    bit taken;
    result_beat expected;
    int latency;
    valid_now = (res_valid === 1'b1);
    if (valid_now && (!res_prev_valid || res_prev_taken)) res_offer_cycle = core_cycle - 1;
    if (res_prev_valid && !res_prev_taken) begin
      if (!valid_now) fail("res_valid fell before the beat was taken");
      else if (res_data !== res_prev_data || res_last !== res_prev_last)
        fail($sformatf("result beat changed while offered: %h/%b to %h/%b",
                       res_prev_data, res_prev_last, res_data, res_last));
    end
    taken = valid_now && res_ready;
    res_prev_valid = valid_now;
    res_prev_taken = taken;
    res_prev_data = res_data;
    res_prev_last = res_last;
    if (!taken) return;

    results_taken++;
    last_progress = core_cycle;
    if (res_last === 1'b0) mid_tile_hint = 1;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result beat %h last %b", res_data, res_last));
      return;
    end
    expected = expect_queue.pop_front();
    if (res_data !== expected.data || res_last !== expected.last)
      fail($sformatf("result mismatch, pass %0d tile %0d co %0d beat %0d: got %h last %b, expected %h last %b",
                     expected.pass_id, expected.tile, expected.co, expected.beat,
                     res_data, res_last, expected.data, expected.last));
    // latency is measured only in runs that keep res_ready high, where it is exact
    if (expected.beat == 0 && expected.pass_id >= 0 && measure_latency) begin
      latency = int'(res_offer_cycle - expected.tile_last_cycle);
      latency_tiles++;
      if (latency > latency_max) latency_max = latency;
      if (latency != LATENCY_NOMINAL)
        fail($sformatf("latency %0d cycles for pass %0d (%s) tile %0d co %0d, expected %0d",
                       latency, expected.pass_id, passes[expected.pass_id].cfg.describe(), expected.tile,
                       expected.co, LATENCY_NOMINAL));
    end
    if (expected.pass_end) begin
      passes[expected.pass_id].ended = 1;
      passes[expected.pass_id].end_cycle = core_cycle;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) core_since_release = 0;
    else core_since_release++;

    if (core_since_release <= 2) begin
      // from a random power-up state the reset edge can be lost, so the first edge is not checked
      if (core_cycle > 1 && (tile_ready !== 1'b0 || load_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("tile_ready %b load_ready %b res_valid %b in core reset or the two cycles after it",
                       tile_ready, load_ready, res_valid));
      res_prev_valid = 0;
      res_prev_taken = 0;
    end else begin
      if ($isunknown({tile_ready, load_ready, res_valid}))
        fail($sformatf("unknown handshake output: tile_ready %b load_ready %b res_valid %b",
                       tile_ready, load_ready, res_valid));
      if (no_pass_window && tile_ready === 1'b1) fail("tile_ready high while no pass may be active");

      observe_result();
      if (tile_valid && tile_ready === 1'b1 && tile_offered) begin
        last_progress = core_cycle;
        take_tile();
      end
      if (load_valid && load_ready !== 1'b1 && load_offered && payload_in_use()) held_cycles++;

      // payload into an unused half or slot waits for memory cycles only, never for a pass end
      if (load_valid && load_ready !== 1'b1 && load_offered && payload_free()) free_wait++;
      else free_wait = 0;
      if (free_wait == FREE_LOAD_WAIT)
        fail($sformatf("%s payload beat %0d into unused %s %0d held off for %0d cycles",
                       burst_target == 0 ? "kernel" : "scale", burst_beats, burst_target == 0 ? "half" : "slot",
                       burst_target == 0 ? burst_half : burst_slot, FREE_LOAD_WAIT));
      if (load_valid && load_ready === 1'b1 && load_offered) begin
        last_progress = core_cycle;
        take_load();
      end
    end

    if (stim.tiles.size() == 0 && stim.loads.size() == 0 && expect_queue.size() == 0)
      last_progress = core_cycle;
    else if (core_cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("no progress for %0d cycles: %0d tile beats, %0d load beats, %0d results waiting",
                     STALL_LIMIT, stim.tiles.size(), stim.loads.size(), expect_queue.size()));
      finish_bench();
    end
  end

  // register port observation
  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      cfg_since_release = 0;
      if (cfg_cycle > 1 && reg_ack !== 1'b0) fail($sformatf("reg_ack %b in register reset", reg_ack));
      ack_wait = 0;
      reg_prev_req = 0;
      reg_prev_ack = 0;
    end else begin
      cfg_since_release++;
      if (cfg_since_release > 3 && $isunknown(reg_ack)) fail("reg_ack unknown");
      // a request is registered at the third edge after the release at the earliest,
      // so reg_ack, a flip-flop behind it, rises at the fourth
      if (cfg_since_release <= 4 && cfg_cycle > 1 && reg_ack === 1'b1)
        fail($sformatf("reg_ack high %0d cfg_clk edges after a register reset", cfg_since_release - 1));
      if (reg_prev_ack && reg_prev_req && reg_ack !== 1'b1)
        fail($sformatf("reg_ack fell while reg_req was high (address %h)", reg_prev_addr));
      if (!reg_prev_ack && reg_ack === 1'b1 && !reg_prev_req) fail("reg_ack rose without a request");
      // the count starts once the register reset synchronizer has released
      if (reg_req && reg_ack !== 1'b1 && cfg_since_release > 2) ack_wait++;
      if (reg_ack === 1'b1 && !reg_prev_ack) begin
        if (ack_wait > ACK_LIMIT && !(reg_write && reg_addr >= 8'h04 && reg_addr <= 8'h0c))
          fail($sformatf("access to %h acknowledged after %0d cycles", reg_addr, ack_wait));
        ack_wait = 0;
      end
      reg_prev_req = reg_req;
      reg_prev_ack = (reg_ack === 1'b1);
      reg_prev_addr = reg_addr;
    end
  end

  // register port master, four-phase, driven at the falling edge

  initial begin : register_master
    reg_request request;
    int waited;
    forever begin
      @(negedge cfg_clk);
      if (reg_requests.size() == 0) continue;
      request = reg_requests.pop_front();
      reg_req = 1'b1;
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.write ? request.wdata : random32();
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) break;
        if (reg_ack === 1'b1) begin
          request.rdata = reg_rdata;
          request.completed = 1;
          break;
        end
        if (++waited > 50000) begin
          fail($sformatf("no reg_ack for the access to %h", request.addr));
          break;
        end
      end
      for (int i = 0; i < request.hold && request.completed && cfg_rst_n; i++) @(posedge cfg_clk);
      @(negedge cfg_clk);
      reg_req = 1'b0;
      reg_write = random32() % 2 == 1;
      reg_addr = 8'(random32());
      reg_wdata = random32();
      waited = 0;
      while (request.completed && cfg_rst_n) begin
        @(posedge cfg_clk);
        if (!cfg_rst_n || reg_ack !== 1'b1) break;
        if (++waited > 100) begin
          fail($sformatf("reg_ack stayed high after reg_req fell (address %h)", request.addr));
          break;
        end
      end
      if (request.write && request.addr >= 8'h04 && request.addr <= 8'h0c) begin
        shadow[request.addr[3:0]] = request.wdata;
        shadow_known[request.addr[3:0]] = request.completed;
      end
      request.done = 1;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed, input int hold = 0);
    reg_request request;
    request = new();
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.hold = hold;
    reg_requests.push_back(request);
    while (!request.done) @(posedge cfg_clk);
    rdata = request.rdata;
    completed = request.completed;
  endtask

  task automatic reg_write32(logic [7:0] addr, logic [31:0] data, int hold = 0);
    logic [31:0] unused;
    bit completed;
    reg_access(1, addr, data, unused, completed, hold);
    if (!completed && cfg_rst_n) fail($sformatf("write to %h not completed", addr));
  endtask

  task automatic reg_read32(logic [7:0] addr, output logic [31:0] data, input int hold = 0);
    bit completed;
    reg_access(0, addr, '0, data, completed, hold);
    if (!completed && cfg_rst_n) fail($sformatf("read of %h not completed", addr));
  endtask

  task automatic check_register(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read32(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read32(REG_STATUS, status);
  endtask

  // poll STATUS until every bit of mask reads 0
  task automatic wait_status_clear(logic [31:0] mask, string what, int limit = 20000);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if ((status & mask) === 32'd0) return;
      repeat (4) @(posedge cfg_clk);
    end
    fail($sformatf("%s: STATUS %h did not clear %h", what, status, mask));
    finish_bench();
  endtask

  // configuration and commit

  task automatic write_config(pass_config cfg, int hold = 0);
    for (int addr = 4; addr <= 12; addr++) reg_write32(8'(addr), cfg.register_value(8'(addr)), hold);
  endtask

  function automatic pass_record new_pass();
    pass_config cfg;
    pass_record p;
    cfg = new();
    cfg.from_registers(shadow);
    for (int addr = 4; addr <= 12; addr++)
      if (!shadow_known[addr]) fail($sformatf("configuration register %h unknown at commit", addr));
    p = new(passes.size(), cfg);
    passes.push_back(p);
    return p;
  endfunction

  task automatic commit_pass(pass_record p, int hold = 0);
    wait_status_clear(32'h6, "before COMMIT");
    reg_write32(REG_CTRL, 32'h1, hold);
  endtask

  task automatic commit(output pass_record p);
    wait_status_clear(32'h6, "before COMMIT");
    p = new_pass();
    reg_write32(REG_CTRL, 32'h1);
  endtask

  // configure, commit and stream one pass
  task automatic run_pass(pass_config cfg, output pass_record p, input int gap_pct = 0, input int gap_max = 4);
    write_config(cfg);
    commit(p);
    stim.tile_stream(p, gap_pct, gap_max, urange(0, 2), 0);
  endtask

  // waits

  task automatic wait_loads(string what);
    for (int i = 0; i < 200000; i++) begin
      if (stim.loads.size() == 0 && !load_offered) return;
      @(posedge core_clk);
    end
    fail($sformatf("%s: %0d load beats not taken", what, stim.loads.size()));
    finish_bench();
  endtask

  task automatic wait_pass_started(pass_record p);
    for (int i = 0; i < 200000 && !p.started; i++) @(posedge core_clk);
    if (!p.started) fail($sformatf("pass %0d did not start", p.id));
  endtask

  task automatic wait_tiles_taken(pass_record p);
    bit pending;
    for (int i = 0; i < 200000; i++) begin
      pending = 0;
      foreach (stim.tiles[n]) if (stim.tiles[n].pass_id == p.id) pending = 1;
      if (!pending) return;
      @(posedge core_clk);
    end
    fail($sformatf("tile beats of pass %0d not taken: %s", p.id, pass_progress(p)));
    finish_bench();
  endtask

  task automatic wait_pass_end(pass_record p);
    for (int i = 0; i < 400000; i++) begin
      if (p.ended || p.aborted) return;
      @(posedge core_clk);
    end
    fail($sformatf("pass %0d (%s) did not end: %s", p.id, p.cfg.describe(), pass_progress(p)));
    finish_bench();
  endtask

  task automatic wait_idle(string what);
    for (int i = 0; i < 400000; i++) begin
      if (stim.tiles.size() == 0 && !tile_offered && stim.loads.size() == 0 && !load_offered &&
          expect_queue.size() == 0) return;
      @(posedge core_clk);
    end
    fail($sformatf("%s: not idle, %0d tile beats, %0d load beats, %0d results waiting",
                   what, stim.tiles.size(), stim.loads.size(), expect_queue.size()));
    finish_bench();
  endtask

  // a window in which no pass may start
  task automatic check_no_pass(string what);
    logic [31:0] status;
    no_pass_window = 1;
    repeat (30) @(posedge cfg_clk);
    read_status(status);
    no_pass_window = 0;
    if (status[STATUS_PASS_ACTIVE] !== 1'b0 || status[STATUS_COMMIT_PENDING] !== 1'b0)
      fail($sformatf("%s: STATUS %h shows a pass or a pending commit", what, status));
  endtask

  // resets

  function automatic void core_reset_flush();
    stim.tiles.delete();
    tile_offered = 0;
    tile_wait_armed = 0;
    stim.loads.delete();
    load_offered = 0;
    load_wait_armed = 0;
    expect_queue.delete();
    res_prev_valid = 0;
    foreach (passes[i]) if (!passes[i].ended) passes[i].aborted = 1;
    // words of an open or just finished burst may not have reached the memory
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < 128; k++)
        if (core_cycle - kernel_written[h][k] < 24 || (burst_open && kernel_burst[h][k] == burst_id))
          image.kernel_known[h][k] = 0;
    for (int s = 0; s < 24; s++)
      for (int w = 0; w < 10; w++)
        if (core_cycle - word_written[s][w] < 24 || (burst_open && word_burst[s][w] == burst_id))
          image.word_known[s][w] = 0;
    burst_open = 0;
    burst_bytes.delete();
  endfunction

  task automatic assert_core_reset();
    clear_of_edges();
    core_rst_n = 1'b0;
    core_reset_flush();
  endtask

  task automatic release_core_reset();
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real length);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic pulse_cfg_reset(real length);
    clear_of_edges();
    cfg_rst_n = 1'b0;
    #(length);
    clear_of_edges();
    cfg_rst_n = 1'b1;
  endtask

  function automatic real min_reset_ns();
    return (4.0 * core_period > 80.0) ? 4.0 * core_period : 80.0;
  endfunction

  task automatic power_up(real length);
    #1.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(length);
    release_core_reset();
    clear_of_edges();
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    wait_status_clear(32'h4, "power-up");
  endtask

  task automatic set_sink_random(int percent, int permille, int longest, int mid_tile_pct);
    ready_random = 1;
    ready_pct = percent;
    stretch_permille = permille;
    stretch_max = longest;
    mid_tile_stretch_pct = mid_tile_pct;
  endtask

  // runs

  // one pass with res_ready and tile_valid high, its loads taken first
  task automatic run_steady_pass(pass_config cfg, output pass_record p, input int profile = 0);
    stim.pass_loads(cfg, 0, 0, 0);
    wait_loads("steady pass loads");
    write_config(cfg);
    commit(p);
    stim.tile_stream(p, 0, 0, profile, 0);
    wait_pass_end(p);
  endtask

  // a step every STEP_CYCLES, 144 multiply-accumulates a 3x3 step and 100 a 5x5 step
  function automatic void check_step_rate(pass_record p, string what);
    real macs;
    real expected;
    macs = p.macs_per_cycle(STEP_CYCLES);
    expected = p.cfg.kernel5 ? MACS5_EXPECTED : MACS_EXPECTED;
    if (macs < expected)
      fail($sformatf("%s: %0.2f multiply-accumulates a cycle, below %0.2f (%s)", what, macs, expected,
                     p.cfg.describe()));
  endfunction

  task automatic run_workload();
    pass_config cfg;
    pass_record p;
    measure_latency = 1;
    cfg = stim.random_config(8, 8, 5, 0, 0);
    run_steady_pass(cfg, p);
    $display("FIGURE macs_per_cycle %0.2f", p.macs_per_cycle(STEP_CYCLES));
    check_step_rate(p, "3x3 workload");

    if (REV_K5) begin
      cfg = stim.random_config(8, 8, 5, 1, 12);
      cfg.kernel5 = 1;
      run_steady_pass(cfg, p);
      $display("FIGURE kernel5_macs_per_cycle %0.2f", p.macs_per_cycle(STEP_CYCLES));
      check_step_rate(p, "5x5 workload");
    end
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_backpressure();
    pass_config cfg;
    pass_record p;
    int cins [8] = '{1, 2, 3, 5, 6, 7, 9, 12};
    int cin;
    int cout;
    set_sink_random(65, 8, 160, 25);
    end_hold_pct = 30;
    for (int n = 0; n < 24; n++) begin
      if (n == 12) set_sink_random(35, 12, 400, 50);
      cin = cins[urange(0, 7)];
      cout = urange(1, (128 / cin < 8) ? 128 / cin : 8);
      cfg = stim.random_config(cin, cout, urange(1, 3), n % 2, (n % 2) * 12);

      // the mode changes at every other pass, so both halves and both slot ranges see both modes
      cfg.kernel5 = (n % 4 == 1 || n % 4 == 2);
      stim.pass_loads(cfg, 30, 5, chance(15));
      wait_loads("back-pressure loads");
      write_config(cfg);
      commit(p);
      stim.tile_stream(p, 30, chance(30) ? 40 : 6, urange(0, 2), 0);
    end
    wait_idle("back-pressure");
  endtask

  task automatic run_latency();
    pass_config cfg;
    pass_record p;
    measure_latency = 1;
    for (int kernel5 = 0; kernel5 <= int'(REV_K5); kernel5++) begin
      stim.kernel5_pct = 100 * kernel5;
      cfg = stim.random_config(1, 4, 6, 0, 0);
      stim.pass_loads(cfg, 0, 0, 0);
      wait_loads("latency loads");
      run_pass(cfg, p, 40, 12);
      wait_pass_end(p);

      cfg = stim.random_config(3, 4, 4, 1, 12);
      stim.pass_loads(cfg, 0, 0, 0);
      wait_loads("latency loads");
      write_config(cfg);
      commit(p);
      stim.tile_stream(p, 0, 0, 0, 1);
      wait_pass_end(p);

      cfg = stim.random_config(3, 5, 4, 0, 4);
      stim.pass_loads(cfg, 0, 0, 0);
      wait_loads("latency loads");
      run_pass(cfg, p, 40, 12);
      wait_pass_end(p);

      cfg = stim.random_config(2, 3, 4, 1, 20);
      stim.pass_loads(cfg, 0, 0, 0);
      wait_loads("latency loads");
      run_pass(cfg, p, 30, 20);
      wait_pass_end(p);
    end
    note($sformatf("worst latency %0d cycles over %0d output tiles", latency_max, latency_tiles));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_passes();
    pass_config cfg_a;
    pass_config cfg_b;
    pass_config cfg_c;
    pass_config cfg_d;
    pass_config cfg_e;
    pass_config cfg_f;
    pass_config cfg_g;
    pass_config cfg_h;
    pass_config cfg_i;
    pass_record pass_a;
    pass_record pass_b;
    pass_record pass_c;
    pass_record pass_d;
    pass_record pass_e;
    pass_record pass_f;
    pass_record pass_g;
    pass_record pass_h;
    pass_record pass_i;
    logic [63:0] words [$];
    longint burst_end;
    set_sink_random(85, 3, 60, 10);

    // pass A on half 0 and slots 0 to 7
    cfg_a = stim.random_config(4, 8, 4, 0, 0);
    stim.pass_loads(cfg_a, 10, 3, 0);
    wait_loads("pass A loads");
    run_pass(cfg_a, pass_a, 10, 3);

    // loads and commit of pass B while A runs, taken at the end of A
    cfg_b = stim.random_config(4, 8, 5, 1, 12);
    stim.pass_loads(cfg_b, 10, 3, 0);
    wait_loads("pass B loads");
    write_config(cfg_b);
    commit(pass_b);
    if (pass_a.ended) note("pass A ended before the commit of pass B");
    stim.tile_stream(pass_b, 10, 3, 0, 0);

    // loads of pass C on half 0 while B runs, then kernels for D into half 1, held off by B
    wait_pass_end(pass_a);
    cfg_c = stim.random_config(5, 8, 2, 0, 0);
    stim.pass_loads(cfg_c, 10, 3, 0);
    wait_loads("pass C loads");
    cfg_d = stim.random_config(4, 8, 2, 1, 0);
    stim.kernel_burst(1, 0, 32, 10, 3, 0);
    write_config(cfg_c);
    commit(pass_c);
    if (pass_b.ended) note("pass B ended before the commit of pass C");
    stim.tile_stream(pass_c, 10, 3, 0, 0);
    wait_pass_end(pass_b);
    wait_loads("kernels of pass D");

    // an open scale burst held off by C and the commit of D wait on the end of C
    wait_status_clear(32'h2, "commit of pass C");
    for (int w = 0; w < 9; w++) words.push_back(stim.scale_word(0));
    words.push_back(stim.word9(0));
    stim.word_burst(5, 0, words, 20, 6, 1 - cfg_c.half);
    while (stim.loads.size() > 10) @(posedge core_clk);
    write_config(cfg_d);
    commit(pass_d);
    if (pass_c.ended) note("pass C ended before the commit of pass D");
    stim.tile_stream(pass_d, 10, 3, 0, 0);
    wait_loads("held scale burst");
    burst_end = last_load_cycle;
    wait_pass_started(pass_d);
    if (pass_d.start_cycle < burst_end)
      fail("pass D started before the open scale burst into its slot 5 ended");

    // sixteen output channels: pass end, scale load, commit
    cfg_e = stim.random_config(8, 16, 2, 0, 8);
    wait_pass_end(pass_c);
    stim.kernel_burst(0, 0, 128, 10, 3, 0);
    wait_pass_end(pass_d);
    for (int co = 0; co < 16; co++) stim.slot_burst(8 + co, 10, 3, 0);
    wait_loads("pass E loads");
    write_config(cfg_e);
    commit(pass_e);
    stim.tile_stream(pass_e, 5, 3, 0, 0);

    // four scale bursts into the slots of F, held off by E, and the commit of F wait on the end of E,
    // and F follows the last burst; bursts of 11, 10 and 10 beats start the next headers at
    // every beat count modulo three
    cfg_f = stim.random_config(2, 4, 2, 1, 8);
    wait_pass_started(pass_e);
    stim.slot_burst(8, 0, 0, 0);
    for (int slot = 9; slot <= 10; slot++) begin
      words.delete();
      for (int w = 1; w < 9; w++) words.push_back(stim.scale_word(0));
      words.push_back(stim.word9(0));
      stim.word_burst(slot, 1, words, 0, 0);
    end
    stim.slot_burst(11, 0, 0, 0);
    while (stim.loads.size() > 41) @(posedge core_clk);
    write_config(cfg_f);
    commit(pass_f);
    if (pass_e.ended) note("pass E ended before the commit of pass F");
    stim.tile_stream(pass_f, 5, 3, 0, 0);
    wait_loads("scale bursts held by pass E");
    burst_end = last_load_cycle;
    wait_pass_started(pass_f);
    if (pass_f.start_cycle < burst_end)
      fail("pass F started before the last of four held scale bursts into its slots ended");
    wait_pass_end(pass_e);
    wait_pass_end(pass_f);
    wait_idle("back-to-back passes");
    note($sformatf("%0d cycles with a load payload held off by a running pass", held_cycles));
    if (held_cycles == 0) fail("no load payload was held off by a running pass");

    // commits that change KERNEL5 while the old pass drains with its results held, both ways,
    // and the shadow PASS_MODE rewritten while the old pass runs
    cfg_g = stim.random_config(3, 6, 3, 0, 0);
    cfg_g.kernel5 = 1;
    cfg_h = stim.random_config(4, 4, 3, 1, 12);
    cfg_i = stim.random_config(2, 5, 2, 0, 6);
    cfg_i.kernel5 = 1;
    stim.pass_loads(cfg_g, 10, 3, 0);
    stim.pass_loads(cfg_h, 10, 3, 0);
    wait_loads("passes G and H loads");
    run_pass(cfg_g, pass_g, 10, 3);
    wait_pass_started(pass_g);
    write_config(cfg_h);
    wait_tiles_taken(pass_g);
    set_sink_random(0, 0, 20, 0);
    commit(pass_h);
    stim.tile_stream(pass_h, 10, 3, 0, 0);
    repeat (60) @(posedge core_clk);
    if (pass_g.ended) fail("pass G ended with its results held");
    set_sink_random(85, 3, 60, 10);

    wait_pass_end(pass_g);
    wait_tiles_taken(pass_h);
    set_sink_random(0, 0, 20, 0);
    stim.pass_loads(cfg_i, 10, 3, 0);
    wait_loads("pass I loads");
    write_config(cfg_i);
    commit(pass_i);
    stim.tile_stream(pass_i, 10, 3, 0, 0);
    repeat (60) @(posedge core_clk);
    if (pass_h.ended) fail("pass H ended with its results held");
    set_sink_random(85, 3, 60, 10);
    wait_pass_end(pass_i);
    wait_idle("passes across a change of KERNEL5");
  endtask

  task automatic run_regport();
    pass_config cfg;
    pass_config cfg_next;
    pass_record p;
    pass_record held;
    logic [31:0] value;
    logic [31:0] clamp;
    logic [63:0] words [$];
    int addr;

    // identity, unused addresses, CTRL
    check_register(REG_ID, 32'h5743_0000 | REVISION, 32'hffff_00ff, "ID");
    check_register(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL");
    for (int i = 0; i < 6; i++) begin
      addr = (i == 0) ? 3 : urange(13, 255);
      reg_write32(8'(addr), random32(), urange(0, 5));
      check_register(8'(addr), 32'h0, 32'hffff_ffff, "unused address");
    end

    // back-to-back accesses, the request released late
    for (int i = 0; i < 40; i++) begin
      addr = urange(4, 12);
      reg_write32(8'(addr), random32(), urange(0, 6));
      reg_read32(8'(addr), value, urange(0, 6));
      if ((value & register_mask(8'(addr))) !== (shadow[addr] & register_mask(8'(addr))))
        fail($sformatf("register %h reads %h after writing %h", addr, value, shadow[addr]));
    end
    // KERNEL5 reads back in the k5 revision only
    for (int kernel5 = 1; kernel5 >= 0; kernel5--) begin
      value = random32();
      value[24] = 1'(kernel5);
      reg_write32(REG_PASS_MODE, value);
      check_register(REG_PASS_MODE, {7'd0, REV_K5 && kernel5 == 1, 24'd0}, 32'h0100_0000, "KERNEL5");
    end
    check_register(8'h0c, 32'h0, 32'hffff_0000, "unused fields of BIN_SHIFT4");

    // refused commits
    cfg = stim.random_config(2, 4, 1, 0, 0);
    for (int n = 0; n < 4; n++) begin
      case (n)
        0: cfg.cout = 0;
        1: begin
          cfg.cin = 16;
          cfg.cout = 9;
        end
        2: begin
          cfg.cin = 2;
          cfg.cout = 4;
          cfg.scale_base = 21;
        end
        default: begin
          cfg.scale_base = 20;
          cfg.tiles = 0;
        end
      endcase
      write_config(cfg);
      reg_write32(REG_CTRL, 32'h1);
      repeat (12) @(posedge cfg_clk);
      check_register(REG_STATUS, 32'h20, 32'h23, $sformatf("COMMIT of %s", cfg.describe()));
    end
    check_no_pass("refused commits");

    // dropped load beats, then a COMMIT held late with its pass ending during the hold
    stim.push_load(64'h2 | stim.header_noise(), 1'b0, 0);
    stim.push_load(stim.random64(), 1'b1, 0);
    words = '{stim.word9(0), stim.random64(), stim.random64()};
    stim.word_burst(3, 8, words, 0, 0);
    cfg = stim.random_config(1, 1, 1, 1, 7);
    stim.pass_loads(cfg, 0, 0, 0);
    wait_loads("register test loads");
    repeat (8) @(posedge cfg_clk);
    check_register(REG_STATUS, 32'h30, 32'h33, "LOAD_ERROR after dropped beats");
    write_config(cfg);
    wait_status_clear(32'h6, "before the held COMMIT");
    p = new_pass();
    stim.tile_stream(p, 0, 0, 0, 0);
    reg_write32(REG_CTRL, 32'h1, 60);
    if (!p.ended) fail("pass of the held COMMIT did not end while the request was held");
    check_no_pass("after the held COMMIT");
    check_register(REG_STATUS, 32'h100, 32'h138, "after the held COMMIT");

    // configuration write while a commit is pending
    cfg = stim.random_config(4, 4, 2, 0, 0);
    stim.pass_loads(cfg, 0, 0, 0);
    cfg_next = stim.random_config(4, 4, 1, 1, 12);
    stim.pass_loads(cfg_next, 0, 0, 0);
    wait_loads("pending commit loads");
    set_sink_random(0, 0, 20, 0);
    run_pass(cfg, p);
    wait_pass_started(p);
    repeat (6) @(posedge cfg_clk);
    check_register(REG_STATUS, 32'h1, 32'h101, "during a pass on half 0");
    write_config(cfg_next);
    commit(held);
    stim.tile_stream(held, 0, 0, 0, 0);
    check_register(REG_STATUS, 32'h3, 32'h3, "pass running with a commit pending");
    check_register(REG_ID, 32'h5743_0000 | REVISION, 32'hffff_00ff, "ID with a commit pending");

    // writes outside the pass configuration are acknowledged at once while the commit is pending
    reg_write32(REG_ID, random32());
    reg_write32(REG_CTRL, 32'h0);
    reg_write32(8'h03, random32());
    reg_write32(8'h0d, random32());
    reg_write32(8'(urange(14, 255)), random32());
    check_register(REG_STATUS, 32'h3, 32'h3, "after writes outside the configuration with a commit pending");
    check_register(REG_ID, 32'h5743_0000 | REVISION, 32'hffff_00ff, "ID after a write with a commit pending");
    clamp = {16'h0, 8'(urange(0, 127)), 8'(urange(-128, -1))};
    fork
      reg_write32(REG_PASS_CLAMP, clamp);
      begin
        repeat (300) @(posedge core_clk);
        if (p.ended) fail("pass ended with res_ready low");
        ready_random = 0;
      end
    join
    if (!p.ended) fail("configuration write acknowledged before the pending commit was taken");
    wait_pass_end(held);
    check_register(REG_PASS_CLAMP, clamp, 32'hffff, "PASS_CLAMP written while a commit was pending");
    commit(p);
    stim.tile_stream(p, 0, 0, 0, 0);
    wait_pass_end(p);

    // a misplaced tile_last, the engine counts beats itself
    cfg = stim.random_config(2, 2, 1, 1, 12);
    write_config(cfg);
    commit(p);
    stim.tile_stream(p, 0, 0, 0, 0);
    stim.tiles[2].last = 1'b1;
    wait_pass_end(p);
    repeat (8) @(posedge cfg_clk);
    check_register(REG_STATUS, 32'h108, 32'h138, "FRAME_ERROR after a misplaced tile_last");
    wait_idle("register test");
  endtask

  task automatic run_reset();
    pass_config cfg;
    pass_config cfg_other;
    pass_record p;
    pass_record next;
    logic [31:0] value;
    bit completed;

    set_sink_random(80, 3, 80, 10);
    for (int round = 0; round < 4; round++) begin
      cfg = stim.random_config(4, 6, 4, 0, 0);
      cfg_other = stim.random_config(3, 5, 2, 1, 12);
      cfg.kernel5 = (round % 2 == 0);
      cfg_other.kernel5 = (round % 2 == 1);
      stim.pass_loads(cfg, 10, 3, 0);
      stim.pass_loads(cfg_other, 10, 3, 0);
      wait_loads("reset test loads");

      // core reset in mid-pass with a load burst open
      run_pass(cfg, p, 10, 3);
      stim.kernel_burst(1, 40, 20, 30, 4, 0);
      write_config(cfg_other);
      repeat (urange(0, 60)) @(posedge core_clk);
      if (!p.started || p.ended) fail("pass not running at the core reset");
      @(negedge core_clk);
      assert_core_reset();

      // load header, tile beat and register access offered in the first cycle after the reset
      next = new_pass();
      stim.slot_burst(12 + urange(0, cfg_other.cout - 1), 0, 0, 0);
      stim.tile_stream(next, 10, 3, 0, 0);
      stim.tiles[0].gap = 0;

      // register accesses complete in core reset, COMMIT is ignored
      repeat (4) @(posedge cfg_clk);
      check_register(REG_STATUS, 32'h4, 32'h7, "in core reset");
      reg_write32(REG_CTRL, 32'h1);
      check_register(REG_STATUS, 32'h4, 32'h7, "COMMIT in core reset");
      #(urange(0, 100) * 1.0);
      release_core_reset();
      reg_access(0, REG_ID, '0, value, completed);
      if (!completed || value[31:16] !== 16'h5743)
        fail($sformatf("ID access in the first cycle after the core reset read %h", value));
      repeat (3) @(posedge cfg_clk);
      wait_status_clear(32'h4, "after the core reset");
      check_no_pass("COMMIT written in core reset");
      wait_loads("loads behind the core reset");
      commit_pass(next);
      wait_pass_end(next);
      wait_idle("after the core reset");
      repeat (8) @(posedge cfg_clk);
      check_register(REG_STATUS, 32'h100, 32'h11d, "STATUS after the pass behind a core reset");

      // register reset in mid-pass, with loads in flight
      cfg = stim.random_config(5, 4, 3, 0, 4);
      cfg.kernel5 = (round % 2 == 0);
      stim.pass_loads(cfg, 10, 3, 0);
      wait_loads("register reset loads");
      run_pass(cfg, p, 20, 3);
      stim.slot_burst(12 + urange(0, 4), 40, 8, 0);
      repeat (urange(20, 100)) @(posedge core_clk);
      if (!p.started || p.ended) fail("pass not running at the register reset");
      fork
        begin
          @(negedge cfg_clk);
          #(urange(1, 15) * 1.0);
          pulse_cfg_reset(urange(80, 160) * 1.0);
        end
        for (int i = 0; i < 20; i++) begin
          reg_access(0, REG_STATUS, '0, value, completed);
          if (!completed) break;
        end
      join
      reg_access(0, REG_ID, '0, value, completed);
      if (!completed || value[31:16] !== 16'h5743)
        fail($sformatf("ID access in the first cycle after the register reset read %h", value));
      for (int addr = 4; addr <= 12; addr++)
        check_register(8'(addr), shadow[addr], register_mask(8'(addr)), "configuration through a register reset");
      wait_pass_end(p);
      if (p.aborted) fail("pass aborted by a register reset");
      cfg = stim.random_config(cfg_other.cin, cfg_other.cout, 2, 1, 12);
      cfg.kernel5 = (round % 2 == 1);
      wait_loads("loads across the register reset");
      run_pass(cfg, p, 10, 3);
      wait_pass_end(p);
      wait_idle("after the register reset");
    end
  endtask

  task automatic run_minreset();
    pass_config cfg;
    pass_record p;
    real offset;
    set_sink_random(80, 3, 60, 10);
    stim.kernel5_pct = 50;
    for (int n = 0; n < 24; n++) begin
      cfg = stim.random_config(urange(1, 4), urange(1, 4), urange(1, 2), n % 2, (n % 2) * 12);
      stim.pass_loads(cfg, 10, 3, 0);
      wait_loads("minimum reset loads");
      run_pass(cfg, p, 10, 3);
      wait_pass_started(p);
      if (n % 3 != 1) stim.kernel_burst(1 - cfg.half, 0, urange(1, 6), 20, 3, 0);
      repeat (urange(0, 120)) @(posedge core_clk);
      case (n % 3)
        0: begin
          pulse_core_reset(min_reset_ns());
          repeat (3) @(posedge cfg_clk);
          wait_status_clear(32'h4, "after a minimum core reset");
          check_no_pass("after a minimum core reset");
        end
        1: begin
          pulse_cfg_reset(min_reset_ns());
          wait_pass_end(p);
          if (p.aborted) fail("pass aborted by a register reset");
        end
        default: begin
          offset = real'(urange(-60, 60));
          fork
            begin
              if (offset > 0.0) #(offset);
              pulse_core_reset(min_reset_ns());
            end
            begin
              if (offset < 0.0) #(-offset);
              pulse_cfg_reset(min_reset_ns());
            end
          join
          repeat (3) @(posedge cfg_clk);
          wait_status_clear(32'h4, "after minimum resets together");
          check_no_pass("after minimum resets together");
        end
      endcase
      wait_idle("after a minimum reset");
    end
    cfg = stim.random_config(2, 2, 2, 0, 0);
    stim.pass_loads(cfg, 0, 0, 0);
    wait_loads("final loads");
    run_pass(cfg, p, 10, 3);
    wait_pass_end(p);
  endtask

  // one reset swept over every core cycle of the commit handshake
  task automatic run_sweep();
    pass_config cfg;
    pass_record p;
    logic [31:0] status;
    int sweep_cycles;
    if (!$value$plusargs("sweep_cycles=%d", sweep_cycles)) sweep_cycles = 44;
    cfg = stim.random_config(2, 1, 1, 1, 3);
    cfg.relu = 1;
    cfg.clamp_lo = -100;
    cfg.clamp_hi = 90;
    stim.pass_loads(cfg, 0, 0, 0);
    wait_loads("sweep loads");
    write_config(cfg);

    for (int which = 0; which < 2; which++) begin
      // the register reset half runs in the 5x5 mode
      if (which == 1) begin
        cfg.kernel5 = 1;
        wait_status_clear(32'h7, "sweep mode change");
        reg_write32(REG_PASS_MODE, cfg.register_value(REG_PASS_MODE));
      end
      for (int delay = 0; delay <= sweep_cycles; delay++) begin
        wait_status_clear(32'h7, "sweep start");
        fork
          begin
            logic [31:0] unused;
            bit completed;
            reg_access(1, REG_CTRL, 32'h1, unused, completed);
          end
          begin
            @(posedge reg_req);
            repeat (delay) @(posedge core_clk);
            #(core_period / 4.0);
            if (which == 0) pulse_core_reset(min_reset_ns());
            else pulse_cfg_reset(min_reset_ns());
          end
        join
        repeat (3) @(posedge cfg_clk);
        if (which == 0) begin
          wait_status_clear(32'h4, "after the core reset");
          check_no_pass($sformatf("core reset %0d cycles into the commit", delay));
          commit(p);
        end else begin
          repeat (20) @(posedge cfg_clk);
          read_status(status);
          if (status[STATUS_COMMIT_PENDING] !== 1'b0)
            fail($sformatf("commit still pending after a register reset %0d cycles into it", delay));
          if (status[STATUS_PASS_ACTIVE] === 1'b1) p = new_pass();
          else commit(p);
        end
        stim.tile_stream(p, 0, 0, 0, 0);
        wait_pass_end(p);
        check_no_pass($sformatf("after the pass of sweep step %0d", delay));
      end
    end
  endtask

  // 5x5 passes at the ends of the shapes, with res_ready high
  task automatic run_kernel5();
    pass_config cfg;
    pass_config next;
    pass_record p;
    pass_record after;
    int cins [6] = '{1, 2, 3, 5, 6, 128};
    int cout;
    measure_latency = 1;

    // every CIN with the largest COUT that it allows
    foreach (cins[i]) begin
      cout = (128 / cins[i] < 24) ? 128 / cins[i] : 24;
      cfg = stim.random_config(cins[i], cout, 2, i % 2, 0);
      cfg.kernel5 = 1;
      stim.pass_loads(cfg, 0, 0, i == 5);
      wait_loads("5x5 shape loads");
      write_config(cfg);
      commit(p);
      stim.tile_stream(p, 0, 0, i % 3, 0);
      wait_pass_end(p);
      if (cins[i] >= 5) check_step_rate(p, $sformatf("CIN %0d", cins[i]));
    end

    // a 5x5 pass of more than three output tiles
    cfg = stim.random_config(2, 1, 6, 0, 0);
    cfg.kernel5 = 1;
    run_steady_pass(cfg, p);

    // 3x3 passes right after 5x5 passes of one, two and three output tiles
    for (int tiles = 1; tiles <= 3; tiles++) begin
      cfg = stim.random_config(3, 1, tiles, 0, tiles);
      cfg.kernel5 = 1;
      next = stim.random_config(8, 4, 2, 1, 12);
      stim.pass_loads(cfg, 0, 0, 0);
      stim.pass_loads(next, 0, 0, 0);
      wait_loads("loads of a 5x5 and a 3x3 pass");
      write_config(cfg);
      commit(p);
      stim.tile_stream(p, 0, 0, 0, 0);
      write_config(next);
      commit(after);
      stim.tile_stream(after, 0, 0, 0, 0);
      wait_pass_end(after);
      check_step_rate(after, $sformatf("3x3 pass after a 5x5 pass of %0d output tiles", tiles));
    end
    note($sformatf("worst latency %0d cycles over %0d output tiles", latency_max, latency_tiles));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // every bin alone through the datapath, with values that stay exact at every stage
  task automatic run_precision();
    pass_config cfg;
    pass_record p;
    logic [63:0] words [$];
    byte stream [$];
    int bin;
    int shift;
    set_sink_random(80, 3, 60, 10);
    for (int kernel5 = 0; kernel5 <= int'(REV_K5); kernel5++)
      for (int part = 0; part < 2; part++) begin
        cfg = stim.random_config(2, 18, 2, part, 6 * part);
        cfg.kernel5 = kernel5;
        cfg.relu = 0;
        cfg.clamp_lo = -128;
        cfg.clamp_hi = 127;
        for (int b = 0; b < 36; b++) cfg.bin_shift[b] = 0;

        // pixels of -1 to 1 keep every transformed bin within 100, so the requantizers pass it
        // unchanged, and a weight of +-1 on the bin of the channel keeps its sum within 200
        stream.delete();
        for (int co = 0; co < cfg.cout; co++)
          for (int ci = 0; ci < cfg.cin; ci++)
            for (int b = 0; b < 36; b++)
              stream.push_back(b == 18 * part + co ? byte'(chance(50) ? 1 : -1) : byte'(random32()));
        stim.kernel_header_beat(cfg.half, 0, 0, 10, 3);
        stim.kernel_payload(stream, 10, 3);

        // a bin scale of one on that bin alone, and a channel stage of 2^k that rounds back by k
        for (int co = 0; co < cfg.cout; co++) begin
          bin = 18 * part + co;
          shift = urange(0, 15);
          words.delete();
          for (int w = 0; w < 9; w++) words.push_back(w == bin / 4 ? 64'(16'h4000) << (16 * (bin % 4)) : 64'd0);
          words.push_back(slot_word9(1 << shift, longint'(urange(-20, 20)), shift));
          stim.word_burst(cfg.scale_base + co, 0, words, 10, 3);
        end
        wait_loads("precision loads");
        write_config(cfg);
        commit(p);
        stim.tile_stream(p, 10, 3, 3, 0);
        wait_pass_end(p);
      end
  endtask

  logic [127:0] case_events [0:65535];

  // +cases= lists case names of the test cases folder, separated by commas
  task automatic run_vectors();
    string names;
    int start;
    if (!$value$plusargs("cases=%s", names) || names == "") begin
      fail("+cases= names no case");
      return;
    end
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        if (i > start) run_case({"tests/cases/", names.substr(start, i - 1), "/case.hex"});
        start = i + 1;
      end
  endtask

  task automatic run_case(string path);
    int file;
    int expected_before [$];
    int kind;
    int count;
    longint taken_before;
    result_beat expected;
    tile_beat beat;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    $fclose(file);
    foreach (case_events[i]) case_events[i] = 'x;
    $readmemh(path, case_events);

    // every expected beat is known up front, the barriers count them
    count = 0;
    for (int i = 0; i < 65536; i++) begin
      if ($isunknown(case_events[i])) begin
        fail($sformatf("case %s: event %0d unreadable or the end event missing", path, i));
        return;
      end
      kind = int'(case_events[i][127:120]);
      if (kind == 0) break;
      if (kind == 4) begin
        expected = new();
        expected.data = case_events[i][63:0];
        expected.last = case_events[i][64];
        expected.pass_id = -1;
        expected.tile = count;
        expected.co = -1;
        expected.beat = 0;
        expect_queue.push_back(expected);
        count++;
      end
      expected_before.push_back(count);
    end
    note($sformatf("case %s: %0d events, %0d result beats", path, expected_before.size(), count));
    taken_before = results_taken;

    foreach (expected_before[i]) begin
      kind = int'(case_events[i][127:120]);
      case (kind)
        1: reg_write32(case_events[i][39:32], case_events[i][31:0]);
        2: begin
          stim.push_load(case_events[i][63:0], case_events[i][64], 0);
          wait_loads("case load beat");
        end
        3: begin
          beat = new();
          beat.data = case_events[i][95:0];
          beat.last = case_events[i][96];
          beat.gap = 0;
          beat.pass_id = -1;
          stim.tiles.push_back(beat);
          while (stim.tiles.size() > 0) @(posedge core_clk);
        end
        4: ;
        5: begin
          while (results_taken - taken_before < longint'(expected_before[i]) && expect_queue.size() > 0)
            @(posedge core_clk);
          wait_status_clear(32'h3, "case barrier");
        end
        default: fail($sformatf("case %s: event %0d has the unknown kind %h", path, i, kind));
      endcase
    end
    wait_idle({"case ", path});
  endtask

  // main

  initial begin
    real watchdog_us;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 3000.0;
    for (int i = 0; i < 16; i++) begin
      shadow[i] = '0;
      shadow_known[i] = 0;
    end
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < 128; k++) begin
        kernel_written[h][k] = -1000;
        kernel_burst[h][k] = -1;
      end
    for (int s = 0; s < 24; s++)
      for (int w = 0; w < 10; w++) begin
        word_written[s][w] = -1000;
        word_burst[s][w] = -1;
      end

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
        finish_bench();
      end
    join_none

    #0;
    check_free_loads = (test_name != "vectors");
    $display("test %s, seed %0d, core_clk %0.3f ns, cfg_clk phase %0.3f ns",
             test_name, seed, core_period, cfg_phase);
    power_up(test_name == "minreset" ? min_reset_ns() : 200.0);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "latency": run_latency();
      "passes": run_passes();
      "regport": run_regport();
      "reset": run_reset();
      "minreset": run_minreset();
      "sweep": run_sweep();
      "kernel5": run_kernel5();
      "precision": run_precision();
      "vectors": run_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of run");
    ready_random = 0;
    repeat (100) @(posedge core_clk);
    if (res_valid === 1'b1) fail("result beat offered after the last expected one");
    foreach (passes[i])
      if (passes[i].started && !passes[i].ended && !passes[i].aborted)
        fail($sformatf("pass %0d did not end", passes[i].id));
    finish_bench();
  end

endmodule
