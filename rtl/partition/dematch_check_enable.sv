// Assertion enable after reset

module dematch_check_enable (
  input  logic clk,
  input  logic rst,
  output logic enable
);

  // Wait for a reset of four cycles, because gate simulation starts every
  // register at random and a shorter pulse may come from that start
  logic [1:0] reset_cycles = 2'd0;
  logic       enable_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      enable_q <= 1'b1;
    end
  end

  assign enable = enable_q;

endmodule
