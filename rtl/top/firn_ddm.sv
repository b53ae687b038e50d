// Firn-DDM slice

module firn_ddm (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [31:0] in_label,
    input  logic [15:0] in_sign,

    output logic        out_valid,
    output logic        out_start,
    output logic        out_misfit,
    output logic [63:0] out_data,

    input  logic        test_clk,
    input  logic        test_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        test_shift,
    input  logic [105:0] scan_in,
    output logic [105:0] scan_out,

    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail
);

    logic [4:0]        clk_group;
    logic              core_clk;

    logic              core_rst;
    logic              rst;
    logic [3:0]        partition_rst_n;

    logic              bist_active;
    logic              bist_mode;
    logic              bist_we;
    logic              bist_re;
    logic [7:0]        bist_addr;
    logic [1:0]        bist_data;
    logic              bist_mode_q;
    logic              bist_we_q;
    logic              bist_re_q;
    logic [7:0]        bist_addr_q;
    logic [1:0]        bist_data_q;
    logic [13:0]       fail_flags;
    logic [1:0]        sign_fail;
    logic [3:0][2:0]   partition_fail;

    logic              data_beat;
    logic              config_beat;
    logic [31:0]       label;
    logic [15:0]       sign;

    logic              write_profile;
    logic              write_entry;
    logic              set_length;
    logic              restart;
    logic [4:0]        packet_index;
    logic [45:0]       packet_payload;
    logic [4:0]        profile;

    logic              last_beat;
    logic              block_step;
    logic              dealt_last;
    logic [1:0]        dealt_partition;
    logic [3:0]        blk_valid;
    logic [3:0]        blk_last;
    logic [3:0][63:0]  blk_data;
    logic [3:0][4:0]   blk_profile;
    logic              cfg_valid;
    logic [4:0]        cfg_addr;
    logic [45:0]       cfg_data;

    logic              delayed_data;
    logic              delayed_last;
    logic [15:0]       delayed_sign;

    logic [3:0]        res_req;
    logic [3:0]        res_valid;
    logic [3:0][63:0]  res_data;
    logic [3:0][7:0]   res_k;
    logic [3:0]        res_misfit;

    logic              record_start;
    logic [7:0]        record_k;
    logic              record_misfit;
    logic [3:0][63:0]  data_words;
    logic [2:0][63:0]  sign_words;

    // Clock groups
    test_clocking u_test_clocking (
        .clk        (clk),
        .test_clk   (test_clk),
        .test_rst_n (test_rst_n),
        .test_shift (test_shift),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .clk_group  (clk_group)
    );

    assign core_clk = clk_group[0];

    // Resets
    reset_control u_reset (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .bist_active     (bist_active),
        .core_rst        (core_rst),
        .rst             (rst),
        .partition_rst_n (partition_rst_n)
    );

    // Memory BIST
    bist_controller u_bist (
        .clk         (core_clk),
        .rst         (core_rst),
        .bist_start  (bist_start),
        .fail_flags  (fail_flags),
        .bist_active (bist_active),
        .bist_mode   (bist_mode),
        .bist_we     (bist_we),
        .bist_re     (bist_re),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    // Register the BIST commands for the sign SRAMs and the partitions
    always_ff @(posedge core_clk) begin
        bist_mode_q <= bist_mode;
        bist_we_q <= bist_we;
        bist_re_q <= bist_re;
        bist_addr_q <= bist_addr;
        bist_data_q <= bist_data;
    end

    assign fail_flags = {sign_fail, partition_fail};

    // Input and configuration
    input_stage u_input (
        .clk         (core_clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_label    (in_label),
        .in_sign     (in_sign),
        .data_beat   (data_beat),
        .config_beat (config_beat),
        .label       (label),
        .sign        (sign)
    );

    config_parser u_config (
        .clk           (core_clk),
        .rst           (rst),
        .data_beat     (data_beat),
        .config_beat   (config_beat),
        .label         (label),
        .sign          (sign),
        .write_profile (write_profile),
        .write_entry   (write_entry),
        .set_length    (set_length),
        .restart       (restart),
        .index         (packet_index),
        .payload       (packet_payload)
    );

    schedule u_schedule (
        .clk         (core_clk),
        .rst         (rst),
        .test_mode   (test_mode),
        .write_entry (write_entry),
        .set_length  (set_length),
        .restart     (restart),
        .index       (packet_index),
        .value       (packet_payload[5:0]),
        .step        (block_step),
        .profile     (profile)
    );

    // Block words and table writes
    dealer u_dealer (
        .clk             (core_clk),
        .rst             (rst),
        .test_mode       (test_mode),
        .data_beat       (data_beat),
        .label           (label),
        .profile         (profile),
        .write_profile   (write_profile),
        .index           (packet_index),
        .payload         (packet_payload),
        .last_beat       (last_beat),
        .block_step      (block_step),
        .dealt_last      (dealt_last),
        .dealt_partition (dealt_partition),
        .blk_valid       (blk_valid),
        .blk_last        (blk_last),
        .blk_data        (blk_data),
        .blk_profile     (blk_profile),
        .cfg_valid       (cfg_valid),
        .cfg_addr        (cfg_addr),
        .cfg_data        (cfg_data)
    );

    // Sign delay
    sign_delay u_sign_delay (
        .clk          (core_clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .data_beat    (data_beat),
        .last_beat    (last_beat),
        .sign         (sign),
        .delayed_data (delayed_data),
        .delayed_last (delayed_last),
        .delayed_sign (delayed_sign),
        .bist_mode    (bist_mode_q),
        .bist_we      (bist_we_q),
        .bist_re      (bist_re_q),
        .bist_addr    (bist_addr_q),
        .bist_data    (bist_data_q),
        .bist_fail    (sign_fail)
    );

    // Merge and output
    merge u_merge (
        .clk           (core_clk),
        .rst           (rst),
        .test_mode     (test_mode),
        .delayed_data  (delayed_data),
        .delayed_last  (delayed_last),
        .delayed_sign  (delayed_sign),
        .res_req       (res_req),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_k         (res_k),
        .res_misfit    (res_misfit),
        .record_start  (record_start),
        .record_k      (record_k),
        .record_misfit (record_misfit),
        .data_words    (data_words),
        .sign_words    (sign_words)
    );

    output_stage u_output (
        .clk           (core_clk),
        .rst           (rst),
        .test_mode     (test_mode),
        .record_start  (record_start),
        .record_k      (record_k),
        .record_misfit (record_misfit),
        .data_words    (data_words),
        .sign_words    (sign_words),
        .out_valid     (out_valid),
        .out_start     (out_start),
        .out_misfit    (out_misfit),
        .out_data      (out_data)
    );

    // Partitions
    dematch_partition u_partition0 (
        .clk         (clk_group[1]),
        .rst_n       (partition_rst_n[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[33:10]),
        .scan_out    (scan_out[33:10]),
        .blk_valid   (blk_valid[0]),
        .blk_last    (blk_last[0]),
        .blk_data    (blk_data[0]),
        .blk_profile (blk_profile[0]),
        .cfg_valid   (cfg_valid),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .res_req     (res_req[0]),
        .res_valid   (res_valid[0]),
        .res_data    (res_data[0]),
        .res_k       (res_k[0]),
        .res_misfit  (res_misfit[0]),
        .bist_mode   (bist_mode_q),
        .bist_we     (bist_we_q),
        .bist_re     (bist_re_q),
        .bist_addr   (bist_addr_q),
        .bist_data   (bist_data_q),
        .bist_fail   (partition_fail[0])
    );

    dematch_partition u_partition1 (
        .clk         (clk_group[2]),
        .rst_n       (partition_rst_n[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[57:34]),
        .scan_out    (scan_out[57:34]),
        .blk_valid   (blk_valid[1]),
        .blk_last    (blk_last[1]),
        .blk_data    (blk_data[1]),
        .blk_profile (blk_profile[1]),
        .cfg_valid   (cfg_valid),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .res_req     (res_req[1]),
        .res_valid   (res_valid[1]),
        .res_data    (res_data[1]),
        .res_k       (res_k[1]),
        .res_misfit  (res_misfit[1]),
        .bist_mode   (bist_mode_q),
        .bist_we     (bist_we_q),
        .bist_re     (bist_re_q),
        .bist_addr   (bist_addr_q),
        .bist_data   (bist_data_q),
        .bist_fail   (partition_fail[1])
    );

    dematch_partition u_partition2 (
        .clk         (clk_group[3]),
        .rst_n       (partition_rst_n[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[81:58]),
        .scan_out    (scan_out[81:58]),
        .blk_valid   (blk_valid[2]),
        .blk_last    (blk_last[2]),
        .blk_data    (blk_data[2]),
        .blk_profile (blk_profile[2]),
        .cfg_valid   (cfg_valid),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .res_req     (res_req[2]),
        .res_valid   (res_valid[2]),
        .res_data    (res_data[2]),
        .res_k       (res_k[2]),
        .res_misfit  (res_misfit[2]),
        .bist_mode   (bist_mode_q),
        .bist_we     (bist_we_q),
        .bist_re     (bist_re_q),
        .bist_addr   (bist_addr_q),
        .bist_data   (bist_data_q),
        .bist_fail   (partition_fail[2])
    );

    dematch_partition u_partition3 (
        .clk         (clk_group[4]),
        .rst_n       (partition_rst_n[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[105:82]),
        .scan_out    (scan_out[105:82]),
        .blk_valid   (blk_valid[3]),
        .blk_last    (blk_last[3]),
        .blk_data    (blk_data[3]),
        .blk_profile (blk_profile[3]),
        .cfg_valid   (cfg_valid),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .res_req     (res_req[3]),
        .res_valid   (res_valid[3]),
        .res_data    (res_data[3]),
        .res_k       (res_k[3]),
        .res_misfit  (res_misfit[3]),
        .bist_mode   (bist_mode_q),
        .bist_we     (bist_we_q),
        .bist_re     (bist_re_q),
        .bist_addr   (bist_addr_q),
        .bist_data   (bist_data_q),
        .bist_fail   (partition_fail[3])
    );

    // Tie off the top chains, scan insertion connects them
    assign scan_out[9:0] = 10'd0;

    // Hold the checks outside func mode and until a reset has acted
    logic checks_on;

    check_enable u_check_enable (
        .clk       (core_clk),
        .rst       (rst),
        .test_mode (test_mode),
        .enable    (checks_on)
    );

    // Check that each request goes to the partition that took the block
    // A block's last word leaves the dealer 537 cycles before its request.
    assert property (@(posedge core_clk) disable iff (rst || !checks_on)
        (res_req == 4'd0) || ($past(dealt_last, 537) && (res_req == 4'(1 << $past(dealt_partition, 537)))));

endmodule
