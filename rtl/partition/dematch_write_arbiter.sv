// Output bit queue write arbiter

module dematch_write_arbiter #(
  parameter int ENGINES = 4,
  parameter int FIFO_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // Completed words from the engines
  input  logic [ENGINES-1:0]    push_valid,
  input  logic [ENGINES*6-1:0]  push_address,
  input  logic [ENGINES*64-1:0] push_data,

  // Tail units
  input  logic [ENGINES-1:0]    tail_start,
  input  logic [ENGINES-1:0]    tail_valid,
  input  logic [ENGINES*6-1:0]  tail_address,
  input  logic [ENGINES*64-1:0] tail_data,

  // Write port
  output logic                  write_enable,
  output logic [5:0]            write_address,
  output logic [63:0]           write_data
);

  localparam int CW = $clog2(FIFO_DEPTH + 1);
  localparam int EW = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  logic [ENGINES-1:0] fifo_empty;
  logic [ENGINES-1:0] fifo_full;
  logic [ENGINES-1:0] fifo_pop;
  logic [69:0]        fifo_head [ENGINES];
  logic [CW-1:0]      fifo_count [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_fifo
    dematch_word_fifo #(
      .DEPTH (FIFO_DEPTH),
      .WIDTH (70)
    ) u_fifo (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .push      (push_valid[e]),
      .push_data ({push_address[6*e+:6], push_data[64*e+:64]}),
      .pop       (fifo_pop[e]),
      .empty     (fifo_empty[e]),
      .full      (fifo_full[e]),
      .head      (fifo_head[e]),
      .count     (fifo_count[e])
    );
  end

  // Merge the tail units, at most one of which is active
  logic        tail_any;
  logic [5:0]  tail_address_any;
  logic [63:0] tail_data_any;

  always_comb begin
    tail_any = 1'b0;
    tail_address_any = 6'd0;
    tail_data_any = 64'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (tail_valid[e]) begin
        tail_any = 1'b1;
        tail_address_any = tail_address_any | tail_address[6*e+:6];
        tail_data_any = tail_data_any | tail_data[64*e+:64];
      end
    end
  end

  // Pick the next engine in turn
  logic [EW-1:0] turn;
  logic          turn_found;
  logic [EW-1:0] turn_engine;

  always_comb begin
    turn_found = 1'b0;
    turn_engine = '0;
    for (int i = ENGINES - 1; i >= 0; i--) begin
      int e;
      e = (int'(turn) + i) % ENGINES;
      if (!fifo_empty[e]) begin
        turn_found = 1'b1;
        turn_engine = EW'(e);
      end
    end
  end

  // Drain the engine whose block just ended before the others, so that the
  // block's last words meet the queue deadline. The count leaves out a pop in
  // the same cycle to keep the grant off this path, so the boost may last one
  // word longer than needed.
  logic [EW-1:0] boost_engine;
  logic [CW-1:0] boost_left;
  logic          boost;

  assign boost = (boost_left != '0) && !fifo_empty[boost_engine];

  logic          grant;
  logic [EW-1:0] grant_engine;

  always_comb begin
    grant = 1'b0;
    grant_engine = turn_engine;
    if (!tail_any) begin
      if (boost) begin
        grant = 1'b1;
        grant_engine = boost_engine;
      end else if (turn_found) begin
        grant = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_pop
    assign fifo_pop[e] = grant && (grant_engine == EW'(e));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      boost_engine <= '0;
      boost_left <= '0;
    end else begin
      if (grant && !boost) begin
        turn <= (grant_engine == EW'(ENGINES - 1)) ? '0 : grant_engine + 1'b1;
      end
      if (|tail_start) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (tail_start[e]) begin
            boost_engine <= EW'(e);
            boost_left <= fifo_count[e] + CW'(push_valid[e]);
          end
        end
      end else if (boost && fifo_pop[boost_engine]) begin
        boost_left <= boost_left - 1'b1;
      end
    end
  end

  // Register the write port
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= tail_any || grant;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_any) begin
      write_address <= tail_address_any;
      write_data <= tail_data_any;
    end else begin
      write_address <= fifo_head[grant_engine][69:64];
      write_data <= fifo_head[grant_engine][63:0];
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

  // Check that tails never overlap and that no word is dropped
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert ((tail_valid & (tail_valid - 1'b1)) == '0);
      for (int e = 0; e < ENGINES; e++) begin
        assert (!(push_valid[e] && fifo_full[e] && !fifo_pop[e]));
      end
    end
  end

endmodule
