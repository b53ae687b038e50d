// Shift clock ring check
`timescale 1ns/1ps

module shift_ring_tb;

    logic clk = 1'b0;
    logic test_clk = 1'b0;
    logic test_rst_n = 1'b0;
    logic test_shift = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [4:0] clk_group;

    always #0.5 clk = ~clk;
    always #1 test_clk = ~test_clk;

    test_clocking u_test_clocking (.*);

    logic [4:0] phase;
    assign phase = u_test_clocking.shift_clk;

    int errors = 0;
    int cycle = 0;
    int rises [5];
    int rise_cycle [5];
    int high_length [5];
    int last_zero_rise = -100;
    int parked_cycles = 0;
    int first_high_cycle = 0;
    int low_edges = 0;
    logic settled = 1'b0;
    int checked_starts = 0;
    int checked_parks = 0;
    logic shift_sampled = 1'b0;
    logic checking = 1'b0;
    logic [4:0] previous = 5'b0;

    task automatic error(input string what);
        $display("ERROR cycle %0d: %s (phase b4..b0 %b)", cycle, what, phase);
        errors++;
    endtask

    // Sample test_shift as the synchronizer does
    always @(posedge test_clk)
        shift_sampled <= test_shift;

    // Check every phase after each edge
    always @(posedge test_clk) begin
        #0.2;
        cycle++;
        if (shift_sampled && low_edges > 0) begin
            first_high_cycle = cycle;
            settled = low_edges >= 3 && parked_cycles >= 3;
        end
        if (shift_sampled)
            low_edges = 0;
        else
            low_edges++;
        if (checking) begin
            case (phase)
                5'b00000, 5'b00001, 5'b00011, 5'b00110, 5'b01100, 5'b11000, 5'b10001, 5'b10000: ;
                default: error("illegal ring state");
            endcase
            for (int g = 0; g < 5; g++) begin
                if (phase[g] && !previous[g]) begin
                    rises[g]++;
                    rise_cycle[g] = cycle;
                    if (g > 0 && rise_cycle[g - 1] != cycle - 1)
                        error($sformatf("group %0d rose %0d cycles after group %0d", g, cycle - rise_cycle[g - 1], g - 1));
                    if (g > 0 && rises[g] != rises[g - 1])
                        error($sformatf("group %0d has %0d rising edges, group %0d has %0d", g, rises[g], g - 1, rises[g - 1]));
                    if (g == 0 && parked_cycles == 0 && cycle - last_zero_rise != 5)
                        error($sformatf("rotation period %0d cycles", cycle - last_zero_rise));
                    if (g == 0 && settled)
                        checked_starts++;
                    if (g == 0 && settled && cycle != first_high_cycle + 2)
                        error($sformatf("started %0d edges after test_shift was sampled high", cycle - first_high_cycle + 1));
                    if (g == 0)
                        settled = 1'b0;
                    if (g == 0)
                        last_zero_rise = cycle;
                end
                if (phase[g])
                    high_length[g]++;
                if (!phase[g] && previous[g]) begin
                    if (high_length[g] != 2)
                        error($sformatf("group %0d high for %0d cycles", g, high_length[g]));
                    high_length[g] = 0;
                end
            end
            if (phase == 5'b0)
                parked_cycles++;
            else
                parked_cycles = 0;
            if (clk_group !== (scan_en && test_mode ? phase : {5{clk}}))
                error("group clocks differ from the selected source");
        end
        previous = phase;
    end

    // Drop test_shift at a random point and wait for the park
    task automatic burst(input int high_cycles, input int low_cycles);
        #(0.1 + 1.8 * $urandom_range(0, 1000) / 1000.0);
        test_shift = 1'b1;
        repeat (high_cycles) @(posedge test_clk);
        #(0.1 + 1.8 * $urandom_range(0, 1000) / 1000.0);
        test_shift = 1'b0;
        repeat (low_cycles) @(posedge test_clk);
        #0.5;
        if (low_cycles >= 12) begin
            checked_parks++;
            if (phase != 5'b0)
                error("ring not parked 12 cycles after test_shift fell");
            for (int g = 1; g < 5; g++)
                if (rises[g] != rises[0])
                    error($sformatf("unequal pulse counts %0d %0d %0d %0d %0d", rises[0], rises[1], rises[2], rises[3], rises[4]));
        end
    endtask

    initial begin
        int seed;
        int bursts;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        bursts = 400;

        // Reset the ring
        $display("reset");
        repeat (4) @(posedge test_clk);
        test_rst_n = 1'b1;
        repeat (4) @(posedge test_clk);
        if (phase != 5'b0)
            error("ring not parked after reset");

        // Check the functional clock path
        $display("func mode");
        checking = 1'b1;
        repeat (10) @(posedge test_clk);

        // Shift with random lengths, including one-cycle requests
        $display("shift mode, %0d bursts", bursts);
        test_mode = 1'b1;
        #0.1;
        scan_en = 1'b1;
        for (int b = 0; b < bursts; b++) begin
            int high_cycles;
            int low_cycles;
            high_cycles = (b % 4 == 0) ? $urandom_range(1, 3) : $urandom_range(1, 60);
            low_cycles = (b % 3 == 0) ? $urandom_range(1, 11) : $urandom_range(12, 20);
            burst(high_cycles, low_cycles);
        end
        repeat (12) @(posedge test_clk);
        #0.5;
        $display("start latency checked %0d times, park and pulse counts %0d times", checked_starts, checked_parks);
        $display("rising edges per group: %0d %0d %0d %0d %0d", rises[0], rises[1], rises[2], rises[3], rises[4]);
        if (rises[0] == 0)
            error("no shift pulses");

        // Reset in the middle of a shift
        $display("test_rst_n during shift");
        test_shift = 1'b1;
        repeat (17) @(posedge test_clk);
        checking = 1'b0;
        test_rst_n = 1'b0;
        test_shift = 1'b0;
        repeat (3) @(posedge test_clk);
        #0.5;
        if (phase != 5'b0)
            error("ring not cleared 3 edges after test_rst_n");
        test_rst_n = 1'b1;

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
