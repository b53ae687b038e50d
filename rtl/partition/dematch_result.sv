// Result port

module dematch_result #(
  parameter int SOURCES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // Request, from the port register
  input  logic                   request,

  // Output bit queue read port
  output logic                   read_enable,
  output logic [5:0]             read_address,
  input  logic [63:0]            read_data,

  // Region flags from the tail units
  input  logic                   flag_valid,
  input  logic [3:0]             flag_region,
  input  logic [7:0]             flag_k,
  input  logic                   flag_misfit,

  // Carry marks from the engines and tail units
  input  logic [SOURCES-1:0]     mark_valid,
  input  logic [SOURCES*4-1:0]   mark_region,
  input  logic [SOURCES*3-1:0]   mark_clear,
  input  logic [SOURCES*3-1:0]   mark_set,
  input  logic [SOURCES*8-1:0]   mark_lead,

  // Result, registered at the ports
  output logic                   res_valid,
  output logic [63:0]            res_data,
  output logic [7:0]             res_k,
  output logic                   res_misfit
);

  // -------------------------------------------------------------------------
  // Region flags
  // -------------------------------------------------------------------------

  logic [7:0] region_k [16];
  logic       region_misfit [16];

  always_ff @(posedge clk) begin
    if (flag_valid) begin
      region_k[flag_region] <= flag_k;
      region_misfit[flag_region] <= flag_misfit;
    end
  end

  // -------------------------------------------------------------------------
  // Carry marks: a written word whose bits from mark_start up were flipped
  // -------------------------------------------------------------------------

  logic [47:0]  marked;
  logic [287:0] mark_start;

  for (genvar r = 0; r < 16; r++) begin : g_region
    for (genvar w = 0; w < 3; w++) begin : g_word
      logic       clear;
      logic       set;
      logic [5:0] start;
      logic       marked_q;
      logic [5:0] start_q;

      always_comb begin
        clear = 1'b0;
        set = 1'b0;
        start = 6'd0;
        for (int s = 0; s < SOURCES; s++) begin
          if (mark_valid[s] && mark_region[4*s+:4] == 4'(r)) begin
            clear = clear | mark_clear[3*s+w];
            if (mark_set[3*s+w]) begin
              set = 1'b1;
              if (mark_lead[8*s+6+:2] == 2'(w)) begin
                start = start | mark_lead[8*s+:6];
              end
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (set) begin
          marked_q <= 1'b1;
          start_q <= start;
        end else if (clear) begin
          marked_q <= 1'b0;
        end
      end

      assign marked[3*r+w] = marked_q;
      assign mark_start[6*(3*r+w)+:6] = start_q;
    end
  end

  // -------------------------------------------------------------------------
  // Read sequence, four words per request in block order
  // -------------------------------------------------------------------------

  logic        busy;
  logic [1:0]  word;
  logic [3:0]  read_region;
  logic [15:0] read_select;
  logic        issue;

  assign issue = request || busy;
  assign read_enable = issue;
  assign read_address = {read_region, word};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      word <= 2'd0;
      read_region <= 4'd0;
      read_select <= 16'd1;
    end else if (issue) begin
      busy <= (word != 2'd3);
      word <= word + 2'd1;
      if (word == 2'd3) begin
        read_region <= read_region + 4'd1;
        read_select <= {read_select[14:0], read_select[15]};
      end
    end
  end

  // Follow each read to its data. The flags and marks of a region are
  // looked up with the read, because nothing writes to the region between
  // its last queue write and its reads.
  logic       tag_valid;
  logic [1:0] tag_word;
  logic       tag_marked;
  logic [5:0] tag_mark_start;
  logic [7:0] tag_k;
  logic       tag_misfit;
  logic [1:0] mark_word;

  // Word 3 is never written by an engine, so it carries no mark
  assign mark_word = (word == 2'd3) ? 2'd0 : word;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= issue;
    end
  end

  // Select the region with a one-hot copy of the read region, which keeps
  // the select fanout low
  logic       select_marked;
  logic [5:0] select_mark_start;
  logic [7:0] select_k;
  logic       select_misfit;

  always_comb begin
    select_marked = 1'b0;
    select_mark_start = 6'd0;
    select_k = 8'd0;
    select_misfit = 1'b0;
    for (int r = 0; r < 16; r++) begin
      if (read_select[r]) begin
        select_marked = select_marked | marked[3*r+mark_word];
        select_mark_start = select_mark_start | mark_start[6*(3*r+mark_word)+:6];
        select_k = select_k | region_k[r];
        select_misfit = select_misfit | region_misfit[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_word <= word;
    tag_marked <= (word != 2'd3) && select_marked;
    tag_mark_start <= select_mark_start;
    tag_k <= select_k;
    tag_misfit <= select_misfit;
  end

  logic        data_valid;
  logic [63:0] data;
  logic [1:0]  data_word;
  logic        data_marked;
  logic [5:0]  data_mark_start;
  logic [7:0]  data_k;
  logic        data_misfit;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    data <= read_data;
    data_word <= tag_word;
    data_marked <= tag_marked;
    data_mark_start <= tag_mark_start;
    data_k <= tag_k;
    data_misfit <= tag_misfit;
  end

  // Hold the checks outside func mode and until a reset has acted
  logic checks_on;

  check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .enable    (checks_on)
  );

  // Check that the one-hot copy follows the read region
  always_ff @(posedge clk) begin
    if (checks_on && !rst && issue) begin
      assert (read_select == (16'd1 << read_region));
    end
  end

  // Apply the flip and zero the words beyond k
  logic [2:0]  word_end;
  logic        keep;
  logic [63:0] flipped;

  assign word_end = 3'((9'(data_k) + 9'd63) >> 6);
  assign keep = !data_misfit && (3'(data_word) < word_end);
  assign flipped = data ^ (data_marked ? (~64'd0 << data_mark_start) : 64'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= (data_valid && keep) ? flipped : 64'd0;
    res_k <= data_valid ? data_k : 8'd0;
    res_misfit <= data_valid && data_misfit;
  end

endmodule
