// Pointer interpreter and SPE marking of one byte lane
//
// The lane carries the twelve timeslots 4w+LANE. Each head timeslot's H1 and H2 are decoded once per frame in a
// two-stage pipeline that writes the timeslot's pointer state back before its H3 byte; non-head timeslots run
// the concatenation indication instead. Marking looks up the head of each byte's timeslot, in this lane or, for
// STS-12c and STS-48c, in lane 0, and compares the byte's payload column and row with the head's pointer,
// which is kept as row and column (P = 87 * row + column) so that no multiplication is needed.

module hopt_ptr_interp #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         dp_rst_n,
    input  wire         pos_valid,
    input  wire [7:0]   pos_byte,
    input  wire [3:0]   pos_slot,
    input  wire [6:0]   pos_column,
    input  wire [3:0]   pos_row_offset,
    input  wire         pos_payload,
    input  wire         pos_h1,
    input  wire         pos_h2,
    input  wire         pos_h3,
    input  wire         pos_stuff,
    input  wire         pos_aligned,
    input  wire         align_lost,
    input  wire         align_lost_marked,
    input  wire [95:0]  slot_type,
    input  wire [47:0]  slot_is_head,
    input  wire [11:0]  lane0_norm,
    input  wire [11:0]  lane0_inc,
    input  wire [11:0]  lane0_dec,
    output wire [11:0]  head_norm,
    output wire [11:0]  head_inc,
    output wire [11:0]  head_dec,
    output reg          mark_spe,
    output reg          mark_j1,
    output reg          mark_poh,
    output reg  [3:0]   mark_poh_row,
    output reg  [5:0]   mark_head,
    output reg  [1:0]   mark_type,
    output reg  [11:0]  ptr_inc,
    output reg  [11:0]  ptr_dec,
    output reg  [11:0]  ptr_ndf,
    output reg  [11:0]  b3_restart,
    output wire [23:0]  ptr_state,
    output wire [23:0]  conc_state,
    output wire [11:0]  conc_lost,
    output wire [119:0] ptr_value
);

    // states of the pointer (heads) and of the concatenation indication (other timeslots)
    localparam NORM = 2'd0;
    localparam LOP = 2'd1;
    localparam AIS = 2'd2;
    localparam CONC = 2'd0;
    localparam LOPC = 2'd1;
    localparam AISC = 2'd2;

    // per-timeslot state, index w for timeslot 4w+LANE
    reg [23:0]  slot_state;
    reg [119:0] slot_active;
    reg [47:0]  slot_active_row;
    reg [83:0]  slot_active_column;
    reg [11:0]  slot_just_inc;
    reg [11:0]  slot_just_dec;
    reg [23:0]  slot_run;
    reg [119:0] slot_candidate;
    reg [35:0]  slot_invalid;
    reg [23:0]  slot_ais;
    reg [23:0]  slot_since;
    reg [11:0]  slot_role;

    reg [11:0] lane_is_head;

    always @(*) begin
        for (integer slot = 0; slot < 12; slot = slot + 1) begin
            lane_is_head[slot] = slot_is_head[4*slot+LANE];
        end
    end

    // H1 bytes wait for their H2 in a shift register
    reg [95:0] h1_bytes;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            h1_bytes <= 96'd0;
        end else if (pos_valid && (pos_h1 || pos_h2)) begin
            h1_bytes <= {h1_bytes[87:0], pos_byte};
        end
    end

    // role changes (slot-map writes) put a timeslot back to its reset state
    wire [11:0] role_changed = lane_is_head ^ slot_role;

    // E1: pointer word and the timeslot's state
    reg        e1_valid;
    reg [3:0]  e1_slot;
    reg [15:0] e1_pointer;
    reg        e1_role;
    reg [1:0]  e1_state;
    reg [9:0]  e1_active;
    reg [3:0]  e1_active_row;
    reg [6:0]  e1_active_column;
    reg [1:0]  e1_run;
    reg [9:0]  e1_candidate;
    reg [2:0]  e1_invalid;
    reg [1:0]  e1_ais;
    reg [1:0]  e1_since;

    wire evaluate = pos_valid && pos_h2 && pos_aligned && !align_lost;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            e1_valid <= 1'b0;
        end else begin
            e1_valid <= evaluate;
        end
    end

    // the decode registers load only for H2 words, twelve times a frame
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            e1_slot <= 4'd0;
            e1_pointer <= 16'd0;
            e1_role <= 1'b0;
            e1_state <= LOP;
            e1_active <= 10'd0;
            e1_active_row <= 4'd0;
            e1_active_column <= 7'd0;
            e1_run <= 2'd0;
            e1_candidate <= 10'd0;
            e1_invalid <= 3'd0;
            e1_ais <= 2'd0;
            e1_since <= 2'd0;
        end else if (evaluate) begin
            e1_slot <= pos_slot;
            e1_pointer <= {h1_bytes[95:88], pos_byte};
            e1_role <= lane_is_head[pos_slot];
            e1_active <= slot_active[10*pos_slot +: 10];
            e1_active_row <= slot_active_row[4*pos_slot +: 4];
            e1_active_column <= slot_active_column[7*pos_slot +: 7];
            e1_candidate <= slot_candidate[10*pos_slot +: 10];

            // A role change in this cycle resets the timeslot at the same edge, so its old state is not taken.
            if (role_changed[pos_slot]) begin
                e1_state <= LOP;
                e1_run <= 2'd0;
                e1_invalid <= 3'd0;
                e1_ais <= 2'd0;
                e1_since <= 2'd0;
            end else begin
                e1_state <= slot_state[2*pos_slot +: 2];
                e1_run <= slot_run[2*pos_slot +: 2];
                e1_invalid <= slot_invalid[3*pos_slot +: 3];
                e1_ais <= slot_ais[2*pos_slot +: 2];
                e1_since <= slot_since[2*pos_slot +: 2];
            end
        end
    end

    // E1: indication of the pointer word
    wire [3:0] new_data_flag = e1_pointer[15:12];
    wire [9:0] value = e1_pointer[9:0];
    wire [3:0] enabled_flips = new_data_flag ^ 4'b1001;
    wire [3:0] normal_flips = new_data_flag ^ 4'b0110;
    wire       enabled_flag = (enabled_flips & (enabled_flips - 4'd1)) == 4'd0;
    wire       normal_flag = (normal_flips & (normal_flips - 4'd1)) == 4'd0;
    wire       value_in_range = value <= 10'd782;
    wire [4:0] i_flips = {value[9], value[7], value[5], value[3], value[1]}
                       ^ {e1_active[9], e1_active[7], e1_active[5], e1_active[3], e1_active[1]};
    wire [4:0] d_flips = {value[8], value[6], value[4], value[2], value[0]}
                       ^ {e1_active[8], e1_active[6], e1_active[4], e1_active[2], e1_active[0]};
    wire [2:0] i_count = {2'd0, i_flips[0]} + {2'd0, i_flips[1]} + {2'd0, i_flips[2]} + {2'd0, i_flips[3]}
                       + {2'd0, i_flips[4]};
    wire [2:0] d_count = {2'd0, d_flips[0]} + {2'd0, d_flips[1]} + {2'd0, d_flips[2]} + {2'd0, d_flips[3]}
                       + {2'd0, d_flips[4]};

    wire indication_ais = e1_pointer == 16'hFFFF;
    wire indication_ndf = !indication_ais && enabled_flag && value_in_range;
    wire adjust_allowed = !indication_ais && !indication_ndf && normal_flag && e1_state == NORM;
    wire indication_inc = adjust_allowed && i_count >= 3'd3 && d_count <= 3'd2;
    wire indication_dec = adjust_allowed && d_count >= 3'd3 && i_count <= 3'd2;
    wire indication_normal = !indication_ais && !indication_ndf && !indication_inc && !indication_dec
                           && normal_flag && value_in_range;
    wire indication_conc = enabled_flag && value == 10'h3FF;

    // value split into row and column, step one: comparisons with multiples of 87
    reg [8:1] value_above;

    always @(*) begin
        for (integer multiple = 1; multiple <= 8; multiple = multiple + 1) begin
            value_above[multiple] = value >= 10'd87 * multiple[9:0];
        end
    end

    // E2: indications registered
    reg        e2_valid;
    reg [3:0]  e2_slot;
    reg        e2_role;
    reg        e2_ais;
    reg        e2_ndf;
    reg        e2_inc;
    reg        e2_dec;
    reg        e2_normal;
    reg        e2_conc;
    reg [9:0]  e2_value;
    reg [8:1]  e2_above;
    reg [1:0]  e2_state;
    reg [9:0]  e2_active;
    reg [3:0]  e2_active_row;
    reg [6:0]  e2_active_column;
    reg [1:0]  e2_run;
    reg [9:0]  e2_candidate;
    reg [2:0]  e2_invalid;
    reg [1:0]  e2_ais_count;
    reg [1:0]  e2_since;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            e2_slot <= 4'd0;
            e2_role <= 1'b0;
            e2_ais <= 1'b0;
            e2_ndf <= 1'b0;
            e2_inc <= 1'b0;
            e2_dec <= 1'b0;
            e2_normal <= 1'b0;
            e2_conc <= 1'b0;
            e2_value <= 10'd0;
            e2_above <= 8'd0;
            e2_state <= LOP;
            e2_active <= 10'd0;
            e2_active_row <= 4'd0;
            e2_active_column <= 7'd0;
            e2_run <= 2'd0;
            e2_candidate <= 10'd0;
            e2_invalid <= 3'd0;
            e2_ais_count <= 2'd0;
            e2_since <= 2'd0;
        end else if (e1_valid) begin
            e2_slot <= e1_slot;
            e2_role <= e1_role;
            e2_ais <= indication_ais;
            e2_ndf <= indication_ndf;
            e2_inc <= indication_inc;
            e2_dec <= indication_dec;
            e2_normal <= indication_normal;
            e2_conc <= indication_conc;
            e2_value <= value;
            e2_above <= value_above;
            e2_state <= e1_state;
            e2_active <= e1_active;
            e2_active_row <= e1_active_row;
            e2_active_column <= e1_active_column;
            e2_run <= e1_run;
            e2_candidate <= e1_candidate;
            e2_invalid <= e1_invalid;
            e2_ais_count <= e1_ais;
            e2_since <= e1_since;
        end
    end

    // value split, step two: row, and the column from the low bits of 87 * row
    reg [3:0] value_row;
    reg [6:0] row_start;

    always @(*) begin
        value_row = 4'd0;
        for (integer multiple = 1; multiple <= 8; multiple = multiple + 1) begin
            if (e2_above[multiple]) begin
                value_row = multiple[3:0];
            end
        end
        case (value_row)
            4'd1: row_start = 7'd87;
            4'd2: row_start = 7'd46;
            4'd3: row_start = 7'd5;
            4'd4: row_start = 7'd92;
            4'd5: row_start = 7'd51;
            4'd6: row_start = 7'd10;
            4'd7: row_start = 7'd97;
            4'd8: row_start = 7'd56;
            default: row_start = 7'd0;
        endcase
    end

    wire [6:0] value_column = e2_value[6:0] - row_start;

    // E2: consecutive counts
    wire adjust = e2_role && (e2_inc || e2_dec) && e2_since == 2'd3;
    wire adjust_refused = (e2_inc || e2_dec) && e2_since != 2'd3;
    wire counting = e2_role ? e2_normal && (e2_state != NORM || e2_value != e2_active) : e2_conc;
    wire continued = e2_role ? e2_run != 2'd0 && e2_value == e2_candidate : 1'b1;
    wire no_indication = e2_role ? !(e2_ais || e2_ndf || e2_inc || e2_dec || e2_normal) || adjust_refused
                                 : !(e2_ais || e2_conc);

    reg [1:0] run_next;
    reg [2:0] invalid_next;
    reg [1:0] ais_next;

    always @(*) begin
        if (!counting) begin
            run_next = 2'd0;
        end else if (!continued) begin
            run_next = 2'd1;
        end else if (e2_run == 2'd3) begin
            run_next = 2'd3;
        end else begin
            run_next = e2_run + 2'd1;
        end

        if (!no_indication) begin
            invalid_next = 3'd0;
        end else if (e2_invalid == 3'd7) begin
            invalid_next = 3'd7;
        end else begin
            invalid_next = e2_invalid + 3'd1;
        end

        if (!e2_ais) begin
            ais_next = 2'd0;
        end else if (e2_ais_count == 2'd3) begin
            ais_next = 2'd3;
        end else begin
            ais_next = e2_ais_count + 2'd1;
        end
    end

    wire three_in_row = counting && run_next == 2'd3;
    wire three_ais = e2_ais && e2_ais_count == 2'd2;
    wire eight_invalid = no_indication && e2_invalid == 3'd7;

    // E2: state change of a head
    reg [1:0] state_next;
    reg       take_value;
    reg       event_ndf;

    always @(*) begin
        state_next = e2_state;
        take_value = 1'b0;
        event_ndf = 1'b0;
        if (e2_role) begin
            case (e2_state)
                NORM: begin
                    if (e2_ndf) begin
                        take_value = 1'b1;
                        event_ndf = 1'b1;
                    end else if (three_in_row) begin
                        take_value = 1'b1;
                    end else if (eight_invalid) begin
                        state_next = LOP;
                    end else if (three_ais) begin
                        state_next = AIS;
                    end
                end
                LOP: begin
                    if (e2_ndf || three_in_row) begin
                        state_next = NORM;
                        take_value = 1'b1;
                    end else if (three_ais) begin
                        state_next = AIS;
                    end
                end
                default: begin
                    if (e2_ndf || three_in_row) begin
                        state_next = NORM;
                        take_value = 1'b1;
                    end else if (eight_invalid) begin
                        state_next = LOP;
                    end
                end
            endcase
        end
    end

    // E2: state change of a non-head
    reg [1:0] conc_next;

    always @(*) begin
        if (three_in_row) begin
            conc_next = CONC;
        end else if (eight_invalid) begin
            conc_next = LOPC;
        end else if (three_ais) begin
            conc_next = AISC;
        end else begin
            conc_next = e2_state;
        end
    end

    // E2: pointer moved by one, kept as row and column
    wire [9:0] active_up = e2_active == 10'd782 ? 10'd0 : e2_active + 10'd1;
    wire [9:0] active_down = e2_active == 10'd0 ? 10'd782 : e2_active - 10'd1;
    wire       column_wraps_up = e2_active_column == 7'd86;
    wire       column_wraps_down = e2_active_column == 7'd0;
    wire [3:0] row_up = e2_active_row == 4'd8 ? 4'd0 : e2_active_row + 4'd1;
    wire [3:0] row_down = e2_active_row == 4'd0 ? 4'd8 : e2_active_row - 4'd1;

    reg [9:0] active_next;
    reg [3:0] active_row_next;
    reg [6:0] active_column_next;

    always @(*) begin
        if (take_value) begin
            active_next = e2_value;
            active_row_next = value_row;
            active_column_next = value_column;
        end else if (adjust && e2_inc) begin
            active_next = active_up;
            active_row_next = column_wraps_up ? row_up : e2_active_row;
            active_column_next = column_wraps_up ? 7'd0 : e2_active_column + 7'd1;
        end else if (adjust && e2_dec) begin
            active_next = active_down;
            active_row_next = column_wraps_down ? row_down : e2_active_row;
            active_column_next = column_wraps_down ? 7'd86 : e2_active_column - 7'd1;
        end else begin
            active_next = e2_active;
            active_row_next = e2_active_row;
            active_column_next = e2_active_column;
        end
    end

    // A result whose role the slot map has changed since E1 is dropped with its events, since the change has
    // already reset the timeslot.
    wire       e2_live = e2_valid && e2_role == lane_is_head[e2_slot];
    wire       head_write = e2_live && e2_role;
    wire       changed = take_value || adjust;
    wire [1:0] since_next = changed ? 2'd0 : (e2_since == 2'd3 ? 2'd3 : e2_since + 2'd1);
    wire       restart = take_value || state_next != e2_state;

    // per-timeslot state registers
    // A lost alignment resets them two cycles after the word that lost it, once the H2 words ahead of it have
    // left E2, so that their pointer events come with their state.
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            slot_state <= {12{LOP}};
            slot_active <= 120'd0;
            slot_active_row <= 48'd0;
            slot_active_column <= 84'd0;
            slot_just_inc <= 12'd0;
            slot_just_dec <= 12'd0;
            slot_run <= 24'd0;
            slot_candidate <= 120'd0;
            slot_invalid <= 36'd0;
            slot_ais <= 24'd0;
            slot_since <= 24'd0;
            slot_role <= 12'd0;
        end else begin
            for (integer slot = 0; slot < 12; slot = slot + 1) begin
                if (align_lost_marked || role_changed[slot]) begin
                    slot_state[2*slot +: 2] <= LOP;
                    slot_just_inc[slot] <= 1'b0;
                    slot_just_dec[slot] <= 1'b0;
                    slot_run[2*slot +: 2] <= 2'd0;
                    slot_invalid[3*slot +: 3] <= 3'd0;
                    slot_ais[2*slot +: 2] <= 2'd0;
                    slot_since[2*slot +: 2] <= 2'd0;
                    slot_role[slot] <= lane_is_head[slot];
                end else if (e2_live && e2_slot == slot[3:0]) begin
                    slot_state[2*slot +: 2] <= e2_role ? state_next : conc_next;
                    slot_active[10*slot +: 10] <= active_next;
                    slot_active_row[4*slot +: 4] <= active_row_next;
                    slot_active_column[7*slot +: 7] <= active_column_next;
                    slot_just_inc[slot] <= e2_role && adjust && e2_inc;
                    slot_just_dec[slot] <= e2_role && adjust && e2_dec;
                    slot_run[2*slot +: 2] <= take_value ? 2'd0 : run_next;
                    slot_candidate[10*slot +: 10] <= e2_value;
                    slot_invalid[3*slot +: 3] <= invalid_next;
                    slot_ais[2*slot +: 2] <= ais_next;
                    slot_since[2*slot +: 2] <= since_next;
                    slot_role[slot] <= e2_role;
                end
            end
        end
    end

    // A lost alignment restarts the sums when the word that lost it reaches the marked-word stage, three cycles
    // after the position stage, so that the words ahead of it keep their J1 and B3 bytes. The frame unit delays
    // it once for all lanes. Role changes need no restart here, because they come from slot-map writes, whose
    // restart the map sends.
    // counter events and B3 restarts of heads
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            ptr_inc <= 12'd0;
            ptr_dec <= 12'd0;
            ptr_ndf <= 12'd0;
            b3_restart <= 12'd0;
        end else begin
            for (integer slot = 0; slot < 12; slot = slot + 1) begin
                ptr_inc[slot] <= head_write && e2_slot == slot[3:0] && adjust && e2_inc;
                ptr_dec[slot] <= head_write && e2_slot == slot[3:0] && adjust && e2_dec;
                ptr_ndf[slot] <= head_write && e2_slot == slot[3:0] && event_ndf;
                b3_restart[slot] <= align_lost_marked || (head_write && e2_slot == slot[3:0] && restart);
            end
        end
    end

    // status of each timeslot in its role
    genvar index;

    generate
        for (index = 0; index < 12; index = index + 1) begin : g_status
            assign head_norm[index] = slot_role[index] && slot_state[2*index +: 2] == NORM;
            assign ptr_state[2*index +: 2] = slot_role[index] ? slot_state[2*index +: 2] : LOP;
            assign conc_state[2*index +: 2] = slot_role[index] ? LOPC : slot_state[2*index +: 2];
            assign conc_lost[index] = !slot_role[index] && slot_state[2*index +: 2] != CONC;
        end
    endgenerate

    assign head_inc = slot_just_inc;
    assign head_dec = slot_just_dec;
    assign ptr_value = slot_active;

    // M2: type of the byte's timeslot
    reg        m2_valid;
    reg [3:0]  m2_slot;
    reg [6:0]  m2_column;
    reg [3:0]  m2_row_offset;
    reg        m2_payload;
    reg        m2_h3;
    reg        m2_stuff;
    reg        m2_aligned;
    reg [1:0]  m2_type;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            m2_valid <= 1'b0;
            m2_slot <= 4'd0;
            m2_column <= 7'd0;
            m2_row_offset <= 4'd0;
            m2_payload <= 1'b0;
            m2_h3 <= 1'b0;
            m2_stuff <= 1'b0;
            m2_aligned <= 1'b0;
            m2_type <= 2'd0;
        end else begin
            m2_valid <= pos_valid;
            m2_slot <= pos_slot;
            m2_column <= pos_column;
            m2_row_offset <= pos_row_offset;
            m2_payload <= pos_payload;
            m2_h3 <= pos_h3;
            m2_stuff <= pos_stuff;
            m2_aligned <= pos_aligned;
            m2_type <= slot_type[2*(4*pos_slot+LANE) +: 2];
        end
    end

    // M2: head of the timeslot, in this lane or in lane 0
    reg [3:0] head_slot;
    reg       head_in_lane0;

    always @(*) begin
        case (m2_type)
            2'd0: head_slot = m2_slot;
            2'd1, 2'd2: head_slot = {2'd0, m2_slot[1:0]};
            default: head_slot = 4'd0;
        endcase
        head_in_lane0 = m2_type[1];
    end

    reg        m3_valid;
    reg [6:0]  m3_column;
    reg [3:0]  m3_row_offset;
    reg        m3_payload;
    reg        m3_h3;
    reg        m3_stuff;
    reg        m3_aligned;
    reg [1:0]  m3_type;
    reg        m3_norm;
    reg        m3_inc;
    reg        m3_dec;
    reg        m3_own_head;
    reg [3:0]  m3_active_row;
    reg [6:0]  m3_active_column;
    reg [5:0]  m3_head;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            m3_valid <= 1'b0;
            m3_column <= 7'd0;
            m3_row_offset <= 4'd0;
            m3_payload <= 1'b0;
            m3_h3 <= 1'b0;
            m3_stuff <= 1'b0;
            m3_aligned <= 1'b0;
            m3_type <= 2'd0;
            m3_norm <= 1'b0;
            m3_inc <= 1'b0;
            m3_dec <= 1'b0;
            m3_own_head <= 1'b0;
            m3_active_row <= 4'd0;
            m3_active_column <= 7'd0;
            m3_head <= 6'd0;
        end else begin
            m3_valid <= m2_valid;
            m3_column <= m2_column;
            m3_row_offset <= m2_row_offset;
            m3_payload <= m2_payload;
            m3_h3 <= m2_h3;
            m3_stuff <= m2_stuff;
            m3_aligned <= m2_aligned;
            m3_type <= m2_type;
            m3_norm <= head_in_lane0 ? lane0_norm[head_slot] : head_norm[head_slot];
            m3_inc <= head_in_lane0 ? lane0_inc[head_slot] : head_inc[head_slot];
            m3_dec <= head_in_lane0 ? lane0_dec[head_slot] : head_dec[head_slot];
            m3_own_head <= head_slot == m2_slot && (!head_in_lane0 || LANE == 0);
            m3_active_row <= slot_active_row[4*m2_slot +: 4];
            m3_active_column <= slot_active_column[7*m2_slot +: 7];
            m3_head <= {head_slot, head_in_lane0 ? 2'd0 : LANE[1:0]};
        end
    end

    // M3: SPE, J1 and POH of the byte; in a decrement frame H3 stands for the byte before offset 0
    wire       path_up = m3_valid && m3_aligned && m3_norm;
    wire       stuffed = m3_inc && m3_stuff;
    wire       decrement_h3 = m3_dec && m3_h3;
    wire       carries_spe = (m3_payload && !stuffed) || decrement_h3;
    wire [6:0] column = decrement_h3 ? 7'd86 : m3_column;
    wire [3:0] row_offset = decrement_h3 ? 4'd8 : m3_row_offset;
    wire [4:0] row_difference = {1'b0, row_offset} - {1'b0, m3_active_row};
    wire [3:0] poh_row = row_difference[4] ? row_difference[3:0] + 4'd9 : row_difference[3:0];
    wire       poh = path_up && carries_spe && m3_own_head && column == m3_active_column;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            mark_spe <= 1'b0;
            mark_j1 <= 1'b0;
            mark_poh <= 1'b0;
            mark_poh_row <= 4'd0;
            mark_head <= 6'd0;
            mark_type <= 2'd0;
        end else begin
            mark_spe <= path_up && carries_spe;
            mark_j1 <= poh && poh_row == 4'd0;
            mark_poh <= poh;
            mark_poh_row <= poh ? poh_row : 4'd0;
            mark_head <= m3_head;
            mark_type <= m3_type;
        end
    end

endmodule
