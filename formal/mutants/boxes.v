// Register file macros as empty boxes

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);
endmodule
module fakeregfile_32x46 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [4:0]  waddr_in,
    input  wire [45:0] wdata_in,
    input  wire [45:0] wmask_in,
    input  wire        ren_in,
    input  wire [4:0]  raddr_in,
    output reg  [45:0] rdata_out
);
endmodule
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out
);
endmodule
