// Shift clock ring, deliberately broken: the hold term of phase 0 is gated by run, so a stop cuts a pulse

module shift_ring (
    input  logic       test_clk,
    input  logic       test_rst_n,
    input  logic       test_shift,
    output logic [4:0] shift_clk
);

    logic       reset_n_sync;
    logic       run;
    logic       start;
    logic [4:0] phase_q;

    // Synchronize the reset and the run request
    sync_2ff u_reset_sync (
        .clk (test_clk),
        .d   (test_rst_n),
        .q   (reset_n_sync)
    );

    sync_2ff u_run_sync (
        .clk (test_clk),
        .d   (test_shift),
        .q   (run)
    );

    // Start a rotation from park or at the rotation boundary
    assign start = run & ((phase_q[3] & phase_q[4]) | (phase_q == 5'b00000));

    // Advance the ring, phase 0 stays high for a second cycle
    always_ff @(posedge test_clk) begin
        if (!reset_n_sync) begin
            phase_q <= 5'b00000;
        end else begin
            phase_q[0] <= (phase_q[0] & ~phase_q[1] & run) | start;
            phase_q[4:1] <= phase_q[3:0];
        end
    end

    // Drive each phase through its clock source buffer
    clock_buf u_phase_buf0 (
        .clk_in  (phase_q[0]),
        .clk_out (shift_clk[0])
    );

    clock_buf u_phase_buf1 (
        .clk_in  (phase_q[1]),
        .clk_out (shift_clk[1])
    );

    clock_buf u_phase_buf2 (
        .clk_in  (phase_q[2]),
        .clk_out (shift_clk[2])
    );

    clock_buf u_phase_buf3 (
        .clk_in  (phase_q[3]),
        .clk_out (shift_clk[3])
    );

    clock_buf u_phase_buf4 (
        .clk_in  (phase_q[4]),
        .clk_out (shift_clk[4])
    );

endmodule
