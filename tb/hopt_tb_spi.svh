// SPI master, mode 0

semaphore spi_port = new(1);
int spi_transfers = 0;

task automatic spi_bit(input bit mosi, output bit miso);
    spi_mosi = mosi;
    #(sck_ns / 2.0);
    spi_sck = 1'b1;
    miso = spi_miso;
    #(sck_ns / 2.0);
    spi_sck = 1'b0;
endtask

// the word in the core when the last bit of the latest transfer was taken
longint spi_last_seq = 0;

// model reads that bracket the moment the core samples a read
int spi_before_id = 0;
int spi_after_id = 0;

// one transfer; reads return the 32 data bits
task automatic spi_transfer(input bit read, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            input int bits = 0, input bit model_read = 1'b0, input int command = -1);
    logic [55:0] head;
    int total;
    head = {command >= 0 ? 8'(command) : (read ? 8'h03 : 8'h02), addr, read ? 32'd0 : wdata};
    total = bits > 0 ? bits : (read ? 64 : 56);
    spi_port.get();
    spi_cs_n = 1'b0;
    rdata = 32'd0;
    for (int i = 0; i < total; i++) begin
        bit in_bit;
        spi_bit(i < 56 ? head[55 - i] : 1'b0, in_bit);
        if (i == 23 && model_read) begin
            spi_before_id = model_op(OP_READ, addr, 32'd0, core_seq() - 8);
            spi_after_id = model_op(OP_READ, addr, 32'd0, core_seq() + 100);
        end
        if (read && i >= 32)
            rdata = {rdata[30:0], in_bit};
        else if (in_bit !== 1'b0)
            check(1'b0, $sformatf("spi_miso high outside the data bits, bit %0d of a transfer to %04x", i, addr));
    end
    spi_last_seq = core_seq();
    #(sck_ns / 2.0);
    spi_cs_n = 1'b1;
    #(sck_ns * 1.5);
    spi_transfers++;
    spi_port.put();
endtask

// a transfer with another command byte, or cut short after some bits: the chip must ignore it
task automatic spi_ignored(logic [7:0] command, logic [15:0] addr, logic [31:0] data, int bits);
    logic [31:0] unused;
    spi_transfer(1'b0, addr, data, unused, bits, 1'b0, command);
endtask

// a write and 136 more bits, with another write from bit 128 on that the chip must ignore
task automatic spi_long_write(logic [15:0] addr, logic [31:0] data, logic [15:0] ignored_addr,
                              logic [31:0] ignored_data);
    logic [191:0] bits = {8'h02, addr, data, 72'd0, 8'h02, ignored_addr, ignored_data, 8'd0};
    spi_port.get();
    spi_cs_n = 1'b0;
    for (int i = 0; i < 192; i++) begin
        bit in_bit;
        spi_bit(bits[191 - i], in_bit);
        if (i == 55)
            void'(model_op(OP_WRITE, addr, data, core_seq()));
        if (in_bit !== 1'b0)
            check(1'b0, $sformatf("spi_miso high in bit %0d of a long write", i));
    end
    #(sck_ns / 2.0);
    spi_cs_n = 1'b1;
    #(sck_ns * 1.5);
    spi_transfers++;
    spi_port.put();
endtask

task automatic spi_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, addr, data, unused);
endtask

task automatic spi_read(logic [15:0] addr, output logic [31:0] data);
    spi_transfer(1'b1, addr, 32'd0, data);
endtask

// a write that the model sees at the word where the core takes it
task automatic reg_write(logic [15:0] addr, logic [31:0] data, bit fuzzy = 1'b0);
    logic [31:0] unused;

    // the monitor can reach the word of the write before the transfer returns, so the exemption is also set
    // up front, where the 56th bit will land
    if (fuzzy) begin
        longint landing = sent_seq + longint'(56.0 * sck_ns / rx_ns);
        exempt_range(landing - EXEMPT_WORDS, landing + EXEMPT_WORDS);
    end
    spi_transfer(1'b0, addr, data, unused);
    void'(model_op(OP_WRITE, addr, data, core_seq()));
    if (fuzzy)
        exempt_around(core_seq());
endtask

logic [31:0] last_value = 0;

// a read compared with the model's value, which must be the same before and after the core samples it
task automatic reg_check(logic [15:0] addr, logic [31:0] mask = 32'hFFFFFFFF, string what = "", int tries = 4);
    for (int attempt = 0; attempt < tries; attempt++) begin
        logic [31:0] value;
        int earlier_id;
        int later_id;
        spi_transfer(1'b1, addr, 32'd0, value, 0, 1'b1);
        earlier_id = spi_before_id;
        later_id = spi_after_id;
        while (!op_result.exists(later_id))
            #100;
        if ((op_result[earlier_id] & mask) != (op_result[later_id] & mask)) begin
            op_result.delete(earlier_id);
            op_result.delete(later_id);
            continue;
        end
        last_value = value;
        check((value & mask) == (op_result[later_id] & mask),
              $sformatf("%s read %04x: %08x, model %08x (mask %08x)", what, addr, value, op_result[later_id], mask));
        op_result.delete(earlier_id);
        op_result.delete(later_id);
        return;
    end
    check(1'b0, $sformatf("%s read %04x: the model's value kept changing around the read", what, addr));
endtask

// a read and the model's value for it, for checks that name each byte; stable is 0 when the model's value
// kept changing around every try
task automatic reg_read_model(logic [15:0] addr, output logic [31:0] value, output logic [31:0] expected,
                              output bit stable, input int tries = 4);
    stable = 1'b0;
    for (int attempt = 0; attempt < tries && !stable; attempt++) begin
        int earlier_id;
        int later_id;
        spi_transfer(1'b1, addr, 32'd0, value, 0, 1'b1);
        earlier_id = spi_before_id;
        later_id = spi_after_id;
        while (!op_result.exists(later_id))
            #100;
        expected = op_result[later_id];
        stable = op_result[earlier_id] == op_result[later_id];
        op_result.delete(earlier_id);
        op_result.delete(later_id);
    end
    last_value = value;
endtask

// a read compared with a value that the bench knows
task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF, string what = "");
    logic [31:0] value;
    spi_read(addr, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s read %04x: %08x, expected %08x (mask %08x)", what, addr, value, expected, mask));
endtask

task automatic wait_status(int bit_index, bit level, real timeout_us, string what);
    logic [31:0] value;
    real start = $realtime;
    do begin
        spi_read(REG_STATUS, value);
        if (value[bit_index] == level)
            return;
    end while ($realtime - start < timeout_us * 1000.0);
    check(1'b0, $sformatf("STATUS bit %0d not %0d after %0.0f us (%s)", bit_index, level, timeout_us, what));
endtask
