// Clock gate with scan enable

module hopt_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .CLK(clk),
        .GATE(enable),
        .SCE(scan_en),
        .GCLK(gated_clk)
    );

endmodule
