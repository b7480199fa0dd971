// Unit test of hopt_rx_fifo and hopt_tx_fifo: order across the crossing, resets in mid-traffic, centring,
// underflow and overflow

`timescale 1ns/1ps

module fifo_tb;

    reg clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg rst_n = 1'b0;
    reg rx_reset = 1'b0;
    reg tx_reset = 1'b0;
    real core_half = 4.3475;
    reg  slow_core = 1'b0;

    always #(slow_core ? 9.0 : core_half) clk = ~clk;

    initial begin
        #2.3;
        forever #6.43 rx_clk = ~rx_clk;
    end

    initial begin
        #5.1;
        forever #6.43 tx_clk = ~tx_clk;
    end

    // domain resets as the core makes them: asynchronous assert, release through the synchroniser
    wire rx_rst_n;
    wire tx_rst_n;

    hopt_reset_sync u_rx_reset_sync (
        .clk(rx_clk),
        .rst_n(rst_n && !rx_reset),
        .test_mode(1'b0),
        .rst_n_out(rx_rst_n)
    );

    hopt_reset_sync u_tx_reset_sync (
        .clk(tx_clk),
        .rst_n(rst_n && !tx_reset),
        .test_mode(1'b0),
        .rst_n_out(tx_rst_n)
    );

    reg  [31:0] rx_data = 32'd0;
    reg         rx_j0 = 1'b0;
    wire        rd_valid;
    wire [31:0] rd_data;
    wire        rd_j0;
    wire        rx_overflow;

    hopt_rx_fifo u_rx_fifo (
        .rx_clk(rx_clk),
        .rx_rst_n(rx_rst_n),
        .rx_data(rx_data),
        .rx_j0(rx_j0),
        .clk(clk),
        .rst_n(rst_n),
        .rx_reset(rx_reset),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_j0(rd_j0),
        .overflow(rx_overflow)
    );

    reg         wr_valid = 1'b0;
    reg  [31:0] wr_data = 32'd0;
    reg  [3:0]  wr_spe = 4'd0;
    reg  [3:0]  wr_j1 = 4'd0;
    reg         wr_j0 = 1'b0;
    wire [31:0] tx_data;
    wire [3:0]  tx_spe;
    wire [3:0]  tx_j1;
    wire        tx_centred;
    wire        tx_underflow;
    wire        tx_overflow;

    hopt_tx_fifo u_tx_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .tx_reset(tx_reset),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .wr_spe(wr_spe),
        .wr_j1(wr_j1),
        .wr_j0(wr_j0),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .tx_data(tx_data),
        .tx_spe(tx_spe),
        .tx_j1(tx_j1),
        .centred(tx_centred),
        .underflow(tx_underflow),
        .overflow(tx_overflow)
    );

    integer errors = 0;

    task fail(input [8*48-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("ERROR %0t: %0s", $time, what);
            end
        end
    endtask

    // ------------------------------------------------------------------------------------------------------------
    // receive side: every word taken at the port leaves in order; a reset drops what was not yet read

    localparam DEPTH = 64;

    reg  [32:0] rx_sent [0:DEPTH-1];
    integer     rx_sent_count = 0;
    integer     rx_read_count = 0;
    integer     rx_words = 0;
    integer     rx_overflows = 0;
    reg         rx_reset_seen = 1'b0;
    reg         rx_first_after_reset = 1'b0;
    reg         rx_running = 1'b1;
    reg  [31:0] rx_counter = 32'd1;

    always @(posedge rx_clk) begin
        if (rx_rst_n) begin
            rx_sent[rx_sent_count % DEPTH] = {rx_j0, rx_data};
            rx_sent_count = rx_sent_count + 1;
        end
        if (rx_running) begin
            rx_data <= rx_counter;
            rx_j0 <= rx_counter % 7 == 0;
            rx_counter <= rx_counter + 32'd1;
        end
    end

    reg rx_lossy = 1'b0;
    integer search;

    always @(posedge clk) begin
        if (rd_valid) begin
            if (rx_reset_seen) begin
                fail("receive word during the reset");
            end
            // after an overflow the words lost are skipped
            if (rx_lossy && {rd_j0, rd_data} !== rx_sent[rx_read_count % DEPTH]) begin
                for (search = rx_read_count; search < rx_sent_count; search = search + 1) begin
                    if ({rd_j0, rd_data} === rx_sent[search % DEPTH] && search > rx_read_count) begin
                        rx_read_count = search;
                    end
                end
            end
            if ({rd_j0, rd_data} !== rx_sent[rx_read_count % DEPTH]) begin
                fail("receive order");
                if (errors < 20) begin
                    $display("  got %h expected %h", {rd_j0, rd_data}, rx_sent[rx_read_count % DEPTH]);
                end
            end
            if (rx_first_after_reset) begin
                $display("INFO first word after the receive reset: %0d, the first taken at the port", rd_data);
                rx_first_after_reset = 1'b0;
            end
            rx_read_count = rx_read_count + 1;
            rx_words = rx_words + 1;
        end
        if (rx_reset && !rx_reset_seen) begin
            rx_read_count = rx_sent_count;
            rx_first_after_reset = 1'b1;
        end
        rx_reset_seen <= rx_reset;
        if (rx_overflow === 1'b1) begin
            rx_overflows = rx_overflows + 1;
        end
    end

    // ------------------------------------------------------------------------------------------------------------
    // transmit side: words at the line rate on average, each checked at the bus in order

    real    credit = 0.0;
    reg     tx_source = 1'b0;
    reg     tx_burst = 1'b0;
    reg [31:0] tx_counter = 32'd1;

    function [7:0] markers(input [31:0] value);
        begin
            markers = {value[3:0], value[7:4] | {3'd0, value % 5 == 0}};
        end
    endfunction

    // the source changes its write on the falling edge
    always @(negedge clk) begin
        credit = tx_source ? credit + 2.0 * core_half : 0.0;
        if (tx_source && (tx_burst || credit >= 12.86)) begin
            if (credit >= 12.86) begin
                credit = credit - 12.86;
            end
            wr_valid = 1'b1;
            wr_data = tx_counter;
            wr_spe = tx_counter[3:0];
            wr_j1 = tx_counter[7:4];
            wr_j0 = tx_counter % 5 == 0;
            tx_counter = tx_counter + 32'd1;
        end else begin
            wr_valid = 1'b0;
        end
    end

    // the write on the first edge after the transmit reset is the first word on the bus
    reg        tx_first_pending = 1'b0;
    reg [31:0] tx_first_word = 32'd0;
    reg        tx_first_check = 1'b0;

    always @(posedge clk) begin
        if (tx_first_pending) begin
            if (!wr_valid || !u_tx_fifo.write) begin
                fail("write in the first cycle after the transmit reset");
            end
            tx_first_word = wr_data;
            tx_first_check = 1'b1;
            tx_first_pending = 1'b0;
        end
    end

    // delay through the FIFO, which centring keeps near 8 line periods
    real       write_time [0:1023];
    real       delay_ns;
    real       delay_min = 1.0e9;
    real       delay_max = 0.0;
    reg        steady = 1'b0;

    always @(posedge clk) begin
        if (u_tx_fifo.write) begin
            write_time[wr_data % 1024] = $realtime;
        end
    end

    integer    tx_words = 0;
    integer    tx_idle = 0;
    integer    tx_gaps = 0;
    integer    tx_underflows = 0;
    integer    tx_overflows = 0;
    reg [31:0] tx_last = 32'd0;
    reg        tx_after_gap = 1'b1;

    always @(posedge tx_clk) begin
        if (tx_rst_n !== 1'b1) begin
            tx_after_gap = 1'b1;
        end else if (tx_data == 32'd0) begin
            if (tx_spe != 4'd0 || tx_j1 != 4'd0) begin
                fail("markers on an idle bus");
            end
            tx_idle = tx_idle + 1;
            tx_after_gap = 1'b1;
        end else begin
            if ({tx_spe, tx_j1} !== markers(tx_data)) begin
                fail("transmit markers");
            end
            if (tx_after_gap) begin
                if (tx_data <= tx_last) begin
                    fail("transmit order after a gap");
                end
                if (tx_first_check) begin
                    if (tx_data != tx_first_word) begin
                        fail("first word after the transmit reset");
                    end
                    $display("INFO first word after the transmit reset: %0d, written on the first edge", tx_data);
                    tx_first_check = 1'b0;
                end
                tx_gaps = tx_gaps + 1;
            end else if (tx_data != tx_last + 32'd1) begin
                fail("transmit order");
                if (errors < 20) begin
                    $display("  got %0d after %0d", tx_data, tx_last);
                end
            end
            delay_ns = $realtime - write_time[tx_data % 1024];
            if (delay_ns < delay_min) begin
                delay_min = delay_ns;
            end
            if (delay_ns > delay_max) begin
                delay_max = delay_ns;
            end
            // 8 words, the write pointer's synchroniser and the port register
            if (steady && (delay_ns < 9.5 * 12.86 || delay_ns > 12.5 * 12.86)) begin
                fail("transmit FIFO not centred");
                if (errors < 20) begin
                    $display("  word %0d delay %0.1f ns", tx_data, delay_ns);
                end
            end
            tx_last = tx_data;
            tx_after_gap = 1'b0;
            tx_words = tx_words + 1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (tx_underflow === 1'bx || tx_overflow === 1'bx || rx_overflow === 1'bx) begin
                fail("unknown status pulse");
            end
            tx_underflows = tx_underflows + tx_underflow;
            tx_overflows = tx_overflows + tx_overflow;
        end
    end

    // ------------------------------------------------------------------------------------------------------------

    task expect_steady(input [8*32-1:0] what);
        integer idle_before;
        integer rx_before;
        begin
            idle_before = tx_idle;
            rx_before = rx_words;
            delay_min = 1.0e9;
            delay_max = 0.0;
            steady = 1'b1;
            repeat (2000) @(posedge clk);
            steady = 1'b0;
            $display("INFO %0s: delay through the transmit FIFO %0.1f to %0.1f ns", what, delay_min, delay_max);
            if (tx_idle != idle_before) begin
                fail("transmit bus idle in steady traffic");
                $display("  during %0s", what);
            end
            if (rx_words - rx_before < 1000) begin
                fail("receive words missing");
                $display("  during %0s", what);
            end
            if (!tx_centred) begin
                fail("transmit FIFO not centred");
                if (errors < 20) begin
                    $display("  word %0d delay %0.1f ns", tx_data, delay_ns);
                end
            end
        end
    endtask

    integer gaps_before;
    integer underflows_before;
    integer overflows_before;

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        tx_source = 1'b1;
        repeat (200) @(negedge clk);
        if (tx_underflows != 0 || tx_overflows != 0) begin
            fail("status pulse at start");
        end
        expect_steady("start");

        // receive reset alone, in mid-traffic
        $display("INFO receive reset");
        @(negedge clk);
        rx_reset = 1'b1;
        repeat (20) @(negedge clk);
        rx_reset = 1'b0;
        expect_steady("after the receive reset");

        // transmit reset alone: the bus is low at once, then the FIFO recentres on the words written after it
        $display("INFO transmit reset");
        gaps_before = tx_gaps;
        @(negedge clk);
        tx_reset = 1'b1;
        repeat (3) @(posedge tx_clk);
        #1;
        if (tx_data != 32'd0 || tx_spe != 4'd0 || tx_j1 != 4'd0) begin
            fail("transmit bus not low in reset");
        end
        repeat (20) @(negedge clk);
        @(posedge clk);
        #1;
        tx_reset = 1'b0;
        tx_burst = 1'b1;
        tx_first_pending = 1'b1;
        @(negedge clk);
        #1;
        tx_burst = 1'b0;
        repeat (300) @(negedge clk);
        if (tx_gaps != gaps_before + 1) begin
            fail("no single restart after the transmit reset");
        end
        expect_steady("after the transmit reset");

        // underflow: the source stops, the bus goes low, and it recentres when words come again
        $display("INFO underflow");
        underflows_before = tx_underflows;
        tx_source = 1'b0;
        repeat (100) @(negedge clk);
        tx_source = 1'b1;
        repeat (300) @(negedge clk);
        if (tx_underflows != underflows_before + 1) begin
            fail("underflow not reported once");
        end
        expect_steady("after the underflow");

        // overflow: a burst at the core rate, then drain and recentre
        $display("INFO overflow");
        overflows_before = tx_overflows;
        tx_burst = 1'b1;
        repeat (60) @(negedge clk);
        tx_burst = 1'b0;
        repeat (400) @(negedge clk);
        if (tx_overflows == overflows_before) begin
            fail("overflow not reported");
        end
        expect_steady("after the overflow");

        // receive overflow with a core clock slower than the line
        $display("INFO receive overflow");
        slow_core = 1'b1;
        rx_lossy = 1'b1;
        tx_source = 1'b0;
        repeat (100) @(negedge clk);
        slow_core = 1'b0;
        @(negedge clk);
        rx_reset = 1'b1;
        repeat (20) @(negedge clk);
        rx_reset = 1'b0;
        rx_lossy = 1'b0;
        if (rx_overflows == 0) begin
            fail("receive overflow not reported");
        end
        tx_source = 1'b1;
        repeat (400) @(negedge clk);
        expect_steady("after the receive overflow");

        $display("INFO %0d receive words, %0d transmit words, %0d restarts, %0d underflows, %0d overflows",
                 rx_words, tx_words, tx_gaps, tx_underflows, tx_overflows);
        if (errors == 0) begin
            $display("PASS fifo_tb");
        end else begin
            $display("FAIL fifo_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
