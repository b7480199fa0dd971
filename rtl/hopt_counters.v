// Path counters: live counters in u_cnt_live, snapshot copy in u_cnt_snap, each 48 paths x 5 words.
//
// B3 and REI increments from the overhead unit and pointer events wait in one queue of 64 entries. Pointer
// pulses are first held in a pending flag per path and kind, which a scanner moves into the queue. A
// read-modify-write engine serves one operation per two cycles, an increment or else a snapshot copy step, and
// forwards its own last write to the next operation when both hit one word. A copy step writes the old
// value to the snapshot memory and zero to the live counter, so every increment lands on one side of it.

module hopt_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         dp_rst_n,

    // increments from the overhead unit: kind 0 is B3 bit errors, 1 is REI
    input  wire         poh_event_valid,
    input  wire         poh_event_kind,
    input  wire [5:0]   poh_event_head,
    input  wire [3:0]   poh_event_count,

    // pointer events per head timeslot
    input  wire [47:0]  ptr_inc,
    input  wire [47:0]  ptr_dec,
    input  wire [47:0]  ptr_ndf,

    // snapshot command and status
    input  wire         snapshot_start,
    output reg          snapshot_busy,
    output reg          cnt_overflow,

    // register bus, window 0x4000 to 0x40FF
    input  wire         bus_req,
    input  wire [15:0]  bus_addr,
    output reg          bus_ack,
    output reg  [31:0]  bus_rdata,

    // clearing sweep
    input  wire         sweep_start,
    output reg          sweep_busy,

    // memory BIST
    input  wire         bist_en,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [8:0]   bist_addr,
    input  wire [31:0]  bist_data,
    output wire [31:0]  cnt_live_dout,
    output wire [31:0]  cnt_snap_dout
);

    localparam [6:0] QUEUE_DEPTH = 7'd64;
    localparam [7:0] LAST_COUNTER = 8'd239;

    // slot phase: issue edges start an operation, finish edges write it back
    reg  slot_phase;
    wire issue_edge = !slot_phase;
    wire finish_edge = slot_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase <= 1'b0;
        end else begin
            slot_phase <= !slot_phase;
        end
    end

    // pending pointer events, word 96 + 48 * kind + head
    reg  [47:0] pending_inc;
    reg  [47:0] pending_dec;
    reg  [47:0] pending_ndf;
    reg  [5:0]  scan_head;

    wire        scan_inc = pending_inc[scan_head];
    wire        scan_dec = pending_dec[scan_head];
    wire        scan_ndf = pending_ndf[scan_head];
    wire        scan_any = scan_inc || scan_dec || scan_ndf;

    // queue of 64 increments, address and amount
    reg  [12*64-1:0] queue_entries;
    reg  [5:0]       queue_write;
    reg  [5:0]       queue_read;
    reg  [6:0]       queue_fill;

    wire        queue_full = (queue_fill == QUEUE_DEPTH);
    wire        queue_ready = (queue_fill != 7'd0);
    wire [11:0] queue_head = queue_entries[12*queue_read +: 12];
    wire [7:0]  poh_address = poh_event_kind ? {2'b00, poh_event_head} + 8'd48 : {2'b00, poh_event_head};
    wire [7:0]  scan_base = scan_inc ? 8'd96 : scan_dec ? 8'd144 : 8'd192;
    wire [7:0]  scan_address = scan_base + {2'b00, scan_head};
    wire        pointer_push = !poh_event_valid && !queue_full && scan_any;
    wire [47:0] scan_bit = 48'd1 << scan_head;
    wire [47:0] clear_inc = {48{pointer_push && scan_inc}} & scan_bit;
    wire [47:0] clear_dec = {48{pointer_push && !scan_inc && scan_dec}} & scan_bit;
    wire [47:0] clear_ndf = {48{pointer_push && !scan_inc && !scan_dec}} & scan_bit;
    wire        queue_push = (poh_event_valid && !queue_full) || pointer_push;
    wire [11:0] push_entry = poh_event_valid ? {poh_address, poh_event_count} : {scan_address, 4'd1};
    wire        queue_pop;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pending_inc <= 48'd0;
            pending_dec <= 48'd0;
            pending_ndf <= 48'd0;
            scan_head <= 6'd0;
        end else begin
            pending_inc <= (pending_inc & ~clear_inc) | ptr_inc;
            pending_dec <= (pending_dec & ~clear_dec) | ptr_dec;
            pending_ndf <= (pending_ndf & ~clear_ndf) | ptr_ndf;

            if (!scan_any) begin
                scan_head <= (scan_head == 6'd47) ? 6'd0 : scan_head + 6'd1;
            end
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            queue_entries <= {12*64{1'b0}};
            queue_write <= 6'd0;
            queue_read <= 6'd0;
            queue_fill <= 7'd0;
            cnt_overflow <= 1'b0;
        end else begin
            cnt_overflow <= poh_event_valid && queue_full;

            if (queue_push) begin
                // decode the pointer, since Verilator misreads the negative shift that Yosys makes of an indexed write
                for (integer entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
                    if (queue_write == entry[5:0]) begin
                        queue_entries[12*entry +: 12] <= push_entry;
                    end
                end

                queue_write <= queue_write + 6'd1;
            end

            if (queue_pop) begin
                queue_read <= queue_read + 6'd1;
            end

            if (queue_push && !queue_pop) begin
                queue_fill <= queue_fill + 7'd1;
            end else if (queue_pop && !queue_push) begin
                queue_fill <= queue_fill - 7'd1;
            end
        end
    end

    // register-bus reads of the snapshot take the next issue edge
    wire window_hit = bus_req && (bus_addr[15:8] == 8'h40);
    reg  read_pending;
    wire read_issue = issue_edge && read_pending;

    // snapshot copy in the slots that increments leave free
    reg        copy_active;
    reg  [7:0] copy_address;

    wire engine_issue = issue_edge && !sweep_busy && (copy_active || queue_ready);
    wire take_copy = copy_active && !queue_ready;
    assign queue_pop = engine_issue && !take_copy;

    wire [7:0] issue_address = take_copy ? copy_address : queue_head[11:4];

    // operation in its read cycle and in the merge stage (two cycles later)
    reg        op_valid;
    reg        op_copy;
    reg  [7:0] op_address;
    reg  [3:0] op_amount;
    reg        op_forward;

    reg        merge_valid;
    reg        merge_copy;
    reg  [7:0] merge_address;
    reg  [3:0] merge_amount;
    reg        merge_forward;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            copy_active <= 1'b0;
            copy_address <= 8'd0;
            snapshot_busy <= 1'b0;
            op_valid <= 1'b0;
            op_copy <= 1'b0;
            op_address <= 8'd0;
            op_amount <= 4'd0;
            op_forward <= 1'b0;
            merge_valid <= 1'b0;
            merge_copy <= 1'b0;
            merge_address <= 8'd0;
            merge_amount <= 4'd0;
            merge_forward <= 1'b0;
        end else begin
            if (snapshot_start && !snapshot_busy) begin
                snapshot_busy <= 1'b1;
                copy_active <= 1'b1;
                copy_address <= 8'd0;
            end else if (engine_issue && take_copy) begin
                copy_address <= copy_address + 8'd1;
                if (copy_address == LAST_COUNTER) begin
                    copy_active <= 1'b0;
                end
            end

            // busy ends when the last copy step is written
            if (finish_edge && merge_valid && merge_copy && merge_address == LAST_COUNTER) begin
                snapshot_busy <= 1'b0;
            end

            if (issue_edge) begin
                op_valid <= engine_issue;
                op_copy <= take_copy;
                op_address <= issue_address;
                op_amount <= queue_head[3:0];
                op_forward <= op_valid && (op_address == issue_address);
                merge_valid <= op_valid;
                merge_copy <= op_copy;
                merge_address <= op_address;
                merge_amount <= op_amount;
                merge_forward <= op_forward;
            end
        end
    end

    // macro outputs, registered with nothing in front
    reg [31:0] live_q;
    reg [31:0] snap_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_q <= 32'd0;
            snap_q <= 32'd0;
        end else begin
            live_q <= cnt_live_dout;
            snap_q <= cnt_snap_dout;
        end
    end

    // merge stage: the previous operation's write is not yet in the array when both hit one word
    reg  [31:0] live_din;
    wire        merge_done = finish_edge && merge_valid;
    wire [31:0] merge_old = merge_forward ? live_din : live_q;
    wire [32:0] merge_sum = {1'b0, merge_old} + {29'd0, merge_amount};
    wire [31:0] merge_new = merge_copy ? 32'd0 : merge_sum[32] ? 32'hFFFF_FFFF : merge_sum[31:0];

    // clearing sweep, waiting for a write in flight and for a read already requested
    reg  [7:0] sweep_address;
    wire       sweep_write = sweep_busy && !read_issue && !merge_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_busy <= 1'b0;
            sweep_address <= 8'd0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep_write) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'hFF) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // live memory port
    reg       live_men;
    reg       live_wen;
    reg       live_ren;
    reg [7:0] live_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_men <= 1'b0;
            live_wen <= 1'b0;
            live_ren <= 1'b0;
            live_addr <= 8'd0;
            live_din <= 32'd0;
        end else begin
            live_men <= 1'b0;
            live_wen <= 1'b0;
            live_ren <= 1'b0;

            if (merge_done) begin
                live_men <= 1'b1;
                live_wen <= 1'b1;
                live_addr <= merge_address;
                live_din <= merge_new;
            end else if (sweep_write) begin
                live_men <= 1'b1;
                live_wen <= 1'b1;
                live_addr <= sweep_address;
                live_din <= 32'd0;
            end else if (engine_issue) begin
                live_men <= 1'b1;
                live_ren <= 1'b1;
                live_addr <= issue_address;
            end
        end
    end

    // snapshot memory port
    reg        snap_men;
    reg        snap_wen;
    reg        snap_ren;
    reg  [7:0] snap_addr;
    reg  [31:0] snap_din;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_men <= 1'b0;
            snap_wen <= 1'b0;
            snap_ren <= 1'b0;
            snap_addr <= 8'd0;
            snap_din <= 32'd0;
        end else begin
            snap_men <= 1'b0;
            snap_wen <= 1'b0;
            snap_ren <= 1'b0;

            if (merge_done && merge_copy) begin
                snap_men <= 1'b1;
                snap_wen <= 1'b1;
                snap_addr <= merge_address;
                snap_din <= merge_old;
            end else if (read_issue) begin
                snap_men <= 1'b1;
                snap_ren <= 1'b1;
                snap_addr <= bus_addr[7:0];
            end else if (sweep_write) begin
                snap_men <= 1'b1;
                snap_wen <= 1'b1;
                snap_addr <= sweep_address;
                snap_din <= 32'd0;
            end
        end
    end

    // register-bus answer, three cycles after the read is issued
    reg [2:0] read_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_stage <= 3'd0;
            bus_ack <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            if (window_hit) begin
                read_pending <= 1'b1;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end

            read_stage <= {read_stage[1:0], read_issue};
            bus_ack <= read_stage[2];
            bus_rdata <= read_stage[2] ? snap_q : 32'd0;
        end
    end

    // macros
    wire bist_men = (bist_we || bist_re) && !bist_addr[8];

    hopt_sram_256x32 u_cnt_live (
        .clk(clk),
        .men(live_men),
        .wen(live_wen),
        .ren(live_ren),
        .addr(live_addr),
        .din(live_din),
        .bm(32'hFFFF_FFFF),
        .dout(cnt_live_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr[7:0]),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

    hopt_sram_256x32 u_cnt_snap (
        .clk(clk),
        .men(snap_men),
        .wen(snap_wen),
        .ren(snap_ren),
        .addr(snap_addr),
        .din(snap_din),
        .bm(32'hFFFF_FFFF),
        .dout(cnt_snap_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_we),
        .bist_ren(bist_re),
        .bist_addr(bist_addr[7:0]),
        .bist_din(bist_data),
        .bist_bm(32'hFFFF_FFFF)
    );

endmodule
