// Assertion enable

module check_enable (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  output logic enable
);

  // Wait for a reset of four cycles, because gate simulation starts every
  // register at random and a shorter pulse may come from that start
  logic [1:0] reset_cycles = 2'd0;
  logic       enable_q = 1'b0;

  // Drop the enable at any edge in test mode. A capture or a scan load leaves
  // the unit's state undefined, and the SRAMs pass their write data, so the
  // checks wait for the next reset in func mode.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_cycles <= 2'd0;
      enable_q <= 1'b0;
    end else if (!rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      enable_q <= 1'b1;
    end
  end

  assign enable = enable_q & ~test_mode;

endmodule
