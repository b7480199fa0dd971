// J1 trace checker: received and expected 64-byte traces of the 48 paths in four 512x32 memories.
//
// Each J1 byte waits in the queue of its lane and is served in a two-cycle slot. It takes the path's trace
// index, which moves by one per byte and returns to 0 after CR LF, reads the received and the expected byte
// at that index, and then overwrites the received byte. Two cycles later a compare stage checks the new byte
// against both. A trace is accepted after three identical full cycles of the index, and TIM compares an
// accepted trace with the expected one when the path's trace check is enabled.

module hopt_trace (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         dp_rst_n,

    // marked word, lane l of a per-lane field at its bits l
    input  wire         mark_valid,
    input  wire [31:0]  mark_data,
    input  wire [3:0]   mark_j1,
    input  wire [23:0]  mark_head,

    // path settings
    input  wire [47:0]  slot_trace_en,

    // register bus, windows 0x2000 to 0x23FF (read) and 0x3000 to 0x33FF (read and write)
    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [15:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg  [31:0]  bus_rdata,
    output reg          exp_trace_written,

    // clearing sweep, sweep_traces includes the expected traces
    input  wire         sweep_start,
    input  wire         sweep_traces,
    output reg          sweep_busy,

    // memory BIST
    input  wire         bist_en,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [8:0]   bist_addr,
    input  wire [31:0]  bist_data,
    output wire [31:0]  trace_rx0_dout,
    output wire [31:0]  trace_rx1_dout,
    output wire [31:0]  trace_exp0_dout,
    output wire [31:0]  trace_exp1_dout,

    // path status
    output wire [47:0]  tim,
    output wire [47:0]  trace_accepted,

    // lane queue refused a byte
    output reg          queue_overflow
);

    localparam [4:0] QUEUE_DEPTH = 5'd18;
    localparam [7:0] CR = 8'h0D;
    localparam [7:0] LF = 8'h0A;

    integer i;
    genvar lane;
    genvar head;
    genvar memory;

    // slot phase: issue edges start a slot, finish edges complete it
    reg  slot_phase;
    wire issue_edge = !slot_phase;
    wire finish_edge = slot_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase <= 1'b0;
        end else begin
            slot_phase <= !slot_phase;
        end
    end

    // lane queues
    wire [3:0]  lane_ready;
    wire [47:0] lane_entry;
    reg  [3:0]  lane_pop;
    wire [3:0]  lane_refused;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_queue
            reg  [12*QUEUE_DEPTH-1:0] entries;
            reg  [4:0]                write_pointer;
            reg  [4:0]                read_pointer;
            reg  [4:0]                fill;

            wire request = mark_valid && mark_j1[lane];
            wire full = (fill == QUEUE_DEPTH);
            wire push = request && !full;
            wire pop = lane_pop[lane];
            wire [3:0] slot = mark_head[6*lane+2 +: 4];
            wire [7:0] data = mark_data[31-8*lane -: 8];

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    entries <= {12*QUEUE_DEPTH{1'b0}};
                    write_pointer <= 5'd0;
                    read_pointer <= 5'd0;
                    fill <= 5'd0;
                end else begin
                    if (push) begin
                        // decode the pointer, since Verilator misreads the negative shift that Yosys makes of an indexed write
                        for (integer entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                            if (write_pointer == entry[4:0]) begin
                                entries[12*entry +: 12] <= {slot, data};
                            end
                        end

                        write_pointer <= (write_pointer == QUEUE_DEPTH - 5'd1) ? 5'd0 : write_pointer + 5'd1;
                    end

                    if (pop) begin
                        read_pointer <= (read_pointer == QUEUE_DEPTH - 5'd1) ? 5'd0 : read_pointer + 5'd1;
                    end

                    if (push && !pop) begin
                        fill <= fill + 5'd1;
                    end else if (pop && !push) begin
                        fill <= fill - 5'd1;
                    end
                end
            end

            assign lane_ready[lane] = (fill != 5'd0);
            assign lane_refused[lane] = request && full;
            assign lane_entry[12*lane +: 12] = entries[12*read_pointer +: 12];
        end
    endgenerate

    // a byte refused by a full lane queue
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            queue_overflow <= 1'b0;
        end else begin
            queue_overflow <= |lane_refused;
        end
    end

    // round-robin pick among lanes
    reg  [1:0] next_lane;
    reg        choice_found;
    reg  [1:0] choice_lane;
    reg  [1:0] candidate;

    always @(*) begin
        choice_found = 1'b0;
        choice_lane = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = next_lane + i[1:0];
            if (lane_ready[candidate]) begin
                choice_found = 1'b1;
                choice_lane = candidate;
            end
        end
    end

    // The pick is registered at the issue edge and staged at the finish edge, which keeps the queues' read
    // multiplexers off the staging path. Nothing pops in between, so the picked entry is still the lane's head.
    reg        pick_found;
    reg  [1:0] pick_lane;
    reg  [11:0] pick_entry;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pick_found <= 1'b0;
            pick_lane <= 2'd0;
            pick_entry <= 12'd0;
        end else if (issue_edge) begin
            pick_found <= choice_found;
            pick_lane <= choice_lane;
            pick_entry <= lane_entry[12*choice_lane +: 12];
        end
    end
    wire [3:0]  pick_slot = pick_entry[11:8];
    wire [7:0]  pick_data = pick_entry[7:0];
    wire [5:0]  pick_head = {pick_slot, pick_lane};

    // trace index per path, moved when its byte is staged
    wire [287:0] index_all;
    wire [47:0]  cr_all;
    wire [5:0]   pick_index = index_all[6*pick_head +: 6];
    wire         pick_realign = cr_all[pick_head] && (pick_data == LF);
    wire [5:0]   pick_next_index = pick_realign ? 6'd0 : pick_index + 6'd1;

    // register-bus access takes the next slot
    wire received_hit = bus_req && (bus_addr[15:10] == 6'h08);
    wire expected_hit = bus_req && (bus_addr[15:10] == 6'h0C);
    reg  access_pending;
    wire access_issue = issue_edge && access_pending;
    wire access_expected = (bus_addr[15:10] == 6'h0C);

    // staged byte, loaded on finish edges
    reg        stage_valid;
    reg  [1:0] stage_lane;
    reg  [3:0] stage_slot;
    reg  [7:0] stage_data;
    reg  [5:0] stage_index;
    reg        stage_end;

    wire stage_load = finish_edge && !stage_valid && pick_found;
    wire op_issue = issue_edge && stage_valid && !access_pending && !sweep_busy;
    wire [8:0] stage_address = {stage_index[4:0], 3'b000} + {1'b0, stage_index[4:0], 2'b00} + {5'd0, stage_slot};

    always @(*) begin
        lane_pop = 4'd0;
        lane_pop[pick_lane] = stage_load;
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            next_lane <= 2'd0;
            stage_valid <= 1'b0;
            stage_lane <= 2'd0;
            stage_slot <= 4'd0;
            stage_data <= 8'd0;
            stage_index <= 6'd0;
            stage_end <= 1'b0;
        end else if (op_issue) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            next_lane <= pick_lane + 2'd1;
            stage_valid <= 1'b1;
            stage_lane <= pick_lane;
            stage_slot <= pick_slot;
            stage_data <= pick_data;
            stage_index <= pick_index;
            stage_end <= (pick_next_index == 6'd0);
        end
    end

    // operation in its slot (first cycle) and in the compare stage (two cycles later)
    reg        op_valid;
    reg  [1:0] op_lane;
    reg  [3:0] op_slot;
    reg  [7:0] op_data;
    reg  [5:0] op_index;
    reg        op_end;
    reg  [8:0] op_address;

    reg        compare_valid;
    reg  [1:0] compare_lane;
    reg  [3:0] compare_slot;
    reg  [7:0] compare_data;
    reg  [5:0] compare_index;
    reg        compare_end;

    // path state of the operation, looked up a stage early to keep the compare stage short
    reg        compare_cycle_same;
    reg        compare_cycle_expected;
    reg  [1:0] compare_repeats;

    wire [47:0] cycle_same_all;
    wire [47:0] cycle_expected_all;
    wire [95:0] repeats_all;
    wire [5:0]  op_head = {op_slot, op_lane};

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            op_valid <= 1'b0;
            op_lane <= 2'd0;
            op_slot <= 4'd0;
            op_data <= 8'd0;
            op_index <= 6'd0;
            op_end <= 1'b0;
            op_address <= 9'd0;
            compare_valid <= 1'b0;
            compare_lane <= 2'd0;
            compare_slot <= 4'd0;
            compare_data <= 8'd0;
            compare_index <= 6'd0;
            compare_end <= 1'b0;
            compare_cycle_same <= 1'b0;
            compare_cycle_expected <= 1'b0;
            compare_repeats <= 2'd0;
        end else if (issue_edge) begin
            op_valid <= op_issue;
            op_lane <= stage_lane;
            op_slot <= stage_slot;
            op_data <= stage_data;
            op_index <= stage_index;
            op_end <= stage_end;
            op_address <= stage_address;
            compare_valid <= op_valid;
            compare_lane <= op_lane;
            compare_slot <= op_slot;
            compare_data <= op_data;
            compare_index <= op_index;
            compare_end <= op_end;
            compare_cycle_same <= cycle_same_all[op_head];
            compare_cycle_expected <= cycle_expected_all[op_head];
            compare_repeats <= repeats_all[2*op_head +: 2];
        end
    end

    wire finish_write = finish_edge && op_valid;

    // clearing sweep, waiting for a write in flight and for an access already requested
    reg  [8:0] sweep_address;
    reg        sweep_expected;
    wire       sweep_write = sweep_busy && !access_issue && !finish_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b0;
            sweep_expected <= 1'b0;
            sweep_address <= 9'd0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_expected <= sweep_traces;
            sweep_address <= 9'd0;
        end else if (sweep_write) begin
            sweep_address <= sweep_address + 9'd1;
            if (sweep_address == 9'h1FF) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // memory ports and registered outputs, one pair of received and expected memories per index half
    wire        bist_men = bist_we || bist_re;
    wire [63:0] received_q_all;
    wire [63:0] expected_q_all;
    wire [63:0]  received_dout_all = {trace_rx1_dout, trace_rx0_dout};
    wire [63:0]  expected_dout_all = {trace_exp1_dout, trace_exp0_dout};
    wire [151:0] received_port;
    wire [87:0]  expected_port;

    generate
        for (memory = 0; memory < 2; memory = memory + 1) begin : g_memory
            reg        received_men;
            reg        received_wen;
            reg        received_ren;
            reg  [8:0] received_addr;
            reg  [7:0] received_byte_in;
            reg  [3:0] received_lanes;
            reg        expected_men;
            reg        expected_wen;
            reg        expected_ren;
            reg  [8:0] expected_addr;
            reg  [31:0] expected_din;
            reg  [31:0] received_q;
            reg  [31:0] expected_q;

            wire [31:0] received_dout = received_dout_all[32*memory +: 32];
            wire [31:0] expected_dout = expected_dout_all[32*memory +: 32];
            wire        access_here = access_issue && (bus_addr[9] == memory);
            wire        op_here = op_issue && (stage_index[5] == memory);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    received_men <= 1'b0;
                    received_wen <= 1'b0;
                    received_ren <= 1'b0;
                    received_addr <= 9'd0;
                    received_byte_in <= 8'd0;
                    received_lanes <= 4'd0;
                end else begin
                    received_men <= 1'b0;
                    received_wen <= 1'b0;
                    received_ren <= 1'b0;

                    if (finish_write) begin
                        received_men <= (op_index[5] == memory);
                        received_wen <= 1'b1;
                        received_addr <= op_address;
                        received_byte_in <= op_data;
                        received_lanes <= 4'b1000 >> op_lane;
                    end else if (access_here) begin
                        received_men <= !access_expected;
                        received_ren <= 1'b1;
                        received_addr <= bus_addr[8:0];
                    end else if (sweep_write) begin
                        received_men <= 1'b1;
                        received_wen <= 1'b1;
                        received_addr <= sweep_address;
                        received_byte_in <= 8'd0;
                        received_lanes <= 4'b1111;
                    end else if (op_here) begin
                        received_men <= 1'b1;
                        received_ren <= 1'b1;
                        received_addr <= stage_address;
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    expected_men <= 1'b0;
                    expected_wen <= 1'b0;
                    expected_ren <= 1'b0;
                    expected_addr <= 9'd0;
                    expected_din <= 32'd0;
                end else begin
                    expected_men <= 1'b0;
                    expected_wen <= 1'b0;
                    expected_ren <= 1'b0;

                    if (access_here) begin
                        expected_men <= access_expected;
                        expected_wen <= bus_we;
                        expected_ren <= !bus_we;
                        expected_addr <= bus_addr[8:0];
                        expected_din <= bus_wdata;
                    end else if (sweep_write) begin
                        expected_men <= sweep_expected;
                        expected_wen <= 1'b1;
                        expected_addr <= sweep_address;
                        expected_din <= 32'd0;
                    end else if (op_here) begin
                        expected_men <= 1'b1;
                        expected_ren <= 1'b1;
                        expected_addr <= stage_address;
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    received_q <= 32'd0;
                    expected_q <= 32'd0;
                end else begin
                    received_q <= received_dout;
                    expected_q <= expected_dout;
                end
            end

            assign received_port[76*memory +: 76] = {received_men, received_wen, received_ren, received_addr,
                                                     {4{received_byte_in}}, {8{received_lanes[3]}},
                                                     {8{received_lanes[2]}}, {8{received_lanes[1]}},
                                                     {8{received_lanes[0]}}};
            assign expected_port[44*memory +: 44] = {expected_men, expected_wen, expected_ren, expected_addr,
                                                     expected_din};
            assign received_q_all[32*memory +: 32] = received_q;
            assign expected_q_all[32*memory +: 32] = expected_q;
        end
    endgenerate

    // macros, port fields men, wen, ren, addr, din and (received only) bm
    hopt_sram_512x32 u_trace_rx0 (
        .clk(clk),
        .men(received_port[75]),
        .wen(received_port[74]),
        .ren(received_port[73]),
        .addr(received_port[72:64]),
        .din(received_port[63:32]),
        .bm(received_port[31:0]),
        .dout(trace_rx0_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

    hopt_sram_512x32 u_trace_rx1 (
        .clk(clk),
        .men(received_port[151]),
        .wen(received_port[150]),
        .ren(received_port[149]),
        .addr(received_port[148:140]),
        .din(received_port[139:108]),
        .bm(received_port[107:76]),
        .dout(trace_rx1_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

    hopt_sram_512x32 u_trace_exp0 (
        .clk(clk),
        .men(expected_port[43]),
        .wen(expected_port[42]),
        .ren(expected_port[41]),
        .addr(expected_port[40:32]),
        .din(expected_port[31:0]),
        .bm(32'hFFFF_FFFF),
        .dout(trace_exp0_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

    hopt_sram_512x32 u_trace_exp1 (
        .clk(clk),
        .men(expected_port[87]),
        .wen(expected_port[86]),
        .ren(expected_port[85]),
        .addr(expected_port[84:76]),
        .din(expected_port[75:44]),
        .bm(32'hFFFF_FFFF),
        .dout(trace_exp1_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

    // compare stage
    wire [5:0]  compare_head = {compare_slot, compare_lane};
    wire        compare_done = finish_edge && compare_valid;
    wire [31:0] received_word = received_q_all[32*compare_index[5] +: 32];
    wire [31:0] expected_word = expected_q_all[32*compare_index[5] +: 32];
    wire        same_received = (compare_data == received_word[31-8*compare_lane -: 8]);
    wire        same_expected = (compare_data == expected_word[31-8*compare_lane -: 8]);
    wire        cycle_first = (compare_index == 6'd0);
    wire        cycle_full = (compare_index == 6'd63);

    // a full cycle that repeats the one before counts towards acceptance, a short one starts again
    wire        same_new = (cycle_first || compare_cycle_same) && same_received;
    wire        expected_new = (cycle_first || compare_cycle_expected) && same_expected;
    wire [1:0]  repeats_more = (compare_repeats == 2'd3) ? 2'd3 : compare_repeats + 2'd1;
    wire [1:0]  repeats_new = !cycle_full ? 2'd0 : !same_new ? 2'd1 : repeats_more;
    wire        accepted_new = (repeats_new == 2'd3);

    // per-path state
    generate
        for (head = 0; head < 48; head = head + 1) begin : g_path
            localparam [5:0] HEAD = head;

            reg  [5:0] index;
            reg        after_cr;
            reg        cycle_same;
            reg        cycle_expected;
            reg  [1:0] repeats;
            reg        accepted_flag;
            reg        tim_flag;

            wire staged = stage_load && (pick_head == HEAD);
            wire hit = compare_done && (compare_head == HEAD);

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    index <= 6'd0;
                    after_cr <= 1'b0;
                end else if (staged) begin
                    index <= pick_next_index;
                    after_cr <= (pick_data == CR);
                end
            end

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    cycle_same <= 1'b0;
                    cycle_expected <= 1'b0;
                    repeats <= 2'd0;
                    accepted_flag <= 1'b0;
                    tim_flag <= 1'b0;
                end else begin
                    if (hit) begin
                        cycle_same <= same_new;
                        cycle_expected <= expected_new;
                    end

                    if (hit && compare_end) begin
                        repeats <= repeats_new;
                        accepted_flag <= accepted_new;
                    end

                    if (!slot_trace_en[head]) begin
                        tim_flag <= 1'b0;
                    end else if (hit && compare_end && accepted_new) begin
                        tim_flag <= !expected_new;
                    end
                end
            end

            assign index_all[6*head +: 6] = index;
            assign cr_all[head] = after_cr;
            assign cycle_same_all[head] = cycle_same;
            assign cycle_expected_all[head] = cycle_expected;
            assign repeats_all[2*head +: 2] = repeats;
            assign tim[head] = tim_flag;
            assign trace_accepted[head] = accepted_flag;
        end
    endgenerate

    // register-bus answer, three cycles after the access is issued
    reg       access_write;
    reg       access_memory;
    reg       access_side;
    reg [2:0] access_stage;

    wire [31:0] answer_expected = expected_q_all[32*access_memory +: 32];
    wire [31:0] answer_received = received_q_all[32*access_memory +: 32];
    wire [31:0] answer_word = access_side ? answer_expected : answer_received;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            access_write <= 1'b0;
            access_memory <= 1'b0;
            access_side <= 1'b0;
            access_stage <= 3'd0;
            bus_ack <= 1'b0;
            bus_rdata <= 32'd0;
            exp_trace_written <= 1'b0;
        end else begin
            if (received_hit || expected_hit) begin
                access_pending <= 1'b1;
            end else if (access_issue) begin
                access_pending <= 1'b0;
            end

            if (access_issue) begin
                access_write <= bus_we && access_expected;
                access_memory <= bus_addr[9];
                access_side <= access_expected;
            end

            access_stage <= {access_stage[1:0], access_issue};
            bus_ack <= access_stage[2];
            bus_rdata <= (!access_stage[2] || access_write) ? 32'd0 : answer_word;
            exp_trace_written <= access_stage[2] && access_write;
        end
    end

endmodule
