// Carry-save multiplier

module dematch_carry_save_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 17
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int P = A_WIDTH + B_WIDTH;

  function automatic int rows_after(input int rows, input int levels);
    int remaining;
    remaining = rows;
    for (int step = 0; step < levels; step++) begin
      remaining = 2 * (remaining / 3) + (remaining % 3);
    end
    return remaining;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(B_WIDTH);

  logic [P-1:0] rows [LEVELS+1][B_WIDTH];

  // Form partial products
  for (genvar i = 0; i < B_WIDTH; i++) begin : g_partial
    assign rows[0][i] = b[i] ? (P'(a) << i) : '0;
  end

  // Reduce three rows to two per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(B_WIDTH, level);
    localparam int GROUPS = IN / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [P-1:0] x;
      logic [P-1:0] y;
      logic [P-1:0] z;
      assign x = rows[level][3*g];
      assign y = rows[level][3*g+1];
      assign z = rows[level][3*g+2];
      assign rows[level+1][2*g] = x ^ y ^ z;
      assign rows[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar j = 0; j < IN % 3; j++) begin : g_pass
      assign rows[level+1][2*GROUPS+j] = rows[level][3*GROUPS+j];
    end

    for (genvar j = 2 * GROUPS + IN % 3; j < B_WIDTH; j++) begin : g_unused
      assign rows[level+1][j] = '0;
    end
  end

  assign sum = rows[LEVELS][0];
  assign carry = rows[LEVELS][1];

endmodule
