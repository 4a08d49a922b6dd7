--- a/rtl/lma_cluster_report.sv
+++ b/rtl/lma_cluster_report.sv
@@ -41,6 +41,7 @@
   logic                            stage_valid;
   logic                            stage_push;    // the staged beat goes out
   logic                            stage_drop;    // the staged lookup found no match
+  logic                            stage_drop_late;
   logic                            stage_clk;
   logic                            bypass;
   logic                            push;
@@ -124,13 +125,17 @@
 
   // RESERVATION
   // Every lookup and read-back beat holds an entry from its issue or claim
-  // until it leaves for the output register, or until the stage shows that
-  // the compare found no match.
+  // until it leaves for the output register, or until the cycle after the
+  // stage shows that the compare found no match.
+  // The late copy has no reset, since stage_drop is low from the first reset cycle.
+  always_ff @(posedge clk)
+    stage_drop_late <= stage_drop;
+
   always_ff @(posedge clk) begin
     if (reset)
       reserved <= '0;
     else
-      reserved <= reserved + 3'(lookup_issue) + 3'(readback_claimed) - 3'(leave) - 3'(stage_drop);
+      reserved <= reserved + 3'(lookup_issue) + 3'(readback_claimed) - 3'(leave) - 3'(stage_drop_late);
   end
 
   assign space = reserved != 3'(DEPTH);
