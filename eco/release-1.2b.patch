diff --git a/rtl/wce_load.sv b/rtl/wce_load.sv
index cf7ea62..b8d8639 100644
--- a/rtl/wce_load.sv
+++ b/rtl/wce_load.sv
@@ -50,6 +50,9 @@ module wce_load (
   logic        stream_half;
   logic [4:0]  stream_slot;
   logic        stream_held;
+  logic        header_queued;
+  logic        header_hidden;
+  logic        header_waiting;
 
   logic [63:0] entry_data [DEPTH];
   logic [DEPTH-1:0] entry_last;
@@ -327,7 +330,21 @@ module wce_load (
   end
 
   assign burst_open = burst_active | writes_pending;
-  assign burst_unknown = (port_taken & expect_header) | (|(entry_valid & entry_header));
+
+  // a burst held off by the running pass keeps the headers behind it at the source, so
+  // the next header counts as unknown until it reaches the port or the load path empties
+  assign header_queued = |(entry_valid & entry_header);
+  assign header_waiting = header_hidden & ~port_header & (burst_open | header_queued);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_hidden <= 1'b0;
+    end else begin
+      header_hidden <= stream_held | header_waiting;
+    end
+  end
+
+  assign burst_unknown = port_header | header_queued | header_waiting;
 
   // kernel word sequence
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/wce_regs.sv b/rtl/wce_regs.sv
index b8918d4..b7c64c9 100644
--- a/rtl/wce_regs.sv
+++ b/rtl/wce_regs.sv
@@ -31,7 +31,7 @@ module wce_regs #(
 
   localparam logic [7:0] REVISION = (KERNEL5_EN != 0) ? 8'd2 : 8'd1;
   localparam logic [3:0] BASE_RELEASE = 4'd1;
-  localparam logic [3:0] METAL_RELEASE = 4'd0;
+  localparam logic [3:0] METAL_RELEASE = 4'd1;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h01;
diff --git a/tb/README.rst b/tb/README.rst
index f7a23f8..6daabe7 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,7 +10,7 @@ The bench contains its own reference of the arithmetic and the formats in ``wce_
 The same bench serves both revisions. The design file of the 5x5 revision defines ``WCE_REV_K5``, which reaches the bench, and the bench then expects revision 2 in ``ID``, a ``KERNEL5`` that reads back, and the 5x5 mode in every pass that sets it. In the base revision it expects revision 1, ``KERNEL5`` reading 0, and the 3x3 mode in every pass, also in those that write ``KERNEL5`` as 1.
 
 ``ID`` is compared in all 32 bits with 0x5743 in bits 31 to 16, the release field in bits 15 to 8 and the revision in bits 7 to 0.
-The release field is the localparam ``ID_RELEASE`` of the bench, 0x10 (base-layer revision 1 in bits 15 to 12, metal revision 0 in bits 11 to 8).
+The release field is the localparam ``ID_RELEASE`` of the bench, 0x11 (base-layer revision 1 in bits 15 to 12, metal revision 1 in bits 11 to 8).
 Release 1.1 reads 0 in bits 15 to 8, so its engine fails the ``regport`` run.
 
 Kernels and scales are loaded over the load port and passes are configured and committed over the register port with the four-phase handshake. Every source keeps ``valid`` and its data stable until the beat is taken, and drives random data while ``valid`` is low. Random values come from a generator of the bench's own, seeded from ``+seed=``, so a run repeats in one simulator. It does not repeat between simulators: the tile and load sources and the result sink draw from the one generator at the same falling edge, in an order that SystemVerilog leaves to the simulator. The sources' idle data then differ from the first cycle, which the engine does not read, and once the sink draws as well, ``res_ready`` and all that follows differ for one seed (in the ``passes`` run of seed 4, from the first cycle after the result sink turns random).
@@ -50,8 +50,8 @@ Where a test names the 5x5 mode, its passes set ``KERNEL5``. In the base revisio
      - ``CIN`` 1, 2 and 3 with random tile gaps, and ``CIN`` 3 with eight beats, a gap of ten cycles and the ninth beat, ``res_ready`` high, in the 3x3 mode and, in the 5x5 revision, again in the 5x5 mode
      - prints ``FIGURE latency_cycles``
    * - ``+test=passes``
-     - back-to-back passes with ``COUT`` 8 on alternating halves and slots 0 and 12, a commit taken at the end of the running pass, kernels into the half in use, an open scale burst (its ``HALF`` bit unlike the running pass's) and a commit waiting on one pass end, ``COUT`` 16 after pass end and scale load, and four scale bursts and a commit waiting on the end of that pass, then a 5x5 pass followed by a 3x3 pass and a 3x3 pass followed by a 5x5 pass, each commit written while the old pass drains with ``res_ready`` held low and its shadow set written while the old pass runs, and last a burst of 128 kernels without gaps into half 1 during a pass of ``CIN`` 8 and ``COUT`` 16 on half 0
-     - held-off payloads occur, each waiting pass starts after the last burst into its half or slots has ended, results across the change of mode, prints the load rate of the 128-kernel burst in cycles a payload beat (from its header to its final beat), and fails if the pass ended before that burst
+     - back-to-back passes with ``COUT`` 8 on alternating halves and slots 0 and 12, a commit taken at the end of the running pass, kernels into the half in use, an open scale burst (its ``HALF`` bit unlike the running pass's) and a commit waiting on one pass end, ``COUT`` 16 after pass end and scale load, and four scale bursts and a commit waiting on the end of that pass, then a 5x5 pass followed by a 3x3 pass and a 3x3 pass followed by a 5x5 pass, each commit written while the old pass drains with ``res_ready`` held low and its shadow set written while the old pass runs, a burst of 128 kernels without gaps into half 1 during a pass of ``CIN`` 8 and ``COUT`` 16 on half 0, and last two cases of two bursts and a commit waiting on one pass end, the first burst held off by the running pass and the second into the half of the waiting pass (see below)
+     - held-off payloads occur, each waiting pass starts after the last burst into its half or slots has ended, results across the change of mode, prints the load rate of the 128-kernel burst in cycles a payload beat (from its header to its final beat), fails if the pass ended before that burst, and in the two-burst cases the waiting pass starts only after the final beat of the second burst and gives the results of that burst's kernels
    * - ``+test=regport``
      - back-to-back accesses with the request released late, unused addresses, refused commits, dropped load beats, a ``COMMIT`` held past the end of its pass, writes to read-only, unused and configuration addresses while a commit is pending, a misplaced ``tile_last``, then kernel bursts of one to four kernels followed by one to four beats of padding, whose last whole kernel is 127 or 126, each pair followed by a pass of ``CIN`` 128 that uses kernel 127
      - read-back of every field, all 32 bits of ``ID``, ``KERNEL5`` written as 1 and as 0, ``STATUS`` bits, no access repeated, the pending configuration write acknowledged only after the commit is taken and the others at once, ``LOAD_ERROR`` after every padded burst (set only where padding makes a whole kernel beyond 127), kernel 127 unchanged by padding in the engine and in the reference image
@@ -98,6 +98,16 @@ The bin scales are chosen so that on the first tile row ``n`` of the kernel adds
 The shortfall of these two outputs therefore names the lost words of each kernel. A mismatch that no set of lost words explains is counted apart.
 The result beats of a probe pass are compared with the new contents. A mismatch marks the burst as cut short instead of failing the run, and fails it only when the reset fell at or beyond the bound.
 
+The two-burst cases at the end of the ``passes`` run follow *Interface*, section Cases on one resource, in the row for two bursts and a commit waiting on one pass end.
+A pass of ``CIN`` 4 and ``COUT`` 8 on half 0 and slots 0 to 7 runs while the load source sends two bursts back to back, without gaps.
+Burst X goes into slot 3 in the first case, with its ``HALF`` bit at 0, and into kernels 0 to 7 of half 0 in the second, so its header is taken and its payload is held off by the running pass.
+Burst Y holds the 32 kernels of the waiting pass, of ``CIN`` 4 and ``COUT`` 8 on half 1 and slots 12 to 19, whose ``COMMIT`` is written once the header of X has been taken.
+The header of Y can therefore reach the port only after the running pass has ended, and the commit must still follow Y.
+A case fails if the waiting pass takes its first tile beat before the final beat of Y.
+The expected results of the waiting pass are computed from the kernels of Y, whatever the memory image holds when its ``tile_last`` beats are taken. Its first mismatching result beat is reported in full, and the others are counted in one error at the end of the case.
+The waiting pass has no ReLU and the whole clamp range, so that its kernels show in the results.
+Release 1.1 takes the commit at the end of the running pass, before the header of Y is taken, and fails both cases.
+
 Both design files have twelve runs:
 
 .. list-table::
@@ -124,7 +134,7 @@ The specification leaves some points open, and the bench takes them as follows:
 * The latency of an output tile is counted from the edge at which its ``tile_last`` beat is taken to the edge after which its first beat is offered, which gives the nominal 34 cycles. It is checked only while ``res_ready`` stays high, where the specification gives it exactly.
 * The specification states the step rate for the 3x3 mode only. The bench expects one step every four cycles in the 5x5 mode too, from ``CIN`` 5 up as the interface gives it for 9 lanes, because the two modes share the pass structure and the array.
 * At a core reset the memory image forgets the words of a burst that is open, and of a burst whose final beat was taken fewer than ``KERNEL_BOUND`` or ``SCALE_BOUND`` cycles before, counted from that edge to the last edge before the reset. Words of any other burst are kept and must hold.
-* A commit is written only after the loads of its pass have been taken, or while their bursts are open, because a commit does not wait for a burst whose header has not yet been taken. The one exception is several bursts and a commit that wait on one pass end. Each burst then follows the one before it without a gap, and the commit must follow the last one that touches its half or slots.
+* A commit is written only after the loads of its pass have been taken, or while their bursts are open, because the engine cannot see a lone burst whose header has not been taken and need not wait for it. The exception is several bursts and a commit that wait on one pass end. Each burst then follows the one before it without a gap, and the commit must follow the last one that touches the new pass's half or slots, also where the header of that burst reaches the port only after the pass end, behind a burst that the running pass holds off.
 * For the check on loads into unused halves and slots, a pass uses its half and slots from its ``COMMIT`` write until its last result beat is taken, because the engine takes a commit before the first tile beat.
 * Register fields are compared under their defined bits only. Bits 63 to 45 of slot word 9 are written as zero.
 * From a random power-up state the first clock edge is not checked, because the simulator can start with the internal reset already asserted and miss its edge.
diff --git a/tb/wce_ref_pkg.sv b/tb/wce_ref_pkg.sv
index c23d260..d15b3be 100644
--- a/tb/wce_ref_pkg.sv
+++ b/tb/wce_ref_pkg.sv
@@ -288,6 +288,16 @@ package wce_ref_pkg;
         for (int w = 0; w < 10; w++) word_known[s][w] = 0;
     endfunction
 
+    function memory_image copy();
+      memory_image other;
+      other = new();
+      other.kernel = kernel;
+      other.kernel_known = kernel_known;
+      other.slot_word = slot_word;
+      other.word_known = word_known;
+      return other;
+    endfunction
+
     // one output tile from the CIN input tiles of output channel co
     function string output_tile(pass_config cfg, int co, int pixels [], ref int out [16]);
       longint m [36];
diff --git a/tb/wce_tb.sv b/tb/wce_tb.sv
index 106e40a..0f517b9 100644
--- a/tb/wce_tb.sv
+++ b/tb/wce_tb.sv
@@ -18,7 +18,7 @@ module wce_tb;
   localparam int MAX_ERRORS = 20;
 
   // ID[15:12] base-layer revision, ID[11:8] metal revision
-  localparam logic [7:0] ID_RELEASE = 8'h10;
+  localparam logic [7:0] ID_RELEASE = 8'h11;
   localparam logic [31:0] ID_EXPECTED = {16'h5743, ID_RELEASE, 8'(REVISION)};
 
   logic        core_clk = 1'b0;
@@ -127,6 +127,7 @@ module wce_tb;
   int           burst_id = 0;
   longint       burst_header_cycle = 0;
   longint       burst_final [int];
+  longint       burst_header [int];
   int           kernel_burst [2][128];
   int           word_burst [24][10];
   longint       last_load_cycle = 0;
@@ -140,6 +141,8 @@ module wce_tb;
   int           probe_sign [4][6];
   int           lost_word_max [4][6];
   int           lost_unknown_max = -1;
+  memory_image  planned_image [int];
+  int           planned_mismatches [int];
 
   // result port
   bit           res_prev_valid = 0;
@@ -365,6 +368,7 @@ module wce_tb;
       burst_open = !load_last;
       burst_id++;
       burst_header_cycle = core_cycle;
+      burst_header[burst_id] = core_cycle;
       if (load_last) burst_final[burst_id] = core_cycle;
       return;
     end
@@ -428,7 +432,8 @@ module wce_tb;
     end
     if (beat.beat != 2 || beat.ci != p.cfg.cin - 1) return;
 
-    problem = image.output_tile(p.cfg, beat.co, p.pixels, out);
+    if (planned_image.exists(p.id)) problem = planned_image[p.id].output_tile(p.cfg, beat.co, p.pixels, out);
+    else problem = image.output_tile(p.cfg, beat.co, p.pixels, out);
     if (problem != "") fail($sformatf("reference for pass %0d: %s", p.id, problem));
     beats = result_beats(p.cfg.kernel5);
     for (int j = 0; j < beats; j++) begin
@@ -485,10 +490,13 @@ module wce_tb;
       probe_got.push_back(res_data);
     end
     if (res_data !== expected.data || res_last !== expected.last) begin
+      // a pass on a planned image reports its first mismatch here and the count at its end
+      if (planned_mismatches.exists(expected.pass_id)) planned_mismatches[expected.pass_id]++;
       if (expected.pass_id >= 0 && expected.pass_id == probe_pass) probe_mismatches++;
-      else fail($sformatf("result mismatch, pass %0d tile %0d co %0d beat %0d: got %h last %b, expected %h last %b",
-                          expected.pass_id, expected.tile, expected.co, expected.beat,
-                          res_data, res_last, expected.data, expected.last));
+      else if (!planned_mismatches.exists(expected.pass_id) || planned_mismatches[expected.pass_id] == 1)
+        fail($sformatf("result mismatch, pass %0d tile %0d co %0d beat %0d: got %h last %b, expected %h last %b",
+                       expected.pass_id, expected.tile, expected.co, expected.beat,
+                       res_data, res_last, expected.data, expected.last));
     end
     // latency is measured only in runs that keep res_ready high, where it is exact
     if (expected.beat == 0 && expected.pass_id >= 0 && measure_latency) begin
@@ -1144,6 +1152,88 @@ module wce_tb;
                    real'(last_load_cycle - burst_header_cycle) / real'(burst_beats)));
     wait_pass_end(pass_j);
     wait_idle("pass J");
+
+    run_two_bursts(1, 0);
+    run_two_bursts(2, 1);
+  endtask
+
+  // X into slot 3 or half 0 is held off by the running pass, so the header of Y, with the
+  // kernels of the waiting pass, reaches the port only after the pass end. The commit of the
+  // waiting pass is written once the header of X is taken and must still follow Y
+  task automatic run_two_bursts(int case_number, bit kernels_first);
+    pass_config cfg_run;
+    pass_config cfg_wait;
+    pass_record running;
+    pass_record waiting;
+    memory_image planned;
+    logic [63:0] words [$];
+    byte stream [$];
+    int x_id;
+    int y_id;
+    string what;
+    what = $sformatf("two bursts, case %0d", case_number);
+
+    cfg_run = stim.random_config(4, 8, 4, 0, 0);
+    cfg_wait = stim.random_config(4, 8, 3, 1, 12);
+
+    // no ReLU and the whole clamp range, so that the kernels of Y show in the results
+    cfg_wait.relu = 0;
+    cfg_wait.clamp_lo = -128;
+    cfg_wait.clamp_hi = 127;
+    stim.pass_loads(cfg_run, 10, 3, 0);
+    stim.kernel_burst(1, 0, cfg_wait.cin * cfg_wait.cout, 10, 3, 0);
+    for (int co = 0; co < cfg_wait.cout; co++) stim.slot_burst(cfg_wait.scale_base + co, 10, 3, 0);
+    wait_loads({what, " loads"});
+    run_pass(cfg_run, running, 10, 3);
+    write_config(cfg_wait);
+    wait_pass_started(running);
+
+    // X and Y without gaps, the kernels of Y also kept for the reference of the waiting pass
+    x_id = burst_id + 1;
+    y_id = burst_id + 2;
+    if (kernels_first) stim.kernel_burst(0, 0, 8, 0, 0, 0);
+    else begin
+      for (int w = 0; w < 9; w++) words.push_back(stim.scale_word(0));
+      words.push_back(stim.word9(0));
+      stim.word_burst(3, 0, words, 0, 0, 0);
+    end
+    for (int i = 0; i < 36 * cfg_wait.cin * cfg_wait.cout; i++) stream.push_back(byte'(random32()));
+    stim.kernel_header_beat(1, 0, 0, 0, 0);
+    stim.kernel_payload(stream, 0, 0);
+    planned = image.copy();
+    for (int k = 0; k < cfg_wait.cin * cfg_wait.cout; k++) begin
+      for (int b = 0; b < 36; b++) planned.kernel[1][k][b] = stream[36*k + b];
+      planned.kernel_known[1][k] = 1;
+    end
+
+    while (burst_id < x_id) @(posedge core_clk);
+    if (!running.running() || !burst_open || burst_beats != 0)
+      fail($sformatf("%s: header of X taken with pass %0d %s and %0d payload beats of X taken", what, running.id,
+                     running.running() ? "running" : "not running", burst_beats));
+    commit(waiting);
+    planned_image[waiting.id] = planned;
+    planned_mismatches[waiting.id] = 0;
+    if (!running.running())
+      fail($sformatf("%s: pass %0d ended before the commit of pass %0d was written", what, running.id, waiting.id));
+    stim.tile_stream(waiting, 10, 3, 0, 0);
+
+    wait_pass_end(running);
+    if (burst_id >= y_id) fail($sformatf("%s: header of Y taken before pass %0d ended", what, running.id));
+    wait_pass_started(waiting);
+    wait_loads({what, " bursts"});
+    if (waiting.start_cycle <= burst_final[y_id])
+      fail($sformatf("%s: pass %0d took its first tile beat at cycle %0d, before the final beat of Y into its half at cycle %0d",
+                     what, waiting.id, waiting.start_cycle, burst_final[y_id]));
+    wait_pass_end(waiting);
+    wait_idle(what);
+    note($sformatf("%s: pass %0d ended at cycle %0d, X from %0d to %0d, Y from %0d to %0d, pass %0d started at %0d",
+                   what, running.id, running.end_cycle, burst_header[x_id], burst_final[x_id], burst_header[y_id],
+                   burst_final[y_id], waiting.id, waiting.start_cycle));
+    if (planned_mismatches[waiting.id] > 0)
+      fail($sformatf("%s: %0d of %0d result beats of pass %0d differ from the results of the kernels of Y", what,
+                     planned_mismatches[waiting.id], result_beats(cfg_wait.kernel5) * cfg_wait.tiles * cfg_wait.cout,
+                     waiting.id));
+    planned_image.delete(waiting.id);
   endtask
 
   task automatic run_regport();
