// Latency of hopt_core from receive FIFO read to transmit FIFO write, over a long run of frames

`timescale 1ns/1ps

module hopt_core_latency_tb;

    real clk_ns;
    real rx_ns;
    real tx_ns;
    int frames;
    int most_cycles;
    int unsigned seed;

    logic        clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        tx_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [31:0] rx_data = 32'd0;
    logic        rx_j0 = 1'b0;
    wire  [31:0] tx_data;
    wire  [3:0]  tx_spe;
    wire  [3:0]  tx_j1;
    wire         spi_miso;
    wire         spi_miso_en;
    wire  [15:0] scan_out;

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
        .spi_sck(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .spi_miso_en(spi_miso_en),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    `include "hopt_tb_gen.svh"

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_ns))
            clk_ns = 8.695;
        if (!$value$plusargs("rx_ns=%f", rx_ns))
            rx_ns = clk_ns;
        if (!$value$plusargs("tx_ns=%f", tx_ns))
            tx_ns = rx_ns;
        if (!$value$plusargs("frames=%d", frames))
            frames = 8;
        if (!$value$plusargs("most_cycles=%d", most_cycles))
            most_cycles = 10;
        if (!$value$plusargs("seed=%d", seed))
            seed = 3;
        gen_rng = seed * 32'h9E3779B9 + 32'h1234567;
        gen_init();
        for (int h = 0; h < 48; h++)
            ptr[h] = (17 + 101 * h) % 783;
        fork
            forever begin
                #(clk_ns / 2.0);
                clk = ~clk;
            end
            begin
                #(clk_ns * 0.37);
                forever begin
                    #(rx_ns / 2.0);
                    rx_clk = ~rx_clk;
                end
            end
            begin
                #(clk_ns * 0.81);
                forever begin
                    #(tx_ns / 2.0);
                    tx_clk = ~tx_clk;
                end
            end
        join_none
    end

    // read and write strobes of the two FIFOs, in core cycles
    longint cycle;
    longint read_cycle[$];
    logic [31:0] read_word[$];
    longint words;
    int lowest = 1000;
    int highest = -1;
    int errors;

    always @(posedge clk) begin
        cycle++;
        if (u_core.u_rx_fifo.rd_valid) begin
            read_cycle.push_back(cycle);
            read_word.push_back(u_core.u_rx_fifo.rd_data);
        end
        if (u_core.u_tx_fifo.wr_valid) begin
            if (read_word.size() == 0) begin
                errors++;
                $display("ERROR transmit FIFO write of %08x with no word read", u_core.u_tx_fifo.wr_data);
            end
            else if (read_word[0] != u_core.u_tx_fifo.wr_data) begin
                errors++;
                if (errors < 10)
                    $display("ERROR transmit FIFO write of %08x, the word read was %08x", u_core.u_tx_fifo.wr_data,
                             read_word[0]);
                void'(read_word.pop_front());
                void'(read_cycle.pop_front());
            end
            else begin
                int this_latency;
                this_latency = int'(cycle - read_cycle[0]);
                void'(read_word.pop_front());
                void'(read_cycle.pop_front());
                words++;
                if (this_latency < lowest)
                    lowest = this_latency;
                if (this_latency > highest)
                    highest = this_latency;
            end
        end
        if (sent_queue.size() > 64)
            sent_queue.delete();
        if (read_word.size() > 64) begin
            errors++;
            $display("ERROR %0d words read and not written", read_word.size());
            read_word.delete();
            read_cycle.delete();
        end
    end

    initial begin
        #1;
        #(clk_ns * 20.0);
        rst_n = 1'b1;
        wait_frames(frames);
        $display("latency from receive FIFO read to transmit FIFO write: %0d to %0d core cycles over %0d words in %0d cycles",
                 lowest, highest, words, cycle);
        $display("FIGURE core_latency_cycles %0d", highest);
        if (words < 9720 * (frames - 1)) begin
            errors++;
            $display("ERROR only %0d words went through", words);
        end
        if (lowest != highest) begin
            errors++;
            $display("ERROR the latency is not constant");
        end
        if (highest > most_cycles) begin
            errors++;
            $display("ERROR the latency is over %0d cycles", most_cycles);
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
