// Carry-save multiplier, Booth-coded

module dematch_carry_save_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int DIGITS = 9
) (
  input  logic [A_WIDTH-1:0]          a,
  input  logic [3*DIGITS-1:0]         digits,
  output logic [A_WIDTH+2*DIGITS-2:0] sum,
  output logic [A_WIDTH+2*DIGITS-2:0] carry
);

  localparam int P = A_WIDTH + 2 * DIGITS - 1;
  localparam int W = A_WIDTH + 1;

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

  localparam int LEVELS = level_count(DIGITS);

  logic [P-1:0] rows [LEVELS+1][DIGITS];
  logic [W-1:0] pattern [DIGITS];
  logic         negative [DIGITS];

  // Select 0, a or 2a and invert for a negative digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_select
    logic one;
    logic two;
    assign one = digits[3*i];
    assign two = digits[3*i+1];
    assign negative[i] = digits[3*i+2];
    for (genvar j = 0; j < W; j++) begin : g_bit
      if (j == 0) begin : g_low
        assign pattern[i][j] = (one & a[j]) ^ negative[i];
      end else if (j == A_WIDTH) begin : g_high
        assign pattern[i][j] = (two & a[j-1]) ^ negative[i];
      end else begin : g_mid
        assign pattern[i][j] = ((one & a[j]) | (two & a[j-1])) ^ negative[i];
      end
    end
  end

  // Place the rows with the sign extension folded into constant ones, and
  // carry each row's +1 for negation in the free low bits of the next row
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [P+W+2:0] placed;
    if (i == 0) begin : g_first
      assign placed = (P+W+3)'({~negative[0], negative[0], negative[0], pattern[0]});
    end else begin : g_next
      assign placed = (P+W+3)'({1'b1, ~negative[i], pattern[i], 1'b0, negative[i-1]}) << (2 * i - 2);
    end
    assign rows[0][i] = placed[P-1:0];
  end

  // Reduce three rows to two per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(DIGITS, level);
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

    for (genvar j = 2 * GROUPS + IN % 3; j < DIGITS; j++) begin : g_unused
      assign rows[level+1][j] = '0;
    end
  end

  assign sum = rows[LEVELS][0];
  assign carry = rows[LEVELS][1];

endmodule
