// B3 accumulation per path in the two path-context memories
//
// Each byte is summed into the path that its own timeslot's type names. STS-1 bytes keep their running B3 in
// u_ctx_sts1 at their word slot and lane, STS-3c bytes go to u_ctx_multi at the head's slot and lane, and STS-12c
// and STS-48c bytes are merged into lane 0 of u_ctx_multi at the head's slot. A path's sum is the XOR of its byte
// in both memories, and its J1 restarts both, so a path whose timeslots are of several types while the map is
// rewritten is still summed whole. Whether a finished sum is compared is decided per path at the marked word, from
// its J1 and B3 bytes, the restarts and the concatenation states of its members.

module hopt_path_ctx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dp_rst_n,
    input  wire        mark_valid,
    input  wire [31:0] mark_data,
    input  wire [3:0]  mark_spe,
    input  wire [3:0]  mark_j1,
    input  wire [3:0]  mark_poh,
    input  wire [15:0] mark_poh_row,
    input  wire [23:0] mark_head,
    input  wire [7:0]  mark_type,
    input  wire [95:0] slot_type,
    input  wire [47:0] conc_lost,
    input  wire [47:0] ptr_restart,
    input  wire [47:0] map_restart,
    input  wire        map_settling,
    output reg  [3:0]  mark_b3_valid,
    output reg  [31:0] mark_b3_sum,
    output reg  [47:0] b3_due,
    input  wire        sweep_start,
    output reg         sweep_busy,
    input  wire        bist_en,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_data,
    output wire [31:0] ctx_sts1_dout,
    output wire [31:0] ctx_multi_dout
);

    // lanes of the word by their own type; J1 bytes of heads 0 to 15 also restart the head's u_ctx_multi byte
    reg [3:0]  sts1_lanes;
    reg [3:0]  sts3_lanes;
    reg [3:0]  sts12_lanes;
    reg [3:0]  sts48_lanes;
    reg [3:0]  j1_lanes;
    reg [3:0]  j1_multi;
    reg [3:0]  sts1_slot;
    reg [3:0]  multi_slot;
    reg [7:0]  sts12_byte;
    reg [7:0]  sts48_byte;

    always @(*) begin
        sts1_slot = 4'd0;
        multi_slot = 4'd0;
        sts12_byte = 8'd0;
        sts48_byte = 8'd0;
        for (integer lane = 0; lane < 4; lane = lane + 1) begin
            sts1_lanes[lane] = mark_valid && mark_spe[lane] && mark_type[2*lane +: 2] == 2'd0;
            sts3_lanes[lane] = mark_valid && mark_spe[lane] && mark_type[2*lane +: 2] == 2'd1;
            sts12_lanes[lane] = mark_valid && mark_spe[lane] && mark_type[2*lane +: 2] == 2'd2;
            sts48_lanes[lane] = mark_valid && mark_spe[lane] && mark_type[2*lane +: 2] == 2'd3;
            j1_lanes[lane] = mark_valid && mark_j1[lane];
            j1_multi[lane] = j1_lanes[lane] && mark_head[6*lane+4 +: 2] == 2'd0;
            if (sts1_lanes[lane] || j1_lanes[lane]) begin
                sts1_slot = sts1_slot | mark_head[6*lane+2 +: 4];
            end
            if (sts3_lanes[lane] || sts12_lanes[lane] || j1_multi[lane]) begin
                multi_slot = multi_slot | mark_head[6*lane+2 +: 4];
            end
            if (sts12_lanes[lane]) begin
                sts12_byte = sts12_byte ^ mark_data[31-8*lane -: 8];
            end
            if (sts48_lanes[lane]) begin
                sts48_byte = sts48_byte ^ mark_data[31-8*lane -: 8];
            end
        end
    end

    // STS-48c bytes in a word that needs u_ctx_multi at another slot are summed in a spare register of path 0
    wire        spare = multi_slot != 4'd0;
    wire        multi_lane0 = (|sts12_lanes) || ((|sts48_lanes) && !spare);
    wire [7:0]  lane0_byte = (sts3_lanes[0] ? mark_data[31:24] : 8'd0) ^ sts12_byte ^ (spare ? 8'd0 : sts48_byte);
    wire [3:0]  multi_mask = sts3_lanes | j1_multi | {3'b000, multi_lane0};
    wire [31:0] multi_data = {lane0_byte, sts3_lanes[1] ? mark_data[23:16] : 8'd0,
                              sts3_lanes[2] ? mark_data[15:8] : 8'd0, sts3_lanes[3] ? mark_data[7:0] : 8'd0};
    wire [3:0]  sts1_mask = sts1_lanes | j1_lanes;
    wire [31:0] sts1_data = {sts1_lanes[0] ? mark_data[31:24] : 8'd0, sts1_lanes[1] ? mark_data[23:16] : 8'd0,
                             sts1_lanes[2] ? mark_data[15:8] : 8'd0, sts1_lanes[3] ? mark_data[7:0] : 8'd0};

    // clearing sweep of both macros
    reg [7:0] sweep_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b0;
            sweep_addr <= 8'd0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweep_busy) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // one pipeline per macro
    wire        sts1_rd_en;
    wire [7:0]  sts1_rd_addr;
    wire [31:0] sts1_rd_data;
    wire        sts1_wr_en;
    wire [7:0]  sts1_wr_addr;
    wire [31:0] sts1_wr_data;
    wire [31:0] sts1_wr_mask;
    wire [31:0] sts1_previous;
    wire [3:0]  sts1_restart;

    hopt_ctx_rmw u_rmw_sts1 (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .word_addr({4'd0, sts1_slot}),
        .word_mask(sts1_mask),
        .word_restart(j1_lanes),
        .word_data(sts1_data),
        .sweep_busy(sweep_busy),
        .sweep_addr(sweep_addr),
        .rd_en(sts1_rd_en),
        .rd_addr(sts1_rd_addr),
        .rd_data(sts1_rd_data),
        .wr_en(sts1_wr_en),
        .wr_addr(sts1_wr_addr),
        .wr_data(sts1_wr_data),
        .wr_mask(sts1_wr_mask),
        .previous(sts1_previous),
        .previous_restart(sts1_restart)
    );

    wire        multi_rd_en;
    wire [7:0]  multi_rd_addr;
    wire [31:0] multi_rd_data;
    wire        multi_wr_en;
    wire [7:0]  multi_wr_addr;
    wire [31:0] multi_wr_data;
    wire [31:0] multi_wr_mask;
    wire [31:0] multi_previous;
    wire [3:0]  multi_restart;

    hopt_ctx_rmw u_rmw_multi (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .word_addr({4'd0, multi_slot}),
        .word_mask(multi_mask),
        .word_restart(j1_multi),
        .word_data(multi_data),
        .sweep_busy(sweep_busy),
        .sweep_addr(sweep_addr),
        .rd_en(multi_rd_en),
        .rd_addr(multi_rd_addr),
        .rd_data(multi_rd_data),
        .wr_en(multi_wr_en),
        .wr_addr(multi_wr_addr),
        .wr_data(multi_wr_data),
        .wr_mask(multi_wr_mask),
        .previous(multi_previous),
        .previous_restart(multi_restart)
    );

    // BIST reads on port A and writes on port B
    wire bist_read = bist_re && !bist_addr[8];
    wire bist_write = bist_we && !bist_addr[8];

    hopt_sram_2p_256x32 u_ctx_sts1 (
        .clk(clk),
        .rd_en(sts1_rd_en),
        .rd_addr(sts1_rd_addr),
        .rd_data(sts1_rd_data),
        .wr_en(sts1_wr_en),
        .wr_addr(sts1_wr_addr),
        .wr_data(sts1_wr_data),
        .wr_mask(sts1_wr_mask),
        .bist_en(bist_en),
        .bist_a_men(bist_read),
        .bist_a_wen(1'b0),
        .bist_a_ren(bist_re),
        .bist_a_addr(bist_addr[7:0]),
        .bist_a_din(32'd0),
        .bist_a_bm(32'd0),
        .bist_b_dout(),
        .bist_b_men(bist_write),
        .bist_b_wen(bist_we),
        .bist_b_ren(1'b0),
        .bist_b_addr(bist_addr[7:0]),
        .bist_b_din(bist_data),
        .bist_b_bm(32'hFFFF_FFFF)
    );

    hopt_sram_2p_256x32 u_ctx_multi (
        .clk(clk),
        .rd_en(multi_rd_en),
        .rd_addr(multi_rd_addr),
        .rd_data(multi_rd_data),
        .wr_en(multi_wr_en),
        .wr_addr(multi_wr_addr),
        .wr_data(multi_wr_data),
        .wr_mask(multi_wr_mask),
        .bist_en(bist_en),
        .bist_a_men(bist_read),
        .bist_a_wen(1'b0),
        .bist_a_ren(bist_re),
        .bist_a_addr(bist_addr[7:0]),
        .bist_a_din(32'd0),
        .bist_a_bm(32'd0),
        .bist_b_dout(),
        .bist_b_men(bist_write),
        .bist_b_wen(bist_we),
        .bist_b_ren(1'b0),
        .bist_b_addr(bist_addr[7:0]),
        .bist_b_din(bist_data),
        .bist_b_bm(32'hFFFF_FFFF)
    );

    assign ctx_sts1_dout = sts1_rd_data;
    assign ctx_multi_dout = multi_rd_data;

    // spare sum of path 0, handed over at its J1, which is in word slot 0 and never needs the spare
    wire       j1_path0 = j1_lanes[0] && mark_head[5:0] == 6'd0;
    reg  [7:0] spare_sum;
    reg  [7:0] spare_finished;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            spare_sum <= 8'd0;
            spare_finished <= 8'd0;
        end else if (sweep_busy) begin
            spare_sum <= 8'd0;
        end else if (j1_path0) begin
            spare_sum <= 8'd0;
            spare_finished <= spare_sum;
        end else if (spare) begin
            spare_sum <= spare_sum ^ sts48_byte;
        end
    end

    // J1 of the spare path, beside the macro pipelines, which flag the other J1 words themselves
    reg c0_spare;
    reg c1_spare;
    reg c2_spare;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            c0_spare <= 1'b0;
            c1_spare <= 1'b0;
            c2_spare <= 1'b0;
        end else begin
            c0_spare <= j1_path0;
            c1_spare <= c0_spare;
            c2_spare <= c1_spare;
        end
    end

    // finished sums, four cycles after the J1 word
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            mark_b3_valid <= 4'd0;
            mark_b3_sum <= 32'd0;
        end else begin
            mark_b3_valid <= sts1_restart;
            for (integer lane = 0; lane < 4; lane = lane + 1) begin
                if (sts1_restart[lane]) begin
                    mark_b3_sum[8*lane +: 8] <= sts1_previous[31-8*lane -: 8]
                                              ^ (multi_restart[lane] ? multi_previous[31-8*lane -: 8] : 8'd0)
                                              ^ (lane == 0 && c2_spare ? spare_finished : 8'd0);
                end
            end
        end
    end

    // paths with a member timeslot out of CONC, which only heads 0 to 15 can have
    reg [15:0] lost_next;
    reg [15:0] members_lost;

    always @(*) begin
        lost_next = 16'd0;
        for (integer timeslot = 0; timeslot < 48; timeslot = timeslot + 1) begin
            case (slot_type[2*timeslot +: 2])
                2'd1: lost_next[timeslot % 16] = lost_next[timeslot % 16] || conc_lost[timeslot];
                2'd2: lost_next[4 * ((timeslot % 16) / 4)] = lost_next[4 * ((timeslot % 16) / 4)]
                                                            || conc_lost[timeslot];
                2'd3: lost_next[0] = lost_next[0] || conc_lost[timeslot];
                default: ;
            endcase
        end
    end

    // The mask holds while a slot-map write settles, so that it changes with the first word marked with the new map.
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            members_lost <= 16'd0;
        end else if (!map_settling) begin
            members_lost <= lost_next;
        end
    end

    // per-path J1 and B3 bytes of the marked word, which sit on the head's lane
    reg [47:0] path_j1;
    reg [47:0] path_b3;

    always @(*) begin
        for (integer path = 0; path < 48; path = path + 1) begin
            path_j1[path] = j1_lanes[path % 4] && mark_head[6*(path % 4) +: 6] == path[5:0];
            path_b3[path] = mark_valid && mark_poh[path % 4] && mark_poh_row[4*(path % 4) +: 4] == 4'd1
                            && mark_head[6*(path % 4) +: 6] == path[5:0];
        end
    end

    // A sum is valid from a J1 with every member in CONC until a restart, and a J1 arms the compare of the B3
    // byte that follows it when the sum it finishes was valid. Restarts, and members out of CONC, also disarm it.
    wire [47:0] path_lost = {32'd0, members_lost};
    wire [47:0] path_restart = ptr_restart | map_restart | path_lost;
    reg  [47:0] path_valid;
    reg  [47:0] path_armed;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            path_valid <= 48'd0;
            path_armed <= 48'd0;
            b3_due <= 48'd0;
        end else if (sweep_busy) begin
            path_valid <= 48'd0;
            path_armed <= 48'd0;
            b3_due <= 48'd0;
        end else begin
            for (integer path = 0; path < 48; path = path + 1) begin
                if (path_j1[path]) begin
                    path_valid[path] <= !path_lost[path];
                    path_armed[path] <= path_valid[path] && !path_restart[path];
                end else begin
                    path_valid[path] <= path_valid[path] && !path_restart[path];
                    path_armed[path] <= path_armed[path] && !path_restart[path] && !path_b3[path];
                end
                b3_due[path] <= path_b3[path] && path_armed[path] && !path_restart[path];
            end
        end
    end

endmodule
