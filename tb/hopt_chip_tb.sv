// Chip-level testbench of Dauphin-HOPT, self-checking against the reference model

`timescale 1ns/1ps

module hopt_chip_tb;

    // register map
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_CTRL = 16'h0001;
    localparam logic [15:0] REG_STATUS = 16'h0002;
    localparam logic [15:0] REG_STICKY = 16'h0003;
    localparam logic [15:0] REG_BIST_RESULT = 16'h0004;
    localparam logic [15:0] REG_SLOT = 16'h0100;
    localparam logic [15:0] REG_GROUP = 16'h0180;
    localparam logic [15:0] REG_PATH = 16'h0200;
    localparam logic [15:0] REG_DELAY = 16'h0280;
    localparam logic [15:0] WIN_POH_LIVE = 16'h1000;
    localparam logic [15:0] WIN_POH_ACCEPTED = 16'h1100;
    localparam logic [15:0] WIN_MFRAME = 16'h1200;
    localparam logic [15:0] WIN_TRACE_RX = 16'h2000;
    localparam logic [15:0] WIN_TRACE_EXP = 16'h3000;
    localparam logic [15:0] WIN_SNAPSHOT = 16'h4000;

    localparam logic [31:0] CHIP_ID = 32'h484F5054;

    localparam int CTRL_DP_RESET = 0;
    localparam int CTRL_RX_RESET = 1;
    localparam int CTRL_TX_RESET = 2;
    localparam int CTRL_BIST_START = 4;
    localparam int CTRL_SNAPSHOT = 5;

    localparam int STATUS_ALIGNED = 0;
    localparam int STATUS_RX_CLK_LOST = 1;
    localparam int STATUS_TX_CLK_LOST = 2;
    localparam int STATUS_TX_CENTRED = 3;
    localparam int STATUS_BIST_BUSY = 4;
    localparam int STATUS_BIST_DONE = 5;
    localparam int STATUS_BIST_FAIL = 6;
    localparam int STATUS_SWEEP_BUSY = 7;
    localparam int STATUS_SNAPSHOT_BUSY = 8;
    localparam int STATUS_TRACE_REWRITE = 9;

    localparam int STICKY_LOA = 0;
    localparam int STICKY_J0_SLIP = 1;
    localparam int STICKY_RX_OVERFLOW = 2;
    localparam int STICKY_TX_UNDERFLOW = 3;
    localparam int STICKY_TX_OVERFLOW = 4;
    localparam int STICKY_WINDOW_BUSY = 5;
    localparam int STICKY_BIST_REJECTED = 6;
    localparam int STICKY_CNT_OVERFLOW = 7;
    localparam int STICKY_RX_CLK_LOSS = 8;
    localparam int STICKY_TX_CLK_LOSS = 9;
    localparam int STICKY_QUEUE_OVERFLOW = 10;

    // run options
    string test_name;
    real clk_ns;
    real rx_ns;
    real tx_ns;
    real sck_ns;
    int unsigned seed;
    real watchdog_us;

    // pins
    logic        clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        tx_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [31:0] rx_data = 32'd0;
    logic        rx_j0 = 1'b0;
    wire  [31:0] tx_data;
    wire  [3:0]  tx_spe;
    wire  [3:0]  tx_j1;
    wire         tx_clk_out;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;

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
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    hopt_model model ();

    // check accounting
    int checks = 0;
    int errors = 0;
    int check_errors = 0;
    int max_errors = 100;

    // marker errors keep counts of their own, so a burst of them leaves the messages of other checks shown
    function automatic void check(bit ok, string what);
        checks++;
        if (!ok) begin
            errors++;
            check_errors++;
            if (check_errors <= max_errors)
                $display("%0t ERROR %s", $time, what);
        end
    endfunction

    function automatic void note(string what);
        $display("%0.1f us: %s", $realtime / 1000.0, what);
    endfunction

    `include "hopt_tb_clocks.svh"
    `include "hopt_tb_gen.svh"
    `include "hopt_tb_monitor.svh"
    `include "hopt_tb_spi.svh"
    `include "hopt_tb_steps.svh"
    `include "hopt_tb_runs.svh"

    // run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", clk_ns))
            clk_ns = 8.695;
        if (!$value$plusargs("rx_ns=%f", rx_ns))
            rx_ns = 12.86;
        if (!$value$plusargs("tx_ns=%f", tx_ns))
            tx_ns = 12.86;
        if (!$value$plusargs("sck_ns=%f", sck_ns))
            sck_ns = 100.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 100;
        // races runs four directed cases in turn, about 12 ms of simulated time
        if (!$value$plusargs("watchdog_us=%f", watchdog_us))
            watchdog_us = test_name == "races" ? 16000.0 : 8000.0;
        gen_rng = seed * 32'h9E3779B9 + 32'h1234567;
        if (gen_rng == 0)
            gen_rng = 1;
        $display("run %s: clk %0.3f ns, rx_clk %0.3f ns, tx_clk %0.3f ns, SCK %0.1f ns, seed %0d",
                 test_name, clk_ns, rx_ns, tx_ns, sck_ns, seed);
        gen_init();
        steps_init();
        clocks_start();
        run_selected();
        finish_run();
    end

    // watchdog
    initial begin
        #1;
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog: run %s still going after %0.0f us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
    end

    task automatic finish_run();
        monitor_drain();
        overflow_check("at the end of the run");
        $display("checks %0d, errors %0d, words compared %0d, markers compared %0d (%0d also with the line), words exempt %0d, words lost in gaps %0d, SPI transfers %0d",
                 checks, errors, mon_words, mon_marker_checks, line_checks, mon_exempt, mon_lost, spi_transfers);
        if (checks == 0 || mon_words == 0)
            $display("ERROR run %s checked nothing", test_name);
        if (errors == 0 && checks > 0 && mon_words > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

endmodule
