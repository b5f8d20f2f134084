diff -ruN a/rtl/slice/match_unit.sv b/rtl/slice/match_unit.sv
--- a/rtl/slice/match_unit.sv
+++ b/rtl/slice/match_unit.sv
@@ -48,7 +48,8 @@
 
   // drop errors
   output logic err_op_mismatch,
-  output logic err_slot_conflict
+  output logic err_slot_conflict,
+  output logic err_repeated_child
 );
 
   localparam logic [1:0] FREE = 2'd0;
@@ -108,6 +109,8 @@
   logic whole_alloc;
   logic [15:0] view_mask;
   logic filling;
+  logic slot_held;
+  logic mask_bit;
   logic tag_equal;
   logic type_equal;
   logic whole_combine;
@@ -230,8 +233,13 @@
 
   // classify beat 0
   assign filling = s2_view_state == FILLING;
+  assign slot_held = s2_view_state != FREE;
+  assign mask_bit = view_mask[s2_child];
   assign whole_combine = (need & ~view_mask) == 16'd0;
-  assign keep = ~filling | (tag_equal & type_equal);
+
+  // Drop a repeated child in a filling or done slot of the same tag. The
+  // multiplexer on tag_equal keeps the latest input last in the slot loop.
+  assign keep = tag_equal ? (~slot_held | (~mask_bit & (~filling | type_equal))) : ~filling;
   assign fresh = ~filling;
   assign final_chunk = filling ? whole_combine : whole_alloc;
 
@@ -342,10 +350,12 @@
       claim_release <= 1'b0;
       err_op_mismatch <= 1'b0;
       err_slot_conflict <= 1'b0;
+      err_repeated_child <= 1'b0;
     end else begin
       claim_release <= (s2_first & ~(keep & final_chunk)) | (s2_abort & held_keep & held_final);
-      err_op_mismatch <= s2_first & filling & tag_equal & ~type_equal;
+      err_op_mismatch <= s2_first & filling & tag_equal & ~type_equal & ~mask_bit;
       err_slot_conflict <= s2_first & filling & ~tag_equal;
+      err_repeated_child <= s2_first & slot_held & tag_equal & mask_bit;
     end
   end
 
diff -ruN a/rtl/slice/reduce_slice.sv b/rtl/slice/reduce_slice.sv
--- a/rtl/slice/reduce_slice.sv
+++ b/rtl/slice/reduce_slice.sv
@@ -158,7 +158,8 @@
     .commit_slot(commit_slot),
     .claim_release(claim_release),
     .err_op_mismatch(err_op_mismatch),
-    .err_slot_conflict(err_slot_conflict)
+    .err_slot_conflict(err_slot_conflict),
+    .err_repeated_child(err_repeated_child)
   );
 
   // S1 to S3 buffer read, S6 write
@@ -268,9 +269,6 @@
     .ft_credit_out(ft_credit_out)
   );
 
-  // Revision A0 raises no repeated-child error.
-  assign err_repeated_child = 1'b0;
-
   // Leave the chains to the scan stitch after placement, which connects
   // scan_in and scan_out.
   assign scan_out = '0;
diff -ruN a/rtl/top/reduce_engine.sv b/rtl/top/reduce_engine.sv
--- a/rtl/top/reduce_engine.sv
+++ b/rtl/top/reduce_engine.sv
@@ -82,6 +82,7 @@
   logic [5:0] release_slot;
   logic [SLICES-1:0] slice_error;
   logic [SLICES-1:0][2:0] slice_cause;
+  logic no_free_slot;
   logic [CHANNELS-1:0] ingress_error;
   logic [CHANNELS-1:0][2:0] ingress_cause;
 
@@ -207,7 +208,7 @@
     .slice_cause(slice_cause),
     .ingress_error(ingress_error),
     .ingress_cause(ingress_cause),
-    .no_free_slot(1'b0)
+    .no_free_slot(no_free_slot)
   );
 
   // ingress copy of the group table
@@ -482,6 +483,17 @@
     end
   end
 
+  // Flag slot conflicts for ERR_STATUS from the registered events, so that no
+  // new signal crosses to pclk. Only bit 0 of each cause is tested, because
+  // SLOT_CONFLICT is the one slice cause (5 to 7) with it clear and the
+  // spare-cell change builds that term.
+  always_comb begin
+    no_free_slot = 1'b0;
+    for (int k = 0; k < SLICES; k++) begin
+      no_free_slot = no_free_slot | (slice_error[k] & ~slice_cause[k][0]);
+    end
+  end
+
   // egress copy of the group table
   egress_table u_egress_table (
     .clk(clk),
