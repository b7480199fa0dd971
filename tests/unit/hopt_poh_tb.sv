// Unit test of hopt_poh against a per-path model kept in the bench
`timescale 1ns/1ps

module hopt_poh_tb;

    localparam B3_DELAY = 4;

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
    reg  [3:0]   mark_poh = 4'd0;
    reg  [15:0]  mark_poh_row = 16'd0;
    reg  [23:0]  mark_head = 24'd0;
    reg  [3:0]   b3_valid_now = 4'd0;
    reg  [3:0]   b3_compare_now = 4'd0;
    reg  [31:0]  b3_sum_now = 32'd0;
    reg  [383:0] slot_c2 = 384'd0;
    reg  [95:0]  ptr_state = 96'd0;
    reg          bus_req = 1'b0;
    reg  [15:0]  bus_addr = 16'd0;
    reg          sweep_start = 1'b0;

    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire         sweep_busy;
    wire [31:0]  poh_live_dout;
    wire [31:0]  poh_accepted_dout;
    wire [47:0]  plm;
    wire [47:0]  uneq;
    wire [47:0]  rdi;
    wire         event_valid;
    wire         event_kind;
    wire [5:0]   event_head;
    wire [3:0]   event_count;

    // B3 bytes to compare are marked due a cycle after their word, as the datapath marks them
    reg [47:0] b3_due_pending = 48'd0;
    reg [47:0] b3_due_stage = 48'd0;
    reg [47:0] b3_due = 48'd0;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            b3_due_stage <= 48'd0;
            b3_due <= 48'd0;
        end else begin
            b3_due_stage <= b3_due_pending;
            b3_due <= b3_due_stage;
            b3_due_pending = 48'd0;
        end
    end

    // B3 sums follow their J1 word by B3_DELAY cycles, as the datapath gives them
    reg [3:0]  b3_valid_line [0:B3_DELAY-1];
    reg [31:0] b3_sum_line [0:B3_DELAY-1];
    integer    line;

    always @(posedge clk) begin
        b3_valid_line[0] <= b3_valid_now;
        b3_sum_line[0] <= b3_sum_now;
        for (line = 1; line < B3_DELAY; line = line + 1) begin
            b3_valid_line[line] <= b3_valid_line[line-1];
            b3_sum_line[line] <= b3_sum_line[line-1];
        end
    end

    hopt_poh #(.B3_DELAY(B3_DELAY)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_poh(mark_poh),
        .mark_poh_row(mark_poh_row),
        .mark_head(mark_head),
        .mark_b3_valid(b3_valid_line[B3_DELAY-1]),
        .mark_b3_sum(b3_sum_line[B3_DELAY-1]),
        .b3_due(b3_due),
        .slot_c2(slot_c2),
        .ptr_state(ptr_state),
        .bus_req(bus_req),
        .bus_addr(bus_addr),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .sweep_start(sweep_start),
        .sweep_busy(sweep_busy),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .poh_live_dout(poh_live_dout),
        .poh_accepted_dout(poh_accepted_dout),
        .plm(plm),
        .uneq(uneq),
        .rdi(rdi),
        .event_valid(event_valid),
        .event_kind(event_kind),
        .event_head(event_head),
        .event_count(event_count)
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
            for (address = 0; address < 256; address = address + 1) begin
                bist_re = 1'b1;
                bist_addr = address;
                @(negedge clk);
                bist_re = 1'b0;
                @(negedge clk);
                if (poh_live_dout !== bist_pattern(address) || poh_accepted_dout !== bist_pattern(address)) begin
                    $display("ERROR BIST read of word %0d", address);
                    bist_errors = bist_errors + 1;
                end
            end
            bist_en = 1'b0;
            @(negedge clk);
        end
    endtask

    // model
    reg  [7:0]  live_model [0:1023];
    reg  [7:0]  accepted_model [0:1023];
    reg  [7:0]  b3_expected [0:47];
    reg         b3_armed [0:47];
    reg  [7:0]  c2_last [0:47];
    reg  [2:0]  c2_run [0:47];
    reg  [7:0]  c2_accepted [0:47];
    reg         c2_known [0:47];
    reg  [2:0]  rdi_last [0:47];
    reg  [2:0]  rdi_run [0:47];
    reg         rdi_model [0:47];
    reg         plm_model [0:47];
    reg         uneq_model [0:47];
    integer     b3_total_model [0:47];
    integer     rei_total_model [0:47];
    integer     b3_total_seen [0:47];
    integer     rei_total_seen [0:47];

    reg     traffic_off = 1'b0;
    integer errors = 0;
    integer cycle = 0;
    integer worst_wait = 0;
    integer reads_done = 0;
    integer h;
    integer k;
    integer w;
    integer l;
    integer f;
    integer n;
    reg [31:0] word;

    // peak queue occupancy, all lanes together
    integer peak_fill = 0;
    integer fill_now;

    always @(posedge clk) begin
        fill_now = dut.g_queue[0].fill + dut.g_queue[1].fill + dut.g_queue[2].fill + dut.g_queue[3].fill;
        if (fill_now > peak_fill) begin
            peak_fill = fill_now;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (event_valid) begin
            if (event_kind) begin
                rei_total_seen[event_head] = rei_total_seen[event_head] + event_count;
            end else begin
                b3_total_seen[event_head] = b3_total_seen[event_head] + event_count;
            end
        end
    end

    function integer popcount8(input [7:0] value);
        integer b;
        begin
            popcount8 = 0;
            for (b = 0; b < 8; b = b + 1) begin
                popcount8 = popcount8 + value[b];
            end
        end
    endfunction

    // model of one POH byte of head h, row k
    task model_byte(input integer head, input integer row, input [7:0] data);
        integer address;
        integer rei;
        begin
            address = 4 * (12 * row + head / 4) + head % 4;
            live_model[address] = data;
            if (row == 1 && b3_armed[head]) begin
                b3_total_model[head] = b3_total_model[head] + popcount8(data ^ b3_expected[head]);
                b3_due_pending[head] = 1'b1;
                b3_armed[head] = 1'b0;
            end
            if (row == 2) begin
                if (c2_run[head] != 0 && data == c2_last[head]) begin
                    c2_run[head] = (c2_run[head] == 5) ? 5 : c2_run[head] + 1;
                end else begin
                    c2_run[head] = 1;
                end
                c2_last[head] = data;
                if (c2_run[head] == 5) begin
                    c2_accepted[head] = data;
                    c2_known[head] = 1'b1;
                    accepted_model[address] = data;
                end
                plm_model[head] = c2_known[head] && c2_accepted[head] != 8'd0 && c2_accepted[head] != slot_c2[8*head +: 8] &&
                                  c2_accepted[head] != 8'h01 && slot_c2[8*head +: 8] != 8'h01;
                uneq_model[head] = c2_known[head] && c2_accepted[head] == 8'd0;
            end
            if (row == 3) begin
                if (rdi_run[head] != 0 && data[3:1] == rdi_last[head]) begin
                    rdi_run[head] = (rdi_run[head] == 5) ? 5 : rdi_run[head] + 1;
                end else begin
                    rdi_run[head] = 1;
                end
                rdi_last[head] = data[3:1];
                if (rdi_run[head] == 5) begin
                    rdi_model[head] = data[3];
                    accepted_model[address] = data & 8'h0E;
                end
                rei = data[7:4];
                if (rei >= 1 && rei <= 8) begin
                    rei_total_model[head] = rei_total_model[head] + rei;
                end
            end
        end
    endtask

    // one marked word: lane l carries a POH byte of row rows[l] when poh[l]
    task drive_word(input integer slot, input [3:0] poh, input [15:0] rows, input [31:0] data);
        integer lane;
        begin
            @(negedge clk);
            mark_valid = !traffic_off;
            mark_data = data;
            mark_poh = traffic_off ? 4'd0 : poh;
            mark_poh_row = rows;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                mark_head[6*lane +: 6] = 4 * slot + lane;
                if (poh[lane] && !traffic_off) begin
                    model_byte(4 * slot + lane, rows[4*lane +: 4], data[31-8*lane -: 8]);
                end
            end
        end
    endtask

    task idle(input integer cycles);
        integer c;
        begin
            for (c = 0; c < cycles; c = c + 1) begin
                @(negedge clk);
                mark_valid = 1'b0;
                mark_poh = 4'd0;
                b3_valid_now = 4'd0;
            end
        end
    endtask

    // register-bus read, with the wait counted from the request
    task bus_read(input [15:0] address, output [31:0] data);
        integer start;
        begin
            @(negedge clk);
            bus_addr = address;
            bus_req = 1'b1;
            start = cycle;
            @(negedge clk);
            bus_req = 1'b0;
            while (!bus_ack) begin
                @(negedge clk);
            end
            data = bus_rdata;
            if (cycle - start > worst_wait) begin
                worst_wait = cycle - start;
            end
            reads_done = reads_done + 1;
        end
    endtask

    // POH byte of head h, row k, frame f
    function [7:0] poh_value(input integer head, input integer row, input integer frame);
        begin
            case (row)
                2: poh_value = (head % 7 == 0) ? 8'h00 : (head % 6 == 1) ? 8'h01 : (head % 5 == 0 && frame >= 3) ? 8'h13 :
                               (head < 24) ? 8'h16 : 8'h1B;
                3: poh_value = {4'(head + frame), (head % 3 == 0) ? 3'b100 : 3'b010, 1'b0};
                default: poh_value = 8'(head * 9 + row * 31 + frame * 77);
            endcase
        end
    endfunction

    // one frame of POH at equal pointers: rows 0 to 8, 48 bytes each in 12 words, one word per cycle
    task frame_equal(input integer frame, input integer gap);
        integer row;
        integer slot;
        integer lane;
        reg [31:0] data;
        begin
            for (row = 0; row < 9; row = row + 1) begin
                for (slot = 0; slot < 12; slot = slot + 1) begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        data[31-8*lane -: 8] = poh_value(4 * slot + lane, row, frame);
                    end
                    drive_word(slot, 4'hF, {4{row[3:0]}}, data);
                    if (row == 0) begin
                        // the finished sum of the previous SPE, compared at this SPE's B3 byte
                        b3_valid_now = 4'hF;
                        for (lane = 0; lane < 4; lane = lane + 1) begin
                            b3_compare_now[lane] = (frame > 0) && ((4 * slot + lane) % 11 != 3);
                            b3_sum_now[8*lane +: 8] = 8'(frame * 13 + slot * 5 + lane);
                            b3_expected[4 * slot + lane] = b3_sum_now[8*lane +: 8];
                            b3_armed[4 * slot + lane] = b3_compare_now[lane];
                        end
                    end else begin
                        b3_valid_now = 4'd0;
                    end
                end
                idle(gap);
            end
        end
    endtask

    task check_memories;
        reg [31:0] data;
        integer address;
        integer lane;
        begin
            for (address = 0; address < 108; address = address + 1) begin
                bus_read(16'h1000 + address[15:0], data);
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    if (data[31-8*lane -: 8] !== live_model[4 * address + lane]) begin
                        $display("ERROR live word %0d lane %0d: %02x, model %02x", address, lane,
                                 data[31-8*lane -: 8], live_model[4 * address + lane]);
                        errors = errors + 1;
                    end
                end
                bus_read(16'h1100 + address[15:0], data);
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    if (data[31-8*lane -: 8] !== accepted_model[4 * address + lane]) begin
                        $display("ERROR accepted word %0d lane %0d: %02x, model %02x", address, lane,
                                 data[31-8*lane -: 8], accepted_model[4 * address + lane]);
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    task check_paths;
        integer head;
        begin
            for (head = 0; head < 48; head = head + 1) begin
                if (plm[head] !== plm_model[head] || uneq[head] !== uneq_model[head] || rdi[head] !== rdi_model[head]) begin
                    $display("ERROR path %0d: plm %b uneq %b rdi %b, model %b %b %b", head, plm[head], uneq[head],
                             rdi[head], plm_model[head], uneq_model[head], rdi_model[head]);
                    errors = errors + 1;
                end
                if (b3_total_seen[head] != b3_total_model[head] || rei_total_seen[head] != rei_total_model[head]) begin
                    $display("ERROR path %0d: B3 %0d REI %0d, model %0d %0d", head, b3_total_seen[head],
                             rei_total_seen[head], b3_total_model[head], rei_total_model[head]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task clear_model;
        integer head;
        integer place;
        begin
            for (place = 0; place < 1024; place = place + 1) begin
                live_model[place] = 8'd0;
                accepted_model[place] = 8'd0;
            end
            for (head = 0; head < 48; head = head + 1) begin
                b3_expected[head] = 8'd0;
                b3_armed[head] = 1'b0;
                c2_last[head] = 8'd0;
                c2_run[head] = 3'd0;
                c2_accepted[head] = 8'd0;
                c2_known[head] = 1'b0;
                rdi_last[head] = 3'd0;
                rdi_run[head] = 3'd0;
                rdi_model[head] = 1'b0;
                plm_model[head] = 1'b0;
                uneq_model[head] = 1'b0;
                b3_total_model[head] = 0;
                rei_total_model[head] = 0;
                b3_total_seen[head] = 0;
                rei_total_seen[head] = 0;
            end
        end
    endtask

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

    // a reset in the middle of a burst, and a read in the first cycle after it ends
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
                if (plm !== 48'd0 || uneq !== 48'd0 || rdi !== 48'd0 || event_valid !== 1'b0 || sweep_busy !== 1'b0) begin
                    $display("ERROR outputs not cleared by the reset");
                    errors = errors + 1;
                end
                repeat (3) @(negedge clk);
                dp_rst_n = 1'b1;
                rst_n = 1'b1;
                bus_addr = 16'h1000;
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
        begin
            reset_chip = chip;
            reset_armed = 1'b1;
            frame_equal(20, 110);
            while (reset_armed) begin
                @(negedge clk);
            end
            idle(300);
            traffic_off = 1'b0;
            clear_model;
            sweep;
            check_memories;
            for (f = 0; f < 6; f = f + 1) begin
                frame_equal(f, 110);
            end
            idle(300);
            check_memories;
            check_paths;
        end
    endtask

    // reads that race the bursts, for the wait bound only
    reg racing = 1'b0;
    reg [31:0] race_data;

    initial begin
        for (n = 0; n < 1024; n = n + 1) begin
            live_model[n] = 8'd0;
            accepted_model[n] = 8'd0;
        end
        for (h = 0; h < 48; h = h + 1) begin
            b3_expected[h] = 8'd0;
            b3_armed[h] = 1'b0;
            c2_last[h] = 8'd0;
            c2_run[h] = 3'd0;
            c2_accepted[h] = 8'd0;
            c2_known[h] = 1'b0;
            rdi_last[h] = 3'd0;
            rdi_run[h] = 3'd0;
            rdi_model[h] = 1'b0;
            plm_model[h] = 1'b0;
            uneq_model[h] = 1'b0;
            b3_total_model[h] = 0;
            rei_total_model[h] = 0;
            b3_total_seen[h] = 0;
            rei_total_seen[h] = 0;
            // expected 0x01 on heads 3, 11, 19, 27, 35 and 43, received 0x01 on 1, 13, 19, 25, 31, 37 and 43
            slot_c2[8*h +: 8] = (h % 8 == 3) ? 8'h01 : (h < 24) ? 8'h16 : 8'h1A;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        bist_check;
        errors = errors + bist_errors;
        dp_rst_n = 1'b1;

        sweep;

        // equal pointers: 48 bytes of one row in 12 words, seven frames
        racing = 1'b1;
        for (f = 0; f < 7; f = f + 1) begin
            // path 9 leaves NORM for a while: its runs start again
            if (f == 4) begin
                ptr_state[2*9 +: 2] = 2'd1;
                c2_run[9] = 0;
                rdi_run[9] = 0;
                idle(4);
                ptr_state[2*9 +: 2] = 2'd0;
            end
            // one frame at the real row spacing, the others at the shortest spacing that drains a burst
            frame_equal(f, (f == 2) ? 1068 : 110);
        end
        racing = 1'b0;
        idle(200);
        check_memories;
        check_paths;
        $display("equal pointers: %0d errors so far, worst read wait %0d cycles", errors, worst_wait);

        // four lanes at four different rows in one word, every word of a burst
        racing = 1'b1;
        for (n = 0; n < 60; n = n + 1) begin
            w = n % 12;
            word = $urandom;
            k = (n * 7) % 9;
            drive_word(w, 4'hF, {4'((k + 6) % 9), 4'((k + 4) % 9), 4'((k + 2) % 9), 4'(k)}, word);
            if (w == 11) begin
                idle(110);
            end
        end
        racing = 1'b0;
        idle(200);
        check_memories;
        check_paths;
        $display("mixed rows: %0d errors so far, worst read wait %0d cycles", errors, worst_wait);

        reset_in_traffic(1'b0);
        $display("datapath reset in traffic: %0d errors so far", errors);
        reset_in_traffic(1'b1);
        $display("chip reset in traffic: %0d errors so far", errors);

        if (worst_wait > 6) begin
            $display("ERROR register-bus read waited %0d cycles", worst_wait);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS hopt_poh (%0d reads, request to acknowledge at most %0d cycles, peak queue %0d of 48)",
                     reads_done, worst_wait, peak_fill);
        end else begin
            $display("FAIL hopt_poh: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        while (1) begin
            @(negedge clk);
            repeat (37) @(negedge clk);
            if (racing) begin
                bus_read(16'h1000 + 16'($urandom % 512), race_data);
            end
        end
    end

    // the bench may never hang
    initial begin
        #2000000;
        $display("FAIL hopt_poh: watchdog");
        $finish;
    end

endmodule
