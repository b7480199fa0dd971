// Two-flop synchroniser, one per bit

module hopt_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 1'b0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= {WIDTH{RESET_VALUE}};
            stage2 <= {WIDTH{RESET_VALUE}};
        end else begin
            stage1 <= in;
            stage2 <= stage1;
        end
    end

    assign out = stage2;

endmodule
