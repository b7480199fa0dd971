// Datapath unit test: receive FIFO, frame, pointer interpreters, slot map, path context and transmit FIFO,
// wired as in the core, against a reference of the pointer and marking rules

`timescale 1ns/1ps

module datapath_tb;

    // clocks: line rate by default, every clock at the core period with +rate
    real core_half = 4.3475;
    real line_half = 6.43;
    real tx_half = 6.43;

    reg clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg rst_n = 1'b0;
    reg dp_rst_n = 1'b0;
    reg rx_rst_n = 1'b0;
    reg tx_rst_n = 1'b0;

    initial begin
        if ($test$plusargs("rate")) begin
            line_half = core_half;
            tx_half = core_half;
        end
    end

    always #(core_half) clk = ~clk;

    initial begin
        #1.1;
        forever #(line_half) rx_clk = ~rx_clk;
    end

    initial begin
        #3.7;
        forever #(tx_half) tx_clk = ~tx_clk;
    end

    // receive FIFO
    reg  [31:0] rx_data = 32'd0;
    reg         rx_j0 = 1'b0;
    wire        rd_valid;
    wire [31:0] rd_data;
    wire        rd_j0;
    wire        rx_overflow;

    hopt_rx_fifo u_rx_fifo (
        .rx_clk(rx_clk),
        .rx_rst_n(rx_rst_n),
        .rx_data(rx_data),
        .rx_j0(rx_j0),
        .clk(clk),
        .rst_n(rst_n),
        .rx_reset(1'b0),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_j0(rd_j0),
        .overflow(rx_overflow)
    );

    // frame position
    wire        pos_valid;
    wire [31:0] pos_data;
    wire [3:0]  pos_slot;
    wire [6:0]  pos_column;
    wire [3:0]  pos_row_offset;
    wire        pos_payload;
    wire        pos_h1;
    wire        pos_h2;
    wire        pos_h3;
    wire        pos_stuff;
    wire        pos_aligned;
    wire        align_lost;
    wire        align_lost_marked;
    wire        mark_valid;
    wire [31:0] mark_data;
    wire [3:0]  mark_row;
    wire [10:0] mark_word;
    wire        mark_j0;
    wire        aligned;
    wire        loa_event;
    wire        j0_slip_event;
    wire [11:0] frame_count;

    hopt_frame u_frame (
        .clk(clk),
        .dp_rst_n(dp_rst_n),
        .rx_reset(1'b0),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_j0(rd_j0),
        .pos_valid(pos_valid),
        .pos_data(pos_data),
        .pos_slot(pos_slot),
        .pos_column(pos_column),
        .pos_row_offset(pos_row_offset),
        .pos_payload(pos_payload),
        .pos_h1(pos_h1),
        .pos_h2(pos_h2),
        .pos_h3(pos_h3),
        .pos_stuff(pos_stuff),
        .pos_aligned(pos_aligned),
        .align_lost(align_lost),
        .align_lost_marked(align_lost_marked),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_row(mark_row),
        .mark_word(mark_word),
        .mark_j0(mark_j0),
        .aligned(aligned),
        .loa_event(loa_event),
        .j0_slip_event(j0_slip_event),
        .frame_count(frame_count)
    );

    // slot map
    reg         bus_req = 1'b0;
    reg         bus_we = 1'b0;
    reg  [15:0] bus_addr = 16'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        slot_map_ack;
    wire [31:0] slot_map_rdata;
    wire [95:0] slot_type;
    wire [47:0] slot_vcat;
    wire [47:0] slot_trace_en;
    wire [383:0] slot_c2;
    wire [47:0] slot_is_head;
    wire [767:0] group_mask;
    wire [47:0] map_restart;

    hopt_slot_map #(
        .NUM_GROUPS(16)
    ) u_slot_map (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .slot_map_ack(slot_map_ack),
        .slot_map_rdata(slot_map_rdata),
        .slot_type(slot_type),
        .slot_vcat(slot_vcat),
        .slot_trace_en(slot_trace_en),
        .slot_c2(slot_c2),
        .slot_is_head(slot_is_head),
        .group_mask(group_mask),
        .map_restart(map_restart)
    );

    // pointer interpreters, lane l owns timeslots 4w+l
    wire [47:0]  lane_norm;
    wire [47:0]  lane_inc;
    wire [47:0]  lane_dec;
    wire [3:0]   mark_spe;
    wire [3:0]   mark_j1;
    wire [3:0]   mark_poh;
    wire [15:0]  mark_poh_row;
    wire [23:0]  mark_head;
    wire [7:0]   mark_type;
    wire [47:0]  lane_ptr_inc;
    wire [47:0]  lane_ptr_dec;
    wire [47:0]  lane_ptr_ndf;
    wire [47:0]  lane_restart;
    wire [95:0]  lane_ptr_state;
    wire [95:0]  lane_conc_state;
    wire [47:0]  lane_conc_lost;
    wire [479:0] lane_ptr_value;

    genvar lane_index;
    genvar slot_index;

    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
            hopt_ptr_interp #(
                .LANE(lane_index)
            ) u_ptr_interp (
                .clk(clk),
                .dp_rst_n(dp_rst_n),
                .pos_valid(pos_valid),
                .pos_byte(pos_data[31-8*lane_index -: 8]),
                .pos_slot(pos_slot),
                .pos_column(pos_column),
                .pos_row_offset(pos_row_offset),
                .pos_payload(pos_payload),
                .pos_h1(pos_h1),
                .pos_h2(pos_h2),
                .pos_h3(pos_h3),
                .pos_stuff(pos_stuff),
                .pos_aligned(pos_aligned),
                .align_lost(align_lost),
                .align_lost_marked(align_lost_marked),
                .slot_type(slot_type),
                .slot_is_head(slot_is_head),
                .lane0_norm(lane_norm[11:0]),
                .lane0_inc(lane_inc[11:0]),
                .lane0_dec(lane_dec[11:0]),
                .head_norm(lane_norm[12*lane_index +: 12]),
                .head_inc(lane_inc[12*lane_index +: 12]),
                .head_dec(lane_dec[12*lane_index +: 12]),
                .mark_spe(mark_spe[lane_index]),
                .mark_j1(mark_j1[lane_index]),
                .mark_poh(mark_poh[lane_index]),
                .mark_poh_row(mark_poh_row[4*lane_index +: 4]),
                .mark_head(mark_head[6*lane_index +: 6]),
                .mark_type(mark_type[2*lane_index +: 2]),
                .ptr_inc(lane_ptr_inc[12*lane_index +: 12]),
                .ptr_dec(lane_ptr_dec[12*lane_index +: 12]),
                .ptr_ndf(lane_ptr_ndf[12*lane_index +: 12]),
                .b3_restart(lane_restart[12*lane_index +: 12]),
                .ptr_state(lane_ptr_state[24*lane_index +: 24]),
                .conc_state(lane_conc_state[24*lane_index +: 24]),
                .conc_lost(lane_conc_lost[12*lane_index +: 12]),
                .ptr_value(lane_ptr_value[120*lane_index +: 120])
            );
        end
    endgenerate

    // lane order to timeslot order
    wire [47:0]  ptr_inc;
    wire [47:0]  ptr_dec;
    wire [47:0]  ptr_ndf;
    wire [47:0]  ptr_restart;
    wire [95:0]  ptr_state;
    wire [95:0]  conc_state;
    wire [47:0]  conc_lost;
    wire [479:0] ptr_value;

    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_order
            for (slot_index = 0; slot_index < 12; slot_index = slot_index + 1) begin : g_slot
                assign ptr_inc[4*slot_index+lane_index] = lane_ptr_inc[12*lane_index+slot_index];
                assign ptr_dec[4*slot_index+lane_index] = lane_ptr_dec[12*lane_index+slot_index];
                assign ptr_ndf[4*slot_index+lane_index] = lane_ptr_ndf[12*lane_index+slot_index];
                assign ptr_restart[4*slot_index+lane_index] = lane_restart[12*lane_index+slot_index];
                assign ptr_state[2*(4*slot_index+lane_index) +: 2] = lane_ptr_state[24*lane_index+2*slot_index +: 2];
                assign conc_state[2*(4*slot_index+lane_index) +: 2] = lane_conc_state[24*lane_index+2*slot_index +: 2];
                assign conc_lost[4*slot_index+lane_index] = lane_conc_lost[12*lane_index+slot_index];
                assign ptr_value[10*(4*slot_index+lane_index) +: 10] = lane_ptr_value[120*lane_index+10*slot_index +: 10];
            end
        end
    endgenerate

    // path context
    wire [3:0]  mark_b3_valid;
    wire [31:0] mark_b3_sum;
    wire [47:0] b3_due;
    reg         sweep_start = 1'b0;
    wire        sweep_busy;
    wire [31:0] ctx_sts1_dout;
    wire [31:0] ctx_multi_dout;

    hopt_path_ctx u_path_ctx (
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
        .slot_type(slot_type),
        .conc_lost(conc_lost),
        .ptr_restart(ptr_restart),
        .map_restart(map_restart),
        .mark_b3_valid(mark_b3_valid),
        .mark_b3_sum(mark_b3_sum),
        .b3_due(b3_due),
        .sweep_start(sweep_start),
        .sweep_busy(sweep_busy),
        .bist_en(1'b0),
        .bist_we(1'b0),
        .bist_re(1'b0),
        .bist_addr(9'd0),
        .bist_data(32'd0),
        .ctx_sts1_dout(ctx_sts1_dout),
        .ctx_multi_dout(ctx_multi_dout)
    );

    // transmit FIFO
    wire [31:0] tx_data;
    wire [3:0]  tx_spe;
    wire [3:0]  tx_j1;
    wire        tx_centred;
    wire        tx_underflow;
    wire        tx_overflow;

    hopt_tx_fifo u_tx_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .tx_reset(1'b0),
        .wr_valid(mark_valid),
        .wr_data(mark_data),
        .wr_spe(mark_spe),
        .wr_j1(mark_j1),
        .wr_j0(mark_j0),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .tx_data(tx_data),
        .tx_spe(tx_spe),
        .tx_j1(tx_j1),
        .centred(tx_centred),
        .underflow(tx_underflow),
        .overflow(tx_overflow)
    );

    // ------------------------------------------------------------------------------------------------------------
    // reference

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 30) begin
                $display("ERROR %0t: %0s", $time, what);
            end
        end
    endtask

    reg [31:0] random_state = 32'hC0FF_EE11;

    task draw(output [31:0] value);
        reg [31:0] x;
        begin
            x = random_state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            random_state = x;
            value = x;
        end
    endtask

    function [5:0] head_of(input [5:0] timeslot, input [1:0] path_type);
        begin
            case (path_type)
                2'd0: head_of = timeslot;
                2'd1: head_of = timeslot % 16;
                2'd2: head_of = 6'd4 * ((timeslot % 16) / 4);
                default: head_of = 6'd0;
            endcase
        end
    endfunction

    function integer ones(input [4:0] bits);
        begin
            ones = bits[0] + bits[1] + bits[2] + bits[3] + bits[4];
        end
    endfunction

    function within_one(input [3:0] flag, input [3:0] pattern);
        reg [3:0] flips;
        begin
            flips = flag ^ pattern;
            within_one = (flips[0] + flips[1] + flips[2] + flips[3]) <= 1;
        end
    endfunction

    // test configuration
    reg [1:0] cfg_type [0:47];

    // interpreter reference, per timeslot
    integer ref_state [0:47];
    integer ref_active [0:47];
    integer ref_run [0:47];
    integer ref_candidate [0:47];
    integer ref_invalid [0:47];
    integer ref_ais [0:47];
    integer ref_since [0:47];
    reg     ref_inc [0:47];
    reg     ref_dec [0:47];
    reg     ref_role [0:47];
    integer ref_inc_count [0:47];
    integer ref_dec_count [0:47];
    integer ref_ndf_count [0:47];
    reg     ref_restart [0:47];

    task reset_timeslot(input integer t);
        begin
            ref_state[t] = 1;
            ref_run[t] = 0;
            ref_invalid[t] = 0;
            ref_ais[t] = 0;
            ref_since[t] = 0;
            ref_inc[t] = 1'b0;
            ref_dec[t] = 1'b0;
            ref_restart[t] = 1'b1;
        end
    endtask

    // one frame's H1 and H2 of timeslot t, by the rules of the interface document
    task interpret(input integer t, input [15:0] word);
        reg [3:0] flag;
        integer value;
        reg ais;
        reg ndf;
        reg inc;
        reg dec;
        reg normal;
        reg conc;
        reg adjust;
        reg invalid;
        reg counting;
        reg three;
        integer old_state;
        reg [9:0] active;
        begin
            flag = word[15:12];
            value = word[9:0];
            active = ref_active[t];
            ais = word == 16'hFFFF;
            ndf = !ais && within_one(flag, 4'b1001) && value <= 782;
            inc = !ais && !ndf && within_one(flag, 4'b0110) && ref_state[t] == 0
                  && ones({word[9], word[7], word[5], word[3], word[1]} ^ {active[9], active[7], active[5], active[3], active[1]}) >= 3
                  && ones({word[8], word[6], word[4], word[2], word[0]} ^ {active[8], active[6], active[4], active[2], active[0]}) <= 2;
            dec = !ais && !ndf && !inc && within_one(flag, 4'b0110) && ref_state[t] == 0
                  && ones({word[8], word[6], word[4], word[2], word[0]} ^ {active[8], active[6], active[4], active[2], active[0]}) >= 3
                  && ones({word[9], word[7], word[5], word[3], word[1]} ^ {active[9], active[7], active[5], active[3], active[1]}) <= 2;
            normal = !ais && !ndf && !inc && !dec && within_one(flag, 4'b0110) && value <= 782;
            conc = within_one(flag, 4'b1001) && value == 1023;
            ref_inc[t] = 1'b0;
            ref_dec[t] = 1'b0;
            old_state = ref_state[t];
            if (ref_role[t]) begin
                adjust = (inc || dec) && ref_since[t] >= 3;
                invalid = !(ais || ndf || inc || dec || normal) || ((inc || dec) && !adjust);
                counting = normal && (ref_state[t] != 0 || value != ref_active[t]);
                if (!counting) begin
                    ref_run[t] = 0;
                end else if (ref_run[t] != 0 && value == ref_candidate[t]) begin
                    ref_run[t] = ref_run[t] + 1;
                end else begin
                    ref_run[t] = 1;
                end
                ref_candidate[t] = value;
                ref_ais[t] = ais ? ref_ais[t] + 1 : 0;
                ref_invalid[t] = invalid ? ref_invalid[t] + 1 : 0;
                three = ref_run[t] >= 3;
                ref_since[t] = ref_since[t] + 1;
                if (ref_state[t] == 0) begin
                    if (ndf) begin
                        ref_active[t] = value;
                        ref_ndf_count[t] = ref_ndf_count[t] + 1;
                        ref_since[t] = 0;
                        ref_restart[t] = 1'b1;
                    end else if (adjust && inc) begin
                        ref_active[t] = ref_active[t] == 782 ? 0 : ref_active[t] + 1;
                        ref_inc[t] = 1'b1;
                        ref_inc_count[t] = ref_inc_count[t] + 1;
                        ref_since[t] = 0;
                    end else if (adjust && dec) begin
                        ref_active[t] = ref_active[t] == 0 ? 782 : ref_active[t] - 1;
                        ref_dec[t] = 1'b1;
                        ref_dec_count[t] = ref_dec_count[t] + 1;
                        ref_since[t] = 0;
                    end else if (three) begin
                        ref_active[t] = value;
                        ref_since[t] = 0;
                        ref_restart[t] = 1'b1;
                    end else if (ref_invalid[t] >= 8) begin
                        ref_state[t] = 1;
                    end else if (ref_ais[t] >= 3) begin
                        ref_state[t] = 2;
                    end
                end else if (ref_state[t] == 1) begin
                    if (ndf || three) begin
                        ref_state[t] = 0;
                        ref_active[t] = value;
                        ref_since[t] = 0;
                    end else if (ref_ais[t] >= 3) begin
                        ref_state[t] = 2;
                    end
                end else begin
                    if (ndf || three) begin
                        ref_state[t] = 0;
                        ref_active[t] = value;
                        ref_since[t] = 0;
                    end else if (ref_invalid[t] >= 8) begin
                        ref_state[t] = 1;
                    end
                end
                if (ref_state[t] != old_state) begin
                    ref_restart[t] = 1'b1;
                end
                if (ref_state[t] == 0 && old_state != 0) begin
                    ref_run[t] = 0;
                end
                if (three && old_state == 0) begin
                    ref_run[t] = 0;
                end
            end else begin
                ref_run[t] = conc ? ref_run[t] + 1 : 0;
                ref_ais[t] = ais ? ref_ais[t] + 1 : 0;
                ref_invalid[t] = (!conc && !ais) ? ref_invalid[t] + 1 : 0;
                if (ref_run[t] >= 3) begin
                    ref_state[t] = 0;
                end else if (ref_invalid[t] >= 8) begin
                    ref_state[t] = 1;
                end else if (ref_ais[t] >= 3) begin
                    ref_state[t] = 2;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------------------------------------------
    // pointer script: every frame of a phase gives each head a pointer word

    integer phase_frame = 0;
    integer transmit_pointer [0:47];
    integer new_pointer [0:47];

    function integer group_of(input integer head);
        begin
            group_of = head % 4;
        end
    endfunction

    function [15:0] normal_word(input integer value);
        begin
            normal_word = {4'b0110, 2'b00, value[9:0]};
        end
    endfunction

    task script_word(input integer t, input integer f, output [15:0] word);
        integer head;
        integer group;
        reg [9:0] p;
        begin
            head = head_of(t, cfg_type[t]);
            group = group_of(head);
            p = transmit_pointer[head];
            if (t != head) begin
                if (group == 1 && f >= 15 && f <= 17) begin
                    word = 16'hFFFF;
                end else begin
                    word = 16'h93FF;
                end
            end else begin
                word = normal_word(p);
                case (group)
                    1: begin
                        if (f == 5 || f == 6) begin
                            word = {4'b0110, 2'b00, p ^ 10'h2AA};
                        end else if (f == 10) begin
                            word = {4'b0110, 2'b00, p ^ 10'h155};
                        end else if (f >= 15 && f <= 17) begin
                            word = 16'hFFFF;
                        end
                    end
                    2: begin
                        if (f == 6) begin
                            word = {4'b0110, 2'b00, p ^ 10'h155};
                        end else if (f >= 18 && f <= 25) begin
                            word = {4'b0000, 2'b00, p};
                        end
                    end
                    3: begin
                        if (f == 11) begin
                            word = {4'b1001, 2'b00, new_pointer[head][9:0]};
                        end
                    end
                    default: begin
                        if (f >= 12 && f <= 14) begin
                            word = normal_word(new_pointer[head]);
                        end
                    end
                endcase
            end
        end
    endtask

    // the transmitter's own pointer after the frame
    task script_advance(input integer f);
        integer head;
        begin
            for (head = 0; head < 48; head = head + 1) begin
                case (group_of(head))
                    1: begin
                        if (f == 6) begin
                            transmit_pointer[head] = transmit_pointer[head] == 782 ? 0 : transmit_pointer[head] + 1;
                        end else if (f == 10) begin
                            transmit_pointer[head] = transmit_pointer[head] == 0 ? 782 : transmit_pointer[head] - 1;
                        end
                    end
                    2: begin
                        if (f == 6) begin
                            transmit_pointer[head] = transmit_pointer[head] == 0 ? 782 : transmit_pointer[head] - 1;
                        end
                    end
                    3: begin
                        if (f == 11) begin
                            transmit_pointer[head] = new_pointer[head];
                        end
                    end
                    default: begin
                        if (f == 14) begin
                            transmit_pointer[head] = new_pointer[head];
                        end
                    end
                endcase
            end
        end
    endtask

    task script_start;
        integer head;
        reg [31:0] r;
        begin
            for (head = 0; head < 48; head = head + 1) begin
                draw(r);
                transmit_pointer[head] = r % 783;
                draw(r);
                new_pointer[head] = r % 783;
            end
            // edges: increment from 782, decrement from 0, decrement to a column-86 pointer
            transmit_pointer[1] = 782;
            transmit_pointer[5] = 87;
            transmit_pointer[2] = 0;
            transmit_pointer[6] = 88;
            transmit_pointer[9] = 696;
            transmit_pointer[10] = 1;
        end
    endtask

    // ------------------------------------------------------------------------------------------------------------
    // frame generator in the receive domain, with expected marks for every word

    localparam DEPTH = 512;

    reg [31:0] expect_data [0:DEPTH-1];
    reg [3:0]  expect_spe [0:DEPTH-1];
    reg [3:0]  expect_j1 [0:DEPTH-1];
    reg [3:0]  expect_poh [0:DEPTH-1];
    reg [15:0] expect_poh_row [0:DEPTH-1];
    reg        expect_j0 [0:DEPTH-1];
    reg [3:0]  expect_row [0:DEPTH-1];
    reg [10:0] expect_word [0:DEPTH-1];
    reg        expect_aligned [0:DEPTH-1];
    integer    expect_write = 0;
    integer    expect_read = 0;

    reg        generating = 1'b0;
    integer    gen_row = 0;
    integer    gen_word = 0;
    integer    frames_sent = 0;
    reg        j0_enabled = 1'b1;
    reg        slip_pending = 1'b0;
    reg        ref_aligned = 1'b0;
    integer    ref_missed = 0;
    reg        ref_head_norm [0:47];
    integer    ref_mark_active [0:47];
    reg [15:0] frame_words [0:47];
    integer    stuff_bytes = 0;
    integer    h3_spe_bytes = 0;
    integer    h3_poh_bytes = 0;
    integer    ais_frames = 0;
    integer    lop_frames = 0;

    // status expected at row 5 of the frame
    integer    snapshot_state [0:47];
    integer    snapshot_active [0:47];
    reg        snapshot_role [0:47];
    integer    snapshot_frame = -1;
    reg        restart_set [0:47];
    reg        blocked_set [0:47];
    reg        restart_pending = 1'b0;

    task drop_alignment;
        integer t;
        begin
            for (t = 0; t < 48; t = t + 1) begin
                reset_timeslot(t);
                ref_head_norm[t] = 1'b0;
            end
        end
    endtask

    task generate_word(output [31:0] data, output j0);
        reg [31:0] r;
        reg [3:0] spe;
        reg [3:0] j1;
        reg [3:0] poh;
        reg [15:0] poh_row;
        integer lane;
        integer t;
        integer h;
        integer slot;
        integer column;
        integer offset;
        integer distance;
        reg payload;
        reg h3;
        reg stuffed;
        reg up;
        reg dec_h3;
        reg mark_j0_expected;
        begin
            draw(r);
            data = r;
            slot = gen_word % 12;
            j0 = gen_row == 0 && gen_word == 24 && j0_enabled;

            // pointer words of row 3 and the reference decisions, taken before any payload of row 3
            if (gen_row == 3 && gen_word == 0) begin
                for (t = 0; t < 48; t = t + 1) begin
                    script_word(t, phase_frame, frame_words[t]);
                    ref_restart[t] = 1'b0;
                end
                if (ref_aligned) begin
                    for (t = 0; t < 48; t = t + 1) begin
                        interpret(t, frame_words[t]);
                    end
                end
                for (t = 0; t < 48; t = t + 1) begin
                    ref_head_norm[t] = ref_role[t] && ref_state[t] == 0;
                    ref_mark_active[t] = ref_active[t];
                    restart_set[t] = ref_restart[t];
                    blocked_set[t] = 1'b0;
                end
                for (t = 0; t < 48; t = t + 1) begin
                    if (!ref_role[t] && ref_state[t] != 0) begin
                        blocked_set[head_of(t, cfg_type[t])] = 1'b1;
                    end
                end
                restart_pending = 1'b1;
            end
            if (gen_row == 3 && gen_word < 24) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    t = 4 * slot + lane;
                    data[31-8*lane -: 8] = gen_word < 12 ? frame_words[t][15:8] : frame_words[t][7:0];
                end
            end
            if (gen_row == 4 && gen_word == 0) begin
                for (t = 0; t < 48; t = t + 1) begin
                    ais_frames = ais_frames + (ref_role[t] && ref_state[t] == 2);
                    lop_frames = lop_frames + (ref_role[t] && ref_state[t] == 1 && ref_aligned);
                    snapshot_state[t] = ref_state[t];
                    snapshot_active[t] = ref_active[t];
                    snapshot_role[t] = ref_role[t];
                end
                snapshot_frame = frames_sent;
            end

            // alignment as the core sees it
            mark_j0_expected = 1'b0;
            if (j0) begin
                ref_aligned = 1'b1;
                ref_missed = 0;
            end else if (gen_row == 0 && gen_word == 24 && ref_aligned) begin
                ref_missed = ref_missed + 1;
                if (ref_missed == 3) begin
                    ref_aligned = 1'b0;
                    drop_alignment();
                end
            end
            mark_j0_expected = ref_aligned && gen_row == 0 && gen_word == 24;

            // marks of the four bytes
            payload = gen_word >= 36;
            h3 = gen_row == 3 && gen_word >= 24 && gen_word < 36;
            column = (gen_word - 36) / 12;
            offset = 87 * ((gen_row + 6) % 9) + column;
            spe = 4'd0;
            j1 = 4'd0;
            poh = 4'd0;
            poh_row = 16'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                t = 4 * slot + lane;
                h = head_of(t, cfg_type[t]);
                up = ref_aligned && ref_head_norm[h];
                stuffed = payload && ref_inc[h] && gen_row == 3 && column == 0;
                dec_h3 = h3 && ref_dec[h];
                spe[lane] = up && ((payload && !stuffed) || dec_h3);
                stuff_bytes = stuff_bytes + (up && stuffed);
                h3_spe_bytes = h3_spe_bytes + (up && dec_h3);
                if (spe[lane] && t == h) begin
                    if (dec_h3) begin
                        distance = 782 - ref_mark_active[h];
                    end else begin
                        distance = (offset - ref_mark_active[h] + 783) % 783;
                    end
                    if (distance % 87 == 0) begin
                        h3_poh_bytes = h3_poh_bytes + dec_h3;
                        poh[lane] = 1'b1;
                        poh_row[4*lane +: 4] = distance / 87;
                        j1[lane] = distance == 0;
                    end
                end
            end

            expect_data[expect_write % DEPTH] = data;
            expect_spe[expect_write % DEPTH] = spe;
            expect_j1[expect_write % DEPTH] = j1;
            expect_poh[expect_write % DEPTH] = poh;
            expect_poh_row[expect_write % DEPTH] = poh_row;
            expect_j0[expect_write % DEPTH] = mark_j0_expected;
            expect_row[expect_write % DEPTH] = gen_row;
            expect_word[expect_write % DEPTH] = gen_word;
            expect_aligned[expect_write % DEPTH] = ref_aligned;
            expect_write = expect_write + 1;

            // next position; a slip drops six words before the J0 word
            if (slip_pending && gen_row == 0 && gen_word == 17) begin
                gen_word = 24;
                slip_pending = 1'b0;
                ref_missed = 0;
                drop_alignment();
            end else if (gen_word == 1079) begin
                gen_word = 0;
                if (gen_row == 8) begin
                    gen_row = 0;
                    frames_sent = frames_sent + 1;
                    script_advance(phase_frame);
                    phase_frame = phase_frame + 1;
                end else begin
                    gen_row = gen_row + 1;
                end
            end else begin
                gen_word = gen_word + 1;
            end
        end
    endtask

    reg [31:0] next_data;
    reg        next_j0;

    always @(posedge rx_clk) begin
        if (generating) begin
            generate_word(next_data, next_j0);
            rx_data <= next_data;
            rx_j0 <= next_j0;
        end
    end

    // ------------------------------------------------------------------------------------------------------------
    // checks at the marked word

    integer cycle = 0;
    integer words_checked = 0;
    integer j1_seen = 0;
    integer poh_seen = 0;
    integer spe_bytes = 0;
    reg     ref_b3_valid [0:47];
    reg     ref_b3_armed [0:47];
    reg     ref_b3_known [0:47];
    reg     ref_blocked [0:47];
    reg [7:0] ref_b3_sum [0:47];
    reg [3:0]  b3_expect_valid [0:4];
    reg [3:0]  b3_expect_known [0:4];
    reg [31:0] b3_expect_sum [0:4];
    reg [47:0] due_expect;
    integer b3_compared = 0;
    integer b3_sums = 0;
    integer read_times [0:DEPTH-1];
    integer read_count = 0;
    integer write_count = 0;
    integer latency = -1;
    integer dut_inc_count [0:47];
    integer dut_dec_count [0:47];
    integer dut_ndf_count [0:47];
    integer status_checks = 0;
    integer loa_count = 0;
    integer slip_count = 0;
    integer frame_count_seen = -1;
    integer status_frame = -1;

    // every byte is summed into the path that its own timeslot names; a J1 arms the next B3 byte's compare when
    // the sum it finishes was started with every member in CONC and not restarted since
    task check_b3_word;
        reg [3:0] valid;
        reg [3:0] known;
        reg [31:0] sum;
        reg [47:0] due;
        integer lane;
        integer h;
        begin
            valid = 4'd0;
            known = 4'd0;
            sum = 32'd0;
            due = 48'd0;
            for (h = 0; h < 48; h = h + 1) begin
                if (ref_blocked[h]) begin
                    ref_b3_valid[h] = 1'b0;
                    ref_b3_armed[h] = 1'b0;
                end
            end
            if (mark_valid) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    h = mark_head[6*lane +: 6];
                    if (mark_j1[lane]) begin
                        valid[lane] = 1'b1;
                        known[lane] = ref_b3_known[h];
                        sum[8*lane +: 8] = ref_b3_sum[h];
                        ref_b3_armed[h] = ref_b3_valid[h];
                        ref_b3_valid[h] = !ref_blocked[h];
                        ref_b3_known[h] = 1'b1;
                        ref_b3_sum[h] = mark_data[31-8*lane -: 8];
                    end else if (mark_spe[lane]) begin
                        ref_b3_sum[h] = ref_b3_sum[h] ^ mark_data[31-8*lane -: 8];
                    end
                    if (mark_poh[lane] && mark_poh_row[4*lane +: 4] == 4'd1) begin
                        due[h] = ref_b3_armed[h];
                        ref_b3_armed[h] = 1'b0;
                    end
                end
            end
            b3_expect_valid[0] = valid;
            b3_expect_known[0] = known;
            b3_expect_sum[0] = sum;
            due_expect = due;
        end
    endtask

    integer t_check;
    integer index;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // constant latency from the receive FIFO read to the transmit FIFO write
        if (rd_valid) begin
            read_times[read_count % DEPTH] = cycle;
            read_count = read_count + 1;
        end
        if (mark_valid) begin
            if (latency < 0) begin
                latency = cycle - read_times[write_count % DEPTH];
            end else if (cycle - read_times[write_count % DEPTH] != latency) begin
                fail("latency changed");
            end
            write_count = write_count + 1;
        end

        // marks
        if (mark_valid && generating) begin
            index = expect_read % DEPTH;
            if (mark_data !== expect_data[index] || (expect_aligned[index] && (mark_row !== expect_row[index]
                || mark_word !== expect_word[index]))) begin
                fail("word out of order");
                if (errors < 30) begin
                    $display("  got %h row %0d word %0d, expected %h row %0d word %0d", mark_data, mark_row,
                             mark_word, expect_data[index], expect_row[index], expect_word[index]);
                end
            end
            if (mark_spe !== expect_spe[index] || mark_j1 !== expect_j1[index] || mark_poh !== expect_poh[index]
                || mark_poh_row !== expect_poh_row[index] || mark_j0 !== expect_j0[index]) begin
                fail("marks differ");
                if (errors < 30) begin
                    $display("  row %0d word %0d: spe %b/%b j1 %b/%b poh %b/%b row %h/%h j0 %b/%b", mark_row,
                             mark_word, mark_spe, expect_spe[index], mark_j1, expect_j1[index], mark_poh,
                             expect_poh[index], mark_poh_row, expect_poh_row[index], mark_j0, expect_j0[index]);
                end
            end
            expect_read = expect_read + 1;
            words_checked = words_checked + 1;
            for (t_check = 0; t_check < 4; t_check = t_check + 1) begin
                j1_seen = j1_seen + mark_j1[t_check];
                poh_seen = poh_seen + mark_poh[t_check];
                spe_bytes = spe_bytes + mark_spe[t_check];
            end

            // restarts and member states of this frame reach the sums after the last H2 word of row 3
            if (mark_row == 4'd3 && mark_word == 11'd24 && restart_pending) begin
                for (t_check = 0; t_check < 48; t_check = t_check + 1) begin
                    if (restart_set[t_check]) begin
                        ref_b3_valid[t_check] = 1'b0;
                        ref_b3_armed[t_check] = 1'b0;
                    end
                    ref_blocked[t_check] = blocked_set[t_check];
                end
                restart_pending = 1'b0;
            end
            if (mark_row == 4'd0 && mark_word == 11'd24 && !mark_j0) begin
                for (t_check = 0; t_check < 48; t_check = t_check + 1) begin
                    ref_b3_valid[t_check] = ref_b3_valid[t_check] && aligned;
                    ref_b3_armed[t_check] = ref_b3_armed[t_check] && aligned;
                end
            end

            // pointer status once the frame's decisions are made
            if (mark_row == 4'd5 && mark_word == 11'd0 && snapshot_frame >= 0 && snapshot_frame != status_frame) begin
                status_frame = snapshot_frame;
                status_checks = status_checks + 1;
                for (t_check = 0; t_check < 48; t_check = t_check + 1) begin
                    if (snapshot_role[t_check]) begin
                        if (ptr_state[2*t_check +: 2] !== snapshot_state[t_check][1:0]
                            || conc_state[2*t_check +: 2] !== 2'd1) begin
                            fail("head state");
                            if (errors < 30) begin
                                $display("  timeslot %0d state %0d expected %0d", t_check, ptr_state[2*t_check +: 2],
                                         snapshot_state[t_check]);
                            end
                        end
                        if (ptr_value[10*t_check +: 10] !== snapshot_active[t_check][9:0]) begin
                            fail("active pointer");
                            if (errors < 30) begin
                                $display("  timeslot %0d pointer %0d expected %0d", t_check,
                                         ptr_value[10*t_check +: 10], snapshot_active[t_check]);
                            end
                        end
                    end else if (conc_state[2*t_check +: 2] !== snapshot_state[t_check][1:0]
                                 || ptr_state[2*t_check +: 2] !== 2'd1) begin
                        fail("concatenation state");
                        if (errors < 30) begin
                            $display("  timeslot %0d state %0d expected %0d", t_check, conc_state[2*t_check +: 2],
                                     snapshot_state[t_check]);
                        end
                    end
                    if (dut_inc_count[t_check] !== ref_inc_count[t_check] || dut_dec_count[t_check] !== ref_dec_count[t_check]
                        || dut_ndf_count[t_check] !== ref_ndf_count[t_check]) begin
                        fail("pointer event count");
                        if (errors < 30) begin
                            $display("  timeslot %0d inc %0d/%0d dec %0d/%0d ndf %0d/%0d", t_check, dut_inc_count[t_check],
                                     ref_inc_count[t_check], dut_dec_count[t_check], ref_dec_count[t_check],
                                     dut_ndf_count[t_check], ref_ndf_count[t_check]);
                        end
                    end
                end
            end
        end

        // outputs are counted once reset has acted, so that no unknown enters a count
        if (rst_n && dp_rst_n) begin
            for (t_check = 0; t_check < 48; t_check = t_check + 1) begin
                dut_inc_count[t_check] = dut_inc_count[t_check] + ptr_inc[t_check];
                dut_dec_count[t_check] = dut_dec_count[t_check] + ptr_dec[t_check];
                dut_ndf_count[t_check] = dut_ndf_count[t_check] + ptr_ndf[t_check];
            end
            loa_count = loa_count + loa_event;
            slip_count = slip_count + j0_slip_event;
        end

        // B3 sums four cycles after the J1 word, compare decisions one cycle after the B3 byte
        if (dp_rst_n) begin
            if (mark_b3_valid !== b3_expect_valid[3]) begin
                fail("B3 sum");
                if (errors < 30) begin
                    $display("  valid %b/%b", mark_b3_valid, b3_expect_valid[3]);
                end
            end
            for (t_check = 0; t_check < 4; t_check = t_check + 1) begin
                if (b3_expect_valid[3][t_check] && b3_expect_known[3][t_check]
                    && mark_b3_sum[8*t_check +: 8] !== b3_expect_sum[3][8*t_check +: 8]) begin
                    fail("B3 sum");
                    if (errors < 30) begin
                        $display("  lane %0d sum %h/%h", t_check, mark_b3_sum[8*t_check +: 8],
                                 b3_expect_sum[3][8*t_check +: 8]);
                    end
                end
            end
            if (b3_due !== due_expect) begin
                fail("B3 compare");
                if (errors < 30) begin
                    $display("  due %h/%h", b3_due, due_expect);
                end
            end
            for (t_check = 0; t_check < 48; t_check = t_check + 1) begin
                b3_compared = b3_compared + due_expect[t_check];
            end
            for (t_check = 0; t_check < 4; t_check = t_check + 1) begin
                b3_sums = b3_sums + mark_b3_valid[t_check];
            end
        end
        for (t_check = 4; t_check > 0; t_check = t_check - 1) begin
            b3_expect_valid[t_check] = b3_expect_valid[t_check-1];
            b3_expect_known[t_check] = b3_expect_known[t_check-1];
            b3_expect_sum[t_check] = b3_expect_sum[t_check-1];
        end
        check_b3_word();

        if (rx_overflow || tx_overflow) begin
            fail("FIFO overflow");
        end

        // the frame counter, which holds while the count is not aligned
        if (!aligned) begin
            frame_count_seen = -1;
        end else if (mark_valid && mark_row == 4'd0 && mark_word == 11'd0) begin
            if (frame_count_seen >= 0 && frame_count !== frame_count_seen + 1) begin
                fail("frame counter");
            end
            frame_count_seen = frame_count;
        end
    end

    // ------------------------------------------------------------------------------------------------------------
    // transmit bus: the words written, in order, with their markers

    reg [39:0] tx_expect [0:DEPTH-1];
    integer    tx_write = 0;
    integer    tx_read = 0;
    integer    tx_words = 0;
    reg        tx_sending = 1'b0;
    reg        tx_started = 1'b0;

    always @(posedge clk) begin
        if (u_tx_fifo.write) begin
            tx_expect[tx_write % DEPTH] = {mark_data, mark_spe, mark_j1[3:1], mark_j1[0] | mark_j0};
            tx_write = tx_write + 1;
        end
        if (tx_underflow && tx_started) begin
            fail("transmit underflow after centring");
        end
    end

    always @(posedge tx_clk) begin
        if (tx_sending) begin
            tx_started <= 1'b1;
            if ({tx_data, tx_spe, tx_j1} !== tx_expect[tx_read % DEPTH]) begin
                fail("transmit bus");
            end
            tx_read = tx_read + 1;
            tx_words = tx_words + 1;
        end else if (tx_started && tx_rst_n) begin
            fail("transmit bus stopped");
        end
        tx_sending <= u_tx_fifo.send;
    end

    // ------------------------------------------------------------------------------------------------------------
    // register bus

    task bus_write(input [15:0] addr, input [31:0] data);
        begin
            @(negedge clk);
            bus_req = 1'b1;
            bus_we = 1'b1;
            bus_addr = addr;
            bus_wdata = data;
            @(negedge clk);
            bus_req = 1'b0;
            bus_we = 1'b0;
        end
    endtask

    task bus_read(input [15:0] addr, output [31:0] data);
        begin
            @(negedge clk);
            bus_req = 1'b1;
            bus_we = 1'b0;
            bus_addr = addr;
            @(negedge clk);
            bus_req = 1'b0;
            if (!slot_map_ack) begin
                fail("no acknowledge");
            end
            data = slot_map_rdata;
        end
    endtask

    // a new map while alignment is lost, so that no byte is marked under a half-written map
    task configure(input integer kind);
        integer t;
        integer h;
        reg [31:0] r;
        reg [31:0] readback;
        begin
            for (h = 0; h < 16; h = h + 1) begin
                draw(r);
                for (t = h; t < 48; t = t + 16) begin
                    case (kind)
                        0: cfg_type[t] = {1'b0, r[0]};
                        1: cfg_type[t] = 2'd2;
                        2: cfg_type[t] = 2'd1;
                        default: cfg_type[t] = 2'd3;
                    endcase
                end
            end
            for (t = 0; t < 48; t = t + 1) begin
                bus_write(16'h0100 + t, {16'd0, t[7:0], 4'd0, 2'd0, cfg_type[t]});
                if (ref_role[t] != (head_of(t, cfg_type[t]) == t)) begin
                    reset_timeslot(t);
                end
                ref_role[t] = head_of(t, cfg_type[t]) == t;
            end
            for (t = 0; t < 48; t = t + 1) begin
                bus_read(16'h0100 + t, readback);
                if (readback !== {16'd0, t[7:0], 4'd0, 2'd0, cfg_type[t]}) begin
                    fail("slot readback");
                end
            end
            bus_write(16'h0180 + 2 * 5, 32'hDEAD_BEEF);
            bus_write(16'h0181 + 2 * 5, 32'h1234_CAFE);
            bus_read(16'h0181 + 2 * 5, readback);
            if (readback !== 32'h0000_CAFE || group_mask[48*5 +: 48] !== 48'hCAFE_DEAD_BEEF) begin
                fail("group readback");
            end
            for (t = 0; t < 48; t = t + 1) begin
                ref_b3_valid[t] = 1'b0;
                ref_b3_armed[t] = 1'b0;
            end
        end
    endtask

    task wait_frames(input integer count);
        integer target;
        begin
            target = frames_sent + count;
            while (frames_sent < target) begin
                @(posedge rx_clk);
            end
        end
    endtask

    task run_phase(input integer kind, input integer frames);
        begin
            // lose alignment, write the map, realign at a frame start
            j0_enabled = 1'b0;
            wait_frames(1);
            while (ref_aligned) begin
                @(posedge rx_clk);
            end
            configure(kind);
            script_start();
            wait_frames(1);
            while (gen_row != 8) begin
                @(posedge rx_clk);
            end
            phase_frame = -1;
            j0_enabled = 1'b1;
            wait_frames(frames);
        end
    endtask

    integer t_init;
    integer events_inc = 0;
    integer events_dec = 0;
    integer events_ndf = 0;
    integer phases;
    integer frames_per_phase;

    initial begin
        for (t_init = 0; t_init < 48; t_init = t_init + 1) begin
            cfg_type[t_init] = 2'd0;
            ref_active[t_init] = 0;
            ref_candidate[t_init] = 0;
            ref_role[t_init] = 1'b0;
            ref_inc_count[t_init] = 0;
            ref_dec_count[t_init] = 0;
            ref_ndf_count[t_init] = 0;
            dut_inc_count[t_init] = 0;
            dut_dec_count[t_init] = 0;
            dut_ndf_count[t_init] = 0;
            reset_timeslot(t_init);
            ref_head_norm[t_init] = 1'b0;
            ref_b3_valid[t_init] = 1'b0;
            ref_b3_armed[t_init] = 1'b0;
            ref_b3_known[t_init] = 1'b0;
            ref_blocked[t_init] = 1'b0;
            blocked_set[t_init] = 1'b0;
            ref_b3_sum[t_init] = 8'd0;
            ref_mark_active[t_init] = 0;
            restart_set[t_init] = 1'b0;
        end
        due_expect = 48'd0;
        for (t_init = 0; t_init < 5; t_init = t_init + 1) begin
            b3_expect_valid[t_init] = 4'd0;
            b3_expect_known[t_init] = 4'd0;
            b3_expect_sum[t_init] = 32'd0;
        end
        phases = 4;
        frames_per_phase = 31;
        if ($test$plusargs("short")) begin
            phases = 1;
        end

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        dp_rst_n <= 1'b1;
        @(posedge tx_clk);
        tx_rst_n <= 1'b1;
        @(posedge clk);
        sweep_start <= 1'b1;
        @(posedge clk);
        sweep_start <= 1'b0;
        @(posedge clk);
        while (sweep_busy) begin
            @(posedge clk);
        end

        // the receive port's first word is the generator's first
        @(negedge rx_clk);
        generating = 1'b1;
        @(negedge rx_clk);
        rx_rst_n = 1'b1;

        // STS-1 and STS-3c mix, 4 x STS-12c, 16 x VC-4, STS-48c
        for (t_init = 0; t_init < phases; t_init = t_init + 1) begin
            $display("INFO phase %0d", t_init);
            run_phase(t_init, frames_per_phase);
        end

        // a J0 slip: realign at once, every interpreter to LOP, then acquire again
        $display("INFO J0 slip");
        slip_pending = 1'b1;
        wait_frames(5);
        if (!aligned) begin
            fail("not aligned after the slip");
        end

        generating = 1'b0;
        repeat (64) @(posedge clk);

        $display("INFO %0d words, %0d SPE bytes, %0d J1, %0d POH marks, %0d status checks", words_checked,
                 spe_bytes, j1_seen, poh_seen, status_checks);
        $display("INFO %0d B3 bytes compared, %0d sums handed over, %0d transmit words", b3_compared, b3_sums,
                 tx_words);
        for (t_init = 0; t_init < 48; t_init = t_init + 1) begin
            events_inc = events_inc + ref_inc_count[t_init];
            events_dec = events_dec + ref_dec_count[t_init];
            events_ndf = events_ndf + ref_ndf_count[t_init];
        end
        $display("INFO %0d increments, %0d decrements, %0d NDF, %0d stuff bytes, %0d H3 SPE bytes, %0d H3 POH bytes",
                 events_inc, events_dec, events_ndf, stuff_bytes, h3_spe_bytes, h3_poh_bytes);
        $display("INFO head frames in AIS %0d, in LOP while aligned %0d", ais_frames, lop_frames);
        $display("INFO latency from FIFO read to FIFO write: %0d cycles", latency);
        $display("INFO %0d losses of alignment, %0d J0 slips", loa_count, slip_count);
        // the first phase starts out of alignment, every later one loses it
        if (loa_count !== phases - 1 || slip_count !== 1) begin
            fail("alignment events");
        end
        if (latency !== 4) begin
            fail("latency is not 4 cycles");
        end
        if (b3_compared < 100 || j1_seen < 100 || tx_words < 1000 || events_inc == 0 || events_dec == 0
            || events_ndf == 0 || stuff_bytes == 0 || h3_spe_bytes == 0 || ais_frames == 0 || lop_frames == 0) begin
            fail("too little traffic checked");
        end
        if (errors == 0) begin
            $display("PASS datapath_tb");
        end else begin
            $display("FAIL datapath_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
