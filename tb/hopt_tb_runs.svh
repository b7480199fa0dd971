// Runs

int all_sts1[48];
int sample_offset = 0;
longint start_frame = 0;

// one frame: events written after this apply at row 3 of the next frame
task automatic step_frame();
    wait_row(8);
endtask

task automatic step_frames(int count);
    repeat (count) step_frame();
endtask

task automatic schedule(int h, int kind, int value = 0);
    ev_kind[h] = kind;
    ev_value[h] = value;
endtask

task automatic b3_inject(int h, logic [7:0] mask);
    b3_error[h] = mask;
endtask

task automatic acquire_all();
    for (int h = 0; h < 48; h++)
        if (tx_head(h) == h)
            schedule(h, EV_NDF, ptr[h]);
endtask

// reads that reach the core on a given word of the frame
task automatic reach_word(int row, int word);
    int lead = int'(24.0 * sck_ns / rx_ns) + 2;
    int target = row * WORDS_PER_ROW + word - lead;
    if (target < 0)
        target += 9 * WORDS_PER_ROW;
    while (gen_row * WORDS_PER_ROW + gen_word != target)
        @(negedge rx_clk);
endtask

// The workload's slot map and group masks are read back in its idle stretches, each read started only where it
// ends before the line reaches a word that the run waits for.
int map_readback = 0;

function automatic int map_words();
    return 48 + 2 * model.NUM_GROUPS;
endfunction

function automatic logic [15:0] map_word_address(int i);
    return i < 48 ? REG_SLOT + 16'(i) : REG_GROUP + 16'(i - 48);
endfunction

task automatic map_readback_until(int row, int word);
    int lead = int'(24.0 * sck_ns / rx_ns) + 2;
    int read_words = int'(70.0 * sck_ns / rx_ns);
    int frame_words = 9 * WORDS_PER_ROW;
    while (map_readback < map_words() &&
           (row * WORDS_PER_ROW + word - gen_row * WORDS_PER_ROW - gen_word + frame_words) % frame_words >
           lead + read_words) begin
        reg_check(map_word_address(map_readback), 32'hFFFFFFFF, "slot map and group masks");
        map_readback++;
    end
endtask

// a window word while a datapath queue holds the port
task automatic read_during(logic [15:0] addr, int row, int word, string what);
    reach_word(row, word);
    reg_check(addr, 32'hFFFFFFFF, what);
endtask

task automatic bring_up(int kinds[48], bit member, bit trace_check, bit with_c2, bit restart_traces = 1'b0);
    gen_j0_enable = 1'b0;
    note("chip reset");
    chip_reset();
    wait_sweep();
    reg_expect(REG_STATUS, 32'd1 << STATUS_TRACE_REWRITE, (32'd1 << STATUS_TRACE_REWRITE) | (32'd1 << STATUS_ALIGNED),
               "TRACE_REWRITE after chip reset");
    map_paths(kinds, member, trace_check, with_c2);
    note("slot map written");
    align_and_acquire(restart_traces);
    monitor_end_gap();
    note("aligned, pointers acquired");
endtask

task automatic fifo_sticky_check(logic [31:0] expected, logic [31:0] mask, string what);
    reg_expect(REG_STICKY, expected, mask, what);
endtask

// six timeslots on all four lanes, a different six each time
task automatic path_sample();
    for (int i = 0; i < 6; i++)
        path_check((sample_offset + 7 * i) % 48);
    sample_offset += 5;
endtask

// Peak workload: 48 STS-1 at one pointer, every one a member of every group, SPI reading counters
task automatic snapshot_during_copy(logic [15:0] addr);
    logic [31:0] value;
    int old_id = model_op(OP_READ, addr, 32'd0, core_seq());
    snapshot(1'b0);
    spi_read(addr, value);
    while (!op_result.exists(old_id))
        #100;
    reg_check(addr, 32'hFFFFFFFF, "snapshot after the copy");
    check(value == op_result[old_id] || value == last_value,
          $sformatf("snapshot word %04x read during the copy: %08x, neither %08x nor %08x", addr, value,
                    op_result[old_id], last_value));
    op_result.delete(old_id);
endtask

// A snapshot lands a few words before the B3 burst, whose errors are on the even paths. While increments wait,
// the copy moves one word per increment and the increments two, so both meet on one word within the burst, and
// every increment must still be in exactly one of the two snapshots.
task automatic snapshot_in_burst();
    logic [31:0] first[24];
    logic [31:0] second;
    wait_row(0);
    for (int i = 0; i < 24; i++)
        b3_inject(2 * i, 8'(1 << (i % 8)));
    reach_word(5, 190 - int'(32.0 * sck_ns / rx_ns));
    reg_write(REG_CTRL, ctrl_value | (32'd1 << CTRL_SNAPSHOT));
    wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 50.0, "snapshot copy in the B3 burst");
    for (int i = 0; i < 24; i++)
        spi_read(WIN_SNAPSHOT + 16'(2 * i), first[i]);
    wait_quiet();
    reg_write(REG_CTRL, ctrl_value | (32'd1 << CTRL_SNAPSHOT));
    wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 50.0, "snapshot copy after the B3 burst");
    for (int i = 0; i < 24; i++) begin
        int h = 2 * i;
        spi_read(WIN_SNAPSHOT + 16'(h), second);
        check(longint'(first[i]) + longint'(second) == expect_b3[h],
              $sformatf("B3 counter of path %0d: %0d in the snapshot in the burst and %0d in the next, the line carried %0d",
                        h, first[i], second, expect_b3[h]));
    end

    // both copies emptied every live counter
    for (int h = 0; h < 48; h++) begin
        expect_b3[h] = 0;
        expect_rei[h] = 0;
        for (int k = 0; k < 5; k++)
            pending_count[k][h] = 0;
    end
endtask

// newest received trace byte of a path
function automatic logic [15:0] trace_rx_word(int h);
    int i = (trace_index[h] + trace_length[h] - 1) % trace_length[h];
    return WIN_TRACE_RX + 16'(512 * (i / 32) + 12 * (i % 32) + h / 4);
endfunction

task automatic run_workload();
    for (int h = 0; h < 48; h++) begin
        ptr[h] = 100;
        c2[h] = 8'h1B;
    end

    // Odd timeslots restart their traces four bytes before CR LF, so from the fifth frame their trace index is
    // four behind that of the even ones. Each byte of the J1 burst then waits in its lane queue behind a byte
    // of another index and must still be stored at its own.
    for (int h = 1; h < 48; h += 2)
        trace_restart[h] = 60;
    bring_up(all_sts1, 1'b1, 1'b1, 1'b1, 1'b1);
    line_check = 1'b1;

    // multiframe numbers lag by 0 to 3 frames; every member sees MFI1 14 before its first entry
    start_frame = gen_frame;
    for (int h = 0; h < 48; h++) begin
        mfi[h] = 14 - h % 4;
        sq[h] = 8'(3 * h + 1);
    end
    for (int g = 0; g < model.NUM_GROUPS; g++)
        group_write(g, {48{1'b1}});
    note("groups written");
    status_check();
    wait_quiet();
    snapshot();
    snapshot_in_burst();

    // B3 and REI bursts of all 48 paths in 12 words, counters read between them
    for (int round = 0; round < 2; round++) begin
        note($sformatf("round %0d", round));
        map_readback_until(0, 0);
        wait_row(0);
        for (int h = 0; h < 48; h++) begin
            b3_inject(h, 8'(1 << ((h + round) % 8)) | ((h % 3 == 0) ? 8'h80 : 8'h00));
            rei[h] = 4'((h + round) % 16);
            rei_once[h] = 1'b1;
        end
        read_during(WIN_MFRAME + 16'(round), 0, 198, "multiframe table during the H4 burst");
        map_readback_until(4, 195);
        read_during(WIN_TRACE_RX + 16'(12 * round + 1), 4, 195, "received trace during the J1 burst");
        read_during(WIN_POH_LIVE + 16'd96 + 16'(round), 5, 192, "live overhead during the B3 burst");
        read_during(WIN_POH_LIVE + 16'd2 + 16'(round), 6, 225, "live overhead during the C2 burst");
        read_during(WIN_POH_LIVE + 16'd4 + 16'(round), 7, 245, "live overhead during the G1 burst");
        map_readback_until(8, 0);
        wait_row(8);
        if (round == 1)
            snapshot_during_copy(WIN_SNAPSHOT + 16'd47);
        else
            snapshot();
        for (int i = 0; i < 24; i++) begin
            int h = 24 * round + i;
            counter_check(0, h);
            counter_check(1, h);
        end
    end

    // pointer counters, H4 entries and group delays
    while (gen_frame < start_frame + 9) begin
        map_readback_until(8, 0);
        step_frame();
    end
    map_readback_until(4, 0);
    wait_row(4);
    note("final checks");
    snapshot();
    for (int h = 0; h < 48; h += 7)
        for (int k = 2; k < 5; k++)
            counter_check(k, h);
    for (int h = 0; h < 48; h += 3)
        reg_check(WIN_MFRAME + 16'(h), 32'hFFFFFFFF, "multiframe entry");
    for (int g = 0; g < model.NUM_GROUPS; g++) begin
        reg_check(REG_DELAY + 16'(g), 32'hFFFFFFFF, "DELAY");
        check(last_value == 32'h0001_0003, $sformatf("DELAY[%0d] %08x, the line has 3 frames", g, last_value));
    end
    note($sformatf("%0d of %0d slot-map and group-mask words read back in idle stretches", map_readback, map_words()));
    for (int i = map_readback; i < map_words(); i++)
        reg_check(map_word_address(i), 32'hFFFFFFFF, "slot map and group masks");
    window_check(WIN_TRACE_RX, 0, 12, "received trace");
    window_check(WIN_POH_LIVE, 18, 12, "live overhead");

    // word 152 of the live memory lies above the nine POH rows and keeps the zeros of the sweep
    reg_check(WIN_POH_LIVE + 16'd152, 32'hFFFFFFFF, "live overhead above the POH rows");

    // Each lane's H4 bytes with MFI1 2 to 13 carry no nibble, so the collected words of paths 44 to 47 keep the
    // SQ high nibble of their last MFI1 14.
    for (int h = 44; h < 48; h++)
        reg_check(WIN_MFRAME + 16'(64 + h), 32'hFFFFFFFF, "collected multiframe nibbles");
    window_check(WIN_POH_ACCEPTED, 24, 6, "accepted overhead");
    path_sample();
    status_check();
    fifo_sticky_check(32'd0, FIFO_STICKY | (32'd1 << STICKY_WINDOW_BUSY), "FIFO and clock sticky bits in the workload");
endtask

// Rate: every clock at the core period, one word per core cycle, every B3 checked
int rate_kinds[4][48];

task automatic rate_config(int kinds[48]);
    note("datapath reset for a new map");
    line_check = 1'b0;
    monitor_expect_gap(GAP_TX);
    ctrl_write(32'd1 << CTRL_DP_RESET);
    gen_j0_enable = 1'b0;
    map_paths(kinds, 1'b0, 1'b0, 1'b0);
    ctrl_write(32'd0);
    wait_sweep();
    align_and_acquire();
    monitor_end_gap();
    note("aligned, pointers acquired");
endtask

// B3 errors in two SPEs of most paths, and every path's B3 count checked
task automatic rate_traffic(int label, int also_second = -1);
    int heads[$];
    line_check = 1'b1;
    for (int t = 0; t < 48; t++)
        if (tx_head(t) == t)
            heads.push_back(t);

    // members reach CONC in the third aligned frame, so errors of the first frame below fall on either side of it
    step_frames(2);
    for (int frame = 0; frame < 2; frame++) begin
        step_frame();
        foreach (heads[i])
            if ((heads[i] + frame) % 3 != 0 || (frame == 1 && heads[i] == also_second))
                b3_inject(heads[i], 8'(8'h01 << ((heads[i] + frame + label) % 8)) | 8'(frame == 1 ? 8'h10 : 8'h00));
    end
    step_frame();
    wait_quiet();
    snapshot();
    foreach (heads[i])
        counter_check(0, heads[i]);
    for (int i = 0; i < heads.size() && i < 8; i++)
        path_check(heads[(i * 5) % heads.size()]);

    // a member's PATH word holds only its concatenation state
    for (int t = 11; t < 48; t += 16)
        if (tx_head(t) != t)
            path_check(t);
endtask

// Timeslots 4 to 7 leave path 0 in traffic as STS-1 paths of their own, as while software rewrites the map. Path 0
// keeps its other 44 timeslots, whose words in slots 0 and 2 are then two words apart, and every B3 must still
// match the line.
task automatic rate_split();
    int heads[5] = '{0, 4, 5, 6, 7};

    // the writes land after the J1 of path 0 (offset 0) and before the next pointers
    wait_row(4);
    note("timeslots 4 to 7 leave path 0");
    line_check = 1'b0;
    for (int t = 4; t < 8; t++)
        slot_write(t, 0, 1'b0, 1'b0, 8'h00);
    restart_pending[0] = 1'b1;
    for (int t = 4; t < 8; t++)
        schedule(t, EV_NDF, ptr[t]);
    wait_row(4);
    line_check = 1'b1;

    // errors in the B3 bytes that close the first whole SPE after the split
    step_frame();
    foreach (heads[i])
        b3_inject(heads[i], 8'(8'h81 >> i));
    wait_row(7);
    wait_quiet();
    snapshot();
    foreach (heads[i])
        counter_check(0, heads[i]);
    path_check(0);
    path_check(4);
endtask

task automatic run_rate();
    longint start_cycles;
    longint cycles;
    int per_kcycle;
    // The fourth map has path 0 half-way from STS-12c to STS-48c, with timeslots 24, 25, 27 and 44 to 47 as
    // STS-48c members, and timeslots 10, 26 and 42 as an STS-3c alone on lane 2. Path 0 then takes word slot 11
    // three words after slot 8 with no word of its own between, and slot 6 carries its STS-48c bytes beside the
    // STS-3c byte of path 10.
    for (int t = 0; t < 48; t++) begin
        rate_kinds[0][t] = t % 16 < 4 ? 0 : (t % 16 < 8 ? 2 : (t % 16 < 12 ? 1 : 0));
        rate_kinds[1][t] = 1;
        rate_kinds[2][t] = 3;
        rate_kinds[3][t] = t % 16 < 4 ? 2 : 0;
        if (t == 24 || t == 25 || t == 27 || t >= 44)
            rate_kinds[3][t] = 3;
    end
    rate_kinds[3][10] = 1;
    rate_kinds[3][26] = 1;
    rate_kinds[3][42] = 1;
    for (int h = 0; h < 48; h++)
        ptr[h] = 37 * h % 783;
    bring_up(rate_kinds[0], 1'b0, 1'b0, 1'b0);
    rate_measuring = 1'b1;
    rate_words = 0;
    start_cycles = core_cycles;
    rate_traffic(0);
    cycles = core_cycles - start_cycles;
    rate_measuring = 1'b0;
    per_kcycle = int'((1000 * rate_words + cycles / 2) / cycles);
    $display("rate: %0d words accepted in %0d core cycles", rate_words, cycles);
    $display("FIGURE peak_words_per_kcycle %0d", per_kcycle);
    check(per_kcycle >= 1000, $sformatf("%0d words per 1000 core cycles", per_kcycle));
    fifo_sticky_check(32'd0, FIFO_STICKY | (32'd1 << STICKY_WINDOW_BUSY), "no FIFO overflow or underflow at one word per cycle");

    // Member 30 of path 14 carries AIS pointers and ends in AISC, never in CONC, so path 14 has no B3 compare,
    // also not in the second SPE after member 46 has reached CONC, which carries an error.
    ci_force[30] = 16'hFFFF;
    b3_unknown[14] = 1'b1;
    rate_config(rate_kinds[1]);
    rate_traffic(1, 14);
    path_check(30);
    check(last_value[3:2] == 2'd2, $sformatf("PATH[30] %08x, AISC expected after AIS pointers", last_value));
    ci_force[30] = -1;
    rate_config(rate_kinds[2]);
    rate_traffic(2);
    rate_split();
    rate_config(rate_kinds[3]);
    rate_traffic(3);
    fifo_sticky_check(32'd0, (32'd1 << STICKY_RX_OVERFLOW) | (32'd1 << STICKY_TX_OVERFLOW), "no FIFO overflow in the rate run");
endtask

// Clock loss and return on rx_clk and tx_clk, alignment slip and loss
localparam logic [31:0] LINE_CLOCKS_LOST = (32'd1 << STATUS_RX_CLK_LOST) | (32'd1 << STATUS_TX_CLK_LOST);
localparam logic [31:0] LINE_CLOCK_LOSS = (32'd1 << STICKY_RX_CLK_LOSS) | (32'd1 << STICKY_TX_CLK_LOSS);

// exactly this many rising edges of both stopped line clocks
task automatic line_edges(int count);
    fork
        begin
            rx_running = 1'b1;
            repeat (count) @(posedge rx_clk);
            rx_running = 1'b0;
        end
        begin
            tx_running = 1'b1;
            repeat (count) @(posedge tx_clk);
            tx_running = 1'b0;
        end
    join
endtask

task automatic run_clocks();
    for (int h = 0; h < 48; h++)
        ptr[h] = (300 + 11 * h) % 783;
    bring_up(all_sts1, 1'b0, 1'b0, 1'b0);
    step_frame();
    path_sample();

    // both line clocks pause for ten periods (14.8 core cycles between edges), which is no loss
    note("line clocks paused for ten periods");
    sticky_clear();
    fork
        begin
            @(posedge rx_clk);
            rx_running = 1'b0;
            #(9.75 * rx_ns);
            rx_running = 1'b1;
        end
        begin
            @(posedge tx_clk);
            tx_running = 1'b0;
            #(9.75 * tx_ns);
            tx_running = 1'b1;
        end
    join
    wait_us(0.5);
    reg_expect(REG_STATUS, 32'd0, (32'd1 << STATUS_RX_CLK_LOST) | (32'd1 << STATUS_TX_CLK_LOST),
               "clocks after a short pause");
    fifo_sticky_check(32'd0, FIFO_STICKY, "sticky bits after a short pause of both line clocks");

    // tx_clk alone pauses for ten periods, more than the 8 free places of the transmit FIFO. The FIFO overflows
    // and recentres from the overflow, so TX_OVERFLOW is set and TX_UNDERFLOW is not.
    note("tx_clk paused for ten periods");
    monitor_expect_gap(GAP_TX);
    @(posedge tx_clk);
    tx_running = 1'b0;
    #(9.75 * tx_ns);
    tx_running = 1'b1;
    wait_us(0.5);
    monitor_end_gap();
    reg_expect(REG_STATUS, 32'd1 << STATUS_TX_CENTRED, LINE_CLOCKS_LOST | (32'd1 << STATUS_TX_CENTRED),
               "transmit FIFO recentred after its overflow");
    fifo_sticky_check(32'd1 << STICKY_TX_OVERFLOW, FIFO_STICKY, "TX_OVERFLOW alone after a pause of tx_clk");
    sticky_clear();

    // tx_clk alone pauses for ten periods, four times. That is no loss, but the receive side goes on, so the
    // transmit FIFO overflows each time and recentres, and each overflow must set TX_OVERFLOW. Each pause
    // starts one line word later than the one before, so the overflows fall at other phases of the core clock.
    note("tx_clk paused four times");
    monitor_expect_gap(GAP_TX);
    for (int overflow = 0; overflow < 4; overflow++) begin
        repeat (overflow) @(negedge rx_clk);
        @(posedge tx_clk);
        tx_running = 1'b0;
        #(9.75 * tx_ns);
        tx_running = 1'b1;
        fifo_sticky_check(32'd1 << STICKY_TX_OVERFLOW, (32'd1 << STICKY_TX_OVERFLOW) | (32'd1 << STICKY_TX_UNDERFLOW) |
                          (32'd1 << STICKY_RX_OVERFLOW) | (32'd1 << STICKY_TX_CLK_LOSS),
                          $sformatf("transmit FIFO overflow in tx_clk pause %0d", overflow));
        sticky_clear(32'd1 << STICKY_TX_OVERFLOW);
    end
    monitor_end_gap();

    // tx_clk leaves lock, 5% slow and then 5% fast, so the transmit FIFO overflows and then underflows. Within
    // 32 periods after lock returns the words must leave in order again, and a transmit reset recovers a FIFO
    // that has not recentred. +tx_slow_periods sets the slow part, which must be 80 periods or more to reach
    // an overflow. The default of 200 ends it among the overflows, where a write side that resumed as soon as
    // it saw the FIFO empty would hold the read side in DRAIN through the fast part (here from 80 to 320).
    note("tx_clk out of lock");
    monitor_expect_gap(GAP_TX);
    begin
        real tx_line_ns = tx_ns;
        int slow_periods = 200;
        void'($value$plusargs("tx_slow_periods=%d", slow_periods));
        tx_own_rate(tx_line_ns * 1.05);
        repeat (slow_periods) @(posedge tx_clk);
        tx_ns = tx_line_ns * 0.95;
        repeat (320) @(posedge tx_clk);
        tx_back_with_rx(tx_line_ns);
    end
    repeat (32) @(posedge tx_clk);
    check(mon_locked, "words in order within 32 tx_clk periods after tx_clk returned to lock");
    if (!mon_locked) begin
        ctrl_write(32'd1 << CTRL_TX_RESET);
        ctrl_write(32'd0);
    end
    monitor_end_gap();
    reg_expect(REG_STATUS, 32'd1 << STATUS_TX_CENTRED, LINE_CLOCKS_LOST | (32'd1 << STATUS_TX_CENTRED),
               "TX_CENTRED after tx_clk returned to lock");
    fifo_sticky_check((32'd1 << STICKY_TX_OVERFLOW) | (32'd1 << STICKY_TX_UNDERFLOW), FIFO_STICKY,
                      "TX_OVERFLOW and TX_UNDERFLOW after tx_clk out of lock");
    sticky_clear();

    // rx_clk runs at 2.5 ns for 48 words, more than three times as fast as the core reads, so the receive FIFO
    // overflows and stays full while its read pointer moves on by one every core cycle; tx_clk stays fast until
    // the core has caught up, so the surplus cannot overflow the transmit FIFO
    wait_row(5);
    note("rx_clk fast");
    monitor_expect_gap(GAP_RX);
    exempt_range(sent_seq - 8, sent_seq + 64);
    begin
        real rx_line_ns = rx_ns;
        real tx_line_ns = tx_ns;
        real fast_ns = 2.5;
        int burst = 48;
        rx_ns = fast_ns;
        tx_own_rate(fast_ns);
        repeat (burst) @(negedge rx_clk);
        rx_ns = rx_line_ns;
        repeat (32) @(negedge rx_clk);
        tx_back_with_rx(tx_line_ns);
        repeat (32) @(negedge rx_clk);

        // Every word that finds room in the FIFO must come out. The gap may lose the burst less the words
        // that the core reads meanwhile (one per cycle) and less 12 free places (16 words, about 4 in use at
        // the line rate), plus 3 for the pointer synchronisers.
        monitor_end_gap(burst - int'($floor(burst * fast_ns / clk_ns)) - 12 + 3);
    end

    // rx_clk stops for 3 us
    note("rx_clk stopped");
    monitor_expect_gap(GAP_RX);
    rx_running = 1'b0;
    void'(model_op(OP_RECEIVE_RESET, 16'd0, 32'd0, sent_seq));
    wait_us(1.0);
    reg_expect(REG_STATUS, 32'd1 << STATUS_RX_CLK_LOST, 32'd1 << STATUS_RX_CLK_LOST, "RX_CLK_LOST while rx_clk is stopped");
    wait_us(2.0);
    mon_release_seq = sent_seq + 16;
    rx_running = 1'b1;
    wait_us(2.0);
    reg_expect(REG_STATUS, 32'd0, 32'd1 << STATUS_RX_CLK_LOST, "RX_CLK_LOST after rx_clk returned");
    acquire_all();
    monitor_end_gap();
    step_frames(2);
    path_sample();
    fifo_sticky_check((32'd1 << STICKY_RX_CLK_LOSS) | (32'd1 << STICKY_TX_UNDERFLOW) |
                      (32'd1 << STICKY_RX_OVERFLOW), FIFO_STICKY | (32'd1 << STICKY_WINDOW_BUSY),
                      "sticky bits after rx_clk overflow and loss");
    sticky_clear();

    // tx_clk stops for 3 us while the core goes on with the line
    wait_row(6);
    note("tx_clk stopped");
    monitor_expect_gap(GAP_TX);
    tx_running = 1'b0;
    wait_us(1.0);
    reg_expect(REG_STATUS, 32'd1 << STATUS_TX_CLK_LOST, (32'd1 << STATUS_TX_CLK_LOST) | (32'd1 << STATUS_TX_CENTRED),
               "TX_CLK_LOST while tx_clk is stopped");
    wait_us(2.0);
    mon_release_seq = sent_seq + 16;
    tx_running = 1'b1;
    repeat (4) begin
        @(negedge tx_clk_out);
        check(tx_data == 32'd0 && tx_spe == 4'd0 && tx_j1 == 4'd0, "transmit bus low while the FIFO recentres");
    end
    monitor_end_gap();
    wait_us(2.0);
    reg_expect(REG_STATUS, 32'd1 << STATUS_TX_CENTRED, (32'd1 << STATUS_TX_CLK_LOST) | (32'd1 << STATUS_TX_CENTRED),
               "TX_CENTRED after tx_clk returned");
    fifo_sticky_check(32'd1 << STICKY_TX_CLK_LOSS, (32'd1 << STICKY_RX_OVERFLOW) | (32'd1 << STICKY_RX_CLK_LOSS) |
                      (32'd1 << STICKY_TX_CLK_LOSS) | (32'd1 << STICKY_WINDOW_BUSY), "sticky bits after tx_clk loss");
    sticky_clear();
    step_frame();
    path_sample();

    // rx_j0 one word late for a frame
    note("J0 slip");
    gen_j0_word = 25;
    wait_row(1);
    gen_j0_word = 24;
    acquire_all();
    step_frames(2);
    status_check();
    path_sample();

    // three frames without rx_j0, and alignment is lost at the J0 word of the third
    note("J0 missing");
    gen_j0_enable = 1'b0;
    step_frames(3);
    wait_row(1);
    status_check();
    path_sample();
    gen_j0_enable = 1'b1;
    acquire_all();
    step_frames(2);
    status_check();
    path_sample();
    sticky_clear();
    status_check();

    // Both line clocks stop through a chip reset. The first two edges after it are not counted, so after 17
    // edges both clocks are still lost and no new loss is flagged. Sixteen more bring them back, and the pause
    // after those is a new loss.
    note("line clocks stopped through a chip reset");
    gen_j0_enable = 1'b0;
    fork
        begin
            @(posedge rx_clk);
            rx_running = 1'b0;
        end
        begin
            @(posedge tx_clk);
            tx_running = 1'b0;
        end
    join
    chip_reset();
    mon_release_seq = -1;
    wait_us(0.5);
    reg_expect(REG_STATUS, LINE_CLOCKS_LOST, LINE_CLOCKS_LOST, "line clocks lost after a chip reset without them");
    fifo_sticky_check(LINE_CLOCK_LOSS, LINE_CLOCK_LOSS, "loss of both line clocks after a chip reset");
    sticky_clear(LINE_CLOCK_LOSS);
    line_edges(17);
    wait_us(0.5);
    reg_expect(REG_STATUS, LINE_CLOCKS_LOST, LINE_CLOCKS_LOST, "line clocks lost after 17 edges from a chip reset");
    fifo_sticky_check(32'd0, LINE_CLOCK_LOSS, "no new loss after 17 edges from a chip reset");
    line_edges(16);
    wait_us(0.5);
    fifo_sticky_check(LINE_CLOCK_LOSS, LINE_CLOCK_LOSS, "line clocks back after 16 more edges and lost again");
    mon_release_seq = sent_seq + 16;
    rx_running = 1'b1;
    tx_running = 1'b1;
    wait_sweep();
    align_and_acquire();
    monitor_end_gap();
    step_frame();
    path_sample();
    status_check();
endtask

// Each reset alone in mid-traffic, and an access in the first cycle after it ends
task automatic run_resets();
    longint ndf_frame;
    longint reset_frame;
    for (int h = 0; h < 48; h++)
        ptr[h] = (50 + 97 * h) % 783;
    bring_up(all_sts1, 1'b0, 1'b0, 1'b0);
    for (int t = 0; t < 48; t += 13)
        slot_write(t, 0, 1'b1, 1'b1, c2[t]);
    group_write(3, 48'h8000_0000_2001);
    expected_trace_write(13, 4);
    expected_trace_write(13, 2, -1, 32);
    expected_trace_write(26, 4);
    reg_expect(REG_STATUS, 32'd0, 32'd1 << STATUS_TRACE_REWRITE, "TRACE_REWRITE cleared by an expected-trace write");
    step_frame();
    for (int h = 0; h < 48; h++)
        b3_inject(h, 8'h21);
    step_frame();

    // receive reset
    wait_row(6);
    note("receive reset");
    monitor_expect_gap(GAP_RX);
    ctrl_write(32'd1 << CTRL_RX_RESET);
    status_check();
    mon_release_by_write = 1'b1;
    ctrl_write(32'd0);

    // Path 22 comes back at pointer 740, so its first B3 byte comes before its first J1 and is not compared.
    ptr[22] = 740;
    acquire_all();
    monitor_end_gap();
    step_frames(2);
    path_sample();
    fifo_sticky_check(32'd1 << STICKY_TX_UNDERFLOW, FIFO_STICKY | (32'd1 << STICKY_WINDOW_BUSY),
                      "the transmit FIFO runs dry in a receive reset");
    sticky_clear();

    // transmit reset
    wait_row(2);
    note("transmit reset");
    monitor_expect_gap(GAP_TX);
    ctrl_write(32'd1 << CTRL_TX_RESET);
    repeat (8) begin
        @(negedge tx_clk_out);
        check(tx_data == 32'd0 && tx_spe == 4'd0 && tx_j1 == 4'd0, "transmit bus low in transmit reset");
    end
    reg_expect(REG_STATUS, 32'd0, 32'd1 << STATUS_TX_CENTRED, "TX_CENTRED low in transmit reset");
    mon_release_by_write = 1'b1;
    ctrl_write(32'd0);
    monitor_end_gap();
    reg_expect(REG_STATUS, 32'd1 << STATUS_TX_CENTRED, 32'd1 << STATUS_TX_CENTRED, "TX_CENTRED after transmit reset");
    fifo_sticky_check(32'd0, (32'd1 << STICKY_RX_OVERFLOW) | (32'd1 << STICKY_RX_CLK_LOSS) | (32'd1 << STICKY_TX_CLK_LOSS) |
                      (32'd1 << STICKY_WINDOW_BUSY), "sticky bits after a transmit reset");
    sticky_clear();
    step_frame();
    path_sample();

    // datapath reset: configuration and expected traces stay, counters and status clear
    wait_quiet();
    snapshot();
    for (int h = 0; h < 48; h += 5)
        counter_check(0, h);
    counter_check(0, 22);
    wait_row(5);
    note("datapath reset");
    monitor_expect_gap(GAP_TX);
    ctrl_write(32'd1 << CTRL_DP_RESET);
    status_check();
    path_sample();
    mon_release_by_write = 1'b1;
    ctrl_write(32'd0);
    reg_expect(REG_STATUS, 32'd1 << STATUS_SWEEP_BUSY, 32'd1 << STATUS_SWEEP_BUSY, "SWEEP_BUSY after datapath reset");
    wait_sweep();
    for (int i = 0; i < 4; i++)
        reg_check(WIN_TRACE_EXP + 16'(12 * i + 3), 32'hFFFFFFFF, "expected trace after datapath reset");
    for (int i = 0; i < 4; i++)
        reg_check(WIN_TRACE_EXP + 16'(12 * i + 6), 32'hFFFFFFFF, "expected trace after datapath reset");
    for (int i = 0; i < 2; i++)
        reg_check(WIN_TRACE_EXP + 16'(512 + 12 * i + 3), 32'hFFFFFFFF, "expected trace 1 after datapath reset");
    window_check(WIN_POH_LIVE, 0, 12, "live overhead after datapath reset");
    window_check(WIN_SNAPSHOT, 0, 12, "snapshot after datapath reset");
    for (int t = 0; t < 48; t += 13)
        reg_check(REG_SLOT + 16'(t), 32'hFFFFFFFF, "slot map after datapath reset");
    for (int g = 0; g < model.NUM_GROUPS; g++) begin
        reg_check(REG_GROUP + 16'(2 * g), 32'hFFFFFFFF, $sformatf("GROUP_LO[%0d] after datapath reset", g));
        reg_check(REG_GROUP + 16'(2 * g + 1), 32'hFFFFFFFF, $sformatf("GROUP_HI[%0d] after datapath reset", g));
    end

    // New pointers by NDF: the other 47 paths carry their B3 bytes in row 3, column 83, and path 9 in the
    // column after them, so its B3 byte is the last of a burst of 48. Every B3 byte comes before its J1.
    for (int h = 0; h < 48; h++)
        ptr[h] = h == 9 ? 780 : 779;
    acquire_all();
    while (ev_kind[9] != EV_NONE)
        @(row_started);
    ndf_frame = gen_frame;
    monitor_end_gap();
    step_frames(2);

    // the last J1 byte of every path before the chip reset is a CR
    for (int h = 0; h < 48; h++)
        trace_index[h] = 62;
    path_sample();
    sticky_clear();

    // Chip reset in mid-traffic: configuration goes, the sweep clears the expected traces too. It comes right
    // after the burst, in a frame whose B3 bytes are compared (the second J1 after the NDF has passed), so the
    // compare of path 9 is still waiting and the reset must cancel it.
    do
        wait_row(4);
    while (gen_frame < ndf_frame + 2);
    reset_frame = gen_frame;
    note("chip reset in traffic");
    chip_reset(500.0);
    wait_sweep();
    reg_expect(REG_STATUS, 32'd1 << STATUS_TRACE_REWRITE, 32'd1 << STATUS_TRACE_REWRITE, "TRACE_REWRITE after chip reset");
    reg_check(REG_SLOT + 16'd13, 32'hFFFFFFFF, "slot map after chip reset");
    reg_check(WIN_TRACE_EXP + 16'd3, 32'hFFFFFFFF, "expected trace after chip reset");
    reg_check(WIN_TRACE_EXP + 16'(512 + 3), 32'hFFFFFFFF, "expected trace 1 after chip reset");
    monitor_end_gap();
    step_frames(3);
    path_sample();
    status_check();

    // Three normal pointers bring the paths back to NORM at row 3 of the third frame after the reset, with the
    // B3 byte of path 9 ahead of its first J1. That byte has no sum to be compared with, so no B3 error counts.
    while (gen_frame < reset_frame + 3 || (gen_frame == reset_frame + 3 && gen_row < 5))
        @(row_started);

    // The first J1 byte after the chip reset is a LF. The reset has cleared the CR before it, so the LF is
    // stored at index 0 and the next byte at index 1.
    for (int h = 0; h < 48; h++)
        trace_index[h] = 63;
    wait_quiet();
    snapshot();
    counter_check(0, 9);
    for (int h = 40; h < 48; h++)
        counter_check(0, h);
    while (gen_frame < reset_frame + 5 || (gen_frame == reset_frame + 5 && gen_row < 3))
        @(row_started);
    window_check(WIN_TRACE_RX, 0, 12, "received trace after a CR before the chip reset");
endtask

// Transfers that the chip ignores and unused addresses
task automatic ignored_transfers();
    // another command, a write cut short, a read cut short
    spi_ignored(8'h05, REG_SLOT + 16'd5, 32'h0000_1307, 56);
    spi_ignored(8'h02, REG_SLOT + 16'd6, 32'h0000_1307, 55);
    spi_ignored(8'h02, WIN_TRACE_EXP + 16'd1, 32'h1234_5678, 40);
    spi_ignored(8'h03, REG_ID, 32'd0, 30);
    reg_check(REG_SLOT + 16'd5, 32'hFFFFFFFF, "slot map after a transfer with another command");
    reg_check(REG_SLOT + 16'd6, 32'hFFFFFFFF, "slot map after a write cut short");
    reg_check(WIN_TRACE_EXP + 16'd1, 32'hFFFFFFFF, "expected trace after a write cut short");

    // unused addresses read 0 and ignore writes, also where the address without bit 15 is a register
    reg_write(16'h8000 | (REG_SLOT + 16'd5), 32'h0000_1302);
    reg_write(REG_SLOT + 16'd48, 32'h0000_1302);
    reg_check(REG_SLOT + 16'd5, 32'hFFFFFFFF, "slot map after a write to its address with bit 15 set");
    reg_expect(16'h8000 | REG_ID, 32'd0, 32'hFFFFFFFF, "ID address with bit 15 set");
    reg_expect(REG_SLOT + 16'd48, 32'd0, 32'hFFFFFFFF, "slot map word 48");
    spi_long_write(REG_GROUP + 16'd14, 32'h0000_5A5A, REG_GROUP + 16'd12, 32'h0000_A5A5);
    reg_check(REG_GROUP + 16'd14, 32'hFFFFFFFF, "group mask written by a transfer of 192 bits");
    reg_check(REG_GROUP + 16'd12, 32'hFFFFFFFF, "group mask named after the 64th bit");
endtask

// BIST takes 5,125 cycles from the write that starts it, whose last SCK rising edge is 2.5 SCK periods before
// the transfer returns. A read samples STATUS at its 24th rising edge.
localparam int BIST_CYCLES = 5125;

task automatic bist_timed();
    real start_ns;
    reg_write(REG_CTRL, (32'd1 << CTRL_DP_RESET) | (32'd1 << CTRL_BIST_START));
    start_ns = $realtime - 2.5 * sck_ns;
    #(start_ns + (BIST_CYCLES - 64) * clk_ns - 23.5 * sck_ns - $realtime);
    reg_expect(REG_STATUS, 32'd1 << STATUS_BIST_BUSY, (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_BIST_DONE),
               "BIST_BUSY 64 cycles before the end of BIST");
    reg_expect(REG_STATUS, 32'd1 << STATUS_BIST_DONE, (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_BIST_DONE),
               "BIST_DONE in the next read");
endtask

// Memory BIST, refused in traffic, SPI while it runs, traffic after it
task automatic run_bist();
    // BIST and the register port run on clk alone, so the line runs at the core's rate, where a frame takes
    // 9,720 core cycles instead of 14,380
    rx_ns = clk_ns;
    tx_ns = clk_ns;
    for (int h = 0; h < 48; h++)
        ptr[h] = (700 + 5 * h) % 783;
    bring_up(all_sts1, 1'b0, 1'b0, 1'b0);
    expected_trace_write(0, 2);
    step_frame();

    // a start in traffic is refused
    note("BIST start in traffic");
    reg_write(REG_CTRL, 32'd1 << CTRL_BIST_START);
    reg_expect(REG_STATUS, 32'd0, (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_BIST_DONE), "BIST refused in traffic");
    status_check();
    sticky_clear();
    step_frame();
    path_sample();

    // BIST with the datapath held, SPI while it runs
    note("BIST");
    monitor_expect_gap(GAP_TX);
    ctrl_write(32'd1 << CTRL_DP_RESET);
    reg_write(REG_CTRL, (32'd1 << CTRL_DP_RESET) | (32'd1 << CTRL_BIST_START));
    reg_expect(REG_STATUS, 32'd1 << STATUS_BIST_BUSY, 32'd1 << STATUS_BIST_BUSY, "BIST_BUSY");
    reg_expect(REG_ID, CHIP_ID, 32'hFFFFFFFF, "ID during BIST");
    reg_expect(REG_CTRL, 32'd1 << CTRL_DP_RESET, 32'hFFFFFFFF, "CTRL during BIST");
    reg_expect(WIN_TRACE_EXP, 32'd0, 32'hFFFFFFFF, "expected trace window during BIST");
    reg_expect(REG_STICKY, 32'd1 << STICKY_WINDOW_BUSY, 32'd1 << STICKY_WINDOW_BUSY, "WINDOW_BUSY after a read in BIST");
    spi_write(WIN_TRACE_EXP + 16'd12, 32'h5A5A5A5A);
    reg_expect(WIN_SNAPSHOT, 32'd0, 32'hFFFFFFFF, "snapshot window during BIST");
    wait_status(STATUS_BIST_DONE, 1'b1, 100.0, "BIST");
    note("BIST done");
    reg_expect(REG_STATUS, 32'd1 << STATUS_BIST_DONE, (32'd1 << STATUS_BIST_BUSY) | (32'd1 << STATUS_BIST_DONE) |
               (32'd1 << STATUS_BIST_FAIL), "BIST passed");
    reg_expect(REG_BIST_RESULT, 32'd0, 32'h7FF, "BIST_RESULT");
    wait_sweep();
    status_check();
    sticky_clear();
    window_check(WIN_TRACE_EXP, 0, 14, "expected trace after BIST");
    window_check(WIN_POH_LIVE, 0, 12, "live overhead after BIST");

    // a second BIST, timed
    note("BIST timed");
    bist_timed();
    wait_sweep();
    expected_trace_write(0, 2);
    status_check();
    ctrl_write(32'd0);
    wait_sweep();
    acquire_all();
    monitor_end_gap();

    step_frames(2);
    path_sample();
    status_check();
endtask

// Pointer events on separate paths side by side, and B3 through them
int pointer_kinds[48];

task automatic run_pointer();
    int counted_heads[$] = '{0, 1, 2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 18, 19, 46};
    int quiet_heads[$] = '{16, 18, 19, 24, 25, 26, 27, 28, 29, 30, 31, 32, 34, 35, 40, 41, 43, 44, 45, 46, 47};
    int slot_readback = 0;

    // pointers are read once per frame at any word rate, and at the core's rate the 14 frames of events take a
    // third fewer core cycles
    rx_ns = clk_ns;
    tx_ns = clk_ns;
    for (int t = 0; t < 48; t++)
        pointer_kinds[t] = t % 16 == 1 ? 1 : (t % 16 >= 4 && t % 16 < 8 ? 2 : 0);
    for (int h = 0; h < 48; h++)
        ptr[h] = (20 + 61 * h) % 783;
    ptr[2] = 0;
    ptr[8] = 508;
    ptr[13] = 781;

    // normal pointer words whose NDF is one bit away from 0110
    foreach (quiet_heads[i])
        normal_code[quiet_heads[i]] = i % 4 == 1 ? 4'b1110 : (i % 4 == 2 ? 4'b0100 :
                                      (i % 4 == 3 ? 4'b0111 : 4'b0110));
    bring_up(pointer_kinds, 1'b0, 1'b0, 1'b0);
    path_sample();

    // an NDF acquisition counts as a change of pointer, so justifications start three frames later
    for (int frame = 0; frame < 14; frame++) begin
        step_frame();
        note($sformatf("pointer frame %0d", frame));
        case (frame)
            0: begin
                schedule(3, EV_NDF, 500);
                count_event(4, 3);
                schedule(8, EV_NEW, 400);
                ptr_force[9] = {4'b0110, 2'b00, 10'd900};
                ais[10] = 1'b1;
                ais[11] = 1'b1;
                b3_unknown[1] = 1'b1;
                b3_unknown[8] = 1'b1;
                b3_unknown[10] = 1'b1;
                b3_unknown[11] = 1'b1;
                ptr_force[12] = {4'b0000, 2'b00, 10'(ptr[12])};
                ci_force[17] = {4'b1001, 2'b00, 10'h3FE};
                ci_force[20] = {4'b1011, 2'b00, 10'h3FF};
                schedule(14, EV_WORD, {4'b0110, 2'b00, 10'd600});
                foreach (quiet_heads[i]) begin
                    schedule(quiet_heads[i], EV_NDF, (ptr[quiet_heads[i]] + 100 + 7 * quiet_heads[i]) % SPE_BYTES);
                    count_event(4, quiet_heads[i]);
                end

                // column 86 of row 0, whose increment moves to row 1, and a value just below row 3
                schedule(18, EV_NDF, 86);
                schedule(24, EV_NDF, 258);

                // eight invalid frames give LOP
                b3_unknown[12] = 1'b1;
            end
            1:
                schedule(14, EV_WORD, {4'b0110, 2'b00, 10'd600});
            2: begin
                restart_pending[8] = 1'b1;
                ndf_code[3] = 4'b1000;
                schedule(3, EV_NDF, 300);
                count_event(4, 3);

                // an increment two frames after an NDF is refused
                foreach (quiet_heads[i]) begin
                    int h = quiet_heads[i];
                    schedule(h, EV_WORD, {normal_code[h][3:0], 2'b00, 10'(ptr[h]) ^ 10'h2AA});
                end
            end
            3: begin
                ais[10] = 1'b0;
                schedule(10, EV_NDF, ptr[10]);
                schedule(0, EV_INC);
                count_event(2, 0);
                schedule(2, EV_DEC);
                count_event(3, 2);
                schedule(13, EV_INC);
                count_event(2, 13);
                schedule(15, EV_DEC);
                count_event(3, 15);

                // the STS-12c path marks a stuff byte in every lane
                schedule(4, EV_INC);
                count_event(2, 4);

                // six invalid frames in a row keep NORM
                foreach (quiet_heads[i])
                    ptr_force[quiet_heads[i]] = {4'b0000, 2'b00, 10'(ptr[quiet_heads[i]])};
                ci_force[36] = {4'b1001, 2'b00, 10'h3FE};
            end
            4: begin
                schedule(3, EV_NDF, 300);
                count_event(4, 3);
                ais[11] = 1'b0;

                // timeslot 8 alone in AIS, and two frames without rx_j0, which keep alignment
                ais[8] = 1'b1;
                gen_j0_enable = 1'b0;
            end
            5: begin
                ais[1] = 1'b1;

                // seven invalid frames and a decrement keep NORM
                ptr_force[3] = {4'b0000, 2'b00, 10'(ptr[3])};

                // timeslot 3 in the same lane keeps normal pointers while 15 counts its AIS frames
                ais[15] = 1'b1;
                b3_unknown[15] = 1'b1;
                schedule(0, EV_WORD, {4'b0110, 2'b00, 10'(ptr[0]) ^ 10'h2AA});
                schedule(13, EV_WORD, {4'b0110, 2'b00, 10'(ptr[13]) ^ 10'h155});

                // timeslot 7 leaves path 4 before its J1 (row 6) and rejoins after it, so the B3 compare of
                // path 4 in the next frame is suppressed
                slot_write(7, 0, 1'b0, 1'b0, 8'h00);
                b3_unknown[4] = 1'b1;
            end
            6: begin
                slot_write(7, 2, 1'b0, 1'b0, 8'h00);
                b3_inject(4, 8'h24);
                gen_j0_enable = 1'b1;
            end
            7: begin
                restart_pending[9] = 1'b1;
                schedule(0, EV_DEC);
                count_event(3, 0);
                schedule(2, EV_DEC, 10'h155 ^ 10'h001 ^ 10'h200);
                count_event(3, 2);
                schedule(4, EV_DEC);
                count_event(3, 4);
            end
            8: begin
                path_check(15);
                check(last_value[1:0] == 2'd2, $sformatf("PATH[15] %08x, AIS expected after three AIS pointers", last_value));
                ci_force[17] = -1;
                ci_force[36] = -1;
                ais[1] = 1'b0;
                ais[15] = 1'b0;
                schedule(1, EV_NDF, ptr[1]);
                schedule(15, EV_NDF, ptr[15]);
                ais[8] = 1'b0;
                schedule(8, EV_NDF, ptr[8]);
                ptr_force[12] = -1;
                ptr_force[9] = -1;
                foreach (quiet_heads[i]) begin
                    ptr_force[quiet_heads[i]] = -1;
                    schedule(quiet_heads[i], EV_INC);
                    count_event(2, quiet_heads[i]);
                end
            end
            9: begin
                for (int h = 0; h < 48; h++)
                    if (tx_head(h) == h && h != 9)
                        b3_inject(h, 8'h03);
                ais[4] = 1'b1;
                b3_unknown[4] = 1'b1;
            end
            10: begin
                restart_pending[9] = 1'b1;
                schedule(1, EV_WORD, {4'b0110, 2'b00, 10'(ptr[1]) ^ 10'h2AA});
                foreach (quiet_heads[i]) begin
                    int h = quiet_heads[i];
                    schedule(h, EV_WORD, {normal_code[h][3:0], 2'b00, 10'(ptr[h]) ^ 10'h155});
                end

                // Timeslot 42 joins path 8 as a lone STS-12c member for two frames, which restarts paths 42 and
                // 8 but not path 10 in the same word slot. It stays in LOPC, so path 8 has no B3 compare until
                // it leaves.
                slot_write(42, 2, 1'b0, 1'b0, 8'h00);
                b3_inject(10, 8'h18);
                b3_unknown[42] = 1'b1;

                // timeslot 37 leaves path 4, and its increment one frame after the NDF is refused
                slot_write(37, 0, 1'b0, 1'b0, 8'h00);
                b3_unknown[37] = 1'b1;
            end
            11: begin
                schedule(0, EV_INC, 10'h2AA ^ 10'h008 ^ 10'h004);
                count_event(2, 0);
                schedule(13, EV_DEC);
                count_event(3, 13);
                for (int h = 0; h < 48; h++)
                    if (tx_head(h) == h)
                        b3_inject(h, 8'h40);
                schedule(37, EV_NDF, ptr[37]);
                path_check(42);
                path_check(8);
            end
            12: begin
                b3_inject(1, 8'h05);
                b3_inject(9, 8'h11);
                b3_inject(10, 8'h22);

                // path 8's B3 byte in this frame closes an SPE that timeslot 42 spent in LOPC
                b3_inject(8, 8'h81);
                slot_write(42, 0, 1'b0, 1'b0, 8'h00);
                schedule(42, EV_NDF, ptr[42]);
                schedule(3, EV_DEC);
                count_event(3, 3);
                schedule(11, EV_DEC);
                count_event(3, 11);
                ptr_force[3] = -1;
                schedule(37, EV_WORD, {4'b0110, 2'b00, 10'(ptr[37]) ^ 10'h2AA});
                foreach (quiet_heads[i]) begin
                    schedule(quiet_heads[i], EV_DEC);
                    count_event(3, quiet_heads[i]);
                end
            end
            default: ;
        endcase
        if (frame % 3 == 2)
            path_sample();

        // the slot map read back, five words in each frame without a sample
        else
            for (int i = 0; i < 5 && slot_readback < 48; i++) begin
                reg_check(REG_SLOT + 16'(slot_readback), 32'hFFFFFFFF, "slot map");
                slot_readback++;
            end
    end
    for (int t = 0; t < 12; t++)
        path_check(t);
    path_check(17);
    path_check(18);
    path_check(20);
    path_check(36);
    path_check(42);
    step_frame();
    wait_quiet();
    snapshot();

    for (int t = 0; t < 48; t++)
        if (tx_head(t) == t)
            counter_check(0, t);
    foreach (counted_heads[i])
        for (int k = 2; k < 5; k++)
            counter_check(k, counted_heads[i]);
    status_check();

    // rx_clk stops one word after the H2 byte of timeslot 10 in a decrement frame, so the frame ends in a
    // receive reset before the next H2 byte, and the decrement must still be counted once
    note("rx_clk stopped after a decrement");
    step_frame();
    schedule(10, EV_DEC);
    count_event(3, 10);
    while (!(gen_row == 3 && gen_word == 16))
        @(posedge rx_clk);
    rx_running = 1'b0;
    monitor_expect_gap(GAP_RX);
    void'(model_op(OP_RECEIVE_RESET, 16'd0, 32'd0, sent_seq));
    wait_us(1.0);
    mon_release_seq = sent_seq + 16;
    rx_running = 1'b1;
    monitor_end_gap();
    wait_quiet();
    snapshot();
    counter_check(3, 10);
endtask

// Path overhead: C2, G1, H4 and group delay, and four paths of one word slot at different pointers
task automatic run_poh();
    // The line runs at the core's rate, the tighter case for the overhead queues. Its frames take two thirds of
    // the core cycles, which matters for the 33 frames that trace byte 32 needs.
    rx_ns = clk_ns;
    tx_ns = clk_ns;
    for (int h = 0; h < 48; h++) begin
        ptr[h] = (400 + 7 * h) % 783;
        c2[h] = 8'h13;
        rdi[h] = 3'b100;
    end
    ptr[20] = 10;
    ptr[21] = 300;
    ptr[22] = 560;
    ptr[23] = 782;
    c2[2] = 8'h1B;
    c2[3] = 8'h00;

    // unequipped paths
    for (int h = 28; h < 32; h++)
        c2[h] = 8'h00;

    // bytes 32 to 61 of these traces have bit 7 set, and the checker stores them at low indices before its
    // first CR LF
    for (int h = 20; h < 24; h++) begin
        gen_set_trace(h, $sformatf("REVIEW CASE %0d", h), 64);
        for (int i = 32; i < 62; i++)
            trace[h][i] = 8'hC0 | 8'(i);
    end

    // these four carry their first trace byte in the frame of acquisition, so byte 32, with bit 7 set, goes to
    // the second received-trace memory 32 frames later
    for (int h = 28; h < 32; h++) begin
        ptr[h] = 20 * (h - 27);
        for (int i = 32; i < 62; i++)
            trace[h][i] = 8'h80 | 8'(i + h);
    end
    bring_up(all_sts1, 1'b0, 1'b0, 1'b0, 1'b1);
    start_frame = gen_frame;

    // the checker finds each trace's start at its CR LF, so the four paths end up at indices 3 apart
    for (int h = 20; h < 24; h++)
        trace_index[h] = 52 + 3 * (h - 20);
    line_check = 1'b1;

    // expected C2 differs from the line on most paths; only 24 to 27 carry the member bit, the rest of the
    // members come from group 0 alone, and 28 to 31 decode no H4
    for (int t = 0; t < 12; t++)
        slot_write(t, 0, 1'b0, 1'b0, (t == 2 || t == 3 || t == 8) ? 8'h13 : 8'h16);
    for (int t = 20; t < 28; t++)
        slot_write(t, 0, t >= 24, t < 24, 8'h16);
    for (int t = 36; t < 48; t++)
        slot_write(t, 0, 1'b0, 1'b0, t < 38 ? 8'h13 : (t < 40 || t >= 44 ? 8'h16 : 8'h00));
    group_write(0, 48'hFFFF_00FF_FFFF);
    group_write(1, 48'h0000_0F00_0000);

    // group 5 holds paths 25 to 27 alone
    group_write(5, 48'h0000_0E00_0000);
    for (int h = 0; h < 48; h++)
        mfi[h] = 14 - (h % 3);

    // Path 24 reaches MFI1 15 after the other paths of lane 0 have stopped sending MFI1 0, 1, 14 and 15, so
    // its entry is written frames before any later H4 byte of its lane and must keep its phase.
    mfi[24] = 10;

    // Path 32 writes its entry eight frames after the other members of group 0
    mfi[32] = 4;
    for (int h = 20; h < 24; h++)
        expected_trace_write(h, 8);
    note("overhead configured");

    // the last C2 accepted in the run (path 5, 0x1A) has bit 3 set
    for (int frame = 0; frame < 10; frame++) begin
        step_frame();
        note($sformatf("overhead frame %0d", frame));
        rei[0] = 4'(frame == 3 ? 8 : (frame == 4 ? 9 : (frame == 5 ? 15 : frame % 4)));
        rei[21] = 4'(frame % 3);
        rdi[3] = frame < 3 ? 3'b010 : 3'b000;

        // a third of the paths drop RDI once every path has accepted it
        if (frame == 4)
            for (int h = 2; h < 48; h += 3)
                rdi[h] = 3'b000;
        c2[8] = frame % 2 == 0 ? 8'h13 : 8'h16;
        if (frame == 3)
            c2[2] = 8'h13;
        if (frame == 4)
            c2[5] = 8'h1A;

        // Paths 36 to 47 carry another C2 for two or three frames, too few to be accepted, so PLM and UNEQ
        // must stay as the accepted 0x13 gives them while the last C2 byte says otherwise.
        if (frame == 7)
            for (int h = 36; h < 48; h++)
                c2[h] = h >= 40 && h < 44 ? 8'h00 : 8'h16;
        if (frame == 9) begin
            for (int t = 36; t < 48; t++) begin
                path_check(t);
                check(last_value[5:4] == (t < 38 ? 2'b00 : 2'b01),
                      $sformatf("PATH[%0d] %08x: PLM and UNEQ must follow the accepted C2, not the last C2 byte", t, last_value));
            end
            window_check(WIN_POH_ACCEPTED, 33, 3, "accepted C2 while the line carries another");
            window_check(WIN_POH_LIVE, 33, 3, "live C2 while the line carries another");
            for (int h = 36; h < 48; h++)
                c2[h] = 8'h13;
        end
        if (frame == 6)
            for (int h = 20; h < 24; h++)
                b3_inject(h, 8'h81);
        if (mfi[32] == 13) begin
            // The interface gives the delay field only for a valid result
            reg_check(REG_DELAY, 32'h0001_0000, "DELAY[0] before path 32 has written its entry");
            check(last_value[16] == 1'b0,
                  $sformatf("DELAY[0] %08x, not valid before path 32 has written its entry", last_value));
        end
        if (frame % 4 == 3) begin
            for (int t = 0; t < 4; t++)
                path_check(t);
            path_check(8);
            for (int t = 20; t < 24; t++)
                path_check(t);
        end
    end
    wait_quiet();
    snapshot();
    counter_check(1, 0);
    for (int h = 20; h < 24; h++) begin
        counter_check(0, h);
        counter_check(1, h);
    end

    // DELAY[0] read just after path 0 and the other paths of MFI1 15 have written their entries for the second
    // time, which leaves every phase and so the result as they were
    while (mfi[0] % 16 != 15)
        wait_row(0);
    reach_word(3, 735);
    reg_check(REG_DELAY, 32'hFFFFFFFF, "DELAY[0] just after entries are written again");
    for (int t = 0; t < 48; t++)
        path_check(t);
    window_check(WIN_POH_ACCEPTED, 24, 3, "accepted C2");
    window_check(WIN_POH_ACCEPTED, 36, 3, "accepted RDI");
    for (int k = 0; k < 9; k++)
        reg_check(WIN_POH_LIVE + 16'(12 * k + 5), 32'hFFFFFFFF, "live overhead of the review case");
    for (int i = 0; i < 32; i += 3)
        reg_check(WIN_TRACE_RX + 16'(12 * i + 5), 32'hFFFFFFFF, "received trace of the review case");
    for (int i = 0; i < 32; i += 5)
        reg_check(WIN_TRACE_RX + 16'(512 + 12 * i + 5), 32'hFFFFFFFF, "received trace of the review case");
    for (int h = 22; h < 30; h++)
        reg_check(WIN_MFRAME + 16'(h), 32'hFFFFFFFF, "multiframe entry");
    for (int g = 0; g < 3; g++) begin
        reg_check(REG_DELAY + 16'(g), 32'hFFFFFFFF, "DELAY");
        check(last_value[16] == (g < 2),
              $sformatf("DELAY[%0d] %08x, valid only for groups with members", g, last_value));
    end
    reg_check(REG_DELAY + 16'd5, 32'hFFFFFFFF, "DELAY");
    check(last_value == 32'h0001_0002, $sformatf("DELAY[5] %08x, paths 25 to 27 are 2 frames apart", last_value));
    status_check();

    // SPI transfers that must have no effect, while paths 28 to 31 wait for trace byte 32
    ignored_transfers();

    // trace byte 32 of paths 28 to 31
    while (gen_frame < start_frame + 32)
        wait_row(0);
    wait_row(4);
    reg_check(WIN_TRACE_RX + 16'(512 + 7), 32'hFFFFFFFF, "received trace byte 32");
    check(last_value[31:24] == trace[28][32], $sformatf("received trace byte 32 of path 28 is %02x, the line carried %02x",
                                                        last_value[31:24], trace[28][32]));
endtask

// C2 label 0x01 (equipped, non-specific) against every other label, on either side, and through an expected
// C2 rewrite, a change of the received label, AIS and LOP. Alarms held and acceptance restarted through a
// frame out of NORM, and alarms held through a J0 slip, a loss of alignment and a receive reset.
localparam int LABELS = 5;
logic [7:0] label_value[LABELS] = '{8'h00, 8'h01, 8'h02, 8'h13, 8'h1B};
logic [7:0] label_expected[48];
longint label_frame = 0;

// PLM (bit 0) and UNEQ (bit 1) that an accepted C2 gives, as bits 4 and 5 of PATH
function automatic logic [1:0] label_alarms(logic [7:0] accepted, logic [7:0] expected);
    bit uneq = accepted == 8'h00;
    bit plm = !uneq && accepted != expected && accepted != 8'h01 && expected != 8'h01;
    return {uneq, plm};
endfunction

task automatic label_check(int h, logic [1:0] alarms, string what);
    path_check(h);
    check(last_value[5:4] == alarms, $sformatf("PATH[%0d] %08x, PLM %0d and UNEQ %0d expected: %s", h, last_value,
                                               alarms[0], alarms[1], what));
endtask

// RDI (bit 6 of PATH) and the pointer state, from the last read
task automatic rdi_check(int h, bit rdi_alarm, logic [1:0] state, string what);
    check(last_value[6] == rdi_alarm && last_value[1:0] == state,
          $sformatf("PATH[%0d] %08x, RDI %0d and pointer state %0d expected: %s", h, last_value, rdi_alarm, state, what));
endtask

// PLM of path 17, PLM and RDI of 35, UNEQ and RDI of 36
task automatic alarms_held(logic [1:0] state, string when);
    label_check(17, 2'b01, {"PLM held ", when});
    rdi_check(17, 1'b0, state, {"pointer state ", when});
    label_check(35, 2'b01, {"PLM held ", when});
    rdi_check(35, 1'b1, state, {"RDI held ", when});
    label_check(36, 2'b10, {"UNEQ held ", when});
    rdi_check(36, 1'b1, state, {"RDI held ", when});
endtask

// the same against fixed values, for reads that the model cannot answer while rx_clk is stopped
task automatic alarms_expected(logic [1:0] state, string when);
    int heads[3] = '{17, 35, 36};
    logic [2:0] alarms[3] = '{3'b001, 3'b101, 3'b110};
    string names[3] = '{"PLM", "PLM and RDI", "UNEQ and RDI"};
    foreach (heads[i]) begin
        int h = heads[i];
        logic [31:0] expected = {6'd0, 10'(ptr[h]), 9'd0, alarms[i], 2'd0, state};
        logic [31:0] value;
        spi_read(REG_PATH + 16'(h), value);
        check((value & 32'h03FF_00FF) == expected,
              $sformatf("PATH[%0d] %08x, PLM %0d, UNEQ %0d, RDI %0d, pointer state %0d and pointer %0d expected: %s held %s",
                        h, value, alarms[i][0], alarms[i][1], alarms[i][2], state, ptr[h], names[i], when));
    end
endtask

// The interface gives no latency from the 16th rising edge of a returning line clock to the end of its reset.
// With this lead that edge falls 1 ns before to 5.4 ns after the SCK edge that completes a read's address, which
// puts the read into the first core cycle after the receive reset ends behind the two-flop synchronisers of the
// SPI port and of the clock monitor, whatever the phase of rx_clk.
localparam real RETURN_LEAD_NS = 1.0;

// accepted C2 (row 2) or G1 (row 3) of paths 37 and 38
task automatic accepted_check(int row, logic [7:0] value, string what);
    reg_check(WIN_POH_ACCEPTED + 16'(12 * row + 9), 32'hFFFFFFFF, what);
    check(last_value[23:8] == {2{value}}, $sformatf("accepted POH row %0d of paths 37 and 38 is %04x, %02x expected: %s",
                                                     row, last_value[23:8], value, what));
endtask

task automatic label_write(int h, logic [7:0] expected);
    label_expected[h] = expected;
    slot_write(h, 0, 1'b0, 1'b0, expected);
endtask

// Every C2 byte is in row 5 and each step ends at row 8, so a step's reads and writes must be done within
// the frame, or a check meant for one C2 byte would see the next.
task automatic label_step();
    step_frame();
    check(gen_frame == label_frame + 1, $sformatf("c2_label step in frame %0d, not %0d", gen_frame, label_frame + 1));
    label_frame = gen_frame;
endtask

// paths 0 to 24 hold every pair of expected and received label
task automatic label_table(int first, int count);
    for (int h = first; h < first + count; h++)
        label_check(h, label_alarms(c2[h], label_expected[h]),
                    $sformatf("C2 %02x accepted against %02x expected", c2[h], label_expected[h]));
endtask

// Path 39 carries the test signal label 0xFE, which has bit 5 set, against an expected 0x13
task automatic test_signal_label();
    label_expected[39] = 8'h13;
    c2[39] = 8'hFE;
endtask

task automatic test_signal_check();
    label_check(39, label_alarms(c2[39], label_expected[39]), "C2 0xFE accepted against 0x13 expected");
    reg_check(WIN_POH_ACCEPTED + 16'd33, 32'hFFFFFFFF, "accepted C2 of the test signal label");
    check(last_value[7:0] == c2[39], $sformatf("accepted C2 of path 39 is %02x, the line carries %02x",
                                               last_value[7:0], c2[39]));
endtask

// UNEQ of path 46, whose accepted C2 is 0x13, read between C2 bytes (all in row 5) right after a read of the
// accepted overhead's J1 row, which holds zeros
task automatic uneq_after_zero_read();
    wait_row(6);
    reg_check(WIN_POH_ACCEPTED + 16'd0, 32'hFFFFFFFF, "accepted overhead, J1 row");
    check(last_value == 32'd0, $sformatf("accepted overhead word 0 is %08x, not zero", last_value));
    label_check(46, label_alarms(c2[46], label_expected[46]), "C2 0x13 accepted, read after a word of zeros");
endtask

task automatic run_c2_label();
    // every C2 byte in row 5, each path in its own column, except on paths 26 and 42, whose J1 bytes in rows 6
    // and 7 come after all others of the frame
    for (int h = 0; h < 48; h++) begin
        ptr[h] = 11 * h % 87;
        label_expected[h] = 8'h00;
    end
    ptr[26] = 3 * 87 + 20;
    ptr[42] = 4 * 87 + 20;
    for (int i = 0; i < LABELS; i++)
        for (int j = 0; j < LABELS; j++) begin
            label_expected[LABELS * i + j] = label_value[i];
            c2[LABELS * i + j] = label_value[j];
        end

    // expected C2 rewritten on 28 and 29, received label changed on 30 and 31, AIS on 33, LOP on 34
    label_expected[28] = 8'h13;
    c2[28] = 8'h1B;
    label_expected[29] = 8'h01;
    c2[29] = 8'h1B;
    label_expected[30] = 8'h13;
    c2[30] = 8'h01;
    label_expected[31] = 8'h13;
    c2[31] = 8'h1B;
    label_expected[33] = 8'h13;
    c2[33] = 8'h02;
    label_expected[34] = 8'h13;
    c2[34] = 8'h02;

    // PLM, UNEQ and RDI through the J0 slip at the end
    label_expected[35] = 8'h1B;
    rdi[35] = 3'b100;
    label_expected[36] = 8'h13;
    c2[36] = 8'h00;
    rdi[36] = 3'b100;

    // UNEQ and RDI accepted on 37 and 38, which then change C2 and RDI three frames before one frame of AIS
    // (37) or LOP (38)
    for (int h = 37; h < 39; h++) begin
        label_expected[h] = 8'h13;
        c2[h] = 8'h00;
        rdi[h] = 3'b100;
    end

    test_signal_label();

    // Path 25 stays in AIS until the others have accepted their C2, and has neither UNEQ nor PLM until its own
    // is accepted five frames after its NDF.
    ais[25] = 1'b1;

    gen_j0_enable = 1'b0;
    note("chip reset");
    chip_reset();
    wait_sweep();
    for (int t = 0; t < 48; t++)
        slot_write(t, 0, 1'b0, 1'b0, label_expected[t]);
    note("expected C2 written");

    // The line sends J1 bytes while the core is in reset and unaligned, so every trace starts again in the
    // frame of acquisition, where the core's trace index starts too.
    align_and_acquire(1'b1);
    monitor_end_gap();
    line_check = 1'b1;
    note("aligned, pointers acquired");
    step_frame();
    label_frame = gen_frame;

    // Path 34 stays in NORM through seven invalid pointers, so its C2 is still accepted, and enters LOP at
    // the eighth.
    ptr_force[34] = {4'b0110, 2'b00, 10'd900};
    ptr_force[38] = {4'b0000, 2'b00, 10'(ptr[38])};

    // four C2 bytes are not yet accepted
    repeat (3) label_step();
    label_check(17, 2'b00, "C2 0x02 after four frames");
    reg_check(WIN_POH_ACCEPTED + 16'd28, 32'hFFFFFFFF, "accepted C2 after four frames");
    check(last_value[23:16] == 8'h00, $sformatf("accepted C2 of path 17 is %02x after four frames", last_value[23:16]));

    // accepted at the fifth, then the expected C2 of 28 and 29 rewritten
    label_step();
    note("C2 accepted");
    label_check(28, 2'b01, "C2 0x1B accepted against 0x13 expected");
    label_write(28, 8'h01);
    label_check(28, 2'b01, "PLM kept until the next C2 byte after the expected C2 became 0x01");
    label_check(29, 2'b00, "C2 0x1B accepted against 0x01 expected");
    label_write(29, 8'h13);
    label_check(29, 2'b00, "no PLM until the next C2 byte after the expected C2 became 0x13");
    c2[30] = 8'h1B;
    c2[31] = 8'h01;

    // the line stops marking path 33 at once and the core only after three AIS pointers
    ais[33] = 1'b1;
    line_check = 1'b0;
    ais[25] = 1'b0;
    schedule(25, EV_NDF, ptr[25]);

    // new C2 and RDI on 37 and 38 from the next frame
    for (int h = 37; h < 39; h++) begin
        c2[h] = 8'h13;
        rdi[h] = 3'b000;
    end
    for (int h = 37; h < 39; h++) begin
        label_check(h, 2'b10, "C2 0x00 accepted");
        rdi_check(h, 1'b1, 2'd0, "RDI accepted");
    end

    // AIS pointers on 37 with its payload kept, so only the state stops its C2 and G1 bytes
    label_step();
    ptr_force[37] = 16'hFFFF;
    label_check(28, 2'b00, "PLM cleared at the C2 byte after the expected C2 became 0x01");
    label_check(29, 2'b01, "PLM set at the C2 byte after the expected C2 became 0x13");
    label_write(28, 8'h13);
    label_write(29, 8'h01);
    label_check(28, 2'b00, "no PLM until the next C2 byte after the expected C2 went back to 0x13");
    label_check(29, 2'b01, "PLM kept until the next C2 byte after the expected C2 went back to 0x01");
    label_check(30, 2'b00, "accepted 0x01 after one frame of 0x1B");
    label_check(31, 2'b01, "accepted 0x1B after one frame of 0x01");

    label_step();
    label_check(28, 2'b01, "PLM set again at the next C2 byte");
    label_check(29, 2'b00, "PLM cleared again at the next C2 byte");
    label_check(25, 2'b00, "no C2 accepted in the second frame after AIS");
    label_table(0, 8);

    // path 33 in AIS from this frame: PLM holds, also against an expected C2 of 0x01
    label_step();
    label_check(33, 2'b01, "PLM held in AIS");
    check(last_value[1:0] == 2'd2, $sformatf("PATH[33] %08x, AIS expected", last_value));
    label_write(33, 8'h01);
    label_check(33, 2'b01, "PLM held in AIS after the expected C2 became 0x01");
    label_table(8, 7);

    label_step();
    label_check(30, 2'b00, "four frames of 0x1B after an accepted 0x01");
    label_check(31, 2'b01, "four frames of 0x01 after an accepted 0x1B");
    label_check(33, 2'b01, "PLM held in the second AIS frame");
    ais[33] = 1'b0;
    schedule(33, EV_NDF, ptr[33]);

    // 37 in AIS and 38 in LOP for this frame alone
    label_check(37, 2'b10, "UNEQ held in AIS");
    rdi_check(37, 1'b1, 2'd2, "RDI held in AIS");
    label_check(38, 2'b10, "UNEQ held in LOP");
    rdi_check(38, 1'b1, 2'd1, "RDI held in LOP");
    for (int h = 37; h < 39; h++) begin
        ptr_force[h] = -1;
        schedule(h, EV_NDF, ptr[h]);
    end
    label_table(15, 6);

    // path 34 in LOP from this frame: PLM holds, also against an expected C2 of 0x01
    label_check(34, 2'b01, "PLM held in LOP");
    check(last_value[1:0] == 2'd1, $sformatf("PATH[34] %08x, LOP expected", last_value));
    label_write(34, 8'h01);
    label_check(34, 2'b01, "PLM held in LOP after the expected C2 became 0x01");

    // 0x1B and 0x01 accepted on 30 and 31, and path 33 back in NORM by NDF
    label_step();
    label_check(30, 2'b01, "0x1B accepted after an accepted 0x01");
    label_check(31, 2'b00, "0x01 accepted after an accepted 0x1B");
    label_check(33, 2'b00, "PLM follows the new expected C2 at the first C2 byte after AIS");
    check(last_value[1:0] == 2'd0, $sformatf("PATH[33] %08x, NORM expected after NDF", last_value));
    label_table(21, 5);
    label_check(34, 2'b01, "PLM held in the second LOP frame");

    label_step();
    label_check(34, 2'b01, "PLM held in the third LOP frame");
    check(last_value[1:0] == 2'd1, $sformatf("PATH[34] %08x, LOP expected", last_value));
    ptr_force[34] = -1;
    schedule(34, EV_NDF, ptr[34]);

    // path 34 back in NORM by NDF at row 3, and its first C2 byte after LOP in row 5
    wait_row(4);
    label_check(34, 2'b01, "PLM held after LOP until the first C2 byte");
    check(last_value[1:0] == 2'd0, $sformatf("PATH[34] %08x, NORM expected after NDF", last_value));
    label_step();
    label_check(34, 2'b00, "PLM follows the new expected C2 at the first C2 byte after LOP");

    // The count of 37 and 38 starts again after their frame out of NORM, so the three frames before it do
    // not count and the new C2 and RDI are accepted in the fifth frame after it.
    label_step();
    label_check(37, 2'b10, "new C2 not accepted in the fourth frame after AIS");
    rdi_check(37, 1'b1, 2'd0, "new RDI not accepted in the fourth frame after AIS");
    label_check(38, 2'b10, "new C2 not accepted in the fourth frame after LOP");
    rdi_check(38, 1'b1, 2'd0, "new RDI not accepted in the fourth frame after LOP");
    accepted_check(2, 8'h00, "C2 in the fourth frame after AIS or LOP");
    accepted_check(3, 8'h08, "G1 in the fourth frame after AIS or LOP");

    label_step();
    label_check(37, 2'b00, "new C2 accepted in the fifth frame after AIS");
    rdi_check(37, 1'b0, 2'd0, "new RDI accepted in the fifth frame after AIS");
    label_check(38, 2'b00, "new C2 accepted in the fifth frame after LOP");
    rdi_check(38, 1'b0, 2'd0, "new RDI accepted in the fifth frame after LOP");
    accepted_check(2, 8'h13, "C2 in the fifth frame after AIS or LOP");
    accepted_check(3, 8'h00, "G1 in the fifth frame after AIS or LOP");

    // accepted C2 against the model and against the line
    for (int w = 24; w < 34; w++) begin
        reg_check(WIN_POH_ACCEPTED + 16'(w), 32'hFFFFFFFF, "accepted C2");
        for (int lane = 0; lane < 4; lane++) begin
            int h = 4 * (w - 24) + lane;
            if (h < 25 || (h >= 28 && h <= 31) || (h >= 33 && h <= 38))
                check(last_value[31 - 8 * lane -: 8] == c2[h], $sformatf("accepted C2 of path %0d is %02x, the line carries %02x",
                                                                          h, last_value[31 - 8 * lane -: 8], c2[h]));
        end
    end

    // the J1 byte of path 42 follows one of the same lane with none of another lane between them
    wait_row(8);
    reg_check(trace_rx_word(42), 32'hFFFFFFFF, "received trace after two J1 bytes of lane 2 alone");
    begin
        int newest = (trace_index[42] + trace_length[42] - 1) % trace_length[42];
        check(last_value[15:8] == trace[42][newest], $sformatf("received trace byte %0d of path 42 is %02x, the line carried %02x",
                                                              newest, last_value[15:8], trace[42][newest]));
    end
    status_check();
    test_signal_check();

    // UNEQ of path 42 is 0 also right after the C2 byte of path 0 (word 36 of row 5), whose accepted 0x00
    // gives UNEQ
    reach_word(5, 58);
    label_check(42, label_alarms(c2[42], label_expected[42]), "read right after the C2 byte of path 0");
    uneq_after_zero_read();

    // A J0 one word late puts every head in LOP, and the J0 of the next frame realigns the count and does so
    // again. In the shifted frame heads 44 to 47 take the H2 and H3 bytes of 0 to 3 as their pointer, which
    // can be an NDF, so only lower paths are read.
    note("J0 slip");
    gen_j0_word = 25;
    wait_row(0);
    wait_row(4);
    gen_j0_word = 24;
    label_check(17, 2'b01, "PLM held in LOP after a J0 slip");
    rdi_check(17, 1'b0, 2'd1, "LOP after a J0 slip");
    label_check(35, 2'b01, "PLM held in LOP after a J0 slip");
    rdi_check(35, 1'b1, 2'd1, "RDI held in LOP after a J0 slip");
    label_check(36, 2'b10, "UNEQ held in LOP after a J0 slip");
    rdi_check(36, 1'b1, 2'd1, "RDI held in LOP after a J0 slip");
    acquire_all();

    // Path 43 (lane 3) sends AIS pointers from the frame of the second slip. One AIS frame after its counts
    // were cleared must leave it in LOP.
    ais[43] = 1'b1;

    wait_row(0);
    step_frame();
    path_check(43);
    check(last_value[1:0] == 2'd1,
          $sformatf("PATH[43] %08x, pointer state 1 expected: LOP after one AIS frame following a J0 slip", last_value));
    ais[43] = 1'b0;
    schedule(43, EV_NDF, ptr[43]);
    label_check(17, 2'b01, "PLM at the first C2 byte after the J0 slip");
    rdi_check(17, 1'b0, 2'd0, "NORM after the J0 slip");
    label_check(35, 2'b01, "PLM at the first C2 byte after the J0 slip");
    rdi_check(35, 1'b1, 2'd0, "RDI held after the J0 slip");
    label_check(36, 2'b10, "UNEQ at the first C2 byte after the J0 slip");
    rdi_check(36, 1'b1, 2'd0, "RDI held after the J0 slip");
    status_check();

    // Three frames without rx_j0. Alignment is lost at the J0 word of the third, and rx_j0 returns in the frame
    // after it.
    note("J0 missing");
    wait_row(1);
    gen_j0_enable = 1'b0;
    step_frames(3);
    wait_row(1);
    reg_expect(REG_STATUS, 32'd0, 32'd1 << STATUS_ALIGNED, "ALIGNED low after three frames without rx_j0");
    reg_expect(REG_STICKY, 32'd1 << STICKY_LOA, 32'd1 << STICKY_LOA, "LOA after three frames without rx_j0");
    alarms_held(2'd1, "while alignment is lost");
    wait_row(7);
    gen_j0_enable = 1'b1;
    acquire_all();
    alarms_held(2'd1, "while alignment is lost, after the line's C2 and G1 bytes");
    wait_row(4);
    alarms_held(2'd0, "after re-alignment until the first C2 and G1 bytes");
    wait_row(7);
    alarms_held(2'd0, "at the first C2 and G1 bytes after re-alignment");

    // receive reset by loss of rx_clk in row 8
    note("rx_clk stopped");
    monitor_expect_gap(GAP_RX);
    rx_running = 1'b0;
    void'(model_op(OP_RECEIVE_RESET, 16'd0, 32'd0, sent_seq));
    wait_us(1.0);
    reg_expect(REG_STATUS, 32'd1 << STATUS_RX_CLK_LOST, 32'd1 << STATUS_RX_CLK_LOST, "RX_CLK_LOST while rx_clk is stopped");
    alarms_expected(2'd1, "while rx_clk is lost");

    // rx_clk returns so that the receive reset ends as the core takes the address of a PATH read
    @(posedge clk);
    fork
        label_check(35, 2'b01, "PLM held in the first cycle after the receive reset");
        begin
            #(23.5 * sck_ns - 15.0 * rx_ns - RETURN_LEAD_NS);
            mon_release_seq = sent_seq + 16;
            rx_running = 1'b1;
        end
    join
    rdi_check(35, 1'b1, 2'd1, "RDI held in the first cycle after the receive reset");
    acquire_all();
    monitor_end_gap();
    wait_row(4);
    alarms_held(2'd0, "after the receive reset until the first C2 and G1 bytes");
    wait_row(7);
    alarms_held(2'd0, "at the first C2 and G1 bytes after the receive reset");
    status_check();
endtask

// Trace acceptance and mismatch over three full cycles of 64 bytes (about 200 frames, outside the sign-off runs)
task automatic run_trace();
    for (int h = 0; h < 48; h++)
        ptr[h] = (120 + 13 * h) % 783;
    for (int h = 0; h < 4; h++)
        gen_set_trace(4 * h, $sformatf("TRACE CHECK %0d", h), 64);

    // path 27 sends a 16-byte trace, whose short cycles are never accepted
    gen_set_trace(27, "SHORT TRACE", 16);
    bring_up(all_sts1, 1'b0, 1'b1, 1'b0, 1'b1);
    expected_trace_write(0);
    expected_trace_write(4, 64, 8);
    for (int frame = 0; frame < 200; frame++) begin
        step_frame();
        if (frame % 50 == 49)
            for (int h = 0; h < 16; h += 4)
                path_check(h);
    end
    for (int h = 0; h < 16; h++)
        path_check(h);
    path_check(27);
    check(last_value[8:7] == 2'b00, $sformatf("PATH[27] %08x, a short trace is never accepted and gives no TIM", last_value));
    window_check(WIN_TRACE_RX, 0, 12, "received trace");
endtask

// Queues: every head takes a pointer event in one frame that brings two of its J1, B3, G1 or H4 bytes within 36
// words, so the lane queues of the overhead unit, the trace checker and the delay tracker each take 96 bytes at
// once
bit queue_justify = 1'b1;
int queue_mfi2[48];

// waits until the line reaches a word of frame start_frame + frame
task automatic reach_frame(int frame, int row, int word);
    while (gen_frame < start_frame + frame ||
           (gen_frame == start_frame + frame && gen_row * WORDS_PER_ROW + gen_word < row * WORDS_PER_ROW + word))
        @(negedge rx_clk);
endtask

// one window word laid out by word slot, each byte compared with the model under its own path
task automatic slot_word_check(logic [15:0] addr, int slot, string what);
    logic [31:0] value;
    logic [31:0] expected;
    bit stable;
    reg_read_model(addr, value, expected, stable);
    if (!stable) begin
        check(1'b0, $sformatf("%s read %04x: the model's value kept changing around the read", what, addr));
        return;
    end
    for (int lane = 0; lane < 4; lane++)
        check(value[31 - 8 * lane -: 8] == expected[31 - 8 * lane -: 8],
              $sformatf("path %0d: %s read %02x, model %02x (word %04x)", 4 * slot + lane, what,
                        value[31 - 8 * lane -: 8], expected[31 - 8 * lane -: 8], addr));
endtask

task automatic live_row_check(int k, string what);
    for (int slot = 0; slot < 12; slot++)
        slot_word_check(WIN_POH_LIVE + 16'(12 * k + slot), slot, $sformatf("live POH row %0d %s", k, what));
endtask

task automatic trace_index_check(int i, string what);
    for (int slot = 0; slot < 12; slot++)
        slot_word_check(WIN_TRACE_RX + 16'(512 * (i / 32) + 12 * (i % 32) + slot), slot,
                        $sformatf("received trace byte %0d %s", i, what));
endtask

task automatic entry_check(int h, string what);
    logic [31:0] value;
    logic [31:0] expected;
    bit stable;
    reg_read_model(WIN_MFRAME + 16'(h), value, expected, stable);
    if (!stable)
        check(1'b0, $sformatf("path %0d: multiframe entry %s: the model's value kept changing around the read", h, what));
    else
        check(value == expected, $sformatf("path %0d: multiframe entry %s read %08x, model %08x", h, what, value, expected));
endtask

task automatic delay_check(int g, string what);
    reg_check(REG_DELAY + 16'(g), 32'hFFFFFFFF, $sformatf("DELAY[%0d] %s", g, what));
endtask

// Each event is written at row 4 of the frame before, once that frame's pointers have been taken. Frame 1
// carries trace bytes 0 and 1 of every path, and each later frame f carries byte f (f - 1 after frame 6
// without the justifications).
task automatic queue_events();
    // frame 1: J1 at offset 782, then at offset 0
    for (int h = 0; h < 48; h++)
        schedule(h, EV_NDF, 0);
    reach_frame(1, 4, 0);
    for (int h = 0; h < 48; h++)
        schedule(h, EV_NDF, 347);

    // frame 3: H4 at offset 782 with MFI1 14, then at offset 0 with MFI1 15
    reach_frame(2, 4, 0);
    for (int h = 0; h < 48; h++) begin
        schedule(h, EV_NDF, 348);
        mfi[h] = 16 * queue_mfi2[h] + 14;
    end

    // without the justifications, the NDFs back from 348 to 347 (a frame without H4) and from 0 to 782 (a
    // frame without J1)
    if (!queue_justify) begin
        reach_frame(3, 4, 0);
        for (int h = 0; h < 48; h++)
            schedule(h, EV_NDF, 347);
        reach_frame(4, 4, 0);
        for (int h = 0; h < 48; h++)
            schedule(h, EV_NDF, 0);
        reach_frame(5, 4, 0);
        for (int h = 0; h < 48; h++)
            schedule(h, EV_NDF, 782);
        return;
    end

    // From frame 4 the even heads are at 0, so their decrement puts J1 into H3 and their increment leaves a
    // frame without J1. The odd heads stay at 348, where the same events do so with H4.
    reach_frame(3, 4, 0);
    for (int h = 0; h < 48; h += 2)
        schedule(h, EV_NDF, 0);

    // frame 8: decrement, with MFI1 15 in H3
    reach_frame(7, 4, 0);
    for (int h = 0; h < 48; h++) begin
        schedule(h, EV_DEC);
        if (h % 2 == 1)
            mfi[h] = mfi[h] / 16 * 16 + 15;
    end

    // frame 12: increment, with MFI1 14 before the stuff byte and 15 at offset 0 of frame 13
    reach_frame(11, 4, 0);
    for (int h = 0; h < 48; h++) begin
        schedule(h, EV_INC);
        if (h % 2 == 1)
            mfi[h] = mfi[h] / 16 * 16 + 14;
    end
    queue_counter_events();
endtask

// Frame 14 moves every head to 695, whose B3 byte is at offset 782. After a whole SPE, frame 16 moves it to 0,
// so each B3 byte, which carries errors, is still queued when the next J1 arrives 36 words later. Frames 17 and
// 18 do the same to G1 with an NDF from 521 to 522, and both G1 bytes of every head carry an REI count of 1 to
// 8. Each NDF keeps one H4 byte per frame, so no multiframe phase moves.
task automatic queue_counter_events();
    reach_frame(13, 4, 0);
    for (int h = 0; h < 48; h++)
        schedule(h, EV_NDF, 695);

    reach_frame(15, 4, 0);
    for (int h = 0; h < 48; h++) begin
        schedule(h, EV_NDF, 0);
        b3_inject(h, 8'hFF >> (h % 8));
    end

    reach_frame(16, 4, 0);
    for (int h = 0; h < 48; h++)
        schedule(h, EV_NDF, 521);

    reach_frame(17, 4, 0);
    for (int h = 0; h < 48; h++) begin
        schedule(h, EV_NDF, 522);
        rei[h] = 4'(1 + h % 8);
    end

    reach_frame(18, 4, 0);
    for (int h = 0; h < 48; h++)
        rei[h] = 4'd0;
endtask

// A snapshot lands 6 words before the G1 burst of frame 18, so its copy meets 96 REI increments and 48 NDF
// events in the counter queue. Every REI and NDF count must be in exactly one of the two snapshots, and the
// B3 counts of frame 16 are in the first. The NDF counters are read for every fifth head only, which covers
// all four lanes and saves 76 reads of the run.
function automatic bit counter_read(int kind, int h);
    return kind == 1 || h % 5 == 0;
endfunction

task automatic queue_counter_reads();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] first_value[2][48];
    logic [31:0] first_expected[2][48];
    bit stable;
    int kinds[2] = '{1, 4};

    reach_frame(18, 2, 1062 - int'(56.0 * sck_ns / rx_ns));
    reg_write(REG_CTRL, ctrl_value | (32'd1 << CTRL_SNAPSHOT));
    reg_expect(REG_STATUS, 32'd1 << STATUS_SNAPSHOT_BUSY, 32'd1 << STATUS_SNAPSHOT_BUSY,
               "snapshot copy still running after the G1 burst");
    wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 50.0, "snapshot copy in the G1 burst");
    reg_expect(REG_STICKY, 32'd0, 32'd1 << STICKY_CNT_OVERFLOW, "CNT_OVERFLOW after the G1 burst in a snapshot copy");

    for (int h = 0; h < 48; h++) begin
        reg_read_model(WIN_SNAPSHOT + 16'(h), value, expected, stable);
        check(stable && value == expected && value == expect_b3[h],
              $sformatf("path %0d: B3 counter %0d after the NDF from 695 to 0, model %0d, the line carried %0d",
                        h, value, expected, expect_b3[h]));
    end
    for (int i = 0; i < 2; i++)
        for (int h = 0; h < 48; h++)
            if (counter_read(kinds[i], h))
                reg_read_model(WIN_SNAPSHOT + 16'(48 * kinds[i] + h), first_value[i][h], first_expected[i][h],
                               stable);

    reg_write(REG_CTRL, ctrl_value | (32'd1 << CTRL_SNAPSHOT));
    wait_status(STATUS_SNAPSHOT_BUSY, 1'b0, 50.0, "snapshot copy after the G1 burst");
    for (int i = 0; i < 2; i++)
        for (int h = 0; h < 48; h++) begin
            longint total;
            longint model_total;
            if (!counter_read(kinds[i], h))
                continue;
            reg_read_model(WIN_SNAPSHOT + 16'(48 * kinds[i] + h), value, expected, stable);
            total = longint'(first_value[i][h]) + longint'(value);
            model_total = longint'(first_expected[i][h]) + longint'(expected);
            check(total == model_total && (kinds[i] != 1 || total == expect_rei[h]),
                  $sformatf("path %0d: %s counter %0d + %0d in the snapshots in and after the G1 burst, model %0d + %0d%s",
                            h, kinds[i] == 1 ? "REI" : "NDF", first_value[i][h], value, first_expected[i][h], expected,
                            kinds[i] == 1 ? $sformatf(", the line carried %0d", expect_rei[h]) : ""));
        end
endtask

// Reads start 400 words after the bytes met, once the queues have drained, and each live row is read before
// the next byte of that row where time allows.
task automatic queue_reads();
    reach_frame(1, 3, 400);
    live_row_check(0, "after the NDF from 782 to 0");
    trace_index_check(1, "at offset 0 after the NDF from 782");

    reach_frame(3, 3, 400);
    live_row_check(5, "after the NDF from 347 to 348");
    for (int h = 0; h < 48; h++)
        entry_check(h, "after the NDF from 347 to 348");

    if (queue_justify) begin
        reach_frame(8, 3, 400);
        live_row_check(0, "after the decrement");
        live_row_check(5, "after the decrement");
        for (int h = 1; h < 48; h += 2)
            entry_check(h, "after the decrement from 348 with H4 in H3");

        reach_frame(12, 3, 400);
        live_row_check(5, "after the increment");
        live_row_check(0, "after the increment");
        reach_frame(13, 8, 0);
        trace_index_check(8, "after the decrement from 0 with J1 in H3");
        trace_index_check(13, "after the increment from 782");
    end
    else begin
        reach_frame(7, 4, 0);
        trace_index_check(6, "after the NDF from 0 to 782");
    end
    delay_check(0, "of all 48 paths");
    delay_check(1, "of the odd paths");
    if (queue_justify)
        queue_counter_reads();
endtask

task automatic run_queues();
    void'($value$plusargs("justify=%d", queue_justify));
    for (int h = 0; h < 48; h++) begin
        ptr[h] = 782;
        sq[h] = 8'(5 * h + 3);
        queue_mfi2[h] = 16 + 3 * (h % 7);
        for (int i = 0; i < 62; i++)
            trace[h][i] = 8'h41 + 8'((i + 2 * h) % 26);
    end
    bring_up(all_sts1, 1'b0, 1'b0, 1'b0, 1'b1);
    start_frame = gen_frame;
    line_check = 1'b1;

    // the first H4 bytes in NORM carry MFI1 0 and 1 (rows 7 and 8), so every entry has an MFI2 of its own
    for (int h = 0; h < 48; h++)
        mfi[h] = 16 * queue_mfi2[h];
    group_write(0, {48{1'b1}});
    group_write(1, {24{2'b10}});
    fork
        queue_events();
        queue_reads();
    join
    status_check();
    fifo_sticky_check(32'd0, FIFO_STICKY | (32'd1 << STICKY_WINDOW_BUSY), "no FIFO overflow in the queues run");
endtask

// Multiframe entries at the end of the frame: every head at pointer 86 has its H4 byte (offset 521) in the last
// payload column of row 8, so heads 44 to 47 write their entries in word 1079, the last word before the frame
// counter moves. All 48 bytes of MFI1 15 are in one frame and must give one frame count.
int boundary_mfi2[48];
logic [47:0] boundary_group[2] = '{48'hF000_0000_000F, {48{1'b1}}};

function automatic logic [11:0] boundary_phase(int h, int frame_count);
    return 12'(frame_count - (16 * boundary_mfi2[h] + 15));
endfunction

// the largest phase minus the smallest, each relative to the lowest-numbered member
function automatic logic [31:0] boundary_delay(logic [47:0] mask, int frame_count);
    int first = -1;
    int low = 0;
    int high = 0;
    for (int h = 0; h < 48; h++)
        if (mask[h]) begin
            logic [11:0] difference;
            int relative;
            if (first < 0)
                first = h;
            difference = boundary_phase(h, frame_count) - boundary_phase(first, frame_count);
            relative = difference[11] ? int'(difference) - 4096 : int'(difference);
            if (relative < low)
                low = relative;
            if (relative > high)
                high = relative;
        end
    return {15'd0, 1'b1, 4'd0, 12'(high - low)};
endfunction

// MFI1 0 and 1 carry MFI2, 14 and 15 carry SQ. The interface does not check MFI1 for sequence, so four frames
// give each head a whole entry.
task automatic boundary_entries(longint aligned_frame, string rate);
    int frame_count;

    for (int h = 0; h < 48; h++)
        mfi[h] = 16 * boundary_mfi2[h];
    wait_row(4);
    wait_row(4);
    for (int h = 0; h < 48; h++)
        mfi[h] = 16 * boundary_mfi2[h] + 14;
    wait_row(4);
    frame_count = int'(gen_frame - aligned_frame);
    wait_row(0);
    note($sformatf("entries written at frame count %0d, %s", frame_count, rate));

    for (int h = 0; h < 48; h++) begin
        logic [31:0] value;
        logic [31:0] modelled;
        logic [31:0] expected = {sq[h], 12'(16 * boundary_mfi2[h] + 15), boundary_phase(h, frame_count)};
        bit stable;
        reg_read_model(WIN_MFRAME + 16'(h), value, modelled, stable);
        check(value == expected,
              $sformatf("path %0d: multiframe entry %s read %08x, expected %08x (H4 in word %0d of row 8, frame count %0d)",
                        h, rate, value, expected, 1068 + h / 4, frame_count));
        check(stable && modelled == expected,
              $sformatf("path %0d: model multiframe entry %s %08x, expected %08x", h, rate, modelled, expected));
    end

    // a result is ready within 4 frames after the last entry
    while (gen_frame < aligned_frame + frame_count + 5)
        wait_row(0);
    for (int g = 0; g < 2; g++) begin
        logic [31:0] value;
        logic [31:0] modelled;
        logic [31:0] expected = boundary_delay(boundary_group[g], frame_count);
        bit stable;
        reg_read_model(REG_DELAY + 16'(g), value, modelled, stable);
        check(value == expected,
              $sformatf("DELAY[%0d] %s read %08x, expected %08x (members %012x, entries at frame count %0d)",
                        g, rate, value, expected, boundary_group[g], frame_count));
        check(stable && modelled == expected,
              $sformatf("model DELAY[%0d] %s %08x, expected %08x", g, rate, modelled, expected));
    end
endtask

task automatic run_mf_boundary();
    for (int h = 0; h < 48; h++) begin
        ptr[h] = 86;
        boundary_mfi2[h] = 1 + h;
    end
    bring_up(all_sts1, 1'b1, 1'b0, 1'b0);
    start_frame = gen_frame;
    line_check = 1'b1;
    group_write(0, boundary_group[0]);
    group_write(1, boundary_group[1]);
    boundary_entries(start_frame, "at the line rate");

    // one word per core cycle from a datapath reset, which clears the frame counter and the entries
    note("datapath reset, one word per core cycle");
    line_check = 1'b0;
    monitor_expect_gap(GAP_TX);
    ctrl_write(32'd1 << CTRL_DP_RESET);
    gen_j0_enable = 1'b0;
    rx_ns = clk_ns;
    tx_ns = clk_ns;
    ctrl_write(32'd0);
    wait_sweep();
    align_and_acquire();
    start_frame = gen_frame;
    monitor_end_gap();
    line_check = 1'b1;
    boundary_entries(start_frame, "at one word per cycle");
    status_check();
endtask

// Role changes against the H2 byte: one slot-map write per frame, its last SCK rising edge placed a whole number
// of core cycles from the word that carries the H2 byte of its timeslot. Each of seven members is made an STS-1
// head, acquired by NDF, and made a member again, at the same offset each way. Whichever side of the H2 byte
// the write lands on, the timeslot must be in LOP or LOPC at once and a frame later.
localparam int RACE_POINTS = 7;
int race_slot[RACE_POINTS] = '{17, 34, 19, 36, 21, 38, 23};
int race_kinds[48];

// Core clock edge of the last rising edge, so that the SCK edge of a timed write can be placed in the middle of
// a core cycle
real clk_rise_ns = 0.0;

always @(posedge clk)
    clk_rise_ns = $realtime;

// The last SCK rising edge comes in the middle of a core cycle, a number of cycles from the first core clock
// edge after the rx_clk edge that takes the H2 word of timeslot t, so each offset falls in the same cycle
// whatever the phase of rx_clk. The SCK low time before that edge is stretched to place it, which SPI mode 0
// allows. The line takes the new type once the H2 word has gone, so that word carries the old type in either
// order.
task automatic race_slot_write(int t, int kind, int cycles, output longint h2_seq);
    logic [15:0] value = 16'(kind);
    logic [55:0] bits = {8'h02, REG_SLOT + 16'(t), 16'd0, value};
    int lead = int'(56.0 * sck_ns / rx_ns) + 8;
    int old_head = head_of(t, tx_type[t]);
    int new_head = head_of(t, kind);
    longint tag;
    real earlier;
    real later;
    real taken;
    real reference;

    h2_seq = next_seq(3, 12 + t / 4);
    if (h2_seq - sent_seq < lead + 4)
        h2_seq += 9 * WORDS_PER_ROW;
    wait (sent_seq >= h2_seq - lead);
    spi_port.get();
    spi_cs_n = 1'b0;
    for (int i = 0; i < 55; i++) begin
        bit in_bit;
        spi_bit(bits[55 - i], in_bit);
        if (in_bit !== 1'b0)
            check(1'b0, $sformatf("spi_miso high in bit %0d of a timed write to SLOT[%0d]", i, t));
    end
    spi_mosi = bits[0];

    // the H2 word is sent three rx_clk periods after the word before the one before it, and taken half a period
    // later
    wait (sent_seq >= h2_seq - 3);
    earlier = $realtime;
    wait (sent_seq >= h2_seq - 2);
    later = $realtime;
    taken = later + 3.5 * (later - earlier);
    reference = clk_rise_ns + $ceil((taken - clk_rise_ns) / clk_ns) * clk_ns;
    #(reference + (cycles + 0.5) * clk_ns - $realtime);
    spi_sck = 1'b1;
    tag = core_seq();
    #(sck_ns / 2.0);
    spi_sck = 1'b0;

    check(sent_seq > h2_seq, $sformatf("SLOT[%0d] write ended before its H2 word was sent", t));
    gen_set_type(t, kind);
    j1_since[old_head] = 0;
    j1_since[new_head] = 0;
    if (old_head == t && new_head != t)
        conc_wait[new_head] = 3;
    slot_value[t] = value;
    void'(model_op(OP_WRITE, REG_SLOT + 16'(t), {16'd0, value}, tag));
    exempt_around(tag);
    spi_last_seq = tag;
    #(sck_ns / 2.0);
    spi_cs_n = 1'b1;
    #(sck_ns * 1.5);
    spi_transfers++;
    spi_port.put();
endtask

localparam logic [31:0] ROLE_FIELDS = 32'h03FF_000F;

task automatic role_check(int t, logic [31:0] expected, string when);
    logic [31:0] value;
    logic [31:0] modelled;
    bit stable;
    // the states and the active pointer against the rule, the alarm flags, which a role change keeps, against the model
    reg_read_model(REG_PATH + 16'(t), value, modelled, stable);
    check((value & ROLE_FIELDS) == expected, $sformatf("PATH[%0d] %s read %08x, expected %08x in bits 25:16 and 3:0",
                                                       t, when, value, expected));
    check(stable && (modelled & ROLE_FIELDS) == expected, $sformatf("model PATH[%0d] %s %08x, expected %08x", t, when,
                                                                   modelled, expected));
    check(stable && value == modelled, $sformatf("PATH[%0d] %s read %08x, model %08x", t, when, value, modelled));
endtask

task automatic run_role_race();
    longint h2_seq;
    int last_slot = -1;
    bit last_head;
    logic [31:0] last_expected;
    string last_when;

    for (int t = 0; t < 48; t++)
        race_kinds[t] = 1;
    for (int h = 0; h < 48; h++)
        ptr[h] = h < 16 ? 180 + 5 * h : (300 + 7 * h) % SPE_BYTES;
    bring_up(race_kinds, 1'b0, 1'b0, 1'b0);

    // members reach CONC in the third aligned frame; the line marks every payload byte, also of a head in LOP,
    // so the markers are compared with the model alone
    step_frames(3);

    // Steps 0 to 6 make heads, 7 to 13 make members again, and step 14 makes the first one a head again,
    // now with a pointer to keep. Each step also checks the write of the step before, a frame later.
    for (int step = 0; step <= 2 * RACE_POINTS + 1; step++) begin
        int n = step % RACE_POINTS;
        int t = race_slot[n];
        int cycles = step == 2 * RACE_POINTS ? -1 : n - 3;
        bit head = step < RACE_POINTS || step == 2 * RACE_POINTS;
        logic [31:0] expected = head ? {6'd0, ptr[t][9:0], 16'h0001} : 32'h0000_0004;
        string role;
        string when;
        if (head)
            role = "a head";
        else
            role = "a member";
        when = $sformatf("after the write that made it %s %0d cycles from its H2 word", role, cycles);

        if (step <= 2 * RACE_POINTS) begin
            // a timeslot made a head keeps the pointer of its last time as a head, none before the first
            if (step < RACE_POINTS)
                expected[25:16] = 10'd0;
            note($sformatf("timeslot %0d made %s %0d cycles from its H2 word", t, role, cycles));
            race_slot_write(t, head ? 0 : 1, cycles, h2_seq);
            if (head) begin
                unmarked_from[t] = h2_seq + 1;
                unmarked_to[t] = 64'h4000_0000_0000_0000;
            end
            role_check(t, expected, {"right ", when});
        end
        else begin
            wait_row(3);
            wait_row(4);
        end

        // a new head acquires by NDF in the next frame; a new member's path gets a B3 error that must not count
        if (last_slot >= 0) begin
            role_check(last_slot, last_expected, {"a frame ", last_when});
            if (last_head && step < 2 * RACE_POINTS) begin
                schedule(last_slot, EV_NDF, ptr[last_slot]);
                unmarked_to[last_slot] = next_seq(3, 24 + last_slot / 4);
            end
            if (!last_head)
                b3_inject(last_slot % 16, 8'h24);
        end
        last_slot = t;
        last_head = head;
        last_expected = expected;
        last_when = when;
    end

    wait_quiet();
    snapshot();
    for (int n = 0; n < RACE_POINTS; n++) begin
        int h = race_slot[n] % 16;
        counter_check(0, h);
        check(last_value == 0, $sformatf("B3 counter of path %0d is %0d, but its member %0d was in LOPC at that B3 byte",
                                         h, last_value, race_slot[n]));
    end
    status_check();
endtask

// Members joining a path against its B3 byte. Each of four STS-12c paths has one timeslot in the head's word as
// an STS-1 head held in LOP, and a SLOT write makes it a member a whole number of core cycles from the word that
// carries the path's B3 byte, which has an error. That word takes the old map from a write in its own cycle on,
// and then its B3 byte must be compared, so the path's member mask may change only with the first word marked
// with the new map. Every path writes once per round, and rounds are two frames apart, so that each step has a
// whole SPE under compare.
localparam int SETTLE_PATHS = 4;
localparam int SETTLE_ROUNDS = 2;
localparam int SETTLE_COLUMN = 40;
int settle_kinds[48];
logic [7:0] settle_error[SETTLE_ROUNDS] = '{8'h01, 8'h06};

// core period and last rising edge, taken from the clock itself
real settle_period_ns = 0.0;
real settle_rise_ns = 0.0;

always @(posedge clk) begin
    settle_period_ns = $realtime - settle_rise_ns;
    settle_rise_ns = $realtime;
end

// The last SCK rising edge comes in the middle of a core cycle, and cycles counts from the cycle in which word
// seq is in the core's first stage. The write reaches the slot map in the fifth core cycle after the SCK edge.
// A word reaches that stage in the fourth core cycle after the rx_clk edge that writes it into the receive FIFO,
// a line period after the port takes it. So the word carries the new map for cycles below 0 and the old map
// from 0 on, and the model takes the write just before or just after it. No other word near it has a byte of
// the timeslot, so the markers are compared throughout.
task automatic settle_slot_write(int t, int kind, longint seq, int cycles);
    logic [15:0] value = 16'(kind);
    logic [55:0] bits = {8'h02, REG_SLOT + 16'(t), 16'd0, value};
    int lead = int'(56.0 * sck_ns / rx_ns) + 8;
    longint tag = cycles < 0 ? seq : seq + 1;
    real earlier;
    real later;
    real written;
    real first_edge;

    check(seq - sent_seq >= lead + 4, $sformatf("SLOT[%0d] write started %0d words before its word, %0d needed", t,
                                                seq - sent_seq, lead + 4));
    wait (sent_seq >= seq - lead);
    spi_port.get();
    spi_cs_n = 1'b0;
    for (int i = 0; i < 55; i++) begin
        bit in_bit;
        spi_bit(bits[55 - i], in_bit);
        if (in_bit !== 1'b0)
            check(1'b0, $sformatf("spi_miso high in bit %0d of a timed write to SLOT[%0d]", i, t));
    end
    spi_mosi = bits[0];

    // word seq is sent three line periods after word seq - 3
    wait (sent_seq >= seq - 3);
    earlier = $realtime;
    wait (sent_seq >= seq - 2);
    later = $realtime;
    written = later + 4.5 * (later - earlier);
    first_edge = settle_rise_ns + $ceil((written - settle_rise_ns) / settle_period_ns) * settle_period_ns;
    #(first_edge + (cycles - 1.5) * settle_period_ns - $realtime);
    spi_sck = 1'b1;
    #(sck_ns / 2.0);
    spi_sck = 1'b0;

    wait (sent_seq > seq);
    gen_set_type(t, kind);
    slot_value[t] = value;
    void'(model_op(OP_WRITE, REG_SLOT + 16'(t), {16'd0, value}, tag));
    spi_last_seq = tag;
    #(sck_ns / 2.0);
    spi_cs_n = 1'b1;
    #(sck_ns * 1.5);
    spi_transfers++;
    spi_port.put();
endtask

task automatic run_map_settle();
    int step_cycles[SETTLE_PATHS];
    longint round_frame = 0;

    for (int t = 0; t < 48; t++)
        settle_kinds[t] = 2;

    // J1 of head 4n in row 3 + n and its B3 byte in row 4 + n, both in payload column 40
    for (int n = 0; n < SETTLE_PATHS; n++) begin
        settle_kinds[4 * n + 1] = 0;
        ptr[4 * n] = 87 * n + SETTLE_COLUMN;
        // an invalid pointer word keeps the timeslot in LOP, so its bytes are unmarked while it is a head
        ptr_force[4 * n + 1] = 16'h0000;
    end
    bring_up(settle_kinds, 1'b0, 1'b0, 1'b0);

    // members reach CONC in the third aligned frame, and the B3 bytes of the fourth are compared
    step_frames(3);

    for (int round = 0; round < SETTLE_ROUNDS; round++) begin
        while (round > 0 && gen_frame < round_frame + 2)
            wait_row(0);

        for (int n = 0; n < SETTLE_PATHS; n++) begin
            int h = 4 * n;
            int t = h + 1;
            int cycles = SETTLE_PATHS * round + n - 3;
            longint seq = next_seq(4 + n, 36 + 12 * SETTLE_COLUMN + n);
            string map_taken;
            if (cycles < 0)
                map_taken = "new";
            else
                map_taken = "old";

            note($sformatf("timeslot %0d made a member of path %0d %0d cycles from its B3 word, which takes the %s map",
                           t, h, cycles, map_taken));
            b3_inject(h, settle_error[round]);
            settle_slot_write(t, 2, seq, cycles);
            check(j1_since[h] >= 2, $sformatf("path %0d had no whole SPE under compare at its B3 byte", h));
            if (cycles < 0)
                expect_b3[h] -= popcount8(settle_error[round]);
            step_cycles[n] = cycles;
            if (n == 0)
                round_frame = gen_frame;

            // a head again in the same frame, so the path's next SPE is whole
            slot_write(t, 0, 1'b0, 1'b0, 8'h00);
            j1_since[h] = 0;
            j1_since[t] = 0;
        end

        wait_quiet();
        snapshot();
        for (int n = 0; n < SETTLE_PATHS; n++) begin
            int h = 4 * n;
            int expected = step_cycles[n] < 0 ? 0 : popcount8(settle_error[round]);
            counter_check(0, h);
            check(last_value == expected,
                  $sformatf("B3 counter of path %0d is %0d after the SLOT[%0d] write %0d cycles from its B3 word, expected %0d",
                            h, last_value, h + 1, step_cycles[n], expected));
        end
    end
    status_check();
endtask

// Pointer events in the last H2 words before a J0 slip. At one word per core cycle each word is read one cycle
// after the word before it, so align_lost, which is high in the cycle after the slip word is read, finds H2
// word 23 of row 3 in E1 and word 22 in E2, while word 21 is written back at that edge. align_lost_marked
// resets the interpreters two cycles later, after word 23 has left E2, and every event of the three words must
// be counted with its pointer kept.
// The slip at word 24 of row 3 puts the core's next H1 and H2 bytes on the transport overhead of row 6, which
// the line fills with zeros here. Those pointer words are invalid, so every head stays in LOP with its pointer
// until the J0 of the next frame realigns the count.
int loa_heads[$];
int loa_kind[48];

function automatic string loa_event_name(int kind);
    case (kind)
        EV_NDF: return "NDF";
        EV_INC: return "increment";
        EV_DEC: return "decrement";
        default: return "no event";
    endcase
endfunction

function automatic string loa_stage(int h);
    case (24 - (12 + h / 4))
        1: return "in E1 as align_lost rose";
        2: return "in E2 as align_lost rose";
        default: return "written back as align_lost rose";
    endcase
endfunction

task automatic loa_event(int h, int kind);
    loa_heads.push_back(h);
    loa_kind[h] = kind;
    case (kind)
        EV_NDF: begin
            int value = (ptr[h] + 250 + 3 * h) % SPE_BYTES;
            schedule(h, EV_NDF, value);
            count_event(4, h);
            note($sformatf("path %0d: NDF from %0d to %0d in H2 word %0d (lane %0d), %s", h, ptr[h], value,
                           12 + h / 4, h % 4, loa_stage(h)));
        end
        EV_INC, EV_DEC: begin
            schedule(h, kind);
            count_event(kind == EV_INC ? 2 : 3, h);
            note($sformatf("path %0d: %s from %0d in H2 word %0d (lane %0d), %s", h, loa_event_name(kind), ptr[h],
                           12 + h / 4, h % 4, loa_stage(h)));
        end
        default:
            note($sformatf("path %0d: no event in H2 word %0d (lane %0d)", h, 12 + h / 4, h % 4));
    endcase
endtask

// rx_j0 on word 24 of row 3 for one frame, and the J0 of the next frame realigns the count
task automatic loa_slip(int n, int frame);
    check(gen_frame < start_frame + frame,
          $sformatf("case %0d of the J0 slip set up in frame %0d, after frame %0d began", n, gen_frame - start_frame,
                    frame));
    note($sformatf("case %0d, frame %0d: J0 slip at word 24 of row 3, one word per cycle. align_lost rises with H2 word 23 (timeslots 44 to 47) in E1 and word 22 (40 to 43) in E2, as word 21 (36 to 39) is written back, and align_lost_marked follows two cycles later",
                   n, frame));
    reach_frame(frame, 1, 0);
    gen_j0_row = 3;
    reach_frame(frame, 4, 0);
    gen_j0_row = 0;
endtask

task automatic loa_readback(int n, bit realigned);
    string moment = "after";
    if (realigned)
        moment = "after realignment from";
    foreach (loa_heads[i]) begin
        int h = loa_heads[i];
        string when = $sformatf("%s the J0 slip of case %0d, %s in H2 word %0d %s", moment, n,
                                loa_event_name(loa_kind[h]), 12 + h / 4, loa_stage(h));
        role_check(h, {6'd0, 10'(ptr[h]), 14'd0, realigned ? 2'd0 : 2'd1}, when);
    end
endtask

task automatic loa_case_start();
    loa_heads.delete();
    for (int h = 0; h < 48; h++)
        loa_kind[h] = EV_NONE;
endtask

task automatic run_loa_events();
    rx_ns = clk_ns;
    tx_ns = clk_ns;
    toh_fill = 0;
    for (int h = 0; h < 48; h++)
        ptr[h] = (90 + 17 * h) % SPE_BYTES;
    bring_up(all_sts1, 1'b0, 1'b0, 1'b0);
    start_frame = gen_frame;

    // Case 1 in frame 4, the first in which justifications count after the acquisition in frame 0: events in
    // three lanes of word 23 and in one lane of word 22
    reach_frame(3, 4, 0);
    loa_case_start();
    loa_event(44, EV_NDF);
    loa_event(45, EV_INC);
    loa_event(46, EV_NONE);
    loa_event(47, EV_DEC);
    loa_event(42, EV_DEC);
    loa_event(37, EV_NDF);
    loa_slip(1, 4);
    acquire_all();
    loa_readback(1, 1'b0);
    reach_frame(5, 4, 0);
    loa_readback(1, 1'b1);

    // case 2 in frame 6, NDFs only since the acquisition in frame 5: one lane of word 23, three of word 22
    loa_case_start();
    loa_event(46, EV_NDF);
    loa_event(40, EV_NDF);
    loa_event(41, EV_NDF);
    loa_event(42, EV_NONE);
    loa_event(43, EV_NDF);
    loa_event(36, EV_NDF);
    loa_event(39, EV_NDF);
    loa_slip(2, 6);
    acquire_all();
    loa_readback(2, 1'b0);
    reach_frame(7, 4, 0);
    loa_readback(2, 1'b1);

    wait_quiet();
    snapshot();
    for (int h = 36; h < 48; h++)
        for (int k = 2; k < 5; k++)
            counter_check(k, h);
    status_check();
endtask

// C2 and G1 bytes still queued when their path leaves NORM. At pointer 608 every head's C2 byte, and at 521
// its G1 byte, is in the last payload column of row 2, so the 48 bytes fill words 1068 to 1079 and wait in the
// lane queues while the H1 and H2 words of row 3 arrive. A new value is sent in five frames, the last three with
// AIS pointers and the payload kept. Its fifth byte arrives in NORM and must count, even though the third AIS
// pointer takes the path to AIS before that byte leaves its queue.
localparam int QUEUED_C2_POINTER = 608;
localparam int QUEUED_G1_POINTER = 521;

// every head back to NORM by an NDF, returning at row 4 of that frame
task automatic queued_pointer(int pointer);
    for (int h = 0; h < 48; h++) begin
        ais[h] = 1'b0;
        ptr_force[h] = -1;
        schedule(h, EV_NDF, pointer);
    end
    wait_row(3);
    wait_row(4);
endtask

// From row 4 on of the frame that took every head to NORM: five frames of a new C2 and RDI. All ones follow
// the third AIS pointer, in the payload too.
task automatic queued_values(logic [7:0] label, logic [2:0] remote_defect);
    check(gen_row >= 4, $sformatf("new C2 and RDI set in row %0d, before the frame's pointers", gen_row));
    for (int h = 0; h < 48; h++) begin
        c2[h] = label;
        rdi[h] = remote_defect;
    end

    // AIS pointers in the third to fifth frames
    repeat (2) wait_row(4);
    for (int h = 0; h < 48; h++)
        ptr_force[h] = 16'hFFFF;
    repeat (3) wait_row(4);
    for (int h = 0; h < 48; h++)
        ais[h] = 1'b1;
endtask

task automatic queued_accepted_check(int row, logic [7:0] accepted, string what);
    for (int slot = 0; slot < 12; slot++) begin
        logic [31:0] value;
        logic [31:0] modelled;
        bit stable;
        reg_read_model(WIN_POH_ACCEPTED + 16'(12 * row + slot), value, modelled, stable);
        for (int lane = 0; lane < 4; lane++)
            check(value[31 - 8 * lane -: 8] == accepted,
                  $sformatf("path %0d: accepted POH row %0d %s read %02x, expected %02x", 4 * slot + lane, row,
                            what, value[31 - 8 * lane -: 8], accepted));
        check(stable && value == modelled, $sformatf("accepted POH word %04x %s read %08x, model %08x",
                                                     WIN_POH_ACCEPTED + 16'(12 * row + slot), what, value, modelled));
    end
endtask

// PATH of every head, and the accepted row before and after those reads, from a frame into AIS
task automatic queued_check(logic [31:0] expected, int row, logic [7:0] accepted, string what);
    wait_row(4);
    queued_accepted_check(row, accepted, {what, ", a frame into AIS"});
    for (int t = 0; t < 48; t++) begin
        logic [31:0] value;
        logic [31:0] modelled;
        bit stable;
        reg_read_model(REG_PATH + 16'(t), value, modelled, stable);
        check(value == expected, $sformatf("PATH[%0d] %s read %08x, expected %08x", t, what, value, expected));
        check(stable && value == modelled, $sformatf("PATH[%0d] %s read %08x, model %08x", t, what, value, modelled));
    end
    queued_accepted_check(row, accepted, {what, ", after the PATH reads"});
endtask

task automatic run_queued_acceptance();
    for (int pass = 0; pass < 2; pass++) begin
        string rate = pass == 0 ? "at the line rate" : "at one word per cycle";
        string when;

        for (int h = 0; h < 48; h++) begin
            ptr[h] = QUEUED_G1_POINTER;
            c2[h] = 8'h00;
            rdi[h] = 3'b000;
            ais[h] = 1'b0;
            ptr_force[h] = -1;
        end

        // expected C2 0x13 on every path, kept by the datapath reset of the second pass
        if (pass == 0) begin
            gen_j0_enable = 1'b0;
            note("chip reset");
            chip_reset();
            wait_sweep();
            for (int t = 0; t < 48; t++)
                slot_write(t, 0, 1'b0, 1'b0, 8'h13);
            align_and_acquire();
            monitor_end_gap();
        end
        else begin
            note("datapath reset, one word per core cycle");
            monitor_expect_gap(GAP_TX);
            ctrl_write(32'd1 << CTRL_DP_RESET);
            gen_j0_enable = 1'b0;
            rx_ns = clk_ns;
            tx_ns = clk_ns;
            ctrl_write(32'd0);
            wait_sweep();
            align_and_acquire();
            monitor_end_gap();
        end
        note($sformatf("every head in NORM at pointer %0d, %s", QUEUED_G1_POINTER, rate));

        // RDI set, with C2 0x00 accepted in row 1 at the same time
        queued_values(8'h00, 3'b100);
        when = $sformatf("after RDI 4 in G1 bytes queued at the third AIS pointer, %s", rate);
        queued_check({6'd0, 10'(QUEUED_G1_POINTER), 16'h0062}, 3, 8'h08, when);

        // C2 0x13 at pointer 608. The G1 bytes follow the H2 bytes of their own frame there, so RDI 4 is
        // accepted on every head in NORM, whatever the last check found, and the next check starts from it.
        queued_pointer(QUEUED_C2_POINTER);
        note($sformatf("every head in NORM at pointer %0d, %s", QUEUED_C2_POINTER, rate));
        queued_values(8'h13, 3'b100);
        when = $sformatf("after C2 13 in C2 bytes queued at the third AIS pointer, %s", rate);
        queued_check({6'd0, 10'(QUEUED_C2_POINTER), 16'h0042}, 2, 8'h13, when);

        // RDI cleared, with C2 0x13 accepted in row 1
        queued_pointer(QUEUED_G1_POINTER);
        queued_values(8'h13, 3'b000);
        when = $sformatf("after RDI 0 in G1 bytes queued at the third AIS pointer, %s", rate);
        queued_check({6'd0, 10'(QUEUED_G1_POINTER), 16'h0002}, 3, 8'h00, when);
        status_check();
    end

    for (int h = 0; h < 48; h++) begin
        ais[h] = 1'b0;
        ptr_force[h] = -1;
        c2[h] = 8'h13;
    end
endtask

// role_race leaves the last new head's markers exempt to the end
task automatic clear_unmarked();
    for (int t = 0; t < 48; t++) begin
        unmarked_from[t] = -1;
        unmarked_to[t] = -1;
    end
endtask

task automatic run_selected();
    for (int t = 0; t < 48; t++)
        all_sts1[t] = 0;
    case (test_name)
        "workload": run_workload();
        "rate": run_rate();
        "clocks": run_clocks();
        "resets": run_resets();
        "bist": run_bist();
        "pointer": run_pointer();
        "poh": run_poh();
        "c2_label": run_c2_label();
        "trace": run_trace();
        "queues": run_queues();
        "mf_boundary": run_mf_boundary();
        "role_race": run_role_race();
        "map_settle": run_map_settle();
        "loa_events": run_loa_events();
        "queued_acceptance": run_queued_acceptance();

        // Writes, a lost alignment and pointers against words in flight share one run, since the bench allows
        // twelve
        "races": begin
            run_role_race();
            clear_unmarked();
            run_map_settle();
            clear_unmarked();
            run_queued_acceptance();
            run_loa_events();
        end
        default: check(1'b0, $sformatf("no run named %s", test_name));
    endcase
endtask
