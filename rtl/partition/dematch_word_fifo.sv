// Word FIFO

module dematch_word_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 70
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       empty,
  output logic                       full,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [AW-1:0]    write_pointer;
  logic [AW-1:0]    read_pointer;

  assign empty = (count == 0);
  assign full = (count == ($clog2(DEPTH+1))'(DEPTH));
  assign head = entries[read_pointer];

  // Store pushed words
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == AW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == AW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(pop);
    end
  end

  // Hold the checks outside func mode and until a reset has acted
  logic checks_on;

  check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .enable    (checks_on)
  );

  // Check overflow and underflow
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
