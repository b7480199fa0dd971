// Scan shift of a hopt_chip netlist: random bits into rx_data[15:0] come out of tx_data[15:0] after each chain's length

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam MOST_CYCLES = 4096;

    reg         clock = 1'b1;
    reg  [31:0] rx_data = 32'd0;
    wire [31:0] tx_data;
    wire [3:0]  tx_spe;
    wire [3:0]  tx_j1;
    wire        tx_clk_out;
    wire        spi_miso;

    // Shift at 25 MHz on all three clock pads, with reset released
    hopt_chip dut (
        .rx_data(rx_data),
        .rx_clk(clock),
        .rx_j0(1'b0),
        .tx_data(tx_data),
        .tx_spe(tx_spe),
        .tx_j1(tx_j1),
        .tx_clk(clock),
        .tx_clk_out(tx_clk_out),
        .clk(clock),
        .spi_sck(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .rst_n(1'b1),
        .scan_en(1'b1),
        .test_mode(1'b1)
    );

    always #20 clock = !clock;

    // Chain lengths and the run's length
    integer length [0:CHAINS-1];
    integer given;
    integer compare_cycles;
    integer cycles = 0;
    integer chain;

    initial begin
        if (!$value$plusargs("compare=%d", compare_cycles)) begin
            compare_cycles = 64;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                $display("SCAN FAIL: no length for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (length[chain] < 1 || length[chain] + compare_cycles > MOST_CYCLES) begin
                $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
                $finish;
            end
            cycles = (length[chain] > cycles) ? length[chain] : cycles;
        end
        cycles = cycles + compare_cycles;
    end

    // Scan-in bits, set on the falling edge before the rising edge that takes them
    reg [CHAINS-1:0] sent [1:MOST_CYCLES+1];
    reg [CHAINS-1:0] bits;
    integer edges = 0;
    integer seed = 7;

    always @(negedge clock) begin
        bits = $random(seed);
        rx_data[CHAINS-1:0] <= bits;
        sent[edges + 1] <= bits;
    end

    always @(posedge clock) begin
        edges <= edges + 1;
    end

    // Compare
    // The bit taken at edge e leaves a chain of length L on edge e + L - 1, and is sampled on the falling edge after it.
    integer compared [0:CHAINS-1];
    integer wrong [0:CHAINS-1];
    integer first_wrong [0:CHAINS-1];
    integer failed;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
        end
    end

    always @(negedge clock) begin
        if (edges > 0 && edges <= cycles) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (edges >= length[chain]) begin
                    compared[chain] = compared[chain] + 1;
                    if (tx_data[chain] !== sent[edges - length[chain] + 1][chain]) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (first_wrong[chain] < 0) begin
                            first_wrong[chain] = edges;
                        end
                    end
                end
            end
        end
        if (edges == cycles) begin
            failed = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (wrong[chain]) begin
                    $display("chain %2d: length %4d, %0d bits compared, %0d wrong from edge %0d", chain, length[chain],
                             compared[chain], wrong[chain], first_wrong[chain]);
                end else begin
                    $display("chain %2d: length %4d, %0d bits compared, all right", chain, length[chain], compared[chain]);
                end
                if (wrong[chain] || compared[chain] < compare_cycles) begin
                    failed = failed + 1;
                end
            end
            if (failed) begin
                $display("SCAN FAIL: %0d of %0d chains wrong after %0d edges at 40 ns", failed, CHAINS, cycles);
            end else begin
                $display("SCAN PASS: %0d chains give back at least %0d bits each after their lengths, %0d edges at 40 ns",
                         CHAINS, compare_cycles, cycles);
            end
            $finish;
        end
    end

endmodule
