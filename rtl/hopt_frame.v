// Frame position and alignment
//
// Rows and words are counted from the receive FIFO's J0 flag, whose word is word 24 of row 0. Each word
// leaves one cycle after the FIFO read with its position and the flags that the pointer interpreters use,
// and again three cycles later, beside the interpreters' marks, as the marked word.

module hopt_frame (
    input  wire        clk,
    input  wire        dp_rst_n,
    input  wire        rx_reset,
    input  wire        rd_valid,
    input  wire [31:0] rd_data,
    input  wire        rd_j0,
    output reg         pos_valid,
    output reg  [31:0] pos_data,
    output reg  [3:0]  pos_slot,
    output reg  [6:0]  pos_column,
    output reg  [3:0]  pos_row_offset,
    output reg         pos_payload,
    output reg         pos_h1,
    output reg         pos_h2,
    output reg         pos_h3,
    output reg         pos_stuff,
    output reg         pos_aligned,
    output reg         align_lost,
    output wire        align_lost_marked,
    output reg         mark_valid,
    output reg  [31:0] mark_data,
    output reg  [3:0]  mark_row,
    output reg  [10:0] mark_word,
    output reg         mark_j0,
    output reg         aligned,
    output reg         loa_event,
    output reg         j0_slip_event,
    output reg  [11:0] frame_count
);

    localparam J0_WORD = 11'd24;
    localparam LAST_WORD = 11'd1079;

    // position of the next word
    reg [3:0]  next_row;
    reg [10:0] next_word;
    reg [3:0]  next_slot;
    reg [6:0]  next_group;
    reg [1:0]  missed_frames;

    wire at_j0_word = next_row == 4'd0 && next_word == J0_WORD;

    wire [3:0]  row = rd_j0 ? 4'd0 : next_row;
    wire [10:0] word = rd_j0 ? J0_WORD : next_word;
    wire [3:0]  slot = rd_j0 ? 4'd0 : next_slot;
    wire [6:0]  group = rd_j0 ? 7'd2 : next_group;

    // alignment
    wire slip = aligned && rd_j0 && !at_j0_word;
    wire miss = aligned && !rd_j0 && at_j0_word;
    wire lose = miss && missed_frames == 2'd2;
    wire aligned_next = rd_j0 || (aligned && !lose);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            aligned <= 1'b0;
            missed_frames <= 2'd0;
            loa_event <= 1'b0;
            j0_slip_event <= 1'b0;
            align_lost <= 1'b0;
        end else if (rx_reset) begin
            aligned <= 1'b0;
            missed_frames <= 2'd0;
            loa_event <= 1'b0;
            j0_slip_event <= 1'b0;
            align_lost <= aligned;
        end else if (rd_valid) begin
            aligned <= aligned_next;
            loa_event <= lose;
            j0_slip_event <= slip;
            align_lost <= slip || lose;
            if (rd_j0) begin
                missed_frames <= 2'd0;
            end else if (miss) begin
                missed_frames <= missed_frames + 2'd1;
            end
        end else begin
            loa_event <= 1'b0;
            j0_slip_event <= 1'b0;
            align_lost <= 1'b0;
        end
    end

    // align_lost again two cycles later, one cycle ahead of the word that lost alignment at the marked-word
    // stage, so that each lane's B3 restart, registered once more, lines up with that word
    reg [1:0] lost_line;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            lost_line <= 2'd0;
        end else begin
            lost_line <= {lost_line[0], align_lost};
        end
    end

    assign align_lost_marked = lost_line[1];

    // row, word, slot and column count
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            next_row <= 4'd0;
            next_word <= 11'd0;
            next_slot <= 4'd0;
            next_group <= 7'd0;
        end else if (rd_valid) begin
            if (word == LAST_WORD) begin
                next_word <= 11'd0;
                next_slot <= 4'd0;
                next_group <= 7'd0;
                next_row <= row == 4'd8 ? 4'd0 : row + 4'd1;
            end else begin
                next_word <= word + 11'd1;
                next_row <= row;
                if (slot == 4'd11) begin
                    next_slot <= 4'd0;
                    next_group <= group + 7'd1;
                end else begin
                    next_slot <= slot + 4'd1;
                    next_group <= group;
                end
            end
        end
    end

    // payload rows counted from row 3
    reg [3:0] row_offset;

    always @(*) begin
        if (row < 4'd3) begin
            row_offset = row + 4'd6;
        end else begin
            row_offset = row - 4'd3;
        end
    end

    // position stage
    reg [3:0]  pos_row;
    reg [10:0] pos_word;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pos_valid <= 1'b0;
            pos_data <= 32'd0;
            pos_row <= 4'd0;
            pos_word <= 11'd0;
            pos_slot <= 4'd0;
            pos_column <= 7'd0;
            pos_row_offset <= 4'd0;
            pos_payload <= 1'b0;
            pos_h1 <= 1'b0;
            pos_h2 <= 1'b0;
            pos_h3 <= 1'b0;
            pos_stuff <= 1'b0;
            pos_aligned <= 1'b0;
        end else begin
            pos_valid <= rd_valid && !rx_reset;
            pos_data <= rd_data;
            pos_row <= row;
            pos_word <= word;
            pos_slot <= slot;
            pos_column <= group - 7'd3;
            pos_row_offset <= row_offset;
            pos_payload <= group >= 7'd3;
            pos_h1 <= row == 4'd3 && group == 7'd0;
            pos_h2 <= row == 4'd3 && group == 7'd1;
            pos_h3 <= row == 4'd3 && group == 7'd2;
            pos_stuff <= row == 4'd3 && group == 7'd3;
            pos_aligned <= aligned_next && !rx_reset;
        end
    end

    // delay to the marked-word stage
    reg        delay1_valid;
    reg [31:0] delay1_data;
    reg [3:0]  delay1_row;
    reg [10:0] delay1_word;
    reg        delay1_j0;
    reg        delay1_aligned;
    reg        delay2_valid;
    reg [31:0] delay2_data;
    reg [3:0]  delay2_row;
    reg [10:0] delay2_word;
    reg        delay2_j0;
    reg        delay2_aligned;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            delay1_valid <= 1'b0;
            delay1_data <= 32'd0;
            delay1_row <= 4'd0;
            delay1_word <= 11'd0;
            delay1_j0 <= 1'b0;
            delay1_aligned <= 1'b0;
            delay2_valid <= 1'b0;
            delay2_data <= 32'd0;
            delay2_row <= 4'd0;
            delay2_word <= 11'd0;
            delay2_j0 <= 1'b0;
            delay2_aligned <= 1'b0;
            mark_valid <= 1'b0;
            mark_data <= 32'd0;
            mark_row <= 4'd0;
            mark_word <= 11'd0;
            mark_j0 <= 1'b0;
        end else begin
            delay1_valid <= pos_valid;
            delay1_data <= pos_data;
            delay1_row <= pos_row;
            delay1_word <= pos_word;
            delay1_j0 <= pos_valid && pos_aligned && pos_row == 4'd0 && pos_word == J0_WORD;
            delay1_aligned <= pos_aligned;
            delay2_valid <= delay1_valid;
            delay2_data <= delay1_data;
            delay2_row <= delay1_row;
            delay2_word <= delay1_word;
            delay2_j0 <= delay1_j0;
            delay2_aligned <= delay1_aligned;
            mark_valid <= delay2_valid;
            mark_data <= delay2_data;
            mark_row <= delay2_row;
            mark_word <= delay2_word;
            mark_j0 <= delay2_j0;
        end
    end

    // frame counter for the multiframe phase
    // It steps as word 0 of row 0 enters the marked-word stage, where the H4 bytes that it dates are taken, and
    // holds while the count is not aligned.
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            frame_count <= 12'd0;
        end else if (delay2_valid && delay2_aligned && delay2_row == 4'd0 && delay2_word == 11'd0) begin
            frame_count <= frame_count + 12'd1;
        end
    end

endmodule
