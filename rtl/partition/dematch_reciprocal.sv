// Reciprocal table

module dematch_reciprocal (
  input  logic [6:0]  index,
  output logic [23:0] value
);

  logic [23:0] entries [128];

  // Hold Q(N) = ceil(2^23 / N) for N = 128 - index
  for (genvar f = 0; f < 128; f++) begin : g_entry
    localparam int N = 128 - f;
    assign entries[f] = 24'(((1 << 23) + N - 1) / N);
  end

  assign value = entries[index];

endmodule
