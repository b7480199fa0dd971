// Unit test of hopt_counters: every increment counted once, snapshots racing increments, saturation, overflow
`timescale 1ns/1ps

module hopt_counters_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          dp_rst_n = 1'b0;
    reg          poh_event_valid = 1'b0;
    reg          poh_event_kind = 1'b0;
    reg  [5:0]   poh_event_head = 6'd0;
    reg  [3:0]   poh_event_count = 4'd0;
    reg  [47:0]  ptr_inc = 48'd0;
    reg  [47:0]  ptr_dec = 48'd0;
    reg  [47:0]  ptr_ndf = 48'd0;
    reg          snapshot_start = 1'b0;
    reg          bus_req = 1'b0;
    reg  [15:0]  bus_addr = 16'd0;
    reg          sweep_start = 1'b0;

    wire         snapshot_busy;
    wire         cnt_overflow;
    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire         sweep_busy;
    wire [31:0]  cnt_live_dout;
    wire [31:0]  cnt_snap_dout;

    hopt_counters dut (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .poh_event_valid(poh_event_valid),
        .poh_event_kind(poh_event_kind),
        .poh_event_head(poh_event_head),
        .poh_event_count(poh_event_count),
        .ptr_inc(ptr_inc),
        .ptr_dec(ptr_dec),
        .ptr_ndf(ptr_ndf),
        .snapshot_start(snapshot_start),
        .snapshot_busy(snapshot_busy),
        .cnt_overflow(cnt_overflow),
        .bus_req(bus_req),
        .bus_addr(bus_addr),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .sweep_start(sweep_start),
        .sweep_busy(sweep_busy),
        .bist_en(1'b0),
        .bist_we(1'b0),
        .bist_re(1'b0),
        .bist_addr(9'd0),
        .bist_data(32'd0),
        .cnt_live_dout(cnt_live_dout),
        .cnt_snap_dout(cnt_snap_dout)
    );

    always #4 clk = !clk;

    // model: increments given per counter word, and what the snapshots returned
    reg [63:0] given [0:255];
    reg [63:0] collected [0:255];
    reg [31:0] preset [0:255];

    reg     traffic_off = 1'b0;
    integer errors = 0;
    integer cycle = 0;
    integer worst_wait = 0;
    integer overflows = 0;
    integer peak_fill = 0;
    integer snapshot_cycles = 0;
    integer snapshot_begin = 0;
    integer c;
    integer n;
    integer r;

    // the event offered in a cycle, taken back if the overflow pulse follows it
    reg        last_valid = 1'b0;
    reg [7:0]  last_word = 8'd0;
    reg [3:0]  last_count = 4'd0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (dut.queue_fill > peak_fill) begin
            peak_fill = dut.queue_fill;
        end
        if (cnt_overflow) begin
            overflows = overflows + 1;
            if (!last_valid) begin
                $display("ERROR overflow pulse without an event");
                errors = errors + 1;
            end else begin
                given[last_word] = given[last_word] - last_count;
            end
        end
        last_valid <= poh_event_valid;
        last_word <= poh_event_kind ? 8'd48 + {2'd0, poh_event_head} : {2'd0, poh_event_head};
        last_count <= poh_event_count;
    end

    reg bus_busy = 1'b0;

    task bus_read(input [15:0] address, output [31:0] data);
        integer start;
        begin
            @(negedge clk);
            while (bus_busy) begin
                @(negedge clk);
            end
            bus_busy = 1'b1;
            bus_addr = address;
            bus_req = 1'b1;
            start = cycle;
            @(negedge clk);
            bus_req = 1'b0;
            while (!bus_ack) begin
                @(negedge clk);
            end
            data = bus_rdata;
            bus_busy = 1'b0;
            if (cycle - start > worst_wait) begin
                worst_wait = cycle - start;
            end
        end
    endtask

    // pointer events of random paths, one kind every 510 cycles at most, as a frame allows
    function [47:0] pointer_pulses(input integer offset);
        begin
            pointer_pulses = (cycle % 510 == offset) ? {16'($urandom), 32'($urandom)} : 48'd0;
        end
    endfunction

    // one cycle of traffic: an overhead event with a chance of one in `every`, and pointer pulses
    task traffic(input integer every, input [47:0] inc, input [47:0] dec, input [47:0] ndf);
        integer head;
        begin
            @(negedge clk);
            poh_event_valid = ($urandom % every == 0) && !traffic_off;
            if (traffic_off) begin
                inc = 48'd0;
                dec = 48'd0;
                ndf = 48'd0;
            end
            poh_event_kind = $urandom;
            poh_event_head = 6'($urandom % 48);
            poh_event_count = 4'(1 + $urandom % 8);
            if (poh_event_valid) begin
                given[poh_event_kind ? 48 + poh_event_head : poh_event_head] =
                    given[poh_event_kind ? 48 + poh_event_head : poh_event_head] + poh_event_count;
            end
            ptr_inc = inc;
            ptr_dec = dec;
            ptr_ndf = ndf;
            for (head = 0; head < 48; head = head + 1) begin
                given[96 + head] = given[96 + head] + inc[head];
                given[144 + head] = given[144 + head] + dec[head];
                given[192 + head] = given[192 + head] + ndf[head];
            end
        end
    endtask

    task quiet(input integer cycles);
        integer q;
        begin
            for (q = 0; q < cycles; q = q + 1) begin
                @(negedge clk);
                poh_event_valid = 1'b0;
                ptr_inc = 48'd0;
                ptr_dec = 48'd0;
                ptr_ndf = 48'd0;
            end
        end
    endtask

    task snapshot;
        begin
            quiet(1);
            snapshot_start = 1'b1;
            snapshot_begin = cycle;
            quiet(1);
            snapshot_start = 1'b0;
        end
    endtask

    // traffic goes on until the copy has ended, when every is not 0
    task wait_snapshot(input integer every);
        begin
            while (snapshot_busy) begin
                if (every == 0) begin
                    quiet(1);
                end else begin
                    traffic(every, pointer_pulses(0), pointer_pulses(170), pointer_pulses(340));
                end
            end
            if (cycle - snapshot_begin > snapshot_cycles) begin
                snapshot_cycles = cycle - snapshot_begin;
            end
            quiet(1);
        end
    endtask

    task collect;
        integer word;
        reg [31:0] data;
        begin
            for (word = 0; word < 240; word = word + 1) begin
                bus_read(16'h4000 + 16'(word), data);
                collected[word] = collected[word] + data;
            end
        end
    endtask

    // a snapshot of a quiet interval gives exactly what was given since the previous one
    task check_collected(input integer step);
        integer word;
        reg [63:0] expected;
        begin
            for (word = 0; word < 240; word = word + 1) begin
                expected = preset[word] + given[word];
                if (expected > 64'hFFFF_FFFF) begin
                    expected = 64'hFFFF_FFFF;
                end
                if (collected[word] !== expected) begin
                    $display("ERROR step %0d counter %0d: %0d, model %0d", step, word, collected[word], expected);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task clear_model;
        integer word;
        begin
            for (word = 0; word < 256; word = word + 1) begin
                given[word] = 64'd0;
                collected[word] = 64'd0;
                preset[word] = 32'd0;
            end
        end
    endtask

    reg racing = 1'b0;
    reg [31:0] race_data;

    task sweep;
        begin
            @(negedge clk);
            sweep_start = 1'b1;
            @(negedge clk);
            sweep_start = 1'b0;
            while (sweep_busy) begin
                @(negedge clk);
            end
        end
    endtask

    // a reset in the middle of a copy and of traffic, and a read in the first cycle after it ends
    reg reset_armed = 1'b0;
    reg reset_chip = 1'b0;
    integer reset_start;

    initial begin
        while (1) begin
            @(negedge clk);
            if (reset_armed) begin
                repeat (200) @(negedge clk);
                traffic_off = 1'b1;
                dp_rst_n = 1'b0;
                if (reset_chip) begin
                    rst_n = 1'b0;
                end
                @(negedge clk);
                if (snapshot_busy !== 1'b0 || cnt_overflow !== 1'b0 || sweep_busy !== 1'b0) begin
                    $display("ERROR outputs not cleared by the reset");
                    errors = errors + 1;
                end
                repeat (3) @(negedge clk);
                dp_rst_n = 1'b1;
                rst_n = 1'b1;
                bus_addr = 16'h4000;
                bus_req = 1'b1;
                reset_start = cycle;
                @(negedge clk);
                bus_req = 1'b0;
                while (!bus_ack && cycle - reset_start < 20) begin
                    @(negedge clk);
                end
                if (!bus_ack) begin
                    $display("ERROR no answer to a read in the first cycle after the reset");
                    errors = errors + 1;
                end
                reset_armed = 1'b0;
            end
        end
    end

    task reset_in_traffic(input reg chip);
        integer cycles;
        begin
            reset_chip = chip;
            reset_armed = 1'b1;
            for (cycles = 0; cycles < 100; cycles = cycles + 1) begin
                traffic(3, pointer_pulses(0), pointer_pulses(170), pointer_pulses(340));
            end
            snapshot;
            while (reset_armed) begin
                traffic(3, pointer_pulses(0), pointer_pulses(170), pointer_pulses(340));
            end
            quiet(100);
            traffic_off = 1'b0;
            clear_model;
            sweep;
            collect;
            check_collected(10);
            for (cycles = 0; cycles < 12; cycles = cycles + 1) begin
                traffic(1, (cycles == 3) ? {48{1'b1}} : 48'd0, 48'd0, 48'd0);
            end
            quiet(600);
            snapshot;
            wait_snapshot(0);
            collect;
            check_collected(11);
            clear_model;
        end
    endtask

    initial begin
        while (1) begin
            repeat (41) @(negedge clk);
            if (racing) begin
                bus_read(16'h4000 + 16'($urandom % 256), race_data);
            end
        end
    end

    initial begin
        for (c = 0; c < 256; c = c + 1) begin
            given[c] = 64'd0;
            collected[c] = 64'd0;
            preset[c] = 32'd0;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        dp_rst_n = 1'b1;
        sweep;

        // burst of 48 increments in 12 cycles, plus every pointer event of every path at once
        for (n = 0; n < 12; n = n + 1) begin
            traffic(1, (n == 3) ? {48{1'b1}} : 48'd0, (n == 4) ? {48{1'b1}} : 48'd0, (n == 5) ? {48{1'b1}} : 48'd0);
        end
        quiet(600);
        snapshot;
        wait_snapshot(0);
        collect;
        check_collected(1);
        clear_model;
        $display("burst: %0d errors so far, peak queue %0d", errors, peak_fill);

        // increments at a random rate, with snapshots and reads racing them; the snapshots add up to every increment
        racing = 1'b1;
        for (r = 0; r < 6; r = r + 1) begin
            for (n = 0; n < 100; n = n + 1) begin
                traffic(4 + r, pointer_pulses(0), pointer_pulses(170), pointer_pulses(340));
            end
            snapshot;
            wait_snapshot(4 + r);
            for (n = 0; n < 100; n = n + 1) begin
                traffic(4 + r, 48'd0, 48'd0, 48'd0);
            end
            quiet(1);
            collect;
        end
        racing = 1'b0;
        quiet(600);
        snapshot;
        wait_snapshot(0);
        collect;
        check_collected(2);
        clear_model;
        $display("snapshots racing increments: %0d errors so far", errors);

        // counters near the top stop at 0xFFFFFFFF
        for (c = 0; c < 240; c = c + 7) begin
            preset[c] = 32'hFFFF_FFF0 + 32'(c % 5);
            dut.u_cnt_live.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[c] = preset[c];
        end
        for (n = 0; n < 2000; n = n + 1) begin
            traffic(1, 48'd0, 48'd0, 48'd0);
            quiet(1);
        end
        quiet(600);
        snapshot;
        wait_snapshot(0);
        collect;
        check_collected(3);
        clear_model;
        $display("saturation: %0d errors so far", errors);

        // overflow: more increments than the queue and the engine can take
        for (n = 0; n < 300; n = n + 1) begin
            traffic(1, 48'd0, 48'd0, 48'd0);
        end
        quiet(600);
        snapshot;
        wait_snapshot(0);
        collect;
        check_collected(4);
        if (overflows == 0) begin
            $display("ERROR no overflow pulse");
            errors = errors + 1;
        end
        $display("overflow: %0d pulses, %0d errors so far", overflows, errors);

        clear_model;
        reset_in_traffic(1'b0);
        $display("datapath reset in traffic: %0d errors so far", errors);
        reset_in_traffic(1'b1);
        $display("chip reset in traffic: %0d errors so far", errors);

        if (worst_wait > 6) begin
            $display("ERROR register-bus read waited %0d cycles", worst_wait);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS hopt_counters (peak queue %0d of 64, snapshot at most %0d cycles, request to acknowledge at most %0d cycles)",
                     peak_fill, snapshot_cycles, worst_wait);
        end else begin
            $display("FAIL hopt_counters: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL hopt_counters: watchdog");
        $finish;
    end

endmodule
