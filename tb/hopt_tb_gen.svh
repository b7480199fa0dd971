// STS-48 frame generator on the receive bus

localparam int WORDS_PER_ROW = 1080;
localparam int SPE_BYTES = 783;

localparam int EV_NONE = 0;
localparam int EV_NDF = 1;
localparam int EV_INC = 2;
localparam int EV_DEC = 3;
localparam int EV_NEW = 4;
localparam int EV_WORD = 5;

typedef struct {
    longint      seq;
    logic [31:0] data;
    int          row;
    int          word;
    bit          j0;
    bit          distinct;
    logic [3:0]  spe;
    logic [3:0]  j1;
} sent_word_t;

sent_word_t sent_queue[$];
longint sent_seq = 0;
int unsigned gen_rng = 0;

// frame position of the next word
int gen_row = 0;
int gen_word = 0;
longint gen_frame = 0;
event frame_started;
event row_started;

// alignment word
bit gen_j0_enable = 0;
int gen_j0_row = 0;
int gen_j0_word = 24;

// transport overhead outside H1, H2, J0 and the H3 of a decrement, random while negative
int toh_fill = -1;

// transmit mapping, per timeslot
int tx_type[48];

// pointer generator, per head timeslot
int ptr[48];
int ev_kind[48];
int ev_value[48];
int ndf_code[48];
int normal_code[48];
int ss_bits = 0;
bit inc_frame[48];
bit dec_frame[48];
bit ais[48];
int ptr_force[48];
int ci_force[48];
logic [15:0] ptr_word[48];

// path overhead, per head timeslot
logic [7:0] b3_acc[48];
logic [7:0] b3_last[48];
logic [7:0] b3_error[48];
logic [7:0] c2[48];
logic [3:0] rei[48];
bit rei_once[48];
logic [2:0] rdi[48];
logic [7:0] trace[48][64];
int trace_length[48];
int trace_index[48];
int trace_restart[48];
int mfi[48];
logic [7:0] sq[48];

// bench expectations, per head timeslot
longint expect_b3[48];
longint expect_rei[48];
longint event_seq = 0;

// the receiver's B3 sum restarts where the script says so, and at every NDF; its compare needs two J1 bytes since
bit restart_pending[48];
int j1_since[48];
bit b3_unknown[48];

// frames until the members of a concatenated path reach CONC, which restarts its sum
int conc_wait[48];

function automatic int unsigned rnd32();
    gen_rng ^= gen_rng << 13;
    gen_rng ^= gen_rng >> 17;
    gen_rng ^= gen_rng << 5;
    return gen_rng;
endfunction

function automatic logic [7:0] rnd8();
    return rnd32() >> 11;
endfunction

function automatic int head_of(int t, int kind);
    case (kind)
        0: return t;
        1: return t % 16;
        2: return 4 * ((t % 16) / 4);
        default: return 0;
    endcase
endfunction

function automatic int tx_head(int t);
    return head_of(t, tx_type[t]);
endfunction

function automatic bit has_members(int h);
    for (int t = 0; t < 48; t++)
        if (t != h && tx_head(t) == h)
            return 1'b1;
    return 1'b0;
endfunction

function automatic int popcount8(logic [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++)
        count += value[i];
    return count;
endfunction

// configuration of the line side
task automatic gen_set_type(int t, int kind);
    tx_type[t] = kind;
endtask

task automatic gen_set_trace(int h, string text, int length);
    for (int i = 0; i < 64; i++)
        trace[h][i] = 8'h20;
    for (int i = 0; i < length - 2 && i < text.len(); i++)
        trace[h][i] = text[i];
    trace[h][length - 2] = 8'h0D;
    trace[h][length - 1] = 8'h0A;
    trace_length[h] = length;
endtask

task automatic gen_init();
    gen_row = 0;
    gen_word = 0;
    gen_j0_enable = 1'b1;
    for (int h = 0; h < 48; h++) begin
        tx_type[h] = 0;
        ptr[h] = 0;
        ev_kind[h] = EV_NONE;
        ndf_code[h] = 4'b1001;
        normal_code[h] = 4'b0110;
        ptr_force[h] = -1;
        ci_force[h] = -1;
        ais[h] = 1'b0;
        b3_acc[h] = 8'h00;
        b3_last[h] = 8'h00;
        b3_error[h] = 8'h00;
        c2[h] = 8'h13;
        rei[h] = 4'd0;
        rdi[h] = 3'd0;
        gen_set_trace(h, $sformatf("DAUPHIN PATH %02d", h), 64);
        trace_index[h] = 0;
        trace_restart[h] = 0;
        mfi[h] = 0;
        sq[h] = h;
        ev_value[h] = 0;
        inc_frame[h] = 1'b0;
        dec_frame[h] = 1'b0;
        ptr_word[h] = 16'd0;
        rei_once[h] = 1'b0;
        expect_b3[h] = 0;
        expect_rei[h] = 0;
        restart_pending[h] = 1'b0;
        j1_since[h] = 0;
        b3_unknown[h] = 1'b0;
        conc_wait[h] = 0;
    end
endtask

// pointer words and justification of one frame, at the first byte of row 3
task automatic gen_pointer_frame();
    for (int h = 0; h < 48; h++) begin
        logic [9:0] value;
        inc_frame[h] = 1'b0;
        dec_frame[h] = 1'b0;
        value = ptr[h];
        if (restart_pending[h] || ev_kind[h] == EV_NDF)
            j1_since[h] = 0;
        restart_pending[h] = 1'b0;
        if (conc_wait[h] > 0) begin
            conc_wait[h]--;
            j1_since[h] = 0;
        end
        case (ev_kind[h])
            EV_NDF: begin
                ptr[h] = ev_value[h];
                ptr_word[h] = {ndf_code[h][3:0], ss_bits[1:0], 10'(ev_value[h])};
            end
            EV_INC: begin
                ptr_word[h] = {normal_code[h][3:0], ss_bits[1:0],
                              value ^ (ev_value[h] != 0 ? 10'(ev_value[h]) : 10'h2AA)};
                inc_frame[h] = 1'b1;
                ptr[h] = (ptr[h] + 1) % SPE_BYTES;
            end
            EV_DEC: begin
                ptr_word[h] = {normal_code[h][3:0], ss_bits[1:0],
                              value ^ (ev_value[h] != 0 ? 10'(ev_value[h]) : 10'h155)};
                dec_frame[h] = 1'b1;
                ptr[h] = (ptr[h] + SPE_BYTES - 1) % SPE_BYTES;
            end
            EV_NEW: begin
                ptr[h] = ev_value[h];
                ptr_word[h] = {normal_code[h][3:0], ss_bits[1:0], 10'(ev_value[h])};
            end
            EV_WORD:
                ptr_word[h] = ev_value[h];
            default:
                ptr_word[h] = {normal_code[h][3:0], ss_bits[1:0], value};
        endcase
        if (ptr_force[h] >= 0)
            ptr_word[h] = ptr_force[h];
        if (ais[h])
            ptr_word[h] = 16'hFFFF;
        if (ev_kind[h] != EV_NONE && ev_kind[h] != EV_WORD)
            event_seq = sent_seq;
        ev_kind[h] = EV_NONE;
        ev_value[h] = 0;
    end
endtask

function automatic logic [15:0] line_pointer(int t);
    int h = tx_head(t);
    if (t == h)
        return ptr_word[h];
    if (ais[h])
        return 16'hFFFF;
    if (ci_force[t] >= 0)
        return ci_force[t];
    return {4'b1001, ss_bits[1:0], 10'h3FF};
endfunction

function automatic logic [7:0] h4_byte(int h);
    logic [3:0] mfi1 = mfi[h][3:0];
    logic [7:0] mfi2 = mfi[h][11:4];
    case (mfi1)
        4'd0: return {mfi2[7:4], mfi1};
        4'd1: return {mfi2[3:0], mfi1};
        4'd14: return {sq[h][7:4], mfi1};
        4'd15: return {sq[h][3:0], mfi1};
        default: return {4'd0, mfi1};
    endcase
endfunction

// one byte of a path at payload offset (-1 for H3), with the B3 running over every SPE byte
function automatic logic [7:0] spe_byte(int h, int t, int offset, output bit is_j1);
    int distance = (offset - ptr[h] + 2 * SPE_BYTES) % SPE_BYTES;
    logic [7:0] value = rnd8();
    is_j1 = 1'b0;
    if (t == h && distance % 87 == 0) begin
        case (distance / 87)
            0: begin
                is_j1 = 1'b1;
                b3_last[h] = b3_acc[h];
                b3_acc[h] = 8'h00;
                if (j1_since[h] < 2)
                    j1_since[h]++;
                value = trace[h][trace_index[h]];
                trace_index[h] = (trace_index[h] + 1) % trace_length[h];
            end
            1: begin
                value = b3_last[h] ^ b3_error[h];
                if (b3_error[h] != 0) begin
                    if (j1_since[h] >= 2)
                        expect_b3[h] += popcount8(b3_error[h]);
                    event_seq = sent_seq;
                end
                b3_error[h] = 8'h00;
            end
            2: value = c2[h];
            3: begin
                value = {rei[h], rdi[h], 1'b1};
                if (rei[h] >= 1 && rei[h] <= 8) begin
                    expect_rei[h] += rei[h];
                    event_seq = sent_seq;
                end
                if (rei_once[h]) begin
                    rei[h] = 4'd0;
                    rei_once[h] = 1'b0;
                end
            end
            5: begin
                value = h4_byte(h);
                mfi[h] = (mfi[h] + 1) % 4096;
            end
            default: ;
        endcase
    end
    b3_acc[h] ^= value;
    return value;
endfunction

function automatic logic [7:0] line_byte(int row, int b, output bit spe, output bit j1);
    int t = b % 48;
    int h = tx_head(t);
    spe = 1'b0;
    j1 = 1'b0;
    if (b < 144) begin
        int column = b / 48;
        if (row == 0 && b == 96) begin
            j1 = 1'b1;
            return 8'h01;
        end
        if (row == 3 && column == 0)
            return line_pointer(t) >> 8;
        if (row == 3 && column == 1)
            return line_pointer(t);
        if (row == 3 && column == 2) begin
            if (ais[h])
                return 8'hFF;
            if (dec_frame[h]) begin
                spe = 1'b1;
                return spe_byte(h, t, -1, j1);
            end
        end
        if (toh_fill >= 0)
            return 8'(toh_fill);
        return rnd8();
    end
    begin
        int offset = 87 * ((row + 6) % 9) + (b - 144) / 48;
        if (ais[h])
            return 8'hFF;
        if (inc_frame[h] && offset == 0)
            return rnd8();
        spe = 1'b1;
        return spe_byte(h, t, offset, j1);
    end
endfunction

task automatic gen_next(output sent_word_t entry);
    if (gen_row == 0 && gen_word == 0) begin
        gen_frame++;
        ->frame_started;
    end
    if (gen_word == 0)
        ->row_started;
    if (gen_row == 3 && gen_word == 0)
        gen_pointer_frame();
    for (int l = 0; l < 4; l++) begin
        bit spe;
        bit j1;
        entry.data[31 - 8 * l -: 8] = line_byte(gen_row, 4 * gen_word + l, spe, j1);
        entry.spe[l] = spe;
        entry.j1[l] = j1;
    end
    entry.row = gen_row;
    entry.word = gen_word;
    entry.j0 = gen_j0_enable && gen_row == gen_j0_row && gen_word == gen_j0_word;
    entry.distinct = gen_word >= 36 && entry.data != 32'hFFFFFFFF;
    entry.seq = sent_seq;
    sent_seq++;
    gen_word++;
    if (gen_word == WORDS_PER_ROW) begin
        gen_word = 0;
        gen_row = (gen_row + 1) % 9;
    end
endtask

// the framer changes the bus after each falling edge
initial begin
    forever begin
        sent_word_t entry;
        @(negedge rx_clk);
        gen_next(entry);
        rx_data <= entry.data;
        rx_j0 <= entry.j0;
        sent_queue.push_back(entry);
    end
end

// waits on the line
task automatic wait_frames(int count);
    repeat (count) @(frame_started);
endtask

// sequence number of the next word sent at a frame position
function automatic longint next_seq(int row, int word);
    int frame_words = 9 * WORDS_PER_ROW;
    return sent_seq + (row * WORDS_PER_ROW + word - gen_row * WORDS_PER_ROW - gen_word + frame_words) % frame_words;
endfunction

task automatic wait_row(int row);
    do
        @(row_started);
    while (gen_row != row);
endtask

