diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,7 +3,7 @@
 
 ``wce_tb`` is the self-checking top-level testbench of ``wce``. It instantiates the engine once as ``dut`` with ``test_mode`` and ``scan_en`` held low, drives ``core_clk`` at the period given by ``+period_ns=`` (6.734 ns if absent) and ``cfg_clk`` at 20 ns. The phase of ``cfg_clk`` is set by ``+seed=``, so the two clocks meet at a different offset in every run.
 
-This describes the bench of release 1.1, which is ``tb/`` with the ECO's patch (``eco/release-1.1.patch``) applied. Release 1.0's bench lacks the padded kernel bursts of the ``regport`` run, the reset sweep of the ``reset`` run and the 128-kernel burst of the ``passes`` run, and its memory image forgets every word taken in the 24 cycles before a core reset. The benches of release 1.2 are this one with ``eco/release-1.2a.patch`` (base-layer step) and then ``eco/release-1.2b.patch`` (metal-only step) applied as well; those patches extend these notes in the copy with the whole ``ID`` read, the reset sweep's probe of every kernel word and the two F1 cases of the ``passes`` run.
+This describes the bench of release 1.1, which is ``tb/`` with the ECO's patch (``eco/release-1.1.patch``) applied. Release 1.0's bench lacks the padded kernel bursts of the ``regport`` run, the reset sweep of the ``reset`` run and the 128-kernel burst of the ``passes`` run, and its memory image forgets every word taken in the 24 cycles before a core reset. The benches of release 1.2 are this one with ``eco/release-1.2a.patch`` (base-layer step), then ``eco/release-1.2b.patch`` (metal-only step) and ``eco/release-1.2.1.patch`` (bench only) applied as well. Those patches extend these notes in the copy with the whole ``ID`` read, the reset sweep's probe of every kernel word and the two F1 cases of the ``passes`` run and the two chain cases after them.
 
 The bench contains its own reference of the arithmetic and the formats in ``wce_ref_pkg.sv``, written from the specification: input transform, requantizers, products and sums, rescale, output transform and channel stage in both the 3x3 and the 5x5 mode, together with the tile, result, load and register formats. The reference keeps an image of the weight and scale memories, which is updated from every load beat that the engine takes. The expected output tile is computed when the ``tile_last`` beat of its output channel is taken, and every result beat is compared in order with it. The mode of a pass is taken from ``KERNEL5`` as the bench wrote it into the shadow set before the ``COMMIT``.
 
@@ -50,8 +50,8 @@
      - ``CIN`` 1, 2 and 3 with random tile gaps, and ``CIN`` 3 with eight beats, a gap of ten cycles and the ninth beat, ``res_ready`` high, in the 3x3 mode and, in the 5x5 revision, again in the 5x5 mode
      - prints ``FIGURE latency_cycles``
    * - ``+test=passes``
-     - back-to-back passes with ``COUT`` 8 on alternating halves and slots 0 and 12, a commit taken at the end of the running pass, kernels into the half in use, an open scale burst (its ``HALF`` bit unlike the running pass's) and a commit waiting on one pass end, ``COUT`` 16 after pass end and scale load, and four scale bursts and a commit waiting on the end of that pass, then a 5x5 pass followed by a 3x3 pass and a 3x3 pass followed by a 5x5 pass, each commit written while the old pass drains with ``res_ready`` held low and its shadow set written while the old pass runs, a burst of 128 kernels without gaps into half 1 during a pass of ``CIN`` 8 and ``COUT`` 16 on half 0, and last two cases of two bursts and a commit waiting on one pass end, the first burst held off by the running pass and the second into the half of the waiting pass (see below)
-     - held-off payloads occur, each waiting pass starts after the last burst into its half or slots has ended, results across the change of mode, prints the load rate of the 128-kernel burst in cycles a payload beat (from its header to its final beat), fails if the pass ended before that burst, and in the two-burst cases the waiting pass starts only after the final beat of the second burst and gives the results of that burst's kernels
+     - back-to-back passes with ``COUT`` 8 on alternating halves and slots 0 and 12, a commit taken at the end of the running pass, kernels into the half in use, an open scale burst (its ``HALF`` bit unlike the running pass's) and a commit waiting on one pass end, ``COUT`` 16 after pass end and scale load, and four scale bursts and a commit waiting on the end of that pass, then a 5x5 pass followed by a 3x3 pass and a 3x3 pass followed by a 5x5 pass, each commit written while the old pass drains with ``res_ready`` held low and its shadow set written while the old pass runs, a burst of 128 kernels without gaps into half 1 during a pass of ``CIN`` 8 and ``COUT`` 16 on half 0, two cases of two bursts and a commit waiting on one pass end, the first burst held off by the running pass and the second into the half of the waiting pass, and last two chains of bursts behind a held burst, one of the waiting pass's kernels and two of its scale bursts and one cut by a burst into another slot (see below)
+     - held-off payloads occur, each waiting pass starts after the last burst into its half or slots has ended, results across the change of mode, prints the load rate of the 128-kernel burst in cycles a payload beat (from its header to its final beat), fails if the pass ended before that burst, in the two-burst cases the waiting pass starts only after the final beat of the second burst and gives the results of that burst's kernels, in the chain case it starts only after the final beat of the last burst and gives the results of the kernels and scales loaded in the chain, and in the limit case it starts before the header of the kernel burst behind the other slot's burst and that burst is held off until the pass ends
    * - ``+test=regport``
      - back-to-back accesses with the request released late, unused addresses, refused commits, dropped load beats, a ``COMMIT`` held past the end of its pass, writes to read-only, unused and configuration addresses while a commit is pending, a misplaced ``tile_last``, then kernel bursts of one to four kernels followed by one to four beats of padding, whose last whole kernel is 127 or 126, each pair followed by a pass of ``CIN`` 128 that uses kernel 127
      - read-back of every field, all 32 bits of ``ID``, ``KERNEL5`` written as 1 and as 0, ``STATUS`` bits, no access repeated, the pending configuration write acknowledged only after the commit is taken and the others at once, ``LOAD_ERROR`` after every padded burst (set only where padding makes a whole kernel beyond 127), kernel 127 unchanged by padding in the engine and in the reference image
@@ -98,7 +98,7 @@
 The shortfall of these two outputs therefore names the lost words of each kernel. A mismatch that no set of lost words explains is counted apart.
 The result beats of a probe pass are compared with the new contents. A mismatch marks the burst as cut short instead of failing the run, and fails it only when the reset fell at or beyond the bound.
 
-The two-burst cases at the end of the ``passes`` run follow *Interface*, section Cases on one resource, in the row for two bursts and a commit waiting on one pass end.
+The two-burst cases near the end of the ``passes`` run follow *Interface*, section Commit, and the row of section Cases on one resource for bursts sent without gaps behind a held burst.
 A pass of ``CIN`` 4 and ``COUT`` 8 on half 0 and slots 0 to 7 runs while the load source sends two bursts back to back, without gaps.
 Burst X goes into slot 3 in the first case, with its ``HALF`` bit at 0, and into kernels 0 to 7 of half 0 in the second, so its header is taken and its payload is held off by the running pass.
 Burst Y holds the 32 kernels of the waiting pass, of ``CIN`` 4 and ``COUT`` 8 on half 1 and slots 12 to 19, whose ``COMMIT`` is written once the header of X has been taken.
@@ -106,7 +106,18 @@
 A case fails if the waiting pass takes its first tile beat before the final beat of Y.
 The expected results of the waiting pass are computed from the kernels of Y, whatever the memory image holds when its ``tile_last`` beats are taken. Its first mismatching result beat is reported in full, and the others are counted in one error at the end of the case.
 The waiting pass has no ReLU and the whole clamp range, so that its kernels show in the results.
-Release 1.1 takes the commit at the end of the running pass, before the header of Y is taken, and fails both cases.
+Release 1.1 and the base-layer step take the commit at the end of the running pass, before the header of Y is taken, and fail both cases.
+
+The two cases that end the run take the same two passes and extend the held burst into a chain.
+In the chain case X goes into slot 3 and is followed, without gaps, by the 32 kernels of the waiting pass and then by two of its scale bursts, one into a slot of 12 to 15 and one into a slot of 16 to 19.
+Every burst behind X touches the waiting pass, so the wait carries along the whole chain and the commit must follow the second scale burst.
+The case fails if the waiting pass takes its first tile beat before the final beat of that burst, or if its results differ from those of the kernels and scale words of the chain, which are kept apart from the memory image as in the two-burst cases.
+Release 1.1 and the base-layer step fail it in both checks.
+
+In the limit case X1 goes into slot 3 and is held off, X2 follows into slot 4 with its ``HALF`` bit at 1, which a scale burst ignores, and Y with the 32 kernels for half 1 follows X2, again without gaps.
+X2 touches neither half 1 nor slots 12 to 19, so the commit is taken once its header is decoded and the waiting pass runs on half 1 as it was before Y, against the memory image as usual.
+The case fails if the waiting pass takes its first tile beat in or after the cycle in which the header of Y is taken, or if the first payload beat of Y is taken before the waiting pass has ended.
+On release 1.2 the first tile beat comes 5 cycles before the header of Y, and the first payload beat of Y 3 cycles after the pass end.
 
 Both design files have twelve runs:
 
@@ -134,7 +145,7 @@
 * The latency of an output tile is counted from the edge at which its ``tile_last`` beat is taken to the edge after which its first beat is offered, which gives the nominal 34 cycles. It is checked only while ``res_ready`` stays high, where the specification gives it exactly.
 * The specification states the step rate for the 3x3 mode only. The bench expects one step every four cycles in the 5x5 mode too, from ``CIN`` 5 up as the interface gives it for 9 lanes, because the two modes share the pass structure and the array.
 * At a core reset the memory image forgets the words of a burst that is open, and of a burst whose final beat was taken fewer than ``KERNEL_BOUND`` or ``SCALE_BOUND`` cycles before, counted from that edge to the last edge before the reset. Words of any other burst are kept and must hold.
-* A commit is written only after the loads of its pass have been taken, or while their bursts are open, because the engine cannot see a lone burst whose header has not been taken and need not wait for it. The exception is several bursts and a commit that wait on one pass end. Each burst then follows the one before it without a gap, and the commit must follow the last one that touches the new pass's half or slots, also where the header of that burst reaches the port only after the pass end, behind a burst that the running pass holds off.
+* A commit is written only after the loads of its pass have been taken, or while their bursts are open, because the engine cannot see a lone burst whose header has not been taken and need not wait for it. The exception is a commit that waits on one pass end behind a burst that the running pass holds off, where the bench follows *Interface*, section Commit. The wait then carries along the bursts that the source sends without gaps behind the held one while each touches the new pass's half or slots, and ends at the first burst that touches neither or at a gap at the source. A later burst into the new pass's half or slots is held off until that pass ends.
 * For the check on loads into unused halves and slots, a pass uses its half and slots from its ``COMMIT`` write until its last result beat is taken, because the engine takes a commit before the first tile beat.
 * Register fields are compared under their defined bits only. Bits 63 to 45 of slot word 9 are written as zero.
 * From a random power-up state the first clock edge is not checked, because the simulator can start with the internal reset already asserted and miss its edge.
diff --git a/tb/wce_tb.sv b/tb/wce_tb.sv
--- a/tb/wce_tb.sv
+++ b/tb/wce_tb.sv
@@ -128,6 +128,7 @@
   longint       burst_header_cycle = 0;
   longint       burst_final [int];
   longint       burst_header [int];
+  longint       burst_first_payload [int];
   int           kernel_burst [2][128];
   int           word_burst [24][10];
   longint       last_load_cycle = 0;
@@ -373,6 +374,7 @@
       return;
     end
     burst_beats++;
+    if (burst_beats == 1) burst_first_payload[burst_id] = core_cycle;
     if (burst_target == 0) begin
       check_held_off();
       for (int b = 0; b < 8; b++) burst_bytes.push_back(byte'(data[8*b +: 8]));
@@ -1155,6 +1157,8 @@
 
     run_two_bursts(1, 0);
     run_two_bursts(2, 1);
+    run_burst_chain();
+    run_chain_limit();
   endtask
 
   // X into slot 3 or half 0 is held off by the running pass, so the header of Y, with the
@@ -1236,6 +1240,154 @@
     planned_image.delete(waiting.id);
   endtask
 
+  // a pass on half 0 and slots 0 to 7 runs, with the words of the waiting pass on half 1 and
+  // slots 12 to 19 loaded and its shadow set written
+  task automatic start_held_case(string what, output pass_config cfg_wait, output pass_record running);
+    pass_config cfg_run;
+    cfg_run = stim.random_config(4, 8, 4, 0, 0);
+    cfg_wait = stim.random_config(4, 8, 3, 1, 12);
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
+  endtask
+
+  // commit of the waiting pass, once the header of X is taken and its payload held off
+  task automatic commit_behind(string what, int x_id, pass_record running, output pass_record waiting);
+    while (burst_id < x_id) @(posedge core_clk);
+    if (!running.running() || !burst_open || burst_beats != 0)
+      fail($sformatf("%s: header of X taken with pass %0d %s and %0d payload beats of X taken", what, running.id,
+                     running.running() ? "running" : "not running", burst_beats));
+    commit(waiting);
+    if (!running.running())
+      fail($sformatf("%s: pass %0d ended before the commit of pass %0d was written", what, running.id, waiting.id));
+  endtask
+
+  function automatic void slot_words(ref logic [63:0] words [$]);
+    words.delete();
+    for (int w = 0; w < 9; w++) words.push_back(stim.scale_word(0));
+    words.push_back(stim.word9(0));
+  endfunction
+
+  // X into slot 3 is held off by the running pass, and the kernels of the waiting pass and two
+  // of its scale bursts follow X without gaps. The commit must wait for all three
+  task automatic run_burst_chain();
+    string what;
+    pass_config cfg_wait;
+    pass_record running;
+    pass_record waiting;
+    memory_image planned;
+    logic [63:0] words [$];
+    byte stream [$];
+    int slots [2];
+    int x_id;
+    int last_id;
+    what = "burst chain";
+
+    start_held_case(what, cfg_wait, running);
+    planned = image.copy();
+    x_id = burst_id + 1;
+    last_id = burst_id + 4;
+
+    slot_words(words);
+    stim.word_burst(3, 0, words, 0, 0, 0);
+
+    for (int i = 0; i < 36 * cfg_wait.cin * cfg_wait.cout; i++) stream.push_back(byte'(random32()));
+    stim.kernel_header_beat(1, 0, 0, 0, 0);
+    stim.kernel_payload(stream, 0, 0);
+    for (int k = 0; k < cfg_wait.cin * cfg_wait.cout; k++) begin
+      for (int b = 0; b < 36; b++) planned.kernel[1][k][b] = stream[36*k + b];
+      planned.kernel_known[1][k] = 1;
+    end
+
+    slots[0] = urange(12, 15);
+    slots[1] = urange(16, 19);
+    foreach (slots[n]) begin
+      slot_words(words);
+      stim.word_burst(slots[n], 0, words, 0, 0);
+      foreach (words[w]) begin
+        planned.slot_word[slots[n]][w] = words[w];
+        planned.word_known[slots[n]][w] = 1;
+      end
+    end
+
+    commit_behind(what, x_id, running, waiting);
+    planned_image[waiting.id] = planned;
+    planned_mismatches[waiting.id] = 0;
+    stim.tile_stream(waiting, 10, 3, 0, 0);
+
+    wait_pass_end(running);
+    if (burst_id > x_id) fail($sformatf("%s: header of the kernel burst taken before pass %0d ended", what, running.id));
+    wait_pass_started(waiting);
+    wait_loads({what, " bursts"});
+    if (waiting.start_cycle <= burst_final[last_id])
+      fail($sformatf("%s: pass %0d took its first tile beat at cycle %0d, before the final beat of the last burst, into slot %0d, at cycle %0d",
+                     what, waiting.id, waiting.start_cycle, slots[1], burst_final[last_id]));
+    wait_pass_end(waiting);
+    wait_idle(what);
+    note($sformatf("%s: pass %0d ended at cycle %0d, X from %0d to %0d, kernels from %0d to %0d, slot %0d from %0d to %0d, slot %0d from %0d to %0d, pass %0d started at %0d",
+                   what, running.id, running.end_cycle, burst_header[x_id], burst_final[x_id],
+                   burst_header[x_id + 1], burst_final[x_id + 1], slots[0], burst_header[x_id + 2],
+                   burst_final[x_id + 2], slots[1], burst_header[last_id], burst_final[last_id], waiting.id,
+                   waiting.start_cycle));
+    if (planned_mismatches[waiting.id] > 0)
+      fail($sformatf("%s: %0d of %0d result beats of pass %0d differ from the results of the kernels and scales just loaded",
+                     what, planned_mismatches[waiting.id], result_beats(cfg_wait.kernel5) * cfg_wait.tiles * cfg_wait.cout,
+                     waiting.id));
+    planned_image.delete(waiting.id);
+  endtask
+
+  // X1 into slot 3 is held off by the running pass, X2 into slot 4 touches nothing of the waiting
+  // pass, and Y with kernels for its half follows without gaps. The commit is taken once the
+  // header of X2 is decoded, and Y is then held off by the waiting pass until it ends
+  task automatic run_chain_limit();
+    string what;
+    pass_config cfg_wait;
+    pass_record running;
+    pass_record waiting;
+    logic [63:0] words [$];
+    int x_id;
+    int y_id;
+    what = "chain limit";
+
+    start_held_case(what, cfg_wait, running);
+    x_id = burst_id + 1;
+    y_id = burst_id + 3;
+    slot_words(words);
+    stim.word_burst(3, 0, words, 0, 0, 0);
+
+    // HALF at 1 is ignored for a scale burst
+    slot_words(words);
+    stim.word_burst(4, 0, words, 0, 0, 1);
+    stim.kernel_burst(1, 0, cfg_wait.cin * cfg_wait.cout, 0, 0, 0);
+
+    commit_behind(what, x_id, running, waiting);
+    stim.tile_stream(waiting, 0, 0, 0, 0);
+
+    wait_pass_end(running);
+    if (burst_id > x_id) fail($sformatf("%s: header of X2 taken before pass %0d ended", what, running.id));
+    wait_pass_started(waiting);
+    wait_pass_end(waiting);
+    wait_loads({what, " bursts"});
+    if (waiting.start_cycle >= burst_header[y_id])
+      fail($sformatf("%s: pass %0d took its first tile beat at cycle %0d, not before the header of Y at cycle %0d",
+                     what, waiting.id, waiting.start_cycle, burst_header[y_id]));
+    if (burst_first_payload[y_id] <= waiting.end_cycle)
+      fail($sformatf("%s: first payload beat of Y into half 1 taken at cycle %0d, before pass %0d ended at cycle %0d",
+                     what, burst_first_payload[y_id], waiting.id, waiting.end_cycle));
+    wait_idle(what);
+    note($sformatf("%s: pass %0d ended at cycle %0d, X1 from %0d to %0d, X2 from %0d to %0d, pass %0d started at %0d and ended at %0d, Y from %0d (first payload beat %0d) to %0d",
+                   what, running.id, running.end_cycle, burst_header[x_id], burst_final[x_id], burst_header[x_id + 1],
+                   burst_final[x_id + 1], waiting.id, waiting.start_cycle, waiting.end_cycle, burst_header[y_id],
+                   burst_first_payload[y_id], burst_final[y_id]));
+  endtask
+
   task automatic run_regport();
     pass_config cfg;
     pass_config cfg_next;
