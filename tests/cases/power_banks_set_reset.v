// Alarm flag with an asynchronous set and an asynchronous clear, a flop form that the bank counters refuse

module power_banks_flag (
    input  wire clk,
    input  wire set_n,
    input  wire clear_n,
    input  wire alarm,
    output reg  state_reg
);

    always @(posedge clk or negedge set_n or negedge clear_n) begin
        if (!clear_n)
            state_reg <= 1'b0;
        else if (!set_n)
            state_reg <= 1'b1;
        else
            state_reg <= state_reg | alarm;
    end

endmodule

module power_banks_set_reset (
    input  wire clk,
    input  wire set_n,
    input  wire clear_n,
    input  wire alarm,
    output wire flag
);

    power_banks_flag u_flag (
        .clk(clk),
        .set_n(set_n),
        .clear_n(clear_n),
        .alarm(alarm),
        .state_reg(flag)
    );

endmodule
