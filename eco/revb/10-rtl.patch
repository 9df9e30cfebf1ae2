--- a/rtl/fde_sequencer.sv
+++ b/rtl/fde_sequencer.sv
@@ -13,6 +13,7 @@
   input  logic [1:0]             cfg_pn_mode,
   input  logic [2:0]             cfg_passes,
   input  logic [1:0]             cfg_qam,
+  input  logic [4:0]             cfg_exit_exp,
   input  logic                   abort,
   input  logic [7:0]             abort_frame,
   output logic                   is_free,
@@ -83,12 +84,22 @@
   logic holds_cs;
   logic output_busy;
   logic last_pass;
+  logic [31:0] exit_mask;
+  logic exit_early;
   logic next_pass;
   logic start_frame;
   logic start_pass;
 
+  // Take the threshold from the pending set. It still belongs to this frame
+  // whenever a pass can end the frame early, because the loader takes the next
+  // configuration word only after the input store is released.
+  assign exit_mask = '1 << cfg_exit_exp;
+
+  // Exit early once bits 31 to cfg_exit_exp of the energy are all 0
+  assign exit_early = (tail_energy & exit_mask) == '0;
+
   // Next-pass term
-  assign next_pass = pass < active_passes;
+  assign next_pass = pass < active_passes && !exit_early;
 
   // The last pass by count releases the input store after its forward transforms
   assign last_pass = pass == active_passes;
--- a/rtl/medano.sv
+++ b/rtl/medano.sv
@@ -258,6 +258,7 @@
     .cfg_pn_mode(cfg_pn_mode),
     .cfg_passes(cfg_passes),
     .cfg_qam(cfg_qam),
+    .cfg_exit_exp(cfg_exit_exp),
     .abort(abort),
     .abort_frame(abort_frame),
     .is_free(is_free),
