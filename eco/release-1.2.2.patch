diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,7 +3,7 @@
 
 ``wce_tb`` is the self-checking top-level testbench of ``wce``. It instantiates the engine once as ``dut`` with ``test_mode`` and ``scan_en`` held low, drives ``core_clk`` at the period given by ``+period_ns=`` (6.734 ns if absent) and ``cfg_clk`` at 20 ns. The phase of ``cfg_clk`` is set by ``+seed=``, so the two clocks meet at a different offset in every run.
 
-This describes the bench of release 1.1, which is ``tb/`` with the ECO's patch (``eco/release-1.1.patch``) applied. Release 1.0's bench lacks the padded kernel bursts of the ``regport`` run, the reset sweep of the ``reset`` run and the 128-kernel burst of the ``passes`` run, and its memory image forgets every word taken in the 24 cycles before a core reset. The benches of release 1.2 are this one with ``eco/release-1.2a.patch`` (base-layer step), then ``eco/release-1.2b.patch`` (metal-only step) and ``eco/release-1.2.1.patch`` (bench only) applied as well. Those patches extend these notes in the copy with the whole ``ID`` read, the reset sweep's probe of every kernel word and the two F1 cases of the ``passes`` run and the two chain cases after them.
+This describes the bench of release 1.1, which is ``tb/`` with the ECO's patch (``eco/release-1.1.patch``) applied. Release 1.0's bench lacks the padded kernel bursts of the ``regport`` run, the reset sweep of the ``reset`` run and the 128-kernel burst of the ``passes`` run, and its memory image forgets every word taken in the 24 cycles before a core reset. The benches of release 1.2 are this one with ``eco/release-1.2a.patch`` (base-layer step), then ``eco/release-1.2b.patch`` (metal-only step), ``eco/release-1.2.1.patch`` and ``eco/release-1.2.2.patch`` (bench only) applied as well. Those patches extend these notes in the copy with the whole ``ID`` read, the reset sweep's probe of every kernel word, the two F1 cases of the ``passes`` run, the two chain cases after them and the cases at the limits of the chain.
 
 The bench contains its own reference of the arithmetic and the formats in ``wce_ref_pkg.sv``, written from the specification: input transform, requantizers, products and sums, rescale, output transform and channel stage in both the 3x3 and the 5x5 mode, together with the tile, result, load and register formats. The reference keeps an image of the weight and scale memories, which is updated from every load beat that the engine takes. The expected output tile is computed when the ``tile_last`` beat of its output channel is taken, and every result beat is compared in order with it. The mode of a pass is taken from ``KERNEL5`` as the bench wrote it into the shadow set before the ``COMMIT``.
 
@@ -50,8 +50,8 @@
      - ``CIN`` 1, 2 and 3 with random tile gaps, and ``CIN`` 3 with eight beats, a gap of ten cycles and the ninth beat, ``res_ready`` high, in the 3x3 mode and, in the 5x5 revision, again in the 5x5 mode
      - prints ``FIGURE latency_cycles``
    * - ``+test=passes``
-     - back-to-back passes with ``COUT`` 8 on alternating halves and slots 0 and 12, a commit taken at the end of the running pass, kernels into the half in use, an open scale burst (its ``HALF`` bit unlike the running pass's) and a commit waiting on one pass end, ``COUT`` 16 after pass end and scale load, and four scale bursts and a commit waiting on the end of that pass, then a 5x5 pass followed by a 3x3 pass and a 3x3 pass followed by a 5x5 pass, each commit written while the old pass drains with ``res_ready`` held low and its shadow set written while the old pass runs, a burst of 128 kernels without gaps into half 1 during a pass of ``CIN`` 8 and ``COUT`` 16 on half 0, two cases of two bursts and a commit waiting on one pass end, the first burst held off by the running pass and the second into the half of the waiting pass, and last two chains of bursts behind a held burst, one of the waiting pass's kernels and two of its scale bursts and one cut by a burst into another slot (see below)
-     - held-off payloads occur, each waiting pass starts after the last burst into its half or slots has ended, results across the change of mode, prints the load rate of the 128-kernel burst in cycles a payload beat (from its header to its final beat), fails if the pass ended before that burst, in the two-burst cases the waiting pass starts only after the final beat of the second burst and gives the results of that burst's kernels, in the chain case it starts only after the final beat of the last burst and gives the results of the kernels and scales loaded in the chain, and in the limit case it starts before the header of the kernel burst behind the other slot's burst and that burst is held off until the pass ends
+     - back-to-back passes with ``COUT`` 8 on alternating halves and slots 0 and 12, a commit taken at the end of the running pass, kernels into the half in use, an open scale burst (its ``HALF`` bit unlike the running pass's) and a commit waiting on one pass end, ``COUT`` 16 after pass end and scale load, and four scale bursts and a commit waiting on the end of that pass, then a 5x5 pass followed by a 3x3 pass and a 3x3 pass followed by a 5x5 pass, each commit written while the old pass drains with ``res_ready`` held low and its shadow set written while the old pass runs, a burst of 128 kernels without gaps into half 1 during a pass of ``CIN`` 8 and ``COUT`` 16 on half 0, two cases of two bursts and a commit waiting on one pass end, the first burst held off by the running pass and the second into the half of the waiting pass, two chains of bursts behind a held burst, one of the waiting pass's kernels and two of its scale bursts and one cut by a burst into another slot, and last nine cases at the limits of the chain, with a short burst into another slot or a gap at the source behind the held burst (see below)
+     - held-off payloads occur, each waiting pass starts after the last burst into its half or slots has ended, results across the change of mode, prints the load rate of the 128-kernel burst in cycles a payload beat (from its header to its final beat), fails if the pass ended before that burst, in the two-burst cases the waiting pass starts only after the final beat of the second burst and gives the results of that burst's kernels, in the chain case it starts only after the final beat of the last burst and gives the results of the kernels and scales loaded in the chain, in the limit case it starts before the header of the kernel burst behind the other slot's burst and that burst is held off until the pass ends, and in the cases at the limits of the chain the outcome follows the limits that the bench holds
    * - ``+test=regport``
      - back-to-back accesses with the request released late, unused addresses, refused commits, dropped load beats, a ``COMMIT`` held past the end of its pass, writes to read-only, unused and configuration addresses while a commit is pending, a misplaced ``tile_last``, then kernel bursts of one to four kernels followed by one to four beats of padding, whose last whole kernel is 127 or 126, each pair followed by a pass of ``CIN`` 128 that uses kernel 127
      - read-back of every field, all 32 bits of ``ID``, ``KERNEL5`` written as 1 and as 0, ``STATUS`` bits, no access repeated, the pending configuration write acknowledged only after the commit is taken and the others at once, ``LOAD_ERROR`` after every padded burst (set only where padding makes a whole kernel beyond 127), kernel 127 unchanged by padding in the engine and in the reference image
@@ -119,6 +119,21 @@
 The case fails if the waiting pass takes its first tile beat in or after the cycle in which the header of Y is taken, or if the first payload beat of Y is taken before the waiting pass has ended.
 On release 1.2 the first tile beat comes 5 cycles before the header of Y, and the first payload beat of Y 3 cycles after the pass end.
 
+Nine cases at the limits of the chain follow the limit case, with the same two passes and Y again the 32 kernels for half 1.
+In three of them X2 is cut to its header alone, to one payload word and to two payload words.
+In the other six X goes into slot 3, or into kernels 0 to 7 of half 0, and the load source keeps ``load_valid`` low for one, two or three cycles after the final beat of X before it sends Y.
+The bench holds the limits of the wait as localparams.
+A burst that touches neither half 1 nor slots 12 to 19 ends the wait only with at least ``NEITHER_BEATS`` (2) payload beats, and a shorter one is carried along like a burst that touches the waiting pass.
+A gap at the source ends the wait only when ``load_valid`` stays low for at least ``SCALE_GAP`` (3) cycles after a held scale burst, or ``KERNEL_GAP`` (3) cycles after a held kernel burst.
+Each case expects the outcome that these limits give, and prints the outcome with the cycles of the held burst's final beat, of Y and of the waiting pass.
+
+A case fails if the waiting pass takes its first tile beat before the final beat of the held burst.
+Where the wait is carried along, it also fails if the waiting pass starts before the final beat of Y or if its results differ from those of the kernels of Y.
+Where the wait ends, it also fails if the first payload beat of Y is taken before the waiting pass has ended or if the results differ from those of half 1 as it was before Y.
+The start of the waiting pass is not compared with the header of Y here, because at these limits the commit is taken in the cycle in which the header of Y is taken, or one cycle earlier, and the first tile beat follows up to three cycles after that header.
+A held kernel burst completes its last write one cycle later than a scale burst. The limit is still three cycles after both, because ``load_ready`` is low at the fourth edge after the final beat of X and the header of Y is taken at the fifth, the edge at which the commit is taken.
+Release 1.1 and the base-layer step take the commit at the end of the running pass, before the final beat of the held burst, and fail all nine cases.
+
 Both design files have twelve runs:
 
 .. list-table::
@@ -145,7 +160,7 @@
 * The latency of an output tile is counted from the edge at which its ``tile_last`` beat is taken to the edge after which its first beat is offered, which gives the nominal 34 cycles. It is checked only while ``res_ready`` stays high, where the specification gives it exactly.
 * The specification states the step rate for the 3x3 mode only. The bench expects one step every four cycles in the 5x5 mode too, from ``CIN`` 5 up as the interface gives it for 9 lanes, because the two modes share the pass structure and the array.
 * At a core reset the memory image forgets the words of a burst that is open, and of a burst whose final beat was taken fewer than ``KERNEL_BOUND`` or ``SCALE_BOUND`` cycles before, counted from that edge to the last edge before the reset. Words of any other burst are kept and must hold.
-* A commit is written only after the loads of its pass have been taken, or while their bursts are open, because the engine cannot see a lone burst whose header has not been taken and need not wait for it. The exception is a commit that waits on one pass end behind a burst that the running pass holds off, where the bench follows *Interface*, section Commit. The wait then carries along the bursts that the source sends without gaps behind the held one while each touches the new pass's half or slots, and ends at the first burst that touches neither or at a gap at the source. A later burst into the new pass's half or slots is held off until that pass ends.
+* A commit is written only after the loads of its pass have been taken, or while their bursts are open, because the engine cannot see a lone burst whose header has not been taken and need not wait for it. The exception is a commit that waits on one pass end behind a burst that the running pass holds off, where the bench follows *Interface*, section Commit. The wait then carries along the bursts that the source sends without gaps behind the held one while each touches the new pass's half or slots, and ends at the first burst that touches neither and has enough payload beats, or at a long enough gap at the source, as the cases at the limits of the chain give them. A later burst into the new pass's half or slots is held off until that pass ends.
 * For the check on loads into unused halves and slots, a pass uses its half and slots from its ``COMMIT`` write until its last result beat is taken, because the engine takes a commit before the first tile beat.
 * Register fields are compared under their defined bits only. Bits 63 to 45 of slot word 9 are written as zero.
 * From a random power-up state the first clock edge is not checked, because the simulator can start with the internal reset already asserted and miss its edge.
diff --git a/tb/wce_tb.sv b/tb/wce_tb.sv
--- a/tb/wce_tb.sv
+++ b/tb/wce_tb.sv
@@ -1159,6 +1159,7 @@
     run_two_bursts(2, 1);
     run_burst_chain();
     run_chain_limit();
+    run_wait_limits();
   endtask
 
   // X into slot 3 or half 0 is held off by the running pass, so the header of Y, with the
@@ -1388,6 +1389,145 @@
                    burst_first_payload[y_id], burst_final[y_id]));
   endtask
 
+  // A burst that touches neither the waiting pass's half nor its slots ends the wait for the commit
+  // only with at least NEITHER_BEATS payload beats, and a gap at the source ends it only when
+  // load_valid stays low for at least SCALE_GAP cycles after a held scale burst or KERNEL_GAP after
+  // a held kernel burst
+  localparam int NEITHER_BEATS = 2;
+  localparam int SCALE_GAP = 3;
+  localparam int KERNEL_GAP = 3;
+
+  // Y carries the 32 kernels of the waiting pass for half 1 and leaves the source gap cycles
+  // after the burst ahead of it. The image returned is the one the waiting pass must run on.
+  function automatic memory_image send_kernels_y(pass_config cfg_wait, int gap, bit carried);
+    memory_image planned;
+    byte stream [$];
+    planned = image.copy();
+    for (int i = 0; i < 36 * cfg_wait.cin * cfg_wait.cout; i++) stream.push_back(byte'(random32()));
+    stim.kernel_header_beat(1, 0, 0, 0, 0);
+    stim.loads[stim.loads.size() - 1].gap = gap;
+    stim.kernel_payload(stream, 0, 0);
+    if (carried)
+      for (int k = 0; k < cfg_wait.cin * cfg_wait.cout; k++) begin
+        for (int b = 0; b < 36; b++) planned.kernel[1][k][b] = stream[36*k + b];
+        planned.kernel_known[1][k] = 1;
+      end
+    return planned;
+  endfunction
+
+  // A carried wait starts the waiting pass after the final beat of Y, on the kernels of Y. An
+  // ended wait holds the payload of Y off until the waiting pass ends, which runs on half 1 as
+  // it was. The first tile beat can then still come a few cycles after the header of Y.
+  task automatic check_wait_outcome(string what, bit carried, pass_record running, pass_record waiting,
+                                    int held_id, int y_id);
+    string outcome;
+    string expected;
+    string reference;
+    if (carried) begin
+      expected = "wait carried";
+      reference = "the kernels of Y";
+    end else begin
+      expected = "wait ended";
+      reference = "half 1 as it was before Y";
+    end
+    wait_pass_end(running);
+    if (burst_id > held_id)
+      fail($sformatf("%s: a header behind the held burst was taken before pass %0d ended", what, running.id));
+    wait_pass_started(waiting);
+    wait_pass_end(waiting);
+    wait_loads({what, " bursts"});
+    wait_idle(what);
+
+    if (waiting.start_cycle > burst_final[y_id]) outcome = "wait carried";
+    else if (burst_first_payload[y_id] > waiting.end_cycle) outcome = "wait ended";
+    else outcome = "neither outcome";
+    note($sformatf("%s: %s (expected %s), held burst's final beat %0d, Y from %0d (first payload beat %0d) to %0d, pass %0d from %0d to %0d",
+                   what, outcome, expected, burst_final[held_id], burst_header[y_id],
+                   burst_first_payload[y_id], burst_final[y_id], waiting.id, waiting.start_cycle, waiting.end_cycle));
+
+    if (waiting.start_cycle <= burst_final[held_id])
+      fail($sformatf("%s: pass %0d took its first tile beat at cycle %0d, before the final beat of the held burst at cycle %0d",
+                     what, waiting.id, waiting.start_cycle, burst_final[held_id]));
+    if (carried && waiting.start_cycle <= burst_final[y_id])
+      fail($sformatf("%s: pass %0d took its first tile beat at cycle %0d, before the final beat of Y at cycle %0d",
+                     what, waiting.id, waiting.start_cycle, burst_final[y_id]));
+    if (!carried && burst_first_payload[y_id] <= waiting.end_cycle)
+      fail($sformatf("%s: first payload beat of Y taken at cycle %0d, before pass %0d ended at cycle %0d",
+                     what, burst_first_payload[y_id], waiting.id, waiting.end_cycle));
+    if (planned_mismatches[waiting.id] > 0)
+      fail($sformatf("%s: %0d of %0d result beats of pass %0d differ from the results of %s", what,
+                     planned_mismatches[waiting.id], result_beats(waiting.cfg.kernel5) * waiting.cfg.tiles * waiting.cfg.cout,
+                     waiting.id, reference));
+    planned_image.delete(waiting.id);
+  endtask
+
+  // the limit case with a short X2 into slot 4
+  task automatic run_short_neither(int beats);
+    string what;
+    bit carried;
+    pass_config cfg_wait;
+    pass_record running;
+    pass_record waiting;
+    memory_image planned;
+    logic [63:0] words [$];
+    int x_id;
+    what = beats == 0 ? "header-only X2" : $sformatf("%0d-word X2", beats);
+    carried = beats < NEITHER_BEATS;
+
+    start_held_case(what, cfg_wait, running);
+    x_id = burst_id + 1;
+    slot_words(words);
+    stim.word_burst(3, 0, words, 0, 0, 0);
+    slot_words(words);
+    while (words.size() > beats) void'(words.pop_back());
+    stim.word_burst(4, 0, words, 0, 0, 1);
+    planned = send_kernels_y(cfg_wait, 0, carried);
+
+    commit_behind(what, x_id, running, waiting);
+    planned_image[waiting.id] = planned;
+    planned_mismatches[waiting.id] = 0;
+    stim.tile_stream(waiting, 0, 0, 0, 0);
+    check_wait_outcome(what, carried, running, waiting, x_id, x_id + 2);
+  endtask
+
+  // X into slot 3 or into kernels 0 to 7 of half 0 is held off by the running pass, and load_valid
+  // is low for gap cycles between the final beat of X and the header of Y
+  task automatic run_held_gap(bit kernels_held, int gap);
+    string what;
+    bit carried;
+    pass_config cfg_wait;
+    pass_record running;
+    pass_record waiting;
+    memory_image planned;
+    logic [63:0] words [$];
+    int x_id;
+    if (kernels_held) what = $sformatf("%0d-cycle gap after a held kernel burst", gap);
+    else what = $sformatf("%0d-cycle gap after a held scale burst", gap);
+    carried = gap < (kernels_held ? KERNEL_GAP : SCALE_GAP);
+
+    start_held_case(what, cfg_wait, running);
+    x_id = burst_id + 1;
+    if (kernels_held) stim.kernel_burst(0, 0, 8, 0, 0, 0);
+    else begin
+      slot_words(words);
+      stim.word_burst(3, 0, words, 0, 0, 0);
+    end
+    planned = send_kernels_y(cfg_wait, gap, carried);
+
+    commit_behind(what, x_id, running, waiting);
+    planned_image[waiting.id] = planned;
+    planned_mismatches[waiting.id] = 0;
+    stim.tile_stream(waiting, 0, 0, 0, 0);
+    check_wait_outcome(what, carried, running, waiting, x_id, x_id + 1);
+  endtask
+
+  // each limit with the cases on both sides of it
+  task automatic run_wait_limits();
+    for (int beats = 0; beats <= 2 || beats <= NEITHER_BEATS; beats++) run_short_neither(beats);
+    for (int gap = 1; gap <= 3 || gap <= SCALE_GAP; gap++) run_held_gap(0, gap);
+    for (int gap = 1; gap <= 3 || gap <= KERNEL_GAP; gap++) run_held_gap(1, gap);
+  endtask
+
   task automatic run_regport();
     pass_config cfg;
     pass_config cfg_next;
