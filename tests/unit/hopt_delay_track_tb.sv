// Unit test of hopt_delay_track against a model of the multiframe table and the group trackers
`timescale 1ns/1ps

module hopt_delay_track_tb;

    localparam NUM_GROUPS = 16;

    reg                      clk = 1'b0;
    reg                      rst_n = 1'b0;
    reg                      dp_rst_n = 1'b0;
    reg                      mark_valid = 1'b0;
    reg  [31:0]              mark_data = 32'd0;
    reg  [3:0]               mark_poh = 4'd0;
    reg  [15:0]              mark_poh_row = 16'd0;
    reg  [23:0]              mark_head = 24'd0;
    reg  [11:0]              frame_count = 12'd0;
    reg  [47:0]              slot_vcat = 48'd0;
    reg  [48*NUM_GROUPS-1:0] group_mask = 0;
    reg                      bus_req = 1'b0;
    reg  [15:0]              bus_addr = 16'd0;
    reg                      sweep_start = 1'b0;

    wire                     bus_ack;
    wire [31:0]              bus_rdata;
    wire                     sweep_busy;
    wire [31:0]              mframe_dout;
    wire [12*NUM_GROUPS-1:0] delay;
    wire [NUM_GROUPS-1:0]    delay_valid;

    hopt_delay_track #(.NUM_GROUPS(NUM_GROUPS)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .dp_rst_n(dp_rst_n),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_poh(mark_poh),
        .mark_poh_row(mark_poh_row),
        .mark_head(mark_head),
        .frame_count(frame_count),
        .slot_vcat(slot_vcat),
        .group_mask(group_mask),
        .bus_req(bus_req),
        .bus_addr(bus_addr),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .sweep_start(sweep_start),
        .sweep_busy(sweep_busy),
        .bist_en(1'b0),
        .bist_we(1'b0),
        .bist_re(1'b0),
        .bist_addr(9'd0),
        .bist_data(32'd0),
        .mframe_dout(mframe_dout),
        .delay(delay),
        .delay_valid(delay_valid)
    );

    always #4 clk = !clk;

    // model
    reg  [31:0] table_model [0:255];
    reg         written [0:47];
    integer     lag [0:47];
    reg  [7:0]  sequence_number [0:47];

    reg     traffic_off = 1'b0;
    integer errors = 0;
    integer cycle = 0;
    integer worst_wait = 0;
    integer valid_groups;
    integer h;
    integer g;
    integer f;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function member(input integer head);
        integer group;
        begin
            member = slot_vcat[head];
            for (group = 0; group < NUM_GROUPS; group = group + 1) begin
                member = member | group_mask[48*group + head];
            end
        end
    endfunction

    // H4 byte of a member in frame f: its multiframe number runs lag frames behind the frame count
    task model_h4(input integer head, input integer frame, output [7:0] data);
        reg [11:0] mfi;
        begin
            mfi = 12'(frame - lag[head]);
            case (mfi[3:0])
                4'd0: data = {mfi[11:8], 4'd0};
                4'd1: data = {mfi[7:4], 4'd1};
                4'd14: data = {sequence_number[head][7:4], 4'd14};
                4'd15: data = {sequence_number[head][3:0], 4'd15};
                default: data = {4'(head + frame), mfi[3:0]};
            endcase
            if (member(head)) begin
                case (mfi[3:0])
                    4'd0: table_model[64 + head][7:4] = data[7:4];
                    4'd1: table_model[64 + head][3:0] = data[7:4];
                    4'd14: table_model[64 + head][11:8] = data[7:4];
                    4'd15: begin
                        table_model[head] = {table_model[64 + head][11:8], data[7:4], table_model[64 + head][7:0], 4'hF,
                                             12'(frame - {table_model[64 + head][7:0], 4'hF})};
                        written[head] = 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    endtask

    task bus_read(input [15:0] address, output [31:0] data);
        integer start;
        begin
            @(negedge clk);
            bus_addr = address;
            bus_req = 1'b1;
            start = cycle;
            @(negedge clk);
            bus_req = 1'b0;
            while (!bus_ack) begin
                @(negedge clk);
            end
            data = bus_rdata;
            if (cycle - start > worst_wait) begin
                worst_wait = cycle - start;
            end
        end
    endtask

    // one frame: all H4 bytes in 12 words, and the frame count moves on before the queue is empty
    task frame_h4(input integer frame, input integer gap);
        integer slot;
        integer lane;
        integer c;
        reg [7:0] data;
        begin
            frame_count = 12'(frame);
            for (slot = 0; slot < 12; slot = slot + 1) begin
                @(negedge clk);
                mark_valid = !traffic_off;
                mark_poh = traffic_off ? 4'd0 : 4'hF;
                mark_poh_row = 16'h5555;
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    mark_head[6*lane +: 6] = 4 * slot + lane;
                    if (!traffic_off) begin
                        model_h4(4 * slot + lane, frame, data);
                    end
                    mark_data[31-8*lane -: 8] = data;
                end
            end
            @(negedge clk);
            mark_valid = 1'b0;
            mark_poh = 4'd0;
            frame_count = 12'(frame + 1);
            for (c = 0; c < gap; c = c + 1) begin
                @(negedge clk);
            end
        end
    endtask

    // reads that race the traffic, for the wait bound only
    reg racing = 1'b0;
    reg [31:0] race_data;

    initial begin
        while (1) begin
            repeat (29) @(negedge clk);
            if (racing) begin
                bus_read(16'h1200 + 16'($urandom % 256), race_data);
            end
        end
    end

    task sweep;
        begin
            @(negedge clk);
            sweep_start = 1'b1;
            @(negedge clk);
            sweep_start = 1'b0;
            while (sweep_busy) begin
                @(negedge clk);
            end
        end
    endtask

    // a reset in the middle of the traffic, and a read in the first cycle after it ends
    reg reset_armed = 1'b0;
    reg reset_chip = 1'b0;
    integer reset_start;

    initial begin
        while (1) begin
            @(negedge clk);
            if (reset_armed) begin
                repeat (700) @(negedge clk);
                traffic_off = 1'b1;
                dp_rst_n = 1'b0;
                if (reset_chip) begin
                    rst_n = 1'b0;
                end
                @(negedge clk);
                if (delay !== 0 || delay_valid !== 0 || sweep_busy !== 1'b0) begin
                    $display("ERROR outputs not cleared by the reset");
                    errors = errors + 1;
                end
                repeat (3) @(negedge clk);
                dp_rst_n = 1'b1;
                rst_n = 1'b1;
                bus_addr = 16'h1200;
                bus_req = 1'b1;
                reset_start = cycle;
                @(negedge clk);
                bus_req = 1'b0;
                while (!bus_ack && cycle - reset_start < 20) begin
                    @(negedge clk);
                end
                if (!bus_ack) begin
                    $display("ERROR no answer to a read in the first cycle after the reset");
                    errors = errors + 1;
                end
                reset_armed = 1'b0;
            end
        end
    end

    task reset_in_traffic(input reg chip, input integer first);
        integer frame;
        integer word;
        begin
            reset_chip = chip;
            reset_armed = 1'b1;
            for (frame = first; frame < first + 4; frame = frame + 1) begin
                frame_h4(frame, 300);
            end
            while (reset_armed) begin
                @(negedge clk);
            end
            repeat (100) @(negedge clk);
            traffic_off = 1'b0;
            for (word = 0; word < 256; word = word + 1) begin
                table_model[word] = 32'd0;
            end
            for (word = 0; word < 48; word = word + 1) begin
                written[word] = 1'b0;
            end
            sweep;
            check_table;
            for (frame = first + 4; frame < first + 44; frame = frame + 1) begin
                frame_h4(frame, 300);
                check_groups(frame);
            end
            check_table;
        end
    endtask

    task check_groups(input integer frame);
        integer group;
        integer head;
        reg     seen;
        reg     complete;
        reg [11:0] reference;
        reg signed [11:0] relative;
        reg signed [11:0] lowest;
        reg signed [11:0] highest;
        reg [11:0] result;
        begin
            valid_groups = 0;
            for (group = 0; group < NUM_GROUPS; group = group + 1) begin
                seen = 1'b0;
                complete = 1'b1;
                reference = 12'd0;
                lowest = 12'sd0;
                highest = 12'sd0;
                for (head = 0; head < 48; head = head + 1) begin
                    if (group_mask[48*group + head]) begin
                        complete = complete && written[head];
                        if (!seen) begin
                            seen = 1'b1;
                            reference = table_model[head][11:0];
                        end else begin
                            relative = table_model[head][11:0] - reference;
                            if (relative < lowest) begin
                                lowest = relative;
                            end
                            if (relative > highest) begin
                                highest = relative;
                            end
                        end
                    end
                end
                result = seen ? highest - lowest : 12'd0;
                if (delay_valid[group] !== (seen && complete) || delay[12*group +: 12] !== result) begin
                    $display("ERROR frame %0d group %0d: delay %0d valid %b, model %0d %b", frame, group,
                             delay[12*group +: 12], delay_valid[group], result, seen && complete);
                    errors = errors + 1;
                end
                if (seen && complete) begin
                    valid_groups = valid_groups + 1;
                end
            end
        end
    endtask

    task check_table;
        integer word;
        reg [31:0] data;
        begin
            for (word = 0; word < 256; word = word + 1) begin
                bus_read(16'h1200 + 16'(word), data);
                if (data !== table_model[word]) begin
                    $display("ERROR table word %0d: %08x, model %08x", word, data, table_model[word]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    initial begin
        for (h = 0; h < 256; h = h + 1) begin
            table_model[h] = 32'd0;
        end
        for (h = 0; h < 48; h = h + 1) begin
            written[h] = 1'b0;
            // lags around zero, so that some phases wrap below zero
            lag[h] = (h * 37) % 50 - 20;
            sequence_number[h] = 8'(h * 5 + 1);
        end
        // group 0 holds every path, group g > 0 every path h with h mod (g + 1) = 1, the last group none
        for (g = 0; g < NUM_GROUPS - 1; g = g + 1) begin
            for (h = 0; h < 48; h = h + 1) begin
                group_mask[48*g + h] = (g == 0) || (h % (g + 1) == 1);
            end
        end
        group_mask[48*0 + 47] = 1'b0;
        group_mask[48*0 + 46] = 1'b0;
        slot_vcat[46] = 1'b1;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        dp_rst_n = 1'b1;

        sweep;

        racing = 1'b1;
        for (f = 4080; f < 4160; f = f + 1) begin
            frame_h4(f, (f % 16 == 3) ? 1068 : 300);
            check_groups(f);
        end
        racing = 1'b0;
        repeat (100) @(negedge clk);
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin
            $display("group %0d: delay %0d valid %b", g, delay[12*g +: 12], delay_valid[g]);
        end
        check_table;

        reset_in_traffic(1'b0, 4160);
        $display("datapath reset in traffic: %0d groups valid, %0d errors so far", valid_groups, errors);
        reset_in_traffic(1'b1, 4204);
        $display("chip reset in traffic: %0d groups valid, %0d errors so far", valid_groups, errors);

        if (worst_wait > 6) begin
            $display("ERROR register-bus read waited %0d cycles", worst_wait);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS hopt_delay_track (%0d groups valid, request to acknowledge at most %0d cycles)",
                     valid_groups, worst_wait);
        end else begin
            $display("FAIL hopt_delay_track: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL hopt_delay_track: watchdog");
        $finish;
    end

endmodule
