// Slot map and group member masks, written over the register bus
//
// Each SLOT word and each half of a group mask is a bank of flops behind its own clock gate, which opens only
// for a write to that word. A write to SLOT[t] restarts the B3 sums of the path that t leaves and of the path
// that it joins, so the map also sends a restart pulse for both heads.

module hopt_slot_map #(
    parameter NUM_GROUPS = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     bus_req,
    input  wire                     bus_we,
    input  wire [15:0]              bus_addr,
    input  wire [31:0]              bus_wdata,
    output reg                      slot_map_ack,
    output reg  [31:0]              slot_map_rdata,
    output wire [95:0]              slot_type,
    output wire [47:0]              slot_vcat,
    output wire [47:0]              slot_trace_en,
    output wire [383:0]             slot_c2,
    output wire [47:0]              slot_is_head,
    output wire [48*NUM_GROUPS-1:0] group_mask,
    output reg  [47:0]              map_restart,
    output wire                     map_settling
);

    // address decode
    wire slot_page = bus_addr[15:6] == 10'h004 && bus_addr[5:4] != 2'b11;
    wire group_page = bus_addr[15:7] == 9'h003 && bus_addr[6:0] < 7'd48;
    wire [5:0] slot_index = bus_addr[5:0];
    wire [5:0] group_index = bus_addr[6:1];
    wire write = bus_req && bus_we;

    // head timeslot of timeslot t for each path type
    function automatic [5:0] head_of(input [5:0] t, input [1:0] path_type);
        begin
            case (path_type)
                2'd0: head_of = t;
                2'd1: head_of = {2'd0, t[3:0]};
                2'd2: head_of = {2'd0, t[3:2], 2'd0};
                default: head_of = 6'd0;
            endcase
        end
    endfunction

    // SLOT words
    genvar index;

    generate
        for (index = 0; index < 48; index = index + 1) begin : g_slot
            wire slot_clk;
            reg [11:0] settings;

            hopt_clock_gate u_clock_gate (
                .clk(clk),
                .enable(write && slot_page && slot_index == index),
                .scan_en(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    settings <= 12'd0;
                end else begin
                    settings <= {bus_wdata[15:8], bus_wdata[3:0]};
                end
            end

            assign slot_type[2*index +: 2] = settings[1:0];
            assign slot_vcat[index] = settings[2];
            assign slot_trace_en[index] = settings[3];
            assign slot_c2[8*index +: 8] = settings[11:4];
            assign slot_is_head[index] = head_of(index[5:0], settings[1:0]) == index[5:0];
        end
    endgenerate

    // group member masks, low word for head timeslots 0 to 31, high word for 32 to 47
    generate
        for (index = 0; index < NUM_GROUPS; index = index + 1) begin : g_group
            wire low_clk;
            wire high_clk;
            reg [31:0] low;
            reg [15:0] high;

            hopt_clock_gate u_clock_gate_low (
                .clk(clk),
                .enable(write && group_page && group_index == index && !bus_addr[0]),
                .scan_en(scan_en),
                .gated_clk(low_clk)
            );

            hopt_clock_gate u_clock_gate_high (
                .clk(clk),
                .enable(write && group_page && group_index == index && bus_addr[0]),
                .scan_en(scan_en),
                .gated_clk(high_clk)
            );

            always @(posedge low_clk or negedge rst_n) begin
                if (!rst_n) begin
                    low <= 32'd0;
                end else begin
                    low <= bus_wdata;
                end
            end

            always @(posedge high_clk or negedge rst_n) begin
                if (!rst_n) begin
                    high <= 16'd0;
                end else begin
                    high <= bus_wdata[15:0];
                end
            end

            assign group_mask[48*index +: 48] = {high, low};
        end
    endgenerate

    // B3 restart of the old and the new head of a written timeslot. The write is kept for three cycles and the
    // restart leaves in the fourth, the cycle in which the first word marked with the new map reaches the path
    // context, so that the sums of the words still in flight are restarted after them.
    reg [2:0]  write_line_valid;
    reg [17:0] write_line_slot;
    reg [5:0]  write_line_old;
    reg [5:0]  write_line_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_line_valid <= 3'd0;
            write_line_slot <= 18'd0;
            write_line_old <= 6'd0;
            write_line_new <= 6'd0;
        end else begin
            write_line_valid <= {write_line_valid[1:0], write && slot_page};
            write_line_slot <= {write_line_slot[11:0], slot_index};
            write_line_old <= {write_line_old[3:0], slot_type[2*slot_index +: 2]};
            write_line_new <= {write_line_new[3:0], bus_wdata[1:0]};
        end
    end

    // The settings have changed but the first word marked with them has not yet reached the marked-word stage.
    reg [1:0] settle_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_line <= 2'd0;
        end else begin
            settle_line <= {settle_line[0], write && (slot_page || group_page)};
        end
    end

    assign map_settling = |settle_line;

    reg [47:0] restart_next;

    always @(*) begin
        restart_next = 48'd0;
        if (write_line_valid[2]) begin
            restart_next[head_of(write_line_slot[17:12], write_line_old[5:4])] = 1'b1;
            restart_next[head_of(write_line_slot[17:12], write_line_new[5:4])] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_restart <= 48'd0;
        end else begin
            map_restart <= restart_next;
        end
    end

    // register read
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        if (slot_page) begin
            read_data = {16'd0, slot_c2[8*slot_index +: 8], 4'd0, slot_trace_en[slot_index], slot_vcat[slot_index],
                         slot_type[2*slot_index +: 2]};
        end else if (group_page && {26'd0, group_index} < NUM_GROUPS) begin
            if (bus_addr[0]) begin
                read_data = {16'd0, group_mask[48*group_index+32 +: 16]};
            end else begin
                read_data = group_mask[48*group_index +: 32];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_map_ack <= 1'b0;
            slot_map_rdata <= 32'd0;
        end else begin
            slot_map_ack <= bus_req && (slot_page || group_page);
            slot_map_rdata <= bus_req && !bus_we ? read_data : 32'd0;
        end
    end

endmodule
