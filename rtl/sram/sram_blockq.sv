// Block queue SRAM

module sram_blockq (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        wr_en,
    input  logic [6:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic        rd_en,
    input  logic [6:0]  rd_addr,
    output logic [63:0] rd_data,
    input  logic        bist_mode,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic [7:0]  bist_addr,
    input  logic [1:0]  bist_data,
    output logic        bist_fail
);

    logic        mem_wen;
    logic [6:0]  mem_waddr;
    logic [63:0] mem_wdata;
    logic        mem_ren;
    logic [6:0]  mem_raddr;
    logic [63:0] mem_rdata;

    bist_collar #(
        .DEPTH      (128),
        .ADDR_WIDTH (7),
        .WIDTH      (64)
    ) u_collar (
        .clk       (clk),
        .wr_en     (wr_en),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_en     (rd_en),
        .rd_addr   (rd_addr),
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

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .wen_in    (mem_wen),
        .waddr_in  (mem_waddr),
        .wdata_in  (mem_wdata),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (mem_ren),
        .raddr_in  (mem_raddr),
        .rdata_out (mem_rdata)
    );

    // Bypass the macro in test mode
    assign rd_data = test_mode ? wr_data : mem_rdata;

endmodule
