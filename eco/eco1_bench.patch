--- a/tb/hopt_tb_runs.svh
+++ b/tb/hopt_tb_runs.svh
@@ -951,6 +951,158 @@
                                                         last_value[31:24], trace[28][32]));
 endtask
 
+// C2 label 0x01 (equipped, non-specific) against every other label, on either side, and through an expected
+// C2 rewrite, a change of the received label and AIS
+localparam int LABELS = 5;
+logic [7:0] label_value[LABELS] = '{8'h00, 8'h01, 8'h02, 8'h13, 8'h1B};
+logic [7:0] label_expected[48];
+longint label_frame = 0;
+
+// PLM (bit 0) and UNEQ (bit 1) that an accepted C2 gives, as bits 4 and 5 of PATH
+function automatic logic [1:0] label_alarms(logic [7:0] accepted, logic [7:0] expected);
+    bit uneq = accepted == 8'h00;
+    bit plm = !uneq && accepted != expected && accepted != 8'h01 && expected != 8'h01;
+    return {uneq, plm};
+endfunction
+
+task automatic label_check(int h, logic [1:0] alarms, string what);
+    path_check(h);
+    check(last_value[5:4] == alarms, $sformatf("PATH[%0d] %08x, PLM %0d and UNEQ %0d expected: %s", h, last_value,
+                                               alarms[0], alarms[1], what));
+endtask
+
+task automatic label_write(int h, logic [7:0] expected);
+    label_expected[h] = expected;
+    slot_write(h, 0, 1'b0, 1'b0, expected);
+endtask
+
+// Every C2 byte is in row 5 and each step ends at row 8, so a step's reads and writes must be done within
+// the frame, or a check meant for one C2 byte would see the next.
+task automatic label_step();
+    step_frame();
+    check(gen_frame == label_frame + 1, $sformatf("c2_label step in frame %0d, not %0d", gen_frame, label_frame + 1));
+    label_frame = gen_frame;
+endtask
+
+// paths 0 to 24 hold every pair of expected and received label
+task automatic label_table(int first, int count);
+    for (int h = first; h < first + count; h++)
+        label_check(h, label_alarms(c2[h], label_expected[h]),
+                    $sformatf("C2 %02x accepted against %02x expected", c2[h], label_expected[h]));
+endtask
+
+task automatic run_c2_label();
+    // every C2 byte in row 5, each path in its own column
+    for (int h = 0; h < 48; h++) begin
+        ptr[h] = 11 * h % 87;
+        label_expected[h] = 8'h00;
+    end
+    for (int i = 0; i < LABELS; i++)
+        for (int j = 0; j < LABELS; j++) begin
+            label_expected[LABELS * i + j] = label_value[i];
+            c2[LABELS * i + j] = label_value[j];
+        end
+
+    // expected C2 rewritten on 28 and 29, received label changed on 30 and 31, AIS on 33
+    label_expected[28] = 8'h13;
+    c2[28] = 8'h1B;
+    label_expected[29] = 8'h01;
+    c2[29] = 8'h1B;
+    label_expected[30] = 8'h13;
+    c2[30] = 8'h01;
+    label_expected[31] = 8'h13;
+    c2[31] = 8'h1B;
+    label_expected[33] = 8'h13;
+    c2[33] = 8'h02;
+
+    gen_j0_enable = 1'b0;
+    note("chip reset");
+    chip_reset();
+    wait_sweep();
+    for (int t = 0; t < 48; t++)
+        slot_write(t, 0, 1'b0, 1'b0, label_expected[t]);
+    note("expected C2 written");
+    align_and_acquire();
+    monitor_end_gap();
+    line_check = 1'b1;
+    note("aligned, pointers acquired");
+    step_frame();
+    label_frame = gen_frame;
+
+    // four C2 bytes are not yet accepted
+    repeat (3) label_step();
+    label_check(17, 2'b00, "C2 0x02 after four frames");
+    reg_check(WIN_POH_ACCEPTED + 16'd28, 32'hFFFFFFFF, "accepted C2 after four frames");
+    check(last_value[23:16] == 8'h00, $sformatf("accepted C2 of path 17 is %02x after four frames", last_value[23:16]));
+
+    // accepted at the fifth, then the expected C2 of 28 and 29 rewritten
+    label_step();
+    note("C2 accepted");
+    label_check(28, 2'b01, "C2 0x1B accepted against 0x13 expected");
+    label_write(28, 8'h01);
+    label_check(28, 2'b01, "PLM kept until the next C2 byte after the expected C2 became 0x01");
+    label_check(29, 2'b00, "C2 0x1B accepted against 0x01 expected");
+    label_write(29, 8'h13);
+    label_check(29, 2'b00, "no PLM until the next C2 byte after the expected C2 became 0x13");
+    c2[30] = 8'h1B;
+    c2[31] = 8'h01;
+
+    // the line stops marking path 33 at once and the core only after three AIS pointers
+    ais[33] = 1'b1;
+    line_check = 1'b0;
+
+    label_step();
+    label_check(28, 2'b00, "PLM cleared at the C2 byte after the expected C2 became 0x01");
+    label_check(29, 2'b01, "PLM set at the C2 byte after the expected C2 became 0x13");
+    label_write(28, 8'h13);
+    label_write(29, 8'h01);
+    label_check(28, 2'b00, "no PLM until the next C2 byte after the expected C2 went back to 0x13");
+    label_check(29, 2'b01, "PLM kept until the next C2 byte after the expected C2 went back to 0x01");
+    label_check(30, 2'b00, "accepted 0x01 after one frame of 0x1B");
+    label_check(31, 2'b01, "accepted 0x1B after one frame of 0x01");
+
+    label_step();
+    label_check(28, 2'b01, "PLM set again at the next C2 byte");
+    label_check(29, 2'b00, "PLM cleared again at the next C2 byte");
+    label_table(0, 8);
+
+    // path 33 in AIS from this frame: PLM holds, also against an expected C2 of 0x01
+    label_step();
+    label_check(33, 2'b01, "PLM held in AIS");
+    check(last_value[1:0] == 2'd2, $sformatf("PATH[33] %08x, AIS expected", last_value));
+    label_write(33, 8'h01);
+    label_check(33, 2'b01, "PLM held in AIS after the expected C2 became 0x01");
+    label_table(8, 7);
+
+    label_step();
+    label_check(30, 2'b00, "four frames of 0x1B after an accepted 0x01");
+    label_check(31, 2'b01, "four frames of 0x01 after an accepted 0x1B");
+    label_check(33, 2'b01, "PLM held in the second AIS frame");
+    ais[33] = 1'b0;
+    schedule(33, EV_NDF, ptr[33]);
+    label_table(15, 6);
+
+    // 0x1B and 0x01 accepted on 30 and 31, and path 33 back in NORM by NDF
+    label_step();
+    label_check(30, 2'b01, "0x1B accepted after an accepted 0x01");
+    label_check(31, 2'b00, "0x01 accepted after an accepted 0x1B");
+    label_check(33, 2'b00, "PLM follows the new expected C2 at the first C2 byte after AIS");
+    check(last_value[1:0] == 2'd0, $sformatf("PATH[33] %08x, NORM expected after NDF", last_value));
+    label_table(21, 4);
+
+    // accepted C2 against the model and against the line
+    for (int w = 24; w < 33; w++) begin
+        reg_check(WIN_POH_ACCEPTED + 16'(w), 32'hFFFFFFFF, "accepted C2");
+        for (int lane = 0; lane < 4; lane++) begin
+            int h = 4 * (w - 24) + lane;
+            if (h < 25 || (h >= 28 && h <= 31) || h == 33)
+                check(last_value[31 - 8 * lane -: 8] == c2[h], $sformatf("accepted C2 of path %0d is %02x, the line carries %02x",
+                                                                          h, last_value[31 - 8 * lane -: 8], c2[h]));
+        end
+    end
+    status_check();
+endtask
+
 // Trace acceptance and mismatch over three full cycles of 64 bytes (about 200 frames, outside the sign-off runs)
 task automatic run_trace();
     for (int h = 0; h < 48; h++)
@@ -982,6 +1134,7 @@
         "bist": run_bist();
         "pointer": run_pointer();
         "poh": run_poh();
+        "c2_label": run_c2_label();
         "trace": run_trace();
         default: check(1'b0, $sformatf("no run named %s", test_name));
     endcase
--- a/tests/unit/hopt_poh_tb.sv
+++ b/tests/unit/hopt_poh_tb.sv
@@ -233,7 +233,8 @@
                     c2_known[head] = 1'b1;
                     accepted_model[address] = data;
                 end
-                plm_model[head] = c2_known[head] && c2_accepted[head] != 8'd0 && c2_accepted[head] != slot_c2[8*head +: 8];
+                plm_model[head] = c2_known[head] && c2_accepted[head] != 8'd0 && c2_accepted[head] != slot_c2[8*head +: 8] &&
+                                  c2_accepted[head] != 8'h01 && slot_c2[8*head +: 8] != 8'h01;
                 uneq_model[head] = c2_known[head] && c2_accepted[head] == 8'd0;
             end
             if (row == 3) begin
@@ -310,7 +311,8 @@
     function [7:0] poh_value(input integer head, input integer row, input integer frame);
         begin
             case (row)
-                2: poh_value = (head % 7 == 0) ? 8'h00 : (head % 5 == 0 && frame >= 3) ? 8'h13 : (head < 24) ? 8'h16 : 8'h1B;
+                2: poh_value = (head % 7 == 0) ? 8'h00 : (head % 6 == 1) ? 8'h01 : (head % 5 == 0 && frame >= 3) ? 8'h13 :
+                               (head < 24) ? 8'h16 : 8'h1B;
                 3: poh_value = {4'(head + frame), (head % 3 == 0) ? 3'b100 : 3'b010, 1'b0};
                 default: poh_value = 8'(head * 9 + row * 31 + frame * 77);
             endcase
@@ -519,7 +521,8 @@
             rei_total_model[h] = 0;
             b3_total_seen[h] = 0;
             rei_total_seen[h] = 0;
-            slot_c2[8*h +: 8] = (h < 24) ? 8'h16 : 8'h1A;
+            // expected 0x01 on heads 3, 11, 19, 27, 35 and 43, received 0x01 on 1, 13, 19, 25, 31, 37 and 43
+            slot_c2[8*h +: 8] = (h % 8 == 3) ? 8'h01 : (h < 24) ? 8'h16 : 8'h1A;
         end
 
         repeat (4) @(negedge clk);
