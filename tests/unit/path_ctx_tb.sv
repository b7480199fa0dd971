// Unit test of hopt_path_ctx: B3 sums at one word per cycle against an XOR reference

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
    reg  [23:0] mark_head = 24'd0;
    reg  [7:0]  mark_type = 8'd0;
    reg  [47:0] ptr_restart = 48'd0;
    reg  [47:0] map_restart = 48'd0;
    wire [3:0]  mark_b3_valid;
    wire [3:0]  mark_b3_compare;
    wire [31:0] mark_b3_sum;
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
        .mark_head(mark_head),
        .mark_type(mark_type),
        .ptr_restart(ptr_restart),
        .map_restart(map_restart),
        .mark_b3_valid(mark_b3_valid),
        .mark_b3_compare(mark_b3_compare),
        .mark_b3_sum(mark_b3_sum),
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

    // reference
    reg [7:0] reference_sum [0:47];
    reg       reference_valid [0:47];

    // expected outputs, four cycles after the word
    reg [3:0]  expect_valid [0:4];
    reg [3:0]  expect_compare [0:4];
    reg [31:0] expect_sum [0:4];
    reg [47:0] restart_delay [0:1];

    integer errors = 0;
    integer checked_sums = 0;
    integer suppressed = 0;
    integer cycle = 0;
    integer i;

    // a word each cycle from the generator, checked four cycles later
    reg        traffic = 1'b0;
    integer    valid_percent = 100;
    integer    j1_divider = 40;
    integer    restart_percent = 0;
    integer    word_index = 0;

    task automatic apply_restart(input [47:0] paths);
        integer p;
        begin
            for (p = 0; p < 48; p = p + 1) begin
                if (paths[p]) begin
                    reference_valid[p] = 1'b0;
                end
            end
        end
    endtask

    task automatic make_word(output reg valid, output reg [31:0] data, output reg [3:0] spe, output reg [3:0] j1,
                             output reg [23:0] heads, output reg [7:0] types,
                             output reg [3:0] out_valid, output reg [3:0] out_compare, output reg [31:0] out_sum);
        reg [31:0] r;
        reg [5:0]  timeslot;
        reg [5:0]  head;
        reg [7:0]  contribution;
        reg        spanning;
        integer    slot;
        integer    lane;
        begin
            out_valid = 4'd0;
            out_compare = 4'd0;
            out_sum = 32'd0;
            draw(r);
            valid = (r % 100) < valid_percent;
            draw(data);
            spe = 4'd0;
            j1 = 4'd0;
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
                    draw(r);
                    spe[lane] = (r % 16) != 0;
                    draw(r);
                    if (timeslot == head && (r % j1_divider) == 0) begin
                        j1[lane] = 1'b1;
                        spe[lane] = 1'b1;
                    end
                end
                spanning = types[1];
                if (spanning) begin
                    j1[3:1] = 3'd0;
                    head = heads[5:0];
                    contribution = 8'd0;
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        if (spe[lane]) begin
                            contribution = contribution ^ data[31-8*lane -: 8];
                        end
                    end
                    if (spe != 4'd0) begin
                        if (j1[0]) begin
                            out_valid[0] = 1'b1;
                            out_compare[0] = reference_valid[head];
                            out_sum[7:0] = reference_valid[head] ? reference_sum[head] : 8'd0;
                            reference_sum[head] = contribution;
                            reference_valid[head] = 1'b1;
                        end else begin
                            reference_sum[head] = reference_sum[head] ^ contribution;
                        end
                    end
                end else begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        head = heads[6*lane +: 6];
                        contribution = data[31-8*lane -: 8];
                        if (spe[lane]) begin
                            if (j1[lane]) begin
                                out_valid[lane] = 1'b1;
                                out_compare[lane] = reference_valid[head];
                                out_sum[8*lane +: 8] = reference_valid[head] ? reference_sum[head] : 8'd0;
                                reference_sum[head] = contribution;
                                reference_valid[head] = 1'b1;
                            end else begin
                                reference_sum[head] = reference_sum[head] ^ contribution;
                            end
                        end
                    end
                end
            end
        end
    endtask

    reg        word_valid;
    reg [31:0] word_data;
    reg [3:0]  word_spe;
    reg [3:0]  word_j1;
    reg [23:0] word_heads;
    reg [7:0]  word_types;
    reg [3:0]  word_out_valid;
    reg [3:0]  word_out_compare;
    reg [31:0] word_out_sum;
    reg [47:0] word_restart;
    reg [31:0] r_restart;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // outputs of the word driven four cycles ago
        if (rst_n && dp_rst_n) begin
            if (mark_b3_valid !== expect_valid[4] || mark_b3_compare !== expect_compare[4]
                || mark_b3_sum !== expect_sum[4]) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR cycle %0d: valid %b/%b compare %b/%b sum %h/%h", cycle, mark_b3_valid,
                             expect_valid[4], mark_b3_compare, expect_compare[4], mark_b3_sum, expect_sum[4]);
                end
            end
            for (i = 0; i < 4; i = i + 1) begin
                if (mark_b3_valid[i] && mark_b3_compare[i]) begin
                    checked_sums = checked_sums + 1;
                end
                if (mark_b3_valid[i] && !mark_b3_compare[i]) begin
                    suppressed = suppressed + 1;
                end
            end
        end

        // restarts reach the DUT two cycles after the reference applies them
        word_restart = 48'd0;
        if (traffic && restart_percent != 0) begin
            draw(r_restart);
            if ((r_restart % 1000) < restart_percent) begin
                word_restart[r_restart[15:10] % 48] = 1'b1;
            end
        end
        apply_restart(word_restart);
        ptr_restart <= restart_delay[1];
        restart_delay[1] <= restart_delay[0];
        restart_delay[0] <= word_restart;

        if (traffic) begin
            make_word(word_valid, word_data, word_spe, word_j1, word_heads, word_types, word_out_valid,
                      word_out_compare, word_out_sum);
        end else begin
            word_valid = 1'b0;
            word_data = 32'd0;
            word_spe = 4'd0;
            word_j1 = 4'd0;
            word_heads = 24'd0;
            word_types = 8'd0;
            word_out_valid = 4'd0;
            word_out_compare = 4'd0;
            word_out_sum = 32'd0;
        end
        mark_valid <= word_valid;
        mark_data <= word_data;
        mark_spe <= word_valid ? word_spe : 4'd0;
        mark_j1 <= word_valid ? word_j1 : 4'd0;
        mark_head <= word_heads;
        mark_type <= word_types;
        expect_valid[0] <= word_out_valid;
        expect_compare[0] <= word_out_compare;
        expect_sum[0] <= word_out_sum;
        for (i = 1; i < 5; i = i + 1) begin
            expect_valid[i] <= expect_valid[i-1];
            expect_compare[i] <= expect_compare[i-1];
            expect_sum[i] <= expect_sum[i-1];
        end
    end

    task automatic set_all(input [1:0] path_type);
        integer t;
        begin
            for (t = 0; t < 48; t = t + 1) begin
                slot_type[t] = path_type;
            end
        end
    endtask

    // the map has its own generator, so the traffic is the same in every simulator
    reg [31:0] map_state = 32'h0BAD_F00D;

    task automatic set_mix;
        integer h;
        begin
            for (h = 0; h < 16; h = h + 1) begin
                map_state = next_random(map_state);
                slot_type[h] = {1'b0, map_state[0]};
                slot_type[h+16] = {1'b0, map_state[0]};
                slot_type[h+32] = {1'b0, map_state[0]};
            end
        end
    endtask

    // a map change restarts every path, as the slot map does for the timeslots written
    task automatic run_traffic(input integer words);
        begin
            @(negedge clk);
            apply_restart(48'hFFFF_FFFF_FFFF);
            map_restart = 48'hFFFF_FFFF_FFFF;
            @(negedge clk);
            map_restart = 48'd0;
            traffic = 1'b1;
            repeat (words) @(negedge clk);
            traffic = 1'b0;
            repeat (8) @(negedge clk);
        end
    endtask

    integer pass_mix;
    reg [31:0] readback;

    initial begin
        for (i = 0; i < 48; i = i + 1) begin
            reference_sum[i] = 8'd0;
            reference_valid[i] = 1'b0;
            slot_type[i] = 2'd0;
        end
        for (i = 0; i < 5; i = i + 1) begin
            expect_valid[i] = 4'd0;
            expect_compare[i] = 4'd0;
            expect_sum[i] = 32'd0;
        end
        restart_delay[0] = 48'd0;
        restart_delay[1] = 48'd0;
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
        run_traffic(20000);

        // 4 x STS-12c
        $display("INFO 4 x STS-12c");
        set_all(2'd2);
        run_traffic(10000);

        // 48 x STS-1
        $display("INFO 48 x STS-1");
        set_all(2'd0);
        j1_divider = 6;
        run_traffic(10000);

        // STS-1 and STS-3c mixes, with pointer restarts and gaps
        for (pass_mix = 0; pass_mix < 6; pass_mix = pass_mix + 1) begin
            $display("INFO STS-1/STS-3c mix %0d", pass_mix);
            set_mix();
            restart_percent = 20;
            valid_percent = (pass_mix % 2) ? 70 : 100;
            run_traffic(8000);
        end

        // configurations that change every few hundred words
        restart_percent = 5;
        valid_percent = 100;
        for (pass_mix = 0; pass_mix < 20; pass_mix = pass_mix + 1) begin
            case (pass_mix % 4)
                0: set_all(2'd3);
                1: set_all(2'd1);
                2: set_mix();
                default: set_all(2'd2);
            endcase
            run_traffic(500);
        end

        $display("INFO %0d sums compared, %0d suppressed", checked_sums, suppressed);
        if (checked_sums < 1000) begin
            errors = errors + 1;
            $display("ERROR too few sums compared");
        end
        if (errors == 0) begin
            $display("PASS path_ctx_tb");
        end else begin
            $display("FAIL path_ctx_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
