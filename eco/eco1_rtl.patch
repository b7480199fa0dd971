--- a/rtl/hopt_poh.v
+++ b/rtl/hopt_poh.v
@@ -316,9 +316,12 @@
     wire       accept = same && (compare_count == 3'd4);
 
     // accepted C2 against the expected C2 of the path
+    // Equipped non-specific (0x01) on either side matches any payload type, as older equipment sends it
+    // and software provisions it for paths whose payload it does not check.
     wire [7:0] accepted_c2 = accept ? compare_data : accepted_byte;
     wire       c2_known = accept || compare_known;
-    wire       plm_new = c2_known && (accepted_c2 != 8'd0) && (accepted_c2 != compare_expected_c2);
+    wire       c2_non_specific = (accepted_c2 == 8'h01) || (compare_expected_c2 == 8'h01);
+    wire       plm_new = c2_known && (accepted_c2 != 8'd0) && (accepted_c2 != compare_expected_c2) && !c2_non_specific;
     wire       uneq_new = c2_known && (accepted_c2 == 8'd0);
 
     // REI counts 1 to 8, anything higher counts as none
