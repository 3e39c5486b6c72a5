diff --git a/designs/wce-base.json b/designs/wce-base.json
index 80335da..5281711 100644
--- a/designs/wce-base.json
+++ b/designs/wce-base.json
@@ -4,6 +4,7 @@
     "rtl/wce_sync.sv",
     "rtl/wce_reset_sync.sv",
     "rtl/wce_clock_gate.sv",
+    "rtl/wce_metal_field.sv",
     "rtl/wce_sram_256x48.sv",
     "rtl/wce_sram_256x64.sv",
     "rtl/wce_regs.sv",
diff --git a/designs/wce-k5.json b/designs/wce-k5.json
index 2062b56..51e7723 100644
--- a/designs/wce-k5.json
+++ b/designs/wce-k5.json
@@ -4,6 +4,7 @@
     "rtl/wce_sync.sv",
     "rtl/wce_reset_sync.sv",
     "rtl/wce_clock_gate.sv",
+    "rtl/wce_metal_field.sv",
     "rtl/wce_sram_256x48.sv",
     "rtl/wce_sram_256x64.sv",
     "rtl/wce_regs.sv",
diff --git a/rtl/wce_metal_field.sv b/rtl/wce_metal_field.sv
new file mode 100644
index 0000000..ecaeaf1
--- /dev/null
+++ b/rtl/wce_metal_field.sv
@@ -0,0 +1,20 @@
+module wce_metal_field #(
+  parameter int WIDTH = 4,
+  parameter logic [WIDTH-1:0] VALUE = '0
+) (
+  output logic [WIDTH-1:0] value
+);
+
+  // each bit has a tie-high and a tie-low cell, and the bit net is joined to one of them in
+  // metal, so that the value can be changed without new base layers
+  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* dont_touch = "true" *) sg13g2_tiehi u_high (.L_HI(high));
+    (* dont_touch = "true" *) sg13g2_tielo u_low (.L_LO(low));
+
+    assign value[i] = VALUE[i] ? high : low;
+  end
+
+endmodule
diff --git a/rtl/wce_regs.sv b/rtl/wce_regs.sv
index 6d15010..b8918d4 100644
--- a/rtl/wce_regs.sv
+++ b/rtl/wce_regs.sv
@@ -30,6 +30,8 @@ module wce_regs #(
 );
 
   localparam logic [7:0] REVISION = (KERNEL5_EN != 0) ? 8'd2 : 8'd1;
+  localparam logic [3:0] BASE_RELEASE = 4'd1;
+  localparam logic [3:0] METAL_RELEASE = 4'd0;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h01;
@@ -58,6 +60,7 @@ module wce_regs #(
   logic [12:0] kernel_count;
   logic [5:0]  slot_end;
   logic [8:0]  shadow_write;
+  logic [3:0]  metal_release;
   logic [8:0]  shadow_clk;
   logic [15:0] bin_shift_last;
   logic [31:0] read_value;
@@ -182,11 +185,19 @@ module wce_regs #(
     end
   end
 
+  // release field
+  wce_metal_field #(
+    .WIDTH (4),
+    .VALUE (METAL_RELEASE)
+  ) u_metal_release (
+    .value (metal_release)
+  );
+
   // read data
   always_comb begin
     read_value = '0;
     case (request_addr)
-      ADDR_ID: read_value = {16'h5743, 8'h00, REVISION};
+      ADDR_ID: read_value = {16'h5743, BASE_RELEASE, metal_release, REVISION};
       ADDR_STATUS: read_value = {23'd0, core_status_cfg[3], 2'd0, config_error, core_status_cfg[2], core_status_cfg[1], core_reset, commit_pending, core_status_cfg[0]};
       ADDR_PASS_SHAPE: read_value = {19'd0, shadow_cout, shadow_cin};
       ADDR_PASS_TILES: read_value = {12'd0, shadow_tiles};
diff --git a/tb/README.rst b/tb/README.rst
index 4ddbbc6..f7a23f8 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,6 +9,10 @@ The bench contains its own reference of the arithmetic and the formats in ``wce_
 
 The same bench serves both revisions. The design file of the 5x5 revision defines ``WCE_REV_K5``, which reaches the bench, and the bench then expects revision 2 in ``ID``, a ``KERNEL5`` that reads back, and the 5x5 mode in every pass that sets it. In the base revision it expects revision 1, ``KERNEL5`` reading 0, and the 3x3 mode in every pass, also in those that write ``KERNEL5`` as 1.
 
+``ID`` is compared in all 32 bits with 0x5743 in bits 31 to 16, the release field in bits 15 to 8 and the revision in bits 7 to 0.
+The release field is the localparam ``ID_RELEASE`` of the bench, 0x10 (base-layer revision 1 in bits 15 to 12, metal revision 0 in bits 11 to 8).
+Release 1.1 reads 0 in bits 15 to 8, so its engine fails the ``regport`` run.
+
 Kernels and scales are loaded over the load port and passes are configured and committed over the register port with the four-phase handshake. Every source keeps ``valid`` and its data stable until the beat is taken, and drives random data while ``valid`` is low. Random values come from a generator of the bench's own, seeded from ``+seed=``, so a run repeats in one simulator. It does not repeat between simulators: the tile and load sources and the result sink draw from the one generator at the same falling edge, in an order that SystemVerilog leaves to the simulator. The sources' idle data then differ from the first cycle, which the engine does not read, and once the sink draws as well, ``res_ready`` and all that follows differ for one seed (in the ``passes`` run of seed 4, from the first cycle after the result sink turns random).
 
 Checks
@@ -50,10 +54,10 @@ Where a test names the 5x5 mode, its passes set ``KERNEL5``. In the base revisio
      - held-off payloads occur, each waiting pass starts after the last burst into its half or slots has ended, results across the change of mode, prints the load rate of the 128-kernel burst in cycles a payload beat (from its header to its final beat), and fails if the pass ended before that burst
    * - ``+test=regport``
      - back-to-back accesses with the request released late, unused addresses, refused commits, dropped load beats, a ``COMMIT`` held past the end of its pass, writes to read-only, unused and configuration addresses while a commit is pending, a misplaced ``tile_last``, then kernel bursts of one to four kernels followed by one to four beats of padding, whose last whole kernel is 127 or 126, each pair followed by a pass of ``CIN`` 128 that uses kernel 127
-     - read-back of every field, ``ID`` with the revision, ``KERNEL5`` written as 1 and as 0, ``STATUS`` bits, no access repeated, the pending configuration write acknowledged only after the commit is taken and the others at once, ``LOAD_ERROR`` after every padded burst (set only where padding makes a whole kernel beyond 127), kernel 127 unchanged by padding in the engine and in the reference image
+     - read-back of every field, all 32 bits of ``ID``, ``KERNEL5`` written as 1 and as 0, ``STATUS`` bits, no access repeated, the pending configuration write acknowledged only after the commit is taken and the others at once, ``LOAD_ERROR`` after every padded burst (set only where padding makes a whole kernel beyond 127), kernel 127 unchanged by padding in the engine and in the reference image
    * - ``+test=reset``
      - four rounds of each reset alone in mid-pass with loads in flight, a tile beat, a load header and a register access offered in the first cycle after the reset, both resets hitting 5x5 passes in two rounds and 3x3 passes in the other two, then a core reset 2 to 14 cycles after the final beat of a burst into an unused slot or half, each followed by a probe pass on that burst's words (see below)
-     - the offered accesses complete, ``CORE_RESET`` reads 1 and ``COMMIT`` is ignored in core reset, the pass continues through a register reset, configuration holds through it, memories keep their contents through a core reset, the memory image forgets a burst only within its bound, no word is lost to a core reset at or beyond the bound, prints the largest reset offset at which a word was lost, for kernel and for scale bursts
+     - the offered accesses complete, ``CORE_RESET`` reads 1 and ``COMMIT`` is ignored in core reset, the pass continues through a register reset, configuration holds through it, memories keep their contents through a core reset, the memory image forgets a burst only within its bound, no word is lost to a core reset at or beyond the bound (in a kernel burst, each of the six words of every kernel), prints the largest reset offset at which a word was lost, for kernel and for scale bursts and for each word of each kernel of the kernel burst
    * - ``+test=minreset``
      - resets of minimum length (80 ns) at power-up and alone or together during random traffic in either mode
      - no pass after a core reset, recovery with a new pass
@@ -82,8 +86,16 @@ For every start the core reset falls 2 to 14 cycles after the final beat, in the
 The memory image must have forgotten the burst exactly when the reset fell within the bound.
 
 The slot and the kernels are loaded with known contents before each burst, chosen so that a lost word shows in the results.
-The probe passes take pixels of -1 to 1 and bin shifts of 0, so no sum saturates. The old and the new slot word 9 differ in the sign of ``BIAS``, which sets the sign of every output of the scale probe.
-The kernel probe's slot 13 scales only bins 24 to 35, the two words completed by the final beat, and these bins are zero in the old kernels.
+The probe passes take bin shifts of 0, so no sum saturates.
+The scale probe takes pixels of -1 to 1. The old and the new slot word 9 differ in the sign of ``BIAS``, which sets the sign of every output of the scale probe.
+
+The kernel probe is a pass of ``CIN`` 1 and ``COUT`` 4 on half 1, so that output channel ``k`` reads kernel ``k`` of the burst alone, with slot ``13 + k``.
+One bin of each of the six words of a kernel is probed: column 0 of rows 0 to 4, and bin 35 for row 5.
+A probed bin is zero in the old kernels and a weight of random sign in the new ones, of magnitude 1, 1, 1, 8, 3 and 8 for rows 0 to 5.
+The first tile of the probe has pixels of 1, or of -1, at rows 1 and 4 of columns 4 and 5, which gives every transformed bin a nonzero value. Its second tile takes pixels of -1 to 1.
+The slots scale the probed bins alone, and their channel stage has a ``CHANNEL_SCALE`` of 1 and a ``SHIFT`` of 0.
+The bin scales are chosen so that on the first tile row ``n`` of the kernel adds exactly ``2^n`` to output (0, 0) for ``n`` of 0 to 4, and 32 to output (3, 3) for row 5, where no other probed bin reaches.
+The shortfall of these two outputs therefore names the lost words of each kernel. A mismatch that no set of lost words explains is counted apart.
 The result beats of a probe pass are compared with the new contents. A mismatch marks the burst as cut short instead of failing the run, and fails it only when the reset fell at or beyond the bound.
 
 Both design files have twelve runs:
diff --git a/tb/wce_tb.sv b/tb/wce_tb.sv
index 3aa7a68..106e40a 100644
--- a/tb/wce_tb.sv
+++ b/tb/wce_tb.sv
@@ -17,6 +17,10 @@ module wce_tb;
   localparam int SCALE_BOUND = 10;
   localparam int MAX_ERRORS = 20;
 
+  // ID[15:12] base-layer revision, ID[11:8] metal revision
+  localparam logic [7:0] ID_RELEASE = 8'h10;
+  localparam logic [31:0] ID_EXPECTED = {16'h5743, ID_RELEASE, 8'(REVISION)};
+
   logic        core_clk = 1'b0;
   logic        cfg_clk = 1'b0;
   logic        core_rst_n = 1'b1;
@@ -131,6 +135,11 @@ module wce_tb;
   int           free_wait = 0;
   int           probe_pass = -1;
   int           probe_mismatches = 0;
+  result_beat   probe_expected [$];
+  logic [63:0]  probe_got [$];
+  int           probe_sign [4][6];
+  int           lost_word_max [4][6];
+  int           lost_unknown_max = -1;
 
   // result port
   bit           res_prev_valid = 0;
@@ -471,6 +480,10 @@ module wce_tb;
     expected = expect_queue.pop_front();
 
     // a probe pass counts its mismatches, and its test decides whether they are allowed
+    if (expected.pass_id >= 0 && expected.pass_id == probe_pass) begin
+      probe_expected.push_back(expected);
+      probe_got.push_back(res_data);
+    end
     if (res_data !== expected.data || res_last !== expected.last) begin
       if (expected.pass_id >= 0 && expected.pass_id == probe_pass) probe_mismatches++;
       else fail($sformatf("result mismatch, pass %0d tile %0d co %0d beat %0d: got %h last %b, expected %h last %b",
@@ -1144,7 +1157,7 @@ module wce_tb;
     int addr;
 
     // identity, unused addresses, CTRL
-    check_register(REG_ID, 32'h5743_0000 | REVISION, 32'hffff_00ff, "ID");
+    check_register(REG_ID, ID_EXPECTED, 32'hffff_ffff, "ID");
     check_register(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL");
     for (int i = 0; i < 6; i++) begin
       addr = (i == 0) ? 3 : urange(13, 255);
@@ -1229,7 +1242,7 @@ module wce_tb;
     commit(held);
     stim.tile_stream(held, 0, 0, 0, 0);
     check_register(REG_STATUS, 32'h3, 32'h3, "pass running with a commit pending");
-    check_register(REG_ID, 32'h5743_0000 | REVISION, 32'hffff_00ff, "ID with a commit pending");
+    check_register(REG_ID, ID_EXPECTED, 32'hffff_ffff, "ID with a commit pending");
 
     // writes outside the pass configuration are acknowledged at once while the commit is pending
     reg_write32(REG_ID, random32());
@@ -1238,7 +1251,7 @@ module wce_tb;
     reg_write32(8'h0d, random32());
     reg_write32(8'(urange(14, 255)), random32());
     check_register(REG_STATUS, 32'h3, 32'h3, "after writes outside the configuration with a commit pending");
-    check_register(REG_ID, 32'h5743_0000 | REVISION, 32'hffff_00ff, "ID after a write with a commit pending");
+    check_register(REG_ID, ID_EXPECTED, 32'hffff_ffff, "ID after a write with a commit pending");
     clamp = {16'h0, 8'(urange(0, 127)), 8'(urange(-128, -1))};
     fork
       reg_write32(REG_PASS_CLAMP, clamp);
@@ -1415,18 +1428,91 @@ module wce_tb;
     run_reset_bounds();
   endtask
 
-  // kernels 0 to 3 of half 1 for the probe pass, with bins 24 to 35 zero except in kernel 3 of a new load
+  // kernel probe bins, one a word: column 0 of rows 0 to 4, and bin (5, 5) for row 5
+  localparam int PROBE_BIN [6] = '{0, 6, 12, 18, 24, 35};
+  localparam int PROBE_WEIGHT [6] = '{1, 1, 1, 8, 3, 8};
+
+  function automatic string word_name(int n);
+    return $sformatf("g%0d_%s", n / 2, n % 2 == 1 ? "b" : "a");
+  endfunction
+
+  // kernels 0 to 3 of half 1, the probe bins zero in old contents and signed weights in a new load
   function automatic void probe_kernel_burst(bit fresh);
     byte stream [$];
+    int probed;
     for (int k = 0; k < 4; k++)
-      for (int b = 0; b < 36; b++)
-        if (b < 24) stream.push_back(byte'(random32()));
-        else if (k == 3 && fresh) stream.push_back(chance(50) ? 8'sd1 : -8'sd1);
+      for (int b = 0; b < 36; b++) begin
+        probed = -1;
+        for (int n = 0; n < 6; n++) if (PROBE_BIN[n] == b) probed = n;
+        if (probed < 0) stream.push_back(byte'(random32()));
+        else if (fresh) stream.push_back(byte'(probe_sign[k][probed] * PROBE_WEIGHT[probed]));
         else stream.push_back(8'sd0);
+      end
     stim.kernel_header_beat(1, 0, 0, 0, 0);
     stim.kernel_payload(stream, 0, 0);
   endfunction
 
+  // pixels of one at rows 1 and 4 of columns 4 and 5 give every transformed bin a nonzero value
+  function automatic void probe_tile(int sign, output int d [36]);
+    foreach (d[i]) d[i] = ((i / 6 == 1 || i / 6 == 4) && i % 6 >= 4) ? sign : 0;
+  endfunction
+
+  // slot 13 + k scales the probe bins of kernel k alone, so that on the probe tile word n adds
+  // exactly 2^n to output (0, 0), or 32 to output (3, 3) for n = 5
+  function automatic void probe_kernel_slot(int k);
+    logic [63:0] words [$];
+    int d [36];
+    longint x [36];
+    longint scale [36];
+    longint product;
+    longint magnitude;
+    probe_tile(1, d);
+    input_transform(d, x, 0);
+    for (int b = 0; b < 36; b++) scale[b] = 0;
+    for (int n = 0; n < 6; n++) begin
+      product = x[PROBE_BIN[n]] * longint'(probe_sign[k][n] * PROBE_WEIGHT[n]);
+      magnitude = product < 0 ? -product : product;
+      scale[PROBE_BIN[n]] = ((64'sd1 <<< (14 + n)) + magnitude / 2) / magnitude;
+      if (product < 0) scale[PROBE_BIN[n]] = -scale[PROBE_BIN[n]];
+      if (rescale(product, scale[PROBE_BIN[n]]) != (64'sd1 <<< n))
+        fail($sformatf("kernel probe: bin %0d of kernel %0d rescales to %0d, not %0d", PROBE_BIN[n], k,
+                       rescale(product, scale[PROBE_BIN[n]]), 1 << n));
+    end
+    for (int w = 0; w < 9; w++)
+      words.push_back({16'(scale[4*w + 3]), 16'(scale[4*w + 2]), 16'(scale[4*w + 1]), 16'(scale[4*w])});
+    words.push_back(slot_word9(1, longint'(urange(-20, 20)), 0));
+    stim.word_burst(13 + k, 0, words, 0, 0);
+  endfunction
+
+  // the shortfall of outputs (0, 0) and (3, 3) of tile 0 names the lost words of each kernel,
+  // and a mask of -1 marks a mismatch that no set of lost words explains
+  function automatic void decode_kernel_probe(int sign, output int lost [4]);
+    int low [4];
+    int high [4];
+    bit differs [4];
+    result_beat expected;
+    for (int k = 0; k < 4; k++) begin
+      low[k] = 0;
+      high[k] = 0;
+      differs[k] = 0;
+    end
+    foreach (probe_expected[i]) begin
+      expected = probe_expected[i];
+      if (expected.co < 0 || expected.co > 3) continue;
+      if (probe_got[i] !== expected.data) differs[expected.co] = 1;
+      if (expected.tile != 0) continue;
+      if (expected.beat == 0)
+        low[expected.co] = sign * (int'($signed(expected.data[7:0])) - int'($signed(probe_got[i][7:0])));
+      else
+        high[expected.co] = sign * (int'($signed(expected.data[63:56])) - int'($signed(probe_got[i][63:56])));
+    end
+    for (int k = 0; k < 4; k++) begin
+      if (low[k] < 0 || low[k] > 31 || (high[k] != 0 && high[k] != 32)) lost[k] = -1;
+      else lost[k] = low[k] | high[k];
+      if (lost[k] == 0 && differs[k]) lost[k] = -1;
+    end
+  endfunction
+
   // slot 12 for the probe pass, the sign of BIAS marks a new load
   function automatic void probe_scale_burst(bit fresh);
     logic [63:0] words [$];
@@ -1446,6 +1532,10 @@ module wce_tb;
     bit cut;
     int wrong;
     string what;
+    string words_lost;
+    int sign;
+    int d [36];
+    int lost [4];
     bound = is_kernel ? KERNEL_BOUND : SCALE_BOUND;
     what = is_kernel ? "kernel" : "scale";
 
@@ -1490,29 +1580,55 @@ module wce_tb;
     commit(p);
     probe_pass = p.id;
     probe_mismatches = 0;
+    probe_expected.delete();
+    probe_got.delete();
     stim.tile_stream(p, 0, 0, 3, 0);
+    sign = chance(50) ? 1 : -1;
+    if (is_kernel) begin
+      probe_tile(sign, d);
+      foreach (stim.tiles[i])
+        if (stim.tiles[i].pass_id == p.id && stim.tiles[i].tile == 0)
+          stim.tiles[i].data = pack_tile_beat(d, stim.tiles[i].beat);
+    end
     wait_pass_end(p);
     probe_pass = -1;
     if (probe_mismatches == 0) return;
 
     lost_count++;
     if (offset > lost_max) lost_max = offset;
+    words_lost = "";
+    if (is_kernel) begin
+      decode_kernel_probe(sign, lost);
+      for (int k = 0; k < 4; k++) begin
+        if (lost[k] == 0) continue;
+        words_lost = {words_lost, $sformatf(" kernel %0d (", k)};
+        if (lost[k] < 0) begin
+          words_lost = {words_lost, "words unknown)"};
+          if (offset > lost_unknown_max) lost_unknown_max = offset;
+          continue;
+        end
+        for (int n = 0; n < 6; n++)
+          if (lost[k][n]) begin
+            words_lost = {words_lost, word_name(n), lost[k] >> (n + 1) == 0 ? ")" : " "};
+            if (offset > lost_word_max[k][n]) lost_word_max[k][n] = offset;
+          end
+      end
+    end
     if (offset >= bound)
-      fail($sformatf("%s burst %0d cycles into pass %0d lost a word to a core reset %0d cycles after it, bound %0d",
-                     what, 60 + start, run_id, offset, bound));
+      fail($sformatf("%s burst %0d cycles into pass %0d lost %s to a core reset %0d cycles after it, bound %0d",
+                     what, 60 + start, run_id, is_kernel ? {"words of", words_lost} : "a word", offset, bound));
   endtask
 
-  // probe passes take pixels of -1 to 1 and bin shifts of 0, so no sum saturates. The sign of
-  // BIAS then sets the sign of every output of the scale probe, and in the kernel probe slot 13
-  // passes only bins 24 to 35, the two words that the final beat completes
+  // probe passes take bin shifts of 0, so no sum saturates. The sign of BIAS sets the sign of every
+  // output of the scale probe, and the first tile of the kernel probe shows each word on its own
   task automatic run_reset_bounds();
     pass_config cfg;
     pass_config cfg_run;
     pass_config cfg_probe;
-    logic [63:0] words [$];
     int lost_max;
     int lost_count;
     int resets;
+    string summary;
     ready_random = 0;
     cfg = stim.random_config(2, 8, 4, 0, 0);
     cfg.kernel5 = 0;
@@ -1521,9 +1637,6 @@ module wce_tb;
     cfg.clamp_hi = 127;
     for (int b = 0; b < 36; b++) cfg.bin_shift[b] = 0;
     stim.pass_loads(cfg, 0, 0, 0);
-    for (int w = 0; w < 9; w++) words.push_back(w >= 6 ? {4{16'h4000}} : 64'd0);
-    words.push_back(slot_word9(1, 0, 3));
-    stim.word_burst(13, 0, words, 0, 0);
     wait_loads("loads of the reset sweep");
     write_config(cfg);
 
@@ -1531,7 +1644,16 @@ module wce_tb;
     for (int is_kernel = 0; is_kernel <= 1; is_kernel++) begin
       if (is_kernel) begin
         cfg_run = reshape(cfg, 8, 2, 4, 0, 0);
-        cfg_probe = reshape(cfg, 4, 1, 2, 1, 13);
+        cfg_probe = reshape(cfg, 1, 4, 2, 1, 13);
+        for (int k = 0; k < 4; k++) begin
+          for (int n = 0; n < 6; n++) begin
+            probe_sign[k][n] = chance(50) ? 1 : -1;
+            lost_word_max[k][n] = -1;
+          end
+          probe_kernel_slot(k);
+        end
+        lost_unknown_max = -1;
+        wait_loads("slots of the kernel probe");
       end else begin
         cfg_run = cfg;
         cfg_probe = reshape(cfg, 2, 1, 2, 0, 12);
@@ -1552,6 +1674,16 @@ module wce_tb;
                        is_kernel ? "kernel" : "scale", lost_max, lost_count, resets,
                        is_kernel ? KERNEL_BOUND : SCALE_BOUND));
     end
+
+    // largest offset by word, g0_a to g2_b
+    for (int k = 0; k < 4; k++) begin
+      summary = "";
+      for (int n = 0; n < 6; n++)
+        summary = {summary, lost_word_max[k][n] < 0 ? " -" : $sformatf(" %0d", lost_word_max[k][n])};
+      note($sformatf("kernel %0d of the burst: largest reset offset with a lost word, g0_a to g2_b:%s", k, summary));
+    end
+    if (lost_unknown_max >= 0)
+      note($sformatf("kernel probe mismatches that no lost word explains, up to %0d cycles", lost_unknown_max));
     set_sink_random(80, 3, 80, 10);
   endtask
 
