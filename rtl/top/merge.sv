// Result merge

module merge (
    input  logic              clk,
    input  logic              rst,
    input  logic              test_mode,
    input  logic              delayed_data,
    input  logic              delayed_last,
    input  logic [15:0]       delayed_sign,
    output logic [3:0]        res_req,
    input  logic [3:0]        res_valid,
    input  logic [3:0][63:0]  res_data,
    input  logic [3:0][7:0]   res_k,
    input  logic [3:0]        res_misfit,
    output logic              record_start,
    output logic [7:0]        record_k,
    output logic              record_misfit,
    output logic [3:0][63:0]  data_words,
    output logic [2:0][63:0]  sign_words
);

    logic [111:0]       collect_q;
    logic [127:0]       signs_q;
    logic [1:0]         request_q;
    logic [3:0]         res_req_q;
    logic [10:0]        event_q;
    logic [1:0]         take_q;

    logic [3:0]         res_valid_q;
    logic [3:0][63:0]   res_data_q;
    logic [3:0][7:0]    res_k_q;
    logic [3:0]         res_misfit_q;

    logic [7:0]         record_k_q;
    logic               record_misfit_q;
    logic [3:0][63:0]   data_words_q;
    logic [191:0]       sign_words_q;

    // Collect the signs of the data beats, amplitude 0 lands in bit 0
    always_ff @(posedge clk) begin
        if (delayed_data)
            collect_q <= {delayed_sign, collect_q[111:16]};
        if (delayed_last)
            signs_q <= {delayed_sign, collect_q};
    end

    // Request the block's result from its partition
    always_ff @(posedge clk) begin
        if (rst) begin
            request_q <= 2'd0;
            res_req_q <= 4'd0;
        end else begin
            if (delayed_last)
                request_q <= request_q + 2'd1;
            for (int g = 0; g < 4; g++)
                res_req_q[g] <= delayed_last & (request_q == 2'(g));
        end
    end

    assign res_req = res_req_q;

    // Time the record from the request
    // Bit i is set i cycles after the request edge. The result words are in
    // the input registers at bits 5 to 8 and the first record word is
    // registered at the east pins after bit 10.
    always_ff @(posedge clk) begin
        if (rst)
            event_q <= 11'd0;
        else
            event_q <= {event_q[9:0], delayed_last};
    end

    // Register the result ports of every partition
    always_ff @(posedge clk) begin
        res_valid_q <= res_valid;
        res_data_q <= res_data;
        res_k_q <= res_k;
        res_misfit_q <= res_misfit;
    end

    // Count the blocks whose words have been taken
    always_ff @(posedge clk) begin
        if (rst)
            take_q <= 2'd0;
        else if (event_q[8])
            take_q <= take_q + 2'd1;
    end

    // Take k, the misfit flag and the four data words
    always_ff @(posedge clk) begin
        if (event_q[5]) begin
            record_k_q <= res_k_q[take_q];
            record_misfit_q <= res_misfit_q[take_q];
        end
        for (int w = 0; w < 4; w++)
            if (event_q[5 + w])
                data_words_q[w] <= res_data_q[take_q];
    end

    // Shift the signs to record bit k mod 64
    // The shift is loaded no earlier than bit 7, because the previous record
    // reads its last sign word until then.
    always_ff @(posedge clk) begin
        if (event_q[7])
            sign_words_q <= {64'd0, signs_q} << record_k_q[5:0];
    end

    assign record_start = event_q[10];
    assign record_k = record_k_q;
    assign record_misfit = record_misfit_q;
    assign data_words = data_words_q;
    assign sign_words = sign_words_q;

    // Hold the checks outside func mode and until a reset has acted
    logic checks_on;

    check_enable u_check_enable (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .enable    (checks_on)
    );

    // Check that the requested partition answers, and only it
    // A partition takes its reset three cycles after the top, so it can end a
    // response just after a short reset. Those words are ignored, and the
    // check waits three cycles after every reset.
    for (genvar g = 0; g < 4; g++) begin : g_check
        assert property (@(posedge clk) disable iff (rst || !checks_on)
            $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || !res_valid_q[g]
            || ((take_q == 2'(g)) && (event_q[8:5] != 4'd0)));
    end

    assert property (@(posedge clk) disable iff (rst || !checks_on)
        (event_q[8:5] == 4'd0) || res_valid_q[take_q]);

endmodule
