// Dematcher engine

module dematch_engine (
  input  logic        clk,
  input  logic        rst,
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
  output logic [63:0] tail_partial,
  output logic [7:0]  tail_count,
  output logic        tail_skip,
  output logic        tail_lead_valid,
  output logic [7:0]  tail_lead,
  output logic [7:0]  tail_k,
  output logic [3:0]  tail_region,
  output logic        tail_misfit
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

    // Load data words
    always_ff @(posedge clk) begin
      if (phase == 2'(c) && start) begin
        label_current[c] <= start_labels;
        label_slot[c] <= start_slot;
      end else if (phase == 2'(c) && loop_f_valid && loop_f_index[3:0] == 4'd15) begin
        label_current[c] <= label_next[c];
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
      if (!rst && phase == 2'(c) && !start && loop_f_valid && loop_f_index[3:0] == 4'd15 && loop_f_index != 7'd127) begin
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
  logic [7:0]  loop_f_k;
  logic [3:0]  loop_f_region;
  logic        loop_f_bad;

  // Loop register, boundaries for this turn's range step
  logic        loop_r_go;
  logic [16:0] loop_f_lo;
  logic [16:0] loop_f_hi;
  logic        loop_amp_bad;

  // Loop register, range side
  logic        loop_r_valid;
  logic [6:0]  loop_r_index;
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
  logic [7:0]  f_k_in;
  logic [3:0]  f_region_in;
  logic        f_bad_in;
  logic [1:0]  label;
  logic [7:0]  prefix [5];
  logic [7:0]  c_lo;
  logic [7:0]  c_hi;
  logic [31:0] prefix_next;
  logic [23:0] reciprocal;

  // Select a new block or the circulating one
  assign f_valid_in = start || loop_f_valid;
  assign f_index_in = start ? 7'd0 : loop_f_index;
  assign prefix_in = start ? start_prefix : loop_prefix;
  assign f_k_in = start ? start_k : loop_f_k;
  assign f_region_in = start ? start_region : loop_f_region;
  assign f_bad_in = start ? start_bad : loop_f_bad;
  assign label = start ? start_labels[1:0] : loop_label;

  // Pick the cumulative counts around the label
  assign prefix[0] = 8'd0;
  assign prefix[1] = prefix_in[7:0];
  assign prefix[2] = prefix_in[15:8];
  assign prefix[3] = prefix_in[23:16];
  assign prefix[4] = prefix_in[31:24];
  assign c_lo = prefix[3'(label)];
  assign c_hi = prefix[3'(label)+3'd1];

  // Take the label from its count
  for (genvar j = 1; j <= 4; j++) begin : g_prefix
    assign prefix_next[8*j-1-:8] = (3'(label) < 3'(j)) ? prefix[j] - 8'd1 : prefix[j];
  end

  // Q(128) = 2^16 starts every block, later entries are looked up a turn ahead
  assign reciprocal = start ? 24'h010000 : loop_reciprocal;

  logic [31:0] f_lo_sum;
  logic [31:0] f_lo_carry;
  logic [31:0] f_hi_sum;
  logic [31:0] f_hi_carry;

  dematch_carry_save_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (8)
  ) u_boundary_lo (
    .a     (reciprocal),
    .b     (c_lo),
    .sum   (f_lo_sum),
    .carry (f_lo_carry)
  );

  dematch_carry_save_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (8)
  ) u_boundary_hi (
    .a     (reciprocal),
    .b     (c_hi),
    .sum   (f_hi_sum),
    .carry (f_hi_carry)
  );

  // Range step inputs
  logic [32:0] lo_sum;
  logic [32:0] lo_carry;
  logic [32:0] hi_sum;
  logic [32:0] hi_carry;

  dematch_carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17)
  ) u_product_lo (
    .a     (loop_range),
    .b     (loop_f_lo),
    .sum   (lo_sum),
    .carry (lo_carry)
  );

  dematch_carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17)
  ) u_product_hi (
    .a     (loop_range),
    .b     (loop_f_hi),
    .sum   (hi_sum),
    .carry (hi_carry)
  );

  logic        s1_f_valid;
  logic [6:0]  s1_f_index;
  logic [31:0] s1_prefix;
  logic [7:0]  s1_f_k;
  logic [3:0]  s1_f_region;
  logic        s1_f_bad;
  logic [23:0] s1_f_lo_sum;
  logic [23:0] s1_f_lo_carry;
  logic [23:0] s1_f_hi_sum;
  logic [23:0] s1_f_hi_carry;
  logic        s1_amp_bad;
  logic        s1_r_valid;
  logic [6:0]  s1_r_index;
  logic [32:0] s1_lo_sum;
  logic [32:0] s1_lo_carry;
  logic [32:0] s1_hi_sum;
  logic [32:0] s1_hi_carry;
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

  always_ff @(posedge clk) begin
    s1_f_index <= f_index_in;
    s1_prefix <= prefix_next;
    s1_f_k <= f_k_in;
    s1_f_region <= f_region_in;
    s1_f_bad <= f_bad_in;
    s1_f_lo_sum <= f_lo_sum[23:0];
    s1_f_lo_carry <= f_lo_carry[23:0];
    s1_f_hi_sum <= f_hi_sum[23:0];
    s1_f_hi_carry <= f_hi_carry[23:0];
    s1_amp_bad <= (c_lo == c_hi);

    s1_lo_sum <= lo_sum;
    s1_lo_carry <= lo_carry;
    s1_hi_sum <= hi_sum;
    s1_hi_carry <= hi_carry;
    s1_r_index <= loop_r_index;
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
    if (!rst) begin
      assert (!(start && loop_f_valid));
      assert (!(loop_r_go && !loop_r_valid));
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: boundaries, range, window and carry
  // -------------------------------------------------------------------------

  logic [23:0] boundary_lo;
  logic [23:0] boundary_hi;

  logic        unused_carry [5];

  dematch_prefix_adder #(
    .WIDTH (24)
  ) u_boundary_lo_adder (
    .a         (s1_f_lo_sum),
    .b         (s1_f_lo_carry),
    .carry_in  (1'b0),
    .sum       (boundary_lo),
    .carry_out (unused_carry[0])
  );

  dematch_prefix_adder #(
    .WIDTH (24)
  ) u_boundary_hi_adder (
    .a         (s1_f_hi_sum),
    .b         (s1_f_hi_carry),
    .carry_in  (1'b0),
    .sum       (boundary_hi),
    .carry_out (unused_carry[1])
  );

  logic [31:0] product_lo;
  logic [31:0] product_hi;
  logic [15:0] lo;
  logic [15:0] hi;
  logic [15:0] range_next;
  logic [15:0] window_next;
  logic        window_carry;

  // Add the carry-save products, only bits 31:16 are kept
  dematch_prefix_adder #(
    .WIDTH (32)
  ) u_product_lo_adder (
    .a         (s1_lo_sum[31:0]),
    .b         (s1_lo_carry[31:0]),
    .carry_in  (1'b0),
    .sum       (product_lo),
    .carry_out (unused_carry[2])
  );

  dematch_prefix_adder #(
    .WIDTH (32)
  ) u_product_hi_adder (
    .a         (s1_hi_sum[31:0]),
    .b         (s1_hi_carry[31:0]),
    .carry_in  (1'b0),
    .sum       (product_hi),
    .carry_out (unused_carry[3])
  );

  assign lo = product_lo[31:16];
  assign hi = product_hi[31:16];

  // Narrow the range and move the window
  dematch_prefix_adder #(
    .WIDTH (16)
  ) u_range_adder (
    .a         (hi),
    .b         (~lo),
    .carry_in  (1'b1),
    .sum       (range_next),
    .carry_out (unused_carry[4])
  );

  dematch_prefix_adder #(
    .WIDTH (16)
  ) u_window_adder (
    .a         (s1_window),
    .b         (lo),
    .carry_in  (1'b0),
    .sum       (window_next),
    .carry_out (window_carry)
  );

  logic        s2_f_valid;
  logic [6:0]  s2_f_index;
  logic [31:0] s2_prefix;
  logic [7:0]  s2_f_k;
  logic [3:0]  s2_f_region;
  logic        s2_f_bad;
  logic        s2_amp_bad;
  logic [16:0] s2_f_lo;
  logic [16:0] s2_f_hi;
  logic        s2_r_valid;
  logic [6:0]  s2_r_index;
  logic [15:0] s2_range;
  logic [15:0] s2_window;
  logic        s2_carry;
  logic [63:0] s2_partial;
  logic [7:0]  s2_count;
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
    s2_f_k <= s1_f_k;
    s2_f_region <= s1_f_region;
    s2_f_bad <= s1_f_bad;
    s2_amp_bad <= s1_amp_bad;
    s2_f_lo <= boundary_lo[23:7];
    s2_f_hi <= boundary_hi[23:7];

    s2_r_index <= s1_r_index;
    s2_range <= range_next;
    s2_window <= window_next;
    s2_carry <= window_carry;
    s2_partial <= s1_partial;
    s2_count <= s1_count;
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
  logic [7:0]  room;
  logic [3:0]  visible_count;
  logic [7:0]  visible_mask;
  logic [7:0]  zero_bits;
  logic        zero_found;
  logic [2:0]  zero_index;
  logic [6:0]  end_position;
  logic        next_lead_valid;
  logic [7:0]  next_lead;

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
  assign room = s2_k - s2_count;
  assign visible_count = (room < 8'(data_count)) ? room[3:0] : data_count;
  assign visible_mask = 8'((9'd1 << visible_count) - 9'd1);
  assign end_position = 7'(current_position) + 7'(visible_count);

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

  always_comb begin
    if (zero_found) begin
      next_lead_valid = (8'(zero_index) < room);
      next_lead = s2_count + 8'(zero_index);
    end else begin
      next_lead_valid = s2_lead_valid && !s2_carry;
      next_lead = s2_lead;
    end
  end

  logic        s3_f_valid;
  logic [6:0]  s3_f_index;
  logic [31:0] s3_prefix;
  logic [7:0]  s3_f_k;
  logic [3:0]  s3_f_region;
  logic        s3_f_bad;
  logic        s3_amp_bad;
  logic [16:0] s3_f_lo;
  logic [16:0] s3_f_hi;
  logic        s3_r_valid;
  logic [6:0]  s3_r_index;
  logic [15:0] s3_range;
  logic [15:0] s3_window;
  logic [63:0] s3_partial;
  logic [7:0]  s3_inserted;
  logic        s3_complete;
  logic [7:0]  s3_count;
  logic [7:0]  s3_next_count;
  logic        s3_next_skip;
  logic        s3_lead_valid;
  logic [7:0]  s3_lead;
  logic [7:0]  s3_k;
  logic [3:0]  s3_region;
  logic        s3_misfit;
  logic [2:0]  s3_mark_set;
  logic [7:0]  s3_mark_lead;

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
    s3_f_k <= s2_f_k;
    s3_f_region <= s2_f_region;
    s3_f_bad <= s2_f_bad;
    s3_amp_bad <= s2_amp_bad;
    s3_f_lo <= s2_f_lo;
    s3_f_hi <= s2_f_hi;

    s3_r_index <= s2_r_index;
    s3_range <= s2_range << shift;
    s3_window <= s2_window << shift;
    s3_partial <= s2_partial ^ flip_mask;
    s3_inserted <= data_bits & visible_mask;
    s3_complete <= end_position[6];
    s3_count <= s2_count;
    s3_next_count <= s2_count + 8'(visible_count);
    s3_next_skip <= s2_skip && !drop;
    s3_lead_valid <= next_lead_valid;
    s3_lead <= next_lead;
    s3_k <= s2_k;
    s3_region <= s2_region;
    s3_misfit <= s2_misfit;
    s3_mark_lead <= s2_lead;
    for (int w = 0; w < 3; w++) begin
      s3_mark_set[w] <= flip && (2'(w) >= lead_word) && (2'(w) < current_word);
    end
  end

  // -------------------------------------------------------------------------
  // Stage 4: bit packing, completed words, block start of the range side
  // -------------------------------------------------------------------------

  logic [71:0] placed;
  logic [63:0] next_partial;
  logic        last_step;
  logic        range_start;

  // Pack the new bits behind the partial word
  assign placed = {8'd0, s3_partial} | (72'(s3_inserted) << s3_count[5:0]);
  assign next_partial = s3_complete ? {56'd0, placed[71:64]} : placed[63:0];
  assign last_step = (s3_r_index == 7'd127);

  // Look up the reciprocal for the next amplitude
  logic [23:0] reciprocal_next;

  dematch_reciprocal u_reciprocal (
    .index (s3_f_index + 7'd1),
    .value (reciprocal_next)
  );

  // Select the next label; stage 4 holds the context one phase ahead of stage 1
  logic [1:0]  context_stage4;
  logic [31:0] labels_stage4;
  logic [3:0]  label_index_next;

  assign context_stage4 = phase + 2'd1;
  assign labels_stage4 = label_current[context_stage4];
  assign label_index_next = s3_f_index[3:0] + 4'd1;

  // Load the range side once the first boundaries of a block are formed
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
    loop_label <= labels_stage4[2*label_index_next+:2];
    loop_f_k <= s3_f_k;
    loop_f_region <= s3_f_region;
    loop_f_bad <= s3_f_bad;
    loop_f_lo <= s3_f_lo;
    loop_f_hi <= s3_f_hi;
    loop_amp_bad <= s3_amp_bad;

    loop_r_index <= range_start ? 7'd0 : s3_r_index + 7'd1;
    loop_range <= range_start ? 16'h8000 : s3_range;
    loop_window <= range_start ? 16'd0 : s3_window;
    loop_partial <= range_start ? 64'd0 : next_partial;
    loop_count <= range_start ? 8'd0 : s3_next_count;
    loop_skip <= range_start || s3_next_skip;
    loop_lead_valid <= !range_start && s3_lead_valid;
    loop_lead <= s3_lead;
    loop_k <= range_start ? s3_f_k : s3_k;
    loop_region <= range_start ? s3_f_region : s3_region;
    loop_misfit <= range_start ? s3_f_bad : s3_misfit;
  end

  // Check that a context holds one block
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(range_start && s3_r_valid && !last_step));
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  logic active;

  assign active = s3_r_valid && !s3_misfit;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
      mark_valid <= 1'b0;
      tail_start <= 1'b0;
    end else begin
      push_valid <= active && s3_complete;
      mark_valid <= active && (s3_complete || (|s3_mark_set));
      tail_start <= s3_r_valid && last_step;
    end
  end

  // Register word and mark details
  always_ff @(posedge clk) begin
    push_address <= {s3_region, s3_count[7:6]};
    push_data <= placed[63:0];
    mark_region <= s3_region;
    mark_lead <= s3_mark_lead;
    mark_set <= s3_mark_set;
    for (int w = 0; w < 3; w++) begin
      mark_clear[w] <= s3_complete && (s3_count[7:6] == 2'(w));
    end
  end

  // Hold the end state until the next block ends
  always_ff @(posedge clk) begin
    if (s3_r_valid && last_step) begin
      tail_range <= s3_range;
      tail_window <= s3_window;
      tail_partial <= next_partial;
      tail_count <= s3_next_count;
      tail_skip <= s3_next_skip;
      tail_lead_valid <= s3_lead_valid;
      tail_lead <= s3_lead;
      tail_k <= s3_k;
      tail_region <= s3_region;
      tail_misfit <= s3_misfit;
    end
  end

  // Check the word index of every write
  always_ff @(posedge clk) begin
    if (!rst && active && s3_complete) begin
      assert (s3_count[7:6] != 2'd3);
    end
  end

endmodule
