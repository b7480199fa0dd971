// Activity monitor for a line clock, seen from the core clock.
// A toggle flop on the line clock, reset only from the pad through its own synchroniser, keeps running while
// the line clock's domain is held in reset, so the monitor sees the clock return. The clock is lost after 16
// core cycles without a toggle and back after 16 toggles with no such gap between them.

module hopt_clock_monitor (
    input  wire clk,
    input  wire rst_n,
    input  wire line_clk,
    input  wire pad_rst_n,
    input  wire test_mode,
    output reg  lost,
    output reg  loss_event
);

    // toggle on every line-clock edge
    wire activity_rst_n;
    reg  activity_toggle;

    hopt_reset_sync u_activity_reset (
        .clk(line_clk),
        .rst_n(pad_rst_n),
        .test_mode(test_mode),
        .rst_n_out(activity_rst_n)
    );

    always @(posedge line_clk or negedge activity_rst_n) begin
        if (!activity_rst_n) begin
            activity_toggle <= 1'b0;
        end else begin
            activity_toggle <= !activity_toggle;
        end
    end

    // into the core clock
    wire activity_sync;
    reg  activity_prev;

    hopt_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_activity_sync (
        .clk(clk),
        .rst_n(rst_n),
        .in(activity_toggle),
        .out(activity_sync)
    );

    wire edge_seen = activity_sync ^ activity_prev;

    // quiet time and edges while lost
    reg  [3:0] quiet_count;
    reg  [3:0] edge_count;
    wire       quiet_limit = !edge_seen && (quiet_count == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            activity_prev <= 1'b0;
            quiet_count <= 4'd0;
            edge_count <= 4'd0;
            lost <= 1'b0;
            loss_event <= 1'b0;
        end else begin
            activity_prev <= activity_sync;
            loss_event <= 1'b0;

            if (edge_seen) begin
                quiet_count <= 4'd0;
            end else if (!quiet_limit) begin
                quiet_count <= quiet_count + 4'd1;
            end

            if (!lost) begin
                edge_count <= 4'd0;

                if (quiet_limit) begin
                    lost <= 1'b1;
                    loss_event <= 1'b1;
                end
            end else if (quiet_limit) begin
                edge_count <= 4'd0;
            end else if (edge_seen) begin
                edge_count <= edge_count + 4'd1;

                if (edge_count == 4'd15) begin
                    lost <= 1'b0;
                end
            end
        end
    end

endmodule
