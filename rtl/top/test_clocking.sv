// Scan group clock selection

module test_clocking (
    input  logic       clk,
    input  logic       test_clk,
    input  logic       test_rst_n,
    input  logic       test_shift,
    input  logic       scan_en,
    input  logic       test_mode,
    output logic [4:0] clk_group
);

    logic       shift_select;
    logic [4:0] shift_clk;

    shift_ring u_shift_ring (
        .test_clk   (test_clk),
        .test_rst_n (test_rst_n),
        .test_shift (test_shift),
        .shift_clk  (shift_clk)
    );

    // Select the shift clocks only in shift mode
    assign shift_select = scan_en & test_mode;

    clock_mux u_group_mux0 (
        .clk0    (clk),
        .clk1    (shift_clk[0]),
        .sel     (shift_select),
        .clk_out (clk_group[0])
    );

    clock_mux u_group_mux1 (
        .clk0    (clk),
        .clk1    (shift_clk[1]),
        .sel     (shift_select),
        .clk_out (clk_group[1])
    );

    clock_mux u_group_mux2 (
        .clk0    (clk),
        .clk1    (shift_clk[2]),
        .sel     (shift_select),
        .clk_out (clk_group[2])
    );

    clock_mux u_group_mux3 (
        .clk0    (clk),
        .clk1    (shift_clk[3]),
        .sel     (shift_select),
        .clk_out (clk_group[3])
    );

    clock_mux u_group_mux4 (
        .clk0    (clk),
        .clk1    (shift_clk[4]),
        .sel     (shift_select),
        .clk_out (clk_group[4])
    );

endmodule
