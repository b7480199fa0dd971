// Self-test of the reference model against hand-computed cases

module model_tb;

  localparam int SLOTS = 48;
  localparam int RANGE = 783;

  hopt_model model();

  // frame being built, and rows 0 to 2 of the next frame
  bit [7:0] line [9][4320];
  bit [7:0] carry [3][4320];

  // markers of the last frame sent
  bit spe_map [9][4320];
  bit j1_map [9][4320];

  // transmitter of each path, kept at its head timeslot
  bit tx_head [SLOTS];
  bit tx_sts3c [SLOTS];
  int tx_pointer [SLOTS];
  int tx_index [SLOTS];
  int tx_number [SLOTS];
  bit [7:0] tx_running [SLOTS];
  bit [7:0] tx_finished [SLOTS];
  int tx_justify [SLOTS];
  bit tx_ndf [SLOTS];
  bit tx_override_on [SLOTS];
  bit [15:0] tx_override [SLOTS];

  bit [7:0] trace [64];
  bit [7:0] expected_trace [64];

  int errors;
  int checks;
  int frame_number;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("MODEL CHECK FAILED frame %0d: %s", frame_number, what);
    end
  endtask

  function automatic bit [31:0] path(input int t);
    return model.read_reg(16'h0200 + 16'(t));
  endfunction

  function automatic int pointer_state(input int t);
    bit [31:0] word;
    word = path(t);
    return int'(word[1:0]);
  endfunction

  function automatic int concatenation_state(input int t);
    bit [31:0] word;
    word = path(t);
    return int'(word[3:2]);
  endfunction

  function automatic int active_pointer(input int t);
    bit [31:0] word;
    word = path(t);
    return int'(word[25:16]);
  endfunction

  // Path content

  function automatic bit [7:0] j1_value(input int h, input int n);
    if (h == 9 || h == 10)
      return trace[(18 + n) % 64];
    return 8'h00;
  endfunction

  function automatic bit [7:0] c2_value(input int h, input int n);
    if (h == 0)
      return (n < 19) ? 8'h13 : 8'h1C;
    if (h == 5 || h == 6)
      return 8'h00;
    if (h == 7)
      return (n < 10) ? 8'h1B : 8'h00;
    if (h == 24 || h == 29)
      return 8'h1B;
    if (h == 25 || h == 28)
      return 8'h01;
    if (h == 26)
      return 8'h00;
    if (h == 27)
      return 8'h02;
    if (h == 30)
      return (n < 12) ? 8'h01 : 8'h1B;
    if (h == 43)
      return (n < 12) ? 8'h1B : 8'h01;
    return 8'h13;
  endfunction

  function automatic bit [7:0] g1_value(input int h, input int n);
    if (h == 0)
      return (n < 19) ? 8'h00 : 8'h08;
    if (h == 7)
      return (n < 10) ? 8'h3A : 8'h90;
    return 8'h00;
  endfunction

  // H4 from a 12-bit multiframe count and an 8-bit sequence number
  function automatic bit [7:0] h4_value(input int h, input int n);
    bit [11:0] mfi;
    bit [7:0] sq;
    bit [3:0] upper;

    case (h)
      12: begin
        mfi = 12'(12'h5A0 + n);
        sq = 8'h23;
      end
      13: begin
        mfi = 12'(12'h100 + n);
        sq = 8'h00;
      end
      14: begin
        mfi = 12'(12'h0FB + n);
        sq = 8'h01;
      end
      16: begin
        mfi = 12'(12'h105 + n);
        sq = 8'h02;
      end
      20, 21: begin
        mfi = 12'(12'h397 + n);
        sq = 8'h5C;
      end
      default: return 8'h00;
    endcase

    case (mfi[3:0])
      4'd0: upper = mfi[11:8];
      4'd1: upper = mfi[7:4];
      4'd14: upper = sq[7:4];
      4'd15: upper = sq[3:0];
      default: upper = 4'd0;
    endcase
    return {upper, mfi[3:0]};
  endfunction

  // Paths 5 and 6 carry hand-set bytes and hand-set B3 values.
  function automatic bit manual(input int h);
    return h == 5 || h == 6;
  endfunction

  function automatic bit [7:0] manual_b3(input int h, input int n);
    if (h == 5 && n >= 7)
      return 8'hA4;
    return 8'h00;
  endfunction

  function automatic bit [7:0] manual_payload(input int h, input int n, input int s);
    if (h == 5 && n == 6 && s == 10)
      return 8'h12;
    if (h == 5 && n == 6 && s == 300)
      return 8'h34;
    if (h == 5 && n == 6 && s == 600)
      return 8'h81;
    if (h == 6 && n == 1 && s == 500)
      return 8'h5A;
    return 8'h00;
  endfunction

  function automatic bit [7:0] content(input int h, input int member, input int n, input int s);
    if (member == 0 && s % 87 == 0)
      case (s / 87)
        0: return j1_value(h, n);
        1: return manual(h) ? manual_b3(h, n) : tx_finished[h];
        2: return c2_value(h, n);
        3: return g1_value(h, n);
        5: return h4_value(h, n);
        default: return manual(h) ? 8'h00 : 8'(8'h11 * (s / 87));
      endcase
    if (manual(h))
      return manual_payload(h, n, s);
    return 8'((n * 31 + s * 7 + member * 3 + h) & 8'hFF);
  endfunction

  // Frame builder

  task automatic place(input int t, input int offset, input bit [7:0] value);
    if (offset < 0)
      line[3][96 + t] = value;
    else if (offset < 522)
      line[3 + offset / 87][144 + 48 * (offset % 87) + t] = value;
    else
      carry[offset / 87 - 6][144 + 48 * (offset % 87) + t] = value;
  endtask

  // One SPE position of a path; offset -1 is the H3 byte.
  task automatic emit(input int h, input int offset);
    bit [7:0] value;

    if (tx_index[h] == 0) begin
      tx_number[h]++;
      tx_finished[h] = tx_running[h];
      tx_running[h] = 8'h00;
    end

    for (int i = 0; i < (tx_sts3c[h] ? 3 : 1); i++) begin
      value = content(h, i, tx_number[h], tx_index[h]);
      tx_running[h] ^= value;
      place(h + 16 * i, offset, value);
    end

    tx_index[h] = (tx_index[h] + 1) % RANGE;
  endtask

  task automatic generate_period(input int h);
    if (tx_justify[h] < 0)
      emit(h, -1);
    for (int offset = 0; offset < RANGE; offset++)
      if (!(tx_justify[h] > 0 && offset == 0))
        emit(h, offset);
  endtask

  function automatic bit [15:0] pointer_word(input int t);
    bit [9:0] value;
    value = 10'(tx_pointer[t]);
    if (tx_override_on[t])
      return tx_override[t];
    if (!tx_head[t])
      return 16'h93FF;
    if (tx_ndf[t])
      return {6'b100100, value};
    if (tx_justify[t] > 0)
      return {6'b011000, value ^ 10'h2AA};
    if (tx_justify[t] < 0)
      return {6'b011000, value ^ 10'h155};
    return {6'b011000, value};
  endfunction

  task automatic start_path(input int h, input int start_pointer, input bit sts3c);
    tx_head[h] = 1'b1;
    tx_sts3c[h] = sts3c;
    tx_pointer[h] = start_pointer;
    tx_index[h] = (RANGE - start_pointer) % RANGE;
    tx_number[h] = -1;
    tx_running[h] = 8'h00;
    tx_finished[h] = 8'h00;
  endtask

  // NDF to a new pointer in the coming frame
  task automatic new_data(input int h, input int new_pointer);
    tx_pointer[h] = new_pointer;
    tx_index[h] = (RANGE - new_pointer) % RANGE;
    tx_ndf[h] = 1'b1;
  endtask

  task automatic send_frame(input bit with_j0, input int j0_row, input int j0_word);
    bit [3:0] spe;
    bit [3:0] j1;
    bit [31:0] data;
    bit [15:0] word;

    // overhead filler and the tail of the last SPEs
    for (int r = 0; r < 9; r++)
      for (int b = 0; b < 4320; b++)
        if (b < 144)
          line[r][b] = 8'(8'hA5 ^ b ^ (r << 4));
        else if (r < 3)
          line[r][b] = carry[r][b];
        else
          line[r][b] = 8'hEE;

    for (int r = 0; r < 3; r++)
      for (int b = 0; b < 4320; b++)
        carry[r][b] = 8'hEE;

    // pointers
    for (int t = 0; t < SLOTS; t++) begin
      word = pointer_word(t);
      line[3][t] = word[15:8];
      line[3][48 + t] = word[7:0];
    end

    for (int h = 0; h < SLOTS; h++)
      if (tx_head[h])
        generate_period(h);

    // send
    for (int r = 0; r < 9; r++)
      for (int w = 0; w < 1080; w++) begin
        data = {line[r][4 * w], line[r][4 * w + 1], line[r][4 * w + 2], line[r][4 * w + 3]};
        model.push_word(data, with_j0 && r == j0_row && w == j0_word, spe, j1);
        for (int lane = 0; lane < 4; lane++) begin
          spe_map[r][4 * w + lane] = spe[lane];
          j1_map[r][4 * w + lane] = j1[lane];
        end
      end

    // a J1 marker without SPE is only legal on the J0 byte
    for (int r = 0; r < 9; r++)
      for (int b = 0; b < 4320; b++)
        if (j1_map[r][b] && !spe_map[r][b] && !(r == 0 && b == 96) && !(with_j0 && r == j0_row && b == 4 * j0_word))
          check(1'b0, $sformatf("J1 marker without SPE at row %0d byte %0d", r, b));

    for (int t = 0; t < SLOTS; t++) begin
      if (tx_justify[t] > 0)
        tx_pointer[t] = (tx_pointer[t] + 1) % RANGE;
      if (tx_justify[t] < 0)
        tx_pointer[t] = (tx_pointer[t] + RANGE - 1) % RANGE;
      tx_justify[t] = 0;
      tx_ndf[t] = 1'b0;
      tx_override_on[t] = 1'b0;
    end
  endtask

  task automatic override(input int t, input bit [15:0] word);
    tx_override_on[t] = 1'b1;
    tx_override[t] = word;
  endtask

  // SPE and J1 markers of one timeslot over a frame, the J0 byte aside
  function automatic int spe_count(input int t);
    int total;
    total = 0;
    for (int r = 0; r < 9; r++)
      for (int c = 0; c < 90; c++)
        total += spe_map[r][48 * c + t];
    return total;
  endfunction

  function automatic int j1_count(input int t);
    int total;
    total = 0;
    for (int r = 0; r < 9; r++)
      for (int c = 0; c < 90; c++)
        total += int'(j1_map[r][48 * c + t] && spe_map[r][48 * c + t]);
    return total;
  endfunction

  // Alignment

  task automatic alignment_test();
    bit [3:0] spe;
    bit [3:0] j1;
    int marked;

    model.reset_all();
    for (int t = 0; t < SLOTS; t++)
      start_path(t, 100, 1'b0);

    // STS-3c at head 1
    tx_sts3c[1] = 1'b1;
    tx_head[17] = 1'b0;
    tx_head[33] = 1'b0;
    model.write_reg(16'h0101, 32'h0000_0001);
    model.write_reg(16'h0111, 32'h0000_0001);
    model.write_reg(16'h0121, 32'h0000_0001);

    marked = 0;
    for (int i = 0; i < 200; i++) begin
      model.push_word(32'h12345678, 1'b0, spe, j1);
      marked += int'(spe != 4'd0 || j1 != 4'd0);
    end
    check(marked == 0, "no markers before the first rx_j0");
    check(model.read_reg(16'h0002) == 32'h0000_0200, "STATUS after reset is TRACE_REWRITE only");

    frame_number = 0;
    send_frame(1'b1, 0, 24);
    check(j1_map[0][96] && !spe_map[0][96], "J0 marker on the aligning word");
    check(j1_map[0][95] == 0 && spe_map[0][95] == 0, "no marker before the aligning word");
    check(model.read_reg(16'h0002) == 32'h0000_0201, "ALIGNED after the first rx_j0");

    frame_number = 1;
    send_frame(1'b0, 0, 24);
    check(j1_map[0][96], "J0 marker kept on the first missing frame");
    frame_number = 2;
    send_frame(1'b0, 0, 24);
    check(j1_map[0][96], "J0 marker kept on the second missing frame");
    check(spe_map[4][144] && j1_map[4][768], "path 0 acquired at pointer 100 in frame 2");
    check(path(1) == 32'h0064_0000 && path(17) == 32'd0, "STS-3c acquired and concatenated in frame 2");
    check(model.read_reg(16'h0003) == 32'd0, "no LOA after two missing frames");

    frame_number = 3;
    send_frame(1'b0, 0, 24);
    check(!j1_map[0][96], "no J0 marker once alignment is lost");
    check(spe_count(0) == 0 && j1_count(0) == 0, "no SPE after loss of alignment");
    check(model.read_reg(16'h0003) == 32'h0000_0001, "LOA after the third missing frame");
    check(model.read_reg(16'h0002) == 32'h0000_0200, "ALIGNED low after LOA");
    check(path(0) == 32'h0064_0001 && path(1) == 32'h0064_0001, "heads in LOP with pointers kept after LOA");
    check(path(17) == 32'h0000_0004 && path(33) == 32'h0000_0004, "members in LOPC after LOA");

    frame_number = 4;
    send_frame(1'b1, 0, 24);
    check(j1_map[0][96], "realigned by rx_j0");
    check(model.read_reg(16'h0002) == 32'h0000_0201, "ALIGNED again");

    // rx_j0 on row 2, word 500: that word becomes word 24 of row 0
    frame_number = 5;
    send_frame(1'b1, 2, 500);
    check(j1_map[2][2000] && !spe_map[2][2000], "J0 marker on the slipped word");
    check(model.read_reg(16'h0003) == 32'h0000_0003, "J0_SLIP set");
    check(model.position_row() == 6 && model.position_word() == 603, "count realigned at the slip");

    model.write_reg(16'h0003, 32'h0000_0003);
    check(model.read_reg(16'h0003) == 32'd0, "STICKY cleared by writing ones");
  endtask

  // Main run

  task automatic configure();
    bit [31:0] word;

    model.reset_all();

    for (int t = 0; t < SLOTS; t++) begin
      tx_head[t] = 1'b0;
      tx_justify[t] = 0;
      tx_ndf[t] = 1'b0;
      tx_override_on[t] = 1'b0;
    end

    for (int r = 0; r < 3; r++)
      for (int b = 0; b < 4320; b++)
        carry[r][b] = 8'hEE;

    // STS-3c at head 1, STS-1 elsewhere
    for (int t = 0; t < SLOTS; t++) begin
      word = 32'h0000_1300;
      if (t == 1 || t == 17 || t == 33)
        word[1:0] = 2'd1;
      if (t == 7)
        word[15:8] = 8'h13;
      if (t == 24 || t == 26 || t == 28)
        word[15:8] = 8'h01;
      if (t == 12 || t == 13 || t == 14 || t == 16)
        word[2] = 1'b1;
      if (t == 9)
        word[3] = 1'b1;
      model.write_reg(16'h0100 + 16'(t), word);
    end
    check(model.read_reg(16'h0101) == 32'h0000_1301, "SLOT read back");

    for (int t = 0; t < SLOTS; t++)
      if (t != 17 && t != 33)
        start_path(t, (t * 37 + 11) % RANGE, t == 1);
    start_path(0, 100, 1'b0);
    start_path(1, 500, 1'b1);
    start_path(5, 0, 1'b0);
    start_path(6, 400, 1'b0);
    start_path(7, 0, 1'b0);
    start_path(9, 0, 1'b0);
    start_path(10, 0, 1'b0);
    start_path(12, 0, 1'b0);
    start_path(13, 0, 1'b0);
    start_path(14, 0, 1'b0);
    start_path(16, 0, 1'b0);

    // groups 3 (13, 14), 4 (13, 14 and 15, which never writes) and 5 (14, 16)
    model.write_reg(16'h0186, 32'h0000_6000);
    model.write_reg(16'h0188, 32'h0000_E000);
    model.write_reg(16'h018A, 32'h0001_4000);
    model.write_reg(16'h018B, 32'h0000_0000);
    check(model.read_reg(16'h018A) == 32'h0001_4000, "GROUP_LO read back");

    // expected trace of path 9, byte 5 wrong on purpose
    for (int i = 0; i < 64; i++)
      model.write_reg(16'h3000 + 16'(512 * (i / 32) + 12 * (i % 32) + 2), {8'h00, expected_trace[i], 16'h0000});
    check(model.read_reg(16'h0002) == 32'd0, "TRACE_REWRITE cleared by expected-trace writes");
  endtask

  task automatic path_checks(input int f);
    bit [31:0] word;

    // acquisition of path 0 after three equal pointers
    if (f == 0 || f == 1)
      check(pointer_state(0) == 1, "path 0 still LOP");
    if (f == 1)
      check(!spe_map[3][144] && spe_count(0) == 0, "no SPE before acquisition");
    if (f == 2) begin
      check(path(0) == 32'h0064_0000, "path 0 NORM at pointer 100 after three frames");
      check(spe_map[3][144] && j1_map[4][768], "path 0 SPE from row 3 and J1 at offset 100");
      check(spe_count(0) == 522 && j1_count(0) == 1, "path 0 SPE bytes of rows 3 to 8");
    end
    if (f == 3)
      check(spe_count(0) == 783 && j1_count(0) == 1, "path 0 has 783 SPE bytes per frame");

    // increment in frame 8
    if (f == 8) begin
      check(!spe_map[3][144] && spe_map[3][145], "stuff byte of path 0 is not SPE");
      check(j1_map[4][816] && !j1_map[4][768], "J1 moves to offset 101");
      check(active_pointer(0) == 101 && model.counter(2, 0) == 1, "increment counted");
      check(spe_count(0) == 782, "782 SPE bytes in the increment frame");
    end

    // decrement in frame 11 is only three frames after the increment
    if (f == 11) begin
      check(active_pointer(0) == 101 && model.counter(3, 0) == 0, "early decrement rejected");
      check(!spe_map[3][96], "no H3 SPE byte for a rejected decrement");
    end

    // decrement in frame 12
    if (f == 12) begin
      check(spe_map[3][96] && !j1_map[3][96], "H3 of path 0 is SPE in the decrement frame");
      check(j1_map[4][768] && active_pointer(0) == 100, "J1 back at offset 100");
      check(model.counter(3, 0) == 1, "decrement counted");
      check(spe_count(0) == 784, "784 SPE bytes in the decrement frame");
    end

    // eight invalid pointers from frame 14
    if (f == 20)
      check(pointer_state(0) == 0, "seven invalid pointers keep NORM");
    if (f == 21) begin
      check(pointer_state(0) == 1, "LOP after eight invalid pointers");
      check(spe_map[0][144] && !spe_map[3][144], "marking stops at the H3 of the LOP frame");
    end
    if (f == 23)
      check(pointer_state(0) == 1, "two normal pointers leave LOP unchanged");
    if (f == 24)
      check(path(0) == 32'h0064_0000, "NORM again after three normal pointers");

    // AIS from frame 26
    if (f == 27)
      check(pointer_state(0) == 0, "two AIS frames keep NORM");
    if (f == 28) begin
      check(pointer_state(0) == 2, "AIS after three AIS frames");
      check(!spe_map[3][144] && spe_count(0) == 261, "no SPE after entering AIS");
    end
    if (f == 30)
      check(pointer_state(0) == 2, "AIS kept");
    if (f == 31)
      check(pointer_state(0) == 0, "NORM after three normal pointers in AIS");

    // NDF to 0 in frame 36, decrement from 0 in frame 40, increment from 782 in frame 45
    if (f == 36) begin
      check(active_pointer(0) == 0 && model.counter(4, 0) == 1, "NDF taken at once and counted");
      check(j1_map[3][144], "J1 at offset 0 after NDF");
    end
    if (f == 40) begin
      check(spe_map[3][96] && j1_map[3][96], "H3 is the J1 at a decrement from 0");
      check(active_pointer(0) == 782 && model.counter(3, 0) == 2, "pointer 782 after decrement from 0");
      check(j1_count(0) == 1, "the H3 is the only J1 of the decrement-from-0 frame");
    end
    if (f == 41)
      check(j1_map[2][4272], "J1 at offset 782 of the decrement period");
    if (f == 45) begin
      check(!spe_map[3][144] && !j1_map[3][144], "stuff byte of an increment from 782 is neither SPE nor J1");
      check(active_pointer(0) == 0 && model.counter(2, 0) == 2, "increment from 782 wraps to 0");
      check(j1_map[2][4272] && j1_count(0) == 1, "only the old J1 in the increment-from-782 frame");
    end
    if (f == 46)
      check(j1_map[3][144], "J1 at offset 0 of the next period");

    // NDF to 696 in frame 52, decrement in 56 puts the B3 of the old SPE on H3, increment in 62 stuffs it
    if (f == 56) begin
      check(spe_map[3][96] && !j1_map[3][96] && active_pointer(0) == 695, "decrement from 696");
      check(model.read_reg(16'h100C) >> 24 == line[3][96], "H3 stored as B3 after a decrement from 696");
    end
    if (f == 62) begin
      check(!spe_map[3][144] && active_pointer(0) == 696, "increment to 696");
      check(model.read_reg(16'h100C) >> 24 == line[2][4272], "stuff byte not stored as B3 at an increment to 696");
    end

    // B3 of path 5: SPE 6 holds 0x12, 0x34 and 0x81, whose XOR is 0xA7; SPE 7 carries 0xA4 (2 bits wrong)
    if (f == 6)
      check(model.counter(0, 5) == 0, "B3 of path 5 clean before SPE 7");

    // path 6 acquires with 0x5A in the partial SPE before its first J1; the B3 of zero after it is not compared
    if (f == 2)
      check(model.counter(0, 6) == 0, "no compare after the first J1 that follows acquisition");
    if (f == 7)
      check(model.counter(0, 5) == 2, "B3 of SPE 6 differs in 2 bits");
    if (f == 9)
      check(model.counter(0, 5) == 2, "B3 clean again from SPE 8");

    // C2 and G1 of path 7: 0x1B and 0x3A from SPE 2 (frame 2), 0x00 and 0x90 from SPE 10
    if (f == 5) begin
      word = path(7);
      check(word[6:4] == 3'b000, "no PLM or RDI after four frames");
      check(model.read_reg(16'h1100 + 25) == 32'd0, "no accepted C2 after four frames");
    end
    if (f == 6) begin
      word = path(7);
      check(word[4] && !word[5] && word[6], "PLM and RDI after five frames");
      check(model.read_reg(16'h1100 + 25) == 32'h1300_001B, "accepted C2 in row 2, lane 3");
      check(model.read_reg(16'h1100 + 37) == 32'h0000_000A, "accepted RDI bits in row 3, lane 3");
      check(model.read_reg(16'h1000 + 25) == 32'h1300_001B, "live C2 row of word slot 1");
      check(model.read_reg(16'h1000 + 37) == 32'h0000_003A, "live G1 row of word slot 1");
      check(model.counter(1, 7) == 15, "REI 3 counted five times");
    end
    if (f == 9) begin
      word = path(7);
      check(!word[4] && !word[5], "PLM cleared at the C2 byte after the expected C2 changed");
    end
    if (f == 11) begin
      word = path(7);
      check(word[4] && !word[5], "PLM set again at the C2 byte after the expected C2 changed back");
    end
    if (f == 13) begin
      word = path(7);
      check(word[4] && !word[5], "PLM kept after four unequipped frames");
    end
    if (f == 14) begin
      word = path(7);
      check(!word[4] && word[5] && !word[6], "UNEQ and no RDI after five frames");
      check(model.counter(1, 7) == 24, "REI of 9 counts as 0");
    end

    // label 0x01 on paths 24 to 30 and 43, accepted at frame 6, with expected 0x01 on paths 24, 26 and 28
    if (f == 5) begin
      word = path(27);
      check(!word[4] && !word[5], "no PLM for C2 0x02 after four frames");
    end
    if (f == 6) begin
      word = path(24);
      check(!word[4] && !word[5], "no PLM for C2 0x1B against expected 0x01");
      word = path(25);
      check(!word[4] && !word[5], "no PLM for C2 0x01 against expected 0x13");
      word = path(26);
      check(!word[4] && word[5], "UNEQ and no PLM for C2 0x00 against expected 0x01");
      word = path(27);
      check(word[4] && !word[5], "PLM for C2 0x02 against expected 0x13");
      word = path(28);
      check(!word[4] && !word[5], "no PLM for C2 0x01 against expected 0x01");
      word = path(29);
      check(word[4] && !word[5], "PLM for C2 0x1B against expected 0x13");
      word = path(43);
      check(word[4] && !word[5], "PLM of path 43 before its C2 changes to 0x01");
      check(model.read_reg(16'h1100 + 30) == 32'h1B01_0002, "accepted C2 of paths 24 to 27");
      check(model.read_reg(16'h1100 + 31) >> 8 == 24'h011B01, "accepted C2 of paths 28 to 30");
    end
    if (f == 15) begin
      word = path(30);
      check(!word[4], "no PLM after four frames of 0x1B that follow an accepted 0x01");
      word = path(43);
      check(word[4], "PLM kept after four frames of 0x01 that follow an accepted 0x1B");
    end
    if (f == 16) begin
      word = path(30);
      check(word[4], "PLM once 0x1B replaces the accepted 0x01");
      word = path(43);
      check(!word[4], "PLM cleared once 0x01 replaces the accepted 0x1B");
      check(model.read_reg(16'h1100 + 31) == 32'h011B_1B13, "accepted C2 of path 30 after the change");
      check(model.read_reg(16'h1100 + 34) == 32'h1313_1301, "accepted C2 of path 43 after the change");
    end
    if (f == 20) begin
      word = path(29);
      check(!word[4], "PLM cleared at the C2 byte after the expected C2 became 0x01");
    end
    if (f == 22) begin
      word = path(29);
      check(word[4], "PLM set again at the C2 byte after the expected C2 went back to 0x13");
    end

    // C2 0x1C and G1 0x08 of path 0 from SPE 19, split by LOP (21 to 23) and AIS (28 to 30)
    if (f == 23)
      check(model.read_reg(16'h1100 + 24) == 32'h1313_1313, "accepted C2 of path 0 held through LOP");
    if (f == 27 || f == 34) begin
      word = path(0);
      check(!word[4] && !word[6], "frames out of NORM restart the C2 and RDI counts");
    end
    if (f == 35) begin
      word = path(0);
      check(word[4] && word[6], "PLM and RDI after five frames in NORM");
      check(model.read_reg(16'h1100 + 24) == 32'h1C13_1313, "accepted C2 of path 0");
      check(model.read_reg(16'h1100 + 36) == 32'h0800_0000, "accepted G1 of path 0");
    end

    // multiframe entry of path 12
    if (f == 15)
      check(model.read_reg(16'h1200 + 12) == 32'h2300_F000, "first entry, MFI2 not yet seen");
    if (f == 31)
      check(model.read_reg(16'h1200 + 12) == 32'h235B_FA60, "entry SQ 0x23, MFI 0x5BF, phase 31 - 0x5BF");

    // differential delay: phases 0xF00 (13), 0xF05 (14) and 0xEFB (16)
    if (f == 10)
      check(model.read_reg(16'h0283) == 32'd0, "group 3 not valid before member 13 writes");
    if (f == 40) begin
      check(model.read_reg(16'h0283) == 32'h0001_0005, "group 3 delay of 5 frames");
      check(model.read_reg(16'h0284) == 32'd0, "group 4 waits for a member that never writes");
      check(model.read_reg(16'h0285) == 32'h0001_000A, "group 5 delay of 10 frames, first member later");
    end

    // concatenation of the STS-3c at head 1
    if (f == 1)
      check(concatenation_state(17) == 1 && concatenation_state(33) == 1, "LOPC before three indications");
    if (f == 2) begin
      check(path(17) == 32'd0 && path(33) == 32'd0, "CONC after three indications");
      check(path(1) == 32'h01F4_0000, "STS-3c head NORM at 500");
      check(j1_map[8][3265] && !j1_map[8][3281] && spe_map[8][3281], "J1 on the head column only");
    end
    if (f == 3)
      check(spe_count(17) == 783 && j1_count(17) == 0 && j1_count(1) == 1, "STS-3c columns marked");
    if (f == 56)
      check(concatenation_state(33) == 0, "seven frames without indication keep CONC");
    if (f == 57)
      check(concatenation_state(33) == 1, "LOPC after eight frames without indication");
    if (f == 61)
      check(concatenation_state(33) == 1, "two AIS frames keep LOPC");
    if (f == 62)
      check(concatenation_state(33) == 2, "AISC after three AIS frames");
    if (f == 64)
      check(concatenation_state(33) == 2, "two indications keep AISC");
    if (f == 65)
      check(concatenation_state(33) == 0, "CONC after three indications");

    // trace of path 9: the partial cycle ends at frame 45, full cycles end at 109, 173 and 237
    if (f == 236) begin
      word = path(9);
      check(!word[8] && !word[7], "trace not accepted after two cycles");
    end
    if (f == 237) begin
      word = path(9);
      check(word[8] && word[7], "trace accepted after three cycles, TIM against the wrong expected byte");
      word = path(10);
      check(word[8] && !word[7], "no TIM with the trace check disabled");
      check(model.read_reg(16'h2002) == {8'h00, trace[0], trace[0], 8'h00}, "received trace byte 0");
      check(model.read_reg(16'h2000 + 12 * 5 + 2) == {8'h00, trace[5], trace[5], 8'h00}, "received trace byte 5");
      check(model.read_reg(16'h2200 + 12 * 31 + 2) == 32'h000A_0A00, "received trace byte 63 in memory 1");
      check(model.read_reg(16'h3000 + 12 * 5 + 2) == {8'h00, expected_trace[5], 16'h0000}, "expected trace window");
    end
    if (f == 300) begin
      word = path(9);
      check(word[7], "TIM kept until a cycle ends");
    end
    if (f == 301) begin
      word = path(9);
      check(word[8] && !word[7], "TIM cleared by a matching cycle");
      word = path(10);
      check(word[8] && word[7], "TIM of path 10 set at the first cycle end with its check enabled");
    end
  endtask

  task automatic snapshot_test();
    check(model.counter(2, 0) == 2 && model.counter(3, 0) == 2 && model.counter(4, 0) == 1, "path 0 counters");
    model.write_reg(16'h0001, 32'h0000_0020);
    check(model.read_reg(16'h0001) == 32'd0, "SNAPSHOT reads 0");
    check(model.read_reg(16'h4000 + 96) == 2, "snapshot increments of path 0");
    check(model.read_reg(16'h4000 + 144) == 2, "snapshot decrements of path 0");
    check(model.read_reg(16'h4000 + 192) == 1, "snapshot NDF of path 0");
    check(model.read_reg(16'h4000 + 5) == 2, "snapshot B3 of path 5");
    check(model.read_reg(16'h4000 + 48 + 7) == 24, "snapshot REI of path 7");
    check(model.counter(2, 0) == 0 && model.counter(1, 7) == 0, "live counters cleared by the snapshot");
  endtask

  task automatic reset_tests();
    bit [31:0] total;

    // B3 totals over the whole run: only path 5 has errors
    for (int t = 0; t < SLOTS; t++)
      if (t != 17 && t != 33) begin
        total = model.counter(0, t) + model.read_reg(16'h4000 + 16'(t));
        check(total == ((t == 5) ? 2 : 0), $sformatf("B3 total of path %0d", t));
      end

    model.reset_datapath();
    check(model.read_reg(16'h0107) == 32'h0000_1300 && model.read_reg(16'h0101) == 32'h0000_1301,
          "slot map kept by the datapath reset");
    check(model.read_reg(16'h0186) == 32'h0000_6000, "group mask kept");
    check(model.read_reg(16'h3000 + 12 * 5 + 2) == {8'h00, trace[5], 16'h0000}, "expected trace kept");
    check(model.read_reg(16'h2002) == 32'd0, "received trace swept");
    check(model.read_reg(16'h1000 + 25) == 32'd0 && model.read_reg(16'h1100 + 25) == 32'd0, "overhead swept");
    check(model.read_reg(16'h4000 + 5) == 32'd0 && model.counter(0, 5) == 0, "counters swept");
    check(model.read_reg(16'h1200 + 12) == 32'd0 && model.read_reg(16'h0283) == 32'd0, "multiframe table swept");
    check(path(0) == 32'h0000_0001 && path(9) == 32'h0000_0001, "path status cleared, LOP, pointer 0");
    check(model.read_reg(16'h0002) == 32'd0, "alignment lost, TRACE_REWRITE unchanged");

    // BIST is refused unless DP_RESET was already 1 and stays 1
    model.write_reg(16'h0001, 32'h0000_0010);
    check(model.read_reg(16'h0003) == 32'h0000_0040, "BIST_REJECTED");
    model.write_reg(16'h0003, 32'h0000_0040);
    model.write_reg(16'h0001, 32'h0000_0011);
    check(model.read_reg(16'h0003) == 32'h0000_0040 && model.read_reg(16'h0002) == 32'd0,
          "BIST_START refused in the write that raises DP_RESET");
    model.write_reg(16'h0003, 32'h0000_0040);
    model.write_reg(16'h0001, 32'h0000_0010);
    check(model.read_reg(16'h0003) == 32'h0000_0040 && model.read_reg(16'h0002) == 32'd0,
          "BIST_START refused in the write that drops DP_RESET");
    model.write_reg(16'h0003, 32'h0000_0040);
    model.write_reg(16'h0001, 32'h0000_0001);
    model.write_reg(16'h0001, 32'h0000_0011);
    check(model.read_reg(16'h0003) == 32'd0, "BIST_START taken with DP_RESET held");
    check(model.read_reg(16'h0002) == 32'h0000_0220, "BIST_DONE and TRACE_REWRITE after BIST");
    check(model.read_reg(16'h3000 + 12 * 5 + 2) == 32'd0, "expected trace cleared by BIST");
    model.write_reg(16'h0001, 32'h0000_0000);

    model.reset_all();
    check(model.read_reg(16'h0107) == 32'd0 && model.read_reg(16'h0186) == 32'd0, "configuration reset");
    check(model.read_reg(16'h0002) == 32'h0000_0200 && model.read_reg(16'h0003) == 32'd0, "status after chip reset");
    check(model.read_reg(16'h0000) == 32'h484F_5054, "ID");
    check(model.read_reg(16'h0207) == 32'h0000_0001, "every timeslot an STS-1 head in LOP");
  endtask

  // Role changes and the trace check switched off, after the main run
  task automatic configuration_tests();
    bit [31:0] word;

    word = path(10);
    check(word[7], "TIM of path 10 before its check is disabled");
    model.write_reg(16'h010A, 32'h0000_1300);
    word = path(10);
    check(word[8] && !word[7], "TIM reads 0 while the trace check is disabled");
    model.write_reg(16'h010A, 32'h0000_1308);
    word = path(10);
    check(!word[7], "TIM stays 0 after the check is enabled again, until a cycle ends");

    check(path(18) == 32'h02A5_0100, "path 18 NORM at pointer 677, trace accepted");
    model.write_reg(16'h0112, 32'h0000_1301);
    check(path(18) == 32'h0000_0004, "head made a member goes to LOPC");
    model.write_reg(16'h0112, 32'h0000_1300);
    check(path(18) == 32'h02A5_0101, "member made a head goes to LOP with its active pointer kept");
  endtask

  // H4 of a group member without SLOT bit 2, its collected nibbles, and the frame counter held while
  // a receive reset leaves the count unaligned (frames 4 to 6)
  task automatic multiframe_test();
    model.reset_all();

    for (int t = 0; t < SLOTS; t++) begin
      tx_head[t] = 1'b0;
      tx_justify[t] = 0;
      tx_ndf[t] = 1'b0;
      tx_override_on[t] = 1'b0;
    end
    for (int r = 0; r < 3; r++)
      for (int b = 0; b < 4320; b++)
        carry[r][b] = 8'hEE;

    start_path(20, 0, 1'b0);
    start_path(21, 0, 1'b0);
    model.write_reg(16'h0180, 32'h0010_0000);

    for (int f = 0; f <= 24; f++) begin
      frame_number = 400 + f;

      if (f == 4) begin
        model.write_reg(16'h0001, 32'h0000_0002);
        model.write_reg(16'h0001, 32'h0000_0000);
        check(!model.is_aligned() && model.read_reg(16'h0003) == 32'd0, "receive reset drops alignment without LOA");
        check(path(20) == 32'h0000_0001, "receive reset puts path 20 in LOP");
      end

      send_frame(f < 4 || f >= 6, 0, 24);

      // frame count 5 at frame 8, not 8, because frames 4 to 6 passed unaligned
      if (f == 8)
        check(model.read_reg(16'h1200 + 20) == 32'h0C00_FFF6, "entry of group member 20, frame counter held");
      if (f == 9)
        check(model.read_reg(16'h1240 + 20) == 32'h0000_0030, "MFI2 high nibble collected");
      if (f == 10)
        check(model.read_reg(16'h1240 + 20) == 32'h0000_003A, "MFI2 low nibble collected");
      if (f == 23)
        check(model.read_reg(16'h1240 + 20) == 32'h0000_053A, "SQ high nibble collected");
      if (f == 24) begin
        check(model.read_reg(16'h1200 + 20) == 32'h5C3A_FC66, "entry SQ 0x5C, MFI 0x3AF, phase 21 - 0x3AF");
        check(model.read_reg(16'h1200 + 21) == 32'd0 && model.read_reg(16'h1240 + 21) == 32'd0,
              "no H4 decoding outside groups and without SLOT bit 2");
        check(model.read_reg(16'h1230) == 32'd0 && model.read_reg(16'h1270) == 32'd0, "table words 48 and 112 read 0");
      end
    end
  endtask

  initial begin
    string text;
    bit [31:0] word;

    errors = 0;
    checks = 0;

    text = "DAUPHIN HOPT PATH TRACE NINE";
    for (int i = 0; i < 62; i++)
      trace[i] = (i < text.len()) ? text[i] : 8'h20;
    trace[62] = 8'h0D;
    trace[63] = 8'h0A;
    for (int i = 0; i < 64; i++)
      expected_trace[i] = trace[i];
    expected_trace[5] = "x";

    alignment_test();

    configure();
    for (int f = 0; f <= 301; f++) begin
      frame_number = f;

      case (f)
        8: tx_justify[0] = 1;
        11: override(0, 16'h6130);
        12: tx_justify[0] = -1;
        36: new_data(0, 0);
        40: tx_justify[0] = -1;
        45: tx_justify[0] = 1;
        52: new_data(0, 696);
        56: tx_justify[0] = -1;
        62: tx_justify[0] = 1;
        default: ;
      endcase
      if (f >= 14 && f <= 21)
        override(0, 16'h0000);
      if (f >= 26 && f <= 28)
        override(0, 16'hFFFF);
      if (f >= 50 && f <= 57)
        override(33, 16'h0000);
      if (f >= 60 && f <= 62)
        override(33, 16'hFFFF);

      // expected C2 of path 7 changed, then restored
      if (f == 9) begin
        model.write_reg(16'h0107, 32'h0000_1B00);
        word = path(7);
        check(word[4], "PLM kept until the next C2 byte after an expected C2 write");
      end
      if (f == 11)
        model.write_reg(16'h0107, 32'h0000_1300);

      // expected C2 of path 29 set to 0x01, then back to 0x13
      if (f == 20) begin
        model.write_reg(16'h011D, 32'h0000_0100);
        word = path(29);
        check(word[4], "PLM kept until the next C2 byte after the expected C2 became 0x01");
      end
      if (f == 22)
        model.write_reg(16'h011D, 32'h0000_1300);

      // trace check of path 10, whose expected trace is all zeros
      if (f == 240)
        model.write_reg(16'h010A, 32'h0000_1308);

      // correct the expected byte 5 of path 9 after the TIM check
      if (f == 238)
        model.write_reg(16'h3000 + 12 * 5 + 2, {8'h00, trace[5], 16'h0000});

      send_frame(1'b1, 0, 24);
      path_checks(f);

      if (f == 50)
        snapshot_test();
    end

    configuration_tests();
    reset_tests();
    multiframe_test();

    if (errors != 0)
      $fatal(1, "MODEL TEST FAIL (%0d of %0d checks)", errors, checks);
    $display("MODEL TEST PASS (%0d checks)", checks);
    $finish;
  end

endmodule
