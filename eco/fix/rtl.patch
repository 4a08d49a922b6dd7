--- a/rtl/lma_cluster_verify.sv
+++ b/rtl/lma_cluster_verify.sv
@@ -237,7 +237,10 @@
       assign byte_equal[j] = (bytes_read[i / 4][i % 4][8 * j +: 8] == half_context[i / 4][8 * j +: 8]) | ~byte_used[j];
     end
 
+    // From release 1.2 a way is valid for the compare only with L of 4 or more
+    // (length field 3 or more); the read-back word is not gated.
     assign match[i] = entry[15]
+                    & (length >= 4'd3)
                     & compare_half[i / 4]
                     & (length_class == half_class[i / 4])
                     & ({1'b0, length} < half_length[i / 4])
