// Profile schedule

module schedule (
    input  logic       clk,
    input  logic       rst,
    input  logic       test_mode,
    input  logic       write_entry,
    input  logic       set_length,
    input  logic       restart,
    input  logic [4:0] index,
    input  logic [5:0] value,
    input  logic       step,
    output logic [4:0] profile
);

    logic [4:0] entry_q [32];
    logic [5:0] length_q;
    logic [4:0] pointer_q;
    logic       wrap;

    // Write the schedule entries
    always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) begin
            if (rst)
                entry_q[i] <= 5'd0;
            else if (write_entry & (index == 5'(i)))
                entry_q[i] <= value[4:0];
        end
    end

    // Set the schedule length
    always_ff @(posedge clk) begin
        if (rst)
            length_q <= 6'd1;
        else if (set_length)
            length_q <= value;
    end

    // Step the pointer once per block
    // A pointer that stands at or beyond a shortened length wraps at its next
    // step.
    assign wrap = ({1'b0, pointer_q} + 6'd1) >= length_q;

    always_ff @(posedge clk) begin
        if (rst | restart)
            pointer_q <= 5'd0;
        else if (step)
            pointer_q <= wrap ? 5'd0 : pointer_q + 5'd1;
    end

    assign profile = entry_q[pointer_q];

    // Hold the checks outside func mode and until a reset has acted
    logic checks_on;

    check_enable u_check_enable (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .enable    (checks_on)
    );

    // Check that a restart never meets a block step
    assert property (@(posedge clk) disable iff (rst || !checks_on) !(restart && step));

endmodule
