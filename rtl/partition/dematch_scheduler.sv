// Block scheduler

module dematch_scheduler #(
  parameter int ENGINES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // Port registers
  input  logic                  blk_valid,
  input  logic                  blk_last,
  input  logic [63:0]           blk_data,
  input  logic [4:0]            blk_profile,
  input  logic                  cfg_valid,
  input  logic [4:0]            cfg_addr,
  input  logic [45:0]           cfg_data,

  // Block queue
  output logic                  blockq_write_enable,
  output logic [6:0]            blockq_write_address,
  output logic [63:0]           blockq_write_data,
  output logic                  blockq_read_enable,
  output logic [6:0]            blockq_read_address,
  input  logic [63:0]           blockq_read_data,

  // Composition table
  output logic                  table_write_enable,
  output logic [4:0]            table_write_address,
  output logic [45:0]           table_write_data,
  output logic                  table_read_enable,
  output logic [4:0]            table_read_address,
  input  logic [45:0]           table_read_data,

  // Engines
  output logic [1:0]            phase,
  output logic [ENGINES-1:0]    start,
  output logic [31:0]           start_prefix,
  output logic                  start_bad,
  output logic [7:0]            start_k,
  output logic [3:0]            start_region,
  output logic [4:0]            start_slot,
  output logic [31:0]           start_labels,
  input  logic [ENGINES*4-1:0]  fetch_request,
  input  logic [ENGINES*28-1:0] fetch_address,
  output logic [ENGINES-1:0]    fetch_grant,
  output logic [1:0]            fetch_grant_context,
  output logic [ENGINES-1:0]    fetch_return,
  output logic [1:0]            fetch_return_context,
  output logic [63:0]           fetch_data
);

  localparam int EW = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // Run the context phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Block queue and table writes
  // -------------------------------------------------------------------------

  logic [4:0]    slot;
  logic [1:0]    word;
  logic          block_end;
  logic [EW-1:0] engine_pointer;
  logic [1:0]    context_pointer;

  assign block_end = blk_valid && blk_last;

  assign blockq_write_enable = blk_valid;
  assign blockq_write_address = {slot, word};
  assign blockq_write_data = blk_data;

  assign table_write_enable = cfg_valid;
  assign table_write_address = cfg_addr;
  assign table_write_data = cfg_data;

  // Count words, blocks and the engine and context of the next block
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 5'd0;
      word <= 2'd0;
      engine_pointer <= '0;
      context_pointer <= 2'd0;
    end else if (blk_valid) begin
      word <= blk_last ? 2'd0 : word + 2'd1;
      if (blk_last) begin
        slot <= slot + 5'd1;
        if (engine_pointer == EW'(ENGINES - 1)) begin
          engine_pointer <= '0;
          context_pointer <= context_pointer + 2'd1;
        end else begin
          engine_pointer <= engine_pointer + 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Block start: table entry and first labels, then the context's phase
  // -------------------------------------------------------------------------

  assign table_read_enable = block_end;
  assign table_read_address = blk_profile;

  logic          pending;
  logic [EW-1:0] pending_engine;
  logic [1:0]    pending_context;
  logic [4:0]    pending_slot;
  logic          loaded;
  logic [EW-1:0] loaded_engine;
  logic [1:0]    loaded_context;
  logic [4:0]    loaded_slot;
  logic [31:0]   loaded_counts;
  logic [7:0]    loaded_k;
  logic [31:0]   loaded_labels;
  logic          staged;
  logic [EW-1:0] staged_engine;
  logic [1:0]    staged_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      loaded <= 1'b0;
      staged <= 1'b0;
    end else begin
      pending <= block_end;
      loaded <= pending;
      if (loaded) begin
        staged <= 1'b1;
      end else if (phase == staged_context) begin
        staged <= 1'b0;
      end
    end
  end

  // Capture the table entry and the first labels from the SRAM outputs
  always_ff @(posedge clk) begin
    if (block_end) begin
      pending_engine <= engine_pointer;
      pending_context <= context_pointer;
      pending_slot <= slot;
    end
    if (pending) begin
      loaded_engine <= pending_engine;
      loaded_context <= pending_context;
      loaded_slot <= pending_slot;
      loaded_counts <= table_read_data[31:0];
      loaded_k <= table_read_data[39:32];
      loaded_labels <= blockq_read_data[31:0];
    end
  end

  // Form cumulative counts and check the profile
  logic [9:0] total;
  logic [7:0] prefix1;
  logic [7:0] prefix2;
  logic [7:0] prefix3;

  assign prefix1 = loaded_counts[7:0];
  assign prefix2 = prefix1 + loaded_counts[15:8];
  assign prefix3 = prefix2 + loaded_counts[23:16];
  assign total = 10'(loaded_counts[7:0]) + 10'(loaded_counts[15:8]) + 10'(loaded_counts[23:16]) + 10'(loaded_counts[31:24]);

  always_ff @(posedge clk) begin
    if (loaded) begin
      staged_engine <= loaded_engine;
      staged_context <= loaded_context;
      start_slot <= loaded_slot;
      start_region <= loaded_slot[3:0];
      start_prefix <= {total[7:0], prefix3, prefix2, prefix1};
      start_bad <= (total != 10'd128) || (loaded_k > 8'd240);
      start_k <= loaded_k;
      start_labels <= loaded_labels;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_start
    assign start[e] = staged && (staged_engine == EW'(e)) && (phase == staged_context);
  end

  // Hold the checks outside func mode and until a reset has acted
  logic checks_on;

  check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .enable    (checks_on)
  );

  // Check that a block waits at most one turn for its phase, and that the
  // start data hold until the block's first turn ends
  logic [1:0] start_recent;

  always_ff @(posedge clk) begin
    start_recent <= {start_recent[0], |start};
    if (checks_on && !rst) begin
      assert (!(loaded && staged && phase != staged_context));
      assert (!(loaded && (|start || |start_recent)));
    end
  end

  // -------------------------------------------------------------------------
  // Label fetch: the start read first, then a token over all contexts
  // -------------------------------------------------------------------------

  logic [EW-1:0]        token_engine;
  logic [1:0]           token_context;
  logic [ENGINES*4-1:0] token_select;
  logic                 token_request;
  logic [6:0]           token_address;
  logic                 fetch;

  // Select the token's context with a one-hot copy of the token, which keeps
  // the grant off the high fanout of the binary token
  always_comb begin
    token_request = 1'b0;
    token_address = 7'd0;
    for (int i = 0; i < ENGINES * 4; i++) begin
      token_request = token_request | (token_select[i] & fetch_request[i]);
      token_address = token_address | ({7{token_select[i]}} & fetch_address[7*i+:7]);
    end
  end

  assign fetch = !block_end && token_request;

  assign blockq_read_enable = block_end || fetch;
  assign blockq_read_address = block_end ? {slot, 2'd0} : token_address;

  for (genvar e = 0; e < ENGINES; e++) begin : g_grant
    assign fetch_grant[e] = fetch && (|token_select[4*e+:4]);
  end
  assign fetch_grant_context = token_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_select <= (ENGINES*4)'(1);
    end else begin
      token_select <= {token_select[ENGINES*4-2:0], token_select[ENGINES*4-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_engine <= '0;
      token_context <= 2'd0;
    end else if (token_context == 2'd3) begin
      token_context <= 2'd0;
      token_engine <= (token_engine == EW'(ENGINES - 1)) ? '0 : token_engine + 1'b1;
    end else begin
      token_context <= token_context + 2'd1;
    end
  end

  // Return fetched words
  logic          read_fetch;
  logic [EW-1:0] read_engine;
  logic [1:0]    read_context;
  logic          return_valid;
  logic [EW-1:0] return_engine;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_fetch <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_fetch <= fetch;
      return_valid <= read_fetch;
    end
  end

  always_ff @(posedge clk) begin
    read_engine <= token_engine;
    read_context <= token_context;
    return_engine <= read_engine;
    fetch_return_context <= read_context;
    fetch_data <= blockq_read_data;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    assign fetch_return[e] = return_valid && (return_engine == EW'(e));
  end

endmodule
