// Smoke test of the core's control path: SPI register access, a memory window, and the memory BIST
`timescale 1ns/1ps

module hopt_core_smoke_tb;

    reg         clk = 1'b0;
    reg         rx_clk = 1'b0;
    reg         tx_clk = 1'b0;
    reg         rx_running = 1'b1;
    reg         rst_n = 1'b0;
    reg  [31:0] rx_data = 32'd0;
    reg         rx_j0 = 1'b0;
    wire [31:0] tx_data;
    wire [3:0]  tx_spe;
    wire [3:0]  tx_j1;
    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso;
    wire        spi_miso_en;
    wire [15:0] scan_out;

    // 115 MHz core, 77.76 MHz line clocks
    always #4.348 clk = !clk;

    always #6.430 begin
        if (rx_running) begin
            rx_clk = !rx_clk;
        end
    end

    always #6.431 tx_clk = !tx_clk;

    hopt_core dut (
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
        .spi_miso(spi_miso),
        .spi_miso_en(spi_miso_en),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    integer errors = 0;
    integer phase;
    reg [31:0] value;

    // counting receive words, which must leave unchanged and in order
    reg         watch_tx = 1'b0;
    reg  [31:0] tx_previous = 32'd0;
    integer     tx_words = 0;

    always @(posedge rx_clk) begin
        rx_data <= rx_data + 32'd1;
    end

    always @(posedge tx_clk) begin
        tx_previous <= tx_data;
        if (watch_tx) begin
            tx_words = tx_words + 1;
            if (tx_data !== tx_previous + 32'd1) begin
                errors = errors + 1;
                $display("SMOKE ERROR transmit word %h after %h", tx_data, tx_previous);
            end
        end
    end

    // SPI mode 0 at 10 MHz
    task spi_bit(input bit_out, output bit_in);
        begin
            spi_mosi = bit_out;
            #50;
            spi_sck = 1'b1;
            bit_in = spi_miso;
            #50;
            spi_sck = 1'b0;
        end
    endtask

    task spi_write(input [15:0] address, input [31:0] data);
        integer i;
        reg [55:0] frame;
        reg unused;
        begin
            frame = {8'h02, address, data};
            spi_cs_n = 1'b0;
            #50;
            for (i = 55; i >= 0; i = i - 1) begin
                spi_bit(frame[i], unused);
            end
            #50;
            spi_cs_n = 1'b1;
            #200;
        end
    endtask

    task spi_read(input [15:0] address, output [31:0] data);
        integer i;
        reg [63:0] frame;
        reg bit_in;
        begin
            frame = {8'h03, address, 40'd0};
            data = 32'd0;
            spi_cs_n = 1'b0;
            #50;
            for (i = 63; i >= 0; i = i - 1) begin
                spi_bit(frame[i], bit_in);
                if (i < 32) begin
                    data[i] = bit_in;
                end
                if (spi_miso_en !== 1'b1) begin
                    errors = errors + 1;
                    $display("SMOKE ERROR miso not driven during a read of %h", address);
                end
            end
            #50;
            spi_cs_n = 1'b1;
            #200;
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] mask, input [31:0] expected);
        begin
            spi_read(address, value);
            if ((value & mask) !== expected) begin
                errors = errors + 1;
                $display("SMOKE ERROR read %h gave %h, expected %h under mask %h", address, value, expected, mask);
            end else begin
                $display("read %h = %h", address, value);
            end
        end
    endtask

    task wait_status_clear(input [31:0] mask);
        integer tries;
        begin
            tries = 0;
            spi_read(16'h0002, value);
            while ((value & mask) != 32'd0 && tries < 40) begin
                spi_read(16'h0002, value);
                tries = tries + 1;
            end
            if ((value & mask) != 32'd0) begin
                errors = errors + 1;
                $display("SMOKE ERROR status %h still has %h", value, mask);
            end
        end
    endtask

    initial begin
        #100;
        rst_n = 1'b1;
        #1000;

        // registers after reset
        expect_read(16'h0000, 32'hFFFF_FFFF, 32'h484F_5054);
        wait_status_clear(32'h0000_0080);
        expect_read(16'h0002, 32'h0000_03FE, 32'h0000_0208);
        expect_read(16'h0003, 32'h0000_0300, 32'h0000_0000);

        // words pass through while the registers are read
        watch_tx = 1'b1;
        expect_read(16'h0000, 32'hFFFF_FFFF, 32'h484F_5054);
        watch_tx = 1'b0;
        if (tx_words < 400) begin
            errors = errors + 1;
            $display("SMOKE ERROR only %0d transmit words seen", tx_words);
        end

        // slot map through the register bus
        spi_write(16'h0105, 32'h0000_C30D);

        // the answer meets an SCK falling edge at some phases of SCK to the core clock
        for (phase = 0; phase < 8; phase = phase + 1) begin
            #1.1;
            expect_read(16'h0105, 32'hFFFF_FFFF, 32'h0000_C30D);
        end
        spi_write(16'h0183, 32'hFFFF_FFFF);
        expect_read(16'h0183, 32'hFFFF_FFFF, 32'h0000_FFFF);
        expect_read(16'h0105 + 16'h0100, 32'h0000_0003, 32'h0000_0001);
        expect_read(16'h0777, 32'hFFFF_FFFF, 32'h0000_0000);

        // memory windows after the sweep
        expect_read(16'h1010, 32'hFFFF_FFFF, 32'h0000_0000);
        expect_read(16'h4000, 32'hFFFF_FFFF, 32'h0000_0000);
        spi_write(16'h3123, 32'h1234_5678);
        expect_read(16'h3123, 32'hFFFF_FFFF, 32'h1234_5678);
        expect_read(16'h0002, 32'h0000_0200, 32'h0000_0000);

        // BIST is refused while the datapath runs
        spi_write(16'h0001, 32'h0000_0010);
        expect_read(16'h0003, 32'h0000_0040, 32'h0000_0040);
        spi_write(16'h0003, 32'h0000_0040);
        expect_read(16'h0003, 32'h0000_0040, 32'h0000_0000);

        // BIST under datapath reset
        spi_write(16'h0001, 32'h0000_0001);
        spi_write(16'h0001, 32'h0000_0011);
        expect_read(16'h0002, 32'h0000_0010, 32'h0000_0010);
        expect_read(16'h2000, 32'hFFFF_FFFF, 32'h0000_0000);
        expect_read(16'h0003, 32'h0000_0020, 32'h0000_0020);
        wait_status_clear(32'h0000_0090);
        expect_read(16'h0002, 32'h0000_03F0, 32'h0000_0220);
        expect_read(16'h0004, 32'hFFFF_FFFF, 32'h0000_0000);
        expect_read(16'h3123, 32'hFFFF_FFFF, 32'h0000_0000);
        spi_write(16'h0001, 32'h0000_0000);
        wait_status_clear(32'h0000_0080);

        // receive clock loss and return
        rx_running = 1'b0;
        #400;
        expect_read(16'h0002, 32'h0000_0002, 32'h0000_0002);
        rx_running = 1'b1;
        #400;
        expect_read(16'h0002, 32'h0000_0002, 32'h0000_0000);
        expect_read(16'h0003, 32'h0000_0300, 32'h0000_0100);

        if (errors == 0) begin
            $display("SMOKE PASS");
        end else begin
            $display("SMOKE FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("SMOKE FAIL watchdog");
        $finish;
    end

endmodule
