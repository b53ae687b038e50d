// Dematcher partition

module dematch_partition #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  input  logic        blk_valid,
  input  logic        blk_last,
  input  logic [63:0] blk_data,
  input  logic [4:0]  blk_profile,

  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [45:0] cfg_data,

  input  logic        res_req,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [7:0]  res_k,
  output logic        res_misfit,

  input  logic        bist_mode,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_data,
  output logic [2:0]  bist_fail
);

  // Scan chains are stitched after placement
  assign scan_out = 24'd0;

  // -------------------------------------------------------------------------
  // Port registers and reset
  // -------------------------------------------------------------------------

  logic        rst_n_port;
  logic        blk_valid_port;
  logic        blk_last_port;
  logic [63:0] blk_data_port;
  logic [4:0]  blk_profile_port;
  logic        cfg_valid_port;
  logic [4:0]  cfg_addr_port;
  logic [45:0] cfg_data_port;
  logic        res_req_port;
  logic        bist_mode_port;
  logic        bist_we_port;
  logic        bist_re_port;
  logic [7:0]  bist_addr_port;
  logic [1:0]  bist_data_port;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    blk_valid_port <= blk_valid;
    blk_last_port <= blk_last;
    blk_data_port <= blk_data;
    blk_profile_port <= blk_profile;
    cfg_valid_port <= cfg_valid;
    cfg_addr_port <= cfg_addr;
    cfg_data_port <= cfg_data;
    res_req_port <= res_req;
    bist_mode_port <= bist_mode;
    bist_we_port <= bist_we;
    bist_re_port <= bist_re;
    bist_addr_port <= bist_addr;
    bist_data_port <= bist_data;
  end

  // Copy the reset once per engine and once for the shared units
  logic               rst_shared;
  logic [ENGINES-1:0] rst_engine;

  always_ff @(posedge clk) begin
    rst_shared <= !rst_n_port;
    rst_engine <= {ENGINES{!rst_n_port}};
  end

  // -------------------------------------------------------------------------
  // SRAMs
  // -------------------------------------------------------------------------

  logic        blockq_write_enable;
  logic [6:0]  blockq_write_address;
  logic [63:0] blockq_write_data;
  logic        blockq_read_enable;
  logic [6:0]  blockq_read_address;
  logic [63:0] blockq_read_data;
  logic        table_write_enable;
  logic [4:0]  table_write_address;
  logic [45:0] table_write_data;
  logic        table_read_enable;
  logic [4:0]  table_read_address;
  logic [45:0] table_read_data;
  logic        outq_write_enable;
  logic [5:0]  outq_write_address;
  logic [63:0] outq_write_data;
  logic        outq_read_enable;
  logic [5:0]  outq_read_address;
  logic [63:0] outq_read_data;
  logic [2:0]  bist_flags;

  sram_blockq u_blockq (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (blockq_write_enable),
    .wr_addr   (blockq_write_address),
    .wr_data   (blockq_write_data),
    .rd_en     (blockq_read_enable),
    .rd_addr   (blockq_read_address),
    .rd_data   (blockq_read_data),
    .bist_mode (bist_mode_port),
    .bist_we   (bist_we_port),
    .bist_re   (bist_re_port),
    .bist_addr (bist_addr_port),
    .bist_data (bist_data_port),
    .bist_fail (bist_flags[0])
  );

  sram_table u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (table_write_enable),
    .wr_addr   (table_write_address),
    .wr_data   (table_write_data),
    .rd_en     (table_read_enable),
    .rd_addr   (table_read_address),
    .rd_data   (table_read_data),
    .bist_mode (bist_mode_port),
    .bist_we   (bist_we_port),
    .bist_re   (bist_re_port),
    .bist_addr (bist_addr_port),
    .bist_data (bist_data_port),
    .bist_fail (bist_flags[1])
  );

  sram_outq u_outq (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (outq_write_enable),
    .wr_addr   (outq_write_address),
    .wr_data   (outq_write_data),
    .rd_en     (outq_read_enable),
    .rd_addr   (outq_read_address),
    .rd_data   (outq_read_data),
    .bist_mode (bist_mode_port),
    .bist_we   (bist_we_port),
    .bist_re   (bist_re_port),
    .bist_addr (bist_addr_port),
    .bist_data (bist_data_port),
    .bist_fail (bist_flags[2])
  );

  always_ff @(posedge clk) begin
    bist_fail <= bist_flags;
  end

  // -------------------------------------------------------------------------
  // Scheduler
  // -------------------------------------------------------------------------

  logic [1:0]            phase;
  logic [ENGINES-1:0]    start;
  logic [31:0]           start_prefix;
  logic                  start_bad;
  logic [7:0]            start_k;
  logic [3:0]            start_region;
  logic [4:0]            start_slot;
  logic [31:0]           start_labels;
  logic [ENGINES*4-1:0]  fetch_request;
  logic [ENGINES*28-1:0] fetch_address;
  logic [ENGINES-1:0]    fetch_grant;
  logic [1:0]            fetch_grant_context;
  logic [ENGINES-1:0]    fetch_return;
  logic [1:0]            fetch_return_context;
  logic [63:0]           fetch_data;

  dematch_scheduler #(
    .ENGINES (ENGINES)
  ) u_scheduler (
    .clk                  (clk),
    .rst                  (rst_shared),
    .test_mode            (test_mode),
    .blk_valid            (blk_valid_port),
    .blk_last             (blk_last_port),
    .blk_data             (blk_data_port),
    .blk_profile          (blk_profile_port),
    .cfg_valid            (cfg_valid_port),
    .cfg_addr             (cfg_addr_port),
    .cfg_data             (cfg_data_port),
    .blockq_write_enable  (blockq_write_enable),
    .blockq_write_address (blockq_write_address),
    .blockq_write_data    (blockq_write_data),
    .blockq_read_enable   (blockq_read_enable),
    .blockq_read_address  (blockq_read_address),
    .blockq_read_data     (blockq_read_data),
    .table_write_enable   (table_write_enable),
    .table_write_address  (table_write_address),
    .table_write_data     (table_write_data),
    .table_read_enable    (table_read_enable),
    .table_read_address   (table_read_address),
    .table_read_data      (table_read_data),
    .phase                (phase),
    .start                (start),
    .start_prefix         (start_prefix),
    .start_bad            (start_bad),
    .start_k              (start_k),
    .start_region         (start_region),
    .start_slot           (start_slot),
    .start_labels         (start_labels),
    .fetch_request        (fetch_request),
    .fetch_address        (fetch_address),
    .fetch_grant          (fetch_grant),
    .fetch_grant_context  (fetch_grant_context),
    .fetch_return         (fetch_return),
    .fetch_return_context (fetch_return_context),
    .fetch_data           (fetch_data)
  );

  // -------------------------------------------------------------------------
  // Engines and tail units
  // -------------------------------------------------------------------------

  localparam int SOURCES = ENGINES + 1;

  logic [ENGINES-1:0]    push_valid;
  logic [ENGINES*6-1:0]  push_address;
  logic [ENGINES*64-1:0] push_data;
  logic [ENGINES-1:0]    tail_start;
  logic [ENGINES-1:0]    tail_valid;
  logic [ENGINES*6-1:0]  tail_address;
  logic [ENGINES*64-1:0] tail_data;
  logic [ENGINES-1:0]    flag_valid;
  logic [ENGINES*4-1:0]  flag_region;
  logic [ENGINES*8-1:0]  flag_k;
  logic [ENGINES-1:0]    flag_misfit;
  logic [SOURCES-1:0]    mark_valid;
  logic [SOURCES*4-1:0]  mark_region;
  logic [SOURCES*3-1:0]  mark_clear;
  logic [SOURCES*3-1:0]  mark_set;
  logic [SOURCES*8-1:0]  mark_lead;
  logic [ENGINES-1:0]    tail_mark_valid;
  logic [ENGINES*4-1:0]  tail_mark_region;
  logic [ENGINES*3-1:0]  tail_mark_clear;
  logic [ENGINES*3-1:0]  tail_mark_set;
  logic [ENGINES*8-1:0]  tail_mark_lead;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [15:0] end_range;
    logic [15:0] end_window;
    logic        end_capture;
    logic [63:0] end_partial;
    logic [7:0]  end_count;
    logic [7:0]  end_room;
    logic        end_skip;
    logic        end_lead_valid;
    logic [7:0]  end_lead;
    logic [7:0]  end_k;
    logic [3:0]  end_region;
    logic        end_misfit;

    dematch_engine u_engine (
      .clk                  (clk),
      .rst                  (rst_engine[e]),
      .test_mode            (test_mode),
      .phase                (phase),
      .start                (start[e]),
      .start_prefix         (start_prefix),
    .start_bad            (start_bad),
      .start_k              (start_k),
      .start_region         (start_region),
      .start_slot           (start_slot),
      .start_labels         (start_labels),
      .fetch_request        (fetch_request[4*e+:4]),
      .fetch_address        (fetch_address[28*e+:28]),
      .fetch_grant          (fetch_grant[e]),
      .fetch_grant_context  (fetch_grant_context),
      .fetch_return         (fetch_return[e]),
      .fetch_return_context (fetch_return_context),
      .fetch_data           (fetch_data),
      .push_valid           (push_valid[e]),
      .push_address         (push_address[6*e+:6]),
      .push_data            (push_data[64*e+:64]),
      .mark_valid           (mark_valid[e]),
      .mark_region          (mark_region[4*e+:4]),
      .mark_clear           (mark_clear[3*e+:3]),
      .mark_set             (mark_set[3*e+:3]),
      .mark_lead            (mark_lead[8*e+:8]),
      .tail_start           (tail_start[e]),
      .tail_range           (end_range),
      .tail_window          (end_window),
      .tail_capture         (end_capture),
      .tail_partial         (end_partial),
      .tail_count           (end_count),
      .tail_room            (end_room),
      .tail_skip            (end_skip),
      .tail_lead_valid      (end_lead_valid),
      .tail_lead            (end_lead),
      .tail_k               (end_k),
      .tail_region          (end_region),
      .tail_misfit          (end_misfit)
    );

    dematch_tail u_tail (
      .clk           (clk),
      .rst           (rst_engine[e]),
      .test_mode     (test_mode),
      .start         (tail_start[e]),
      .range_value   (end_range),
      .window        (end_window),
      .capture       (end_capture),
      .partial       (end_partial),
      .count         (end_count),
      .room          (end_room),
      .skip          (end_skip),
      .lead_valid    (end_lead_valid),
      .lead          (end_lead),
      .k             (end_k),
      .region        (end_region),
      .misfit        (end_misfit),
      .flag_valid    (flag_valid[e]),
      .flag_region   (flag_region[4*e+:4]),
      .flag_k        (flag_k[8*e+:8]),
      .flag_misfit   (flag_misfit[e]),
      .write_valid   (tail_valid[e]),
      .write_address (tail_address[6*e+:6]),
      .write_data    (tail_data[64*e+:64]),
      .mark_valid    (tail_mark_valid[e]),
      .mark_region   (tail_mark_region[4*e+:4]),
      .mark_clear    (tail_mark_clear[3*e+:3]),
      .mark_set      (tail_mark_set[3*e+:3]),
      .mark_lead     (tail_mark_lead[8*e+:8])
    );
  end

  // Merge the tail marks into one source, at most one tail is active
  always_comb begin
    mark_valid[ENGINES] = 1'b0;
    mark_region[4*ENGINES+:4] = 4'd0;
    mark_clear[3*ENGINES+:3] = 3'd0;
    mark_set[3*ENGINES+:3] = 3'd0;
    mark_lead[8*ENGINES+:8] = 8'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (tail_mark_valid[e]) begin
        mark_valid[ENGINES] = 1'b1;
        mark_region[4*ENGINES+:4] = mark_region[4*ENGINES+:4] | tail_mark_region[4*e+:4];
        mark_clear[3*ENGINES+:3] = mark_clear[3*ENGINES+:3] | tail_mark_clear[3*e+:3];
        mark_set[3*ENGINES+:3] = mark_set[3*ENGINES+:3] | tail_mark_set[3*e+:3];
        mark_lead[8*ENGINES+:8] = mark_lead[8*ENGINES+:8] | tail_mark_lead[8*e+:8];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output bit queue writes
  // -------------------------------------------------------------------------

  // A step shifts at most eight bits, so a context completes at most one word
  // every eight turns and an engine pushes at most four words in 32 cycles.
  // In the worst case every context of every engine completes a word in the
  // same four cycles while a tail writes its four words. The tail goes first
  // and the deepest engine word then waits 17 cycles (21 with five engines),
  // so four entries per engine never overflow. A run never adds to this,
  // because a carry into a run is kept as a mark and rewrites no word.

  dematch_write_arbiter #(
    .ENGINES    (ENGINES),
    .FIFO_DEPTH (4)
  ) u_write_arbiter (
    .clk           (clk),
    .rst           (rst_shared),
    .test_mode     (test_mode),
    .push_valid    (push_valid),
    .push_address  (push_address),
    .push_data     (push_data),
    .tail_start    (tail_start),
    .tail_valid    (tail_valid),
    .tail_address  (tail_address),
    .tail_data     (tail_data),
    .write_enable  (outq_write_enable),
    .write_address (outq_write_address),
    .write_data    (outq_write_data)
  );

  // -------------------------------------------------------------------------
  // Result port
  // -------------------------------------------------------------------------

  logic       flag_any;
  logic [3:0] flag_region_any;
  logic [7:0] flag_k_any;
  logic       flag_misfit_any;

  // Merge the region flags, at most one tail writes them per cycle
  always_comb begin
    flag_any = 1'b0;
    flag_region_any = 4'd0;
    flag_k_any = 8'd0;
    flag_misfit_any = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (flag_valid[e]) begin
        flag_any = 1'b1;
        flag_region_any = flag_region_any | flag_region[4*e+:4];
        flag_k_any = flag_k_any | flag_k[8*e+:8];
        flag_misfit_any = flag_misfit_any | flag_misfit[e];
      end
    end
  end

  dematch_result #(
    .SOURCES (SOURCES)
  ) u_result (
    .clk          (clk),
    .rst          (rst_shared),
    .test_mode    (test_mode),
    .request      (res_req_port),
    .read_enable  (outq_read_enable),
    .read_address (outq_read_address),
    .read_data    (outq_read_data),
    .flag_valid   (flag_any),
    .flag_region  (flag_region_any),
    .flag_k       (flag_k_any),
    .flag_misfit  (flag_misfit_any),
    .mark_valid   (mark_valid),
    .mark_region  (mark_region),
    .mark_clear   (mark_clear),
    .mark_set     (mark_set),
    .mark_lead    (mark_lead),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_k        (res_k),
    .res_misfit   (res_misfit)
  );

  // -------------------------------------------------------------------------
  // Region checks
  // -------------------------------------------------------------------------

  // Count the blocks of each region that started and were not yet requested.
  // A word may be written to a region only while that count is nonzero.
  logic [1:0] region_blocks [16];

  always_ff @(posedge clk) begin
    if (rst_shared) begin
      for (int r = 0; r < 16; r++) begin
        region_blocks[r] <= 2'd0;
      end
    end else begin
      for (int r = 0; r < 16; r++) begin
        region_blocks[r] <= region_blocks[r]
                            + ((|start && start_region == 4'(r)) ? 2'd1 : 2'd0)
                            - ((res_req_port && outq_read_address[5:2] == 4'(r)) ? 2'd1 : 2'd0);
      end
    end
  end

  // Hold the checks outside func mode and until a reset has acted
  logic checks_on;

  check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst_shared),
    .test_mode (test_mode),
    .enable    (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && !rst_shared && outq_write_enable) begin
      assert (region_blocks[outq_write_address[5:2]] != 2'd0);
    end
  end

endmodule
