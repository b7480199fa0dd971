// Unit test of hopt_path_ctx: B3 sums and compare decisions at one word per cycle against a per-path reference

`timescale 1ns/1ps

module path_ctx_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg dp_rst_n = 1'b0;

    always #4.35 clk = ~clk;

    reg         mark_valid = 1'b0;
    reg  [31:0] mark_data = 32'd0;
    reg  [3:0]  mark_spe = 4'd0;
    reg  [3:0]  mark_j1 = 4'd0;
    reg  [3:0]  mark_poh = 4'd0;
    reg  [15:0] mark_poh_row = 16'd0;
    reg  [23:0] mark_head = 24'd0;
    reg  [7:0]  mark_type = 8'd0;
    reg  [95:0] slot_types = 96'd0;
    reg  [47:0] conc_lost = 48'd0;
    reg  [47:0] ptr_restart = 48'd0;
    reg  [47:0] map_restart = 48'd0;
    wire [3:0]  mark_b3_valid;
    wire [31:0] mark_b3_sum;
    wire [47:0] b3_due;
    reg         sweep_start = 1'b0;
    wire        sweep_busy;
    reg         bist_en = 1'b0;
    reg         bist_we = 1'b0;
    reg         bist_re = 1'b0;
    reg  [8:0]  bist_addr = 9'd0;
    reg  [31:0] bist_data = 32'd0;
    wire [31:0] ctx_sts1_dout;
    wire [31:0] ctx_multi_dout;

    hopt_path_ctx dut (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_spe(mark_spe),
        .mark_j1(mark_j1),
        .mark_poh(mark_poh),
        .mark_poh_row(mark_poh_row),
        .mark_head(mark_head),
        .mark_type(mark_type),
        .slot_type(slot_types),
        .conc_lost(conc_lost),
        .ptr_restart(ptr_restart),
        .map_restart(map_restart),
        .mark_b3_valid(mark_b3_valid),
        .mark_b3_sum(mark_b3_sum),
        .b3_due(b3_due),
        .sweep_start(sweep_start),
        .sweep_busy(sweep_busy),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .ctx_sts1_dout(ctx_sts1_dout),
        .ctx_multi_dout(ctx_multi_dout)
    );

    // test-local generator, the same in every simulator
    reg [31:0] random_state = 32'h1234_5678;

    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_random = x;
        end
    endfunction

    task automatic draw(output [31:0] value);
        begin
            random_state = next_random(random_state);
            value = random_state;
        end
    endtask

    // slot map of the test
    reg [1:0] slot_type [0:47];

    function automatic [5:0] head_of(input [5:0] timeslot, input [1:0] path_type);
        begin
            case (path_type)
                2'd0: head_of = timeslot;
                2'd1: head_of = timeslot % 16;
                2'd2: head_of = 6'd4 * ((timeslot % 16) / 4);
                default: head_of = 6'd0;
            endcase
        end
    endfunction

    // reference: every byte goes to the path that its own timeslot's type names
    reg [7:0] reference_sum [0:47];
    reg       reference_known [0:47];
    reg       reference_valid [0:47];
    reg       reference_armed [0:47];
    reg [47:0] lost_seen = 48'd0;

    // expected sums four cycles after the word, expected compare decisions one cycle after it
    reg [3:0]  expect_valid [0:4];
    reg [3:0]  expect_known [0:4];
    reg [31:0] expect_sum [0:4];
    reg [47:0] expect_due [0:1];

    integer errors = 0;
    integer checked_sums = 0;
    integer compared = 0;
    integer cancelled = 0;
    integer lost_starts = 0;
    integer cycle = 0;
    integer i;

    // a word each cycle from the generator
    reg        traffic = 1'b0;
    integer    valid_percent = 100;
    integer    j1_divider = 40;
    integer    b3_divider = 40;
    integer    restart_percent = 0;
    integer    lost_percent = 0;
    integer    word_index = 0;

    // members of a path that are out of CONC, as the DUT registers them from the previous cycle
    function automatic [47:0] paths_lost(input [95:0] types, input [47:0] lost);
        integer t;
        begin
            paths_lost = 48'd0;
            for (t = 0; t < 48; t = t + 1) begin
                if (lost[t] && head_of(t, types[2*t +: 2]) != t) begin
                    paths_lost[head_of(t, types[2*t +: 2])] = 1'b1;
                end
            end
        end
    endfunction

    // one word at the marked stage, with the restarts and lost members that the DUT sees with it
    task automatic make_word(input [47:0] restart, input [47:0] lost, output reg valid, output reg [31:0] data,
                             output reg [3:0] spe, output reg [3:0] j1, output reg [3:0] poh, output reg [15:0] rows,
                             output reg [23:0] heads, output reg [7:0] types, output reg [47:0] due,
                             output reg [3:0] out_valid, output reg [3:0] out_known, output reg [31:0] out_sum);
        reg [31:0] r;
        reg [5:0]  timeslot;
        reg [5:0]  head;
        reg [7:0]  value;
        reg [47:0] touched;
        integer    slot;
        integer    lane;
        integer    p;
        begin
            out_valid = 4'd0;
            out_known = 4'd0;
            out_sum = 32'd0;
            due = 48'd0;
            touched = 48'd0;
            draw(r);
            valid = traffic && (r % 100) < valid_percent;
            draw(data);
            spe = 4'd0;
            j1 = 4'd0;
            poh = 4'd0;
            rows = 16'd0;
            heads = 24'd0;
            types = 8'd0;
            if (valid) begin
                slot = word_index % 12;
                word_index = word_index + 1;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    timeslot = 4 * slot + lane;
                    head = head_of(timeslot, slot_type[timeslot]);
                    heads[6*lane +: 6] = head;
                    types[2*lane +: 2] = slot_type[timeslot];
                    value = data[31-8*lane -: 8];
                    draw(r);
                    spe[lane] = (r % 16) != 0;
                    draw(r);
                    if (timeslot == head && (r % j1_divider) == 0) begin
                        j1[lane] = 1'b1;
                        spe[lane] = 1'b1;
                        poh[lane] = 1'b1;
                    end else if (timeslot == head && spe[lane] && (r % b3_divider) == 1) begin
                        poh[lane] = 1'b1;
                        rows[4*lane +: 4] = 4'd1;
                    end else if (timeslot == head && spe[lane] && (r % 7) == 2) begin
                        poh[lane] = 1'b1;
                        rows[4*lane +: 4] = 4'd2 + r[10:8];
                    end
                    if (spe[lane]) begin
                        if (j1[lane]) begin
                            touched[head] = 1'b1;
                            out_valid[lane] = 1'b1;
                            out_known[lane] = reference_known[head];
                            out_sum[8*lane +: 8] = reference_sum[head];
                            if (reference_valid[head] && restart[head]) begin
                                cancelled = cancelled + 1;
                            end
                            reference_armed[head] = reference_valid[head] && !restart[head];
                            reference_valid[head] = !lost[head];
                            lost_starts = lost_starts + lost[head];
                            reference_known[head] = 1'b1;
                            reference_sum[head] = value;
                        end else begin
                            reference_sum[head] = reference_sum[head] ^ value;
                        end
                        if (poh[lane] && rows[4*lane +: 4] == 4'd1) begin
                            due[head] = reference_armed[head] && !restart[head];
                            if (reference_armed[head] && restart[head]) begin
                                cancelled = cancelled + 1;
                            end
                            reference_armed[head] = 1'b0;
                        end
                    end
                end
            end
            for (p = 0; p < 48; p = p + 1) begin
                if (restart[p] && !touched[p]) begin
                    cancelled = cancelled + reference_armed[p];
                    reference_valid[p] = 1'b0;
                    reference_armed[p] = 1'b0;
                end
            end
        end
    endtask

    reg        word_valid;
    reg [31:0] word_data;
    reg [3:0]  word_spe;
    reg [3:0]  word_j1;
    reg [3:0]  word_poh;
    reg [15:0] word_rows;
    reg [23:0] word_heads;
    reg [7:0]  word_types;
    reg [47:0] word_due;
    reg [3:0]  word_out_valid;
    reg [3:0]  word_out_known;
    reg [31:0] word_out_sum;
    reg [47:0] word_restart;
    reg [47:0] word_pointer;
    reg [47:0] word_map;
    reg [47:0] map_request = 48'd0;
    reg        force_lost_clear = 1'b0;
    reg [47:0] word_lost;
    reg [47:0] lost_next;
    reg [31:0] r_restart;
    reg [5:0]  flip;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // outputs of the words driven one and four cycles ago
        if (rst_n && dp_rst_n) begin
            if (mark_b3_valid !== expect_valid[4]) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR cycle %0d: valid %b/%b", cycle, mark_b3_valid, expect_valid[4]);
                end
            end
            for (i = 0; i < 4; i = i + 1) begin
                if (expect_valid[4][i] && expect_known[4][i]) begin
                    checked_sums = checked_sums + 1;
                    if (mark_b3_sum[8*i +: 8] !== expect_sum[4][8*i +: 8]) begin
                        errors = errors + 1;
                        if (errors < 20) begin
                            $display("ERROR cycle %0d: lane %0d sum %h/%h", cycle, i, mark_b3_sum[8*i +: 8],
                                     expect_sum[4][8*i +: 8]);
                        end
                    end
                end
            end
            if (b3_due !== expect_due[1]) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR cycle %0d: due %h/%h", cycle, b3_due, expect_due[1]);
                end
            end
            for (i = 0; i < 48; i = i + 1) begin
                compared = compared + expect_due[1][i];
            end
        end

        // pointer restarts at random, map restarts on request, and members leaving and entering CONC now and then
        word_pointer = 48'd0;
        if (traffic && restart_percent != 0) begin
            draw(r_restart);
            if ((r_restart % 1000) < restart_percent) begin
                word_pointer[r_restart[15:10] % 48] = 1'b1;
            end
        end
        word_map = map_request;
        map_request = 48'd0;
        lost_next = force_lost_clear ? 48'd0 : conc_lost;
        if (traffic && lost_percent != 0) begin
            draw(r_restart);
            if ((r_restart % 1000) < lost_percent) begin
                flip = r_restart[15:10] % 48;
                lost_next[flip] = !lost_next[flip];
            end
        end
        for (i = 0; i < 48; i = i + 1) begin
            if (head_of(i, slot_type[i]) == i) begin
                lost_next[i] = 1'b0;
            end
        end
        word_lost = paths_lost(slot_types, conc_lost);
        lost_seen = lost_seen | word_lost;
        word_restart = word_pointer | word_map | word_lost;
        make_word(word_restart, word_lost, word_valid, word_data, word_spe, word_j1, word_poh, word_rows,
                  word_heads, word_types, word_due, word_out_valid, word_out_known, word_out_sum);
        ptr_restart <= word_pointer;
        map_restart <= word_map;
        conc_lost <= lost_next;
        mark_valid <= word_valid;
        mark_data <= word_data;
        mark_spe <= word_valid ? word_spe : 4'd0;
        mark_j1 <= word_valid ? word_j1 : 4'd0;
        mark_poh <= word_valid ? word_poh : 4'd0;
        mark_poh_row <= word_rows;
        mark_head <= word_heads;
        mark_type <= word_types;
        expect_due[0] <= word_due;
        expect_due[1] <= expect_due[0];
        expect_valid[0] <= word_out_valid;
        expect_known[0] <= word_out_known;
        expect_sum[0] <= word_out_sum;
        for (i = 1; i < 5; i = i + 1) begin
            expect_valid[i] <= expect_valid[i-1];
            expect_known[i] <= expect_known[i-1];
            expect_sum[i] <= expect_sum[i-1];
        end
    end

    task automatic set_type(input integer timeslot, input [1:0] path_type);
        begin
            slot_type[timeslot] = path_type;
            slot_types[2*timeslot +: 2] = path_type;
        end
    endtask

    task automatic set_all(input [1:0] path_type);
        integer t;
        begin
            for (t = 0; t < 48; t = t + 1) begin
                set_type(t, path_type);
            end
        end
    endtask

    // the map has its own generator, so the traffic is the same in every simulator
    reg [31:0] map_state = 32'h0BAD_F00D;

    // STS-1 and STS-3c paths, each whole
    task automatic set_mix;
        integer h;
        begin
            for (h = 0; h < 16; h = h + 1) begin
                map_state = next_random(map_state);
                set_type(h, {1'b0, map_state[0]});
                set_type(h + 16, {1'b0, map_state[0]});
                set_type(h + 32, {1'b0, map_state[0]});
            end
        end
    endtask

    // a map in the middle of a rewrite: every timeslot of any type
    task automatic set_random;
        integer t;
        begin
            for (t = 0; t < 48; t = t + 1) begin
                map_state = next_random(map_state);
                set_type(t, map_state[9:8]);
            end
        end
    endtask

    // a map change restarts every path, as the slot map does for the timeslots written
    task automatic run_traffic(input integer words);
        begin
            @(negedge clk);
            map_request = 48'hFFFF_FFFF_FFFF;
            @(negedge clk);
            traffic = 1'b1;
            repeat (words) @(negedge clk);
            traffic = 1'b0;
            repeat (8) @(negedge clk);
        end
    endtask

    // the lost flags of members follow the traffic, so they are cleared between runs
    task automatic clear_lost;
        begin
            @(negedge clk);
            lost_percent = 0;
            force_lost_clear = 1'b1;
            @(negedge clk);
            force_lost_clear = 1'b0;
        end
    endtask

    integer pass_mix;
    integer compared_before;
    reg [31:0] readback;

    initial begin
        for (i = 0; i < 48; i = i + 1) begin
            reference_sum[i] = 8'd0;
            reference_known[i] = 1'b0;
            reference_valid[i] = 1'b0;
            reference_armed[i] = 1'b0;
            set_type(i, 2'd0);
        end
        expect_due[0] = 48'd0;
        expect_due[1] = 48'd0;
        for (i = 0; i < 5; i = i + 1) begin
            expect_valid[i] = 4'd0;
            expect_known[i] = 4'd0;
            expect_sum[i] = 32'd0;
        end
        if ($test$plusargs("nosweep")) begin
            $display("INFO no clearing sweep: macros start unknown");
        end
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        dp_rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        // memory BIST mapping: write on port B, read on port A
        bist_en <= 1'b1;
        bist_we <= 1'b1;
        bist_addr <= 9'd77;
        bist_data <= 32'hA5C3_0F96;
        @(posedge clk);
        bist_we <= 1'b0;
        bist_re <= 1'b1;
        @(posedge clk);
        bist_re <= 1'b0;
        @(posedge clk);
        readback = ctx_multi_dout;
        if (ctx_sts1_dout !== 32'hA5C3_0F96 || readback !== 32'hA5C3_0F96) begin
            errors = errors + 1;
            $display("ERROR BIST readback %h %h", ctx_sts1_dout, readback);
        end
        bist_en <= 1'b0;
        @(posedge clk);

        if (!$test$plusargs("nosweep")) begin
            sweep_start <= 1'b1;
            @(posedge clk);
            sweep_start <= 1'b0;
            @(posedge clk);
            if (!sweep_busy) begin
                errors = errors + 1;
                $display("ERROR sweep did not start");
            end
            repeat (256) @(posedge clk);
            if (sweep_busy) begin
                errors = errors + 1;
                $display("ERROR sweep longer than 256 cycles");
            end
        end

        // STS-48c, back to back
        $display("INFO STS-48c");
        set_all(2'd3);
        j1_divider = 8;
        b3_divider = 8;
        run_traffic(20000);

        // STS-48c with gaps, so that the newest write to the word is two or three cycles old
        $display("INFO STS-48c with gaps");
        valid_percent = 60;
        run_traffic(10000);
        valid_percent = 85;
        run_traffic(10000);
        valid_percent = 100;

        // 16 VC-4, same context word every four words
        $display("INFO 16 x VC-4");
        set_all(2'd1);
        j1_divider = 12;
        b3_divider = 12;
        run_traffic(20000);

        // 4 x STS-12c
        $display("INFO 4 x STS-12c");
        set_all(2'd2);
        run_traffic(10000);

        // 48 x STS-1
        $display("INFO 48 x STS-1");
        set_all(2'd0);
        j1_divider = 6;
        b3_divider = 6;
        run_traffic(10000);

        // STS-1 and STS-3c mixes, with pointer restarts and gaps
        for (pass_mix = 0; pass_mix < 6; pass_mix = pass_mix + 1) begin
            $display("INFO STS-1/STS-3c mix %0d", pass_mix);
            set_mix();
            restart_percent = 20;
            valid_percent = (pass_mix % 2) ? 70 : 100;
            run_traffic(8000);
        end
        restart_percent = 0;
        valid_percent = 100;

        // a lone STS-12c member among STS-1 paths, on lane 2 and on lane 0, in and out of CONC
        $display("INFO lone STS-12c members of path 8");
        set_all(2'd0);
        set_type(42, 2'd2);
        compared_before = compared;
        run_traffic(6000);
        set_type(40, 2'd2);
        lost_percent = 30;
        run_traffic(12000);
        clear_lost();
        if (compared == compared_before) begin
            errors = errors + 1;
            $display("ERROR no compare with lone members");
        end

        // an STS-12c whose head has been rewritten to STS-1 first, members in CONC
        $display("INFO STS-12c with an STS-1 head");
        set_all(2'd2);
        set_type(4, 2'd0);
        set_type(8, 2'd1);
        lost_percent = 20;
        run_traffic(12000);
        clear_lost();

        // maps in the middle of a rewrite: any type in any timeslot, STS-48c bytes meeting other paths
        for (pass_mix = 0; pass_mix < 12; pass_mix = pass_mix + 1) begin
            $display("INFO map being rewritten %0d", pass_mix);
            set_random();
            j1_divider = 4 + pass_mix;
            b3_divider = 4 + pass_mix;
            restart_percent = 10;
            lost_percent = pass_mix % 3 == 0 ? 0 : 15;
            valid_percent = (pass_mix % 2) ? 80 : 100;
            run_traffic(6000);
            clear_lost();
        end

        // configurations that change every few hundred words
        restart_percent = 5;
        valid_percent = 100;
        for (pass_mix = 0; pass_mix < 20; pass_mix = pass_mix + 1) begin
            case (pass_mix % 5)
                0: set_all(2'd3);
                1: set_all(2'd1);
                2: set_mix();
                3: set_random();
                default: set_all(2'd2);
            endcase
            run_traffic(500);
        end

        $display("INFO %0d sums checked, %0d B3 bytes compared, %0d compares cancelled, %0d sums started with a member out of CONC",
                 checked_sums, compared, cancelled, lost_starts);
        if (checked_sums < 1000 || compared < 1000 || cancelled < 50 || lost_starts < 50 || lost_seen == 48'd0) begin
            errors = errors + 1;
            $display("ERROR too few sums, compares, cancels or lost members");
        end
        if (errors == 0) begin
            $display("PASS path_ctx_tb");
        end else begin
            $display("FAIL path_ctx_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
