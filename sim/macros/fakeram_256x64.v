// fakeram_256x64 simulation model

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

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

    // Write or read one word, a write leaves rd_out unchanged
    always @(posedge clk)
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        else if (ce_in)
            rd_out <= mem[addr_in] | {63'd0, fault};

endmodule
