// Clocks: core, receive and transmit, each one can be stopped

bit rx_running = 1'b1;
bit tx_running = 1'b1;
longint core_cycles = 0;

// While the line clocks run at one rate, tx_clk takes its edges from the rx_clk loop. Coincident edges halve
// the simulator's time steps, and the design has no path between the two domains for the phase to matter.
bit tx_with_rx = 1'b1;

task automatic clocks_start();
    fork
        forever begin
            #(clk_ns / 2.0);
            clk = ~clk;
        end
        begin
            // half a core period, so that at the core period the line edges fall on the core's other edges
            #(clk_ns / 2.0);
            forever begin
                #(rx_ns / 2.0);
                if (rx_running)
                    rx_clk = ~rx_clk;
                else
                    rx_clk = 1'b0;
                if (tx_with_rx) begin
                    if (tx_running)
                        tx_clk = ~tx_clk;
                    else
                        tx_clk = 1'b0;
                end
            end
        end
        forever begin
            wait (!tx_with_rx);
            #(tx_ns / 2.0);
            if (!tx_with_rx) begin
                if (tx_running)
                    tx_clk = ~tx_clk;
                else
                    tx_clk = 1'b0;
            end
        end
    join_none
endtask

// tx_clk on a rate of its own from now, or back in step with rx_clk from its next falling edge
task automatic tx_own_rate(real period_ns);
    tx_ns = period_ns;
    tx_with_rx = 1'b0;
endtask

task automatic tx_back_with_rx(real period_ns);
    @(negedge tx_clk);
    tx_ns = period_ns;
    tx_with_rx = 1'b1;
endtask

always @(posedge clk)
    core_cycles <= core_cycles + 1;

task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
endtask
