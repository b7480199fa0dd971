--- a/model/hopt_model.sv
+++ b/model/hopt_model.sv
@@ -477,7 +477,9 @@
   // Path overhead
 
   // PLM and UNEQ are taken at every C2 byte once a value is accepted, so an expected C2 written
-  // meanwhile shows at the next C2 byte.
+  // meanwhile shows at the next C2 byte. Since release 1.1 the label 0x01 (equipped, non-specific) on
+  // either side never raises PLM, because older equipment sends it and software expects it on paths
+  // whose payload it does not check.
   task automatic accept_c2(input int head, input bit [7:0] value);
     if (c2_run[head] > 0 && value == c2_candidate[head])
       c2_run[head] = saturate(c2_run[head]);
@@ -494,7 +496,8 @@
 
     if (c2_accepted_valid[head]) begin
       uneq[head] = c2_accepted[head] == 8'd0;
-      plm[head] = c2_accepted[head] != 8'd0 && c2_accepted[head] != slot_config[head][15:8];
+      plm[head] = c2_accepted[head] != 8'd0 && c2_accepted[head] != slot_config[head][15:8] &&
+                  c2_accepted[head] != 8'h01 && slot_config[head][15:8] != 8'h01;
     end
   endtask
 
--- a/model/tests/model_tb.sv
+++ b/model/tests/model_tb.sv
@@ -80,6 +80,18 @@
       return 8'h00;
     if (h == 7)
       return (n < 10) ? 8'h1B : 8'h00;
+    if (h == 24 || h == 29)
+      return 8'h1B;
+    if (h == 25 || h == 28)
+      return 8'h01;
+    if (h == 26)
+      return 8'h00;
+    if (h == 27)
+      return 8'h02;
+    if (h == 30)
+      return (n < 12) ? 8'h01 : 8'h1B;
+    if (h == 43)
+      return (n < 12) ? 8'h1B : 8'h01;
     return 8'h13;
   endfunction
 
@@ -416,6 +428,8 @@
         word[1:0] = 2'd1;
       if (t == 7)
         word[15:8] = 8'h13;
+      if (t == 24 || t == 26 || t == 28)
+        word[15:8] = 8'h01;
       if (t == 12 || t == 13 || t == 14 || t == 16)
         word[2] = 1'b1;
       if (t == 9)
@@ -589,6 +603,52 @@
       check(model.counter(1, 7) == 24, "REI of 9 counts as 0");
     end
 
+    // label 0x01 on paths 24 to 30 and 43, accepted at frame 6, with expected 0x01 on paths 24, 26 and 28
+    if (f == 5) begin
+      word = path(27);
+      check(!word[4] && !word[5], "no PLM for C2 0x02 after four frames");
+    end
+    if (f == 6) begin
+      word = path(24);
+      check(!word[4] && !word[5], "no PLM for C2 0x1B against expected 0x01");
+      word = path(25);
+      check(!word[4] && !word[5], "no PLM for C2 0x01 against expected 0x13");
+      word = path(26);
+      check(!word[4] && word[5], "UNEQ and no PLM for C2 0x00 against expected 0x01");
+      word = path(27);
+      check(word[4] && !word[5], "PLM for C2 0x02 against expected 0x13");
+      word = path(28);
+      check(!word[4] && !word[5], "no PLM for C2 0x01 against expected 0x01");
+      word = path(29);
+      check(word[4] && !word[5], "PLM for C2 0x1B against expected 0x13");
+      word = path(43);
+      check(word[4] && !word[5], "PLM of path 43 before its C2 changes to 0x01");
+      check(model.read_reg(16'h1100 + 30) == 32'h1B01_0002, "accepted C2 of paths 24 to 27");
+      check(model.read_reg(16'h1100 + 31) >> 8 == 24'h011B01, "accepted C2 of paths 28 to 30");
+    end
+    if (f == 15) begin
+      word = path(30);
+      check(!word[4], "no PLM after four frames of 0x1B that follow an accepted 0x01");
+      word = path(43);
+      check(word[4], "PLM kept after four frames of 0x01 that follow an accepted 0x1B");
+    end
+    if (f == 16) begin
+      word = path(30);
+      check(word[4], "PLM once 0x1B replaces the accepted 0x01");
+      word = path(43);
+      check(!word[4], "PLM cleared once 0x01 replaces the accepted 0x1B");
+      check(model.read_reg(16'h1100 + 31) == 32'h011B_1B13, "accepted C2 of path 30 after the change");
+      check(model.read_reg(16'h1100 + 34) == 32'h1313_1301, "accepted C2 of path 43 after the change");
+    end
+    if (f == 20) begin
+      word = path(29);
+      check(!word[4], "PLM cleared at the C2 byte after the expected C2 became 0x01");
+    end
+    if (f == 22) begin
+      word = path(29);
+      check(word[4], "PLM set again at the C2 byte after the expected C2 went back to 0x13");
+    end
+
     // C2 0x1C and G1 0x08 of path 0 from SPE 19, split by LOP (21 to 23) and AIS (28 to 30)
     if (f == 23)
       check(model.read_reg(16'h1100 + 24) == 32'h1313_1313, "accepted C2 of path 0 held through LOP");
@@ -849,6 +909,15 @@
       if (f == 11)
         model.write_reg(16'h0107, 32'h0000_1300);
 
+      // expected C2 of path 29 set to 0x01, then back to 0x13
+      if (f == 20) begin
+        model.write_reg(16'h011D, 32'h0000_0100);
+        word = path(29);
+        check(word[4], "PLM kept until the next C2 byte after the expected C2 became 0x01");
+      end
+      if (f == 22)
+        model.write_reg(16'h011D, 32'h0000_1300);
+
       // trace check of path 10, whose expected trace is all zeros
       if (f == 240)
         model.write_reg(16'h010A, 32'h0000_1308);
