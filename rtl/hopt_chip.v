// Dauphin-HOPT chip top: pad ring, scan muxes and the core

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

    // core-side pad signals
    wire [31:0] core_rx_data;
    wire        core_rx_clk;
    wire        core_rx_j0;
    wire [31:0] core_tx_data;
    wire [3:0]  core_tx_spe;
    wire [3:0]  core_tx_j1;
    wire        core_tx_clk;
    wire        core_clk;
    wire        core_spi_sck;
    wire        core_spi_cs_n;
    wire        core_spi_mosi;
    wire        core_spi_miso;
    wire        core_spi_miso_en;
    wire        core_rst_n;
    wire        core_scan_en;
    wire        core_test_mode;
    wire [15:0] core_scan_out;
    wire [31:0] pad_tx_data;

    // scan chains enter on rx_data[15:0] and leave on tx_data[15:0]
    assign pad_tx_data[31:16] = core_tx_data[31:16];
    assign pad_tx_data[15:0] = core_test_mode ? core_scan_out : core_tx_data[15:0];

    hopt_core u_core (
        .clk(core_clk),
        .rx_clk(core_rx_clk),
        .tx_clk(core_tx_clk),
        .rst_n(core_rst_n),
        .rx_data(core_rx_data),
        .rx_j0(core_rx_j0),
        .tx_data(core_tx_data),
        .tx_spe(core_tx_spe),
        .tx_j1(core_tx_j1),
        .spi_sck(core_spi_sck),
        .spi_cs_n(core_spi_cs_n),
        .spi_mosi(core_spi_mosi),
        .spi_miso(core_spi_miso),
        .spi_miso_en(core_spi_miso_en),
        .scan_in(core_rx_data[15:0]),
        .scan_out(core_scan_out),
        .scan_en(core_scan_en),
        .test_mode(core_test_mode)
    );

    // west edge, north to south
    sg13g2_IOPadIn u_pad_rx_data_31 (.pad(rx_data[31]), .p2c(core_rx_data[31]));
    sg13g2_IOPadIn u_pad_rx_data_30 (.pad(rx_data[30]), .p2c(core_rx_data[30]));
    sg13g2_IOPadIn u_pad_rx_data_29 (.pad(rx_data[29]), .p2c(core_rx_data[29]));
    sg13g2_IOPadIn u_pad_rx_data_28 (.pad(rx_data[28]), .p2c(core_rx_data[28]));
    sg13g2_IOPadIn u_pad_rx_data_27 (.pad(rx_data[27]), .p2c(core_rx_data[27]));
    sg13g2_IOPadIn u_pad_rx_data_26 (.pad(rx_data[26]), .p2c(core_rx_data[26]));
    sg13g2_IOPadIn u_pad_rx_data_25 (.pad(rx_data[25]), .p2c(core_rx_data[25]));
    sg13g2_IOPadIn u_pad_rx_data_24 (.pad(rx_data[24]), .p2c(core_rx_data[24]));
    sg13g2_IOPadIn u_pad_rx_data_23 (.pad(rx_data[23]), .p2c(core_rx_data[23]));
    sg13g2_IOPadIn u_pad_rx_data_22 (.pad(rx_data[22]), .p2c(core_rx_data[22]));
    sg13g2_IOPadIn u_pad_rx_data_21 (.pad(rx_data[21]), .p2c(core_rx_data[21]));
    sg13g2_IOPadIn u_pad_rx_data_20 (.pad(rx_data[20]), .p2c(core_rx_data[20]));
    sg13g2_IOPadIn u_pad_rx_data_19 (.pad(rx_data[19]), .p2c(core_rx_data[19]));
    sg13g2_IOPadIn u_pad_rx_data_18 (.pad(rx_data[18]), .p2c(core_rx_data[18]));
    sg13g2_IOPadIn u_pad_rx_data_17 (.pad(rx_data[17]), .p2c(core_rx_data[17]));
    sg13g2_IOPadIn u_pad_rx_data_16 (.pad(rx_data[16]), .p2c(core_rx_data[16]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(core_rx_clk));
    sg13g2_IOPadIn u_pad_rx_j0 (.pad(rx_j0), .p2c(core_rx_j0));
    (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
    sg13g2_IOPadIn u_pad_rx_data_15 (.pad(rx_data[15]), .p2c(core_rx_data[15]));
    sg13g2_IOPadIn u_pad_rx_data_14 (.pad(rx_data[14]), .p2c(core_rx_data[14]));
    sg13g2_IOPadIn u_pad_rx_data_13 (.pad(rx_data[13]), .p2c(core_rx_data[13]));
    sg13g2_IOPadIn u_pad_rx_data_12 (.pad(rx_data[12]), .p2c(core_rx_data[12]));
    sg13g2_IOPadIn u_pad_rx_data_11 (.pad(rx_data[11]), .p2c(core_rx_data[11]));
    sg13g2_IOPadIn u_pad_rx_data_10 (.pad(rx_data[10]), .p2c(core_rx_data[10]));
    sg13g2_IOPadIn u_pad_rx_data_9 (.pad(rx_data[9]), .p2c(core_rx_data[9]));
    sg13g2_IOPadIn u_pad_rx_data_8 (.pad(rx_data[8]), .p2c(core_rx_data[8]));
    sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(core_rx_data[7]));
    sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(core_rx_data[6]));
    sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(core_rx_data[5]));
    sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(core_rx_data[4]));
    sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(core_rx_data[3]));
    sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(core_rx_data[2]));
    sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(core_rx_data[1]));
    sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(core_rx_data[0]));

    // east edge, north to south
    sg13g2_IOPadOut16mA u_pad_tx_data_31 (.pad(tx_data[31]), .c2p(pad_tx_data[31]));
    sg13g2_IOPadOut16mA u_pad_tx_data_30 (.pad(tx_data[30]), .c2p(pad_tx_data[30]));
    sg13g2_IOPadOut16mA u_pad_tx_data_29 (.pad(tx_data[29]), .c2p(pad_tx_data[29]));
    sg13g2_IOPadOut16mA u_pad_tx_data_28 (.pad(tx_data[28]), .c2p(pad_tx_data[28]));
    sg13g2_IOPadOut16mA u_pad_tx_data_27 (.pad(tx_data[27]), .c2p(pad_tx_data[27]));
    sg13g2_IOPadOut16mA u_pad_tx_data_26 (.pad(tx_data[26]), .c2p(pad_tx_data[26]));
    sg13g2_IOPadOut16mA u_pad_tx_data_25 (.pad(tx_data[25]), .c2p(pad_tx_data[25]));
    sg13g2_IOPadOut16mA u_pad_tx_data_24 (.pad(tx_data[24]), .c2p(pad_tx_data[24]));
    sg13g2_IOPadOut16mA u_pad_tx_data_23 (.pad(tx_data[23]), .c2p(pad_tx_data[23]));
    sg13g2_IOPadOut16mA u_pad_tx_data_22 (.pad(tx_data[22]), .c2p(pad_tx_data[22]));
    sg13g2_IOPadOut16mA u_pad_tx_data_21 (.pad(tx_data[21]), .c2p(pad_tx_data[21]));
    sg13g2_IOPadOut16mA u_pad_tx_data_20 (.pad(tx_data[20]), .c2p(pad_tx_data[20]));
    sg13g2_IOPadOut16mA u_pad_tx_data_19 (.pad(tx_data[19]), .c2p(pad_tx_data[19]));
    sg13g2_IOPadOut16mA u_pad_tx_data_18 (.pad(tx_data[18]), .c2p(pad_tx_data[18]));
    sg13g2_IOPadOut16mA u_pad_tx_data_17 (.pad(tx_data[17]), .c2p(pad_tx_data[17]));
    sg13g2_IOPadOut16mA u_pad_tx_data_16 (.pad(tx_data[16]), .c2p(pad_tx_data[16]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    sg13g2_IOPadOut16mA u_pad_tx_spe_3 (.pad(tx_spe[3]), .c2p(core_tx_spe[3]));
    sg13g2_IOPadOut16mA u_pad_tx_spe_2 (.pad(tx_spe[2]), .c2p(core_tx_spe[2]));
    sg13g2_IOPadOut16mA u_pad_tx_spe_1 (.pad(tx_spe[1]), .c2p(core_tx_spe[1]));
    sg13g2_IOPadOut16mA u_pad_tx_spe_0 (.pad(tx_spe[0]), .c2p(core_tx_spe[0]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    sg13g2_IOPadIn u_pad_tx_clk (.pad(tx_clk), .p2c(core_tx_clk));
    sg13g2_IOPadOut16mA u_pad_tx_clk_out (.pad(tx_clk_out), .c2p(core_tx_clk));
    (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
    sg13g2_IOPadOut16mA u_pad_tx_j1_3 (.pad(tx_j1[3]), .c2p(core_tx_j1[3]));
    sg13g2_IOPadOut16mA u_pad_tx_j1_2 (.pad(tx_j1[2]), .c2p(core_tx_j1[2]));
    sg13g2_IOPadOut16mA u_pad_tx_j1_1 (.pad(tx_j1[1]), .c2p(core_tx_j1[1]));
    sg13g2_IOPadOut16mA u_pad_tx_j1_0 (.pad(tx_j1[0]), .c2p(core_tx_j1[0]));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
    sg13g2_IOPadOut16mA u_pad_tx_data_15 (.pad(tx_data[15]), .c2p(pad_tx_data[15]));
    sg13g2_IOPadOut16mA u_pad_tx_data_14 (.pad(tx_data[14]), .c2p(pad_tx_data[14]));
    sg13g2_IOPadOut16mA u_pad_tx_data_13 (.pad(tx_data[13]), .c2p(pad_tx_data[13]));
    sg13g2_IOPadOut16mA u_pad_tx_data_12 (.pad(tx_data[12]), .c2p(pad_tx_data[12]));
    sg13g2_IOPadOut16mA u_pad_tx_data_11 (.pad(tx_data[11]), .c2p(pad_tx_data[11]));
    sg13g2_IOPadOut16mA u_pad_tx_data_10 (.pad(tx_data[10]), .c2p(pad_tx_data[10]));
    sg13g2_IOPadOut16mA u_pad_tx_data_9 (.pad(tx_data[9]), .c2p(pad_tx_data[9]));
    sg13g2_IOPadOut16mA u_pad_tx_data_8 (.pad(tx_data[8]), .c2p(pad_tx_data[8]));
    sg13g2_IOPadOut16mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(pad_tx_data[7]));
    sg13g2_IOPadOut16mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(pad_tx_data[6]));
    sg13g2_IOPadOut16mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(pad_tx_data[5]));
    sg13g2_IOPadOut16mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(pad_tx_data[4]));
    sg13g2_IOPadOut16mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(pad_tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(pad_tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(pad_tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(pad_tx_data[0]));

    // north edge, west to east
    sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_en));

    // south edge, west to east
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));

endmodule
