// Parallel-prefix carry unit

(* techmap_celltype = "$lcu" *)
module _70_lcu_prefix (P, G, CI, CO);
  parameter WIDTH = 2;
  localparam LEVELS = $clog2(WIDTH);

  (* force_downto *)
  input [WIDTH-1:0] P;
  (* force_downto *)
  input [WIDTH-1:0] G;
  input CI;
  (* force_downto *)
  output [WIDTH-1:0] CO;

  // One row of propagate and generate bits per Kogge-Stone level
  wire [(LEVELS+1)*WIDTH-1:0] propagate;
  wire [(LEVELS+1)*WIDTH-1:0] generate_;

  assign propagate[WIDTH-1:0] = P;
  assign generate_[0] = G[0] | (P[0] & CI);
  generate
    if (WIDTH > 1) begin : upper
      assign generate_[WIDTH-1:1] = G[WIDTH-1:1];
    end
  endgenerate

  genvar level;
  genvar bit_index;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : prefix_level
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : prefix_bit
        if (bit_index >= (1 << (level - 1))) begin : combine
          assign generate_[level*WIDTH+bit_index] = generate_[(level-1)*WIDTH+bit_index]
            | (propagate[(level-1)*WIDTH+bit_index] & generate_[(level-1)*WIDTH+bit_index-(1<<(level-1))]);
          assign propagate[level*WIDTH+bit_index] = propagate[(level-1)*WIDTH+bit_index]
            & propagate[(level-1)*WIDTH+bit_index-(1<<(level-1))];
        end else begin : pass
          assign generate_[level*WIDTH+bit_index] = generate_[(level-1)*WIDTH+bit_index];
          assign propagate[level*WIDTH+bit_index] = propagate[(level-1)*WIDTH+bit_index];
        end
      end
    end
  endgenerate

  assign CO = generate_[LEVELS*WIDTH+WIDTH-1:LEVELS*WIDTH];
endmodule
