// Parallel-prefix adder

module dematch_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Position 0 holds the carry in, position i + 1 holds bit i
  logic [WIDTH:0] generate_level [LEVELS+1];
  logic [WIDTH:0] propagate_level [LEVELS+1];

  assign generate_level[0] = {a & b, carry_in};
  assign propagate_level[0] = {a ^ b, 1'b0};

  // Combine each bit with the group below its block, the block doubling per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      localparam int BELOW = ((i >> level) << level) - 1;
      if (((i >> level) & 1) == 1) begin : g_combine
        assign generate_level[level+1][i] = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][BELOW]);
        assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][BELOW];
      end else begin : g_pass
        assign generate_level[level+1][i] = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  assign sum = propagate_level[0][WIDTH:1] ^ generate_level[LEVELS][WIDTH-1:0];
  assign carry_out = generate_level[LEVELS][WIDTH];

endmodule
