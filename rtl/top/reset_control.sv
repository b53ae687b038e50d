// Reset control

module reset_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       bist_active,
    output logic       core_rst,
    output logic       rst,
    output logic [3:0] partition_rst_n
);

    logic       rst_n_sync;
    logic       bist_active_q;
    logic       rst_q;
    logic [3:0] partition_rst_n_q;

    // Synchronize the core reset
    sync_2ff u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    assign core_rst = ~rst_n_sync;

    // Register the data path reset
    // The reset is held two cycles past the end of a BIST run, so the data
    // path comes out of a run exactly as it comes out of rst_n.
    always_ff @(posedge clk) begin
        bist_active_q <= bist_active;
        rst_q <= core_rst | bist_active | bist_active_q;
    end

    // Stop beats from the first edge of a BIST run
    assign rst = rst_q | bist_active;

    // Send one reset register to each partition
    always_ff @(posedge clk) begin
        partition_rst_n_q <= {4{~rst}};
    end

    assign partition_rst_n = partition_rst_n_q;

endmodule
