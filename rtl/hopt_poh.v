// Path overhead of the 48 paths: live and accepted overhead memories, B3 compare, C2 and G1 acceptance.
//
// Every POH byte waits in the queue of its lane and is then served in a two-cycle slot, in which it is
// written to its own byte lane of the live memory. C2 and G1 bytes first read the byte that they replace,
// so a persistence count per path accepts a value after 5 identical frames. The B3 byte is compared with the
// sum that the datapath hands over at J1 if the datapath marks the byte as due, and B3 bit errors and REI counts
// go to the counters.

module hopt_poh #(
    parameter B3_DELAY = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         dp_rst_n,

    // marked word, lane l of a per-lane field at its bits l
    input  wire         mark_valid,
    input  wire [31:0]  mark_data,
    input  wire [3:0]   mark_poh,
    input  wire [15:0]  mark_poh_row,
    input  wire [23:0]  mark_head,

    // finished B3 sums, B3_DELAY cycles after their J1 word, and the B3 bytes to compare, a cycle after theirs
    input  wire [3:0]   mark_b3_valid,
    input  wire [31:0]  mark_b3_sum,
    input  wire [47:0]  b3_due,

    // path settings and pointer states
    input  wire [383:0] slot_c2,
    input  wire [95:0]  ptr_state,

    // register bus, window 0x1000 to 0x11FF
    input  wire         bus_req,
    input  wire [15:0]  bus_addr,
    output reg          bus_ack,
    output reg  [31:0]  bus_rdata,

    // clearing sweep
    input  wire         sweep_start,
    output reg          sweep_busy,

    // memory BIST
    input  wire         bist_en,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [8:0]   bist_addr,
    input  wire [31:0]  bist_data,
    output wire [31:0]  poh_live_dout,
    output wire [31:0]  poh_accepted_dout,

    // path status
    output wire [47:0]  plm,
    output wire [47:0]  uneq,
    output wire [47:0]  rdi,

    // counter events: kind 0 is B3 bit errors, 1 is REI
    output reg          event_valid,
    output reg          event_kind,
    output reg  [5:0]   event_head,
    output reg  [3:0]   event_count,

    // lane queue refused a byte
    output reg          queue_overflow
);

    localparam [4:0] QUEUE_DEPTH = 5'd18;

    integer i;
    integer bit_index;
    integer stage;
    genvar lane;
    genvar head;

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
    wire [63:0] lane_entry;
    reg  [3:0]  lane_pop;
    wire [3:0]  lane_refused;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_queue
            reg  [16*QUEUE_DEPTH-1:0] entries;
            reg  [4:0]                write_pointer;
            reg  [4:0]                read_pointer;
            reg  [4:0]                fill;

            wire request = mark_valid && mark_poh[lane];
            wire full = (fill == QUEUE_DEPTH);
            wire push = request && !full;
            wire pop = lane_pop[lane];
            wire [3:0]  row = mark_poh_row[4*lane +: 4];
            wire [3:0]  slot = mark_head[6*lane+2 +: 4];
            wire [7:0]  data = mark_data[31-8*lane -: 8];

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    entries <= {16*QUEUE_DEPTH{1'b0}};
                    write_pointer <= 5'd0;
                    read_pointer <= 5'd0;
                    fill <= 5'd0;
                end else begin
                    if (push) begin
                        // decode the pointer, since Verilator misreads the negative shift that Yosys makes of an indexed write
                        for (integer entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                            if (write_pointer == entry[4:0]) begin
                                entries[16*entry +: 16] <= {row, slot, data};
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
            assign lane_entry[16*lane +: 16] = entries[16*read_pointer +: 16];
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
    reg  [15:0] pick_entry;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pick_found <= 1'b0;
            pick_lane <= 2'd0;
            pick_entry <= 16'd0;
        end else if (issue_edge) begin
            pick_found <= choice_found;
            pick_lane <= choice_lane;
            pick_entry <= lane_entry[16*choice_lane +: 16];
        end
    end
    wire [3:0]  pick_row = pick_entry[15:12];
    wire [3:0]  pick_slot = pick_entry[11:8];
    wire [7:0]  pick_address = {1'b0, pick_row, 3'b000} + {2'b00, pick_row, 2'b00} + {4'd0, pick_slot};

    // register-bus reads take the next slot
    wire window_hit = bus_req && (bus_addr[15:9] == 7'h08);
    reg  read_pending;
    wire read_issue = issue_edge && read_pending;

    // staged byte, loaded on finish edges
    reg        stage_valid;
    reg  [1:0] stage_lane;
    reg  [3:0] stage_row;
    reg  [3:0] stage_slot;
    reg  [7:0] stage_data;
    reg  [7:0] stage_address;

    wire stage_load = finish_edge && !stage_valid && pick_found;
    wire op_issue = issue_edge && stage_valid && !read_pending && !sweep_busy;
    wire stage_two_cycle = (stage_row == 4'd2) || (stage_row == 4'd3);

    always @(*) begin
        lane_pop = 4'd0;
        lane_pop[pick_lane] = stage_load;
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            next_lane <= 2'd0;
            stage_valid <= 1'b0;
            stage_lane <= 2'd0;
            stage_row <= 4'd0;
            stage_slot <= 4'd0;
            stage_data <= 8'd0;
            stage_address <= 8'd0;
        end else if (op_issue) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            next_lane <= pick_lane + 2'd1;
            stage_valid <= 1'b1;
            stage_lane <= pick_lane;
            stage_row <= pick_row;
            stage_slot <= pick_slot;
            stage_data <= pick_entry[7:0];
            stage_address <= pick_address;
        end
    end

    // operation in its slot (first cycle) and in the compare stage (two cycles later)
    reg        op_valid;
    reg  [1:0] op_lane;
    reg  [3:0] op_row;
    reg  [3:0] op_slot;
    reg  [7:0] op_data;
    reg  [7:0] op_address;

    reg        compare_valid;
    reg  [1:0] compare_lane;
    reg  [3:0] compare_row;
    reg  [3:0] compare_slot;
    reg  [7:0] compare_data;
    reg  [7:0] compare_address;

    // path state of the operation, looked up a stage early to keep the compare stage short
    reg  [7:0] compare_expected_b3;
    reg        compare_armed;
    reg  [2:0] compare_count;
    reg        compare_known;
    reg  [7:0] compare_expected_c2;

    wire [383:0] expected_b3_all;
    wire [47:0]  expected_armed_all;
    wire [143:0] c2_count_all;
    wire [143:0] g1_count_all;
    wire [47:0]  c2_known_all;
    wire [5:0]   op_head = {op_slot, op_lane};

    // no POH byte queued or in flight
    wire units_idle = !(|lane_ready) && !pick_found && !stage_valid && !op_valid && !compare_valid;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            op_valid <= 1'b0;
            op_lane <= 2'd0;
            op_row <= 4'd0;
            op_slot <= 4'd0;
            op_data <= 8'd0;
            op_address <= 8'd0;
            compare_valid <= 1'b0;
            compare_lane <= 2'd0;
            compare_row <= 4'd0;
            compare_slot <= 4'd0;
            compare_data <= 8'd0;
            compare_address <= 8'd0;
            compare_expected_b3 <= 8'd0;
            compare_armed <= 1'b0;
            compare_count <= 3'd0;
            compare_known <= 1'b0;
            compare_expected_c2 <= 8'd0;
        end else if (issue_edge) begin
            op_valid <= op_issue;
            op_lane <= stage_lane;
            op_row <= stage_row;
            op_slot <= stage_slot;
            op_data <= stage_data;
            op_address <= stage_address;
            compare_valid <= op_valid;
            compare_lane <= op_lane;
            compare_row <= op_row;
            compare_slot <= op_slot;
            compare_data <= op_data;
            compare_address <= op_address;
            compare_expected_b3 <= expected_b3_all[8*op_head +: 8];
            compare_armed <= expected_armed_all[op_head];
            compare_count <= (op_row == 4'd2) ? c2_count_all[3*op_head +: 3] : g1_count_all[3*op_head +: 3];
            compare_known <= c2_known_all[op_head];
            compare_expected_c2 <= slot_c2[8*op_head +: 8];
        end
    end

    wire op_two_cycle = (op_row == 4'd2) || (op_row == 4'd3);
    wire finish_live_write = finish_edge && op_valid && op_two_cycle;

    // macro outputs, registered with nothing in front
    reg [31:0] live_q;
    reg [31:0] accepted_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_q <= 32'd0;
            accepted_q <= 32'd0;
        end else begin
            live_q <= poh_live_dout;
            accepted_q <= poh_accepted_dout;
        end
    end

    // compare stage
    wire [5:0]  compare_head = {compare_slot, compare_lane};
    wire        compare_done = finish_edge && compare_valid;
    wire        compare_b3 = (compare_row == 4'd1);
    wire        compare_c2 = (compare_row == 4'd2);
    wire        compare_g1 = (compare_row == 4'd3);
    wire [7:0]  live_byte = live_q[31-8*compare_lane -: 8];
    wire [7:0]  accepted_byte = accepted_q[31-8*compare_lane -: 8];

    // B3 bit errors
    wire [7:0] b3_difference = compare_data ^ compare_expected_b3;
    reg  [3:0] b3_errors;

    always @(*) begin
        b3_errors = 4'd0;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            b3_errors = b3_errors + {3'd0, b3_difference[bit_index]};
        end
    end

    // persistence of C2 and of the G1 RDI bits
    wire       c2_same = (compare_data == live_byte);
    wire       rdi_same = (compare_data[3:1] == live_byte[3:1]);
    wire       same = compare_c2 ? c2_same : rdi_same;
    wire       run_on = same && (compare_count != 3'd0);
    wire [2:0] count_new = !run_on ? 3'd1 : (compare_count == 3'd5) ? 3'd5 : compare_count + 3'd1;
    wire       accept = same && (compare_count == 3'd4);

    // accepted C2 against the expected C2 of the path
    // Equipped non-specific (0x01) on either side matches any payload type, as older equipment sends it
    // and software provisions it for paths whose payload it does not check.
    wire [7:0] accepted_c2 = accept ? compare_data : accepted_byte;
    wire       c2_known = accept || compare_known;
    wire       c2_non_specific = (accepted_c2 == 8'h01) || (compare_expected_c2 == 8'h01);
    wire       plm_new = c2_known && (accepted_c2 != 8'd0) && (accepted_c2 != compare_expected_c2) && !c2_non_specific;
    wire       uneq_new = c2_known && (accepted_c2 == 8'd0);

    // REI counts 1 to 8, anything higher counts as none
    wire [3:0] rei = compare_data[7:4];
    wire       rei_counted = (rei != 4'd0) && (rei <= 4'd8);

    wire accept_write = compare_done && (compare_c2 || compare_g1) && accept;
    wire b3_event = compare_b3 && compare_armed && (b3_errors != 4'd0);
    wire rei_event = compare_g1 && rei_counted;

    // counter events
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            event_valid <= 1'b0;
            event_kind <= 1'b0;
            event_head <= 6'd0;
            event_count <= 4'd0;
        end else begin
            event_valid <= compare_done && (b3_event || rei_event);
            event_kind <= compare_g1;
            event_head <= compare_head;
            event_count <= compare_g1 ? rei : b3_errors;
        end
    end

    // per-path state
    wire [23:0] b3_head;

    generate
        if (B3_DELAY == 0) begin : g_b3_now
            assign b3_head = mark_head;
        end else begin : g_b3_delayed
            reg [24*B3_DELAY-1:0] head_line;

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    head_line <= {24*B3_DELAY{1'b0}};
                end else begin
                    head_line[23:0] <= mark_head;
                    for (stage = 1; stage < B3_DELAY; stage = stage + 1) begin
                        head_line[24*stage +: 24] <= head_line[24*(stage-1) +: 24];
                    end
                end
            end

            assign b3_head = head_line[24*(B3_DELAY-1) +: 24];
        end
    endgenerate

    generate
        for (head = 0; head < 48; head = head + 1) begin : g_path
            localparam [5:0] HEAD = head;

            reg  [7:0] expected_b3;
            reg        expected_armed;
            reg  [2:0] c2_count;
            reg  [2:0] g1_count;
            reg        c2_known_flag;
            reg        plm_flag;
            reg        uneq_flag;
            reg        rdi_flag;

            wire b3_load = mark_b3_valid[head % 4] && (b3_head[6*(head % 4) +: 6] == HEAD);
            wire hit = compare_done && (compare_head == HEAD);
            wire normal = (ptr_state[2*head +: 2] == 2'd0);

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    expected_b3 <= 8'd0;
                    expected_armed <= 1'b0;
                    c2_count <= 3'd0;
                    g1_count <= 3'd0;
                    c2_known_flag <= 1'b0;
                    plm_flag <= 1'b0;
                    uneq_flag <= 1'b0;
                    rdi_flag <= 1'b0;
                end else begin
                    // A B3 byte that is still queued when a pointer change brings the next J1 keeps its sum. The
                    // sum that this J1 finishes is never compared, since the change restarted it.
                    if (b3_load && !expected_armed) begin
                        expected_b3 <= mark_b3_sum[8*(head % 4) +: 8];
                    end

                    if (b3_due[head]) begin
                        expected_armed <= 1'b1;
                    end else if (hit && compare_b3) begin
                        expected_armed <= 1'b0;
                    end

                    // A frame without POH breaks the run of identical frames. The interpreter moves a head out of
                    // NORM at its H2 byte, while bytes that arrived in NORM can still wait, so the counts restart
                    // only once the unit is idle. A head stays out of NORM for a frame or more, and the queues
                    // drain within about 150 cycles, so the restart always comes before the path's next byte.
                    if (!normal && units_idle) begin
                        c2_count <= 3'd0;
                        g1_count <= 3'd0;
                    end else if (hit && compare_c2) begin
                        c2_count <= count_new;
                    end else if (hit && compare_g1) begin
                        g1_count <= count_new;
                    end

                    if (hit && compare_c2) begin
                        c2_known_flag <= c2_known;
                        plm_flag <= plm_new;
                        uneq_flag <= uneq_new;
                    end

                    if (hit && compare_g1 && accept) begin
                        rdi_flag <= compare_data[3];
                    end
                end
            end

            assign expected_b3_all[8*head +: 8] = expected_b3;
            assign expected_armed_all[head] = expected_armed;
            assign c2_count_all[3*head +: 3] = c2_count;
            assign g1_count_all[3*head +: 3] = g1_count;
            assign c2_known_all[head] = c2_known_flag;
            assign plm[head] = plm_flag;
            assign uneq[head] = uneq_flag;
            assign rdi[head] = rdi_flag;
        end
    endgenerate

    // clearing sweep, waiting for writes in flight and for a read already requested
    reg  [7:0] sweep_address;
    wire       sweep_write = sweep_busy && !read_issue && !finish_live_write && !accept_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b0;
            sweep_address <= 8'd0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep_write) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'hFF) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // live memory port
    reg        live_men;
    reg        live_wen;
    reg        live_ren;
    reg  [7:0] live_addr;
    reg  [7:0] live_byte_in;
    reg  [3:0] live_lanes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_men <= 1'b0;
            live_wen <= 1'b0;
            live_ren <= 1'b0;
            live_addr <= 8'd0;
            live_byte_in <= 8'd0;
            live_lanes <= 4'd0;
        end else begin
            live_men <= 1'b0;
            live_wen <= 1'b0;
            live_ren <= 1'b0;

            if (finish_live_write) begin
                live_men <= 1'b1;
                live_wen <= 1'b1;
                live_addr <= op_address;
                live_byte_in <= op_data;
                live_lanes <= 4'b1000 >> op_lane;
            end else if (read_issue) begin
                live_men <= !bus_addr[8];
                live_ren <= 1'b1;
                live_addr <= bus_addr[7:0];
            end else if (sweep_write) begin
                live_men <= 1'b1;
                live_wen <= 1'b1;
                live_addr <= sweep_address;
                live_byte_in <= 8'd0;
                live_lanes <= 4'b1111;
            end else if (op_issue) begin
                live_men <= 1'b1;
                live_wen <= !stage_two_cycle;
                live_ren <= stage_two_cycle;
                live_addr <= stage_address;
                live_byte_in <= stage_data;
                live_lanes <= 4'b1000 >> stage_lane;
            end
        end
    end

    // accepted memory port
    reg        accepted_men;
    reg        accepted_wen;
    reg        accepted_ren;
    reg  [7:0] accepted_addr;
    reg  [7:0] accepted_byte_in;
    reg  [3:0] accepted_lanes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_men <= 1'b0;
            accepted_wen <= 1'b0;
            accepted_ren <= 1'b0;
            accepted_addr <= 8'd0;
            accepted_byte_in <= 8'd0;
            accepted_lanes <= 4'd0;
        end else begin
            accepted_men <= 1'b0;
            accepted_wen <= 1'b0;
            accepted_ren <= 1'b0;

            if (accept_write) begin
                accepted_men <= 1'b1;
                accepted_wen <= 1'b1;
                accepted_addr <= compare_address;
                accepted_byte_in <= compare_c2 ? compare_data : {4'd0, compare_data[3:1], 1'b0};
                accepted_lanes <= 4'b1000 >> compare_lane;
            end else if (read_issue) begin
                accepted_men <= bus_addr[8];
                accepted_ren <= 1'b1;
                accepted_addr <= bus_addr[7:0];
            end else if (sweep_write) begin
                accepted_men <= 1'b1;
                accepted_wen <= 1'b1;
                accepted_addr <= sweep_address;
                accepted_byte_in <= 8'd0;
                accepted_lanes <= 4'b1111;
            end else if (op_issue) begin
                accepted_men <= (stage_row == 4'd2);
                accepted_ren <= 1'b1;
                accepted_addr <= stage_address;
            end
        end
    end

    // register-bus answer, three cycles after the read is issued
    reg       read_memory;
    reg [2:0] read_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_memory <= 1'b0;
            read_stage <= 3'd0;
            bus_ack <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            if (window_hit) begin
                read_pending <= 1'b1;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end

            if (read_issue) begin
                read_memory <= bus_addr[8];
            end

            read_stage <= {read_stage[1:0], read_issue};
            bus_ack <= read_stage[2];
            bus_rdata <= !read_stage[2] ? 32'd0 : read_memory ? accepted_q : live_q;
        end
    end

    // macros
    wire bist_men = (bist_we || bist_re) && !bist_addr[8];

    hopt_sram_256x32 u_poh_live (
        .clk(clk),
        .men(live_men),
        .wen(live_wen),
        .ren(live_ren),
        .addr(live_addr),
        .din({4{live_byte_in}}),
        .bm({{8{live_lanes[3]}}, {8{live_lanes[2]}}, {8{live_lanes[1]}}, {8{live_lanes[0]}}}),
        .dout(poh_live_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr[7:0]),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

    hopt_sram_256x32 u_poh_accepted (
        .clk(clk),
        .men(accepted_men),
        .wen(accepted_wen),
        .ren(accepted_ren),
        .addr(accepted_addr),
        .din({4{accepted_byte_in}}),
        .bm({{8{accepted_lanes[3]}}, {8{accepted_lanes[2]}}, {8{accepted_lanes[1]}}, {8{accepted_lanes[0]}}}),
        .dout(poh_accepted_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr[7:0]),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

endmodule
