// Input stage

module input_stage (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [31:0] in_label,
    input  logic [15:0] in_sign,
    output logic        data_beat,
    output logic        config_beat,
    output logic [31:0] label,
    output logic [15:0] sign
);

    logic        valid_q;
    logic [31:0] label_q;
    logic [15:0] sign_q;

    // Register the west pins
    // No logic may stand in front of these flops, because the pins arrive
    // 650 ps into the cycle.
    always_ff @(posedge clk) begin
        valid_q <= in_valid;
        label_q <= in_label;
        sign_q <= in_sign;
    end

    // Classify the beat, none is taken in reset
    assign data_beat = valid_q & ~rst;
    assign config_beat = ~valid_q & ~rst;

    assign label = label_q;
    assign sign = sign_q;

endmodule
