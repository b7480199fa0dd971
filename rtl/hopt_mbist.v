// March C- memory BIST for the eleven SRAMs, all tested at once through their BIST ports.
// One operation leaves per cycle on a broadcast bus over 512 addresses; 256-word macros ignore the upper half.
// Each macro's raw read data is registered beside the macro in the cycle after a read and compared with the
// expected background in the cycle after that, setting the macro's fail bit on any difference.

module hopt_mbist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [351:0] memory_dout,
    output reg          bist_en,
    output reg          bist_we,
    output reg          bist_re,
    output reg  [8:0]   bist_addr,
    output reg  [31:0]  bist_data,
    output reg          busy,
    output reg          done,
    output wire [10:0]  fail
);

    // the four trace memories have 512 words, the others 256
    localparam [10:0] WIDE_MEMORIES = 11'b000_0111_1000;
    localparam [2:0] ELEMENT_LAST = 3'd5;
    localparam [2:0] DRAIN_CYCLES = 3'd4;

    // march position
    reg        running;
    reg        draining;
    reg  [2:0] drain_count;
    reg  [2:0] element;
    reg        step;
    reg  [8:0] address;

    wire descending = (element == 3'd3) || (element == 3'd4);
    wire two_steps = (element != 3'd0) && (element != ELEMENT_LAST);
    wire op_read = (element != 3'd0) && !step;
    wire read_ones = (element == 3'd2) || (element == 3'd4);
    wire write_ones = (element == 3'd1) || (element == 3'd3);
    wire op_data = op_read ? read_ones : write_ones;
    wire address_last = descending ? (address == 9'd0) : (address == 9'd511);
    wire element_end = address_last && (!two_steps || step);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            draining <= 1'b0;
            drain_count <= 3'd0;
            element <= 3'd0;
            step <= 1'b0;
            address <= 9'd0;
            busy <= 1'b0;
            done <= 1'b0;
            bist_en <= 1'b0;
        end else begin
            if (start && !busy) begin
                busy <= 1'b1;
                done <= 1'b0;
                bist_en <= 1'b1;
                running <= 1'b1;
                element <= 3'd0;
                step <= 1'b0;
                address <= 9'd0;
            end

            // one operation per cycle
            if (running) begin
                if (two_steps && !step) begin
                    step <= 1'b1;
                end else begin
                    step <= 1'b0;

                    if (element_end) begin
                        if (element == ELEMENT_LAST) begin
                            running <= 1'b0;
                            draining <= 1'b1;
                            drain_count <= DRAIN_CYCLES;
                        end else begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
                        end
                    end else if (descending) begin
                        address <= address - 9'd1;
                    end else begin
                        address <= address + 9'd1;
                    end
                end
            end

            // last reads reach the fail bits
            if (draining) begin
                drain_count <= drain_count - 3'd1;

                if (drain_count == 3'd1) begin
                    draining <= 1'b0;
                    busy <= 1'b0;
                    done <= 1'b1;
                    bist_en <= 1'b0;
                end
            end
        end
    end

    // broadcast bus
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_we <= 1'b0;
            bist_re <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 32'd0;
        end else begin
            bist_we <= running && !op_read;
            bist_re <= running && op_read;
            bist_addr <= address;
            bist_data <= {32{op_data}};
        end
    end

    // expected read data, aligned with the captured macro output two cycles after the bus
    reg [1:0] check_valid;
    reg [1:0] check_ones;
    reg [1:0] check_upper;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 2'd0;
            check_ones <= 2'd0;
            check_upper <= 2'd0;
        end else begin
            check_valid <= {check_valid[0], bist_re};
            check_ones <= {check_ones[0], bist_data[0]};
            check_upper <= {check_upper[0], bist_addr[8]};
        end
    end

    // capture and compare per memory
    genvar n;
    generate
        for (n = 0; n < 11; n = n + 1) begin : g_memory
            reg  [31:0] dout_captured;
            reg         failed;
            wire        valid = check_valid[1];
            wire        ones = check_ones[1];
            wire        in_range = WIDE_MEMORIES[n] || !check_upper[1];
            wire        mismatch = (dout_captured != {32{ones}});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    dout_captured <= 32'd0;
                end else begin
                    dout_captured <= memory_dout[32*n+31:32*n];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    failed <= 1'b0;
                end else if (start && !busy) begin
                    failed <= 1'b0;
                end else if (valid && in_range && mismatch) begin
                    failed <= 1'b1;
                end
            end

            assign fail[n] = failed;
        end
    endgenerate

endmodule
