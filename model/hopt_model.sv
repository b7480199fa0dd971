// Behavioural reference model of Dauphin-HOPT, driven word by word by a testbench

module hopt_model #(
  parameter int NUM_GROUPS = 8
);

  localparam int SLOTS = 48;
  localparam int RANGE = 783;
  localparam int ROW_WORDS = 1080;

  localparam bit [1:0] NORM = 2'd0;
  localparam bit [1:0] LOP = 2'd1;
  localparam bit [1:0] AIS = 2'd2;

  localparam int KIND_AIS = 0;
  localparam int KIND_NDF = 1;
  localparam int KIND_INCREMENT = 2;
  localparam int KIND_DECREMENT = 3;
  localparam int KIND_NORMAL = 4;
  localparam int KIND_INVALID = 5;

  localparam bit [31:0] ID_VALUE = 32'h484F5054;

  // configuration
  bit [15:0] slot_config [SLOTS];
  bit [47:0] group_mask [NUM_GROUPS];
  bit [2:0] control;

  // frame alignment
  bit aligned;
  int row;
  int word_index;
  int missed_frames;
  bit [11:0] frame_count;

  // status and sticky bits
  bit loa_sticky;
  bit slip_sticky;
  bit bist_rejected_sticky;
  bit bist_done;
  bit trace_rewrite;

  // pointer interpreters, one per timeslot
  bit [1:0] state [SLOTS];
  bit [9:0] pointer [SLOTS];
  bit [9:0] prior_pointer [SLOTS];
  bit [7:0] h1_byte [SLOTS];
  bit [9:0] candidate [SLOTS];
  int normal_run [SLOTS];
  int invalid_run [SLOTS];
  int ais_run [SLOTS];
  int frames_since_change [SLOTS];
  bit frame_increment [SLOTS];
  bit frame_decrement [SLOTS];

  // marking in force from the H3 column on
  bit [1:0] marking_state [SLOTS];
  bit [9:0] marking_pointer [SLOTS];
  bit [9:0] marking_prior [SLOTS];
  bit marking_increment [SLOTS];
  bit marking_decrement [SLOTS];

  // B3 per path
  bit b3_valid [SLOTS];
  bit b3_compare [SLOTS];
  bit [7:0] b3_sum [SLOTS];
  bit [7:0] b3_finished [SLOTS];

  // C2 and G1 acceptance
  bit [7:0] c2_candidate [SLOTS];
  int c2_run [SLOTS];
  bit c2_accepted_valid [SLOTS];
  bit [7:0] c2_accepted [SLOTS];
  bit plm [SLOTS];
  bit uneq [SLOTS];
  bit [2:0] rdi_candidate [SLOTS];
  int rdi_run [SLOTS];
  bit [2:0] rdi_accepted [SLOTS];

  // trace checker
  int trace_index [SLOTS];
  bit trace_previous_cr [SLOTS];
  bit trace_cycle_same [SLOTS];
  bit trace_cycle_match [SLOTS];
  int trace_cycles [SLOTS];
  bit trace_mismatch [SLOTS];

  // H4 multiframe
  bit entry_written [SLOTS];

  // memories
  bit [31:0] poh_live [256];
  bit [31:0] poh_accepted [256];
  bit [31:0] multiframe [256];
  bit [31:0] trace_received [2][512];
  bit [31:0] trace_expected [2][512];
  bit [31:0] counters_live [256];
  bit [31:0] counters_snapshot [256];

  // Helpers

  function automatic int ones(input bit [15:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++)
      total += value[i];
    return total;
  endfunction

  function automatic bit within_one_bit(input bit [3:0] flag, input bit [3:0] pattern);
    return ones({12'd0, flag ^ pattern}) <= 1;
  endfunction

  function automatic bit [7:0] lane_of(input bit [31:0] word, input int lane);
    return word[31 - 8 * lane -: 8];
  endfunction

  // Memory words put byte lane k in bits 31-8k to 24-8k, as on the bus.
  function automatic bit [31:0] with_lane(input bit [31:0] word, input int lane, input bit [7:0] value);
    bit [31:0] result;
    result = word;
    result[31 - 8 * lane -: 8] = value;
    return result;
  endfunction

  function automatic int head_of(input int t);
    case (slot_config[t][1:0])
      2'd0: return t;
      2'd1: return t % 16;
      2'd2: return 4 * ((t % 16) / 4);
      default: return 0;
    endcase
  endfunction

  function automatic bit is_head(input int t);
    return head_of(t) == t;
  endfunction

  function automatic int saturate(input int count);
    return (count < 255) ? count + 1 : 255;
  endfunction

  task automatic count_add(input int k, input int head, input int amount);
    longint unsigned sum;
    sum = longint'(counters_live[48 * k + head]) + longint'(amount);
    if (sum > 64'hFFFF_FFFF)
      sum = 64'hFFFF_FFFF;
    counters_live[48 * k + head] = sum[31:0];
  endtask

  // State clearing

  // A restart also cancels a compare still pending from the last J1, because the next B3 byte may no
  // longer belong to that SPE.
  task automatic b3_restart(input int head);
    b3_valid[head] = 1'b0;
    b3_compare[head] = 1'b0;
  endtask

  // A concatenated path whose member has lost its concatenation indication is a lost path, so its B3 is
  // compared only while every timeslot that names its head is in CONC.
  function automatic bit members_in_conc(input int head);
    for (int t = 0; t < SLOTS; t++)
      if (t != head && head_of(t) == head && state[t] != NORM)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_runs(input int t);
    normal_run[t] = 0;
    invalid_run[t] = 0;
    ais_run[t] = 0;
  endtask

  task automatic restart_interpreter(input int t);
    state[t] = LOP;
    pointer[t] = 10'd0;
    prior_pointer[t] = 10'd0;
    candidate[t] = 10'd0;
    clear_runs(t);
    frames_since_change[t] = 255;
    frame_increment[t] = 1'b0;
    frame_decrement[t] = 1'b0;
    marking_state[t] = LOP;
    marking_increment[t] = 1'b0;
    marking_decrement[t] = 1'b0;
  endtask

  // A frame out of NORM carries no C2 or G1 byte, so both persistence counts start again.
  task automatic restart_acceptance(input int head);
    c2_run[head] = 0;
    rdi_run[head] = 0;
  endtask

  // LOP and LOPC share code 1, so one assignment covers heads and other timeslots.
  // The active pointer is kept.
  task automatic drop_to_lop(input int t);
    state[t] = LOP;
    clear_runs(t);
    frame_increment[t] = 1'b0;
    frame_decrement[t] = 1'b0;
    marking_state[t] = LOP;
    b3_restart(t);
    restart_acceptance(t);
  endtask

  task automatic force_lop_all();
    for (int t = 0; t < SLOTS; t++)
      drop_to_lop(t);
  endtask

  task automatic clear_datapath_state();
    aligned = 1'b0;
    row = 0;
    word_index = 0;
    missed_frames = 0;
    // The frame counter is datapath state, so a datapath reset clears it too.
    frame_count = 12'd0;

    for (int t = 0; t < SLOTS; t++) begin
      restart_interpreter(t);
      h1_byte[t] = 8'd0;
      marking_pointer[t] = 10'd0;
      marking_prior[t] = 10'd0;
      b3_restart(t);
      b3_sum[t] = 8'd0;
      b3_finished[t] = 8'd0;
      c2_candidate[t] = 8'd0;
      c2_run[t] = 0;
      c2_accepted_valid[t] = 1'b0;
      c2_accepted[t] = 8'd0;
      plm[t] = 1'b0;
      uneq[t] = 1'b0;
      rdi_candidate[t] = 3'd0;
      rdi_run[t] = 0;
      rdi_accepted[t] = 3'd0;
      trace_index[t] = 0;
      trace_previous_cr[t] = 1'b0;
      trace_cycle_same[t] = 1'b1;
      trace_cycle_match[t] = 1'b1;
      trace_cycles[t] = 0;
      trace_mismatch[t] = 1'b0;
      entry_written[t] = 1'b0;
    end
  endtask

  task automatic sweep_memories(input bit include_expected);
    for (int i = 0; i < 256; i++) begin
      poh_live[i] = 32'd0;
      poh_accepted[i] = 32'd0;
      multiframe[i] = 32'd0;
      counters_live[i] = 32'd0;
      counters_snapshot[i] = 32'd0;
    end

    for (int m = 0; m < 2; m++)
      for (int i = 0; i < 512; i++) begin
        trace_received[m][i] = 32'd0;
        if (include_expected)
          trace_expected[m][i] = 32'd0;
      end

    for (int t = 0; t < SLOTS; t++)
      entry_written[t] = 1'b0;

    if (include_expected)
      trace_rewrite = 1'b1;
  endtask

  // Resets

  // chip reset: everything to reset values, then the clearing sweep of all eleven memories
  task automatic reset_all();
    for (int t = 0; t < SLOTS; t++)
      slot_config[t] = 16'd0;
    for (int g = 0; g < NUM_GROUPS; g++)
      group_mask[g] = 48'd0;
    control = 3'd0;
    loa_sticky = 1'b0;
    slip_sticky = 1'b0;
    bist_rejected_sticky = 1'b0;
    bist_done = 1'b0;
    clear_datapath_state();
    sweep_memories(1'b1);
  endtask

  // CTRL.DP_RESET raised: flops of the datapath cleared, configuration kept
  // Alignment is dropped without setting LOA, and the sticky bits are kept.
  task automatic hold_datapath();
    clear_datapath_state();
  endtask

  // CTRL.DP_RESET dropped: the clearing sweep spares the expected traces
  task automatic release_datapath();
    clear_datapath_state();
    sweep_memories(1'b0);
  endtask

  // CTRL.DP_RESET pulse semantics (raise, then drop), other CTRL bits untouched
  task automatic reset_datapath();
    hold_datapath();
    release_datapath();
  endtask

  // receive reset or loss of rx_clk: alignment dropped without LOA, every interpreter to LOP or LOPC
  task automatic receive_reset();
    aligned = 1'b0;
    missed_frames = 0;
    force_lop_all();
  endtask

  // Pointer interpretation

  task automatic change_pointer(input int t, input bit [9:0] value);
    pointer[t] = value;
    frames_since_change[t] = 0;
    b3_restart(t);
  endtask

  task automatic interpret_head(input int t, input bit [15:0] word);
    bit [9:0] value;
    bit [3:0] flag;
    bit [9:0] inverted;
    int i_count;
    int d_count;
    int kind;
    bit [1:0] earlier;

    value = word[9:0];
    flag = word[15:12];
    inverted = value ^ pointer[t];
    i_count = ones({6'd0, inverted & 10'h2AA});
    d_count = ones({6'd0, inverted & 10'h155});
    frames_since_change[t] = saturate(frames_since_change[t]);
    prior_pointer[t] = pointer[t];

    // indication by precedence
    if (word == 16'hFFFF)
      kind = KIND_AIS;
    else if (within_one_bit(flag, 4'b1001) && value < RANGE)
      kind = KIND_NDF;
    else if (within_one_bit(flag, 4'b0110) && state[t] == NORM && i_count >= 3 && d_count <= 2)
      kind = KIND_INCREMENT;
    else if (within_one_bit(flag, 4'b0110) && state[t] == NORM && d_count >= 3 && i_count <= 2)
      kind = KIND_DECREMENT;
    else if (within_one_bit(flag, 4'b0110) && value < RANGE)
      kind = KIND_NORMAL;
    else
      kind = KIND_INVALID;

    // "At least 3 frames have passed" is read as three whole frames between changes, so a change in
    // frame N allows the next justification in frame N+4 at the earliest.
    if ((kind == KIND_INCREMENT || kind == KIND_DECREMENT) && frames_since_change[t] < 4)
      kind = KIND_INVALID;

    // consecutive counts
    ais_run[t] = (kind == KIND_AIS) ? saturate(ais_run[t]) : 0;
    invalid_run[t] = (kind == KIND_INVALID) ? saturate(invalid_run[t]) : 0;
    if (kind == KIND_NORMAL && !(state[t] == NORM && value == pointer[t])) begin
      if (normal_run[t] > 0 && value == candidate[t])
        normal_run[t] = saturate(normal_run[t]);
      else begin
        candidate[t] = value;
        normal_run[t] = 1;
      end
    end
    else
      normal_run[t] = 0;

    // state changes
    earlier = state[t];
    case (state[t])
      NORM: begin
        // An NDF always counts as a change of the active pointer, even when it repeats the value.
        if (kind == KIND_NDF) begin
          change_pointer(t, value);
          count_add(4, t, 1);
          clear_runs(t);
        end
        else if (kind == KIND_INCREMENT) begin
          pointer[t] = (pointer[t] == RANGE - 1) ? 10'd0 : pointer[t] + 10'd1;
          frames_since_change[t] = 0;
          frame_increment[t] = 1'b1;
          count_add(2, t, 1);
        end
        else if (kind == KIND_DECREMENT) begin
          pointer[t] = (pointer[t] == 10'd0) ? 10'(RANGE - 1) : pointer[t] - 10'd1;
          frames_since_change[t] = 0;
          frame_decrement[t] = 1'b1;
          count_add(3, t, 1);
        end
        else if (normal_run[t] >= 3) begin
          change_pointer(t, candidate[t]);
          clear_runs(t);
        end
        else if (invalid_run[t] >= 8)
          state[t] = LOP;
        else if (ais_run[t] >= 3)
          state[t] = AIS;
      end

      // NDF events are counted in NORM only, as the state table states; LOP and AIS leave on NDF uncounted.
      LOP: begin
        if (kind == KIND_NDF) begin
          state[t] = NORM;
          change_pointer(t, value);
        end
        else if (normal_run[t] >= 3) begin
          state[t] = NORM;
          change_pointer(t, candidate[t]);
        end
        else if (ais_run[t] >= 3)
          state[t] = AIS;
      end

      default: begin
        if (kind == KIND_NDF) begin
          state[t] = NORM;
          change_pointer(t, value);
        end
        else if (normal_run[t] >= 3) begin
          state[t] = NORM;
          change_pointer(t, candidate[t]);
        end
        else if (invalid_run[t] >= 8)
          state[t] = LOP;
      end
    endcase

    // every consecutive count restarts in the new state
    if (state[t] != earlier) begin
      b3_restart(t);
      clear_runs(t);
    end
  endtask

  // An AIS frame breaks the run of frames without a concatenation indication, as any consecutive count.
  task automatic interpret_member(input int t, input bit [15:0] word);
    bit indication;
    bit alarm;
    bit was_conc;

    indication = within_one_bit(word[15:12], 4'b1001) && word[9:0] == 10'h3FF;
    alarm = word == 16'hFFFF;
    normal_run[t] = indication ? saturate(normal_run[t]) : 0;
    ais_run[t] = alarm ? saturate(ais_run[t]) : 0;
    invalid_run[t] = (!indication && !alarm) ? saturate(invalid_run[t]) : 0;
    was_conc = state[t] == NORM;

    if (normal_run[t] >= 3)
      state[t] = NORM;
    else if (invalid_run[t] >= 8)
      state[t] = LOP;
    else if (ais_run[t] >= 3)
      state[t] = AIS;

    // entering or leaving CONC restarts the path's sum
    if (was_conc != (state[t] == NORM))
      b3_restart(head_of(t));
  endtask

  // Every H2 byte of a frame precedes every H3 byte, so all new pointers take effect at the first H3 word.
  task automatic start_pointer_period();
    for (int t = 0; t < SLOTS; t++) begin
      marking_state[t] = is_head(t) ? state[t] : LOP;
      if (marking_state[t] != NORM)
        restart_acceptance(t);
      marking_pointer[t] = pointer[t];
      marking_prior[t] = prior_pointer[t];
      marking_increment[t] = frame_increment[t];
      marking_decrement[t] = frame_decrement[t];
      frame_increment[t] = 1'b0;
      frame_decrement[t] = 1'b0;
    end
  endtask

  // Path overhead

  // PLM and UNEQ are taken at every C2 byte once a value is accepted, so an expected C2 written
  // meanwhile shows at the next C2 byte. Since release 1.1 the label 0x01 (equipped, non-specific) on
  // either side never raises PLM, because older equipment sends it and software expects it on paths
  // whose payload it does not check.
  task automatic accept_c2(input int head, input bit [7:0] value);
    if (c2_run[head] > 0 && value == c2_candidate[head])
      c2_run[head] = saturate(c2_run[head]);
    else begin
      c2_candidate[head] = value;
      c2_run[head] = 1;
    end

    if (c2_run[head] >= 5) begin
      c2_accepted[head] = value;
      c2_accepted_valid[head] = 1'b1;
      poh_accepted[24 + head / 4] = with_lane(poh_accepted[24 + head / 4], head % 4, value);
    end

    if (c2_accepted_valid[head]) begin
      uneq[head] = c2_accepted[head] == 8'd0;
      plm[head] = c2_accepted[head] != 8'd0 && c2_accepted[head] != slot_config[head][15:8] &&
                  c2_accepted[head] != 8'h01 && slot_config[head][15:8] != 8'h01;
    end
  endtask

  // The accepted RDI bits keep their G1 positions 3:1 in the accepted-overhead byte.
  task automatic accept_g1(input int head, input bit [7:0] value);
    if (value[7:4] >= 4'd1 && value[7:4] <= 4'd8)
      count_add(1, head, value[7:4]);

    if (rdi_run[head] > 0 && value[3:1] == rdi_candidate[head])
      rdi_run[head] = saturate(rdi_run[head]);
    else begin
      rdi_candidate[head] = value[3:1];
      rdi_run[head] = 1;
    end

    if (rdi_run[head] >= 5) begin
      rdi_accepted[head] = value[3:1];
      poh_accepted[36 + head / 4] = with_lane(poh_accepted[36 + head / 4], head % 4, {4'd0, value[3:1], 1'b0});
    end
  endtask

  // The index wraps from 63 to 0 without CR-LF too, which also ends a cycle.
  // A cycle counts towards acceptance only if it held 64 bytes and ended at index 63.
  // "Trace accepted" means the last three full cycles were identical, so a changed cycle drops it.
  // TIM changes only at the end of a cycle with an accepted trace and the check enabled. Disabling the
  // check clears it (see write_slot).
  task automatic trace_byte(input int head, input bit [7:0] value);
    int index;
    int memory;
    int address;
    bit [7:0] previous;
    bit [7:0] expected;
    bit cycle_end;

    index = trace_index[head];
    memory = index / 32;
    address = 12 * (index % 32) + head / 4;
    previous = lane_of(trace_received[memory][address], head % 4);
    expected = lane_of(trace_expected[memory][address], head % 4);
    trace_received[memory][address] = with_lane(trace_received[memory][address], head % 4, value);

    if (previous != value)
      trace_cycle_same[head] = 1'b0;
    if (expected != value)
      trace_cycle_match[head] = 1'b0;

    cycle_end = (trace_previous_cr[head] && value == 8'h0A) || index == 63;
    trace_previous_cr[head] = value == 8'h0D;

    if (cycle_end) begin
      if (index != 63)
        trace_cycles[head] = 0;
      else if (trace_cycle_same[head])
        trace_cycles[head] = (trace_cycles[head] < 3) ? trace_cycles[head] + 1 : 3;
      else
        trace_cycles[head] = 1;

      if (trace_cycles[head] >= 3 && slot_config[head][3])
        trace_mismatch[head] = !trace_cycle_match[head];

      trace_index[head] = 0;
      trace_cycle_same[head] = 1'b1;
      trace_cycle_match[head] = 1'b1;
    end
    else
      trace_index[head] = index + 1;
  endtask

  function automatic bit decodes_h4(input int head);
    if (slot_config[head][2])
      return 1'b1;
    for (int g = 0; g < NUM_GROUPS; g++)
      if (group_mask[g][head])
        return 1'b1;
    return 1'b0;
  endfunction

  // Word 64 + head of the table collects the nibbles: bits 11:8 SQ high, bits 7:0 MFI2.
  task automatic h4_byte(input int head, input bit [7:0] value);
    bit [11:0] collected;
    bit [11:0] mfi;
    bit [11:0] phase;

    if (!decodes_h4(head))
      return;

    collected = multiframe[64 + head][11:0];
    case (value[3:0])
      4'd0: collected[7:4] = value[7:4];
      4'd1: collected[3:0] = value[7:4];
      4'd14: collected[11:8] = value[7:4];
      4'd15: begin
        mfi = {collected[7:0], 4'hF};
        phase = frame_count - mfi;
        multiframe[head] = {collected[11:8], value[7:4], mfi, phase};
        entry_written[head] = 1'b1;
      end
      default: ;
    endcase
    multiframe[64 + head] = {20'd0, collected};
  endtask

  task automatic poh_byte(input int head, input bit [7:0] value, input int k);
    poh_live[12 * k + head / 4] = with_lane(poh_live[12 * k + head / 4], head % 4, value);

    case (k)
      0: trace_byte(head, value);
      1: begin
        if (b3_compare[head])
          count_add(0, head, ones({8'd0, value ^ b3_finished[head]}));
        b3_compare[head] = 1'b0;
      end
      2: accept_c2(head, value);
      3: accept_g1(head, value);
      5: h4_byte(head, value);
      default: ;
    endcase
  endtask

  // One SPE byte of a path in line order; k is the POH row or -1.
  task automatic path_byte(input int head, input bit [7:0] value, input int k);
    if (k == 0) begin
      b3_compare[head] = b3_valid[head];
      b3_finished[head] = b3_sum[head];
      b3_sum[head] = value;
      b3_valid[head] = members_in_conc(head);
    end
    else
      b3_sum[head] ^= value;

    if (k >= 0)
      poh_byte(head, value, k);
  endtask

  // SPE and J1 marking of one byte of an aligned frame.
  task automatic mark_byte(input int byte_index, input bit [7:0] value, output bit spe, output bit j1);
    int t;
    int column;
    int head;
    int offset;
    int distance;
    int k;

    spe = 1'b0;
    j1 = 1'b0;

    if (row == 0 && byte_index == 96) begin
      j1 = 1'b1;
      return;
    end

    t = byte_index % 48;
    column = byte_index / 48;
    head = head_of(t);
    if (marking_state[head] != NORM)
      return;

    // In a decrement frame the H3 byte carries POH row k whenever the old pointer plus 87k is 0 modulo 783;
    // for k = 0 that is the J1 of a decrement from 0, and the other rows follow the same shift.
    if (column < 3) begin
      if (row == 3 && column == 2 && marking_decrement[head]) begin
        spe = 1'b1;
        k = -1;
        if (t == head) begin
          distance = (RANGE - int'(marking_prior[head])) % RANGE;
          if (distance % 87 == 0)
            k = distance / 87;
        end
        j1 = k == 0;
        path_byte(head, value, k);
      end
      return;
    end

    offset = 87 * ((row + 6) % 9) + column - 3;

    // The increment stuff byte is never SPE, so it is neither J1 nor POH even where the offset rule points at it
    // (increment from 782, or to a pointer that is a multiple of 87).
    if (marking_increment[head] && offset == 0)
      return;

    spe = 1'b1;
    k = -1;
    if (t == head) begin
      distance = (offset - int'(marking_pointer[head]) + RANGE) % RANGE;
      if (distance % 87 == 0)
        k = distance / 87;
    end
    j1 = k == 0;
    path_byte(head, value, k);
  endtask

  // Receive words

  // One receive word in line order; returns the output markers of that same word
  // (lane k on bit k; the J0 byte is j1[0]=1 with spe[0]=0). Words are ignored while DP_RESET or RX_RESET is held.
  task automatic push_word(input [31:0] data, input j0, output [3:0] spe, output [3:0] j1);
    bit lane_spe;
    bit lane_j1;
    int byte_index;
    bit [7:0] value;

    spe = 4'd0;
    j1 = 4'd0;

    if (control[0] || control[1])
      return;

    if (!aligned) begin
      if (!j0)
        return;
      aligned = 1'b1;
      row = 0;
      word_index = 24;
      missed_frames = 0;
    end
    else begin
      word_index++;
      if (word_index == ROW_WORDS) begin
        word_index = 0;
        row = (row == 8) ? 0 : row + 1;
      end

      // Alignment is lost on the expected J0 word of the third missing frame, and that word is not marked.
      if (row == 0 && word_index == 24) begin
        if (j0)
          missed_frames = 0;
        else begin
          missed_frames++;
          if (missed_frames >= 3) begin
            aligned = 1'b0;
            missed_frames = 0;
            loa_sticky = 1'b1;
            force_lop_all();
            return;
          end
        end
      end
      // A slip stops the marking of every path at once, not at the next H3.
      else if (j0) begin
        row = 0;
        word_index = 24;
        missed_frames = 0;
        slip_sticky = 1'b1;
        force_lop_all();
      end
    end

    if (row == 0 && word_index == 0)
      frame_count++;

    if (row == 3 && word_index == 24)
      start_pointer_period();

    for (int lane = 0; lane < 4; lane++) begin
      byte_index = 4 * word_index + lane;
      value = data[31 - 8 * lane -: 8];

      // Head-ness is taken from the slot map in force at the H2 byte.
      if (row == 3 && byte_index < 48)
        h1_byte[byte_index] = value;
      else if (row == 3 && byte_index < 96) begin
        if (is_head(byte_index - 48))
          interpret_head(byte_index - 48, {h1_byte[byte_index - 48], value});
        else
          interpret_member(byte_index - 48, {h1_byte[byte_index - 48], value});
      end

      mark_byte(byte_index, value, lane_spe, lane_j1);
      spe[lane] = lane_spe;
      j1[lane] = lane_j1;
    end
  endtask

  // Registers

  function automatic bit [31:0] path_word(input int t);
    bit [31:0] word;

    word = 32'd0;
    // The field that does not apply reads 0: a head shows no concatenation state, other timeslots
    // show only their concatenation state (no pointer state, pointer or path status).
    if (is_head(t)) begin
      word[1:0] = state[t];
      word[4] = plm[t];
      word[5] = uneq[t];
      word[6] = rdi_accepted[t][2];
      word[7] = trace_mismatch[t];
      word[8] = trace_cycles[t] >= 3;
      word[25:16] = pointer[t];
    end
    else
      word[3:2] = state[t];
    return word;
  endfunction

  // Phases are taken relative to the lowest-numbered member of the mask.
  // The result reads 0 until every member in the mask has written its entry since the last reset or sweep.
  function automatic bit [31:0] delay_word(input int g);
    bit [47:0] mask;
    int first;
    int low;
    int high;
    int relative;
    bit [11:0] difference;

    mask = group_mask[g];
    if (mask == 48'd0)
      return 32'd0;

    first = -1;
    for (int t = 0; t < SLOTS; t++)
      if (mask[t]) begin
        if (!entry_written[t])
          return 32'd0;
        if (first < 0)
          first = t;
      end

    low = 0;
    high = 0;
    for (int t = 0; t < SLOTS; t++)
      if (mask[t]) begin
        difference = multiframe[t][11:0] - multiframe[first][11:0];
        relative = difference[11] ? int'(difference) - 4096 : int'(difference);
        if (relative < low)
          low = relative;
        if (relative > high)
          high = relative;
      end

    return {15'd0, 1'b1, 4'd0, 12'(high - low)};
  endfunction

  // expected value of any register or window word (busy bits as at a quiet point)
  function automatic [31:0] read_reg(input [15:0] addr);
    int a;
    a = int'(addr);

    if (a == 16'h0000)
      return ID_VALUE;
    if (a == 16'h0001)
      return {29'd0, control};
    if (a == 16'h0002)
      return {22'd0, trace_rewrite, 3'd0, bist_done, 4'd0, aligned};
    if (a == 16'h0003)
      return {25'd0, bist_rejected_sticky, 4'd0, slip_sticky, loa_sticky};
    if (a == 16'h0004)
      return 32'd0;
    if (a >= 16'h0100 && a < 16'h0100 + SLOTS)
      return {16'd0, slot_config[a - 16'h0100]};
    if (a >= 16'h0180 && a < 16'h0180 + 2 * NUM_GROUPS)
      return ((a - 16'h0180) % 2 == 0) ? group_mask[(a - 16'h0180) / 2][31:0]
                                       : {16'd0, group_mask[(a - 16'h0180) / 2][47:32]};
    if (a >= 16'h0200 && a < 16'h0200 + SLOTS)
      return path_word(a - 16'h0200);
    if (a >= 16'h0280 && a < 16'h0280 + NUM_GROUPS)
      return delay_word(a - 16'h0280);
    if (a >= 16'h1000 && a < 16'h1100)
      return poh_live[a - 16'h1000];
    if (a >= 16'h1100 && a < 16'h1200)
      return poh_accepted[a - 16'h1100];
    if (a >= 16'h1200 && a < 16'h1300)
      return multiframe[a - 16'h1200];
    if (a >= 16'h2000 && a < 16'h2400)
      return trace_received[(a - 16'h2000) / 512][(a - 16'h2000) % 512];
    if (a >= 16'h3000 && a < 16'h3400)
      return trace_expected[(a - 16'h3000) / 512][(a - 16'h3000) % 512];
    if (a >= 16'h4000 && a < 16'h4100)
      return counters_snapshot[a - 16'h4000];
    return 32'd0;
  endfunction

  // bits of read_reg(addr) that the model predicts; the rest depend on clocks, FIFOs or SPI timing
  function automatic [31:0] read_mask(input [15:0] addr);
    if (addr == 16'h0002)
      return 32'h0000_03F1;
    if (addr == 16'h0003)
      return 32'h0000_00C3;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic take_snapshot();
    for (int i = 0; i < 256; i++) begin
      counters_snapshot[i] = counters_live[i];
      counters_live[i] = 32'd0;
    end
  endtask

  // March C- and the sweep after it leave every memory at zero; the model assumes no failing memory.
  task automatic run_bist();
    sweep_memories(1'b1);
    bist_done = 1'b1;
  endtask

  // BIST_START is taken only when DP_RESET was 1 before the write and stays 1. BIST is never running
  // here, because the model completes it within the write.
  task automatic write_control(input bit [31:0] data);
    bit [2:0] earlier;
    earlier = control;
    control = data[2:0];

    if (!earlier[0] && control[0])
      hold_datapath();
    if (earlier[0] && !control[0])
      release_datapath();
    if (!earlier[1] && control[1])
      receive_reset();

    if (data[4]) begin
      if (earlier[0] && control[0])
        run_bist();
      else
        bist_rejected_sticky = 1'b1;
    end

    if (data[5])
      take_snapshot();
  endtask

  // A slot-map write always restarts the B3 sums of the old and the new path. When it changes whether the
  // timeslot is a head, that timeslot's interpreter drops to LOP or LOPC and keeps its active pointer.
  task automatic write_slot(input int t, input bit [31:0] data);
    int old_head;
    int new_head;

    // bits without a field read 0
    old_head = head_of(t);
    slot_config[t] = data[15:0] & 16'hFF0F;
    new_head = head_of(t);
    b3_restart(old_head);
    b3_restart(new_head);
    if ((old_head == t) != (new_head == t))
      drop_to_lop(t);

    if (!slot_config[t][3])
      trace_mismatch[t] = 1'b0;
  endtask

  // SPI write as the chip sees it, taking effect before the next pushed word
  task automatic write_reg(input [15:0] addr, input [31:0] data);
    int a;
    a = int'(addr);

    if (a == 16'h0001)
      write_control(data);
    else if (a == 16'h0003) begin
      if (data[0])
        loa_sticky = 1'b0;
      if (data[1])
        slip_sticky = 1'b0;
      if (data[6])
        bist_rejected_sticky = 1'b0;
    end
    else if (a >= 16'h0100 && a < 16'h0100 + SLOTS)
      write_slot(a - 16'h0100, data);
    else if (a >= 16'h0180 && a < 16'h0180 + 2 * NUM_GROUPS) begin
      if ((a - 16'h0180) % 2 == 0)
        group_mask[(a - 16'h0180) / 2][31:0] = data;
      else
        group_mask[(a - 16'h0180) / 2][47:32] = data[15:0];
    end
    else if (a >= 16'h3000 && a < 16'h3400) begin
      trace_expected[(a - 16'h3000) / 512][(a - 16'h3000) % 512] = data;
      trace_rewrite = 1'b0;
    end
  endtask

  // live counter k (0 B3, 1 REI, 2 increments, 3 decrements, 4 NDF) of the path with this head
  function automatic [31:0] counter(input int k, input int head);
    return counters_live[48 * k + head];
  endfunction

  // frame alignment as STATUS.ALIGNED shows it
  function automatic bit is_aligned();
    return aligned;
  endfunction

  // frame position of the last pushed word (row, word of row), valid while aligned
  function automatic int position_row();
    return row;
  endfunction

  function automatic int position_word();
    return word_index;
  endfunction

  initial
    reset_all();

endmodule
