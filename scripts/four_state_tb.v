// Start-up of hopt_chip in four states: no control output may be unknown once reset has acted

`timescale 1ns/1ps

module four_state_tb;

    reg         clk = 1'b0;
    reg         rx_clk = 1'b0;
    reg         tx_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [31:0] rx_data = 32'd0;
    reg         rx_j0 = 1'b0;
    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    wire [31:0] tx_data;
    wire [3:0]  tx_spe;
    wire [3:0]  tx_j1;
    wire        tx_clk_out;
    wire        spi_miso;

    hopt_chip dut (
        .rx_data(rx_data),
        .rx_clk(rx_clk),
        .rx_j0(rx_j0),
        .tx_data(tx_data),
        .tx_spe(tx_spe),
        .tx_j1(tx_j1),
        .tx_clk(tx_clk),
        .tx_clk_out(tx_clk_out),
        .clk(clk),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    // The pad's enable is the only view of the MISO driver that both RTL and netlists keep under one name.
    wire miso_enable = dut.u_pad_spi_miso.c2p_en;

    // Clocks
    // The line clocks are locked in frequency with an arbitrary phase between them.
    always #4.3475 clk = !clk;

    initial begin
        #1.7;
        forever #6.43 rx_clk = !rx_clk;
    end

    initial begin
        #4.9;
        forever #6.43 tx_clk = !tx_clk;
    end

    // Receive bus
    // Words from a 32-bit LFSR, set up on the falling edge, with J0 on the first word of each 9,720.
    integer word = 0;

    always @(negedge rx_clk) begin
        rx_data <= {rx_data[30:0], rx_data[31] ^ rx_data[21] ^ rx_data[1] ^ rx_data[0] ^ (rx_data == 32'd0)};
        rx_j0 <= (word % 9720) == 0;
        word <= word + 1;
    end

    // Reset, then the run
    integer settle_cycles;
    integer end_cycles;
    integer cycle = 0;

    initial begin
        if (!$value$plusargs("settle=%d", settle_cycles)) begin
            settle_cycles = 1000;
        end
        if (!$value$plusargs("cycles=%d", end_cycles)) begin
            end_cycles = 2000;
        end
        #200;
        rst_n = 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
        end
    end

    // Checks on both falling edges, away from the edges that launch the outputs
    integer unknown = 0;
    integer last_unknown = -1;
    integer samples = 0;
    reg     bad;

    task sample;
        begin
            bad = (^tx_data === 1'bx) || (^tx_spe === 1'bx) || (^tx_j1 === 1'bx) || (^tx_clk_out === 1'bx)
                || (miso_enable !== 1'b0 && miso_enable !== 1'b1)
                || (miso_enable === 1'b1 && spi_miso !== 1'b0 && spi_miso !== 1'b1);
            if (bad) begin
                last_unknown = cycle;
            end
            if (rst_n && cycle >= settle_cycles) begin
                samples = samples + 1;
                if (bad) begin
                    if (unknown == 0) begin
                        $display("unknown at %0.1f ns, core cycle %0d: tx_data=%h tx_spe=%b tx_j1=%b tx_clk_out=%b miso_enable=%b spi_miso=%b",
                                 $realtime, cycle, tx_data, tx_spe, tx_j1, tx_clk_out, miso_enable, spi_miso);
                    end
                    unknown = unknown + 1;
                end
            end
        end
    endtask

    always @(negedge clk) begin
        sample;
    end

    always @(negedge tx_clk) begin
        sample;
    end

    always @(posedge clk) begin
        if (cycle == end_cycles) begin
            if (samples == 0) begin
                $display("FOUR-STATE FAIL: no samples taken");
            end else if (unknown) begin
                $display("FOUR-STATE FAIL: %0d of %0d samples unknown from core cycle %0d to %0d, the last at cycle %0d",
                         unknown, samples, settle_cycles, end_cycles, last_unknown);
            end else begin
                $display("FOUR-STATE PASS: %0d samples known from core cycle %0d to %0d, outputs known from cycle %0d",
                         samples, settle_cycles, end_cycles, last_unknown + 1);
            end
            $finish;
        end
    end

endmodule
