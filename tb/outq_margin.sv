// Output queue write margins

// Follow every engine word of one partition from its push to the result read
module outq_margin #(
  parameter int ENGINES = 4
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 test_mode,
  input logic [ENGINES-1:0]   start,
  input logic [3:0]           start_region,
  input logic [ENGINES-1:0]   push_valid,
  input logic [ENGINES*6-1:0] push_address,
  input logic [ENGINES-1:0]   tail_start,
  input logic [ENGINES*4-1:0] tail_region,
  input logic                 tail_any,
  input logic                 grant,
  input logic [1:0]           grant_engine,
  input logic                 read_enable,
  input logic [5:0]           read_address,
  input logic                 request
);
  // The premises of the deadline argument in runs/mutants.rst
  localparam int PUSH_SPACING = 36;
  localparam int PUSH_TO_TAIL = 5;
  localparam int READ_FIRST = 14;
  localparam int READ_LAST = 17;

  longint cycle = 0;
  int     queue_address [ENGINES][$];
  int     queue_block [ENGINES][$];
  int     started [16];
  int     reading [16];
  longint read_cycle [64];
  int     read_block [64];
  longint write_cycle [64];
  int     write_block [64];
  longint pushed [16];
  longint tail_cycle [16];
  bit     granted = 0;
  bit     held = 0;
  int     granted_engine;
  int     words = 0;
  int     late = 0;
  int     margin_low = 1 << 30;
  int     spacing_low = 1 << 30;
  int     push_to_tail_low = 1 << 30;
  int     read_low = 1 << 30;
  int     read_high = -1;
  string  place;

  initial place = $sformatf("%m");

  function automatic void clear();
    for (int e = 0; e < ENGINES; e++) begin
      queue_address[e].delete();
      queue_block[e].delete();
    end
    for (int r = 0; r < 16; r++) begin
      started[r] = 0;
      reading[r] = 0;
      pushed[r] = -1;
      tail_cycle[r] = -1;
    end
    for (int a = 0; a < 64; a++) begin
      read_block[a] = 0;
      write_block[a] = 0;
    end
    granted = 0;
  endfunction

  initial clear();

  function automatic void margin(int value);
    if (value < margin_low)
      margin_low = value;
    if (value < 1) begin
      late++;
      if (late <= 5)
        $display("[%0t] %s: engine word written %0d cycles after its read", $time, place, -value);
    end
  endfunction

  // Stop at the first edge in test mode until the next reset in func mode,
  // because a capture or a scan load leaves the partition's state undefined
  always @(posedge clk) begin
    cycle++;
    if (test_mode)
      held = 1;
    else if (rst)
      held = 0;
    if (rst) begin
      clear();
    end else if (!held) begin
      // Count the blocks of each region, so that a word and its read meet by block
      for (int e = 0; e < ENGINES; e++)
        if (start[e])
          started[start_region]++;

      // Write the word granted in the cycle before
      if (granted) begin
        int address;
        address = queue_address[granted_engine].pop_front();
        words++;
        write_cycle[address] = cycle;
        write_block[address] = queue_block[granted_engine].pop_front();
        if (read_block[address] == write_block[address])
          margin(int'(read_cycle[address] - cycle));
      end
      granted = grant && !tail_any;
      granted_engine = grant_engine;

      // Read a region's four words from its request on
      if (request) begin
        int region;
        int after;
        region = read_address[5:2];
        reading[region]++;
        after = int'(cycle - tail_cycle[region]);
        if (after < read_low)
          read_low = after;
        if (after > read_high)
          read_high = after;
      end
      if (read_enable) begin
        read_cycle[read_address] = cycle;
        read_block[read_address] = reading[read_address[5:2]];
        if (write_block[read_address] == read_block[read_address])
          margin(int'(cycle - write_cycle[read_address]));
      end

      // Queue pushed words as the write FIFOs do
      for (int e = 0; e < ENGINES; e++) begin
        if (push_valid[e]) begin
          int region;
          region = push_address[6*e+2 +: 4];
          if (pushed[region] >= 0 && int'(cycle - pushed[region]) < spacing_low)
            spacing_low = int'(cycle - pushed[region]);
          pushed[region] = cycle;
          queue_address[e].push_back(int'(push_address[6*e +: 6]));
          queue_block[e].push_back(started[region]);
        end
      end

      // Time the tail starts against the last push of their block
      for (int e = 0; e < ENGINES; e++) begin
        if (tail_start[e]) begin
          int region;
          region = tail_region[4*e +: 4];
          if (pushed[region] > tail_cycle[region] && int'(cycle - pushed[region]) < push_to_tail_low)
            push_to_tail_low = int'(cycle - pushed[region]);
          tail_cycle[region] = cycle;
        end
      end
    end
  end

  // Report the figures, and fail on a late word or a broken premise
  final begin
    bit pass;
    pass = late == 0 && spacing_low >= PUSH_SPACING && push_to_tail_low >= PUSH_TO_TAIL
           && read_low >= READ_FIRST && read_high <= READ_LAST;
    if (words == 0)
      $display("OUTQ MARGIN %s %s: no engine word", pass ? "PASS" : "FAIL", place);
    else
      $display("OUTQ MARGIN %s %s: %0d engine words, %0d late, write to read min %0d cycles, push spacing min %0d, last push to tail start min %0d, read %0d to %0d cycles after tail start",
               pass ? "PASS" : "FAIL", place, words, late, margin_low, spacing_low, push_to_tail_low, read_low, read_high);
  end
endmodule

bind dematch_partition outq_margin u_outq_margin (
  .clk          (clk),
  .rst          (rst_shared),
  .test_mode    (test_mode),
  .start        (start),
  .start_region (start_region),
  .push_valid   (push_valid),
  .push_address (push_address),
  .tail_start   (tail_start),
  .tail_region  ({g_engine[3].end_region, g_engine[2].end_region, g_engine[1].end_region, g_engine[0].end_region}),
  .tail_any     (u_write_arbiter.tail_any),
  .grant        (u_write_arbiter.grant),
  .grant_engine (u_write_arbiter.grant_engine),
  .read_enable  (outq_read_enable),
  .read_address (outq_read_address),
  .request      (res_req_port)
);
