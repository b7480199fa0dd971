// Virtual-concatenation delay tracking: member multiframe table and one tracker per group.
//
// H4 bytes of member paths wait in lane queues and are served in two-cycle slots. MFI1 values 0, 1 and 14
// write their nibble of MFI2 or SQ into a scratch word of the path (word 64 + head), and MFI1 15 reads the
// scratch word and, two cycles later, writes the path's entry (SQ, MFI and phase) to word head. Free port
// cycles scan entries 0 to 47 in turn. Each tracker takes the phases of its members from the scan, relative
// to its first member, and gives the largest minus the smallest at the end of every scan.

module hopt_delay_track #(
    parameter NUM_GROUPS = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     dp_rst_n,

    // marked word, lane l of a per-lane field at its bits l
    input  wire                     mark_valid,
    input  wire [31:0]              mark_data,
    input  wire [3:0]               mark_poh,
    input  wire [15:0]              mark_poh_row,
    input  wire [23:0]              mark_head,

    // frame count of the marked word
    input  wire [11:0]              frame_count,

    // membership
    input  wire [47:0]              slot_vcat,
    input  wire [48*NUM_GROUPS-1:0] group_mask,
    input  wire                     map_settling,

    // register bus, window 0x1200 to 0x12FF
    input  wire                     bus_req,
    input  wire [15:0]              bus_addr,
    output reg                      bus_ack,
    output reg  [31:0]              bus_rdata,

    // clearing sweep
    input  wire                     sweep_start,
    output reg                      sweep_busy,

    // memory BIST
    input  wire                     bist_en,
    input  wire                     bist_we,
    input  wire                     bist_re,
    input  wire [8:0]               bist_addr,
    input  wire [31:0]              bist_data,
    output wire [31:0]              mframe_dout,

    // differential delay per group
    output wire [12*NUM_GROUPS-1:0] delay,
    output wire [NUM_GROUPS-1:0]    delay_valid,

    // lane queue refused a byte
    output reg                      queue_overflow
);

    localparam [4:0] QUEUE_DEPTH = 5'd18;
    localparam [5:0] SCAN_PAUSE = 6'd48;

    integer i;
    genvar lane;
    genvar head;
    genvar group;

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

    // member paths: the SLOT member bit or any group mask
    // Membership holds while a map write settles, so that it changes with the first H4 byte marked with the new map.
    reg [47:0] member;

    generate
        for (head = 0; head < 48; head = head + 1) begin : g_member
            integer g;
            reg any_group;

            always @(*) begin
                any_group = 1'b0;
                for (g = 0; g < NUM_GROUPS; g = g + 1) begin
                    any_group = any_group || group_mask[48*g + head];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    member[head] <= 1'b0;
                end else if (!map_settling) begin
                    member[head] <= slot_vcat[head] || any_group;
                end
            end
        end
    endgenerate

    // lane queues, H4 bytes with MFI1 0, 1, 14 and 15 only
    wire [3:0]  lane_ready;
    wire [43:0] lane_entry;
    reg  [3:0]  lane_pop;
    wire [3:0]  lane_refused;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_queue
            reg  [11*QUEUE_DEPTH-1:0] entries;
            reg  [4:0]                write_pointer;
            reg  [4:0]                read_pointer;
            reg  [4:0]                fill;

            localparam [1:0] LANE = lane;

            wire [3:0] slot = mark_head[6*lane+2 +: 4];
            wire [7:0] data = mark_data[31-8*lane -: 8];
            wire       h4 = mark_valid && mark_poh[lane] && (mark_poh_row[4*lane +: 4] == 4'd5);
            wire       used = (data[3:1] == 3'b000) || (data[3:1] == 3'b111);
            wire       request = h4 && used && member[{slot, LANE}];
            wire       full = (fill == QUEUE_DEPTH);
            wire       push = request && !full;
            wire       pop = lane_pop[lane];

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    entries <= {11*QUEUE_DEPTH{1'b0}};
                    write_pointer <= 5'd0;
                    read_pointer <= 5'd0;
                    fill <= 5'd0;
                end else begin
                    if (push) begin
                        // MFI1 is 0, 1, 14 or 15 here, so bits 2 and 1 repeat bit 3 and are not kept. The pointer
                        // is decoded, since Verilator misreads the negative shift that Yosys makes of an indexed write.
                        for (integer entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                            if (write_pointer == entry[4:0]) begin
                                entries[11*entry +: 11] <= {frame_count[0], slot, data[7:3], data[0]};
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
            assign lane_entry[11*lane +: 11] = entries[11*read_pointer +: 11];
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
    reg  [10:0] pick_entry;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pick_found <= 1'b0;
            pick_lane <= 2'd0;
            pick_entry <= 11'd0;
        end else if (issue_edge) begin
            pick_found <= choice_found;
            pick_lane <= choice_lane;
            pick_entry <= lane_entry[11*choice_lane +: 11];
        end
    end
    wire [5:0]  pick_head = {pick_entry[9:6], pick_lane};

    // register-bus reads take the next slot
    wire window_hit = bus_req && (bus_addr[15:8] == 8'h12);
    reg  read_pending;
    wire read_issue = issue_edge && read_pending;

    // staged byte, loaded on finish edges
    reg        stage_valid;
    reg  [5:0] stage_head;
    reg  [7:0] stage_data;
    reg        stage_tag;

    wire pick_load = finish_edge && !stage_valid && pick_found;
    wire op_issue = issue_edge && stage_valid && !read_pending && !sweep_busy;
    wire stage_entry = (stage_data[3:0] == 4'd15);

    always @(*) begin
        lane_pop = 4'd0;
        lane_pop[pick_lane] = pick_load;
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            next_lane <= 2'd0;
            stage_valid <= 1'b0;
            stage_head <= 6'd0;
            stage_data <= 8'd0;
            stage_tag <= 1'b0;
        end else if (op_issue) begin
            stage_valid <= 1'b0;
        end else if (pick_load) begin
            next_lane <= pick_lane + 2'd1;
            stage_valid <= 1'b1;
            stage_head <= pick_head;
            stage_data <= {pick_entry[5:1], pick_entry[1], pick_entry[1], pick_entry[0]};
            stage_tag <= pick_entry[10];
        end
    end

    // scratch nibble of MFI1 0, 1 and 14
    reg [7:0] stage_nibbles;

    always @(*) begin
        case (stage_data[3:0])
            4'd0: stage_nibbles = 8'b0000_0010;
            4'd1: stage_nibbles = 8'b0000_0001;
            default: stage_nibbles = 8'b0000_0100;
        endcase
    end

    // operation in its slot (first cycle) and in the compare stage (two cycles later)
    reg        op_valid;
    reg  [5:0] op_head;
    reg  [3:0] op_sq;
    reg        op_tag;

    reg        compare_valid;
    reg  [5:0] compare_head;
    reg  [3:0] compare_sq;
    reg        compare_tag;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            op_valid <= 1'b0;
            op_head <= 6'd0;
            op_sq <= 4'd0;
            op_tag <= 1'b0;
            compare_valid <= 1'b0;
            compare_head <= 6'd0;
            compare_sq <= 4'd0;
            compare_tag <= 1'b0;
        end else if (issue_edge) begin
            op_valid <= op_issue && stage_entry;
            op_head <= stage_head;
            op_sq <= stage_data[7:4];
            op_tag <= stage_tag;
            compare_valid <= op_valid;
            compare_head <= op_head;
            compare_sq <= op_sq;
            compare_tag <= op_tag;
        end
    end

    // macro output, registered with nothing in front
    reg [31:0] mframe_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mframe_q <= 32'd0;
        end else begin
            mframe_q <= mframe_dout;
        end
    end

    // entry of MFI1 15 from the scratch word, phase from the frame count of the H4 byte
    wire        entry_write = finish_edge && compare_valid;
    wire [7:0]  entry_sq = {mframe_q[11:8], compare_sq};
    wire [11:0] entry_mfi = {mframe_q[7:0], 4'hF};
    wire        frame_moved = (frame_count[0] != compare_tag);
    wire [11:0] entry_phase = frame_count - entry_mfi - {11'd0, frame_moved};

    // entries written since the datapath reset
    reg [47:0] written;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            written <= 48'd0;
        end else if (entry_write) begin
            written[compare_head] <= 1'b1;
        end
    end

    // clearing sweep, waiting for writes in flight and for a read already requested
    reg  [7:0] sweep_address;
    wire       sweep_write = sweep_busy && !read_issue && !entry_write;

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

    // scan of entries 0 to 47, one pause step between scans, from the end of the sweep that follows every
    // datapath reset, so that no word is read before it has been written
    reg        running;
    reg  [5:0] scan_index;
    reg  [2:0] scan_pipe_valid;
    reg  [17:0] scan_pipe_index;
    wire       port_free = running && !sweep_busy && (issue_edge ? !read_pending && !op_issue : !entry_write);
    wire       scan_read = port_free && (scan_index != SCAN_PAUSE);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            running <= 1'b0;
            scan_index <= 6'd0;
            scan_pipe_valid <= 3'd0;
            scan_pipe_index <= 18'd0;
        end else begin
            if (sweep_write && sweep_address == 8'hFF) begin
                running <= 1'b1;
            end

            if (port_free) begin
                scan_index <= (scan_index == SCAN_PAUSE) ? 6'd0 : scan_index + 6'd1;
            end

            scan_pipe_valid <= {scan_pipe_valid[1:0], scan_read};
            scan_pipe_index <= {scan_pipe_index[11:0], scan_index};
        end
    end

    // scanned entry for all trackers
    reg        scan_valid;
    reg        scan_last;
    reg        scan_written;
    reg [11:0] scan_phase;
    reg        scan_finish;

    wire [5:0] scanned_head = scan_pipe_index[17:12];

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            scan_valid <= 1'b0;
            scan_last <= 1'b0;
            scan_written <= 1'b0;
            scan_phase <= 12'd0;
            scan_finish <= 1'b0;
        end else begin
            scan_valid <= scan_pipe_valid[2];
            scan_last <= (scanned_head == 6'd47);
            scan_written <= written[scanned_head];
            scan_phase <= mframe_q[11:0];
            scan_finish <= scan_valid && scan_last;
        end
    end

    // trackers
    generate
        for (group = 0; group < NUM_GROUPS; group = group + 1) begin : g_tracker
            wire [47:0]       mask = group_mask[48*group +: 48];
            reg               scan_member;
            reg               seen;
            reg               complete;
            reg        [11:0] reference;
            reg signed [11:0] lowest;
            reg signed [11:0] highest;
            reg        [11:0] result;
            reg               result_valid;

            wire signed [11:0] relative = scan_phase - reference;

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    scan_member <= 1'b0;
                end else begin
                    scan_member <= mask[scanned_head];
                end
            end

            always @(posedge clk or negedge dp_rst_n) begin
                if (!dp_rst_n) begin
                    seen <= 1'b0;
                    complete <= 1'b1;
                    reference <= 12'd0;
                    lowest <= 12'sd0;
                    highest <= 12'sd0;
                    result <= 12'd0;
                    result_valid <= 1'b0;
                end else if (scan_finish) begin
                    result <= seen ? highest - lowest : 12'd0;
                    result_valid <= seen && complete;
                    seen <= 1'b0;
                    complete <= 1'b1;
                end else if (scan_valid && scan_member) begin
                    complete <= complete && scan_written;
                    if (!seen) begin
                        seen <= 1'b1;
                        reference <= scan_phase;
                        lowest <= 12'sd0;
                        highest <= 12'sd0;
                    end else begin
                        if (relative < lowest) begin
                            lowest <= relative;
                        end
                        if (relative > highest) begin
                            highest <= relative;
                        end
                    end
                end
            end

            assign delay[12*group +: 12] = result;
            assign delay_valid[group] = result_valid;
        end
    endgenerate

    // memory port
    reg        mframe_men;
    reg        mframe_wen;
    reg        mframe_ren;
    reg  [7:0] mframe_addr;
    reg  [31:0] mframe_din;
    reg  [7:0] mframe_nibbles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mframe_men <= 1'b0;
            mframe_wen <= 1'b0;
            mframe_ren <= 1'b0;
            mframe_addr <= 8'd0;
            mframe_din <= 32'd0;
            mframe_nibbles <= 8'd0;
        end else begin
            mframe_men <= 1'b0;
            mframe_wen <= 1'b0;
            mframe_ren <= 1'b0;

            if (entry_write) begin
                mframe_men <= 1'b1;
                mframe_wen <= 1'b1;
                mframe_addr <= {2'b00, compare_head};
                mframe_din <= {entry_sq, entry_mfi, entry_phase};
                mframe_nibbles <= 8'hFF;
            end else if (read_issue) begin
                mframe_men <= 1'b1;
                mframe_ren <= 1'b1;
                mframe_addr <= bus_addr[7:0];
            end else if (sweep_write) begin
                mframe_men <= 1'b1;
                mframe_wen <= 1'b1;
                mframe_addr <= sweep_address;
                mframe_din <= 32'd0;
                mframe_nibbles <= 8'hFF;
            end else if (op_issue) begin
                mframe_men <= 1'b1;
                mframe_wen <= !stage_entry;
                mframe_ren <= stage_entry;
                mframe_addr <= {2'b01, stage_head};
                mframe_din <= {8{stage_data[7:4]}};
                mframe_nibbles <= stage_nibbles;
            end else if (scan_read) begin
                mframe_men <= 1'b1;
                mframe_ren <= 1'b1;
                mframe_addr <= {2'b00, scan_index};
            end
        end
    end

    // register-bus answer, three cycles after the read is issued
    reg [2:0] read_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_stage <= 3'd0;
            bus_ack <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            if (window_hit) begin
                read_pending <= 1'b1;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end

            read_stage <= {read_stage[1:0], read_issue};
            bus_ack <= read_stage[2];
            bus_rdata <= read_stage[2] ? mframe_q : 32'd0;
        end
    end

    // macro
    wire bist_men = (bist_we || bist_re) && !bist_addr[8];

    hopt_sram_256x32 u_mframe (
        .clk(clk),
        .men(mframe_men),
        .wen(mframe_wen),
        .ren(mframe_ren),
        .addr(mframe_addr),
        .din(mframe_din),
        .bm({{4{mframe_nibbles[7]}}, {4{mframe_nibbles[6]}}, {4{mframe_nibbles[5]}}, {4{mframe_nibbles[4]}},
             {4{mframe_nibbles[3]}}, {4{mframe_nibbles[2]}}, {4{mframe_nibbles[1]}}, {4{mframe_nibbles[0]}}}),
        .dout(mframe_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr[7:0]),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

endmodule
