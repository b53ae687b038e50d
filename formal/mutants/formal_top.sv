// Partition under the port assumptions of doc/interface.rst

module formal_top #(
  parameter int SPACING = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  input  logic        blk_valid,
  input  logic        blk_last,
  input  logic [63:0] blk_data,
  input  logic [4:0]  blk_profile,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [45:0] cfg_data,
  input  logic        res_req,
  input  logic        bist_mode,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_data
);

  logic [23:0] scan_out;
  logic        res_valid;
  logic [63:0] res_data;
  logic [7:0]  res_k;
  logic        res_misfit;
  logic [2:0]  bist_fail;

  dematch_partition dut (.*);

  // Reset held for the first two edges, block ends SPACING cycles apart
  logic [1:0] init_count = 2'd0;
  logic [6:0] since_end = 7'd127;

  always_ff @(posedge clk) begin
    if (init_count != 2'd3) begin
      init_count <= init_count + 2'd1;
    end
    if (blk_valid && blk_last) begin
      since_end <= 7'd1;
    end else if (since_end != 7'd127) begin
      since_end <= since_end + 7'd1;
    end
  end

  always_comb begin
    if (init_count < 2'd2) begin
      assume (!rst_n);
    end
    if (blk_valid && blk_last) begin
      assume (since_end >= 7'(SPACING));
    end
  end

endmodule
