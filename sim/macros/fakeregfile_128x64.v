// fakeregfile_128x64 simulation model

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

    reg [63:0] mem [0:127];

    reg [8*256-1:0] instance_name;
    reg [8*256-1:0] hierarchy_name;
    reg [8*256-1:0] fault_suffix;
    reg             fault;
    integer         length;
    integer         index;
    integer         source;
    integer         target;

    // Arm the stuck-at-1 fault on bit 0 when the plusarg names this instance
    initial begin
        fault = 1'b0;
        $sformat(instance_name, "%m");

        // Name the instance as in the RTL. A netlist keeps the hierarchy in escaped names, a
        // simulator may spell the dots as __DOT__, and a flattened netlist may double a u_ prefix.
        hierarchy_name = 0;
        source = 0;
        target = 0;
        while (source < 256) begin
            if (source < 250 && instance_name[8*source +: 56] == "__DOT__") begin
                hierarchy_name[8*target +: 8] = ".";
                target = target + 1;
                source = source + 7;
            end else if (source < 253 && instance_name[8*source +: 32] == "u_u_") begin
                hierarchy_name[8*target +: 16] = "u_";
                target = target + 2;
                source = source + 4;
            end else if (instance_name[8*source +: 8] == "\\" || instance_name[8*source +: 8] == " ") begin
                source = source + 1;
            end else begin
                hierarchy_name[8*target +: 8] = instance_name[8*source +: 8];
                target = target + 1;
                source = source + 1;
            end
        end

        if ($value$plusargs("sram_fault=%s", fault_suffix)) begin
            length = 0;
            while (length < 256 && fault_suffix[8*length +: 8] != 8'd0)
                length = length + 1;
            fault = length > 0;
            for (index = 0; index < length; index = index + 1)
                if (hierarchy_name[8*index +: 8] != fault_suffix[8*index +: 8])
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
            rdata_out <= mem[raddr_in] | {63'd0, fault};

endmodule
