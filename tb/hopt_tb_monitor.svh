// Transmit bus monitor: matches every output word to its input word and checks the markers against the model

localparam int OP_WRITE = 0;
localparam int OP_READ = 1;
localparam int OP_RESET_ALL = 2;
localparam int OP_RECEIVE_RESET = 3;

localparam int GAP_NONE = 0;
localparam int GAP_RX = 1;
localparam int GAP_TX = 2;

localparam int HISTORY_WORDS = 64;
localparam int EXEMPT_WORDS = 32;

// a word not out this many words after it was sent never comes out
localparam int LATE_WORDS = 256;

typedef struct {
    longint      tag;
    int          kind;
    logic [15:0] addr;
    logic [31:0] data;
    int          id;
} model_op_t;

typedef struct {
    logic [31:0] data;
    logic [3:0]  spe;
    logic [3:0]  j1;
} out_word_t;

model_op_t op_queue[$];
logic [31:0] op_result[int];
int op_ids = 0;

longint exempt_low[$];
longint exempt_high[$];

bit mon_locked = 0;
int mon_gap = GAP_RX;
out_word_t mon_history[$];
longint mon_seq = 0;
int mon_words = 0;
int mon_marker_checks = 0;
int mon_exempt = 0;
int mon_lost = 0;
int mon_marker_errors = 0;
int mon_gap_lost = 0;

// the word sent when a reset ended, or the end of the SPI write that ended it; the first word out after the
// gap must follow closely
longint mon_release_seq = -1;
bit mon_release_by_write = 1'b0;
localparam int RELEASE_WORDS = 24;

// while every path is steady, the model's markers must also be where the line generator put SPE and J1
bit line_check = 1'b0;
int line_checks = 0;
int line_errors = 0;

// words in which a timeslot in LOP must carry no SPE or J1 marker
longint unmarked_from[48] = '{default: -1};
longint unmarked_to[48] = '{default: -1};
int unmarked_errors = 0;

// words accepted per kilocycle, measured over a window of the rate run
bit rate_measuring = 0;
longint rate_words = 0;

// model calls, in the order of the words that the core processed
task automatic model_apply(model_op_t op);
    case (op.kind)
        OP_WRITE: model.write_reg(op.addr, op.data);
        OP_READ: op_result[op.id] = model.read_reg(op.addr);
        OP_RESET_ALL: model.reset_all();
        OP_RECEIVE_RESET: model.receive_reset();
        default: ;
    endcase
endtask

task automatic model_ops_until(longint seq);
    while (op_queue.size() > 0 && op_queue[0].tag <= seq) begin
        model_apply(op_queue[0]);
        void'(op_queue.pop_front());
    end
endtask

// an operation takes effect in the core a few words behind the word now on the receive pins
function automatic longint core_seq();
    return sent_seq - 3;
endfunction

function automatic int model_op(int kind, logic [15:0] addr, logic [31:0] data, longint tag);
    model_op_t op;
    op.tag = tag;
    op.kind = kind;
    op.addr = addr;
    op.data = data;
    op.id = op_ids++;
    // tags stay in order, so an operation never overtakes an earlier one
    if (op_queue.size() > 0 && op_queue[$].tag > tag)
        op.tag = op_queue[$].tag;
    op_queue.push_back(op);
    return op.id;
endfunction

// markers near an operation whose exact word is not known are not compared
function automatic void exempt_around(longint tag);
    exempt_low.push_back(tag - EXEMPT_WORDS);
    exempt_high.push_back(tag + EXEMPT_WORDS);
endfunction

function automatic void exempt_range(longint low, longint high);
    exempt_low.push_back(low);
    exempt_high.push_back(high);
endfunction

function automatic bit exempt(longint seq);
    while (exempt_high.size() > 0 && exempt_high[0] < seq) begin
        void'(exempt_low.pop_front());
        void'(exempt_high.pop_front());
    end
    return exempt_low.size() > 0 && exempt_low[0] <= seq;
endfunction

task automatic monitor_take(sent_word_t entry, out_word_t seen, bit compare);
    logic [3:0] spe;
    logic [3:0] j1;
    model_ops_until(entry.seq);
    model.push_word(entry.data, entry.j0, spe, j1);
    mon_seq = entry.seq + 1;
    if (!compare)
        return;
    mon_words++;
    if (rate_measuring)
        rate_words++;

    // the J0 byte (lane 0 of word 24 of row 0) is marked by tx_j1 alone and belongs to no timeslot
    for (int lane = 0; lane < 4; lane++) begin
        int t = (4 * entry.word + lane) % 48;
        if (entry.seq >= unmarked_from[t] && entry.seq < unmarked_to[t] && (seen.spe[lane] || seen.j1[lane]) &&
            !(entry.row == 0 && entry.word == 24 && lane == 0))
        begin
            unmarked_errors++;
            errors++;
            if (unmarked_errors <= 10)
                $display("%0t ERROR timeslot %0d in LOP marked spe %b j1 %b in word %0d (row %0d word %0d)", $time,
                         t, seen.spe[lane], seen.j1[lane], entry.seq, entry.row, entry.word);
        end
    end
    if (exempt(entry.seq)) begin
        mon_exempt++;
        return;
    end
    if (line_check) begin
        line_checks++;
        checks++;
        if (spe !== entry.spe || j1 !== entry.j1) begin
            line_errors++;
            errors++;
            if (line_errors <= 10)
                $display("%0t ERROR model markers of word %0d data %08x: spe %b j1 %b, the line has spe %b j1 %b",
                         $time, entry.seq, entry.data, spe, j1, entry.spe, entry.j1);
        end
    end
    mon_marker_checks++;
    checks++;
    if (seen.spe !== spe || seen.j1 !== j1) begin
        mon_marker_errors++;
        errors++;
        if (mon_marker_errors <= 10)
            $display("%0t ERROR markers of word %0d (frame %0d row %0d word %0d) data %08x: spe %b j1 %b, model spe %b j1 %b",
                     $time, entry.seq, entry.seq / (9 * WORDS_PER_ROW), (entry.seq / WORDS_PER_ROW) % 9,
                     entry.seq % WORDS_PER_ROW,
                     entry.data, seen.spe, seen.j1, spe, j1);
    end
endtask

// words that the core never processed leave the model untouched
task automatic monitor_skip(int count, int policy);
    out_word_t none;
    for (int i = 0; i < count; i++) begin
        sent_word_t entry = sent_queue.pop_front();
        if (policy == GAP_TX)
            monitor_take(entry, none, 1'b0);
        else begin
            model_ops_until(entry.seq);
            mon_seq = entry.seq + 1;
        end
        mon_lost++;
        mon_gap_lost++;
    end
endtask

function automatic bit idle_word(out_word_t word);
    return word.data == 0 && word.spe == 0 && word.j1 == 0;
endfunction

task automatic monitor_search(out_word_t seen);
    int found = -1;
    int first;
    int depth;
    int next;
    longint first_out;
    int taken[$];
    out_word_t taken_word[$];
    bit idle = idle_word(seen);
    if (idle && mon_history.size() == 0)
        return;
    mon_history.push_back(seen);
    if (!idle)
        for (int i = 0; i < sent_queue.size(); i++)
            if (sent_queue[i].distinct && sent_queue[i].data == seen.data) begin
                found = i;
                break;
            end
    if (found < 0) begin
        if (mon_history.size() > HISTORY_WORDS) begin
            check(1'b0, $sformatf("output word %08x matches no word sent", mon_history[0].data));
            void'(mon_history.pop_front());
        end
        return;
    end

    // earlier output words must be the words sent just before
    depth = 0;
    while (depth + 1 < mon_history.size() && found - depth - 1 >= 0 &&
           mon_history[mon_history.size() - depth - 2].data == sent_queue[found - depth - 1].data)
        depth++;
    first = found - depth;

    // output words ahead of that run must be input words sent since the last one out, each once and in order
    next = 0;
    for (int i = 0; i < mon_history.size() - depth - 1; i++) begin
        if (idle_word(mon_history[i]))
            continue;
        while (next < first && sent_queue[next].data != mon_history[i].data)
            next++;
        if (next < first) begin
            taken.push_back(next);
            taken_word.push_back(mon_history[i]);
            next++;
        end
        else
            check(1'b0, $sformatf("output word %08x is no input word after word %0d and before word %0d, so it is repeated or out of order",
                                  mon_history[i].data, sent_queue[0].seq - 1, sent_queue[first].seq));
    end
    if (first > taken.size() && mon_gap == GAP_NONE)
        check(1'b0, $sformatf("%0d words lost before word %0d", first - taken.size(), sent_queue[first].seq));

    // out words go to the model unchecked, lost ones as the gap says
    first_out = sent_queue[taken.size() > 0 ? taken[0] : first].seq;
    for (int i = 0; i < first; i++)
        if (taken.size() > 0 && taken[0] == i) begin
            monitor_take(sent_queue.pop_front(), taken_word.pop_front(), 1'b0);
            void'(taken.pop_front());
        end
        else
            monitor_skip(1, mon_gap);
    if (mon_release_by_write)
        mon_release_seq = spi_last_seq;
    if (mon_release_seq >= 0)
        check(first_out <= mon_release_seq + RELEASE_WORDS,
              $sformatf("first word out after the reset was sent %0d words after it ended", first_out - mon_release_seq));
    note($sformatf("output matched again from word %0d", sent_queue[0].seq));
    mon_release_seq = -1;
    mon_release_by_write = 1'b0;
    for (int i = mon_history.size() - depth - 1; i < mon_history.size(); i++)
        monitor_take(sent_queue.pop_front(), mon_history[i], 1'b1);
    mon_history.delete();
    mon_locked = 1'b1;
endtask

// the transmit bus is sampled half a period after each edge of its forwarded clock
always @(negedge tx_clk_out) begin
    out_word_t seen;
    seen.data = tx_data;
    seen.spe = tx_spe;
    seen.j1 = tx_j1;
    if (mon_locked) begin
        if (sent_queue.size() > 0 && sent_queue[0].data == seen.data)
            monitor_take(sent_queue.pop_front(), seen, 1'b1);
        else begin
            bit idle;
            idle = seen.data == 0 && seen.spe == 0 && seen.j1 == 0;
            // a receive gap can also drop words that the core never took
            if (!((idle || mon_gap == GAP_RX) && mon_gap != GAP_NONE))
                check(1'b0, $sformatf("output word %08x spe %b j1 %b, expected word %0d %08x", seen.data, seen.spe,
                                      seen.j1, sent_queue.size() > 0 ? sent_queue[0].seq : -1,
                                      sent_queue.size() > 0 ? sent_queue[0].data : 32'hx));
            mon_locked = 1'b0;
            monitor_search(seen);
        end
    end
    else
        monitor_search(seen);

    // words that can no longer come out, and the operations behind them
    if (!mon_locked && mon_history.size() == 0)
        while (sent_queue.size() > 0 && sent_queue[0].seq < sent_seq - LATE_WORDS)
            monitor_skip(1, mon_gap);
    if (sent_queue.size() > 40000)
        $fatal(1, "ERROR the sent queue grows without bound");
end

task automatic monitor_expect_gap(int policy);
    mon_gap = policy;
    mon_gap_lost = 0;
endtask

// max_lost bounds the words that the gap may lose
task automatic monitor_end_gap(int max_lost = -1);
    wait (mon_locked);
    mon_gap = GAP_NONE;
    note($sformatf("%0d words lost in the gap", mon_gap_lost));
    if (max_lost >= 0)
        check(mon_gap_lost <= max_lost, $sformatf("%0d words lost in the gap, at most %0d expected", mon_gap_lost, max_lost));
endtask

// waits until the model has seen every word that left the core
task automatic monitor_drain();
    longint last = sent_seq;
    repeat (200) @(posedge clk);
    if (mon_locked) begin
        int guard = 0;
        while (mon_seq < last && guard < 10000) begin
            @(negedge tx_clk_out);
            guard++;
        end
    end
endtask
