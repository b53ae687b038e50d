// Firn-DDM top-level testbench

// Stimulus and checks live in a class, built in zero time. Verilator inlines
// module tasks at every call, which made a task-based bench too large to build.
class firn_ddm_bench;
  localparam int LATENCY = 550;
  localparam int MAX_BLOCKS = 4096;
  localparam int VECTOR_LINES = 1 + 9 * MAX_BLOCKS;
  localparam logic [15:0] HEADER_SYNC = 16'hC35A;
  localparam logic [15:0] CHECK_SYNC = 16'h3CA5;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int BIST_LIMIT = 12000;

  // Capture mode ends this many edges after the reset release, before the
  // sign delay line hands out its first row with data beats
  localparam int CAPTURE_SPAN = 500;
  localparam int CAPTURE_BLOCKS = 48;

  // The sign delay line reads the row of a block's last beat (sampled at
  // edge s) by edge s + 537, and the partition reads the block's result words
  // from edge s + 543 to s + 546. Test mode is held from s + 540 to s + 556.
  localparam int QUEUE_FROM = 540;
  localparam int QUEUE_TO = 556;

  // bist_start passes a synchronizer and an edge detector of unstated depth,
  // so outputs and beats are not judged for 8 edges after it and bist_done.
  localparam int BIST_SLACK = 8;

  // Packet faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CHECK_VALUE = 1;
  localparam int FAULT_CHECK_SYNC = 2;
  localparam int FAULT_RESERVED = 3;
  localparam int FAULT_HEADER_IN_PAYLOAD = 4;

  // Packet outcomes
  localparam int PACKET_APPLIED = 1;
  localparam int PACKET_DROPPED = 2;
  localparam int PACKET_CUT = 3;

  // BIST states
  localparam int BIST_IDLE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_DONE = 2;

  typedef struct {
    longint start;
    int words;
    bit misfit;
    logic [383:0] bits;
    int block;
    int vector;
  } record_t;

  typedef struct {
    bit valid;
    logic [31:0] label;
    logic [15:0] sign;
    bit rst_n;
    bit bist_start;
    bit test_rst_n;
    bit test_mode;
    bit shift_visit;
    string note;
  } beat_t;

  typedef struct {
    longint first;
    longint last;
  } window_t;

  typedef struct {
    longint from;
    int state;
  } bist_event_t;

  // Run settings
  string set_name;
  int max_blocks;

  // Vector set
  logic [63:0] vectors [VECTOR_LINES];
  int block_total;

  // Beat stream
  beat_t beat_queue [$];
  longint next_sample;
  longint last_drive_edge;
  longint now_edge;
  bit rst_level;
  bit bist_level;
  bit test_rst_level;
  bit test_mode_level;
  bit shift_visit_level;
  bit last_rst;
  bit last_bist;
  string pending_note;

  // Mirror of the slice state
  logic [45:0] table_word [32];
  bit table_known [32];
  logic [50:0] table_writes [$];
  logic [4:0] schedule [32];
  int schedule_length;
  int schedule_pointer;
  longint accept_from;
  bit packet_open;
  int packet_need;
  int packet_got;
  logic [31:0] packet_header;
  logic [31:0] packet_xor;
  logic [31:0] packet_payload [16];
  int last_packet;
  int block_beats;
  int block_vector;
  logic [127:0] block_signs;
  int blocks_since_reset;
  int blocks_sent;

  // Scoreboard
  record_t expected [$];
  window_t quiet [$];
  window_t bist_quiet [$];
  bist_event_t bist_events [$];
  int errors;
  int error_prints;
  int records_checked;
  int records_seen;
  longint record_edges [$];

  // Latency of each record
  bit measure_latency;
  longint last_beat_edges [$];
  longint latency_low;
  longint latency_high;
  int latency_count;

  // BIST tracking
  int bist_state;
  longint bist_start_edge;
  longint bist_done_edge;
  bit bist_fail_seen;
  bit bist_expect_fail;

  // Full-rate block order
  int plan [$];
  int plan_period;
  bit plan_in_order;
  logic [45:0] plan_words [32];
  int plan_index [32];
  int pick_offset;
  int loaded_index;

  function new();
    errors = 0;
    error_prints = 0;
    records_checked = 0;
    records_seen = 0;
    blocks_sent = 0;
    pick_offset = 0;
    now_edge = 0;
    next_sample = 2;
    last_drive_edge = 0;
    set_rst(0);
    last_rst = 0;
    set_bist(0);
    last_bist = 0;
    set_test_rst(1);
    set_test_mode(0);
    set_shift_visit(0);
    measure_latency = 0;
    latency_count = 0;
    accept_from = NEVER;
    bist_state = BIST_IDLE;
    bist_expect_fail = 0;
    for (int i = 0; i < 32; i++) begin
      table_word[i] = '0;
      table_known[i] = 0;
    end
    clear_data_path();
  endfunction

  function void fail(string message);
    errors++;
    if (error_prints < 30) begin
      error_prints++;
      $display("[%0d] MISMATCH %s", now_edge, message);
    end
  endfunction

  // Vet the vector set
  function void check_vectors();
    for (int id = 0; id < block_total; id++) begin
      logic [63:0] head;
      logic [255:0] data;
      bit fits;
      int k;
      head = vector_head(id);
      data = vector_data(id);
      fits = block_fits(vector_labels(id), vector_word(id));
      k = word_k(vector_word(id));
      if (head[62:51] != 0)
        fail($sformatf("vector %0d of %s has nonzero bits 62:51", id, set_name));
      if (head[63] == fits)
        fail($sformatf("vector %0d of %s: misfit flag %0d, but the labels %s the profile", id, set_name, head[63], fits ? "fit" : "do not fit"));
      if (head[63] && data != 0)
        fail($sformatf("vector %0d of %s: misfit block with nonzero data", id, set_name));
      if (k < 240 && (data >> k) != 0)
        fail($sformatf("vector %0d of %s: data bits above k=%0d", id, set_name, k));
    end
  endfunction

  // Queue one beat and update the mirror at its sample edge
  function void drive(bit valid, logic [31:0] label, logic [15:0] sign, int id, int beat);
    beat_t item;
    longint sample;
    sample = next_sample;
    next_sample++;
    item.valid = valid;
    item.label = label;
    item.sign = sign;
    item.rst_n = rst_level;
    item.bist_start = bist_level;
    item.test_rst_n = test_rst_level;
    item.test_mode = test_mode_level;
    item.shift_visit = shift_visit_level;
    item.note = pending_note;
    pending_note = "";
    beat_queue.push_back(item);

    // Core reset edges
    if (rst_level != last_rst) begin
      last_rst = rst_level;
      if (!rst_level) begin
        drop_records_after(sample);
        add_quiet(sample + 1, sample + 3);
        accept_from = NEVER;
        bist_quiet.push_back('{sample + 1, NEVER});
        bist_events.push_back('{sample + 1, BIST_IDLE});
        clear_data_path();
      end else begin
        accept_from = sample + 2;
        if (bist_quiet.size() > 0)
          bist_quiet[bist_quiet.size() - 1].last = sample + 1;
      end
    end

    // BIST start
    if (bist_level != last_bist) begin
      last_bist = bist_level;
      if (bist_level) begin
        drop_records_after(sample);
        add_quiet(sample + 1, sample + BIST_SLACK);
        accept_from = NEVER;
        bist_quiet.push_back('{sample + 1, sample + BIST_SLACK});
        bist_events.push_back('{sample, BIST_RUNNING});
        clear_data_path();
        for (int i = 0; i < 32; i++)
          table_known[i] = 0;
      end
    end

    mirror_beat(sample, valid, label, sign, id, beat);
    last_drive_edge = sample;
  endfunction

  // Control levels, taken with the next beat
  // Change them only through these calls. Verilator drops a member store that
  // the same function overwrites later, even when a call in between reads it.
  function void set_rst(bit level);
    rst_level = level;
  endfunction

  function void set_bist(bit level);
    bist_level = level;
  endfunction

  function void set_test_rst(bit level);
    test_rst_level = level;
  endfunction

  function void set_test_mode(bit level);
    test_mode_level = level;
  endfunction

  function void set_shift_visit(bit level);
    shift_visit_level = level;
  endfunction

  // Message printed when the next beat is driven
  function void note(string message);
    pending_note = message;
  endfunction

  function void add_quiet(longint first, longint last);
    quiet.push_back('{first, last});
  endfunction

  function bit in_window(ref window_t windows [$], input longint sample);
    while (windows.size() > 0 && windows[0].last < sample)
      void'(windows.pop_front());
    foreach (windows[i])
      if (sample >= windows[i].first && sample <= windows[i].last)
        return 1;
    return 0;
  endfunction

  // Outputs sampled at one edge
  function void check_outputs(longint sample, logic valid_seen, logic start_seen, logic misfit_seen, logic [63:0] data_seen);
    bit valid;
    bit start;
    bit misfit;
    logic [63:0] data;
    int word;
    now_edge = sample;
    if (in_window(quiet, sample))
      return;
    while (expected.size() > 0 && expected[0].start + expected[0].words <= sample)
      void'(expected.pop_front());
    valid = 0;
    start = 0;
    misfit = 0;
    data = '0;
    word = -1;
    if (expected.size() > 0 && sample >= expected[0].start) begin
      word = int'(sample - expected[0].start);
      valid = 1;
      start = word == 0;
      misfit = expected[0].misfit;
      data = expected[0].bits[64*word +: 64];
    end
    if (valid_seen !== valid || start_seen !== start || misfit_seen !== misfit || data_seen !== data) begin
      if (word >= 0)
        fail($sformatf("block %0d (vector %0d) word %0d: got valid %b start %b misfit %b data %016h, expected %b %b %b %016h",
                       expected[0].block, expected[0].vector, word, valid_seen, start_seen, misfit_seen, data_seen, valid, start, misfit, data));
      else
        fail($sformatf("no record due: got valid %b start %b misfit %b data %016h", valid_seen, start_seen, misfit_seen, data_seen));
    end
    if (word >= 0 && word == expected[0].words - 1)
      records_checked++;
    if (valid_seen === 1'b1 && start_seen === 1'b1) begin
      records_seen++;
      record_edges.push_back(sample);
      if (measure_latency)
        measure_record(sample);
    end
  endfunction

  // Cycles from the last beat at the input registers to the first word on out_*
  function void measure_record(longint sample);
    longint latency;
    if (last_beat_edges.size() == 0) begin
      fail("record start with no block to match");
      return;
    end
    latency = sample - 1 - last_beat_edges.pop_front();
    if (latency_count == 0 || latency < latency_low)
      latency_low = latency;
    if (latency_count == 0 || latency > latency_high)
      latency_high = latency;
    latency_count++;
  endfunction

  function void check_bist(longint sample, logic done, logic failed);
    while (bist_events.size() > 0 && bist_events[0].from <= sample) begin
      bist_state = bist_events[0].state;
      if (bist_state == BIST_RUNNING)
        bist_start_edge = bist_events[0].from;
      void'(bist_events.pop_front());
    end
    if (in_window(bist_quiet, sample))
      return;
    case (bist_state)
      BIST_IDLE: begin
        if (done !== 1'b0 || failed !== 1'b0)
          fail($sformatf("bist_done %b bist_fail %b without a BIST run", done, failed));
      end
      BIST_RUNNING: begin
        if (done === 1'b1) begin
          bist_state = BIST_DONE;
          bist_done_edge = sample;
          bist_fail_seen = failed;
          if (sample - bist_start_edge > BIST_LIMIT)
            fail($sformatf("bist_done rose %0d cycles after bist_start", sample - bist_start_edge));
          if (failed !== bist_expect_fail)
            fail($sformatf("bist_fail is %b at bist_done, expected %b", failed, bist_expect_fail));
        end else if (done !== 1'b0) begin
          fail("bist_done unknown during the run");
        end
      end
      default: begin
        if (done !== 1'b1 || failed !== bist_fail_seen)
          fail($sformatf("bist_done %b bist_fail %b did not hold", done, failed));
      end
    endcase
  endfunction

  // Power-up reset, released after eight beats
  function void power_up();
    add_quiet(0, 5);
    bist_quiet.push_back('{0, NEVER});
    idle(8);
    set_rst(1);
    idle(3);
  endfunction

  // Core reset over a number of beats, with data beats running
  function void core_reset(int edges);
    set_rst(0);
    for (int i = 0; i < edges; i++)
      junk_beat();
    set_rst(1);
  endfunction

  // Raise bist_start for four beats of junk data
  function void start_bist(int data_beats);
    set_bist(1);
    for (int i = 0; i < data_beats; i++) begin
      if (i == 4)
        set_bist(0);
      junk_beat();
    end
    set_bist(0);
  endfunction

  // Release after bist_done, with a zeroed table
  function void after_bist();
    for (int i = 0; i < 32; i++) begin
      table_word[i] = '0;
      table_known[i] = 1;
    end
    accept_from = bist_done_edge + BIST_SLACK;
    while (next_sample <= accept_from + 1)
      idle(1);
  endfunction

  // Vector access
  function logic [63:0] vector_head(int id);
    return vectors[1 + 9 * id];
  endfunction

  function logic [45:0] vector_word(int id);
    return vectors[1 + 9 * id][45:0];
  endfunction

  function logic [255:0] vector_labels(int id);
    logic [255:0] labels;
    for (int w = 0; w < 4; w++)
      labels[64*w +: 64] = vectors[2 + 9 * id + w];
    return labels;
  endfunction

  function logic [255:0] vector_data(int id);
    logic [255:0] data;
    for (int w = 0; w < 4; w++)
      data[64*w +: 64] = vectors[6 + 9 * id + w];
    return data;
  endfunction

  function logic [31:0] beat_labels(int id, int beat);
    logic [63:0] word;
    word = vectors[2 + 9 * id + beat / 2];
    return beat[0] ? word[63:32] : word[31:0];
  endfunction

  function int word_k(logic [45:0] word);
    return int'(word[39:32]);
  endfunction

  function bit word_valid(logic [45:0] word);
    int sum;
    sum = int'(word[7:0]) + int'(word[15:8]) + int'(word[23:16]) + int'(word[31:24]);
    return sum == 128 && word_k(word) <= 240;
  endfunction

  function bit same_profile(logic [45:0] a, logic [45:0] b);
    return a[39:0] == b[39:0];
  endfunction

  // Decide fit by label counts
  function bit block_fits(logic [255:0] labels, logic [45:0] word);
    int count [4];
    if (!word_valid(word))
      return 0;
    count = '{0, 0, 0, 0};
    for (int i = 0; i < 128; i++)
      count[labels[2*i +: 2]]++;
    for (int a = 0; a < 4; a++)
      if (count[a] != int'(word[8*a +: 8]))
        return 0;
    return 1;
  endfunction

  function int record_words(logic [45:0] word);
    return (word_k(word) + 128 + 63) / 64;
  endfunction

  // Expected record of one block
  function record_t make_record(int id, logic [127:0] signs, logic [45:0] word, longint last_edge);
    record_t record;
    int k;
    bit fits;
    logic [255:0] data;
    k = word_k(word);
    fits = block_fits(vector_labels(id), word);
    record.start = last_edge + LATENCY + 1;
    record.words = record_words(word);
    record.misfit = !fits;
    record.block = blocks_since_reset;
    record.vector = id;
    record.bits = '0;
    if (fits) begin
      if (!same_profile(word, vector_word(id)))
        fail($sformatf("bench: block %0d fits profile %012h, which is not its vector's", id, word));
      data = vector_data(id);
      for (int j = 0; j < k; j++)
        record.bits[j] = data[j];
    end
    for (int j = 0; j < 128; j++)
      record.bits[k + j] = signs[j];
    return record;
  endfunction

  // Mirror reactions
  function void clear_data_path();
    packet_open = 0;
    block_beats = 0;
    schedule_pointer = 0;
    schedule_length = 1;
    for (int i = 0; i < 32; i++)
      schedule[i] = '0;
    blocks_since_reset = 0;
  endfunction

  function void drop_records_after(longint cut);
    while (expected.size() > 0 && expected[expected.size() - 1].start > cut)
      void'(expected.pop_back());
    if (expected.size() > 0) begin
      int keep;
      keep = int'(cut - expected[expected.size() - 1].start + 1);
      if (keep < expected[expected.size() - 1].words)
        expected[expected.size() - 1].words = keep;
    end
  endfunction

  function void apply_packet(logic [31:0] check, logic [15:0] sign);
    int opcode;
    int length;
    int index;
    bit good;
    opcode = int'(packet_header[3:0]);
    length = int'(packet_header[7:4]);
    index = int'(packet_header[12:8]);
    good = sign == CHECK_SYNC && check == ~packet_xor && packet_header[31:13] == 0;
    case (opcode)
      1: good = good && length == 2;
      2: good = good && length == 1;
      3: good = good && length == 1 && packet_payload[0][5:0] >= 1 && packet_payload[0][5:0] <= 32;
      4: good = good && length == 0;
      default: good = 0;
    endcase
    last_packet = good ? PACKET_APPLIED : PACKET_DROPPED;
    if (!good)
      return;
    case (opcode)
      1: begin
        table_word[index] = {packet_payload[1][13:0], packet_payload[0]};
        table_writes.push_back({5'(index), table_word[index]});
        table_known[index] = 1;
      end
      2: schedule[index] = packet_payload[0][4:0];
      3: begin
        if (schedule_pointer >= int'(packet_payload[0][5:0]))
          fail($sformatf("bench: length %0d set with the pointer at %0d", packet_payload[0][5:0], schedule_pointer));
        schedule_length = int'(packet_payload[0][5:0]);
      end
      default: schedule_pointer = 0;
    endcase
  endfunction

  function void complete_block(longint last_edge);
    logic [4:0] index;
    record_t record;
    index = schedule[schedule_pointer];
    if (!table_known[index])
      fail($sformatf("bench: block of vector %0d uses unwritten profile %0d", block_vector, index));
    record = make_record(block_vector, block_signs, table_word[index], last_edge);
    expected.push_back(record);
    if (measure_latency)
      last_beat_edges.push_back(last_edge);
    blocks_since_reset++;
    blocks_sent++;
    schedule_pointer = schedule_pointer + 1 == schedule_length ? 0 : schedule_pointer + 1;
  endfunction

  function void mirror_beat(longint sample, bit valid, logic [31:0] label, logic [15:0] sign, int id, int beat);
    if (sample < accept_from)
      return;
    if (valid) begin
      if (packet_open) begin
        packet_open = 0;
        last_packet = PACKET_CUT;
      end
      if (block_beats == 0)
        block_vector = id;
      if (id != block_vector || beat != block_beats)
        fail($sformatf("bench: beat %0d of vector %0d lands as beat %0d of vector %0d", beat, id, block_beats, block_vector));
      block_signs[16*block_beats +: 16] = sign;
      block_beats++;
      if (block_beats == 8) begin
        complete_block(sample);
        block_beats = 0;
      end
    end else if (!packet_open) begin
      if (sign == HEADER_SYNC) begin
        packet_open = 1;
        packet_header = label;
        packet_xor = label;
        packet_need = int'(label[7:4]);
        packet_got = 0;
      end
    end else if (packet_got < packet_need) begin
      packet_payload[packet_got] = label;
      packet_xor = packet_xor ^ label;
      packet_got++;
    end else begin
      packet_open = 0;
      apply_packet(label, sign);
    end
  endfunction

  // Beat helpers
  function logic [15:0] idle_sign();
    logic [15:0] sign;
    sign = 16'($urandom);
    if (sign == HEADER_SYNC)
      sign = ~sign;
    return sign;
  endfunction

  function void idle(int count);
    for (int i = 0; i < count; i++) begin
      if (packet_open)
        fail("bench: idle beat sent inside an open packet");
      drive(0, $urandom, idle_sign(), -1, -1);
    end
  endfunction

  function void data_beat(int id, int beat);
    drive(1, beat_labels(id, beat), 16'($urandom), id, beat);
  endfunction

  function void junk_beat();
    drive(1, $urandom, 16'($urandom), -1, -1);
  endfunction

  function void packet(int opcode, int length, int index, logic [31:0] first, logic [31:0] second, int fault);
    logic [31:0] header;
    logic [31:0] payload [16];
    logic [31:0] check;
    logic [15:0] sign;
    header = {19'd0, 5'(index), 4'(length), 4'(opcode)};
    if (fault == FAULT_RESERVED)
      header = header | (32'd1 << (13 + $urandom_range(18)));
    payload[0] = first;
    payload[1] = second;
    for (int i = 2; i < 16; i++)
      payload[i] = $urandom;
    check = header;
    drive(0, header, HEADER_SYNC, -1, -1);
    for (int i = 0; i < length; i++) begin
      sign = 16'($urandom);
      if (fault == FAULT_HEADER_IN_PAYLOAD && i == 0)
        sign = HEADER_SYNC;
      check = check ^ payload[i];
      drive(0, payload[i], sign, -1, -1);
    end
    check = ~check;
    if (fault == FAULT_CHECK_VALUE)
      check = check ^ (32'd1 << $urandom_range(31));
    drive(0, check, fault == FAULT_CHECK_SYNC ? 16'h3CA4 : CHECK_SYNC, -1, -1);
  endfunction

  function void expect_packet(int outcome, string what);
    if (last_packet != outcome)
      fail($sformatf("bench: packet %s ended as %0d, meant %0d", what, last_packet, outcome));
  endfunction

  function void write_profile(int index, logic [45:0] word);
    packet(1, 2, index, word[31:0], {18'd0, word[45:32]}, FAULT_NONE);
    expect_packet(PACKET_APPLIED, "profile write");
  endfunction

  function void write_entry(int index, int profile);
    packet(2, 1, index, 32'(profile), 0, FAULT_NONE);
    expect_packet(PACKET_APPLIED, "schedule entry");
  endfunction

  function void write_length(int length);
    packet(3, 1, 0, 32'(length), 0, FAULT_NONE);
    expect_packet(PACKET_APPLIED, "schedule length");
  endfunction

  function void restart();
    packet(4, 0, 0, 0, 0, FAULT_NONE);
    expect_packet(PACKET_APPLIED, "restart");
  endfunction

  // Table index that holds this word
  function int find_profile(logic [45:0] word);
    for (int i = 0; i < 32; i++)
      if (table_known[i] && table_word[i] == word)
        return i;
    return -1;
  endfunction

  // Make the next block's schedule entry name this profile
  function void fix_profile(logic [45:0] word, int preferred);
    int index;
    index = int'(schedule[schedule_pointer]);
    if (table_known[index] && table_word[index] == word)
      return;
    index = find_profile(word);
    if (index < 0) begin
      index = preferred;
      write_profile(index, word);
    end
    if (int'(schedule[schedule_pointer]) != index)
      write_entry(schedule_pointer, index);
  endfunction

  // Send one block, with optional gaps and stray packets
  function void send_block(int id, logic [45:0] word, int gap_percent, int packet_percent);
    for (int beat = 0; beat < 8; beat++) begin
      if (beat > 0 && packet_percent > 0 && $urandom_range(99) < packet_percent)
        random_packet();
      if (beat == 7)
        fix_profile(word, int'(vector_head(id)[50:46]));
      while (beat > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent)
        idle(1);
      data_beat(id, beat);
    end
    if (blocks_sent % 32 == 0)
      note("progress");
  endfunction

  function void send_vector(int id);
    send_block(id, vector_word(id), 0, 0);
  endfunction

  // Valid packet of a random kind
  function void random_packet();
    int choice;
    int other;
    choice = $urandom_range(9);
    other = find_profile(vector_word($urandom_range(block_total - 1)));
    if (other < 0)
      other = $urandom_range(31);
    if (choice < 3) begin
      int index;
      int id;
      index = $urandom_range(31);
      id = $urandom_range(block_total - 1);
      write_profile(index, vector_word(id));
    end else if (choice < 6) begin
      write_entry($urandom_range(31), other);
    end else if (choice < 8) begin
      write_length($urandom_range(32, schedule_pointer + 1));
    end else begin
      restart();
    end
  endfunction

  // Full-rate block order, periodic in the profile
  function void make_plan(int limit);
    int period;
    int groups;
    logic [45:0] group_word [32];
    int group_members [32][$];
    int rounds;
    plan.delete();
    period = 0;
    for (int p = 1; p <= 32 && period == 0; p++) begin
      bit periodic;
      periodic = p <= block_total;
      for (int n = p; n < block_total && periodic; n++)
        if (!same_profile(vector_word(n), vector_word(n % p)))
          periodic = 0;
      if (periodic)
        period = p;
    end
    if (period > 0) begin
      for (int n = 0; n < block_total && n < limit; n++)
        plan.push_back(n);
      for (int s = 0; s < period; s++) begin
        plan_words[s] = vector_word(s);
        plan_index[s] = int'(vector_head(s)[50:46]);
      end
      plan_period = period;
      plan_in_order = 1;
      $display("plan: set order, schedule period %0d, %0d blocks", period, plan.size());
      return;
    end
    groups = 0;
    for (int n = 0; n < block_total; n++) begin
      int g;
      g = -1;
      for (int i = 0; i < groups; i++)
        if (same_profile(group_word[i], vector_word(n)))
          g = i;
      if (g < 0 && groups < 32) begin
        g = groups;
        group_word[groups] = vector_word(n);
        groups++;
      end
      if (g >= 0)
        group_members[g].push_back(n);
    end
    rounds = 0;
    for (int i = 0; i < groups; i++)
      if (group_members[i].size() > rounds)
        rounds = group_members[i].size();
    for (int r = 0; r < rounds; r++)
      for (int i = 0; i < groups; i++)
        plan.push_back(group_members[i][r % group_members[i].size()]);
    for (int s = 0; s < groups; s++) begin
      plan_words[s] = group_word[s];
      plan_index[s] = int'(vector_head(group_members[s][0])[50:46]);
    end
    plan_period = groups;
    plan_in_order = 0;
    $display("plan: regrouped by profile, schedule period %0d, %0d blocks", groups, plan.size());
  endfunction

  // Load the plan's profiles and schedule
  function void load_plan_schedule();
    int index [32];
    for (int s = 0; s < plan_period; s++) begin
      int preferred;
      bit taken;
      index[s] = find_profile(plan_words[s]);
      if (index[s] >= 0)
        continue;
      preferred = plan_index[s];
      for (int t = 0; t < s; t++)
        if (index[t] == preferred)
          preferred = -1;
      for (int i = 0; i < 32 && preferred < 0; i++) begin
        taken = 0;
        for (int t = 0; t < s; t++)
          if (index[t] == i)
            taken = 1;
        if (!taken)
          preferred = i;
      end
      index[s] = preferred;
      write_profile(index[s], plan_words[s]);
    end
    restart();
    write_length(plan_period);
    for (int s = 0; s < plan_period; s++)
      write_entry(s, index[s]);
    restart();
  endfunction

  // Next block of the plan with this profile
  function int pick_block(logic [45:0] word);
    for (int n = 0; n < plan.size(); n++) begin
      int id;
      id = plan[(pick_offset + n) % plan.size()];
      if (same_profile(vector_word(id), word)) begin
        pick_offset = (pick_offset + n + 1) % plan.size();
        return id;
      end
    end
    return -1;
  endfunction

  // Send blocks that the schedule already fits
  function void send_matching(int count);
    for (int n = 0; n < count; n++) begin
      int id;
      logic [4:0] index;
      index = schedule[schedule_pointer];
      id = table_known[index] ? pick_block(table_word[index]) : -1;
      if (id < 0) begin
        fail($sformatf("bench: no block in the plan for table entry %0d", index));
        return;
      end
      send_vector(id);
    end
  endfunction

  function void send_plan(int first, int count);
    for (int n = first; n < first + count && n < plan.size(); n++)
      send_vector(plan[n]);
  endfunction

  function void run_full_rate(int limit);
    make_plan(limit);
    load_plan_schedule();
    idle(4);
    send_plan(0, plan.size());
  endfunction

  function void run_profiles();
    int a;
    int b;

    // Set order, each profile written where the set changes it
    restart();
    write_length(4);
    for (int n = 0; n < block_total && n < max_blocks; n++)
      send_vector(n);
    idle(3);

    // Pick two fitting blocks of different profiles
    a = -1;
    b = -1;
    for (int n = 0; n < block_total; n++)
      if (!vector_head(n)[63]) begin
        if (a < 0)
          a = n;
        else if (b < 0 && !same_profile(vector_word(n), vector_word(a)))
          b = n;
      end
    if (a < 0 || b < 0) begin
      fail("profiles set has fewer than two fitting profiles");
      return;
    end
    note($sformatf("table entry 9 rewritten between blocks of vectors %0d and %0d", a, b));

    // Run entry 0 alone on table index 9
    restart();
    write_length(1);
    write_entry(0, 9);
    write_profile(9, vector_word(b));
    for (int n = 0; n < 12; n++) begin
      int id;
      id = n[0] ? b : a;

      // Check beat just before the last beat
      if (n[1]) begin
        for (int beat = 0; beat < 7; beat++)
          data_beat(id, beat);
        write_profile(9, vector_word(id));
        data_beat(id, 7);

      // Header just after the previous last beat
      end else begin
        write_profile(9, vector_word(id));
        for (int beat = 0; beat < 8; beat++)
          data_beat(id, beat);
      end
    end

    // Schedule entries and length changed around last beats
    note("schedule changes mid-stream");
    make_plan(64);
    load_plan_schedule();
    for (int s = plan_period; s < 32; s++)
      write_entry(s, int'(schedule[s % plan_period]));
    for (int n = 0; n < 48; n++) begin
      int change;
      int entry;
      int target;
      int index;
      int id;
      change = $urandom_range(2);
      entry = $urandom_range(schedule_length - 1);
      target = int'(schedule[$urandom_range(schedule_length - 1)]);
      index = int'(schedule[schedule_pointer]);
      if (n[0] && change == 0)
        index = int'(schedule[0]);
      else if (n[0] && change == 1 && entry == schedule_pointer)
        index = target;
      id = pick_block(table_word[index]);
      if (id < 0) begin
        fail($sformatf("bench: no block in the plan for table entry %0d", index));
        return;
      end
      for (int beat = 0; beat < 7; beat++)
        data_beat(id, beat);
      if (n[0])
        schedule_change(change, entry, target);
      data_beat(id, 7);
      if (!n[0])
        schedule_change(change, entry, target);
    end
  endfunction

  function void schedule_change(int change, int entry, int target);
    if (change == 0)
      restart();
    else if (change == 1)
      write_entry(entry, target);
    else
      write_length($urandom_range(32, schedule_pointer + 1));
  endfunction

  function void run_gaps();
    int count;
    count = block_total < max_blocks ? block_total : max_blocks;
    for (int n = 0; n < count; n++) begin
      send_block(n, vector_word(n), 30, 20);
      if ($urandom_range(3) == 0)
        idle($urandom_range(12, 1));
      if ($urandom_range(5) == 0)
        random_packet();
    end

    // Repeat the set until every block has met all 16 engines
    note("set repeated over every partition and engine");
    for (int pass = 1; pass < 16; pass++) begin
      for (int n = 0; n < count; n++)
        send_vector(n);
      if (count % 16 == 0)
        send_vector(0);
    end
  endfunction

  // Table index in the schedule that holds another profile
  function int other_index();
    logic [4:0] index;
    index = schedule[schedule_pointer];
    for (int s = 0; s < schedule_length; s++)
      if (!same_profile(table_word[schedule[s]], table_word[index]))
        return int'(schedule[s]);
    return -1;
  endfunction

  function void run_bad_packets();
    int index;
    int other;
    int entry;
    logic [45:0] harm;
    logic [31:0] header;
    logic [31:0] check;
    make_plan(max_blocks);
    if (plan_period < 2) begin
      fail("bad_packets needs a set with at least two profiles");
      return;
    end
    load_plan_schedule();
    idle(2);
    send_matching(2 * plan_period);

    // Each dropped packet would change the next block's profile
    for (int trial = 0; trial < 15; trial++) begin
      if (schedule_pointer == 0)
        send_matching(1);
      index = int'(schedule[schedule_pointer]);
      other = other_index();
      entry = schedule_pointer;
      harm = table_word[other];
      note($sformatf("bad packet case %0d", trial));
      case (trial)
        0: packet(1, 2, index, harm[31:0], {18'd0, harm[45:32]}, FAULT_CHECK_VALUE);
        1: packet(1, 2, index, harm[31:0], {18'd0, harm[45:32]}, FAULT_CHECK_SYNC);
        2: packet(1, 1, index, harm[31:0], 0, FAULT_NONE);
        3: packet(1, 3, index, harm[31:0], {18'd0, harm[45:32]}, FAULT_NONE);
        4: packet(5, 2, index, harm[31:0], {18'd0, harm[45:32]}, FAULT_NONE);
        5: packet(1, 2, index, harm[31:0], {18'd0, harm[45:32]}, FAULT_RESERVED);
        6: packet(2, 1, entry, other, 0, FAULT_CHECK_VALUE);
        7: packet(6, 1, entry, other, 0, FAULT_NONE);
        8: packet(3, 1, 0, 0, 0, FAULT_NONE);
        9: packet(3, 1, 0, 33, 0, FAULT_NONE);
        10: packet(4, 1, 0, 0, 0, FAULT_NONE);
        11: packet(9, 2, index, harm[31:0], {18'd0, harm[45:32]}, FAULT_NONE);
        12: packet(2, 2, entry, other, other, FAULT_NONE);
        13: packet(12, 0, 0, 0, 0, FAULT_NONE);
        default: packet(0, 2, index, harm[31:0], {18'd0, harm[45:32]}, FAULT_NONE);
      endcase
      expect_packet(PACKET_DROPPED, $sformatf("bad case %0d", trial));
      send_matching(plan_period + 1);
    end

    // Data beat inside a profile write, rest of the packet after it
    for (int trial = 0; trial < 4; trial++) begin
      int id;
      note($sformatf("data beat inside packet, case %0d", trial));
      index = int'(schedule[schedule_pointer]);
      other = other_index();
      harm = table_word[other];
      id = pick_block(table_word[index]);
      header = {19'd0, 5'(index), 4'd2, 4'd1};
      check = ~(header ^ harm[31:0] ^ {18'd0, harm[45:32]});
      for (int beat = 0; beat < 8; beat++) begin
        if (beat == 2 + trial) begin
          drive(0, header, HEADER_SYNC, -1, -1);
          if (trial[0])
            drive(0, harm[31:0], idle_sign(), -1, -1);
          data_beat(id, beat);
          if (last_packet != PACKET_CUT)
            fail("bench: packet was not cut by a data beat");
          if (!trial[0])
            drive(0, harm[31:0], idle_sign(), -1, -1);
          drive(0, {18'd0, harm[45:32]}, idle_sign(), -1, -1);
          drive(0, check, CHECK_SYNC, -1, -1);
        end else begin
          data_beat(id, beat);
        end
      end
      send_matching(plan_period);
    end

    // Header sync word on a payload beat is payload
    note("header sync word on a payload beat");
    other = other_index();
    harm = table_word[other];
    packet(1, 2, 20, harm[31:0], {18'd0, harm[45:32]}, FAULT_HEADER_IN_PAYLOAD);
    expect_packet(PACKET_APPLIED, "header sync in payload");
    write_entry(schedule_pointer, 20);
    send_matching(2 * plan_period);
  endfunction

  // Profile word that matches a block's own label counts
  function logic [45:0] counts_of(int id, int k);
    logic [45:0] word;
    logic [255:0] labels;
    word = '0;
    labels = vector_labels(id);
    for (int i = 0; i < 128; i++)
      word[8*labels[2*i +: 2] +: 8] = word[8*labels[2*i +: 2] +: 8] + 8'd1;
    word[39:32] = 8'(k);
    return word;
  endfunction

  // Derived profiles that make a block misfit
  function void run_misfit();
    int good;
    int label;
    int donor;
    logic [45:0] first_label;
    logic [45:0] wrapped;
    logic [45:0] wide_k;
    int remaining;

    run_full_rate(max_blocks);
    idle(2);

    // Move the count of a fitting block's first label elsewhere
    good = -1;
    for (int n = 0; n < block_total && good < 0; n++)
      if (!vector_head(n)[63])
        good = n;
    if (good < 0) begin
      fail("misfit set has no fitting block");
      return;
    end
    first_label = vector_word(good);
    label = int'(vector_labels(good)[1:0]);
    donor = label == 0 ? 1 : 0;
    first_label[8*donor +: 8] = first_label[8*donor +: 8] + first_label[8*label +: 8];
    first_label[8*label +: 8] = 0;
    wrapped = counts_of(1, 64);
    remaining = 256;
    for (int a = 0; a < 4; a++) begin
      int add;
      add = 255 - int'(wrapped[8*a +: 8]);
      if (add > remaining)
        add = remaining;
      wrapped[8*a +: 8] = wrapped[8*a +: 8] + 8'(add);
      remaining = remaining - add;
    end
    wide_k = counts_of(2, 250);
    note("derived misfits: first label, counts that wrap to 128, k of 250");

    // Four entries, full rate
    write_profile(27, vector_word(good));
    write_profile(28, first_label);
    write_profile(29, wrapped);
    write_profile(30, wide_k);
    restart();
    write_length(4);
    write_entry(0, 27);
    write_entry(1, 28);
    write_entry(2, 29);
    write_entry(3, 30);
    restart();
    for (int round = 0; round < 4; round++) begin
      send_block(good, vector_word(good), 0, 0);
      send_block(good, first_label, 0, 0);
      send_block(1, wrapped, 0, 0);
      send_block(2, wide_k, 0, 0);
    end
  endfunction

  function void run_reset_core();
    int id;
    logic [45:0] word_zero;
    make_plan(max_blocks);
    if (plan_period < 3) begin
      fail("reset_core needs a set with at least three profiles");
      return;
    end
    word_zero = plan_words[1];

    for (int round = 0; round < 2; round++) begin

      // Table index 0 holds a profile that no entry names
      write_profile(0, word_zero);
      write_profile(1, plan_words[0]);
      write_profile(2, plan_words[2]);
      restart();
      write_length(2);
      write_entry(0, 1);
      write_entry(1, 2);
      restart();
      idle(2);
      send_matching(80);

      // Reset after the fourth beat of a block
      id = pick_block(plan_words[0]);
      for (int beat = 0; beat < 4; beat++)
        data_beat(id, beat);
      note("rst_n asserted in mid-traffic");
      core_reset(round == 0 ? 6 : 4);

      // Beats at r and r+1 are ignored
      junk_beat();
      junk_beat();
      note("rst_n released");

      // First accepted beat starts a block, then a packet
      if (round == 0) begin
        send_block(pick_block(word_zero), word_zero, 0, 0);
        write_entry(1, 2);
        send_block(pick_block(word_zero), word_zero, 0, 0);
        send_block(pick_block(word_zero), word_zero, 0, 0);
      end else begin
        write_profile(0, plan_words[2]);
        send_block(pick_block(plan_words[2]), plan_words[2], 0, 0);
        send_block(pick_block(plan_words[2]), plan_words[2], 0, 0);
      end
      for (int n = 0; n < 12; n++)
        send_block(plan[n], vector_word(plan[n]), 10, 0);
      idle(12);
    end
  endfunction

  // Pulse test_rst_n and visit shift mode without test_shift in traffic. The
  // ring stays parked, so no group takes a clock edge in shift mode and every
  // record must come out as usual.
  function void run_reset_test();
    make_plan(max_blocks);
    load_plan_schedule();
    idle(4);
    for (int n = 0; n < plan.size(); n++) begin
      if (n % 24 == 12)
        set_test_rst(0);
      if (n % 24 == 14) begin
        set_test_rst(1);
        note("test_rst_n pulsed");
      end
      if (n % 24 == 18) begin
        set_shift_visit(1);
        note("shift mode visited in every low phase of clk");
      end
      if (n % 24 == 22)
        set_shift_visit(0);
      send_vector(plan[n]);
    end
  endfunction

  function void run_bist_traffic();
    make_plan(max_blocks);
    load_plan_schedule();
    idle(2);
    send_plan(0, 80);
    loaded_index = int'(schedule[0]);
  endfunction

  // Zeroed table gives a misfit with k of 0, then reload
  function void run_after_bist();
    write_entry(0, loaded_index);
    send_block(plan[0], '0, 0, 0);
    idle(3);
    note("tables reloaded");
    load_plan_schedule();
    send_plan(0, 64);
  endfunction

  // Send a second set in its own order after a core reset. A set that
  // repeats its profiles gets a matching schedule and goes at full rate. Any
  // other set keeps the one entry that the reset leaves, and a profile write
  // is placed before the last beat of each block that changes the word.
  function void run_second_set();
    note($sformatf("core reset, then set %s in order", set_name));
    core_reset(4);
    idle(2);
    make_plan(block_total);
    if (plan_in_order) begin
      load_plan_schedule();
      idle(4);
    end
    for (int n = 0; n < block_total; n++)
      send_vector(n);
  endfunction

  // Send each block of the set at full rate in capture mode. Test mode covers
  // a core reset and the first CAPTURE_SPAN edges after it, while the sign
  // delay line still masks its rows, so the records leave in func mode. Each
  // block repeats one label word and its profile is the only one written since
  // the reset, so the block queue and table bypasses return what the SRAMs hold.
  function void run_capture();
    longint release_edge;
    longint last_block;
    for (int id = 0; id < block_total - 1; id++) begin
      note($sformatf("capture mode, %0d blocks of vector %0d", CAPTURE_BLOCKS, id));
      set_test_mode(1);
      idle(2);
      core_reset(4);
      release_edge = next_sample;
      idle(2);

      // Write the profile and send the blocks
      write_profile(0, vector_word(id));
      for (int n = 0; n < CAPTURE_BLOCKS; n++)
        send_vector(id);
      last_block = last_drive_edge;
      if (next_sample > release_edge + CAPTURE_SPAN)
        fail($sformatf("bench: capture traffic runs %0d edges past the window", next_sample - release_edge - CAPTURE_SPAN));

      // Return to func mode and wait for the records
      while (next_sample < release_edge + CAPTURE_SPAN)
        idle(1);
      set_test_mode(0);
      note("func mode");
      while (next_sample < last_block + LATENCY + 12)
        idle(1);
    end
    run_capture_queue(block_total - 1);
    run_capture_traffic();
  endfunction

  // Give two capture pulses in full-rate traffic while records leave, go on
  // in func mode and apply the core reset there. The outputs are undefined
  // from the first capture edge until the reset, and every check of the
  // design must hold throughout. The blocks after the reset must be exact.
  function void run_capture_traffic();
    int id;
    longint first;
    for (int round = 0; round < 4; round++) begin
      id = round % (block_total - 1);
      note($sformatf("capture pulses in traffic, round %0d", round));
      for (int n = 0; n < 100; n++)
        send_vector(id);
      first = next_sample + 3;
      for (int beat = 0; beat < 8; beat++) begin
        if (beat == 3)
          set_test_mode(1);
        if (beat == 5)
          set_test_mode(0);
        data_beat(id, beat);
      end
      for (int n = 0; n < 50; n++)
        send_vector(id);
      idle(100 * round);
      drop_records_after(first - 1);
      add_quiet(first, next_sample + 3);
      bist_quiet.push_back('{first, next_sample + 3});
      core_reset(4);
      for (int i = 0; i < 32; i++)
        table_known[i] = 0;
      junk_beat();
      junk_beat();
    end
    for (int n = 0; n < 16; n++)
      send_vector(n % (block_total - 1));
  endfunction

  // Read results in capture mode, where the output queue returns the word on
  // its write data. Every word written since the reset is zero, so the reads
  // must return zero as well. Test mode covers the result reads of a lone
  // block but not the read of its last sign row.
  function void run_capture_queue(int id);
    longint last_block;
    if (vector_data(id) != 0 || word_k(vector_word(id)) <= 192) begin
      fail($sformatf("capture set: vector %0d does not carry four zero data words", id));
      return;
    end
    note($sformatf("output queue read in capture mode, vector %0d", id));
    core_reset(4);
    idle(2);
    write_profile(0, vector_word(id));

    // Fill every write FIFO entry with zero words
    for (int n = 0; n < 64; n++)
      send_vector(id);

    // One lone block for each partition
    for (int n = 0; n < 4; n++) begin
      send_vector(id);
      last_block = last_drive_edge;
      while (next_sample < last_block + QUEUE_FROM)
        idle(1);
      set_test_mode(1);
      while (next_sample < last_block + QUEUE_TO)
        idle(1);
      set_test_mode(0);
      while (next_sample < last_block + LATENCY + 12)
        idle(1);
    end
  endfunction

  // Restarts at full rate, the packet alternately between and inside blocks
  function void run_restart();
    make_plan(max_blocks);
    if (plan_period < 3)
      fail("restart needs a set with at least three profiles");
    load_plan_schedule();
    idle(2);
    for (int n = 0; n < plan.size() / 2; n++) begin
      int id;
      id = pick_block(plan_words[0]);
      if (n > 0 && n[0])
        restart();
      for (int beat = 0; beat < 8; beat++) begin
        if (n > 0 && !n[0] && beat == 3)
          restart();
        data_beat(id, beat);
      end
      send_block(pick_block(plan_words[1]), plan_words[1], 0, 0);
    end
  endfunction

endclass

module firn_ddm_tb;
  localparam int VECTOR_LINES = firn_ddm_bench::VECTOR_LINES;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_label;
  logic [15:0] in_sign;
  logic        out_valid;
  logic        out_start;
  logic        out_misfit;
  logic [63:0] out_data;
  logic        test_clk;
  logic        test_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        test_shift;
  logic [105:0] scan_in;
  logic [105:0] scan_out;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  firn_ddm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_label   (in_label),
    .in_sign    (in_sign),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_misfit (out_misfit),
    .out_data   (out_data),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .test_shift (test_shift),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  firn_ddm_bench bench;
  real period_ns;
  string test_name;
  string second_set;
  longint edge_count = 0;
  longint watchdog_cycles = 60000;
  logic [63:0] vectors [VECTOR_LINES];

  // Static test inputs
  initial begin
    rst_n = 0;
    bist_start = 0;
    test_rst_n = 1;
    in_valid = 0;
    in_label = '0;
    in_sign = '0;
    test_mode = 0;
    scan_en = 0;
    test_shift = 0;
    scan_in = '0;
  end

  // Clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns * 0.5);
      edge_count = edge_count + 1;
      clk = 1;
      #(period_ns * 0.5);
      clk = 0;
    end
  end

  initial begin
    test_clk = 0;
    forever #1.0 test_clk = ~test_clk;
  end

  // Driver, a quarter period after each edge
  initial begin
    firn_ddm_bench::beat_t item;
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      if (bench != null && bench.beat_queue.size() > 0) begin
        item = bench.beat_queue.pop_front();
        in_valid = item.valid;
        in_label = item.label;
        in_sign = item.sign;
        rst_n = item.rst_n;
        bist_start = item.bist_start;
        test_rst_n = item.test_rst_n;
        if (item.note == "progress")
          $display("[%0d] %0d records checked, %0d mismatches", edge_count + 1, bench.records_checked, bench.errors);
        else if (item.note != "")
          $display("[%0d] %s", edge_count + 1, item.note);

        // Change test_mode only while clk is low
        if (item.test_mode != test_mode) begin
          #(period_ns * 0.5);
          test_mode = item.test_mode;

        // Enter and leave shift mode within the low phase, ring parked
        end else if (item.shift_visit) begin
          #(period_ns * 0.35);
          test_mode = 1;
          #(period_ns * 0.05);
          scan_en = 1;
          #(period_ns * 0.1);
          scan_en = 0;
          #(period_ns * 0.05);
          test_mode = item.test_mode;
        end
      end else begin
        in_valid = 0;
        in_label = '0;
        in_sign = '0;
      end
    end
  end

  // Sampler, just before each edge
  initial begin
    forever begin
      @(negedge clk);
      #(period_ns * 0.4);
      if (bench != null) begin
        bench.check_outputs(edge_count + 1, out_valid, out_start, out_misfit, out_data);
        bench.check_bist(edge_count + 1, bist_done, bist_fail);
      end
    end
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (edge_count >= watchdog_cycles);
    $display("watchdog: no end after %0d cycles", edge_count);
    $display("BENCH FAIL");
    $finish;
  end

  // Wait until every queued beat is on the pins
  task automatic settle();
    do begin
      @(posedge clk);
      #(period_ns * 0.5);
    end while (bench.beat_queue.size() > 0);
    if (bench.packet_open)
      bench.fail("bench: packet left open");
    bench.next_sample = edge_count + 2;
  endtask

  // Idle until every expected record is out
  task automatic drain();
    longint last;
    settle();
    last = bench.last_drive_edge + bench.LATENCY + 16;
    if (bench.expected.size() > 0 && bench.expected[bench.expected.size() - 1].start + 8 > last)
      last = bench.expected[bench.expected.size() - 1].start + 8;
    while (edge_count < last)
      @(posedge clk);
    settle();
  endtask

  task automatic load_vectors();
    string path;
    int fd;
    path = {"tests/cases/", bench.set_name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);
    vectors[0] = '1;
    $readmemh(path, vectors);
    if (vectors[0] == '1 || vectors[0] < 1 || vectors[0] > firn_ddm_bench::MAX_BLOCKS) begin
      $display("%s: block count %0d is unusable", path, vectors[0]);
      $display("BENCH FAIL");
      $finish;
    end
    bench.block_total = int'(vectors[0]);
    for (int i = 0; i < 1 + 9 * bench.block_total; i++)
      bench.vectors[i] = vectors[i];
    bench.check_vectors();
    $display("loaded %s: %0d blocks", path, bench.block_total);
  endtask

  // BIST run over junk data beats
  task automatic run_bist_cycle(int data_beats);
    bench.start_bist(data_beats);
    settle();
    while (bench.bist_state != firn_ddm_bench::BIST_DONE && edge_count < bench.bist_start_edge + firn_ddm_bench::BIST_LIMIT + 64)
      @(posedge clk);
    settle();
    if (bench.bist_state != firn_ddm_bench::BIST_DONE) begin
      bench.fail($sformatf("bist_done did not rise within %0d cycles", firn_ddm_bench::BIST_LIMIT));
      return;
    end
    $display("[%0d] BIST done after %0d cycles, bist_fail %0d", edge_count, bench.bist_done_edge - bench.bist_start_edge, bench.bist_fail_seen);
    bench.after_bist();
  endtask

  task automatic report_workload();
    int first;
    int last;
    first = 8;
    last = bench.record_edges.size() - 9;
    if (last - first < 16) begin
      bench.fail($sformatf("too few records (%0d) for a steady-state window", bench.record_edges.size()));
      return;
    end
    $display("FIGURE amplitudes_per_cycle %0.3f", 128.0 * (last - first) / real'(bench.record_edges[last] - bench.record_edges[first]));
    $display("FIGURE busy_from_ns %0.1f", (bench.record_edges[first] - 0.5) * period_ns);
    $display("FIGURE busy_to_ns %0.1f", (bench.record_edges[last] - firn_ddm_bench::LATENCY - 0.5) * period_ns);
    if (bench.latency_count != bench.blocks_sent)
      bench.fail($sformatf("latency measured on %0d records of %0d blocks", bench.latency_count, bench.blocks_sent));
    else if (bench.latency_low != bench.latency_high)
      bench.fail($sformatf("latency varies from %0d to %0d cycles", bench.latency_low, bench.latency_high));
    else
      $display("FIGURE latency_cycles %0d", bench.latency_low);
  endtask

  initial begin
    int seed;
    real clock_period;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 1.0;
    bench = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "profiles": bench.set_name = "profiles";
      "gaps": bench.set_name = "edge";
      "misfit": bench.set_name = "misfit";
      "outq_worst": bench.set_name = "outq_worst";
      "capture": bench.set_name = "capture";
      default: bench.set_name = "workload";
    endcase
    void'($value$plusargs("set=%s", bench.set_name));
    bench.max_blocks = test_name == "workload" ? 256 : 128;
    void'($value$plusargs("blocks=%d", bench.max_blocks));
    #(clock_period * 0.1);
    $display("test %s, set %s, clk period %0.3f ns, seed %0d", test_name, bench.set_name, clock_period, seed);

    if (test_name != "bist_fault")
      load_vectors();
    bench.power_up();

    bench.measure_latency = test_name == "workload";
    case (test_name)
      "workload": bench.run_full_rate(bench.max_blocks);
      "capture": bench.run_capture();
      "profiles": bench.run_profiles();
      "gaps": bench.run_gaps();
      "bad_packets": bench.run_bad_packets();
      "misfit": bench.run_misfit();
      "reset_core": bench.run_reset_core();
      "reset_test": bench.run_reset_test();
      "outq_worst": bench.run_full_rate(bench.max_blocks);
      "restart": bench.run_restart();
      "bist": begin
        bench.run_bist_traffic();
        settle();
        $display("[%0d] bist_start raised in traffic", edge_count);
        run_bist_cycle(600);
        bench.run_after_bist();
        drain();
        bench.core_reset(5);
        bench.idle(4);
      end
      "bist_fault": begin
        bench.bist_expect_fail = 1;
        bench.idle(4);
        settle();
        run_bist_cycle(200);
        bench.idle(16);
      end
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    // Follow with a second set
    if ($value$plusargs("also=%s", second_set)) begin
      drain();
      bench.set_name = second_set;
      load_vectors();
      if (second_set == "capture")
        bench.run_capture();
      else
        bench.run_second_set();
    end
    drain();
    if (test_name == "workload")
      report_workload();

    if (bench.expected.size() > 0)
      bench.fail($sformatf("%0d records still expected at the end", bench.expected.size()));
    if (test_name != "bist_fault" && bench.records_checked == 0)
      bench.fail("no record was checked");
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d blocks sent, %0d records checked, %0d seen, %0d mismatches", bench.blocks_sent, bench.records_checked, bench.records_seen, bench.errors);
    if (bench.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
