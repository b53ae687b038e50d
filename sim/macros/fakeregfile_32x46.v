// fakeregfile_32x46 simulation model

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

    reg [45:0] mem [0:31];

    reg [8*256-1:0] instance_name;
    reg [8*256-1:0] fault_suffix;
    reg             fault;
    integer         length;
    integer         index;

    // Arm the stuck-at-1 fault on bit 0 when the plusarg names this instance
    initial begin
        fault = 1'b0;
        $sformat(instance_name, "%m");
        if ($value$plusargs("sram_fault=%s", fault_suffix)) begin
            length = 0;
            while (length < 256 && fault_suffix[8*length +: 8] != 8'd0)
                length = length + 1;
            fault = length > 0;
            for (index = 0; index < length; index = index + 1)
                if (instance_name[8*index +: 8] != fault_suffix[8*index +: 8])
                    fault = 1'b0;
            if (fault)
                $display("%m: bit 0 of every read stuck at 1");
        end
    end

    // Write the masked bits
    always @(posedge wclk)
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    // Register the read word
    always @(posedge rclk)
        if (ren_in)
            rdata_out <= mem[raddr_in] | {45'd0, fault};

endmodule
