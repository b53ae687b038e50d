// Four-state reset bench, top level
`timescale 1ns/1ps

module reset_top_bench;

    localparam logic [45:0] PROFILE = {6'd0, 8'd240, 8'd22, 8'd28, 8'd36, 8'd42};
    localparam int REPORTED = 20;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic [31:0] in_label = '0;
    logic [15:0] in_sign = '0;
    logic test_clk = 1'b0;
    logic test_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic test_shift = 1'b0;
    logic [105:0] scan_in = '0;
    logic bist_start = 1'b0;
    wire out_valid;
    wire out_start;
    wire out_misfit;
    wire [63:0] out_data;
    wire [105:0] scan_out;
    wire bist_done;
    wire bist_fail;

    firn_ddm dut (.*);

    always #0.5 clk = ~clk;

    // Run test_clk apart from clk
    initial begin
        #0.3;
        forever #1 test_clk = ~test_clk;
    end

    int edge_count = 0;
    int unknown_until = 0;
    int checked = 0;
    int misses = 0;
    int records = 0;
    string phase = "power-up reset";

    always @(posedge clk)
        edge_count++;

    // Check the outputs from edge a + 3 on, edge a = 1 being the first to sample rst_n low
    always @(negedge clk) begin
        if (edge_count < 4 && unknown({out_valid, out_start, out_misfit, bist_done, bist_fail}))
            unknown_until = edge_count;
        if (edge_count >= 4) begin
            checked++;
            if (unknown({out_valid, out_start, out_misfit, bist_done, bist_fail}))
                miss($sformatf("out_valid %b out_start %b out_misfit %b bist_done %b bist_fail %b",
                               out_valid, out_start, out_misfit, bist_done, bist_fail));
            if (unknown(out_data))
                miss($sformatf("out_data %h", out_data));
            if (out_valid === 1'b0 && (out_data !== 64'd0 || out_misfit !== 1'b0 || out_start !== 1'b0))
                miss($sformatf("out_valid low with out_data %h out_misfit %b out_start %b", out_data, out_misfit,
                               out_start));
            if (out_valid === 1'b1 && out_start === 1'b1)
                records++;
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

    task automatic beat(input logic valid, input logic [31:0] label, input logic [15:0] sign);
        in_valid = valid;
        in_label = label;
        in_sign = sign;
        @(negedge clk);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            beat(1'b0, 32'd0, 16'd0);
    endtask

    // Write profile 0 to every composition table
    task automatic write_profile();
        logic [31:0] header;
        logic [31:0] low;
        logic [31:0] high;
        header = {19'd0, 5'd0, 4'd2, 4'd1};
        low = PROFILE[31:0];
        high = {18'd0, PROFILE[45:32]};
        beat(1'b0, header, 16'hC35A);
        beat(1'b0, low, 16'h0000);
        beat(1'b0, high, 16'h0000);
        beat(1'b0, ~(header ^ low ^ high), 16'h3CA5);
    endtask

    // Send a block whose labels fit profile 0, shuffled by a fixed seed
    task automatic send_block(input int seed, input int beats);
        logic [1:0] labels [128];
        logic [1:0] swap;
        logic [31:0] word;
        int fill;
        int state;
        int other;
        fill = 0;
        for (int label = 0; label < 4; label++)
            for (int count = 0; count < PROFILE[8 * label +: 8]; count++) begin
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
        for (int beat_index = 0; beat_index < beats; beat_index++) begin
            for (int amplitude = 0; amplitude < 16; amplitude++)
                word[2 * amplitude +: 2] = labels[16 * beat_index + amplitude];
            beat(1'b1, word, 16'(state ^ beat_index * 16'h9e37));
        end
    endtask

    initial begin
        // Hold both resets with every input defined
        $display("reset check: firn_ddm, power-up reset");
        repeat (8)
            @(negedge test_clk);
        test_rst_n = 1'b1;
        repeat (12)
            @(negedge clk);
        rst_n = 1'b1;

        // Leave the inputs idle
        phase = "idle";
        $display("reset check: control outputs unknown up to edge %0d, known from edge 4 on", unknown_until);
        $display("reset check: idle after the reset");
        idle(300);

        // Write the profile and send a short burst of three blocks
        phase = "burst";
        $display("reset check: profile write and a burst of three blocks");
        write_profile();
        idle(4);
        for (int block = 0; block < 3; block++)
            send_block(block + 1, 8);
        phase = "records";
        idle(600);
        $display("reset check: %0d records seen", records);
        if (records != 3)
            miss($sformatf("%0d records, expected 3", records));

        // Reset in the middle of a block and idle again
        phase = "reset in traffic";
        $display("reset check: reset in the middle of a block");
        send_block(7, 5);
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
        idle(300);

        $display("reset check: %0d edges checked", checked);
        if (checked < 1000)
            miss($sformatf("only %0d edges checked", checked));
        if (misses == 0)
            $display("RESET PASS: firn_ddm, %0d edges checked", checked);
        else
            $display("RESET FAIL: firn_ddm, %0d misses", misses);
        $finish;
    end

endmodule
