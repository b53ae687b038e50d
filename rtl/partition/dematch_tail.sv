// Engine tail unit

module dematch_tail (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // End state, held by the engine until its next block ends, except the
  // partial word, which is taken here in the cycle before start
  input  logic        start,
  input  logic [15:0] range_value,
  input  logic [15:0] window,
  input  logic        capture,
  input  logic [63:0] partial,
  input  logic [7:0]  count,
  input  logic [7:0]  room,
  input  logic        skip,
  input  logic        lead_valid,
  input  logic [7:0]  lead,
  input  logic [7:0]  k,
  input  logic [3:0]  region,
  input  logic        misfit,

  // Region flags
  output logic        flag_valid,
  output logic [3:0]  flag_region,
  output logic [7:0]  flag_k,
  output logic        flag_misfit,

  // Words, taken by the write port in the cycle they are offered
  output logic        write_valid,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,

  // Carry marks
  output logic        mark_valid,
  output logic [3:0]  mark_region,
  output logic [2:0]  mark_clear,
  output logic [2:0]  mark_set,
  output logic [7:0]  mark_lead
);

  // Write the region flags at once
  assign flag_valid = start;
  assign flag_region = region;
  assign flag_k = k;
  assign flag_misfit = misfit;

  // -------------------------------------------------------------------------
  // Final rule: round the window up at the cut or keep the floor
  // -------------------------------------------------------------------------

  logic [8:0]  remaining;
  logic [15:0] room_mask;
  logic [15:0] cut_mask;

  // Cut the window below the bits of u still owed, counted from its top bit
  assign remaining = 9'(room) + (skip ? 9'd1 : 9'd0);

  for (genvar i = 0; i < 16; i++) begin : g_cut
    assign room_mask[i] = (room <= 8'(15 - i));
  end

  assign cut_mask = skip ? (room_mask >> 1) : room_mask;

  logic        a_active;
  logic        a_rounding;
  logic        a_inside;
  logic [15:0] a_gap;
  logic [15:0] a_limit;
  logic [15:0] a_ceiling;
  logic        a_ceiling_full;
  logic [15:0] a_visible_mask;
  logic [5:0]  a_flip_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_active <= 1'b0;
    end else begin
      a_active <= start && !misfit;
    end
  end

  // Split the window at the cut. The distance up to the next multiple of
  // the unit is the gap plus one.
  always_ff @(posedge clk) begin
    a_rounding <= (skip ? (room < 8'd15) : (room < 8'd16)) && (range_value != 16'd0);
    a_inside <= (window & cut_mask) != 16'd0;
    a_gap <= ~window & cut_mask;
    a_limit <= range_value - 16'd1;
    a_ceiling <= window | cut_mask;
    a_ceiling_full <= &(window | cut_mask);
    a_visible_mask <= (room >= 8'd16) ? 16'hffff : 16'((17'd1 << room[3:0]) - 17'd1);
    a_flip_low <= (lead[7:6] == count[7:6]) ? lead[5:0] : 6'd0;
  end

  logic        round_up;
  logic [15:0] value;
  logic [15:0] value_bits;
  logic [15:0] data_bits;

  // Round up when the next multiple of the unit lies inside the interval
  assign round_up = a_rounding && a_inside && (a_gap < a_limit);
  assign value = round_up ? a_ceiling + 16'd1 : window;

  // List the bits in the order they leave the window and keep those below k
  for (genvar i = 0; i < 16; i++) begin : g_value
    assign value_bits[i] = value[15-i];
  end

  assign data_bits = skip ? {1'b0, value_bits[15:1]} : value_bits;

  logic        b_active;
  logic [15:0] b_inserted;
  logic        b_flip;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_active <= 1'b0;
    end else begin
      b_active <= a_active;
    end
  end

  always_ff @(posedge clk) begin
    b_inserted <= data_bits & a_visible_mask;
    b_flip <= round_up && a_ceiling_full && lead_valid;
  end

  // -------------------------------------------------------------------------
  // Remaining words: partial word, window bits, zeros
  // -------------------------------------------------------------------------

  logic [1:0]  lead_word;
  logic [1:0]  first_word;
  logic [5:0]  position;
  logic [2:0]  word_end;
  logic [63:0] flip_mask;
  logic [63:0] c_word0;
  logic [79:0] placed;

  assign lead_word = lead[7:6];
  assign first_word = count[7:6];
  assign position = count[5:0];
  assign word_end = 3'((9'(k) + 9'd63) >> 6);

  assign flip_mask = b_flip ? ((~64'd0 << a_flip_low) & ~(~64'd0 << position)) : 64'd0;

  assign placed = {16'd0, c_word0 ^ flip_mask} | (80'(b_inserted) << position);

  logic        c_active;
  logic [15:0] c_word1;
  logic [2:0]  c_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_active <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      if (b_active) begin
        c_active <= (3'(first_word) < word_end);
      end else if (c_active && (c_index + 3'd1 == word_end)) begin
        c_active <= 1'b0;
      end
      mark_valid <= b_active;
    end
  end

  // Hold the partial word until the final bits are placed into it
  always_ff @(posedge clk) begin
    if (capture) begin
      c_word0 <= partial;
    end else if (b_active) begin
      c_word0 <= placed[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (b_active) begin
      c_word1 <= placed[79:64];
      c_index <= 3'(first_word);
    end else if (c_active) begin
      c_index <= c_index + 3'd1;
    end
  end

  // Mark the written run words that the final carry flips, clear the rest
  always_ff @(posedge clk) begin
    mark_region <= region;
    mark_lead <= lead;
    for (int w = 0; w < 3; w++) begin
      mark_set[w] <= b_flip && (2'(w) >= lead_word) && (2'(w) < first_word);
      mark_clear[w] <= (2'(w) >= first_word) && (3'(w) < word_end);
    end
  end

  // Offer one word per cycle
  assign write_valid = c_active;
  assign write_address = {region, c_index[1:0]};

  always_comb begin
    if (c_index == 3'(first_word)) begin
      write_data = c_word0;
    end else if (c_index == 3'(first_word) + 3'd1) begin
      write_data = {48'd0, c_word1};
    end else begin
      write_data = 64'd0;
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

  // Check that a carry out of the window has an open run to reach
  always_ff @(posedge clk) begin
    if (checks_on && !rst && a_active && remaining != 9'd0) begin
      assert (!(round_up && a_ceiling_full && (skip || !lead_valid)));
    end
  end

endmodule
