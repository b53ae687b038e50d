// Configuration packet parser

module config_parser (
    input  logic        clk,
    input  logic        rst,
    input  logic        data_beat,
    input  logic        config_beat,
    input  logic [31:0] label,
    input  logic [15:0] sign,
    output logic        write_profile,
    output logic        write_entry,
    output logic        set_length,
    output logic        restart,
    output logic [4:0]  index,
    output logic [45:0] payload
);

    localparam logic [15:0] HEADER_SYNC = 16'hC35A;
    localparam logic [15:0] CHECK_SYNC = 16'h3CA5;

    logic        open_q;
    logic [3:0]  remaining_q;
    logic        second_q;
    logic [31:0] folded_q;
    logic [4:0]  index_q;
    logic        op_profile_q;
    logic        op_entry_q;
    logic        op_length_q;
    logic        op_restart_q;
    logic [31:0] payload0_q;
    logic [13:0] payload1_q;

    logic        header_beat;
    logic        payload_beat;
    logic        check_beat;
    logic [3:0]  opcode;
    logic [3:0]  length;
    logic        reserved_clear;
    logic        check_ok;
    logic        length_ok;

    logic        write_profile_q;
    logic        write_entry_q;
    logic        set_length_q;
    logic        restart_q;

    // Sort the beat
    assign header_beat = config_beat & ~open_q & (sign == HEADER_SYNC);
    assign payload_beat = config_beat & open_q & (remaining_q != 4'd0);
    assign check_beat = config_beat & open_q & (remaining_q == 4'd0);

    // Decode the header fields
    assign opcode = label[3:0];
    assign length = label[7:4];
    assign reserved_clear = (label[31:13] == 19'd0);

    // Track the open packet
    // A data beat closes the packet without any action.
    always_ff @(posedge clk) begin
        if (rst)
            open_q <= 1'b0;
        else if (data_beat | check_beat)
            open_q <= 1'b0;
        else if (header_beat)
            open_q <= 1'b1;
    end

    // Count payload beats and fold the check word
    always_ff @(posedge clk) begin
        if (header_beat) begin
            remaining_q <= length;
            second_q <= 1'b0;
            folded_q <= label;
        end else if (payload_beat) begin
            remaining_q <= remaining_q - 4'd1;
            second_q <= 1'b1;
            folded_q <= folded_q ^ label;
        end
    end

    // Keep the header as one-hot actions
    // An unknown opcode, a wrong length or a reserved bit leaves every action
    // clear, so the packet is framed by its length and then dropped.
    always_ff @(posedge clk) begin
        if (header_beat) begin
            index_q <= label[12:8];
            op_profile_q <= reserved_clear & (opcode == 4'd1) & (length == 4'd2);
            op_entry_q <= reserved_clear & (opcode == 4'd2) & (length == 4'd1);
            op_length_q <= reserved_clear & (opcode == 4'd3) & (length == 4'd1);
            op_restart_q <= reserved_clear & (opcode == 4'd4) & (length == 4'd0);
        end
    end

    // Keep the payload
    always_ff @(posedge clk) begin
        if (payload_beat & ~second_q)
            payload0_q <= label;
        if (payload_beat & second_q)
            payload1_q <= label[13:0];
    end

    // Check the closing beat
    assign check_ok = check_beat & (sign == CHECK_SYNC) & ((label ^ folded_q) == 32'hFFFF_FFFF);
    assign length_ok = (payload0_q[5:0] != 6'd0) & (payload0_q[5:0] <= 6'd32);

    // Issue the action
    always_ff @(posedge clk) begin
        if (rst) begin
            write_profile_q <= 1'b0;
            write_entry_q <= 1'b0;
            set_length_q <= 1'b0;
            restart_q <= 1'b0;
        end else begin
            write_profile_q <= check_ok & op_profile_q;
            write_entry_q <= check_ok & op_entry_q;
            set_length_q <= check_ok & op_length_q & length_ok;
            restart_q <= check_ok & op_restart_q;
        end
    end

    assign write_profile = write_profile_q;
    assign write_entry = write_entry_q;
    assign set_length = set_length_q;
    assign restart = restart_q;

    // Hand over the packet fields with the action
    // A following packet can replace them two edges after the check beat at
    // the earliest, so they hold for the cycle in which the action is taken.
    assign index = index_q;
    assign payload = {payload1_q, payload0_q};

endmodule
