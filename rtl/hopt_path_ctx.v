// B3 accumulation per path in the two path-context memories
//
// Lane-confined STS-1 paths keep their running B3 in u_ctx_sts1, one word per word slot and a byte lane per
// path. STS-3c paths use u_ctx_multi at their head's word slot, and STS-12c and STS-48c paths merge the four
// bytes of each word into lane 0 of u_ctx_multi at their head's slot. At each J1 the finished sum leaves with
// a flag that says whether it covers a whole SPE, which a per-path valid flop decides.

module hopt_path_ctx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dp_rst_n,
    input  wire        mark_valid,
    input  wire [31:0] mark_data,
    input  wire [3:0]  mark_spe,
    input  wire [3:0]  mark_j1,
    input  wire [23:0] mark_head,
    input  wire [7:0]  mark_type,
    input  wire [47:0] ptr_restart,
    input  wire [47:0] map_restart,
    output reg  [3:0]  mark_b3_valid,
    output reg  [3:0]  mark_b3_compare,
    output reg  [31:0] mark_b3_sum,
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

    // word decode; the STS-1 lanes of a word share one slot, and so do the heads of its STS-3c lanes
    wire spanning = mark_type[1];

    reg [3:0]  sts1_lanes;
    reg [3:0]  multi_lanes;
    reg [3:0]  sts1_slot;
    reg [3:0]  multi_slot;
    reg [7:0]  merged_byte;

    always @(*) begin
        sts1_slot = 4'd0;
        multi_slot = 4'd0;
        merged_byte = 8'd0;
        for (integer lane = 0; lane < 4; lane = lane + 1) begin
            sts1_lanes[lane] = mark_valid && mark_spe[lane] && !spanning && mark_type[2*lane +: 2] == 2'd0;
            multi_lanes[lane] = mark_valid && mark_spe[lane] && !spanning && mark_type[2*lane +: 2] == 2'd1;
            if (sts1_lanes[lane]) begin
                sts1_slot = sts1_slot | mark_head[6*lane+2 +: 4];
            end
            if (multi_lanes[lane]) begin
                multi_slot = multi_slot | mark_head[6*lane+2 +: 4];
            end
            if (mark_spe[lane]) begin
                merged_byte = merged_byte ^ mark_data[31-8*lane -: 8];
            end
        end
    end

    // a spanning path writes its merged byte to lane 0 at its head's slot
    wire       span_active = mark_valid && spanning && (|mark_spe);
    wire [3:0] multi_mask = spanning ? {3'b000, span_active} : multi_lanes;
    wire [3:0] multi_restart = spanning ? {3'b000, span_active && mark_j1[0]} : (multi_lanes & mark_j1);
    wire [7:0] multi_addr = spanning ? {4'd0, mark_head[5:2]} : {4'd0, multi_slot};
    wire [31:0] multi_data = spanning ? {merged_byte, 24'd0} : mark_data;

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

    hopt_ctx_rmw u_rmw_sts1 (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .word_addr({4'd0, sts1_slot}),
        .word_mask(sts1_lanes),
        .word_restart(sts1_lanes & mark_j1),
        .word_data(mark_data),
        .sweep_busy(sweep_busy),
        .sweep_addr(sweep_addr),
        .rd_en(sts1_rd_en),
        .rd_addr(sts1_rd_addr),
        .rd_data(sts1_rd_data),
        .wr_en(sts1_wr_en),
        .wr_addr(sts1_wr_addr),
        .wr_data(sts1_wr_data),
        .wr_mask(sts1_wr_mask),
        .previous(sts1_previous)
    );

    wire        multi_rd_en;
    wire [7:0]  multi_rd_addr;
    wire [31:0] multi_rd_data;
    wire        multi_wr_en;
    wire [7:0]  multi_wr_addr;
    wire [31:0] multi_wr_data;
    wire [31:0] multi_wr_mask;
    wire [31:0] multi_previous;

    hopt_ctx_rmw u_rmw_multi (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .word_addr(multi_addr),
        .word_mask(multi_mask),
        .word_restart(multi_restart),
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
        .previous(multi_previous)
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

    // J1 pipeline beside the macro pipelines
    reg [3:0]  c0_j1;
    reg [3:0]  c0_multi;
    reg [23:0] c0_head;
    reg [3:0]  c1_j1;
    reg [3:0]  c1_multi;
    reg [23:0] c1_head;
    reg [3:0]  c2_j1;
    reg [3:0]  c2_multi;
    reg [3:0]  c2_compare;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            c0_j1 <= 4'd0;
            c0_multi <= 4'd0;
            c0_head <= 24'd0;
            c1_j1 <= 4'd0;
            c1_multi <= 4'd0;
            c1_head <= 24'd0;
        end else begin
            c0_j1 <= (sts1_lanes & mark_j1) | multi_restart;
            c0_multi <= multi_mask;
            c0_head <= mark_head;
            c1_j1 <= c0_j1;
            c1_multi <= c0_multi;
            c1_head <= c0_head;
        end
    end

    // per-path valid flops, read and set in C1
    reg  [47:0] path_valid;
    wire [47:0] path_clear = ptr_restart | map_restart;
    reg  [47:0] path_set;
    reg  [3:0]  compare_next;

    always @(*) begin
        path_set = 48'd0;
        for (integer lane = 0; lane < 4; lane = lane + 1) begin
            compare_next[lane] = path_valid[c1_head[6*lane +: 6]] && !path_clear[c1_head[6*lane +: 6]];
            if (c1_j1[lane]) begin
                path_set[c1_head[6*lane +: 6]] = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            path_valid <= 48'd0;
        end else if (sweep_busy) begin
            path_valid <= 48'd0;
        end else begin
            path_valid <= path_set | (path_valid & ~path_clear);
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            c2_j1 <= 4'd0;
            c2_multi <= 4'd0;
            c2_compare <= 4'd0;
        end else begin
            c2_j1 <= c1_j1;
            c2_multi <= c1_multi;
            c2_compare <= compare_next & c1_j1 & {4{!sweep_busy}};
        end
    end

    // finished sums, four cycles after the J1 word
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            mark_b3_valid <= 4'd0;
            mark_b3_compare <= 4'd0;
            mark_b3_sum <= 32'd0;
        end else begin
            mark_b3_valid <= c2_j1;
            mark_b3_compare <= c2_compare;
            for (integer lane = 0; lane < 4; lane = lane + 1) begin
                if (!c2_compare[lane]) begin
                    mark_b3_sum[8*lane +: 8] <= 8'd0;
                end else if (c2_multi[lane]) begin
                    mark_b3_sum[8*lane +: 8] <= multi_previous[31-8*lane -: 8];
                end else begin
                    mark_b3_sum[8*lane +: 8] <= sts1_previous[31-8*lane -: 8];
                end
            end
        end
    end

endmodule
