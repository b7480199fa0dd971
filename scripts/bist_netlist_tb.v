// Memory BIST of a hopt_chip netlist, started and read over SPI; +fault_read=N spoils the Nth BIST read of u_trace_rx1

`timescale 1ns/1ps

module bist_netlist_tb;

    localparam [15:0] REG_ID = 16'h0000;
    localparam [15:0] REG_CTRL = 16'h0001;
    localparam [15:0] REG_STATUS = 16'h0002;
    localparam [15:0] REG_BIST_RESULT = 16'h0004;
    localparam [15:0] WINDOW_TRACE_EXPECTED = 16'h3000;
    localparam [31:0] CHIP_ID = 32'h484F5054;
    localparam CTRL_DP_RESET = 0;
    localparam CTRL_BIST_START = 4;
    localparam STATUS_BIST_BUSY = 4;
    localparam STATUS_BIST_DONE = 5;
    localparam STATUS_BIST_FAIL = 6;
    localparam STATUS_SWEEP_BUSY = 7;
    localparam STATUS_TRACE_REWRITE = 9;
    localparam MEMORIES = 11;
    localparam real SCK_NS = 100.0;

    reg         clk = 1'b0;
    reg         rx_clk = 1'b0;
    reg         tx_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire [31:0] tx_data;
    wire [3:0]  tx_spe;
    wire [3:0]  tx_j1;
    wire        tx_clk_out;
    wire        spi_miso;

    hopt_chip dut (
        .rx_data(32'd0),
        .rx_clk(rx_clk),
        .rx_j0(1'b0),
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

    // Clocks, all three running so that no line clock is taken as lost
    always #4.3475 clk = !clk;

    initial begin
        #1.7;
        forever #6.43 rx_clk = !rx_clk;
    end

    initial begin
        #4.9;
        forever #6.43 tx_clk = !tx_clk;
    end

    // Macro pins
    // Each macro's BIST operations are counted at its own clock pin. A 2-port macro counts both of its ports.
    reg [8*16-1:0] name [0:MEMORIES-1];
    integer bist_cycles [0:MEMORIES-1];
    integer bist_reads [0:MEMORIES-1];
    integer bist_writes [0:MEMORIES-1];
    integer memory;

    initial begin
        name[0] = "poh_live";
        name[1] = "poh_accepted";
        name[2] = "mframe";
        name[3] = "trace_rx0";
        name[4] = "trace_rx1";
        name[5] = "trace_exp0";
        name[6] = "trace_exp1";
        name[7] = "cnt_snap";
        name[8] = "cnt_live";
        name[9] = "ctx_sts1";
        name[10] = "ctx_multi";
        for (memory = 0; memory < MEMORIES; memory = memory + 1) begin
            bist_cycles[memory] = 0;
            bist_reads[memory] = 0;
            bist_writes[memory] = 0;
        end
    end

`define SINGLE_PORT(index, macro) \
    always @(posedge macro .A_CLK) begin \
        if (macro .A_BIST_EN === 1'b1) begin \
            bist_cycles[index] = bist_cycles[index] + 1; \
            if (macro .A_BIST_MEN === 1'b1 && macro .A_BIST_WEN === 1'b1) bist_writes[index] = bist_writes[index] + 1; \
            else if (macro .A_BIST_MEN === 1'b1 && macro .A_BIST_REN === 1'b1) bist_reads[index] = bist_reads[index] + 1; \
        end \
    end

`define TWO_PORT(index, macro) \
    always @(posedge macro .A_CLK) begin \
        if (macro .A_BIST_EN === 1'b1) begin \
            bist_cycles[index] = bist_cycles[index] + 1; \
            if (macro .A_BIST_MEN === 1'b1 && macro .A_BIST_WEN === 1'b1) bist_writes[index] = bist_writes[index] + 1; \
            else if (macro .A_BIST_MEN === 1'b1 && macro .A_BIST_REN === 1'b1) bist_reads[index] = bist_reads[index] + 1; \
            if (macro .B_BIST_MEN === 1'b1 && macro .B_BIST_WEN === 1'b1) bist_writes[index] = bist_writes[index] + 1; \
            else if (macro .B_BIST_MEN === 1'b1 && macro .B_BIST_REN === 1'b1) bist_reads[index] = bist_reads[index] + 1; \
        end \
    end

    `SINGLE_PORT(0, dut.\u_core/u_poh/u_poh_live/u_mem )
    `SINGLE_PORT(1, dut.\u_core/u_poh/u_poh_accepted/u_mem )
    `SINGLE_PORT(2, dut.\u_core/u_delay_track/u_mframe/u_mem )
    `SINGLE_PORT(3, dut.\u_core/u_trace/u_trace_rx0/u_mem )
    `SINGLE_PORT(4, dut.\u_core/u_trace/u_trace_rx1/u_mem )
    `SINGLE_PORT(5, dut.\u_core/u_trace/u_trace_exp0/u_mem )
    `SINGLE_PORT(6, dut.\u_core/u_trace/u_trace_exp1/u_mem )
    `SINGLE_PORT(7, dut.\u_core/u_counters/u_cnt_snap/u_mem )
    `SINGLE_PORT(8, dut.\u_core/u_counters/u_cnt_live/u_mem )
    `TWO_PORT(9, dut.\u_core/u_path_ctx/u_ctx_sts1/u_mem )
    `TWO_PORT(10, dut.\u_core/u_path_ctx/u_ctx_multi/u_mem )

    // Faulty read
    // Bit 13 of the macro's output is held at 1 from just after the clock edge of one BIST read until just after
    // the next edge, where the BIST has taken it. The first 512 reads, those of the second March element, expect 0.
    integer fault_read = 0;
    integer faulty_reads = 0;
    integer rx1_reads = 0;

    initial begin
        if ($value$plusargs("fault_read=%d", fault_read)) begin
            $display("fault: bit 13 of BIST read %0d of trace_rx1 held at 1", fault_read);
        end
    end

    always @(posedge dut.\u_core/u_trace/u_trace_rx1/u_mem .A_CLK) begin
        if (dut.\u_core/u_trace/u_trace_rx1/u_mem .A_BIST_EN === 1'b1 && dut.\u_core/u_trace/u_trace_rx1/u_mem .A_BIST_MEN === 1'b1
                && dut.\u_core/u_trace/u_trace_rx1/u_mem .A_BIST_REN === 1'b1
                && dut.\u_core/u_trace/u_trace_rx1/u_mem .A_BIST_WEN === 1'b0) begin
            rx1_reads = rx1_reads + 1;
            if (rx1_reads == fault_read) begin
                #1;
                force dut.\u_core/u_trace/u_trace_rx1/u_mem .A_DOUT[13] = 1'b1;
                faulty_reads = faulty_reads + 1;
                @(posedge dut.\u_core/u_trace/u_trace_rx1/u_mem .A_CLK);
                #1;
                release dut.\u_core/u_trace/u_trace_rx1/u_mem .A_DOUT[13];
            end
        end
    end

    // SPI master, mode 0
    reg [31:0] read_data;
    integer transfers = 0;
    integer errors = 0;

    task spi_transfer(input read, input [15:0] address, input [31:0] data);
        reg [63:0] bits;
        integer index;
        begin
            bits = {read ? 8'h03 : 8'h02, address, read ? 32'd0 : data, 8'd0};
            spi_cs_n = 1'b0;
            read_data = 32'd0;
            for (index = 0; index < (read ? 64 : 56); index = index + 1) begin
                spi_mosi = bits[63 - index];
                #(SCK_NS / 2);
                spi_sck = 1'b1;
                if (index >= 32) begin
                    read_data = {read_data[30:0], spi_miso};
                end
                #(SCK_NS / 2);
                spi_sck = 1'b0;
            end
            #(SCK_NS / 2);
            spi_cs_n = 1'b1;
            #(SCK_NS * 1.5);
            transfers = transfers + 1;
        end
    endtask

    task spi_write(input [15:0] address, input [31:0] data);
        spi_transfer(1'b0, address, data);
    endtask

    task spi_read(input [15:0] address);
        spi_transfer(1'b1, address, 32'd0);
    endtask

    task expect_bit(input integer index, input value, input [8*24-1:0] what);
        begin
            if (read_data[index] !== value) begin
                $display("error at %0.1f us: %0s is %b, expected %b (STATUS %08x)", $realtime / 1000.0, what,
                         read_data[index], value, read_data);
                errors = errors + 1;
            end
        end
    endtask

    // STATUS is read until a bit reaches a level, or the time runs out
    task wait_status(input integer index, input value, input real most_us, input [8*24-1:0] what);
        real start_ns;
        begin
            start_ns = $realtime;
            spi_read(REG_STATUS);
            while (read_data[index] !== value && $realtime - start_ns < most_us * 1000.0) begin
                #2000;
                spi_read(REG_STATUS);
            end
            if (read_data[index] !== value) begin
                $display("BIST FAIL: %0s did not come within %0.0f us (STATUS %08x)", what, most_us, read_data);
                $finish;
            end
        end
    endtask

    // Run
    real bist_start_ns;
    real bist_done_ns;
    reg [31:0] status;
    reg [31:0] result;

    initial begin
        #200;
        rst_n = 1'b1;
        $display("%0.1f us: chip reset released", $realtime / 1000.0);

        // the sweep after chip reset raises TRACE_REWRITE, and a write of an expected-trace word clears it
        wait_status(STATUS_SWEEP_BUSY, 1'b0, 100.0, "end of the reset sweep");
        spi_read(REG_ID);
        if (read_data !== CHIP_ID) begin
            $display("BIST FAIL: ID reads %08x, not %08x", read_data, CHIP_ID);
            $finish;
        end
        spi_read(REG_STATUS);
        expect_bit(STATUS_TRACE_REWRITE, 1'b1, "TRACE_REWRITE at reset");
        spi_write(WINDOW_TRACE_EXPECTED, 32'h0D0A0D0A);
        spi_read(REG_STATUS);
        expect_bit(STATUS_TRACE_REWRITE, 1'b0, "TRACE_REWRITE after a write");
        $display("%0.1f us: ID %08x, reset sweep done, TRACE_REWRITE cleared", $realtime / 1000.0, CHIP_ID);

        // BIST with the datapath held
        spi_write(REG_CTRL, 32'd1 << CTRL_DP_RESET);
        spi_write(REG_CTRL, (32'd1 << CTRL_DP_RESET) | (32'd1 << CTRL_BIST_START));
        bist_start_ns = $realtime;
        spi_read(REG_STATUS);
        expect_bit(STATUS_BIST_BUSY, 1'b1, "BIST_BUSY after the start");
        $display("%0.1f us: BIST started", $realtime / 1000.0);
        #40000;
        wait_status(STATUS_BIST_DONE, 1'b1, 100.0, "BIST_DONE");
        bist_done_ns = $realtime;
        status = read_data;
        spi_read(REG_BIST_RESULT);
        result = read_data;
        $display("%0.1f us: BIST_DONE, STATUS %08x, BIST_RESULT %08x", $realtime / 1000.0, status, result);

        // the sweep after BIST raises TRACE_REWRITE again
        wait_status(STATUS_SWEEP_BUSY, 1'b0, 100.0, "end of the sweep after BIST");
        status = read_data;
        $display("%0.1f us: sweep done, STATUS %08x", $realtime / 1000.0, status);

        // Memories
        for (memory = 0; memory < MEMORIES; memory = memory + 1) begin
            $display("memory %2d %-12s BIST_EN %5d cycles, %5d reads, %5d writes, %0s", memory, name[memory],
                     bist_cycles[memory], bist_reads[memory], bist_writes[memory], result[memory] ? "FAILED" : "passed");
        end
        if (fault_read > 0 && faulty_reads != 1) begin
            $display("BIST FAIL: the faulty read went in %0d times, not once", faulty_reads);
            $finish;
        end

        // Verdict
        read_data = status;
        expect_bit(STATUS_BIST_BUSY, 1'b0, "BIST_BUSY at the end");
        expect_bit(STATUS_BIST_DONE, 1'b1, "BIST_DONE at the end");
        expect_bit(STATUS_TRACE_REWRITE, 1'b1, "TRACE_REWRITE after BIST");
        if (errors) begin
            $display("BIST FAIL: %0d wrong status bits", errors);
        end else if (status[STATUS_BIST_FAIL] !== 1'b0 || result[MEMORIES-1:0] !== 0) begin
            $display("BIST FAIL: BIST_FAIL %b, BIST_RESULT %03x, failed:%0s%0s%0s%0s%0s%0s%0s%0s%0s%0s%0s",
                     status[STATUS_BIST_FAIL], result[MEMORIES-1:0],
                     result[0] ? " 0 poh_live" : "", result[1] ? " 1 poh_accepted" : "", result[2] ? " 2 mframe" : "",
                     result[3] ? " 3 trace_rx0" : "", result[4] ? " 4 trace_rx1" : "", result[5] ? " 5 trace_exp0" : "",
                     result[6] ? " 6 trace_exp1" : "", result[7] ? " 7 cnt_snap" : "", result[8] ? " 8 cnt_live" : "",
                     result[9] ? " 9 ctx_sts1" : "", result[10] ? " 10 ctx_multi" : "");
        end else begin
            $write("BIST PASS: March C- on %0d memories, BIST_DONE and TRACE_REWRITE set, BIST_RESULT 0, ", MEMORIES);
            $display("%0.1f us from start to BIST_DONE read, %0d SPI transfers", (bist_done_ns - bist_start_ns) / 1000.0,
                     transfers);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("BIST FAIL: no verdict after 2 ms");
        $finish;
    end

endmodule
