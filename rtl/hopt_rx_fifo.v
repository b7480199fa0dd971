// Receive port registers and the 16-word asynchronous FIFO from rx_clk to clk
//
// The receive bus is registered at the port and written into the FIFO on every rx_clk edge. The core side
// reads whenever the FIFO is not empty. A receive reset holds the read pointer at zero for as long as rx_reset
// is high, while the receive domain's own reset holds the write pointer, so both pointer sets restart empty.

module hopt_rx_fifo (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [31:0] rx_data,
    input  wire        rx_j0,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rx_reset,
    output reg         rd_valid,
    output reg  [31:0] rd_data,
    output reg         rd_j0,
    output reg         overflow
);

    // port registers
    reg        port_valid;
    reg [31:0] port_data;
    reg        port_j0;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            port_valid <= 1'b0;
            port_data <= 32'd0;
            port_j0 <= 1'b0;
        end else begin
            port_valid <= 1'b1;
            port_data <= rx_data;
            port_j0 <= rx_j0;
        end
    end

    // Gray pointers
    reg  [4:0]  wr_binary;
    reg  [4:0]  wr_gray;
    reg  [4:0]  rd_binary;
    reg  [4:0]  rd_gray;

    // write side
    reg  [32:0] memory [0:15];
    reg         overflow_toggle;
    wire [4:0]  rd_gray_synced;
    wire [4:0]  wr_binary_next = wr_binary + 5'd1;
    wire        full = wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]};

    hopt_sync #(
        .WIDTH(5)
    ) u_sync_rd_gray (
        .clk(rx_clk),
        .rst_n(rx_rst_n),
        .in(rd_gray),
        .out(rd_gray_synced)
    );

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            wr_binary <= 5'd0;
            wr_gray <= 5'd0;
            overflow_toggle <= 1'b0;
        end else if (port_valid) begin
            if (full) begin
                overflow_toggle <= !overflow_toggle;
            end else begin
                wr_binary <= wr_binary_next;
                wr_gray <= wr_binary_next ^ {1'b0, wr_binary_next[4:1]};
            end
        end
    end

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            for (integer entry = 0; entry < 16; entry = entry + 1) begin
                memory[entry] <= 33'd0;
            end
        end else if (port_valid && !full) begin
            memory[wr_binary[3:0]] <= {port_j0, port_data};
        end
    end

    // read side
    wire [4:0] wr_gray_synced;
    wire [4:0] rd_binary_next = rd_binary + 5'd1;
    wire       empty = rd_gray == wr_gray_synced;
    wire       take = !empty && !rx_reset;

    hopt_sync #(
        .WIDTH(5)
    ) u_sync_wr_gray (
        .clk(clk),
        .rst_n(rst_n),
        .in(wr_gray),
        .out(wr_gray_synced)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_binary <= 5'd0;
            rd_gray <= 5'd0;
        end else if (rx_reset) begin
            rd_binary <= 5'd0;
            rd_gray <= 5'd0;
        end else if (take) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ {1'b0, rd_binary_next[4:1]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_data <= 32'd0;
            rd_j0 <= 1'b0;
        end else begin
            rd_valid <= take;
            rd_data <= memory[rd_binary[3:0]][31:0];
            rd_j0 <= take && memory[rd_binary[3:0]][32];
        end
    end

    // overflow crosses as a toggle, which the receive reset clears
    wire overflow_synced;
    reg  overflow_seen;

    hopt_sync u_sync_overflow (
        .clk(clk),
        .rst_n(rst_n),
        .in(overflow_toggle),
        .out(overflow_synced)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_seen <= 1'b0;
            overflow <= 1'b0;
        end else begin
            overflow_seen <= overflow_synced;
            overflow <= overflow_synced != overflow_seen && !rx_reset;
        end
    end

endmodule
