diff --git a/rtl/wce.sv b/rtl/wce.sv
index f67fab5..43da477 100644
--- a/rtl/wce.sv
+++ b/rtl/wce.sv
@@ -220,7 +220,7 @@ module wce #(
     .burst_half     (burst_half),
     .burst_slot     (burst_slot),
     .load_error     (load_error),
-    .wm_wr_valid    (wm_wr_valid),
+    .wm_wr_request  (wm_wr_valid),
     .wm_wr_addr     (wm_wr_addr),
     .wm_wr_data     (wm_wr_data),
     .wm_wr_done     (wm_wr_done),
diff --git a/rtl/wce_load.sv b/rtl/wce_load.sv
index 4ac1043..cf7ea62 100644
--- a/rtl/wce_load.sv
+++ b/rtl/wce_load.sv
@@ -19,7 +19,7 @@ module wce_load (
   output logic [4:0]   burst_slot,
   output logic         load_error,
 
-  output logic [5:0]   wm_wr_valid,
+  output logic [5:0]   wm_wr_request,
   output logic [47:0]  wm_wr_addr,
   output logic [287:0] wm_wr_data,
   input  logic [5:0]   wm_wr_done,
@@ -97,9 +97,13 @@ module wce_load (
   logic        word0_ok;
   logic        word1_ok;
   logic        kernel_room;
-  logic        kernel_drop;
+  logic        kernel_over;
+  logic        kernel_whole;
+  logic        kernel_partial;
   logic [7:0]  wm_busy;
   logic [5:0]  wm_load;
+  logic [5:0]  wm_wr_valid;
+  logic [5:0]  wm_kernel_whole;
 
   logic [3:0]  scale_word;
   logic        scale_over;
@@ -268,7 +272,15 @@ module wce_load (
   assign word1_ok = two_words & ~kernel1[7];
   assign wm_busy = {2'b00, wm_wr_valid};
   assign kernel_room = (~word0_ok | ~wm_busy[sram0]) & (~word1_ok | ~wm_busy[sram1]);
-  assign kernel_drop = ~word0_ok | (two_words & ~word1_ok);
+
+  // a kernel's six words are written together once its last word is in. The last
+  // word goes to SRAM 5 and never shares a beat with the next kernel's words, so
+  // the buffers hold exactly one kernel. A partial kernel at the end of a burst is
+  // dropped, and a whole kernel beyond 127 sets LOAD_ERROR
+  assign kernel_whole = payload_pop & kernel_burst & ((word0_ok & (sram0 == 3'd5)) | (word1_ok & (sram1 == 3'd5)));
+  assign kernel_over = ((sram0 == 3'd5) & ~word0_ok) | (two_words & (sram1 == 3'd5) & ~word1_ok);
+  assign kernel_partial = payload_pop & kernel_burst & head_last & ~kernel_whole;
+  assign wm_wr_request = wm_wr_valid & (wm_kernel_whole | {6{kernel_whole}});
 
   // scale words, the buffer takes a new word in the cycle its last one is written
   assign scale_room = scale_over | ~sm_wr_valid | sm_wr_done;
@@ -301,7 +313,7 @@ module wce_load (
       burst_slot <= '0;
       load_error <= 1'b0;
     end else begin
-      load_error <= (header_pop & header_bad) | (payload_pop & (burst_bad | (kernel_burst & kernel_drop) | (scale_burst & scale_over)));
+      load_error <= (header_pop & header_bad) | (payload_pop & (burst_bad | (kernel_burst & kernel_over) | (scale_burst & scale_over)));
       if (header_pop) begin
         burst_active <= ~head_last;
         burst_bad <= header_bad;
@@ -358,8 +370,14 @@ module wce_load (
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         wm_wr_valid[j] <= 1'b0;
+        wm_kernel_whole[j] <= 1'b0;
       end else begin
-        wm_wr_valid[j] <= (wm_wr_valid[j] & ~wm_wr_done[j]) | wm_load[j];
+        if (kernel_partial) begin
+          wm_wr_valid[j] <= wm_wr_valid[j] & wm_kernel_whole[j] & ~wm_wr_done[j];
+        end else begin
+          wm_wr_valid[j] <= (wm_wr_valid[j] & ~wm_wr_done[j]) | wm_load[j];
+        end
+        wm_kernel_whole[j] <= (wm_wr_request[j] & ~wm_wr_done[j]) | (kernel_whole & wm_load[j]);
       end
     end
 
diff --git a/tb/wce_tb.sv b/tb/wce_tb.sv
index 5ad064b..3aa7a68 100644
--- a/tb/wce_tb.sv
+++ b/tb/wce_tb.sv
@@ -13,6 +13,8 @@ module wce_tb;
   localparam int ACK_LIMIT = 4;
   localparam int STALL_LIMIT = 40000;
   localparam int FREE_LOAD_WAIT = 40;
+  localparam int KERNEL_BOUND = 6;
+  localparam int SCALE_BOUND = 10;
   localparam int MAX_ERRORS = 20;
 
   logic        core_clk = 1'b0;
@@ -119,14 +121,16 @@ module wce_tb;
   int           burst_kernels;
   byte          burst_bytes [$];
   int           burst_id = 0;
-  longint       kernel_written [2][128];
-  longint       word_written [24][10];
+  longint       burst_header_cycle = 0;
+  longint       burst_final [int];
   int           kernel_burst [2][128];
   int           word_burst [24][10];
   longint       last_load_cycle = 0;
   int           held_cycles = 0;
   bit           check_free_loads = 0;
   int           free_wait = 0;
+  int           probe_pass = -1;
+  int           probe_mismatches = 0;
 
   // result port
   bit           res_prev_valid = 0;
@@ -351,6 +355,8 @@ module wce_tb;
       burst_bytes.delete();
       burst_open = !load_last;
       burst_id++;
+      burst_header_cycle = core_cycle;
+      if (load_last) burst_final[burst_id] = core_cycle;
       return;
     end
     burst_beats++;
@@ -361,7 +367,6 @@ module wce_tb;
         if (burst_first + burst_kernels <= 127) begin
           for (int b = 0; b < 36; b++) image.kernel[burst_half][burst_first + burst_kernels][b] = burst_bytes[b];
           image.kernel_known[burst_half][burst_first + burst_kernels] = 1;
-          kernel_written[burst_half][burst_first + burst_kernels] = core_cycle;
           kernel_burst[burst_half][burst_first + burst_kernels] = burst_id;
         end
         for (int b = 0; b < 36; b++) void'(burst_bytes.pop_front());
@@ -373,13 +378,13 @@ module wce_tb;
         check_held_off();
         image.slot_word[burst_slot][word] = data;
         image.word_known[burst_slot][word] = 1;
-        word_written[burst_slot][word] = core_cycle;
         word_burst[burst_slot][word] = burst_id;
       end
     end
     if (load_last) begin
       burst_open = 0;
       last_load_cycle = core_cycle;
+      burst_final[burst_id] = core_cycle;
     end
   endfunction
 
@@ -464,10 +469,14 @@ module wce_tb;
       return;
     end
     expected = expect_queue.pop_front();
-    if (res_data !== expected.data || res_last !== expected.last)
-      fail($sformatf("result mismatch, pass %0d tile %0d co %0d beat %0d: got %h last %b, expected %h last %b",
-                     expected.pass_id, expected.tile, expected.co, expected.beat,
-                     res_data, res_last, expected.data, expected.last));
+
+    // a probe pass counts its mismatches, and its test decides whether they are allowed
+    if (res_data !== expected.data || res_last !== expected.last) begin
+      if (expected.pass_id >= 0 && expected.pass_id == probe_pass) probe_mismatches++;
+      else fail($sformatf("result mismatch, pass %0d tile %0d co %0d beat %0d: got %h last %b, expected %h last %b",
+                          expected.pass_id, expected.tile, expected.co, expected.beat,
+                          res_data, res_last, expected.data, expected.last));
+    end
     // latency is measured only in runs that keep res_ready high, where it is exact
     if (expected.beat == 0 && expected.pass_id >= 0 && measure_latency) begin
       latency = int'(res_offer_cycle - expected.tile_last_cycle);
@@ -669,6 +678,29 @@ module wce_tb;
     for (int addr = 4; addr <= 12; addr++) reg_write32(8'(addr), cfg.register_value(8'(addr)), hold);
   endtask
 
+  task automatic write_config_changes(pass_config cfg);
+    for (int addr = 4; addr <= 12; addr++)
+      if (!shadow_known[addr] || shadow[addr] !== cfg.register_value(8'(addr)))
+        reg_write32(8'(addr), cfg.register_value(8'(addr)));
+  endtask
+
+  // another shape with the same mode, shifts and clamps
+  function automatic pass_config reshape(pass_config cfg, int cin, int cout, int tiles, int half, int scale_base);
+    pass_config shaped;
+    shaped = new();
+    shaped.cin = cin;
+    shaped.cout = cout;
+    shaped.tiles = tiles;
+    shaped.half = half;
+    shaped.scale_base = scale_base;
+    shaped.relu = cfg.relu;
+    shaped.kernel5 = cfg.kernel5;
+    shaped.clamp_lo = cfg.clamp_lo;
+    shaped.clamp_hi = cfg.clamp_hi;
+    shaped.bin_shift = cfg.bin_shift;
+    return shaped;
+  endfunction
+
   function automatic pass_record new_pass();
     pass_config cfg;
     pass_record p;
@@ -760,6 +792,14 @@ module wce_tb;
 
   // resets
 
+  // the interface lets a core reset cut short an open burst, or one whose final beat
+  // was taken fewer than bound cycles before it falls
+  function automatic bit burst_cut(int id, int bound);
+    if (id < 0) return 0;
+    if (burst_open && id == burst_id) return 1;
+    return burst_final.exists(id) && core_cycle - burst_final[id] < longint'(bound);
+  endfunction
+
   function automatic void core_reset_flush();
     stim.tiles.delete();
     tile_offered = 0;
@@ -770,15 +810,12 @@ module wce_tb;
     expect_queue.delete();
     res_prev_valid = 0;
     foreach (passes[i]) if (!passes[i].ended) passes[i].aborted = 1;
-    // words of an open or just finished burst may not have reached the memory
     for (int h = 0; h < 2; h++)
       for (int k = 0; k < 128; k++)
-        if (core_cycle - kernel_written[h][k] < 24 || (burst_open && kernel_burst[h][k] == burst_id))
-          image.kernel_known[h][k] = 0;
+        if (burst_cut(kernel_burst[h][k], KERNEL_BOUND)) image.kernel_known[h][k] = 0;
     for (int s = 0; s < 24; s++)
       for (int w = 0; w < 10; w++)
-        if (core_cycle - word_written[s][w] < 24 || (burst_open && word_burst[s][w] == burst_id))
-          image.word_known[s][w] = 0;
+        if (burst_cut(word_burst[s][w], SCALE_BOUND)) image.word_known[s][w] = 0;
     burst_open = 0;
     burst_bytes.delete();
   endfunction
@@ -945,6 +982,7 @@ module wce_tb;
     pass_config cfg_g;
     pass_config cfg_h;
     pass_config cfg_i;
+    pass_config cfg_j;
     pass_record pass_a;
     pass_record pass_b;
     pass_record pass_c;
@@ -954,6 +992,7 @@ module wce_tb;
     pass_record pass_g;
     pass_record pass_h;
     pass_record pass_i;
+    pass_record pass_j;
     logic [63:0] words [$];
     longint burst_end;
     set_sink_random(85, 3, 60, 10);
@@ -1077,6 +1116,21 @@ module wce_tb;
     set_sink_random(85, 3, 60, 10);
     wait_pass_end(pass_i);
     wait_idle("passes across a change of KERNEL5");
+
+    // load rate of a long kernel burst into the idle half
+    cfg_j = stim.random_config(8, 16, 4, 0, 8);
+    stim.pass_loads(cfg_j, 0, 0, 0);
+    wait_loads("pass J loads");
+    run_pass(cfg_j, pass_j, 0, 0);
+    wait_pass_started(pass_j);
+    stim.kernel_burst(1, 0, 128, 0, 0, 0);
+    wait_loads("kernel burst during pass J");
+    if (!pass_j.running()) fail("pass J ended before the kernel burst into half 1, so no load rate was measured");
+    note($sformatf("load rate: %0d payload beats into half 1 during pass J in %0d cycles, %0.3f cycles a beat",
+                   burst_beats, last_load_cycle - burst_header_cycle,
+                   real'(last_load_cycle - burst_header_cycle) / real'(burst_beats)));
+    wait_pass_end(pass_j);
+    wait_idle("pass J");
   endtask
 
   task automatic run_regport();
@@ -1211,6 +1265,64 @@ module wce_tb;
     repeat (8) @(posedge cfg_clk);
     check_register(REG_STATUS, 32'h108, 32'h138, "FRAME_ERROR after a misplaced tile_last");
     wait_idle("register test");
+    run_kernel_padding();
+  endtask
+
+  // bursts with one to four beats of padding after their last whole kernel, kernel 127 or 126
+  task automatic run_kernel_padding();
+    pass_config cfg;
+    pass_record p;
+    byte stream [$];
+    byte saved [36];
+    int first;
+    int beats;
+    bit whole;
+    bit load_error;
+    logic [31:0] status;
+
+    cfg = stim.random_config(128, 1, 1, 0, 20);
+    cfg.kernel5 = 0;
+    stim.kernel_burst(0, 0, 128, 0, 0, 0);
+    stim.slot_burst(20, 0, 0, 0);
+    wait_loads("kernels before the padding bursts");
+    write_config(cfg);
+    load_error = 0;
+    for (int kernels = 1; kernels <= 4; kernels++)
+      for (int extra = 1; extra <= 4; extra++) begin
+        for (int next = 128; next >= 127; next--) begin
+          first = next - kernels;
+          beats = (36 * kernels + 7) / 8 + extra;
+
+          // with an odd count four beats of padding make kernel next whole, written or dropped with LOAD_ERROR
+          whole = 8 * beats - 36 * kernels >= 36;
+          if (next <= 127) saved = image.kernel[0][next];
+          stream.delete();
+          for (int i = 0; i < 8 * beats; i++) stream.push_back(byte'(random32()));
+          stim.kernel_header_beat(0, first, 0, 0, 0);
+          stim.kernel_payload(stream, 0, 0);
+          wait_loads("padding burst");
+          if (whole && next > 127) load_error = 1;
+          repeat (8) @(posedge cfg_clk);
+
+          read_status(status);
+          if (status[STATUS_LOAD_ERROR] !== load_error)
+            fail($sformatf("LOAD_ERROR reads %b after %0d kernels from %0d and %0d beats of padding, expected %b",
+                           status[STATUS_LOAD_ERROR], kernels, first, extra, load_error));
+          if (next <= 127 && !whole)
+            for (int b = 0; b < 36; b++)
+              if (image.kernel[0][next][b] != saved[b]) begin
+                fail($sformatf("reference image took bin %0d of kernel %0d from a padding beat", b, next));
+                break;
+              end
+        end
+
+        // kernel 127 keeps its earlier contents unless a whole kernel reached it
+        commit(p);
+        stim.tile_stream(p, 0, 0, 0, 0);
+        wait_pass_end(p);
+        load_error = 0;
+      end
+    wait_idle("padding bursts");
   endtask
 
   task automatic run_reset();
@@ -1300,6 +1412,147 @@ module wce_tb;
       wait_pass_end(p);
       wait_idle("after the register reset");
     end
+    run_reset_bounds();
+  endtask
+
+  // kernels 0 to 3 of half 1 for the probe pass, with bins 24 to 35 zero except in kernel 3 of a new load
+  function automatic void probe_kernel_burst(bit fresh);
+    byte stream [$];
+    for (int k = 0; k < 4; k++)
+      for (int b = 0; b < 36; b++)
+        if (b < 24) stream.push_back(byte'(random32()));
+        else if (k == 3 && fresh) stream.push_back(chance(50) ? 8'sd1 : -8'sd1);
+        else stream.push_back(8'sd0);
+    stim.kernel_header_beat(1, 0, 0, 0, 0);
+    stim.kernel_payload(stream, 0, 0);
+  endfunction
+
+  // slot 12 for the probe pass, the sign of BIAS marks a new load
+  function automatic void probe_scale_burst(bit fresh);
+    logic [63:0] words [$];
+    for (int w = 0; w < 9; w++) words.push_back(stim.scale_word(0));
+    words.push_back(slot_word9(1, fresh ? longint'(1 <<< 22) : -longint'(1 <<< 22), 16));
+    stim.word_burst(12, 0, words, 0, 0);
+  endfunction
+
+  // a burst into half 1 or slot 12 during a pass on half 0, a core reset offset cycles after
+  // its final beat, then a probe pass on the words of that burst
+  task automatic reset_after_burst(bit is_kernel, int start, int offset, pass_config cfg_run,
+                                   pass_config cfg_probe, inout int lost_max, inout int lost_count);
+    pass_record p;
+    int run_id;
+    longint final_cycle;
+    int bound;
+    bit cut;
+    int wrong;
+    string what;
+    bound = is_kernel ? KERNEL_BOUND : SCALE_BOUND;
+    what = is_kernel ? "kernel" : "scale";
+
+    // earlier contents, then the burst during a pass
+    if (is_kernel) probe_kernel_burst(0);
+    else probe_scale_burst(0);
+    wait_loads("contents before the burst");
+    write_config_changes(cfg_run);
+    commit(p);
+    run_id = p.id;
+    stim.tile_stream(p, 0, 0, 0, 0);
+    wait_pass_started(p);
+    while (core_cycle < p.start_cycle + 60 + start) @(posedge core_clk);
+    if (is_kernel) probe_kernel_burst(1);
+    else probe_scale_burst(1);
+    wait_loads("burst before the core reset");
+
+    final_cycle = last_load_cycle;
+    do @(negedge core_clk); while (core_cycle < final_cycle + offset);
+    if (core_cycle != final_cycle + offset)
+      fail($sformatf("core reset %0d cycles after the final beat, %0d intended", core_cycle - final_cycle, offset));
+    if (!p.running()) fail($sformatf("pass %0d not running at the core reset after the %s burst", p.id, what));
+    assert_core_reset();
+
+    // the image forgets the burst within the bound only, and the probe expects the new words
+    wrong = 0;
+    for (int n = 0; n < (is_kernel ? 4 : 10); n++) begin
+      cut = is_kernel ? !image.kernel_known[1][n] : !image.word_known[12][n];
+      if (cut != (offset < bound)) wrong++;
+      if (is_kernel) image.kernel_known[1][n] = 1;
+      else image.word_known[12][n] = 1;
+    end
+    if (wrong > 0)
+      fail($sformatf("reference image %s %0d words of the %s burst after a core reset %0d cycles behind it, bound %0d",
+                     offset < bound ? "kept" : "forgot", wrong, what, offset, bound));
+
+    #(min_reset_ns());
+    release_core_reset();
+    repeat (3) @(posedge cfg_clk);
+    wait_status_clear(32'h4, "after the core reset behind a burst");
+    write_config_changes(cfg_probe);
+    commit(p);
+    probe_pass = p.id;
+    probe_mismatches = 0;
+    stim.tile_stream(p, 0, 0, 3, 0);
+    wait_pass_end(p);
+    probe_pass = -1;
+    if (probe_mismatches == 0) return;
+
+    lost_count++;
+    if (offset > lost_max) lost_max = offset;
+    if (offset >= bound)
+      fail($sformatf("%s burst %0d cycles into pass %0d lost a word to a core reset %0d cycles after it, bound %0d",
+                     what, 60 + start, run_id, offset, bound));
+  endtask
+
+  // probe passes take pixels of -1 to 1 and bin shifts of 0, so no sum saturates. The sign of
+  // BIAS then sets the sign of every output of the scale probe, and in the kernel probe slot 13
+  // passes only bins 24 to 35, the two words that the final beat completes
+  task automatic run_reset_bounds();
+    pass_config cfg;
+    pass_config cfg_run;
+    pass_config cfg_probe;
+    logic [63:0] words [$];
+    int lost_max;
+    int lost_count;
+    int resets;
+    ready_random = 0;
+    cfg = stim.random_config(2, 8, 4, 0, 0);
+    cfg.kernel5 = 0;
+    cfg.relu = 0;
+    cfg.clamp_lo = -128;
+    cfg.clamp_hi = 127;
+    for (int b = 0; b < 36; b++) cfg.bin_shift[b] = 0;
+    stim.pass_loads(cfg, 0, 0, 0);
+    for (int w = 0; w < 9; w++) words.push_back(w >= 6 ? {4{16'h4000}} : 64'd0);
+    words.push_back(slot_word9(1, 0, 3));
+    stim.word_burst(13, 0, words, 0, 0);
+    wait_loads("loads of the reset sweep");
+    write_config(cfg);
+
+    // drains of CIN 2 read the scale memory most often, steps of CIN 8 the weight SRAMs
+    for (int is_kernel = 0; is_kernel <= 1; is_kernel++) begin
+      if (is_kernel) begin
+        cfg_run = reshape(cfg, 8, 2, 4, 0, 0);
+        cfg_probe = reshape(cfg, 4, 1, 2, 1, 13);
+      end else begin
+        cfg_run = cfg;
+        cfg_probe = reshape(cfg, 2, 1, 2, 0, 12);
+      end
+      lost_max = -1;
+      lost_count = 0;
+      resets = 0;
+      for (int start = 0; start < (is_kernel ? 8 : 20); start++)
+        for (int offset = 2; offset <= 14; offset++) begin
+          reset_after_burst(is_kernel, start, offset, cfg_run, cfg_probe, lost_max, lost_count);
+          resets++;
+        end
+      if (lost_max < 0)
+        note($sformatf("%s bursts: no word lost to a core reset 2 to 14 cycles after the final beat, bound %0d",
+                       is_kernel ? "kernel" : "scale", is_kernel ? KERNEL_BOUND : SCALE_BOUND));
+      else
+        note($sformatf("%s bursts: largest reset offset with a lost word %0d cycles (%0d of %0d resets), bound %0d",
+                       is_kernel ? "kernel" : "scale", lost_max, lost_count, resets,
+                       is_kernel ? KERNEL_BOUND : SCALE_BOUND));
+    end
+    set_sink_random(80, 3, 80, 10);
   endtask
 
   task automatic run_minreset();
@@ -1607,15 +1860,9 @@ module wce_tb;
       shadow_known[i] = 0;
     end
     for (int h = 0; h < 2; h++)
-      for (int k = 0; k < 128; k++) begin
-        kernel_written[h][k] = -1000;
-        kernel_burst[h][k] = -1;
-      end
+      for (int k = 0; k < 128; k++) kernel_burst[h][k] = -1;
     for (int s = 0; s < 24; s++)
-      for (int w = 0; w < 10; w++) begin
-        word_written[s][w] = -1000;
-        word_burst[s][w] = -1;
-      end
+      for (int w = 0; w < 10; w++) word_burst[s][w] = -1;
 
     fork
       begin
