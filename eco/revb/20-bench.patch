--- a/tb/medano_tb.sv
+++ b/tb/medano_tb.sv
@@ -20,6 +20,11 @@
   // intervals are timed at a later sample word, past the FIFO's depth.
   localparam int MARK_WORD = 32;
 
+  // A pass that ends a frame early frees both stores as the output starts, so the next frame's words
+  // must pass the link FIFOs within this many clk cycles of the early frame's first symbol. Any later
+  // release, such as one held to the end of a transform stage (1,260 cycles) or of the output, misses it.
+  localparam int RELEASE_CYCLES = 256;
+
   // Minimum reset lengths from the interface
   localparam int RESET_CLK_CYCLES = 8;
   localparam int RESET_LINK_CYCLES = 4;
@@ -163,6 +168,7 @@
   bit          smp_offered [MAX_TAGS];
   longint      first_cycle [MAX_TAGS];
   longint      mark_cycle [MAX_TAGS];
+  longint      chn_mark_cycle [MAX_TAGS];
   longint      loaded_cycle [MAX_TAGS];
   int          words_out [MAX_TAGS];
 
@@ -183,6 +189,11 @@
   bit          core_reset_seen = 1'b0;
   bit          hold_pending = 1'b0;
   logic [24:0] hold_word = '0;
+  int          release_tag = -1;
+  int          release_early = -1;
+  longint      release_start = 0;
+  logic [24:0] status_held [STATUS_WORDS];
+  int          early_frames = 0;
   int          smp_gap = 0;
   int          chn_gap = 0;
   int          south_stall = 0;
@@ -570,6 +581,7 @@
     tag_dead[tag] = 1'b0;
     first_cycle[tag] = -1;
     mark_cycle[tag] = -1;
+    chn_mark_cycle[tag] = -1;
     loaded_cycle[tag] = -1;
     words_out[tag] = 0;
     return tag;
@@ -797,6 +809,9 @@
       end
       tag = int'(chn_q[0].tag);
       chn_taken[tag]++;
+      if (chn_taken[tag] == MARK_WORD) begin
+        chn_mark_cycle[tag] = clk_cycles;
+      end
       if (tag_loaded(tag) && loaded_cycle[tag] < 0) begin
         loaded_cycle[tag] = clk_cycles;
         if (tag_full[tag]) begin
@@ -942,6 +957,94 @@
     end
   endtask
 
+  // Early exit, from the configuration alone
+  function automatic int config_passes(int tag);
+    logic [47:0] fields;
+    fields = config_of(tag_frame[tag]);
+    return int'(fields[12:10]);
+  endfunction
+
+  function automatic int config_exit_exp(int tag);
+    logic [47:0] fields;
+    fields = config_of(tag_frame[tag]);
+    return int'(fields[19:15]);
+  endfunction
+
+  function automatic int expected_passes(unit_t unit);
+    logic [24:0] head;
+    head = unit_word(unit, unit.len - STATUS_WORDS);
+    return int'(head[14:12]);
+  endfunction
+
+  // Hold a status packet to its frame's pass count and exit_exp. The packet reports E >> 8, so
+  // a pass that went on proves E >= 2**exit_exp only from exit_exp 8 up.
+  task automatic check_exit(unit_t unit);
+    int passes;
+    int threshold;
+    int run;
+    int reported;
+    int below;
+    passes = config_passes(unit.tag);
+    threshold = config_exit_exp(unit.tag);
+    below = (threshold >= 8) ? (1 << (threshold - 8)) : 1;
+    run = int'(status_held[0][14:12]);
+    if (run < 1 || run > passes) begin
+      fail($sformatf("frame %0d reports %0d passes run of %0d", tag_number[unit.tag], run, passes));
+    end
+    if (run < passes) begin
+      early_frames++;
+      $display("south: frame %0d ended after pass %0d of %0d (exit_exp %0d)", tag_number[unit.tag], run, passes,
+               threshold);
+    end
+
+    // Check each pass's energy against the outcome
+    for (int position = 1; position < STATUS_WORDS; position++) begin
+      reported = int'(status_held[position][23:0]);
+      if (position > run && reported != 0) begin
+        fail($sformatf("frame %0d reports energy %06h for pass %0d, which did not run", tag_number[unit.tag], reported,
+                       position));
+      end
+      if (position == run && run < passes && reported >= below) begin
+        fail($sformatf("frame %0d ended after pass %0d with energy %06h, not below 2**%0d", tag_number[unit.tag],
+                       position, reported, threshold));
+      end
+      if (position < run && threshold >= 8 && reported < below) begin
+        fail($sformatf("frame %0d went on after pass %0d with energy %06h, below 2**%0d", tag_number[unit.tag],
+                       position, reported, threshold));
+      end
+    end
+  endtask
+
+  // Time the next frame's load from the first symbol of a frame that ends early
+  function automatic void watch_release(unit_t unit);
+    int next;
+    next = unit.tag + 1;
+    if (test_name != "stream" || gaps || stall || hold_cycles > 0 || next >= tag_count || !tag_full[next]) begin
+      return;
+    end
+    if (expected_passes(unit) < config_passes(unit.tag)) begin
+      release_tag = next;
+      release_early = unit.tag;
+      release_start = clk_cycles;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (release_tag >= 0) begin
+      if (mark_cycle[release_tag] >= 0 && chn_mark_cycle[release_tag] >= 0) begin
+        $display("north: frame %0d released by early frame %0d, sample word %0d %0d and channel word %0d %0d clk cycles after its first symbol",
+                 tag_number[release_tag], tag_number[release_early], MARK_WORD, mark_cycle[release_tag] - release_start,
+                 MARK_WORD, chn_mark_cycle[release_tag] - release_start);
+        release_tag = -1;
+      end else if (clk_cycles - release_start > RELEASE_CYCLES) begin
+        fail($sformatf("frame %0d ended early, but frame %0d's sample word %0d (%0s) and channel word %0d (%0s) were not taken within %0d clk cycles of its first symbol",
+                       tag_number[release_early], tag_number[release_tag], MARK_WORD,
+                       (mark_cycle[release_tag] >= 0) ? "taken" : "waiting", MARK_WORD,
+                       (chn_mark_cycle[release_tag] >= 0) ? "taken" : "waiting", RELEASE_CYCLES));
+      end
+    end
+  end
+
   // Compare a word. In a frame with sent levels a mismatched symbol waits until the frame's
   // decisions are judged, so that a wrong echo is reported by the check that does not use the model.
   task automatic compare_word(int position, logic [24:0] word, longint number, bit hold);
@@ -1006,13 +1109,26 @@
       held_mismatches = 0;
       if (current.kind == UNIT_FRAME) begin
         $display("south: %s starts at clk cycle %0d", unit_name(current), clk_cycles);
+        watch_release(current);
       end
     end
 
-    // Compare the word, and decide it where the case gives the level sent
+    // Hold a frame's whole status packet to its configuration before comparing it with the model. Decide
+    // each symbol where the case gives the level sent.
     judged = current.kind == UNIT_FRAME && current.tag >= 0 && unit_pos < current.len - STATUS_WORDS &&
              sent_base[tag_frame[current.tag]] > 0;
-    compare_word(unit_pos, word, south_words, judged);
+    if (current.kind == UNIT_FRAME && unit_pos >= current.len - STATUS_WORDS) begin
+      status_held[unit_pos - (current.len - STATUS_WORDS)] = word;
+      if (unit_pos == current.len - 1) begin
+        check_exit(current);
+        for (int position = 0; position < STATUS_WORDS; position++) begin
+          compare_word(current.len - STATUS_WORDS + position, status_held[position],
+                       south_words - STATUS_WORDS + 1 + position, 1'b0);
+        end
+      end
+    end else begin
+      compare_word(unit_pos, word, south_words, judged);
+    end
     if (judged) begin
       judge_symbol(word[23:0]);
     end
@@ -1127,7 +1243,8 @@
   endtask
 
   task automatic pass();
-    $display("bench: %0d south words in %0d units, %0d clk cycles", south_words, units_done, clk_cycles);
+    $display("bench: %0d south words in %0d units, %0d clk cycles, %0d frames ended early", south_words, units_done,
+             clk_cycles, early_frames);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1178,7 +1295,7 @@
     finish_run();
 
     // Measure the frame intervals of the workload behind the first frame, in steady state
-    if (case_name == "workload" && !gaps && !stall) begin
+    if ((case_name == "workload" || case_name == "revb/workload") && !gaps && !stall) begin
       for (int frame = 1; frame + 1 < frame_count; frame++) begin
         logic [47:0] one;
         logic [47:0] two;
