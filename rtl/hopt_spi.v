// SPI mode 0 slave, sampled by the core clock.
// SCK, CS_N and MOSI pass through two-flop synchronisers and SCK edges are found from the synchronised level.
// A transfer is a command byte (0x02 write, 0x03 read), a 16-bit word address and 32 data bits, with a dummy
// byte before the data of a read, during which the register access is made.

module hopt_spi (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_en,
    output reg         access_req,
    output reg         access_we,
    output reg  [15:0] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_ack,
    input  wire [31:0] access_rdata
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ = 8'h03;

    // pin synchronisers
    wire       cs_n_sync;
    wire [1:0] sck_mosi_sync;

    hopt_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_sync_cs_n (
        .clk(clk),
        .rst_n(rst_n),
        .in(spi_cs_n),
        .out(cs_n_sync)
    );

    hopt_sync #(
        .WIDTH(2),
        .RESET_VALUE(1'b0)
    ) u_sync_sck_mosi (
        .clk(clk),
        .rst_n(rst_n),
        .in({spi_sck, spi_mosi}),
        .out(sck_mosi_sync)
    );

    wire sck_sync = sck_mosi_sync[1];
    wire mosi_sync = sck_mosi_sync[0];

    // SCK edges
    reg sck_prev;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sck_prev <= 1'b0;
        end else begin
            sck_prev <= sck_sync;
        end
    end

    wire selected = !cs_n_sync;
    wire sck_rise = selected && sck_sync && !sck_prev;
    wire sck_fall = selected && !sck_sync && sck_prev;

    // bit count and shift-in
    reg  [6:0]  bit_count;
    reg  [30:0] shift_in;
    reg         is_write;
    reg         is_read;
    wire [31:0] shift_next = {shift_in, mosi_sync};
    wire        command_done = sck_rise && (bit_count == 7'd7);
    wire        address_done = sck_rise && (bit_count == 7'd23);
    wire        data_done = sck_rise && (bit_count == 7'd55);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count <= 7'd0;
            shift_in <= 31'd0;
            is_write <= 1'b0;
            is_read <= 1'b0;
        end else if (!selected) begin
            bit_count <= 7'd0;
            is_write <= 1'b0;
            is_read <= 1'b0;
        end else if (sck_rise) begin
            shift_in <= shift_next[30:0];

            // bits past the end of a transfer are ignored
            if (bit_count != 7'd127) begin
                bit_count <= bit_count + 7'd1;
            end

            if (command_done) begin
                is_write <= (shift_next[7:0] == COMMAND_WRITE);
                is_read <= (shift_next[7:0] == COMMAND_READ);
            end
        end
    end

    // register access
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_req <= 1'b0;
            access_we <= 1'b0;
            access_addr <= 16'd0;
            access_wdata <= 32'd0;
        end else begin
            access_req <= 1'b0;

            if (address_done) begin
                access_addr <= shift_next[15:0];
            end

            // the read is made during the dummy byte
            if (address_done && is_read) begin
                access_req <= 1'b1;
                access_we <= 1'b0;
            end

            if (data_done && is_write) begin
                access_req <= 1'b1;
                access_we <= 1'b1;
                access_wdata <= shift_next;
            end
        end
    end

    // read data and MISO
    reg  [31:0] shift_out;
    reg         shifting;
    reg         miso_reg;
    reg         miso_en_reg;
    wire        data_phase = is_read && (bit_count[6:5] == 2'b01);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_out <= 32'd0;
            shifting <= 1'b0;
            miso_reg <= 1'b0;
            miso_en_reg <= 1'b0;
        end else begin
            miso_en_reg <= selected;

            if (!selected) begin
                shift_out <= 32'd0;
                shifting <= 1'b0;
                miso_reg <= 1'b0;
            end else begin
                if (sck_fall) begin
                    miso_reg <= data_phase && shift_out[31];
                end

                // the answer may come in the cycle of a falling edge during the dummy byte
                if (sck_fall && data_phase) begin
                    shift_out <= {shift_out[30:0], 1'b0};
                    shifting <= 1'b1;
                end else if (access_ack && is_read && !shifting) begin
                    shift_out <= access_rdata;
                end
            end
        end
    end

    assign spi_miso = miso_reg;
    assign spi_miso_en = miso_en_reg;

endmodule
