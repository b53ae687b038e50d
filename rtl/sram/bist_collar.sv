// SRAM BIST collar

module bist_collar #(
    parameter int DEPTH      = 128,
    parameter int ADDR_WIDTH = 7,
    parameter int WIDTH      = 64
) (
    input  logic                  clk,

    // functional ports
    input  logic                  wr_en,
    input  logic [ADDR_WIDTH-1:0] wr_addr,
    input  logic [WIDTH-1:0]      wr_data,
    input  logic                  rd_en,
    input  logic [ADDR_WIDTH-1:0] rd_addr,

    // BIST command
    input  logic                  bist_mode,
    input  logic                  bist_we,
    input  logic                  bist_re,
    input  logic [7:0]            bist_addr,
    input  logic [1:0]            bist_data,
    output logic                  bist_fail,

    // macro side
    output logic                  mem_wen,
    output logic [ADDR_WIDTH-1:0] mem_waddr,
    output logic [WIDTH-1:0]      mem_wdata,
    output logic                  mem_ren,
    output logic [ADDR_WIDTH-1:0] mem_raddr,
    input  logic [WIDTH-1:0]      mem_rdata
);

    logic             in_range;
    logic             even_value;
    logic             odd_value;
    logic [WIDTH-1:0] pattern;
    logic             read_pending_q;
    logic             expected_even_q;
    logic             expected_odd_q;
    logic [WIDTH-1:0] expected;
    logic             mismatch;
    logic             fail_q;

    // Decode the command address
    assign in_range = {1'b0, bist_addr} < 9'(DEPTH);

    // Build the background word
    assign even_value = bist_data[0] ^ (bist_data[1] & bist_addr[0]);
    assign odd_value = bist_data[0] ^ (bist_data[1] & ~bist_addr[0]);
    assign pattern = {(WIDTH / 2){odd_value, even_value}};

    // Select the macro driver
    assign mem_wen = bist_mode ? (bist_we & in_range) : wr_en;
    assign mem_waddr = bist_mode ? bist_addr[ADDR_WIDTH-1:0] : wr_addr;
    assign mem_wdata = bist_mode ? pattern : wr_data;
    assign mem_ren = bist_mode ? (bist_re & in_range) : rd_en;
    assign mem_raddr = bist_mode ? bist_addr[ADDR_WIDTH-1:0] : rd_addr;

    // Keep the expected word of each read
    always_ff @(posedge clk) begin
        read_pending_q <= bist_mode & bist_re & in_range;
        expected_even_q <= even_value;
        expected_odd_q <= odd_value;
    end

    // Compare the read data
    assign expected = {(WIDTH / 2){expected_odd_q, expected_even_q}};
    assign mismatch = read_pending_q & (|(mem_rdata ^ expected));

    // Hold the fail flag until BIST mode ends
    always_ff @(posedge clk) begin
        fail_q <= bist_mode & (fail_q | mismatch);
    end

    assign bist_fail = fail_q;

endmodule
