// The 16-word asynchronous FIFO from clk to tx_clk and the transmit port registers
//
// The read side waits until the FIFO holds 8 words, then reads one word per tx_clk edge. An underflow sends
// it back to waiting. An overflow makes the write side drop words, while the read side, told by a toggle,
// discards what is left and then waits for 8 words again. The write side resumes only when the read side
// answers with its own toggle, so that no new word can keep the read side discarding. The bus and markers
// are low whenever the read side is not running.

module hopt_tx_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tx_reset,
    input  wire        wr_valid,
    input  wire [31:0] wr_data,
    input  wire [3:0]  wr_spe,
    input  wire [3:0]  wr_j1,
    input  wire        wr_j0,
    input  wire        tx_clk,
    input  wire        tx_rst_n,
    output reg  [31:0] tx_data,
    output reg  [3:0]  tx_spe,
    output reg  [3:0]  tx_j1,
    output wire        centred,
    output reg         underflow,
    output reg         overflow
);

    localparam WAIT = 2'd0;
    localparam RUN = 2'd1;
    localparam DRAIN = 2'd2;

    // Gray pointers
    reg  [4:0]  wr_binary;
    reg  [4:0]  wr_gray;
    reg  [4:0]  rd_binary;
    reg  [4:0]  rd_gray;

    // write side
    reg  [39:0] memory [0:15];
    reg         flushing;
    reg         overflow_toggle;
    reg         drained_toggle;
    wire        drained_synced;
    wire [4:0]  rd_gray_synced;
    wire [4:0]  wr_binary_next = wr_binary + 5'd1;
    wire        full = wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]};
    wire        write = wr_valid && !tx_reset && !flushing && !full;

    hopt_sync #(
        .WIDTH(5)
    ) u_sync_rd_gray (
        .clk(clk),
        .rst_n(rst_n),
        .in(rd_gray),
        .out(rd_gray_synced)
    );

    hopt_sync u_sync_drained (
        .clk(clk),
        .rst_n(rst_n),
        .in(drained_toggle),
        .out(drained_synced)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_binary <= 5'd0;
            wr_gray <= 5'd0;
            flushing <= 1'b0;
            overflow_toggle <= 1'b0;
            overflow <= 1'b0;
        end else if (tx_reset) begin
            wr_binary <= 5'd0;
            wr_gray <= 5'd0;
            flushing <= 1'b0;
            overflow_toggle <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow <= wr_valid && !flushing && full;
            if (wr_valid && !flushing && full) begin
                flushing <= 1'b1;
                overflow_toggle <= !overflow_toggle;
            end else if (flushing && drained_synced == overflow_toggle) begin
                flushing <= 1'b0;
            end
            if (write) begin
                wr_binary <= wr_binary_next;
                wr_gray <= wr_binary_next ^ {1'b0, wr_binary_next[4:1]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (integer entry = 0; entry < 16; entry = entry + 1) begin
                memory[entry] <= 40'd0;
            end
        end else if (write) begin
            memory[wr_binary[3:0]] <= {wr_data, wr_spe, wr_j1[3:1], wr_j1[0] || wr_j0};
        end
    end

    // read side
    wire [4:0] wr_gray_synced;
    wire       overflow_synced;
    reg        overflow_seen;
    reg  [1:0] state;
    reg  [1:0] empty_cycles;
    reg        underflow_toggle;

    hopt_sync #(
        .WIDTH(5)
    ) u_sync_wr_gray (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .in(wr_gray),
        .out(wr_gray_synced)
    );

    hopt_sync u_sync_overflow (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .in(overflow_toggle),
        .out(overflow_synced)
    );

    // occupancy from the synchronised write pointer
    reg [4:0] wr_binary_synced;

    always @(*) begin
        wr_binary_synced[4] = wr_gray_synced[4];
        for (integer bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
            wr_binary_synced[bit_index] = wr_binary_synced[bit_index+1] ^ wr_gray_synced[bit_index];
        end
    end

    wire [4:0] occupancy = wr_binary_synced - rd_binary;
    wire       empty = occupancy == 5'd0;
    wire       overflow_told = overflow_synced != overflow_seen;
    wire       read = !empty && !overflow_told && state != WAIT;
    wire [4:0] rd_binary_next = rd_binary + 5'd1;

    reg [1:0] state_next;
    reg [1:0] empty_cycles_next;

    always @(*) begin
        state_next = state;
        empty_cycles_next = 2'd0;
        if (overflow_told) begin
            state_next = DRAIN;
        end else begin
            case (state)
                WAIT: begin
                    if (occupancy >= 5'd8) begin
                        state_next = RUN;
                    end
                end
                RUN: begin
                    if (empty) begin
                        state_next = WAIT;
                    end
                end
                default: begin
                    // the synchronised write pointer settles a cycle or two after the toggle
                    if (empty && empty_cycles == 2'd3) begin
                        state_next = WAIT;
                    end else if (empty) begin
                        empty_cycles_next = empty_cycles + 2'd1;
                    end
                end
            endcase
        end
    end

    reg running;

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            state <= WAIT;
            running <= 1'b0;
            empty_cycles <= 2'd0;
            overflow_seen <= 1'b0;
            underflow_toggle <= 1'b0;
            drained_toggle <= 1'b0;
        end else begin
            state <= state_next;
            running <= state_next == RUN;
            empty_cycles <= empty_cycles_next;
            overflow_seen <= overflow_synced;
            if (state == RUN && state_next == WAIT) begin
                underflow_toggle <= !underflow_toggle;
            end
            if (state == DRAIN && state_next == WAIT) begin
                drained_toggle <= overflow_seen;
            end
        end
    end

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            rd_binary <= 5'd0;
            rd_gray <= 5'd0;
        end else if (read) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ {1'b0, rd_binary_next[4:1]};
        end
    end

    // port registers
    wire [39:0] word = memory[rd_binary[3:0]];
    wire        send = read && state == RUN;

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            tx_data <= 32'd0;
            tx_spe <= 4'd0;
            tx_j1 <= 4'd0;
        end else if (send) begin
            tx_data <= word[39:8];
            tx_spe <= word[7:4];
            tx_j1 <= word[3:0];
        end else begin
            tx_data <= 32'd0;
            tx_spe <= 4'd0;
            tx_j1 <= 4'd0;
        end
    end

    // status to the core
    wire underflow_synced;
    reg  underflow_seen;

    hopt_sync u_sync_centred (
        .clk(clk),
        .rst_n(rst_n),
        .in(running),
        .out(centred)
    );

    hopt_sync u_sync_underflow (
        .clk(clk),
        .rst_n(rst_n),
        .in(underflow_toggle),
        .out(underflow_synced)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underflow_seen <= 1'b0;
            underflow <= 1'b0;
        end else begin
            underflow_seen <= underflow_synced;
            underflow <= underflow_synced != underflow_seen && !tx_reset;
        end
    end

endmodule
