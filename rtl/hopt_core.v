// Dauphin-HOPT core: datapath, path monitors, SPI control, memory BIST, clock monitors and resets

module hopt_core #(
    parameter NUM_GROUPS = 8
) (
    input  wire        clk,
    input  wire        rx_clk,
    input  wire        tx_clk,
    input  wire        rst_n,
    input  wire [31:0] rx_data,
    input  wire        rx_j0,
    output wire [31:0] tx_data,
    output wire [3:0]  tx_spe,
    output wire [3:0]  tx_j1,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,
    input  wire        scan_en,
    input  wire        test_mode
);

    // chains are stitched by the flow after placement
    assign scan_out = 16'd0;

    // clock monitors and resets
    wire core_rst_n;
    wire dp_rst_n;
    wire rx_rst_n;
    wire rx_reset;
    wire tx_rst_n;
    wire tx_reset;
    wire rx_clk_lost;
    wire rx_clk_loss;
    wire tx_clk_lost;
    wire tx_clk_loss;
    wire ctrl_dp_reset;
    wire ctrl_rx_reset;
    wire ctrl_tx_reset;
    wire bist_busy;

    hopt_clock_monitor u_rx_clock_monitor (
        .clk(clk),
        .rst_n(core_rst_n),
        .line_clk(rx_clk),
        .pad_rst_n(rst_n),
        .test_mode(test_mode),
        .lost(rx_clk_lost),
        .loss_event(rx_clk_loss)
    );

    hopt_clock_monitor u_tx_clock_monitor (
        .clk(clk),
        .rst_n(core_rst_n),
        .line_clk(tx_clk),
        .pad_rst_n(rst_n),
        .test_mode(test_mode),
        .lost(tx_clk_lost),
        .loss_event(tx_clk_loss)
    );

    hopt_reset_ctrl u_reset_ctrl (
        .clk(clk),
        .rx_clk(rx_clk),
        .tx_clk(tx_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .ctrl_dp_reset(ctrl_dp_reset),
        .ctrl_rx_reset(ctrl_rx_reset),
        .ctrl_tx_reset(ctrl_tx_reset),
        .bist_busy(bist_busy),
        .rx_clk_lost(rx_clk_lost),
        .tx_clk_lost(tx_clk_lost),
        .core_rst_n(core_rst_n),
        .dp_rst_n(dp_rst_n),
        .rx_rst_n(rx_rst_n),
        .rx_reset(rx_reset),
        .tx_rst_n(tx_rst_n),
        .tx_reset(tx_reset)
    );

    // register bus
    wire        bus_req;
    wire        bus_we;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        slot_map_ack;
    wire [31:0] slot_map_rdata;
    wire        poh_ack;
    wire [31:0] poh_rdata;
    wire        trace_ack;
    wire [31:0] trace_rdata;
    wire        delay_track_ack;
    wire [31:0] delay_track_rdata;
    wire        counters_ack;
    wire [31:0] counters_rdata;

    // units answer only their own addresses, so their answers are ORed
    wire        bus_ack = slot_map_ack || poh_ack || trace_ack || delay_track_ack || counters_ack;
    wire [31:0] bus_rdata = slot_map_rdata | poh_rdata | trace_rdata | delay_track_rdata | counters_rdata;

    // clearing sweep and BIST
    wire        sweep_start;
    wire        sweep_traces;
    wire        path_ctx_sweep_busy;
    wire        poh_sweep_busy;
    wire        trace_sweep_busy;
    wire        delay_track_sweep_busy;
    wire        counters_sweep_busy;
    wire        sweep_busy = path_ctx_sweep_busy || poh_sweep_busy || trace_sweep_busy || delay_track_sweep_busy
                             || counters_sweep_busy;
    wire        bist_start;
    wire        bist_en;
    wire        bist_we;
    wire        bist_re;
    wire [8:0]  bist_addr;
    wire [31:0] bist_data;
    wire        bist_done;
    wire [10:0] bist_fail;
    wire [31:0] poh_live_dout;
    wire [31:0] poh_accepted_dout;
    wire [31:0] mframe_dout;
    wire [31:0] trace_rx0_dout;
    wire [31:0] trace_rx1_dout;
    wire [31:0] trace_exp0_dout;
    wire [31:0] trace_exp1_dout;
    wire [31:0] cnt_snap_dout;
    wire [31:0] cnt_live_dout;
    wire [31:0] ctx_sts1_dout;
    wire [31:0] ctx_multi_dout;

    // receive FIFO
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
        .rst_n(core_rst_n),
        .rx_reset(rx_reset),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_j0(rd_j0),
        .overflow(rx_overflow)
    );

    // frame position
    wire        pos_valid;
    wire [31:0] pos_data;
    wire [3:0]  pos_slot;
    wire [6:0]  pos_column;
    wire [3:0]  pos_row_offset;
    wire        pos_payload;
    wire        pos_h1;
    wire        pos_h2;
    wire        pos_h3;
    wire        pos_stuff;
    wire        pos_aligned;
    wire        align_lost;
    wire        align_lost_marked;
    wire        mark_valid;
    wire [31:0] mark_data;
    wire [3:0]  mark_row;
    wire [10:0] mark_word;
    wire        mark_j0;
    wire        aligned;
    wire        loa_event;
    wire        j0_slip_event;
    wire [11:0] frame_count;

    hopt_frame u_frame (
        .clk(clk),
        .dp_rst_n(dp_rst_n),
        .rx_reset(rx_reset),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_j0(rd_j0),
        .pos_valid(pos_valid),
        .pos_data(pos_data),
        .pos_slot(pos_slot),
        .pos_column(pos_column),
        .pos_row_offset(pos_row_offset),
        .pos_payload(pos_payload),
        .pos_h1(pos_h1),
        .pos_h2(pos_h2),
        .pos_h3(pos_h3),
        .pos_stuff(pos_stuff),
        .pos_aligned(pos_aligned),
        .align_lost(align_lost),
        .align_lost_marked(align_lost_marked),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_row(mark_row),
        .mark_word(mark_word),
        .mark_j0(mark_j0),
        .aligned(aligned),
        .loa_event(loa_event),
        .j0_slip_event(j0_slip_event),
        .frame_count(frame_count)
    );

    // slot map
    wire [95:0]              slot_type;
    wire [47:0]              slot_vcat;
    wire [47:0]              slot_trace_en;
    wire [383:0]             slot_c2;
    wire [47:0]              slot_is_head;
    wire [48*NUM_GROUPS-1:0] group_mask;
    wire [47:0]              map_restart;
    wire                     map_settling;

    hopt_slot_map #(
        .NUM_GROUPS(NUM_GROUPS)
    ) u_slot_map (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .slot_map_ack(slot_map_ack),
        .slot_map_rdata(slot_map_rdata),
        .slot_type(slot_type),
        .slot_vcat(slot_vcat),
        .slot_trace_en(slot_trace_en),
        .slot_c2(slot_c2),
        .slot_is_head(slot_is_head),
        .group_mask(group_mask),
        .map_restart(map_restart),
        .map_settling(map_settling)
    );

    // pointer interpreters, one per lane; lane vectors hold timeslot 4w+l at index w of lane l
    wire [3:0]   mark_spe;
    wire [3:0]   mark_j1;
    wire [3:0]   mark_poh;
    wire [15:0]  mark_poh_row;
    wire [23:0]  mark_head;
    wire [7:0]   mark_type;
    wire [47:0]  lane_head_norm;
    wire [47:0]  lane_head_inc;
    wire [47:0]  lane_head_dec;
    wire [47:0]  lane_ptr_inc;
    wire [47:0]  lane_ptr_dec;
    wire [47:0]  lane_ptr_ndf;
    wire [47:0]  lane_b3_restart;
    wire [95:0]  lane_ptr_state;
    wire [95:0]  lane_conc_state;
    wire [47:0]  lane_conc_lost;
    wire [479:0] lane_ptr_value;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            hopt_ptr_interp #(
                .LANE(lane)
            ) u_ptr_interp (
                .clk(clk),
                .dp_rst_n(dp_rst_n),
                .pos_valid(pos_valid),
                .pos_byte(pos_data[31-8*lane -: 8]),
                .pos_slot(pos_slot),
                .pos_column(pos_column),
                .pos_row_offset(pos_row_offset),
                .pos_payload(pos_payload),
                .pos_h1(pos_h1),
                .pos_h2(pos_h2),
                .pos_h3(pos_h3),
                .pos_stuff(pos_stuff),
                .pos_aligned(pos_aligned),
                .align_lost(align_lost),
                .align_lost_marked(align_lost_marked),
                .slot_type(slot_type),
                .slot_is_head(slot_is_head),
                .lane0_norm(lane_head_norm[11:0]),
                .lane0_inc(lane_head_inc[11:0]),
                .lane0_dec(lane_head_dec[11:0]),
                .head_norm(lane_head_norm[12*lane +: 12]),
                .head_inc(lane_head_inc[12*lane +: 12]),
                .head_dec(lane_head_dec[12*lane +: 12]),
                .mark_spe(mark_spe[lane]),
                .mark_j1(mark_j1[lane]),
                .mark_poh(mark_poh[lane]),
                .mark_poh_row(mark_poh_row[4*lane +: 4]),
                .mark_head(mark_head[6*lane +: 6]),
                .mark_type(mark_type[2*lane +: 2]),
                .ptr_inc(lane_ptr_inc[12*lane +: 12]),
                .ptr_dec(lane_ptr_dec[12*lane +: 12]),
                .ptr_ndf(lane_ptr_ndf[12*lane +: 12]),
                .b3_restart(lane_b3_restart[12*lane +: 12]),
                .ptr_state(lane_ptr_state[24*lane +: 24]),
                .conc_state(lane_conc_state[24*lane +: 24]),
                .conc_lost(lane_conc_lost[12*lane +: 12]),
                .ptr_value(lane_ptr_value[120*lane +: 120])
            );
        end
    endgenerate

    // per-timeslot order
    wire [47:0]  ptr_inc;
    wire [47:0]  ptr_dec;
    wire [47:0]  ptr_ndf;
    wire [47:0]  ptr_restart;
    wire [95:0]  ptr_state;
    wire [95:0]  conc_state;
    wire [47:0]  conc_lost;
    wire [479:0] ptr_value;

    genvar timeslot;
    generate
        for (timeslot = 0; timeslot < 48; timeslot = timeslot + 1) begin : g_timeslot
            localparam integer LANE = timeslot % 4;
            localparam integer SLOT = timeslot / 4;

            assign ptr_inc[timeslot] = lane_ptr_inc[12*LANE+SLOT];
            assign ptr_dec[timeslot] = lane_ptr_dec[12*LANE+SLOT];
            assign ptr_ndf[timeslot] = lane_ptr_ndf[12*LANE+SLOT];
            assign ptr_restart[timeslot] = lane_b3_restart[12*LANE+SLOT];
            assign ptr_state[2*timeslot +: 2] = lane_ptr_state[24*LANE+2*SLOT +: 2];
            assign conc_state[2*timeslot +: 2] = lane_conc_state[24*LANE+2*SLOT +: 2];
            assign conc_lost[timeslot] = lane_conc_lost[12*LANE+SLOT];
            assign ptr_value[10*timeslot +: 10] = lane_ptr_value[120*LANE+10*SLOT +: 10];
        end
    endgenerate

    // path context
    wire [3:0]  mark_b3_valid;
    wire [31:0] mark_b3_sum;
    wire [47:0] b3_due;

    hopt_path_ctx u_path_ctx (
        .clk(clk),
        .rst_n(core_rst_n),
        .dp_rst_n(dp_rst_n),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_spe(mark_spe),
        .mark_j1(mark_j1),
        .mark_poh(mark_poh),
        .mark_poh_row(mark_poh_row),
        .mark_head(mark_head),
        .mark_type(mark_type),
        .slot_type(slot_type),
        .conc_lost(conc_lost),
        .ptr_restart(ptr_restart),
        .map_restart(map_restart),
        .map_settling(map_settling),
        .mark_b3_valid(mark_b3_valid),
        .mark_b3_sum(mark_b3_sum),
        .b3_due(b3_due),
        .sweep_start(sweep_start),
        .sweep_busy(path_ctx_sweep_busy),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .ctx_sts1_dout(ctx_sts1_dout),
        .ctx_multi_dout(ctx_multi_dout)
    );

    // transmit FIFO
    wire tx_centred;
    wire tx_underflow;
    wire tx_overflow;

    hopt_tx_fifo u_tx_fifo (
        .clk(clk),
        .rst_n(core_rst_n),
        .tx_reset(tx_reset),
        .wr_valid(mark_valid),
        .wr_data(mark_data),
        .wr_spe(mark_spe),
        .wr_j1(mark_j1),
        .wr_j0(mark_j0),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .tx_data(tx_data),
        .tx_spe(tx_spe),
        .tx_j1(tx_j1),
        .centred(tx_centred),
        .underflow(tx_underflow),
        .overflow(tx_overflow)
    );

    // path overhead
    wire [47:0] plm;
    wire [47:0] uneq;
    wire [47:0] rdi;
    wire        poh_event_valid;
    wire        poh_event_kind;
    wire [5:0]  poh_event_head;
    wire [3:0]  poh_event_count;
    wire        poh_queue_overflow;
    wire        trace_queue_overflow;
    wire        delay_queue_overflow;
    wire        queue_overflow = poh_queue_overflow || trace_queue_overflow || delay_queue_overflow;

    hopt_poh u_poh (
        .clk(clk),
        .rst_n(core_rst_n),
        .dp_rst_n(dp_rst_n),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_poh(mark_poh),
        .mark_poh_row(mark_poh_row),
        .mark_head(mark_head),
        .mark_b3_valid(mark_b3_valid),
        .mark_b3_sum(mark_b3_sum),
        .b3_due(b3_due),
        .slot_c2(slot_c2),
        .ptr_state(ptr_state),
        .bus_req(bus_req),
        .bus_addr(bus_addr),
        .bus_ack(poh_ack),
        .bus_rdata(poh_rdata),
        .sweep_start(sweep_start),
        .sweep_busy(poh_sweep_busy),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .poh_live_dout(poh_live_dout),
        .poh_accepted_dout(poh_accepted_dout),
        .plm(plm),
        .uneq(uneq),
        .rdi(rdi),
        .event_valid(poh_event_valid),
        .event_kind(poh_event_kind),
        .event_head(poh_event_head),
        .event_count(poh_event_count),
        .queue_overflow(poh_queue_overflow)
    );

    // path trace
    wire [47:0] tim;
    wire [47:0] trace_accepted;
    wire        trace_written;

    hopt_trace u_trace (
        .clk(clk),
        .rst_n(core_rst_n),
        .dp_rst_n(dp_rst_n),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_j1(mark_j1),
        .mark_head(mark_head),
        .slot_trace_en(slot_trace_en),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(trace_ack),
        .bus_rdata(trace_rdata),
        .exp_trace_written(trace_written),
        .sweep_start(sweep_start),
        .sweep_traces(sweep_traces),
        .sweep_busy(trace_sweep_busy),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .trace_rx0_dout(trace_rx0_dout),
        .trace_rx1_dout(trace_rx1_dout),
        .trace_exp0_dout(trace_exp0_dout),
        .trace_exp1_dout(trace_exp1_dout),
        .tim(tim),
        .trace_accepted(trace_accepted),
        .queue_overflow(trace_queue_overflow)
    );

    // differential delay
    wire [12*NUM_GROUPS-1:0] delay;
    wire [NUM_GROUPS-1:0]    delay_valid;

    hopt_delay_track #(
        .NUM_GROUPS(NUM_GROUPS)
    ) u_delay_track (
        .clk(clk),
        .rst_n(core_rst_n),
        .dp_rst_n(dp_rst_n),
        .mark_valid(mark_valid),
        .mark_data(mark_data),
        .mark_poh(mark_poh),
        .mark_poh_row(mark_poh_row),
        .mark_head(mark_head),
        .frame_count(frame_count),
        .slot_vcat(slot_vcat),
        .group_mask(group_mask),
        .map_settling(map_settling),
        .bus_req(bus_req),
        .bus_addr(bus_addr),
        .bus_ack(delay_track_ack),
        .bus_rdata(delay_track_rdata),
        .sweep_start(sweep_start),
        .sweep_busy(delay_track_sweep_busy),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .mframe_dout(mframe_dout),
        .delay(delay),
        .delay_valid(delay_valid),
        .queue_overflow(delay_queue_overflow)
    );

    // counters
    wire snapshot_start;
    wire snapshot_busy;
    wire cnt_overflow;

    hopt_counters u_counters (
        .clk(clk),
        .rst_n(core_rst_n),
        .dp_rst_n(dp_rst_n),
        .poh_event_valid(poh_event_valid),
        .poh_event_kind(poh_event_kind),
        .poh_event_head(poh_event_head),
        .poh_event_count(poh_event_count),
        .ptr_inc(ptr_inc),
        .ptr_dec(ptr_dec),
        .ptr_ndf(ptr_ndf),
        .snapshot_start(snapshot_start),
        .snapshot_busy(snapshot_busy),
        .cnt_overflow(cnt_overflow),
        .bus_req(bus_req),
        .bus_addr(bus_addr),
        .bus_ack(counters_ack),
        .bus_rdata(counters_rdata),
        .sweep_start(sweep_start),
        .sweep_busy(counters_sweep_busy),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .cnt_live_dout(cnt_live_dout),
        .cnt_snap_dout(cnt_snap_dout)
    );

    // SPI and registers
    wire        access_req;
    wire        access_we;
    wire [15:0] access_addr;
    wire [31:0] access_wdata;
    wire        access_ack;
    wire [31:0] access_rdata;

    hopt_spi u_spi (
        .clk(clk),
        .rst_n(core_rst_n),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .spi_miso_en(spi_miso_en),
        .access_req(access_req),
        .access_we(access_we),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_ack(access_ack),
        .access_rdata(access_rdata)
    );

    hopt_regs #(
        .NUM_GROUPS(NUM_GROUPS)
    ) u_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .access_req(access_req),
        .access_we(access_we),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_ack(access_ack),
        .access_rdata(access_rdata),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .ctrl_dp_reset(ctrl_dp_reset),
        .ctrl_rx_reset(ctrl_rx_reset),
        .ctrl_tx_reset(ctrl_tx_reset),
        .bist_start(bist_start),
        .snapshot_start(snapshot_start),
        .sweep_start(sweep_start),
        .sweep_traces(sweep_traces),
        .aligned(aligned),
        .rx_clk_lost(rx_clk_lost),
        .tx_clk_lost(tx_clk_lost),
        .tx_centred(tx_centred),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .sweep_busy(sweep_busy),
        .snapshot_busy(snapshot_busy),
        .trace_written(trace_written),
        .loa_event(loa_event),
        .j0_slip_event(j0_slip_event),
        .rx_overflow(rx_overflow),
        .tx_underflow(tx_underflow),
        .tx_overflow(tx_overflow),
        .cnt_overflow(cnt_overflow),
        .queue_overflow(queue_overflow),
        .rx_clk_loss(rx_clk_loss),
        .tx_clk_loss(tx_clk_loss),
        .slot_is_head(slot_is_head),
        .ptr_state(ptr_state),
        .conc_state(conc_state),
        .ptr_value(ptr_value),
        .plm(plm),
        .uneq(uneq),
        .rdi(rdi),
        .tim(tim),
        .trace_accepted(trace_accepted),
        .delay(delay),
        .delay_valid(delay_valid)
    );

    // memory BIST, memories in BIST_RESULT order
    hopt_mbist u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .start(bist_start),
        .memory_dout({ctx_multi_dout, ctx_sts1_dout, cnt_live_dout, cnt_snap_dout, trace_exp1_dout, trace_exp0_dout,
                      trace_rx1_dout, trace_rx0_dout, mframe_dout, poh_accepted_dout, poh_live_dout}),
        .bist_en(bist_en),
        .bist_we(bist_we),
        .bist_re(bist_re),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .busy(bist_busy),
        .done(bist_done),
        .fail(bist_fail)
    );

endmodule
