// Unit test of hopt_slot_map: register access, head flags, B3 restarts and the group range

`timescale 1ns/1ps

module slot_map_tb;

    reg clk = 1'b0;
    reg rst_n;

    // from unknown to low, so that the asynchronous reset acts at once in every simulator
    initial begin
        rst_n = 1'b0;
    end

    always #4.35 clk = ~clk;

    reg         bus_req = 1'b0;
    reg         bus_we = 1'b0;
    reg  [15:0] bus_addr = 16'd0;
    reg  [31:0] bus_wdata = 32'd0;

    wire         small_ack;
    wire [31:0]  small_rdata;
    wire [95:0]  small_type;
    wire [47:0]  small_vcat;
    wire [47:0]  small_trace_en;
    wire [383:0] small_c2;
    wire [47:0]  small_is_head;
    wire [383:0] small_groups;
    wire [47:0]  small_restart;

    hopt_slot_map #(
        .NUM_GROUPS(8)
    ) u_small (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .slot_map_ack(small_ack),
        .slot_map_rdata(small_rdata),
        .slot_type(small_type),
        .slot_vcat(small_vcat),
        .slot_trace_en(small_trace_en),
        .slot_c2(small_c2),
        .slot_is_head(small_is_head),
        .group_mask(small_groups),
        .map_restart(small_restart)
    );

    wire          large_ack;
    wire [31:0]   large_rdata;
    wire [95:0]   large_type;
    wire [47:0]   large_vcat;
    wire [47:0]   large_trace_en;
    wire [383:0]  large_c2;
    wire [47:0]   large_is_head;
    wire [1151:0] large_groups;
    wire [47:0]   large_restart;

    hopt_slot_map #(
        .NUM_GROUPS(24)
    ) u_large (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .slot_map_ack(large_ack),
        .slot_map_rdata(large_rdata),
        .slot_type(large_type),
        .slot_vcat(large_vcat),
        .slot_trace_en(large_trace_en),
        .slot_c2(large_c2),
        .slot_is_head(large_is_head),
        .group_mask(large_groups),
        .map_restart(large_restart)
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

    // a restart pulse is one cycle long, the fourth cycle after the write
    reg [47:0] restart_seen = 48'd0;

    always @(posedge clk) begin
        if (rst_n) begin
            restart_seen = restart_seen | small_restart;
            if (small_restart !== large_restart) begin
                fail("restart differs between sizes");
            end
        end
    end

    task bus_write(input [15:0] addr, input [31:0] data);
        begin
            @(negedge clk);
            bus_req = 1'b1;
            bus_we = 1'b1;
            bus_addr = addr;
            bus_wdata = data;
            @(negedge clk);
            bus_req = 1'b0;
            bus_we = 1'b0;
            bus_wdata = 32'hFFFF_FFFF;
            if (!small_ack || !large_ack) begin
                fail("write not acknowledged");
            end
            @(negedge clk);
        end
    endtask

    task bus_read(input [15:0] addr, output [31:0] small_data, output [31:0] large_data, output acknowledged);
        begin
            @(negedge clk);
            bus_req = 1'b1;
            bus_we = 1'b0;
            bus_addr = addr;
            @(negedge clk);
            bus_req = 1'b0;
            small_data = small_rdata;
            large_data = large_rdata;
            acknowledged = small_ack && large_ack;
            @(negedge clk);
            if (small_ack || large_ack || small_rdata != 32'd0 || large_rdata != 32'd0) begin
                fail("acknowledge or data longer than a cycle");
            end
        end
    endtask

    function [5:0] head_of(input [5:0] timeslot, input [1:0] path_type);
        begin
            case (path_type)
                2'd0: head_of = timeslot;
                2'd1: head_of = timeslot % 16;
                2'd2: head_of = 6'd4 * ((timeslot % 16) / 4);
                default: head_of = 6'd0;
            endcase
        end
    endfunction

    reg [1:0]  model_type [0:47];
    reg [31:0] small_data;
    reg [31:0] large_data;
    reg        acknowledged;
    reg [47:0] expected_restart;
    reg [31:0] value;
    integer    t;
    integer    g;
    integer    trial;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // reset values: every timeslot an STS-1 head
        if (small_type !== 96'd0 || small_c2 !== 384'd0 || small_is_head !== {48{1'b1}} || small_groups !== 384'd0) begin
            fail("reset values");
        end
        for (t = 0; t < 48; t = t + 1) begin
            model_type[t] = 2'd0;
        end

        // SLOT words: fields, head flags and restarts of the old and the new head
        for (trial = 0; trial < 400; trial = trial + 1) begin
            t = (trial * 7 + trial / 48) % 48;
            value = {16'hA5A5, 8'(trial * 13), 4'hF, 2'(trial / 3), 2'(trial % 4)};
            restart_seen = 48'd0;
            expected_restart = 48'd0;
            expected_restart[head_of(t, model_type[t])] = 1'b1;
            expected_restart[head_of(t, value[1:0])] = 1'b1;
            bus_write(16'h0100 + t, value);
            @(negedge clk);
            model_type[t] = value[1:0];
            if (restart_seen !== 48'd0) begin
                fail("restart before the first word marked with the new map");
            end
            repeat (3) @(negedge clk);
            if (restart_seen !== expected_restart) begin
                fail("restart of the old and the new head");
            end
            if (small_type[2*t +: 2] !== value[1:0] || small_vcat[t] !== value[2] || small_trace_en[t] !== value[3]
                || small_c2[8*t +: 8] !== value[15:8]) begin
                fail("slot outputs");
            end
            bus_read(16'h0100 + t, small_data, large_data, acknowledged);
            if (!acknowledged || small_data !== {16'd0, value[15:8], 4'd0, value[3:0]} || large_data !== small_data) begin
                fail("slot readback");
            end
        end
        for (t = 0; t < 48; t = t + 1) begin
            if (small_is_head[t] !== (head_of(t, model_type[t]) == t)) begin
                fail("head flag");
            end
        end

        // group masks exist up to NUM_GROUPS; the rest of the range reads 0
        @(negedge clk);
        restart_seen = 48'd0;
        for (g = 0; g < 24; g = g + 1) begin
            bus_write(16'h0180 + 2 * g, 32'h1000_0001 * (g + 1));
            bus_write(16'h0181 + 2 * g, 32'hFFFF_0000 | (g + 16'h0100));
        end
        for (g = 0; g < 24; g = g + 1) begin
            bus_read(16'h0180 + 2 * g, small_data, large_data, acknowledged);
            if (!acknowledged || large_data !== 32'h1000_0001 * (g + 1)
                || small_data !== (g < 8 ? 32'h1000_0001 * (g + 1) : 32'd0)) begin
                fail("group low readback");
            end
            bus_read(16'h0181 + 2 * g, small_data, large_data, acknowledged);
            if (!acknowledged || large_data !== (g + 32'h0100) || small_data !== (g < 8 ? g + 32'h0100 : 32'd0)) begin
                fail("group high readback");
            end
            value = 32'h1000_0001 * (g + 1);
            if (large_groups[48*g +: 48] !== {g[15:0] + 16'h0100, value}) begin
                fail("group mask output");
            end
        end
        if (restart_seen !== 48'd0) begin
            fail("restart on a group write");
        end

        // addresses outside the unit are not answered
        bus_read(16'h0130, small_data, large_data, acknowledged);
        if (small_ack || large_ack || acknowledged) begin
            fail("answer outside the slot range");
        end
        bus_read(16'h01B0, small_data, large_data, acknowledged);
        if (acknowledged) begin
            fail("answer outside the group range");
        end

        if (errors == 0) begin
            $display("PASS slot_map_tb");
        end else begin
            $display("FAIL slot_map_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
