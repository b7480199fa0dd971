// Clocks: core, receive and transmit, each one can be stopped

bit rx_running = 1'b1;
bit tx_running = 1'b1;
longint core_cycles = 0;

task automatic clocks_start();
    fork
        forever begin
            #(clk_ns / 2.0);
            clk = ~clk;
        end
        begin
            // the line clocks start with their own phases against the core clock
            #(clk_ns * 0.37);
            forever begin
                #(rx_ns / 2.0);
                if (rx_running)
                    rx_clk = ~rx_clk;
                else
                    rx_clk = 1'b0;
            end
        end
        begin
            #(clk_ns * 0.81 + rx_ns * 0.29);
            forever begin
                #(tx_ns / 2.0);
                if (tx_running)
                    tx_clk = ~tx_clk;
                else
                    tx_clk = 1'b0;
            end
        end
    join_none
endtask

always @(posedge clk)
    core_cycles <= core_cycles + 1;

task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
endtask
