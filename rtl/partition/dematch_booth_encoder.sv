// Radix-4 Booth encoder

module dematch_booth_encoder #(
  parameter int DIGITS = 9
) (
  input  logic [2*DIGITS-2:0] value,
  output logic [3*DIGITS-1:0] digits
);

  logic [2*DIGITS:0] extended;

  // Pad a zero below and above, so the top digit is never negative
  assign extended = {1'b0, value, 1'b0};

  // Code each digit as {negative, two, one}
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] bits;
    assign bits = extended[2*i+:3];
    assign digits[3*i] = bits[1] ^ bits[0];
    assign digits[3*i+1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign digits[3*i+2] = bits[2];
  end

endmodule
