// Sign delay SRAM

module sram_sign (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wr_data,
    output logic [63:0] rd_data,
    input  logic        bist_mode,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic [1:0]  bist_data,
    output logic        bist_fail
);

    logic        mem_wen;
    logic [7:0]  mem_waddr;
    logic [63:0] mem_wdata;
    logic        mem_ren;
    logic [7:0]  mem_raddr;
    logic [63:0] mem_rdata;

    bist_collar #(
        .DEPTH      (256),
        .ADDR_WIDTH (8),
        .WIDTH      (64)
    ) u_collar (
        .clk       (clk),
        .wr_en     (en & we),
        .wr_addr   (addr),
        .wr_data   (wr_data),
        .rd_en     (en & ~we),
        .rd_addr   (addr),
        .bist_mode (bist_mode),
        .bist_we   (bist_we),
        .bist_re   (bist_re),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_fail (bist_fail),
        .mem_wen   (mem_wen),
        .mem_waddr (mem_waddr),
        .mem_wdata (mem_wdata),
        .mem_ren   (mem_ren),
        .mem_raddr (mem_raddr),
        .mem_rdata (mem_rdata)
    );

    // Merge both ports onto the single port, a write wins
    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (mem_wen | mem_ren),
        .we_in   (mem_wen),
        .addr_in (mem_wen ? mem_waddr : mem_raddr),
        .wd_in   (mem_wdata),
        .rd_out  (mem_rdata)
    );

    // Bypass the macro in test mode
    assign rd_data = test_mode ? wr_data : mem_rdata;

endmodule
