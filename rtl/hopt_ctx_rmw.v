// Read-modify-write pipeline of one path-context memory with full in-flight bypass
//
// Each word reads its context word in C0, registers the macro output in C1, merges it in C2 and writes it
// back from the C2 result register, which drives the write port during C3. A write is therefore not in the
// array for the three words that follow, and the last of them reads on the very edge of the write. Every
// such write is kept (C2 result, then two history registers) with address, lane mask and data, and each
// lane takes the newest matching write, or the macro output when none matches.

module hopt_ctx_rmw (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dp_rst_n,
    input  wire [7:0]  word_addr,
    input  wire [3:0]  word_mask,
    input  wire [3:0]  word_restart,
    input  wire [31:0] word_data,
    input  wire        sweep_busy,
    input  wire [7:0]  sweep_addr,
    output reg         rd_en,
    output reg  [7:0]  rd_addr,
    input  wire [31:0] rd_data,
    output reg         wr_en,
    output reg  [7:0]  wr_addr,
    output reg  [31:0] wr_data,
    output wire [31:0] wr_mask,
    output wire [31:0] previous,
    output wire [3:0]  previous_restart
);

    localparam SELECT_READ = 2'd0;
    localparam SELECT_WRITE = 2'd1;
    localparam SELECT_HISTORY1 = 2'd2;
    localparam SELECT_HISTORY2 = 2'd3;

    // C0: read issued, also at J1, whose finished sum is the word read
    reg [3:0]  c0_mask;
    reg [3:0]  c0_restart;
    reg [31:0] c0_data;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            rd_en <= 1'b0;
            rd_addr <= 8'd0;
            c0_mask <= 4'd0;
            c0_restart <= 4'd0;
            c0_data <= 32'd0;
        end else begin
            rd_en <= |word_mask;
            rd_addr <= word_addr;
            c0_mask <= word_mask;
            c0_restart <= word_restart & word_mask;
            c0_data <= word_data;
        end
    end

    // C1: macro access
    reg [7:0]  c1_addr;
    reg [3:0]  c1_mask;
    reg [3:0]  c1_restart;
    reg [31:0] c1_data;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            c1_addr <= 8'd0;
            c1_mask <= 4'd0;
            c1_restart <= 4'd0;
            c1_data <= 32'd0;
        end else begin
            c1_addr <= rd_addr;
            c1_mask <= c0_mask;
            c1_restart <= c0_restart;
            c1_data <= c0_data;
        end
    end

    // write history: the C2 result drives the port, then two more cycles are kept (the oldest needs only its data,
    // because its match was taken one cycle earlier)
    reg [3:0]  wr_lanes;
    reg        history1_en;
    reg [7:0]  history1_addr;
    reg [3:0]  history1_lanes;
    reg [31:0] history1_data;
    reg [31:0] history2_data;

    // C1: match against every write in flight, newest first
    reg [7:0]  c2_addr;
    reg [3:0]  c2_mask;
    reg [3:0]  c2_restart;
    reg [31:0] c2_data;
    reg [31:0] c2_read;
    reg [7:0]  c2_select;

    wire [3:0] match_c2 = (c2_addr == c1_addr) && !sweep_busy ? c2_mask : 4'd0;
    wire [3:0] match_write = wr_en && (wr_addr == c1_addr) ? wr_lanes : 4'd0;
    wire [3:0] match_history1 = history1_en && (history1_addr == c1_addr) ? history1_lanes : 4'd0;

    reg [7:0] select_next;

    always @(*) begin
        for (integer lane = 0; lane < 4; lane = lane + 1) begin
            if (match_c2[lane]) begin
                select_next[2*lane +: 2] = SELECT_WRITE;
            end else if (match_write[lane]) begin
                select_next[2*lane +: 2] = SELECT_HISTORY1;
            end else if (match_history1[lane]) begin
                select_next[2*lane +: 2] = SELECT_HISTORY2;
            end else begin
                select_next[2*lane +: 2] = SELECT_READ;
            end
        end
    end

    // macro output is registered with no logic in front
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c2_read <= 32'd0;
        end else begin
            c2_read <= rd_data;
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            c2_addr <= 8'd0;
            c2_mask <= 4'd0;
            c2_restart <= 4'd0;
            c2_data <= 32'd0;
            c2_select <= 8'd0;
        end else begin
            c2_addr <= c1_addr;
            c2_mask <= c1_mask;
            c2_restart <= c1_restart;
            c2_data <= c1_data;
            c2_select <= select_next;
        end
    end

    // C2: bypass select, accumulate, restart at J1
    reg [31:0] merged;
    reg [31:0] accumulated;

    always @(*) begin
        for (integer lane = 0; lane < 4; lane = lane + 1) begin
            case (c2_select[2*lane +: 2])
                SELECT_WRITE: merged[31-8*lane -: 8] = wr_data[31-8*lane -: 8];
                SELECT_HISTORY1: merged[31-8*lane -: 8] = history1_data[31-8*lane -: 8];
                SELECT_HISTORY2: merged[31-8*lane -: 8] = history2_data[31-8*lane -: 8];
                default: merged[31-8*lane -: 8] = c2_read[31-8*lane -: 8];
            endcase
            if (c2_restart[lane]) begin
                accumulated[31-8*lane -: 8] = c2_data[31-8*lane -: 8];
            end else begin
                accumulated[31-8*lane -: 8] = merged[31-8*lane -: 8] ^ c2_data[31-8*lane -: 8];
            end
        end
    end

    assign previous = merged;
    assign previous_restart = c2_restart;

    // C2 result register, which is also the write port register; the sweep takes it over
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_addr <= 8'd0;
            wr_lanes <= 4'd0;
            wr_data <= 32'd0;
        end else if (sweep_busy) begin
            wr_en <= 1'b1;
            wr_addr <= sweep_addr;
            wr_lanes <= 4'hF;
            wr_data <= 32'd0;
        end else begin
            wr_en <= |c2_mask;
            wr_addr <= c2_addr;
            wr_lanes <= c2_mask;
            wr_data <= accumulated;
        end
    end

    assign wr_mask = {{8{wr_lanes[0]}}, {8{wr_lanes[1]}}, {8{wr_lanes[2]}}, {8{wr_lanes[3]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history1_en <= 1'b0;
            history1_addr <= 8'd0;
            history1_lanes <= 4'd0;
            history1_data <= 32'd0;
            history2_data <= 32'd0;
        end else begin
            history1_en <= wr_en;
            history1_addr <= wr_addr;
            history1_lanes <= wr_lanes;
            history1_data <= wr_data;
            history2_data <= history1_data;
        end
    end

endmodule
