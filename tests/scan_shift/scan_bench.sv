// Scan shift bench
`timescale 1ns/1ps

module scan_bench;

    import "DPI-C" function void scan_dump(input int on);

    localparam int MAX_LENGTH = 400;
    localparam int MAX_CHAINS = 106;
    localparam int WINDOW = 20;
    localparam int REPORTED = 20;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

`ifdef SCAN_TOP
    localparam int PORTS = 106;

    logic test_clk = 1'b0;
    logic test_rst_n = 1'b0;
    logic test_shift = 1'b0;
    logic in_valid = 1'b0;
    logic [31:0] in_label = 32'h9e37_79b9;
    logic [15:0] in_sign = 16'h5a3c;
    logic bist_start = 1'b0;
    logic [PORTS-1:0] scan_in = '0;
    wire [PORTS-1:0] scan_out;
    wire out_valid;
    wire out_start;
    wire out_misfit;
    wire [63:0] out_data;
    wire bist_done;
    wire bist_fail;

    firn_ddm dut (.*);

    always #1 test_clk = ~test_clk;
`else
    localparam int PORTS = 24;

    logic blk_valid = 1'b1;
    logic blk_last = 1'b1;
    logic [63:0] blk_data = 64'h9e37_79b9_7f4a_7c15;
    logic [4:0] blk_profile = 5'd19;
    logic cfg_valid = 1'b0;
    logic [4:0] cfg_addr = 5'd6;
    logic [45:0] cfg_data = 46'h2a5f_0c31_d2e8;
    logic res_req = 1'b1;
    logic bist_mode = 1'b0;
    logic bist_we = 1'b0;
    logic bist_re = 1'b0;
    logic [7:0] bist_addr = 8'h35;
    logic [1:0] bist_data = 2'b10;
    logic [PORTS-1:0] scan_in = '0;
    wire [PORTS-1:0] scan_out;
    wire res_valid;
    wire [63:0] res_data;
    wire [7:0] res_k;
    wire res_misfit;
    wire [2:0] bist_fail;

    dematch_partition dut (.*);
`endif

    `include "scan_probes.svh"

    logic [31:0] chain_info [MAX_CHAINS];
    logic [31:0] chain_map [MAX_CHAINS * MAX_LENGTH];
    logic [MAX_LENGTH-1:0] driven [MAX_CHAINS];
    logic [FLOPS-1:0] expected_capture;
    logic [FLOPS-1:0] captured;
    int chains;
    int shifts;
    int window_start;
    int misses = 0;
    int total_misses = 0;
    int pulses [GROUPS];
    logic shifting = 1'b0;
    int edge_count = 0;
    int first_edge = 0;

    function automatic int chain_length(input int chain);
        return int'(chain_info[chain][15:0]);
    endfunction

    function automatic int chain_port(input int chain);
        return int'(chain_info[chain][23:16]);
    endfunction

    function automatic int chain_group(input int chain);
        return int'(chain_info[chain][30:24]);
    endfunction

    function automatic logic [31:0] entry(input int chain, input int position);
        return chain_map[chain * MAX_LENGTH + position];
    endfunction

    task automatic miss(input string what);
        if (misses < REPORTED)
            $display("MISS %s", what);
        misses++;
    endtask

    task automatic close_step(input string step);
        if (misses > REPORTED)
            $display("MISS %s: %0d more misses not listed", step, misses - REPORTED);
        $display("scan: %s, %0d misses", step, misses);
        total_misses += misses;
        misses = 0;
    endtask

    // Count the shift pulses of every group
    for (genvar g = 0; g < GROUPS; g++) begin : g_pulses
        always @(posedge group_clock[g]) begin
            pulses[g]++;
`ifdef SCAN_TOP
            // Group g must rise g test_clk edges after group 0, once a rotation of five edges
            if (shifting && edge_count != first_edge + 2 + g + 5 * (pulses[g] - 1))
                miss($sformatf("group %0d pulse %0d rose at test_clk edge %0d, expected %0d", g, pulses[g],
                               edge_count - first_edge, 2 + g + 5 * (pulses[g] - 1)));
`endif
        end
    end

`ifdef SCAN_TOP
    always @(posedge test_clk)
        edge_count++;
`endif

    task automatic clear_pulses();
        for (int g = 0; g < GROUPS; g++)
            pulses[g] = 0;
    endtask

    task automatic check_pulses(input string step, input int expected);
        for (int g = 0; g < GROUPS; g++)
            if (pulses[g] != expected)
                miss($sformatf("%s: group %0d got %0d pulses, expected %0d", step, g, pulses[g], expected));
        if (group_clock != '0)
            miss($sformatf("%s: group clocks %b after the step, expected all low", step, group_clock));
    endtask

    // Unload one bit and load the next on every chain of a group
    task automatic exchange(input int group, input int pulse, input bit second);
        logic [31:0] word;
        logic expected;
        logic value;
        int length;
        int position;
        for (int chain = 0; chain < chains; chain++) begin
            if (chain_group(chain) != group)
                continue;
            length = chain_length(chain);
            if (second) begin
                if (pulse < length) begin
                    word = entry(chain, length - 1 - pulse);
                    expected = captured[word[23:0]] ^ word[30] ^ chain_info[chain][31];
                    if (scan_out[chain_port(chain)] !== expected)
                        miss($sformatf("unload: chain %0d bit %0d (flop #%0d) is %b, expected %b", chain, pulse,
                                       word[23:0], scan_out[chain_port(chain)], expected));
                end else begin
                    expected = driven[chain][pulse - length] ^ chain_info[chain][31];
                    if (scan_out[chain_port(chain)] !== expected)
                        miss($sformatf("unload: chain %0d bit %0d (second load passing through) is %b, expected %b",
                                       chain, pulse, scan_out[chain_port(chain)], expected));
                end
            end
            position = shifts - 1 - pulse;
            if (position < length) begin
                word = entry(chain, position);
                value = second ? word[28] : word[29];
            end else begin
                value = 1'($urandom);
            end
            driven[chain][pulse] = value;
            scan_in[chain_port(chain)] = value;
        end
    endtask

    // Dump about 200 ns from the middle of the first load
    task automatic dump_window(input int pulse, input bit second);
        if (!second && pulse == window_start)
            scan_dump(1);
        if (!second && pulse == window_start + WINDOW)
            scan_dump(0);
    endtask

`ifdef SCAN_TOP
    // Shift through the ring on test_clk, every group with its own phase
    task automatic shift(input bit second);
        int next;
        int offset;
        int lowered;
        clear_pulses();
        @(negedge test_clk);
        test_shift = 1'b1;
        first_edge = edge_count + 1;
        shifting = 1'b1;
        lowered = 0;
        forever begin
            next = edge_count + 1;
            offset = next - first_edge - 2;
            if (offset >= 0 && offset / 5 < shifts) begin
                if (offset % 5 == 0)
                    dump_window(offset / 5, second);
                exchange(offset % 5, offset / 5, second);
            end

            // Lower test_shift after the last rotation has started
            if (next == first_edge + 5 * shifts - 2) begin
                test_shift = 1'b0;
                lowered = next;
            end
            if (lowered != 0 && next >= lowered + 12)
                break;
            @(negedge test_clk);
        end
        shifting = 1'b0;
    endtask

    task automatic capture_pulse();
        @(negedge test_clk);
        #0.25;
        clk = 1'b1;
        #0.5;
        clk = 1'b0;
        @(negedge test_clk);
    endtask

    task automatic wait_parked();
        repeat (2)
            @(negedge test_clk);
    endtask

    // Reset the ring with test_clk running, clocks still on clk
    task automatic prepare();
        $display("scan: resetting the shift ring");
        test_rst_n = 1'b0;
        repeat (8)
            @(negedge test_clk);
        test_rst_n = 1'b1;
        repeat (4)
            @(negedge test_clk);
    endtask
`else
    // Shift on the partition clock at 100 MHz, 4 ns high
    task automatic shift(input bit second);
        clear_pulses();
        for (int pulse = 0; pulse < shifts; pulse++) begin
            dump_window(pulse, second);
            exchange(0, pulse, second);
            #1;
            clk = 1'b1;
            #4;
            clk = 1'b0;
            #5;
        end
    endtask

    task automatic capture_pulse();
        #1;
        clk = 1'b1;
        #0.5;
        clk = 1'b0;
        #1;
    endtask

    task automatic wait_parked();
        #4;
    endtask

    task automatic prepare();
        #4;
    endtask
`endif

    // Compare every flop with the loaded pattern, counted by group
    task automatic check_load(input bit second, input string step);
        logic [31:0] word;
        logic expected;
        int group;
        int group_chains [GROUPS];
        int group_flops [GROUPS];
        int group_misses [GROUPS];
        for (int g = 0; g < GROUPS; g++) begin
            group_chains[g] = 0;
            group_flops[g] = 0;
            group_misses[g] = 0;
        end
        for (int chain = 0; chain < chains; chain++) begin
            group = chain_group(chain);
            group_chains[group]++;
            for (int position = 0; position < chain_length(chain); position++) begin
                word = entry(chain, position);
                expected = (second ? word[28] : word[29]) ^ word[30];
                group_flops[group]++;
                if (flop_state[word[23:0]] !== expected) begin
                    group_misses[group]++;
                    miss($sformatf("%s: chain %0d position %0d flop #%0d holds %b, expected %b", step, chain,
                                   position, word[23:0], flop_state[word[23:0]], expected));
                end
            end
        end
        for (int g = 0; g < GROUPS; g++)
            $display("scan: %s, group %0d: %0d chains, %0d flops, %0d flops wrong", step, g, group_chains[g],
                     group_flops[g], group_misses[g]);
    endtask

    task automatic load(input bit second, input string step);
        $display("scan: %s through %0d chains, %0d shift pulses", step, chains, shifts);
        shift(second);
        check_pulses(step, shifts);
        check_load(second, step);
        close_step(step);
    endtask

    initial begin
        string info_file;
        string map_file;
        if (!$value$plusargs("info=%s", info_file) || !$value$plusargs("map=%s", map_file)
            || !$value$plusargs("chains=%d", chains)) begin
            $display("SCAN FAIL: give +info=, +map= and +chains=");
            $finish;
        end
        $readmemh(info_file, chain_info);
        $readmemh(map_file, chain_map);
        shifts = 0;
        for (int chain = 0; chain < chains; chain++)
            if (chain_length(chain) > shifts)
                shifts = chain_length(chain);
        window_start = shifts / 2 - WINDOW / 2;
        $display("scan: %0d chains, %0d flops, %0d groups, longest chain %0d", chains, FLOPS, GROUPS, shifts);
        prepare();

        // Enter shift mode with the clocks parked
        test_mode = 1'b1;
        wait_parked();
        scan_en = 1'b1;
        wait_parked();
        load(1'b0, "load A");

        // Capture one pulse of clk with the clocks parked around scan_en
        $display("scan: capture");
        scan_en = 1'b0;
        wait_parked();
        expected_capture = flop_d;
        clear_pulses();
        capture_pulse();
        check_pulses("capture", 1);
        for (int index = 0; index < FLOPS; index++)
            if (flop_state[index] !== expected_capture[index])
                miss($sformatf("capture: flop #%0d holds %b, its D was %b", index, flop_state[index],
                               expected_capture[index]));
        captured = flop_state;
        close_step("capture");
        scan_en = 1'b1;
        wait_parked();

        // Unload the captured states while loading the second pattern
        load(1'b1, "unload and load B");

        if (total_misses == 0)
            $display("SCAN PASS: %0d chains, %0d flops", chains, FLOPS);
        else
            $display("SCAN FAIL: %0d misses", total_misses);
        $finish;
    end

endmodule
