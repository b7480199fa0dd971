// Register file and register-bus master behind the SPI slave.
// Each SPI access is decoded once: ID, CTRL, STATUS, STICKY, BIST_RESULT, PATH and DELAY are answered here,
// slot-map registers and memory windows go out on the register bus and wait for the owner's acknowledge.
// The block also starts the memory BIST and orders the clearing sweeps after reset, datapath reset and BIST.

module hopt_regs #(
    parameter NUM_GROUPS = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,

    // access from the SPI slave
    input  wire                     access_req,
    input  wire                     access_we,
    input  wire [15:0]              access_addr,
    input  wire [31:0]              access_wdata,
    output reg                      access_ack,
    output reg  [31:0]              access_rdata,

    // register bus
    output reg                      bus_req,
    output reg                      bus_we,
    output reg  [15:0]              bus_addr,
    output reg  [31:0]              bus_wdata,
    input  wire                     bus_ack,
    input  wire [31:0]              bus_rdata,

    // control
    output reg                      ctrl_dp_reset,
    output reg                      ctrl_rx_reset,
    output reg                      ctrl_tx_reset,
    output reg                      bist_start,
    output reg                      snapshot_start,
    output reg                      sweep_start,
    output reg                      sweep_traces,

    // status levels
    input  wire                     aligned,
    input  wire                     rx_clk_lost,
    input  wire                     tx_clk_lost,
    input  wire                     tx_centred,
    input  wire                     bist_busy,
    input  wire                     bist_done,
    input  wire [10:0]              bist_fail,
    input  wire                     sweep_busy,
    input  wire                     snapshot_busy,
    input  wire                     trace_written,

    // sticky events, one-cycle pulses
    input  wire                     loa_event,
    input  wire                     j0_slip_event,
    input  wire                     rx_overflow,
    input  wire                     tx_underflow,
    input  wire                     tx_overflow,
    input  wire                     cnt_overflow,
    input  wire                     queue_overflow,
    input  wire                     rx_clk_loss,
    input  wire                     tx_clk_loss,

    // path and group status
    input  wire [47:0]              slot_is_head,
    input  wire [95:0]              ptr_state,
    input  wire [95:0]              conc_state,
    input  wire [479:0]             ptr_value,
    input  wire [47:0]              plm,
    input  wire [47:0]              uneq,
    input  wire [47:0]              rdi,
    input  wire [47:0]              tim,
    input  wire [47:0]              trace_accepted,
    input  wire [12*NUM_GROUPS-1:0] delay,
    input  wire [NUM_GROUPS-1:0]    delay_valid
);

    localparam [31:0] ID_VALUE = 32'h484F5054;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_DECODE = 2'd1;
    localparam [1:0] STATE_WAIT = 2'd2;

    // PATH and DELAY words
    wire [31:0] path_word [0:63];
    wire [31:0] delay_word [0:31];

    genvar t;
    generate
        for (t = 0; t < 64; t = t + 1) begin : g_path
            // a head reports its path, a member timeslot only its concatenation state
            if (t < 48) begin : g_used
                wire [31:0] head_word = {6'd0, ptr_value[10*t+9:10*t], 7'd0, trace_accepted[t], tim[t], rdi[t], uneq[t],
                                         plm[t], 2'd0, ptr_state[2*t+1:2*t]};
                wire [31:0] member_word = {28'd0, conc_state[2*t+1:2*t], 2'd0};

                assign path_word[t] = slot_is_head[t] ? head_word : member_word;
            end else begin : g_unused
                assign path_word[t] = 32'd0;
            end
        end

        for (t = 0; t < 32; t = t + 1) begin : g_delay
            if (t < NUM_GROUPS) begin : g_used
                assign delay_word[t] = {15'd0, delay_valid[t], 4'd0, delay[12*t+11:12*t]};
            end else begin : g_unused
                assign delay_word[t] = 32'd0;
            end
        end
    endgenerate

    // access decode
    reg  [1:0]  state;
    reg  [15:0] address;
    reg         write;
    reg  [31:0] wdata;

    wire [3:0]  page = address[15:12];
    wire        own_register = (address[15:3] == 13'd0) && (address[2:0] <= 3'd4);
    wire        slot_register = (address[15:6] == 10'b0000_0001_00) && (address[5:0] < 6'd48);
    wire        group_register = (address[15:7] == 9'b0000_0001_1) && (address[6:0] < 2 * NUM_GROUPS);
    wire        path_register = (address[15:6] == 10'b0000_0010_00) && (address[5:0] < 6'd48);
    wire        delay_register = (address[15:7] == 9'b0000_0010_1) && (address[6:0] < NUM_GROUPS);
    wire        overhead_window = (page == 4'h1) && (address[11:8] <= 4'h2);
    wire        received_trace_window = (page == 4'h2) && (address[11:10] == 2'b00);
    wire        expected_trace_window = (page == 4'h3) && (address[11:10] == 2'b00);
    wire        counter_window = (page == 4'h4) && (address[11:8] == 4'h0);
    wire        window = overhead_window || received_trace_window || expected_trace_window || counter_window;

    // only the expected traces take window writes
    wire        forward_window = window && (!write || expected_trace_window);
    wire        forward_slot_map = slot_register || group_register;

    // memories are unavailable while BIST or a sweep runs
    reg         sweep_pending;
    reg         sweep_pending_traces;
    reg  [1:0]  sweep_guard;
    wire        sweep_any = sweep_pending || (sweep_guard != 2'd0) || sweep_busy;
    wire        window_busy = bist_busy || sweep_any;

    // own registers
    reg  [10:0] sticky;
    reg         trace_rewrite;

    wire [31:0] ctrl_word = {29'd0, ctrl_tx_reset, ctrl_rx_reset, ctrl_dp_reset};
    wire [31:0] status_word = {22'd0, trace_rewrite, snapshot_busy, sweep_any, (|bist_fail), bist_done, bist_busy,
                               tx_centred, tx_clk_lost, rx_clk_lost, aligned};

    reg  [31:0] own_word;

    always @(*) begin
        case (address[2:0])
            3'd0: own_word = ID_VALUE;
            3'd1: own_word = ctrl_word;
            3'd2: own_word = status_word;
            3'd3: own_word = {21'd0, sticky};
            3'd4: own_word = {21'd0, bist_fail};
            default: own_word = 32'd0;
        endcase
    end

    reg  [31:0] local_word;

    always @(*) begin
        if (own_register) begin
            local_word = own_word;
        end else if (path_register) begin
            local_word = path_word[address[5:0]];
        end else if (delay_register) begin
            local_word = delay_word[address[4:0]];
        end else begin
            local_word = 32'd0;
        end
    end

    wire control_write = (state == STATE_DECODE) && write && own_register && (address[2:0] == 3'd1);
    wire sticky_write = (state == STATE_DECODE) && write && own_register && (address[2:0] == 3'd3);
    wire busy_answer = (state == STATE_DECODE) && window && window_busy;

    // BIST_START needs DP_RESET held before and through the write
    wire start_requested = control_write && wdata[4];
    wire start_taken = start_requested && ctrl_dp_reset && wdata[0] && !bist_busy;

    // access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            address <= 16'd0;
            write <= 1'b0;
            wdata <= 32'd0;
            access_ack <= 1'b0;
            access_rdata <= 32'd0;
            bus_req <= 1'b0;
            bus_we <= 1'b0;
            bus_addr <= 16'd0;
            bus_wdata <= 32'd0;
        end else begin
            access_ack <= 1'b0;
            bus_req <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (access_req) begin
                        address <= access_addr;
                        write <= access_we;
                        wdata <= access_wdata;
                        state <= STATE_DECODE;
                    end
                end

                STATE_DECODE: begin
                    if (forward_slot_map || (forward_window && !window_busy)) begin
                        bus_req <= 1'b1;
                        bus_we <= write;
                        bus_addr <= address;
                        bus_wdata <= wdata;
                        state <= STATE_WAIT;
                    end else begin
                        access_ack <= 1'b1;
                        access_rdata <= (window || write) ? 32'd0 : local_word;
                        state <= STATE_IDLE;
                    end
                end

                // STATE_WAIT, for the owner's answer
                default: begin
                    if (bus_ack) begin
                        access_ack <= 1'b1;
                        access_rdata <= bus_we ? 32'd0 : bus_rdata;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // CTRL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_dp_reset <= 1'b0;
            ctrl_rx_reset <= 1'b0;
            ctrl_tx_reset <= 1'b0;
            bist_start <= 1'b0;
            snapshot_start <= 1'b0;
        end else begin
            bist_start <= start_taken;
            snapshot_start <= control_write && wdata[5];

            if (control_write) begin
                ctrl_dp_reset <= wdata[0];
                ctrl_rx_reset <= wdata[1];
                ctrl_tx_reset <= wdata[2];
            end
        end
    end

    // STICKY, an event in the cycle of its clearing write stays set
    wire [10:0] sticky_events = {queue_overflow, tx_clk_loss, rx_clk_loss, cnt_overflow, start_requested && !start_taken,
                                 busy_answer, tx_overflow, tx_underflow, rx_overflow, j0_slip_event, loa_event};
    wire [10:0] sticky_clear = sticky_write ? wdata[10:0] : 11'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 11'd0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_events;
        end
    end

    // clearing sweeps
    reg  datapath_held;
    reg  bist_busy_prev;
    wire datapath_hold = ctrl_dp_reset || bist_busy;
    wire datapath_release = datapath_held && !datapath_hold;
    wire bist_end = bist_busy_prev && !bist_busy;
    wire sweep_issue = sweep_pending && !sweep_busy && !bist_busy && (sweep_guard == 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_held <= 1'b0;
            bist_busy_prev <= 1'b0;
            sweep_pending <= 1'b1;
            sweep_pending_traces <= 1'b1;
            sweep_guard <= 2'd0;
            sweep_start <= 1'b0;
            sweep_traces <= 1'b0;
        end else begin
            datapath_held <= datapath_hold;
            bist_busy_prev <= bist_busy;
            sweep_start <= 1'b0;

            // unit busy flags follow the start pulse after a cycle or two
            if (sweep_guard != 2'd0) begin
                sweep_guard <= sweep_guard - 2'd1;
            end

            if (sweep_issue) begin
                sweep_start <= 1'b1;
                sweep_traces <= sweep_pending_traces;
                sweep_guard <= 2'd3;
            end

            if (bist_end || datapath_release) begin
                sweep_pending <= 1'b1;
                sweep_pending_traces <= bist_end || (sweep_pending_traces && !sweep_issue);
            end else if (sweep_issue) begin
                sweep_pending <= 1'b0;
                sweep_pending_traces <= 1'b0;
            end
        end
    end

    // expected traces must be written again after chip reset and BIST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_rewrite <= 1'b1;
        end else if (bist_end) begin
            trace_rewrite <= 1'b1;
        end else if (trace_written) begin
            trace_rewrite <= 1'b0;
        end
    end

endmodule
