// Steps shared by the runs

logic [31:0] ctrl_value = 0;
logic [15:0] slot_value[48];
longint pending_count[5][48];
longint expect_count[5][48];
bit b3_unknown_snapshot[48];

// No run intends a refused queue entry, so every run reads both bits before each chip reset that clears them and
// at its end.
task automatic overflow_check(string what);
    reg_expect(REG_STICKY, 32'd0, (32'd1 << STICKY_QUEUE_OVERFLOW) | (32'd1 << STICKY_CNT_OVERFLOW),
               $sformatf("QUEUE_OVERFLOW and CNT_OVERFLOW %s", what));
endtask

// chip reset, with an SPI access in the first core cycle after it ends
task automatic chip_reset(real low_ns = 300.0);
    if (rst_n === 1'b1)
        overflow_check("before a chip reset");
    monitor_expect_gap(GAP_RX);
    @(negedge clk);
    rst_n = 1'b0;
    void'(model_op(OP_RESET_ALL, 16'd0, 32'd0, sent_seq));
    ctrl_value = 32'd0;
    for (int t = 0; t < 48; t++)
        slot_value[t] = 16'd0;
    #(low_ns);
    @(negedge clk);
    rst_n = 1'b1;
    mon_release_seq = sent_seq;
    reg_expect(REG_ID, CHIP_ID, 32'hFFFFFFFF, "first access after chip reset");
endtask

task automatic wait_sweep();
    wait_status(STATUS_SWEEP_BUSY, 1'b0, 100.0, "clearing sweep");
endtask

task automatic ctrl_write(logic [31:0] value, bit fuzzy = 1'b1);
    ctrl_value = value & 32'h7;
    reg_write(REG_CTRL, value, fuzzy);
endtask

// the slot map of the chip and the mapping of the line side together
task automatic slot_write(int t, int kind, bit member, bit trace_check, logic [7:0] expected_c2);
    logic [15:0] value = {expected_c2, 4'd0, trace_check, member, 2'(kind)};
    gen_set_type(t, kind);
    if (value != slot_value[t]) begin
        // a head that joins a path as a member starts in LOPC and needs three concatenation indications
        if (head_of(t, slot_value[t][1:0]) == t && head_of(t, kind) != t)
            conc_wait[head_of(t, kind)] = 3;
        slot_value[t] = value;
        reg_write(REG_SLOT + t, value, 1'b1);
    end
endtask

task automatic group_write(int g, logic [47:0] mask);
    reg_write(REG_GROUP + 2 * g, mask[31:0]);
    reg_write(REG_GROUP + 2 * g + 1, {16'd0, mask[47:32]});
endtask

// a path map written while the core has no alignment, so no word is marked under a half-written map
task automatic map_paths(int kinds[48], bit member, bit trace_check, bit with_c2);
    for (int t = 0; t < 48; t++) begin
        int h = head_of(t, kinds[t]);
        slot_write(t, kinds[t], member && t == h, trace_check && t == h, with_c2 && t == h ? c2[h] : 8'h00);
    end
endtask

// alignment from the next rx_j0, then every head acquires its pointer by NDF in that frame
task automatic align_and_acquire(bit restart_traces = 1'b0);
    // the core has no alignment yet, so the line starts its row 8 at once instead of up to a frame later
    gen_row = 8;
    gen_word = 0;
    wait_row(8);
    for (int h = 0; h < 48; h++)
        if (tx_head(h) == h) begin
            ev_kind[h] = EV_NDF;
            ev_value[h] = ptr[h];
            if (restart_traces)
                trace_index[h] = trace_restart[h];
            if (has_members(h))
                conc_wait[h] = 3;
        end
    gen_j0_enable = 1'b1;
    wait_frames(1);
    wait_row(4);
endtask

logic [31:0] expected_trace_word[2][512];

task automatic steps_init();
    for (int h = 0; h < 48; h++) begin
        slot_value[h] = 16'd0;
        b3_unknown_snapshot[h] = 1'b0;
        for (int k = 0; k < 5; k++) begin
            pending_count[k][h] = 0;
            expect_count[k][h] = 0;
        end
    end
    for (int m = 0; m < 2; m++)
        for (int i = 0; i < 512; i++)
            expected_trace_word[m][i] = 32'd0;
endtask

// expected trace of one path over SPI, byte by byte in its lane (other lanes keep their bytes), from byte first on
task automatic expected_trace_write(int h, int length = 64, int source = -1, int first = 0);
    int from = source < 0 ? h : source;
    for (int i = 0; i < 64; i++) begin
        int memory = i / 32;
        int address = 12 * (i % 32) + h / 4;
        expected_trace_word[memory][address][31 - 8 * (h % 4) -: 8] = i < trace_length[from] ? trace[from][i] : 8'h20;
        if (i >= first && i < first + length)
            reg_write(WIN_TRACE_EXP + 16'(512 * memory + address), expected_trace_word[memory][address]);
    end
endtask

// the bench's own count of what the line carried since the last snapshot
task automatic count_event(int k, int h, int amount = 1);
    pending_count[k][h] += amount;
endtask

// counters are copied when no event has been on the line for a while
task automatic wait_quiet(int words = 1200);
    while (sent_seq - event_seq < words)
        @(negedge rx_clk);
endtask

task automatic snapshot(bit wait_copy = 1'b1);
    for (int h = 0; h < 48; h++) begin
        pending_count[0][h] += expect_b3[h];
        pending_count[1][h] += expect_rei[h];
        expect_b3[h] = 0;
        expect_rei[h] = 0;
        for (int k = 0; k < 5; k++) begin
            expect_count[k][h] = pending_count[k][h];
            pending_count[k][h] = 0;
        end
        b3_unknown_snapshot[h] = b3_unknown[h];
        b3_unknown[h] = 1'b0;
    end
    reg_write(REG_CTRL, ctrl_value | (32'd1 << CTRL_SNAPSHOT));
    if (wait_copy)
        wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 50.0, "snapshot copy");
endtask

// a counter in the snapshot, against the model and against the count of the line
task automatic counter_check(int k, int h, bit exact = 1'b1);
    reg_check(WIN_SNAPSHOT + 16'(48 * k + h), 32'hFFFFFFFF, $sformatf("counter %0d of path %0d", k, h));
    if (exact && !(k == 0 && b3_unknown_snapshot[h]))
        check(last_value == expect_count[k][h], $sformatf("counter %0d of path %0d is %0d, the line carried %0d",
                                                          k, h, last_value, expect_count[k][h]));
endtask

// every word of a window range against the model
task automatic window_check(logic [15:0] base, int first, int count, string what);
    for (int i = first; i < first + count; i++)
        reg_check(base + 16'(i), 32'hFFFFFFFF, what);
endtask

task automatic path_check(int t);
    reg_check(REG_PATH + 16'(t), 32'hFFFFFFFF, $sformatf("PATH[%0d]", t));
endtask

task automatic status_check();
    reg_check(REG_STATUS, model.read_mask(REG_STATUS), "STATUS");
    reg_check(REG_STICKY, model.read_mask(REG_STICKY), "STICKY");
endtask
task automatic sticky_clear(logic [31:0] bits = 32'h3FF);
    reg_write(REG_STICKY, bits);
endtask

localparam logic [31:0] FIFO_STICKY = (32'd1 << STICKY_RX_OVERFLOW) | (32'd1 << STICKY_TX_UNDERFLOW) |
                                      (32'd1 << STICKY_TX_OVERFLOW) | (32'd1 << STICKY_CNT_OVERFLOW) |
                                      (32'd1 << STICKY_RX_CLK_LOSS) | (32'd1 << STICKY_TX_CLK_LOSS);
