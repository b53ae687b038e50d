// Block dealer

module dealer (
    input  logic              clk,
    input  logic              rst,
    input  logic              test_mode,
    input  logic              data_beat,
    input  logic [31:0]       label,
    input  logic [4:0]        profile,
    input  logic              write_profile,
    input  logic [4:0]        index,
    input  logic [45:0]       payload,
    output logic              last_beat,
    output logic              block_step,
    output logic              dealt_last,
    output logic [1:0]        dealt_partition,
    output logic [3:0]        blk_valid,
    output logic [3:0]        blk_last,
    output logic [3:0][63:0]  blk_data,
    output logic [3:0][4:0]   blk_profile,
    output logic              cfg_valid,
    output logic [4:0]        cfg_addr,
    output logic [45:0]       cfg_data
);

    logic [2:0]  count_q;
    logic [63:0] word_q;
    logic        word_valid_q;
    logic        word_last_q;

    logic        item_valid_q;
    logic        item_last_q;
    logic [63:0] item_data_q;
    logic [4:0]  item_profile_q;
    logic [1:0]  item_partition_q;
    logic [1:0]  partition_q;
    logic        item_cfg_valid_q;
    logic [4:0]  item_cfg_addr_q;
    logic [45:0] item_cfg_data_q;

    logic [3:0]        blk_valid_q;
    logic [3:0]        blk_last_q;
    logic [3:0][63:0]  blk_data_q;
    logic [3:0][4:0]   blk_profile_q;
    logic              cfg_valid_q;
    logic [4:0]        cfg_addr_q;
    logic [45:0]       cfg_data_q;

    // Count beats into blocks
    always_ff @(posedge clk) begin
        if (rst)
            count_q <= 3'd0;
        else if (data_beat)
            count_q <= count_q + 3'd1;
    end

    assign last_beat = data_beat & (count_q == 3'd7);

    // Pair beats into queue words, first beat in the low half
    always_ff @(posedge clk) begin
        if (data_beat & ~count_q[0])
            word_q[31:0] <= label;
        if (data_beat & count_q[0])
            word_q[63:32] <= label;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid_q <= 1'b0;
            word_last_q <= 1'b0;
        end else begin
            word_valid_q <= data_beat & count_q[0];
            word_last_q <= last_beat;
        end
    end

    // Step the schedule in the cycle that reads it
    assign block_step = word_last_q;

    // Tag the word with its partition and profile
    // The low half of word_q is reloaded on the edge that takes the word, so
    // the word is moved here before it goes out.
    always_ff @(posedge clk) begin
        if (rst) begin
            item_valid_q <= 1'b0;
            item_last_q <= 1'b0;
            partition_q <= 2'd0;
        end else begin
            item_valid_q <= word_valid_q;
            item_last_q <= word_last_q;
            if (word_last_q)
                partition_q <= partition_q + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid_q) begin
            item_data_q <= word_q;
            item_profile_q <= profile;
            item_partition_q <= partition_q;
        end
    end

    assign dealt_last = item_valid_q & item_last_q;
    assign dealt_partition = item_partition_q;

    // Take the table write into the same stage
    always_ff @(posedge clk) begin
        if (rst)
            item_cfg_valid_q <= 1'b0;
        else
            item_cfg_valid_q <= write_profile;
    end

    always_ff @(posedge clk) begin
        if (write_profile) begin
            item_cfg_addr_q <= index;
            item_cfg_data_q <= payload;
        end
    end

    // Hold the checks outside func mode and until a reset has acted
    logic checks_on;

    check_enable u_check_enable (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .enable    (checks_on)
    );

    // Drive the block words from one register set per partition
    for (genvar g = 0; g < 4; g++) begin : g_port
        logic selected;

        assign selected = item_valid_q & (item_partition_q == 2'(g));

        always_ff @(posedge clk) begin
            if (rst) begin
                blk_valid_q[g] <= 1'b0;
                blk_last_q[g] <= 1'b0;
            end else begin
                blk_valid_q[g] <= selected;
                blk_last_q[g] <= selected & item_last_q;
            end
        end

        always_ff @(posedge clk) begin
            if (selected) begin
                blk_data_q[g] <= item_data_q;
                blk_profile_q[g] <= item_profile_q;
            end
        end

        // Check one item per cycle on the path
        assert property (@(posedge clk) disable iff (rst || !checks_on) !(blk_valid_q[g] && cfg_valid_q));
    end

    // Broadcast the table write to every partition
    always_ff @(posedge clk) begin
        if (rst)
            cfg_valid_q <= 1'b0;
        else
            cfg_valid_q <= item_cfg_valid_q;
    end

    always_ff @(posedge clk) begin
        if (item_cfg_valid_q) begin
            cfg_addr_q <= item_cfg_addr_q;
            cfg_data_q <= item_cfg_data_q;
        end
    end

    assign blk_valid = blk_valid_q;
    assign blk_last = blk_last_q;
    assign blk_data = blk_data_q;
    assign blk_profile = blk_profile_q;
    assign cfg_valid = cfg_valid_q;
    assign cfg_addr = cfg_addr_q;
    assign cfg_data = cfg_data_q;

endmodule
