--- a/tests/unit/seq/run.sh
+++ b/tests/unit/seq/run.sh
@@ -61,4 +61,7 @@
 echo "== sequencer with weight_near 40 bins early, must fail"
 expect FAIL "$build/seq_early.run" "$build/seq4/seq_tb" +frames=16 +early_near
 
+echo "== sequencer expecting the early exit also at E = 2**T, must fail"
+expect FAIL "$build/seq_wrong_exit.run" "$build/seq4/seq_tb" +frames=16 +wrong_exit
+
 echo "PASS weight unit and sequencer tests"
--- a/tests/unit/seq/seq_standins.sv
+++ b/tests/unit/seq/seq_standins.sv
@@ -15,6 +15,7 @@
   output logic [1:0] cfg_pn_mode,
   output logic [2:0] cfg_passes,
   output logic [1:0] cfg_qam,
+  output logic [4:0] cfg_exit_exp,
   output logic       abort,
   output logic [7:0] abort_frame,
   output logic       uses_is,
@@ -76,6 +77,7 @@
       cfg_pn_mode <= '0;
       cfg_passes <= '0;
       cfg_qam <= '0;
+      cfg_exit_exp <= '0;
       frames_opened <= 0;
       fate <= NORMAL;
     end else begin
@@ -90,6 +92,7 @@
         cfg_pn_mode <= 2'($urandom_range(0, 2));
         cfg_passes <= 3'(frames_opened % 4 + 1);
         cfg_qam <= 2'($urandom_range(0, 2));
+        cfg_exit_exp <= 5'($urandom_range(0, 31));
         frames_opened <= frames_opened + 1;
         fate <= pick_fate();
         smp_left <= SMP_CYCLES / 2 + $urandom_range(0, SMP_CYCLES / 2);
@@ -137,7 +140,8 @@
 
 endmodule
 
-// Tail remover: a prepare uses both stores, a regenerate the channel store and with a head the input store
+// Tail remover: a prepare uses both stores, a regenerate the channel store and with a head the input store.
+// A regenerate's energy often lies on either side of the pending threshold.
 module seq_tail_model #(
   parameter int PREPARE_CYCLES = 2300,
   parameter int REGEN_CYCLES = 2100
@@ -147,6 +151,7 @@
   input  logic        tail_start,
   input  logic        tail_op,
   input  logic        tail_head,
+  input  logic [4:0]  exit_exp,
   output logic        tail_done,
   output logic [31:0] tail_energy,
   output logic        uses_is,
@@ -159,6 +164,17 @@
   logic op;
   logic head;
 
+  // Pick a regenerate's energy: 0, saturated, 2**T, 2**T - 1 or random
+  function automatic logic [31:0] pick_energy();
+    case ($urandom_range(0, 5))
+      0: return '0;
+      1: return '1;
+      2: return 32'd1 << exit_exp;
+      3: return (32'd1 << exit_exp) - 32'd1;
+      default: return $urandom;
+    endcase
+  endfunction
+
   assign uses_is = busy && (!op || head);
   assign uses_cs = busy;
 
@@ -184,7 +200,7 @@
         if (left == 0) begin
           busy <= 1'b0;
           tail_done <= 1'b1;
-          tail_energy <= op ? $urandom : 32'hdead_beef;
+          tail_energy <= op ? pick_energy() : 32'hdead_beef;
         end
       end
     end
--- a/tests/unit/seq/seq_tb.sv
+++ b/tests/unit/seq/seq_tb.sv
@@ -17,6 +17,7 @@
   logic [1:0] cfg_pn_mode;
   logic [2:0] cfg_passes;
   logic [1:0] cfg_qam;
+  logic [4:0] cfg_exit_exp;
   logic abort;
   logic [7:0] abort_frame;
   logic is_free;
@@ -60,6 +61,7 @@
     .cfg_pn_mode(cfg_pn_mode),
     .cfg_passes(cfg_passes),
     .cfg_qam(cfg_qam),
+    .cfg_exit_exp(cfg_exit_exp),
     .abort(abort),
     .abort_frame(abort_frame),
     .is_free(is_free),
@@ -125,6 +127,7 @@
     .cfg_pn_mode(cfg_pn_mode),
     .cfg_passes(cfg_passes),
     .cfg_qam(cfg_qam),
+    .cfg_exit_exp(cfg_exit_exp),
     .abort(abort),
     .abort_frame(abort_frame),
     .uses_is(loader_is),
@@ -140,6 +143,7 @@
     .tail_start(tail_start),
     .tail_op(tail_op),
     .tail_head(tail_head),
+    .exit_exp(cfg_exit_exp),
     .tail_done(tail_done),
     .tail_energy(tail_energy),
     .uses_is(tail_is),
@@ -228,6 +232,7 @@
     logic [2:0] passes;
     logic [1:0] qam;
     logic [1:0] pn_mode;
+    logic [4:0] exit_exp;
   } frame_t;
 
   frame_t loaded [$];
@@ -256,7 +261,7 @@
         chn_seen <= 1'b1;
       end
       if ((smp_loaded || smp_seen) && (chn_loaded || chn_seen) && !took && (smp_loaded || chn_loaded)) begin
-        loaded.push_back('{cfg_frame, cfg_passes, cfg_qam, cfg_pn_mode});
+        loaded.push_back('{cfg_frame, cfg_passes, cfg_qam, cfg_pn_mode, cfg_exit_exp});
       end
     end
   end
@@ -289,6 +294,11 @@
   logic running = 1'b0;
   int expect_step = STEP_PREPARE;
   int pass = 0;
+  int passes_run = 0;
+  logic below;
+  int early_exits = 0;
+  int continued = 0;
+  int early_cycle = -1;
   logic [31:0] energies [4];
   logic [15:0] frame_ib;
   logic near_before = 1'b0;
@@ -387,18 +397,33 @@
       end
       if (tail_done && running && expect_step != STEP_WEIGHT) begin
         energies[pass - 1] = {tail_energy[31:8], 8'd0};
+        // Expect the early exit when E < 2**T, or with +wrong_exit when E <= 2**T
+        below = $test$plusargs("wrong_exit") ? 33'(tail_energy) <= 33'd1 << active.exit_exp
+                                               : 33'(tail_energy) < 33'd1 << active.exit_exp;
         if (pass == int'(active.passes)) begin
+          passes_run = pass;
           last_tail_done = 1'b1;
           release_cs_cycle = cycle;
+        end else if (below) begin
+          passes_run = pass;
+          early_exits++;
+          early_cycle = cycle;
+          expect_step = STEP_OUTPUT;
+          last_f1_done = 1'b1;
+          last_tail_done = 1'b1;
+          release_is_cycle = cycle;
+          release_cs_cycle = cycle;
+        end else begin
+          continued++;
         end
       end
       if (output_start) begin
         saw(STEP_OUTPUT);
-        if (output_frame != active.frame || output_passes != active.passes || output_qam != active.qam ||
+        if (output_frame != active.frame || int'(output_passes) != passes_run || output_qam != active.qam ||
             output_pn_mode != active.pn_mode) begin
           fail($sformatf("output fields frame %0d passes %0d qam %0d pn %0d, expected %0d %0d %0d %0d",
                          output_frame, output_passes, output_qam, output_pn_mode, active.frame,
-                         active.passes, active.qam, active.pn_mode));
+                         passes_run, active.qam, active.pn_mode));
         end
         for (int p = 0; p < 4; p++) begin
           if (output_energy[p] != energies[p]) begin
@@ -410,7 +435,8 @@
         end
         passes_seen[active.passes] = 1'b1;
         completed++;
-        $display("seq_tb: frame %0d done, %0d passes, cycle %0d", active.frame, active.passes, cycle);
+        $display("seq_tb: frame %0d done, %0d of %0d passes, T %0d, cycle %0d", active.frame, passes_run,
+                 active.passes, active.exit_exp, cycle);
         running = 1'b0;
         expect_step = STEP_PREPARE;
       end
@@ -433,6 +459,15 @@
       if (release_cs_cycle >= 0 && cycle == release_cs_cycle + 1 && !cs_free && !chn_seen) begin
         fail("channel store not released after the last tail energy");
       end
+      // No next frame can have loaded while this one held both stores
+      if (early_cycle >= 0 && cycle == early_cycle + 1) begin
+        if (!is_free && !status_full) begin
+          fail("input store not released after an early exit");
+        end
+        if (!cs_free) begin
+          fail("channel store not released after an early exit");
+        end
+      end
     end
   end
 
@@ -468,6 +503,10 @@
     if (passes_seen[4:1] != 4'b1111) begin
       fail($sformatf("pass counts seen %b", passes_seen[4:1]));
     end
+    if (early_exits == 0 || continued == 0) begin
+      fail($sformatf("%0d early exits and %0d passes continued, both must occur", early_exits, continued));
+    end
+    $display("seq_tb: %0d frames ended early, %0d passes continued", early_exits, continued);
     $display("seq_tb: %0d frames opened, %0d completed, %0d aborted, %0d cycles", frames_opened, completed,
              aborts, cycle);
     if (errors == 0) begin
