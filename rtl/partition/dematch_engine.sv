// Dematcher engine

module dematch_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [1:0]  phase,

  // Block start
  input  logic        start,
  input  logic [31:0] start_prefix,
  input  logic        start_bad,
  input  logic [7:0]  start_k,
  input  logic [3:0]  start_region,
  input  logic [4:0]  start_slot,
  input  logic [31:0] start_labels,

  // Label fetch
  output logic [3:0]  fetch_request,
  output logic [27:0] fetch_address,
  input  logic        fetch_grant,
  input  logic [1:0]  fetch_grant_context,
  input  logic        fetch_return,
  input  logic [1:0]  fetch_return_context,
  input  logic [63:0] fetch_data,

  // Completed words
  output logic        push_valid,
  output logic [5:0]  push_address,
  output logic [63:0] push_data,

  // Carry marks
  output logic        mark_valid,
  output logic [3:0]  mark_region,
  output logic [2:0]  mark_clear,
  output logic [2:0]  mark_set,
  output logic [7:0]  mark_lead,

  // End state for the tail unit
  output logic        tail_start,
  output logic [15:0] tail_range,
  output logic [15:0] tail_window,
  output logic        tail_capture,
  output logic [63:0] tail_partial,
  output logic [7:0]  tail_count,
  output logic [7:0]  tail_room,
  output logic        tail_skip,
  output logic        tail_lead_valid,
  output logic [7:0]  tail_lead,
  output logic [7:0]  tail_k,
  output logic [3:0]  tail_region,
  output logic        tail_misfit
);

  // Hold the checks outside func mode and until a reset has acted
  logic checks_on;

  check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .enable    (checks_on)
  );

  // -------------------------------------------------------------------------
  // Label buffers, one current and one next half-word per context
  // -------------------------------------------------------------------------

  logic [31:0] label_current [4];
  logic [31:0] label_next [4];
  logic [3:0]  label_next_valid;
  logic [3:0]  label_in_flight;
  logic [3:0]  label_next_half [4];
  logic [4:0]  label_slot [4];

  logic        loop_f_valid;
  logic [6:0]  loop_f_index;

  for (genvar c = 0; c < 4; c++) begin : g_label
    assign fetch_request[c] = !label_next_valid[c] && !label_in_flight[c] && !label_next_half[c][3];
    assign fetch_address[7*c+:7] = {label_slot[c], label_next_half[c][2:1]};

    // Keep the label after the one in stage 1 in bits 1:0
    always_ff @(posedge clk) begin
      if (phase == 2'(c) && start) begin
        label_current[c] <= start_labels >> 2;
        label_slot[c] <= start_slot;
      end else if (phase == 2'(c) && loop_f_valid && loop_f_index[3:0] == 4'd15) begin
        label_current[c] <= label_next[c];
      end else if (phase == 2'(c) && loop_f_valid) begin
        label_current[c] <= label_current[c] >> 2;
      end
      if (fetch_return && fetch_return_context == 2'(c)) begin
        label_next[c] <= label_next_half[c][0] ? fetch_data[63:32] : fetch_data[31:0];
      end
    end

    // Track fetch state
    always_ff @(posedge clk) begin
      if (rst) begin
        label_next_valid[c] <= 1'b0;
        label_in_flight[c] <= 1'b0;
        label_next_half[c] <= 4'd8;
      end else if (phase == 2'(c) && start) begin
        label_next_valid[c] <= 1'b0;
        label_in_flight[c] <= 1'b0;
        label_next_half[c] <= 4'd1;
      end else begin
        if (fetch_grant && fetch_grant_context == 2'(c)) begin
          label_in_flight[c] <= 1'b1;
        end
        if (fetch_return && fetch_return_context == 2'(c)) begin
          label_next_valid[c] <= 1'b1;
          label_in_flight[c] <= 1'b0;
          label_next_half[c] <= label_next_half[c] + 4'd1;
        end else if (phase == 2'(c) && loop_f_valid && loop_f_index[3:0] == 4'd15) begin
          label_next_valid[c] <= 1'b0;
        end
      end
    end

    // Check that the next half-word arrived in time
    always_ff @(posedge clk) begin
      if (checks_on && !rst && phase == 2'(c) && !start && loop_f_valid && loop_f_index[3:0] == 4'd15 && loop_f_index != 7'd127) begin
        assert (label_next_valid[c]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ring registers, one context per stage
  // -------------------------------------------------------------------------

  // Loop register, count side, cumulative counts n0, n0+n1, n0+n1+n2, total
  logic [31:0] loop_prefix;
  logic [23:0] loop_reciprocal;
  logic [1:0]  loop_label;
  logic [14:0] loop_c_lo;
  logic [14:0] loop_c_hi;
  logic        loop_amp_next;

  // Loop register, boundaries for this turn's range step
  logic        loop_r_go;
  logic [26:0] loop_f_lo;
  logic [26:0] loop_f_hi;
  logic        loop_amp_bad;

  // Loop register, range side
  logic        loop_r_valid;
  logic        loop_r_last;
  logic [15:0] loop_range;
  logic [15:0] loop_window;
  logic [63:0] loop_partial;
  logic [7:0]  loop_count;
  logic        loop_skip;
  logic        loop_lead_valid;
  logic [7:0]  loop_lead;
  logic [7:0]  loop_k;
  logic [3:0]  loop_region;
  logic        loop_misfit;

  // -------------------------------------------------------------------------
  // Stage 1: cumulative counts, boundary products, range products
  // -------------------------------------------------------------------------

  logic        f_valid_in;
  logic [6:0]  f_index_in;
  logic [31:0] prefix_in;
  logic [1:0]  label;
  logic [7:0]  prefix [5];
  logic [7:0]  start_c_lo;
  logic [7:0]  start_c_hi;
  logic [31:0] prefix_next;

  // Select a new block or the circulating one
  assign f_valid_in = start || loop_f_valid;
  assign f_index_in = start ? 7'd0 : loop_f_index;
  assign prefix_in = start ? start_prefix : loop_prefix;
  assign label = start ? start_labels[1:0] : loop_label;

  // Pick the cumulative counts around the first label of a block
  assign prefix[0] = 8'd0;
  assign prefix[1] = start_prefix[7:0];
  assign prefix[2] = start_prefix[15:8];
  assign prefix[3] = start_prefix[23:16];
  assign prefix[4] = start_prefix[31:24];
  assign start_c_lo = prefix[3'(start_labels[1:0])];
  assign start_c_hi = prefix[3'(start_labels[1:0])+3'd1];

  // Take the label from its count
  for (genvar j = 1; j <= 4; j++) begin : g_prefix
    assign prefix_next[8*j-1-:8] = (3'(label) < 3'(j)) ? prefix_in[8*j-1-:8] - 8'd1 : prefix_in[8*j-1-:8];
  end

  logic [32:0] f_lo_sum;
  logic [32:0] f_lo_carry;
  logic [32:0] f_hi_sum;
  logic [32:0] f_hi_carry;

  dematch_carry_save_multiplier #(
    .A_WIDTH (24),
    .DIGITS  (5)
  ) u_boundary_lo (
    .a      (loop_reciprocal),
    .digits (loop_c_lo),
    .sum    (f_lo_sum),
    .carry  (f_lo_carry)
  );

  dematch_carry_save_multiplier #(
    .A_WIDTH (24),
    .DIGITS  (5)
  ) u_boundary_hi (
    .a      (loop_reciprocal),
    .digits (loop_c_hi),
    .sum    (f_hi_sum),
    .carry  (f_hi_carry)
  );

  // Range step inputs
  logic [32:0] lo_sum;
  logic [32:0] lo_carry;
  logic [32:0] hi_sum;
  logic [32:0] hi_carry;

  dematch_carry_save_multiplier #(
    .A_WIDTH (16),
    .DIGITS  (9)
  ) u_product_lo (
    .a      (loop_range),
    .digits (loop_f_lo),
    .sum    (lo_sum),
    .carry  (lo_carry)
  );

  dematch_carry_save_multiplier #(
    .A_WIDTH (16),
    .DIGITS  (9)
  ) u_product_hi (
    .a      (loop_range),
    .digits (loop_f_hi),
    .sum    (hi_sum),
    .carry  (hi_carry)
  );

  logic        s1_f_valid;
  logic [6:0]  s1_f_index;
  logic [31:0] s1_prefix;
  logic [23:0] s1_f_lo_sum;
  logic [23:0] s1_f_lo_carry;
  logic [23:0] s1_f_hi_sum;
  logic [23:0] s1_f_hi_carry;
  logic        s1_amp_bad;
  logic        s1_r_valid;
  logic        s1_r_last;
  logic [31:0] s1_lo_sum;
  logic [31:0] s1_lo_carry;
  logic [31:0] s1_hi_sum;
  logic [31:0] s1_hi_carry;
  logic [15:0] s1_window;
  logic [63:0] s1_partial;
  logic [7:0]  s1_count;
  logic        s1_skip;
  logic        s1_lead_valid;
  logic [7:0]  s1_lead;
  logic [7:0]  s1_k;
  logic [3:0]  s1_region;
  logic        s1_misfit;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_f_valid <= 1'b0;
      s1_r_valid <= 1'b0;
    end else begin
      s1_f_valid <= f_valid_in;
      s1_r_valid <= loop_r_go;
    end
  end

  // Q(128) = 2^16 at the first amplitude, so its products need no multiplier
  always_ff @(posedge clk) begin
    s1_f_index <= f_index_in;
    s1_prefix <= prefix_next;
    s1_f_lo_sum <= start ? {start_c_lo, 16'd0} : f_lo_sum[23:0];
    s1_f_lo_carry <= start ? 24'd0 : f_lo_carry[23:0];
    s1_f_hi_sum <= start ? {start_c_hi, 16'd0} : f_hi_sum[23:0];
    s1_f_hi_carry <= start ? 24'd0 : f_hi_carry[23:0];
    s1_amp_bad <= start ? (start_c_lo == start_c_hi) : loop_amp_next;

    s1_lo_sum <= lo_sum[31:0];
    s1_lo_carry <= lo_carry[31:0];
    s1_hi_sum <= hi_sum[31:0];
    s1_hi_carry <= hi_carry[31:0];
    s1_r_last <= loop_r_last;
    s1_window <= loop_window;
    s1_partial <= loop_partial;
    s1_count <= loop_count;
    s1_skip <= loop_skip;
    s1_lead_valid <= loop_lead_valid;
    s1_lead <= loop_lead;
    s1_k <= loop_k;
    s1_region <= loop_region;
    s1_misfit <= loop_misfit || loop_amp_bad;
  end

  // Check that a context holds one block
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(start && loop_f_valid));
      assert (!(loop_r_go && !loop_r_valid));
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: boundaries, range, window and carry
  // -------------------------------------------------------------------------

  logic [23:0] boundary_lo;
  logic [23:0] boundary_hi;
  logic        unused_carry [2];

  dematch_select_adder #(
    .WIDTH (24),
    .BLOCK (8)
  ) u_boundary_lo_adder (
    .a         (s1_f_lo_sum),
    .b         (s1_f_lo_carry),
    .carry_in  (1'b0),
    .sum       (boundary_lo),
    .carry_out (unused_carry[0])
  );

  dematch_select_adder #(
    .WIDTH (24),
    .BLOCK (8)
  ) u_boundary_hi_adder (
    .a         (s1_f_hi_sum),
    .b         (s1_f_hi_carry),
    .carry_in  (1'b0),
    .sum       (boundary_hi),
    .carry_out (unused_carry[1])
  );

  // Only bits 31:16 of each product are kept. The carries out of the low
  // halves arrive late, so every upper sum is formed for each carry value
  // and selected at the end.
  logic        lo_low_carry;
  logic        hi_low_carry;
  logic [15:0] lo_low_unused;
  logic [15:0] hi_low_unused;

  dematch_select_adder #(
    .WIDTH (16),
    .BLOCK (8)
  ) u_lo_low_adder (
    .a         (s1_lo_sum[15:0]),
    .b         (s1_lo_carry[15:0]),
    .carry_in  (1'b0),
    .sum       (lo_low_unused),
    .carry_out (lo_low_carry)
  );

  dematch_select_adder #(
    .WIDTH (16),
    .BLOCK (8)
  ) u_hi_low_adder (
    .a         (s1_hi_sum[15:0]),
    .b         (s1_hi_carry[15:0]),
    .carry_in  (1'b0),
    .sum       (hi_low_unused),
    .carry_out (hi_low_carry)
  );

  logic [15:0] lo_sum_high;
  logic [15:0] lo_carry_high;
  logic [15:0] hi_sum_high;
  logic [15:0] hi_carry_high;

  assign lo_sum_high = s1_lo_sum[31:16];
  assign lo_carry_high = s1_lo_carry[31:16];
  assign hi_sum_high = s1_hi_sum[31:16];
  assign hi_carry_high = s1_hi_carry[31:16];

  // Narrow the range: hi - lo = hs + hc + ~ls + ~lc + 1 + hi_low + ~lo_low
  logic [15:0] range_first_sum;
  logic [15:0] range_first_carry;
  logic [15:0] range_second_sum;
  logic [15:0] range_second_carry;
  logic [15:0] range_plus [3];
  logic        unused_range_carry [3];
  logic [15:0] range_next;

  assign range_first_sum = hi_sum_high ^ hi_carry_high ^ ~lo_sum_high;
  assign range_first_carry = {(hi_sum_high[14:0] & hi_carry_high[14:0]) | (hi_sum_high[14:0] & ~lo_sum_high[14:0]) | (hi_carry_high[14:0] & ~lo_sum_high[14:0]), 1'b1};
  assign range_second_sum = range_first_sum ^ range_first_carry ^ ~lo_carry_high;
  assign range_second_carry = {(range_first_sum[14:0] & range_first_carry[14:0]) | (range_first_sum[14:0] & ~lo_carry_high[14:0]) | (range_first_carry[14:0] & ~lo_carry_high[14:0]), 1'b0};

  for (genvar t = 0; t < 3; t++) begin : g_range
    dematch_select_adder #(
      .WIDTH (16),
      .BLOCK (8)
    ) u_range_adder (
      .a         (range_second_sum),
      .b         (range_second_carry | 16'(t >= 2)),
      .carry_in  (1'(t >= 1)),
      .sum       (range_plus[t]),
      .carry_out (unused_range_carry[t])
    );
  end

  always_comb begin
    if (hi_low_carry && !lo_low_carry) begin
      range_next = range_plus[2];
    end else if (hi_low_carry == lo_low_carry) begin
      range_next = range_plus[1];
    end else begin
      range_next = range_plus[0];
    end
  end

  // Move the window: window + lo = window + ls + lc + lo_low. The upper half
  // of lo may itself carry out, which the window carry must not count.
  logic [15:0] window_sum;
  logic [15:0] window_carry_row;
  logic [15:0] window_plus [2];
  logic [1:0]  window_plus_carry;
  logic        lo_high_generate;
  logic        lo_high_propagate;
  logic [15:0] lo_high_unused;
  logic [1:0]  lo_high_carry;
  logic [15:0] window_next;
  logic        window_carry;

  assign window_sum = s1_window ^ lo_sum_high ^ lo_carry_high;
  assign window_carry_row = {(s1_window[14:0] & lo_sum_high[14:0]) | (s1_window[14:0] & lo_carry_high[14:0]) | (lo_sum_high[14:0] & lo_carry_high[14:0]), 1'b0};

  for (genvar c = 0; c < 2; c++) begin : g_window
    dematch_select_adder #(
      .WIDTH (16),
      .BLOCK (8)
    ) u_window_adder (
      .a         (window_sum),
      .b         (window_carry_row),
      .carry_in  (1'(c)),
      .sum       (window_plus[c]),
      .carry_out (window_plus_carry[c])
    );
  end

  dematch_select_adder #(
    .WIDTH (16),
    .BLOCK (8)
  ) u_lo_high_adder (
    .a         (lo_sum_high),
    .b         (lo_carry_high),
    .carry_in  (1'b0),
    .sum       (lo_high_unused),
    .carry_out (lo_high_generate)
  );

  assign lo_high_propagate = &(lo_sum_high ^ lo_carry_high);
  assign lo_high_carry[0] = lo_high_generate;
  assign lo_high_carry[1] = lo_high_generate || lo_high_propagate;

  logic        window_top;
  logic [1:0]  window_carry_plus;

  assign window_top = (s1_window[15] & lo_sum_high[15]) | (s1_window[15] & lo_carry_high[15]) | (lo_sum_high[15] & lo_carry_high[15]);
  assign window_carry_plus[0] = window_top ^ window_plus_carry[0] ^ lo_high_carry[0];
  assign window_carry_plus[1] = window_top ^ window_plus_carry[1] ^ lo_high_carry[1];
  assign window_next = lo_low_carry ? window_plus[1] : window_plus[0];
  assign window_carry = lo_low_carry ? window_carry_plus[1] : window_carry_plus[0];

  logic        s2_f_valid;
  logic [6:0]  s2_f_index;
  logic [31:0] s2_prefix;
  logic        s2_amp_bad;
  logic [16:0] s2_f_lo;
  logic [16:0] s2_f_hi;
  logic        s2_r_valid;
  logic        s2_r_last;
  logic [15:0] s2_range;
  logic [15:0] s2_window;
  logic        s2_carry;
  logic [63:0] s2_partial;
  logic [7:0]  s2_count;
  logic [7:0]  s2_room;
  logic        s2_skip;
  logic        s2_lead_valid;
  logic [7:0]  s2_lead;
  logic [7:0]  s2_k;
  logic [3:0]  s2_region;
  logic        s2_misfit;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_f_valid <= 1'b0;
      s2_r_valid <= 1'b0;
    end else begin
      s2_f_valid <= s1_f_valid;
      s2_r_valid <= s1_r_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_f_index <= s1_f_index;
    s2_prefix <= s1_prefix;
    s2_amp_bad <= s1_amp_bad;
    s2_f_lo <= boundary_lo[23:7];
    s2_f_hi <= boundary_hi[23:7];

    s2_r_last <= s1_r_last;
    s2_range <= range_next;
    s2_window <= window_next;
    s2_carry <= window_carry;
    s2_partial <= s1_partial;
    s2_count <= s1_count;
    s2_room <= s1_k - s1_count;
    s2_skip <= s1_skip;
    s2_lead_valid <= s1_lead_valid;
    s2_lead <= s1_lead;
    s2_k <= s1_k;
    s2_region <= s1_region;
    s2_misfit <= s1_misfit;
  end

  // -------------------------------------------------------------------------
  // Stage 3: normalization, carry into the open run, bits to keep
  // -------------------------------------------------------------------------

  logic [3:0]  shift;
  logic [7:0]  shifted_bits;

  // Count leading zeros, at most eight
  always_comb begin
    shift = 4'd8;
    for (int i = 8; i < 16; i++) begin
      if (s2_range[i]) begin
        shift = 4'(15 - i);
      end
    end
  end

  // List the bits in the order they leave the window
  for (genvar i = 0; i < 8; i++) begin : g_shifted
    assign shifted_bits[i] = s2_window[15-i];
  end

  logic [1:0]  lead_word;
  logic [5:0]  lead_position;
  logic [1:0]  current_word;
  logic [5:0]  current_position;
  logic        flip;
  logic [5:0]  flip_low;
  logic [63:0] flip_mask;
  logic        drop;
  logic [7:0]  data_bits;
  logic [3:0]  data_count;
  logic [3:0]  visible_count;
  logic [7:0]  zero_bits;
  logic        zero_found;
  logic [2:0]  zero_index;

  assign lead_word = s2_lead[7:6];
  assign lead_position = s2_lead[5:0];
  assign current_word = s2_count[7:6];
  assign current_position = s2_count[5:0];

  // Flip the open run when the window carried
  assign flip = s2_carry && s2_lead_valid;
  assign flip_low = (lead_word == current_word) ? lead_position : 6'd0;
  assign flip_mask = flip ? ((~64'd0 << flip_low) & ~(~64'd0 << current_position)) : 64'd0;

  // Drop the integer bit, which is always zero
  assign drop = s2_skip && (shift != 4'd0);
  assign data_bits = drop ? {1'b0, shifted_bits[7:1]} : shifted_bits;
  assign data_count = shift - (drop ? 4'd1 : 4'd0);

  // Keep only bits below k
  assign visible_count = (s2_room < 8'(data_count)) ? s2_room[3:0] : data_count;

  // Find the newest zero, the lead of the open run
  assign zero_bits = ~data_bits & 8'((9'd1 << data_count) - 9'd1);

  always_comb begin
    zero_found = 1'b0;
    zero_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (zero_bits[i]) begin
        zero_found = 1'b1;
        zero_index = 3'(i);
      end
    end
  end

  logic        s3_f_valid;
  logic [6:0]  s3_f_index;
  logic [31:0] s3_prefix;
  logic [3:0]  s3_label_empty;
  logic        s3_amp_bad;
  logic [16:0] s3_f_lo;
  logic [16:0] s3_f_hi;
  logic        s3_r_valid;
  logic        s3_r_last;
  logic [15:0] s3_range;
  logic [15:0] s3_window;
  logic [63:0] s3_partial;
  logic [7:0]  s3_data_bits;
  logic [3:0]  s3_visible;
  logic [7:0]  s3_count;
  logic [7:0]  s3_room;
  logic        s3_next_skip;
  logic        s3_zero_found;
  logic [2:0]  s3_zero_index;
  logic        s3_lead_kept;
  logic [7:0]  s3_lead;
  logic [7:0]  s3_k;
  logic [3:0]  s3_region;
  logic        s3_misfit;
  logic [2:0]  s3_mark_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_f_valid <= 1'b0;
      s3_r_valid <= 1'b0;
    end else begin
      s3_f_valid <= s2_f_valid;
      s3_r_valid <= s2_r_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_f_index <= s2_f_index;
    s3_prefix <= s2_prefix;
    s3_label_empty[0] <= (s2_prefix[7:0] == 8'd0);
    for (int j = 1; j < 4; j++) begin
      s3_label_empty[j] <= (s2_prefix[8*j+:8] == s2_prefix[8*j-8+:8]);
    end
    s3_amp_bad <= s2_amp_bad;
    s3_f_lo <= s2_f_lo;
    s3_f_hi <= s2_f_hi;

    s3_r_last <= s2_r_last;
    s3_range <= s2_range << shift;
    s3_window <= s2_window << shift;
    s3_partial <= s2_partial ^ flip_mask;
    s3_data_bits <= data_bits;
    s3_visible <= visible_count;
    s3_count <= s2_count;
    s3_room <= s2_room;
    s3_next_skip <= s2_skip && !drop;
    s3_zero_found <= zero_found;
    s3_zero_index <= zero_index;
    s3_lead_kept <= s2_lead_valid && !s2_carry;
    s3_lead <= s2_lead;
    s3_k <= s2_k;
    s3_region <= s2_region;
    s3_misfit <= s2_misfit;
    for (int w = 0; w < 3; w++) begin
      s3_mark_set[w] <= flip && (2'(w) >= lead_word) && (2'(w) < current_word);
    end
  end

  // -------------------------------------------------------------------------
  // Stage 4: bit packing, completed words, block start of the range side
  // -------------------------------------------------------------------------

  logic [6:0]  end_position;
  logic        complete;
  logic [7:0]  next_count;
  logic [7:0]  next_lead;
  logic        next_lead_valid;
  logic [7:0]  inserted;
  logic [71:0] placed;
  logic [63:0] next_partial;
  logic        last_step;
  logic        range_start;

  // Advance the bit count and the lead of the open run
  assign end_position = 7'(s3_count[5:0]) + 7'(s3_visible);
  assign complete = end_position[6];
  assign next_count = s3_count + 8'(s3_visible);
  assign next_lead = s3_zero_found ? s3_count + 8'(s3_zero_index) : s3_lead;
  assign next_lead_valid = s3_zero_found ? (8'(s3_zero_index) < s3_room) : s3_lead_kept;

  // Pack the new bits behind the partial word
  assign inserted = s3_data_bits & 8'((9'd1 << s3_visible) - 9'd1);
  assign placed = {8'd0, s3_partial} | (72'(inserted) << s3_count[5:0]);
  assign next_partial = complete ? {56'd0, placed[71:64]} : placed[63:0];
  assign last_step = s3_r_last;

  // Look up the reciprocal for the next amplitude
  logic [23:0] reciprocal_next;

  dematch_reciprocal u_reciprocal (
    .index (s3_f_index + 7'd1),
    .value (reciprocal_next)
  );

  // Select the next label. Stage 4 holds the context one phase ahead of stage 1.
  logic [1:0]  context_stage4;
  logic [1:0]  label_stage4;
  logic [7:0]  count_stage4 [5];

  assign context_stage4 = phase + 2'd1;
  assign label_stage4 = label_current[context_stage4][1:0];

  // Pick the cumulative counts around the next label
  assign count_stage4[0] = 8'd0;
  assign count_stage4[1] = s3_prefix[7:0];
  assign count_stage4[2] = s3_prefix[15:8];
  assign count_stage4[3] = s3_prefix[23:16];
  assign count_stage4[4] = s3_prefix[31:24];

  // Code the next cumulative counts for the boundary products
  logic [7:0]  c_lo_next;
  logic [7:0]  c_hi_next;
  logic [14:0] c_lo_digits;
  logic [14:0] c_hi_digits;

  assign c_lo_next = count_stage4[3'(label_stage4)];
  assign c_hi_next = count_stage4[3'(label_stage4)+3'd1];

  dematch_booth_encoder #(
    .DIGITS (5)
  ) u_booth_c_lo (
    .value  ({1'b0, c_lo_next}),
    .digits (c_lo_digits)
  );

  dematch_booth_encoder #(
    .DIGITS (5)
  ) u_booth_c_hi (
    .value  ({1'b0, c_hi_next}),
    .digits (c_hi_digits)
  );

  // Code the boundaries for the next range step
  logic [26:0] f_lo_digits;
  logic [26:0] f_hi_digits;

  dematch_booth_encoder #(
    .DIGITS (9)
  ) u_booth_lo (
    .value  (s3_f_lo),
    .digits (f_lo_digits)
  );

  dematch_booth_encoder #(
    .DIGITS (9)
  ) u_booth_hi (
    .value  (s3_f_hi),
    .digits (f_hi_digits)
  );

  // Load the range side once the first boundaries of a block are formed. The
  // block's k, region and profile check come straight from the scheduler,
  // which holds them for at least three cycles after the start. The range
  // side steps the amplitude that the count side stepped a turn before, so
  // its last step follows the count side's last.
  assign range_start = s3_f_valid && (s3_f_index == 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_f_valid <= 1'b0;
      loop_r_go <= 1'b0;
      loop_r_valid <= 1'b0;
    end else begin
      loop_f_valid <= s3_f_valid && (s3_f_index != 7'd127);
      loop_r_go <= s3_f_valid;
      loop_r_valid <= range_start || (s3_r_valid && !last_step);
    end
  end

  always_ff @(posedge clk) begin
    loop_f_index <= s3_f_index + 7'd1;
    loop_prefix <= s3_prefix;
    loop_reciprocal <= reciprocal_next;
    loop_label <= label_stage4;
    loop_c_lo <= c_lo_digits;
    loop_c_hi <= c_hi_digits;
    loop_amp_next <= s3_label_empty[label_stage4];
    loop_f_lo <= f_lo_digits;
    loop_f_hi <= f_hi_digits;
    loop_amp_bad <= s3_amp_bad;

    loop_r_last <= (s3_f_index == 7'd127);
    loop_range <= range_start ? 16'h8000 : s3_range;
    loop_window <= range_start ? 16'd0 : s3_window;
    loop_partial <= range_start ? 64'd0 : next_partial;
    loop_count <= range_start ? 8'd0 : next_count;
    loop_skip <= range_start || s3_next_skip;
    loop_lead_valid <= !range_start && next_lead_valid;
    loop_lead <= next_lead;
    loop_k <= range_start ? start_k : s3_k;
    loop_region <= range_start ? start_region : s3_region;
    loop_misfit <= range_start ? start_bad : s3_misfit;
  end

  // Check that a context holds one block
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!(range_start && s3_r_valid && !last_step));
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  logic active;

  assign active = s3_r_valid && !s3_misfit;

  // Hand completed words straight to the write FIFO, which registers them
  assign push_valid = active && complete;
  assign push_address = {s3_region, s3_count[7:6]};
  assign push_data = placed[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
      tail_start <= 1'b0;
    end else begin
      mark_valid <= active && (complete || (|s3_mark_set));
      tail_start <= s3_r_valid && last_step;
    end
  end

  // Register mark details
  always_ff @(posedge clk) begin
    mark_region <= s3_region;
    mark_lead <= s3_lead;
    mark_set <= s3_mark_set;
    for (int w = 0; w < 3; w++) begin
      mark_clear[w] <= complete && (s3_count[7:6] == 2'(w));
    end
  end

  // Pass the last partial word to the tail unit, which holds it
  assign tail_capture = s3_r_valid && last_step;
  assign tail_partial = next_partial;

  // Hold the end state until the next block ends
  always_ff @(posedge clk) begin
    if (s3_r_valid && last_step) begin
      tail_range <= s3_range;
      tail_window <= s3_window;
      tail_count <= next_count;
      tail_room <= s3_room - 8'(s3_visible);
      tail_skip <= s3_next_skip;
      tail_lead_valid <= next_lead_valid;
      tail_lead <= next_lead;
      tail_k <= s3_k;
      tail_region <= s3_region;
      tail_misfit <= s3_misfit;
    end
  end

  // Check the word index of every write
  always_ff @(posedge clk) begin
    if (checks_on && !rst && active && complete) begin
      assert (s3_count[7:6] != 2'd3);
    end
  end

endmodule
