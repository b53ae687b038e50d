// Glitch-free clock multiplexer

module clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic sel,
    output logic clk_out
);

    logic sel_n;

    // Build the mux from an AND-OR cell because the kit has no clock mux. The
    // output cannot pulse while both clocks are low, and only then may sel change.
    INVx2_ASAP7_75t_R u_sel_inv (
        .A (sel),
        .Y (sel_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk0),
        .A2 (sel_n),
        .B1 (clk1),
        .B2 (sel),
        .Y  (clk_out)
    );

endmodule
