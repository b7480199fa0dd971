// Resets of the core, the core datapath and the two line-clock domains.
// Each domain reset asserts at once and is released through its own synchroniser. In test mode every reset
// follows the pad so that scan controls it.

module hopt_reset_ctrl (
    input  wire clk,
    input  wire rx_clk,
    input  wire tx_clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire ctrl_dp_reset,
    input  wire ctrl_rx_reset,
    input  wire ctrl_tx_reset,
    input  wire bist_busy,
    input  wire rx_clk_lost,
    input  wire tx_clk_lost,
    output wire core_rst_n,
    output wire dp_rst_n,
    output wire rx_rst_n,
    output wire rx_reset,
    output wire tx_rst_n,
    output wire tx_reset
);

    // core clock domain
    hopt_reset_sync u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // domain holds, asserted through chip reset; BIST keeps the datapath held
    reg dp_hold;
    reg rx_hold;
    reg tx_hold;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dp_hold <= 1'b1;
            rx_hold <= 1'b1;
            tx_hold <= 1'b1;
        end else begin
            dp_hold <= ctrl_dp_reset || bist_busy;
            rx_hold <= ctrl_rx_reset || rx_clk_lost;
            tx_hold <= ctrl_tx_reset || tx_clk_lost;
        end
    end

    assign dp_rst_n = test_mode ? rst_n : !dp_hold;

    // line domain resets as seen by the core side of each FIFO
    assign rx_reset = rx_hold;
    assign tx_reset = tx_hold;

    // line clock domains; a hold sets only after the pad falls and clears after it rises, so no glitch
    wire rx_request_n = rst_n && (test_mode || !rx_hold);
    wire tx_request_n = rst_n && (test_mode || !tx_hold);

    hopt_reset_sync u_rx_reset (
        .clk(rx_clk),
        .rst_n(rx_request_n),
        .test_mode(test_mode),
        .rst_n_out(rx_rst_n)
    );

    hopt_reset_sync u_tx_reset (
        .clk(tx_clk),
        .rst_n(tx_request_n),
        .test_mode(test_mode),
        .rst_n_out(tx_rst_n)
    );

endmodule
