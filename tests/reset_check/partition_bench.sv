// Four-state reset bench, partition
`timescale 1ns/1ps

module reset_partition_bench;

    localparam logic [45:0] PROFILE = {6'd0, 8'd240, 8'd22, 8'd28, 8'd36, 8'd42};
    localparam int REPORTED = 20;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [23:0] scan_in = '0;
    logic blk_valid = 1'b0;
    logic blk_last = 1'b0;
    logic [63:0] blk_data = '0;
    logic [4:0] blk_profile = '0;
    logic cfg_valid = 1'b0;
    logic [4:0] cfg_addr = '0;
    logic [45:0] cfg_data = '0;
    logic res_req = 1'b0;
    logic bist_mode = 1'b0;
    logic bist_we = 1'b0;
    logic bist_re = 1'b0;
    logic [7:0] bist_addr = '0;
    logic [1:0] bist_data = '0;
    wire [23:0] scan_out;
    wire res_valid;
    wire [63:0] res_data;
    wire [7:0] res_k;
    wire res_misfit;
    wire [2:0] bist_fail;

    dematch_partition dut (.*);

    always #0.5 clk = ~clk;

    int edge_count = 0;
    int unknown_until = 0;
    int checked = 0;
    int misses = 0;
    int words = 0;
    int requests [$];
    string phase = "power-up reset";

    always @(posedge clk)
        edge_count++;

    // Check the outputs from edge a + 3 on, edge a = 1 being the first to sample rst_n low
    always @(negedge clk) begin
        if (edge_count < 4 && unknown({res_valid, res_misfit, bist_fail}))
            unknown_until = edge_count;
        if (edge_count >= 4) begin
            checked++;
            if (unknown({res_valid, res_misfit, bist_fail}))
                miss($sformatf("res_valid %b res_misfit %b bist_fail %b", res_valid, res_misfit, bist_fail));
            if (unknown({res_data, res_k}))
                miss($sformatf("res_data %h res_k %h", res_data, res_k));
            if (res_valid === 1'b0 && (res_data !== 64'd0 || res_k !== 8'd0 || res_misfit !== 1'b0))
                miss($sformatf("res_valid low with res_data %h res_k %h res_misfit %b", res_data, res_k,
                               res_misfit));
            if (res_valid === 1'b1)
                words++;
        end
    end

    // Request each result 536 edges after its last word
    always @(negedge clk) begin
        res_req = 1'b0;
        if (requests.size() > 0 && requests[0] == edge_count + 1) begin
            res_req = 1'b1;
            void'(requests.pop_front());
        end
    end

    // Reduce with XOR, because Icarus gives a wrong $isunknown on a concatenation
    function automatic bit unknown(input logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    task automatic miss(input string what);
        if (misses < REPORTED)
            $display("MISS %s, edge %0d: %s", phase, edge_count, what);
        misses++;
    endtask

    task automatic idle(input int cycles);
        blk_valid = 1'b0;
        blk_last = 1'b0;
        blk_data = '0;
        blk_profile = '0;
        cfg_valid = 1'b0;
        repeat (cycles)
            @(negedge clk);
    endtask

    // Send a block of four words whose labels fit profile 0, shuffled by a fixed seed
    task automatic send_block(input int seed, input int count);
        logic [1:0] labels [128];
        logic [1:0] swap;
        int fill;
        int state;
        int other;
        fill = 0;
        for (int label = 0; label < 4; label++)
            for (int number = 0; number < PROFILE[8 * label +: 8]; number++) begin
                labels[fill] = 2'(label);
                fill++;
            end
        state = seed;
        for (int index = 127; index > 0; index--) begin
            state = state * 1103515245 + 12345;
            other = int'((state >>> 8) & 32'h7fff) % (index + 1);
            swap = labels[index];
            labels[index] = labels[other];
            labels[other] = swap;
        end
        for (int word = 0; word < count; word++) begin
            blk_valid = 1'b1;
            blk_last = word == 3;
            blk_profile = 5'd0;
            for (int amplitude = 0; amplitude < 32; amplitude++)
                blk_data[2 * amplitude +: 2] = labels[32 * word + amplitude];
            if (word == 3)
                requests.push_back(edge_count + 1 + 536);
            @(negedge clk);
        end
        idle(1);
    endtask

    initial begin
        // Hold rst_n with every input defined
        $display("reset check: dematch_partition, power-up reset");
        repeat (12)
            @(negedge clk);
        rst_n = 1'b1;

        // Leave the inputs idle
        phase = "idle";
        $display("reset check: control outputs unknown up to edge %0d, known from edge 4 on", unknown_until);
        $display("reset check: idle after the reset");
        idle(300);

        // Write the profile and send a short burst of three blocks 32 cycles apart
        phase = "burst";
        $display("reset check: table write and a burst of three blocks");
        cfg_valid = 1'b1;
        cfg_addr = 5'd0;
        cfg_data = PROFILE;
        @(negedge clk);
        idle(2);
        for (int block = 0; block < 3; block++) begin
            send_block(block + 1, 4);
            idle(27);
        end
        phase = "results";
        idle(600);
        $display("reset check: %0d result words seen", words);
        if (words != 12)
            miss($sformatf("%0d result words, expected 12", words));

        // Reset in the middle of a block and idle again
        phase = "reset in traffic";
        $display("reset check: reset in the middle of a block");
        send_block(7, 2);
        requests.delete();
        rst_n = 1'b0;
        idle(2);
        rst_n = 1'b1;
        idle(300);

        $display("reset check: %0d edges checked", checked);
        if (checked < 1000)
            miss($sformatf("only %0d edges checked", checked));
        if (misses == 0)
            $display("RESET PASS: dematch_partition, %0d edges checked", checked);
        else
            $display("RESET FAIL: dematch_partition, %0d misses", misses);
        $finish;
    end

endmodule
