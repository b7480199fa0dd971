// Unit test of hopt_trace against a per-path model kept in the bench
`timescale 1ns/1ps

module hopt_trace_tb;

    reg          bist_en = 1'b0;
    reg          bist_we = 1'b0;
    reg          bist_re = 1'b0;
    reg  [8:0]   bist_addr = 9'd0;
    reg  [31:0]  bist_data = 32'd0;
    integer      bist_errors = 0;
    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          dp_rst_n = 1'b0;
    reg          mark_valid = 1'b0;
    reg  [31:0]  mark_data = 32'd0;
    reg  [3:0]   mark_j1 = 4'd0;
    reg  [23:0]  mark_head = 24'd0;
    reg  [47:0]  slot_trace_en = 48'd0;
    reg          bus_req = 1'b0;
    reg          bus_we = 1'b0;
    reg  [15:0]  bus_addr = 16'd0;
    reg  [31:0]  bus_wdata = 32'd0;
    reg          sweep_start = 1'b0;
    reg          sweep_traces = 1'b0;

    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire         exp_trace_written;
    wire         sweep_busy;
    wire [31:0]  trace_rx0_dout;
    wire [31:0]  trace_rx1_dout;
    wire [31:0]  trace_exp0_dout;
    wire [31:0]  trace_exp1_dout;
    wire [47:0]  tim;
    wire [47:0]  trace_accepted;

    hopt_trace dut (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_j1(mark_j1),
        .mark_head(mark_head),
        .slot_trace_en(slot_trace_en),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .exp_trace_written(exp_trace_written),
        .sweep_start(sweep_start),
        .sweep_traces(sweep_traces),
        .sweep_busy(sweep_busy),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .trace_rx0_dout(trace_rx0_dout),
        .trace_rx1_dout(trace_rx1_dout),
        .trace_exp0_dout(trace_exp0_dout),
        .trace_exp1_dout(trace_exp1_dout),
        .tim(tim),
        .trace_accepted(trace_accepted)
    );

    always #4 clk = !clk;

    // BIST port: every word written with its address pattern, then read back on the raw outputs

    function [31:0] bist_pattern(input integer address);
        begin
            bist_pattern = {address[7:0], ~address[7:0], address[7:0] ^ 8'h5A, 7'h61, address[8]};
        end
    endfunction

    task bist_check;
        integer address;
        begin
            @(negedge clk);
            bist_en = 1'b1;
            for (address = 0; address < 512; address = address + 1) begin
                bist_we = 1'b1;
                bist_addr = address;
                bist_data = bist_pattern(address);
                @(negedge clk);
            end
            bist_we = 1'b0;
            for (address = 0; address < 512; address = address + 1) begin
                bist_re = 1'b1;
                bist_addr = address;
                @(negedge clk);
                bist_re = 1'b0;
                @(negedge clk);
                if (trace_rx0_dout !== bist_pattern(address) || trace_rx1_dout !== bist_pattern(address) || trace_exp0_dout !== bist_pattern(address) || trace_exp1_dout !== bist_pattern(address)) begin
                    $display("ERROR BIST read of word %0d", address);
                    bist_errors = bist_errors + 1;
                end
            end
            bist_en = 1'b0;
            @(negedge clk);
        end
    endtask

    // model: memories as bytes, index (memory, word, lane)
    reg  [7:0] received_model [0:4095];
    reg  [7:0] expected_model [0:4095];
    integer    index_model [0:47];
    reg        after_cr [0:47];
    reg        cycle_same [0:47];
    reg        cycle_expected [0:47];
    integer    repeats [0:47];
    reg        accepted_model [0:47];
    reg        tim_model [0:47];

    // traces sent by each path
    reg  [7:0] trace [0:47][0:63];
    integer    trace_length [0:47];
    integer    trace_position [0:47];

    reg     traffic_off = 1'b0;
    integer errors = 0;
    integer cycle = 0;
    integer worst_wait = 0;
    integer writes_seen = 0;
    integer writes_done = 0;
    integer peak_fill = 0;
    integer fill_now;
    integer h;
    integer n;
    integer f;
    integer i;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (exp_trace_written) begin
            writes_seen = writes_seen + 1;
        end
        fill_now = dut.g_queue[0].fill + dut.g_queue[1].fill + dut.g_queue[2].fill + dut.g_queue[3].fill;
        if (fill_now > peak_fill) begin
            peak_fill = fill_now;
        end
    end

    function integer byte_place(input integer head, input integer index);
        begin
            byte_place = 2048 * (index / 32) + 4 * (12 * (index % 32) + head / 4) + head % 4;
        end
    endfunction

    task model_byte(input integer head, input [7:0] data);
        integer place;
        integer index;
        integer next;
        reg     first;
        reg     same;
        reg     expected;
        begin
            index = index_model[head];
            place = byte_place(head, index);
            first = (index == 0);
            same = (first || cycle_same[head]) && (received_model[place] == data);
            expected = (first || cycle_expected[head]) && (expected_model[place] == data);
            received_model[place] = data;
            next = (after_cr[head] && data == 8'h0A) ? 0 : (index + 1) % 64;
            after_cr[head] = (data == 8'h0D);
            index_model[head] = next;
            cycle_same[head] = same;
            cycle_expected[head] = expected;
            if (next == 0) begin
                if (index != 63) begin
                    repeats[head] = 0;
                end else if (!same) begin
                    repeats[head] = 1;
                end else if (repeats[head] < 3) begin
                    repeats[head] = repeats[head] + 1;
                end
                accepted_model[head] = (repeats[head] == 3);
                if (accepted_model[head] && slot_trace_en[head]) begin
                    tim_model[head] = !expected;
                end
            end
        end
    endtask

    // one frame at equal pointers: every path's J1 byte in 12 words, one word per cycle
    task frame_j1(input integer gap);
        integer slot;
        integer lane;
        integer head;
        integer c;
        reg [7:0] data;
        begin
            for (slot = 0; slot < 12; slot = slot + 1) begin
                @(negedge clk);
                mark_valid = !traffic_off;
                mark_j1 = traffic_off ? 4'd0 : 4'hF;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    head = 4 * slot + lane;
                    mark_head[6*lane +: 6] = head;
                    data = trace[head][trace_position[head]];
                    trace_position[head] = (trace_position[head] + 1) % trace_length[head];
                    mark_data[31-8*lane -: 8] = data;
                    if (!traffic_off) begin
                        model_byte(head, data);
                    end
                end
            end
            for (c = 0; c < gap; c = c + 1) begin
                @(negedge clk);
                mark_valid = 1'b0;
                mark_j1 = 4'd0;
                mark_data = $urandom;
            end
        end
    endtask

    task bus_access(input reg write, input [15:0] address, input [31:0] wdata, output [31:0] rdata);
        integer start;
        begin
            @(negedge clk);
            bus_addr = address;
            bus_we = write;
            bus_wdata = wdata;
            bus_req = 1'b1;
            start = cycle;
            @(negedge clk);
            bus_req = 1'b0;
            while (!bus_ack) begin
                @(negedge clk);
            end
            rdata = bus_rdata;
            if (cycle - start > worst_wait) begin
                worst_wait = cycle - start;
            end
        end
    endtask

    // expected trace of a path, with one byte changed when asked
    task write_expected(input integer head, input integer wrong_index);
        integer index;
        integer word;
        integer place;
        integer lane;
        reg [31:0] data;
        reg [31:0] ignored;
        begin
            for (index = 0; index < 64; index = index + 1) begin
                place = byte_place(head, index);
                expected_model[place] = (index == wrong_index) ? 8'h3F : trace[head][index];
            end
            // write every word that holds a byte of this path, with its neighbours' bytes unchanged
            for (index = 0; index < 64; index = index + 1) begin
                word = byte_place(head, index) / 4;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    data[31-8*lane -: 8] = expected_model[4 * word + lane];
                end
                bus_access(1'b1, 16'h3000 + 16'(word), data, ignored);
                writes_done = writes_done + 1;
            end
        end
    endtask

    // reads that race the traffic, for the wait bound only
    reg racing = 1'b0;
    reg [31:0] race_data;

    initial begin
        while (1) begin
            repeat (53) @(negedge clk);
            if (racing) begin
                bus_access(1'b0, (cycle % 2 == 0) ? 16'h2000 + 16'($urandom % 1024) : 16'h3000 + 16'($urandom % 1024),
                           32'd0, race_data);
            end
        end
    end

    // a reset in the middle of the traffic, and a read in the first cycle after it ends
    reg reset_armed = 1'b0;
    reg reset_chip = 1'b0;
    integer reset_start;

    initial begin
        while (1) begin
            @(negedge clk);
            if (reset_armed) begin
                repeat (300) @(negedge clk);
                traffic_off = 1'b1;
                dp_rst_n = 1'b0;
                if (reset_chip) begin
                    rst_n = 1'b0;
                end
                @(negedge clk);
                if (tim !== 48'd0 || trace_accepted !== 48'd0 || sweep_busy !== 1'b0 || exp_trace_written !== 1'b0) begin
                    $display("ERROR outputs not cleared by the reset");
                    errors = errors + 1;
                end
                repeat (3) @(negedge clk);
                dp_rst_n = 1'b1;
                rst_n = 1'b1;
                bus_addr = 16'h3000;
                bus_we = 1'b0;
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
        integer frame;
        integer head;
        begin
            reset_chip = chip;
            reset_armed = 1'b1;
            for (frame = 0; frame < 10; frame = frame + 1) begin
                frame_j1(110);
            end
            while (reset_armed) begin
                @(negedge clk);
            end
            repeat (100) @(negedge clk);
            traffic_off = 1'b0;
            for (head = 0; head < 48; head = head + 1) begin
                index_model[head] = 0;
                after_cr[head] = 1'b0;
                cycle_same[head] = 1'b0;
                cycle_expected[head] = 1'b0;
                repeats[head] = 0;
                accepted_model[head] = 1'b0;
                tim_model[head] = 1'b0;
            end
            sweep(chip);
            check_memories;
            for (frame = 0; frame < 300; frame = frame + 1) begin
                frame_j1(110);
                check_paths(1000 + frame);
            end
            repeat (100) @(negedge clk);
            check_memories;
        end
    endtask

    task check_paths(input integer frame);
        integer head;
        begin
            for (head = 0; head < 48; head = head + 1) begin
                if (trace_accepted[head] !== accepted_model[head] || tim[head] !== tim_model[head]) begin
                    $display("ERROR frame %0d path %0d: accepted %b tim %b, model %b %b", frame, head,
                             trace_accepted[head], tim[head], accepted_model[head], tim_model[head]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task check_memories;
        integer word;
        integer lane;
        reg [31:0] data;
        begin
            for (word = 0; word < 1024; word = word + 1) begin
                if (word % 512 < 384) begin
                    bus_access(1'b0, 16'h2000 + 16'(word), 32'd0, data);
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        if (data[31-8*lane -: 8] !== received_model[4 * word + lane]) begin
                            $display("ERROR received word %0d lane %0d: %02x, model %02x", word, lane,
                                     data[31-8*lane -: 8], received_model[4 * word + lane]);
                            errors = errors + 1;
                        end
                    end
                    bus_access(1'b0, 16'h3000 + 16'(word), 32'd0, data);
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        if (data[31-8*lane -: 8] !== expected_model[4 * word + lane]) begin
                            $display("ERROR expected word %0d lane %0d: %02x, model %02x", word, lane,
                                     data[31-8*lane -: 8], expected_model[4 * word + lane]);
                            errors = errors + 1;
                        end
                    end
                end
            end
        end
    endtask

    task sweep(input reg traces);
        integer place;
        begin
            @(negedge clk);
            sweep_start = 1'b1;
            sweep_traces = traces;
            @(negedge clk);
            sweep_start = 1'b0;
            while (sweep_busy) begin
                @(negedge clk);
            end
            for (place = 0; place < 4096; place = place + 1) begin
                received_model[place] = 8'd0;
                if (traces) begin
                    expected_model[place] = 8'd0;
                end
            end
        end
    endtask

    initial begin
        // paths 0 to 31 send a fixed trace, 32 to 39 a short one, 40 to 43 one that never repeats, and
        // 44 to 47 a fixed trace that changes once
        for (h = 0; h < 48; h = h + 1) begin
            trace_length[h] = (h >= 32 && h < 40) ? 16 : 64;
            for (i = 0; i < 64; i = i + 1) begin
                trace[h][i] = 8'h41 + 8'((h * 3 + i * 7) % 26);
            end
            trace[h][trace_length[h] - 2] = 8'h0D;
            trace[h][trace_length[h] - 1] = 8'h0A;
            trace_position[h] = (h * 11) % trace_length[h];
            index_model[h] = 0;
            after_cr[h] = 1'b0;
            cycle_same[h] = 1'b0;
            cycle_expected[h] = 1'b0;
            repeats[h] = 0;
            accepted_model[h] = 1'b0;
            tim_model[h] = 1'b0;
            slot_trace_en[h] = (h % 4 != 3);
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        bist_check;
        errors = errors + bist_errors;
        dp_rst_n = 1'b1;
        sweep(1'b1);

        // expected traces: right for paths 0 to 15, one byte wrong for 16 to 31 and 44 to 47
        for (h = 0; h < 48; h = h + 1) begin
            if (h < 32 || h >= 44) begin
                write_expected(h, (h < 16) ? 64 : (h * 5) % 62);
            end
        end

        racing = 1'b1;
        for (f = 0; f < 600; f = f + 1) begin
            // paths 40 to 43 change a byte every cycle of their trace
            for (h = 40; h < 44; h = h + 1) begin
                if (trace_position[h] == 5) begin
                    trace[h][7] = trace[h][7] + 8'd1;
                end
            end
            // paths 44 to 47 change their trace, after which TIM clears with the matching expected trace
            if (f == 280) begin
                for (h = 44; h < 48; h = h + 1) begin
                    trace[h][(h * 5) % 62] = 8'h3F;
                end
            end
            // the trace check of path 17 is off for a while
            if (f == 300) begin
                slot_trace_en[17] = 1'b0;
                tim_model[17] = 1'b0;
            end
            if (f == 320) begin
                slot_trace_en[17] = 1'b1;
            end
            frame_j1((f % 50 == 7) ? 1068 : 110);
            check_paths(f);
            if (f == 270 || f == 599) begin
                n = 0;
                for (h = 0; h < 48; h = h + 1) begin
                    n = n + (accepted_model[h] ? 1 : 0) + (tim_model[h] ? 100 : 0);
                end
                $display("frame %0d: %0d paths accepted, %0d with TIM", f, n % 100, n / 100);
            end
        end
        racing = 1'b0;
        repeat (100) @(negedge clk);
        check_memories;
        $display("traces: %0d errors so far, worst access %0d cycles", errors, worst_wait);

        if (writes_seen != writes_done) begin
            $display("ERROR %0d expected-trace writes, %0d exp_trace_written pulses", writes_done, writes_seen);
            errors = errors + 1;
        end

        // a sweep after a datapath reset keeps the expected traces
        sweep(1'b0);
        check_memories;
        sweep(1'b1);
        check_memories;

        // rewrite the expected traces, then reset the datapath alone and then the chip, each in traffic
        for (h = 0; h < 48; h = h + 1) begin
            if (h < 32 || h >= 44) begin
                write_expected(h, (h < 16) ? 64 : (h * 5) % 62);
            end
        end
        reset_in_traffic(1'b0);
        n = 0;
        for (h = 0; h < 48; h = h + 1) begin
            n = n + (accepted_model[h] ? 1 : 0) + (tim_model[h] ? 100 : 0);
        end
        $display("datapath reset in traffic: %0d paths accepted, %0d with TIM, %0d errors so far", n % 100, n / 100, errors);
        reset_in_traffic(1'b1);
        $display("chip reset in traffic: %0d errors so far", errors);

        if (worst_wait > 6) begin
            $display("ERROR register-bus access waited %0d cycles", worst_wait);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS hopt_trace (%0d expected-trace writes, request to acknowledge at most %0d cycles, peak queue %0d of 48)",
                     writes_done, worst_wait, peak_fill);
        end else begin
            $display("FAIL hopt_trace: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL hopt_trace: watchdog");
        $finish;
    end

endmodule
