// Carry-select adder

module dematch_select_adder #(
  parameter int WIDTH = 16,
  parameter int BLOCK = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  logic [BLOCKS:0] carry;

  assign carry[0] = carry_in;

  // Add the first block directly, later blocks for both carries and select
  for (genvar i = 0; i < BLOCKS; i++) begin : g_block
    localparam int LOW = i * BLOCK;
    localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

    if (i == 0) begin : g_direct
      dematch_prefix_adder #(
        .WIDTH (SIZE)
      ) u_adder (
        .a         (a[LOW+:SIZE]),
        .b         (b[LOW+:SIZE]),
        .carry_in  (carry[i]),
        .sum       (sum[LOW+:SIZE]),
        .carry_out (carry[i+1])
      );
    end else begin : g_select
      logic [SIZE-1:0] sum_zero;
      logic [SIZE-1:0] sum_one;
      logic            carry_zero;
      logic            carry_one;

      dematch_prefix_adder #(
        .WIDTH (SIZE)
      ) u_adder_zero (
        .a         (a[LOW+:SIZE]),
        .b         (b[LOW+:SIZE]),
        .carry_in  (1'b0),
        .sum       (sum_zero),
        .carry_out (carry_zero)
      );

      dematch_prefix_adder #(
        .WIDTH (SIZE)
      ) u_adder_one (
        .a         (a[LOW+:SIZE]),
        .b         (b[LOW+:SIZE]),
        .carry_in  (1'b1),
        .sum       (sum_one),
        .carry_out (carry_one)
      );

      assign sum[LOW+:SIZE] = carry[i] ? sum_one : sum_zero;
      assign carry[i+1] = carry[i] ? carry_one : carry_zero;
    end
  end

  assign carry_out = carry[BLOCKS];

endmodule
