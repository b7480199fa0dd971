// Chip top without pads, so that long runs of the chip bench can be made on the core alone

module hopt_chip (
    input  wire [31:0] rx_data,
    input  wire        rx_clk,
    input  wire        rx_j0,
    output wire [31:0] tx_data,
    output wire [3:0]  tx_spe,
    output wire [3:0]  tx_j1,
    input  wire        tx_clk,
    output wire        tx_clk_out,
    input  wire        clk,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode
);

    wire        miso;
    wire        miso_en;
    wire [15:0] scan_out;

    hopt_core u_core (
        .clk(clk),
        .rx_clk(rx_clk),
        .tx_clk(tx_clk),
        .rst_n(rst_n),
        .rx_data(rx_data),
        .rx_j0(rx_j0),
        .tx_data(tx_data),
        .tx_spe(tx_spe),
        .tx_j1(tx_j1),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(miso),
        .spi_miso_en(miso_en),
        .scan_in(rx_data[15:0]),
        .scan_out(scan_out),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    assign tx_clk_out = tx_clk;
    assign spi_miso = miso_en ? miso : 1'b0;

endmodule
