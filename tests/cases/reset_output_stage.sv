// Record output stage with busy_q left out of the reset

module output_stage (
    input  logic              clk,
    input  logic              rst,
    input  logic              test_mode,
    input  logic              record_start,
    input  logic [7:0]        record_k,
    input  logic              record_misfit,
    input  logic [3:0][63:0]  data_words,
    input  logic [2:0][63:0]  sign_words,
    output logic              out_valid,
    output logic              out_start,
    output logic              out_misfit,
    output logic [63:0]       out_data
);

    logic        busy_q;
    logic [2:0]  word_q;
    logic [2:0]  length_q;
    logic [1:0]  offset_q;
    logic        misfit_q;

    logic [8:0]  length_bits;
    logic        emit;
    logic [2:0]  word;
    logic [1:0]  offset;
    logic        misfit;
    logic [2:0]  sign_word;
    logic [63:0] data_part;
    logic [63:0] sign_part;

    logic        out_valid_q;
    logic        out_start_q;
    logic        out_misfit_q;
    logic [63:0] out_data_q;

    // Work out the record length, ceil((k + 128) / 64) words
    assign length_bits = {1'b0, record_k} + 9'd191;

    // Hold the record shape while its words go out
    always_ff @(posedge clk) begin
        if (record_start) begin
            busy_q <= 1'b1;
            word_q <= 3'd1;
            length_q <= length_bits[8:6];
            offset_q <= record_k[7:6];
            misfit_q <= record_misfit;
        end else if (busy_q) begin
            busy_q <= (word_q + 3'd1) < length_q;
            word_q <= word_q + 3'd1;
        end
    end

    // Select the word being sent
    assign emit = record_start | busy_q;
    assign word = record_start ? 3'd0 : word_q;
    assign offset = record_start ? record_k[7:6] : offset_q;
    assign misfit = record_start ? record_misfit : misfit_q;

    // Merge the data bits and the shifted signs
    // Sign word i lands in record word i + k div 64.
    assign sign_word = word - {1'b0, offset};

    always_comb begin
        data_part = 64'd0;
        if (word < 3'd4)
            data_part = data_words[word[1:0]];
        sign_part = 64'd0;
        if (sign_word < 3'd3)
            sign_part = sign_words[sign_word[1:0]];
    end

    // Register the east pins
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
            out_start_q <= 1'b0;
            out_misfit_q <= 1'b0;
            out_data_q <= 64'd0;
        end else begin
            out_valid_q <= emit;
            out_start_q <= record_start;
            out_misfit_q <= emit & misfit;
            out_data_q <= emit ? (data_part | sign_part) : 64'd0;
        end
    end

    assign out_valid = out_valid_q;
    assign out_start = out_start_q;
    assign out_misfit = out_misfit_q;
    assign out_data = out_data_q;

    // Hold the checks outside func mode and until a reset has acted
    logic checks_on;

    check_enable u_check_enable (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .enable    (checks_on)
    );

    // Check that records never overlap
    assert property (@(posedge clk) disable iff (rst || !checks_on) !(record_start && busy_q));

endmodule
