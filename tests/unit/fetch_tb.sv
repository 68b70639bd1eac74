module fetch_tb;
  import gather_pkg::*;

  parameter int NUM_TAGS = 64;

  localparam int RECORDS = NUM_TAGS / 4;
  localparam int LATENCY_BOUND = 8;
  localparam int STALL_LIMIT = 20000;

  typedef int unsigned unsigned_t;
  typedef longint unsigned wide_t;

  typedef struct {
    logic [33:0] line;
    int          record;
    bit          second;
  } request_t;

  typedef struct {
    logic [33:0] line;
    longint      start;
    bit          straddle;
  } watch_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // sorter side
  logic         batch_valid = 1'b0;
  logic         batch_ready;
  logic [10:0]  batch_count = '0;
  logic [33:0]  batch_offset_line = '0;
  logic [33:0]  batch_data_line = '0;
  logic         pair_release;
  logic         fetch_read;
  logic [7:0]   fetch_address;
  logic [255:0] fetch_data = '0;

  // between the units
  logic                   offset_request_valid;
  logic                   offset_request_ready;
  logic [33:0]            offset_request_line;
  logic [RECORD_BITS-1:0] offset_request_record;
  logic                   offset_request_second;
  logic                   row_valid;
  logic                   row_ready;
  row_t                   row;

  // compactor side
  logic                   offset_landed = 1'b0;
  logic [RECORD_BITS-1:0] offset_landed_record = '0;
  logic                   offset_landed_second = 1'b0;
  logic [6:0]             offset_landed_slot = '0;
  logic                   offset_landed_error = 1'b0;
  logic                   extract_read;
  logic [6:0]             extract_slot;
  logic                   extract_grant;
  logic [511:0]           extract_data = '0;
  logic                   line_valid;
  logic [511:0]           line_data;
  logic                   line_offset;
  logic [6:0]             line_index;
  logic                   line_error;
  logic [1:0]             slot_freed = '0;
  logic                   string_valid;
  logic                   string_ready = 1'b0;
  row_t                   string_row;
  logic                   offset_error;
  logic                   offset_busy;
  logic                   read_error;
  logic                   byte_busy;

  // fabric side
  logic         rd_arvalid;
  logic         rd_arready = 1'b0;
  logic [39:0]  rd_araddr;
  logic [6:0]   rd_arid;
  logic         rd_rvalid = 1'b0;
  logic         rd_rready;
  logic [511:0] rd_rdata = '0;
  logic [6:0]   rd_rid = '0;
  logic [1:0]   rd_rresp = '0;

  offset_fetcher #(.NUM_TAGS(NUM_TAGS)) offset_unit (
    .clk                   (clk),
    .rst                   (rst),
    .batch_valid           (batch_valid),
    .batch_ready           (batch_ready),
    .batch_count           (batch_count),
    .batch_offset_line     (batch_offset_line),
    .batch_data_line       (batch_data_line),
    .pair_release          (pair_release),
    .fetch_read            (fetch_read),
    .fetch_address         (fetch_address),
    .fetch_data            (fetch_data),
    .offset_request_valid  (offset_request_valid),
    .offset_request_ready  (offset_request_ready),
    .offset_request_line   (offset_request_line),
    .offset_request_record (offset_request_record),
    .offset_request_second (offset_request_second),
    .offset_landed         (offset_landed),
    .offset_landed_record  (offset_landed_record),
    .offset_landed_second  (offset_landed_second),
    .offset_landed_slot    (offset_landed_slot),
    .offset_landed_error   (offset_landed_error),
    .extract_read          (extract_read),
    .extract_slot          (extract_slot),
    .extract_grant         (extract_grant),
    .extract_data          (extract_data),
    .row_valid             (row_valid),
    .row_ready             (row_ready),
    .row                   (row),
    .offset_error          (offset_error),
    .busy                  (offset_busy)
  );

  byte_fetcher #(.NUM_TAGS(NUM_TAGS)) byte_unit (
    .clk                   (clk),
    .rst                   (rst),
    .row_valid             (row_valid),
    .row_ready             (row_ready),
    .row                   (row),
    .offset_request_valid  (offset_request_valid),
    .offset_request_ready  (offset_request_ready),
    .offset_request_line   (offset_request_line),
    .offset_request_record (offset_request_record),
    .offset_request_second (offset_request_second),
    .rd_arvalid            (rd_arvalid),
    .rd_arready            (rd_arready),
    .rd_araddr             (rd_araddr),
    .rd_arid               (rd_arid),
    .rd_rvalid             (rd_rvalid),
    .rd_rready             (rd_rready),
    .rd_rdata              (rd_rdata),
    .rd_rid                (rd_rid),
    .rd_rresp              (rd_rresp),
    .line_valid            (line_valid),
    .line_data             (line_data),
    .line_offset           (line_offset),
    .line_index            (line_index),
    .line_error            (line_error),
    .slot_freed            (slot_freed),
    .string_valid          (string_valid),
    .string_ready          (string_ready),
    .string_row            (string_row),
    .read_error            (read_error),
    .busy                  (byte_busy)
  );

  always #5 clk = !clk;

  // run state
  int unsigned random_state;
  longint      cycle;
  int          cycles_out_of_reset;
  longint      last_progress;
  int          errors;

  // knobs of the current phase
  int ar_ready_percent;
  int grant_percent;
  int string_ready_percent;
  int consume_percent;
  int byte_error_percent;
  int latency_low;
  int latency_high;
  int return_gap;
  bit latency_mode;
  bit long_strings;

  // current batch
  int          batch_size;
  logic [31:0] sorted_row [1024];
  logic [9:0]  sorted_pos [1024];
  int          pos_index [1024];
  bit          pos_seen [1024];
  int          rows_seen;
  int          group_first [longint];
  int          group_last [longint];
  bit          group_requested [longint];
  int          groups_requested;
  logic [33:0] column_offset_line;
  logic [33:0] column_data_line;
  logic [31:0] offset_start;
  logic [31:0] line_start [longint];
  int          line_users [logic [33:0]];
  int unsigned batch_seed;
  bit          bump_enable;
  bit          line_error_enable;
  bit          launch_pending;
  bit          batch_in_hand;
  bit          expect_last;
  bit          batch_finished;
  int          quad_total;

  // records as seen at the request port
  longint      record_line [RECORDS];
  bit          record_two [RECORDS];
  int          record_first_index [RECORDS];
  int          record_back [RECORDS];

  // expectations at the fabric and compactor
  request_t    offset_queue [$];
  logic [33:0] byte_expected [$];
  row_t        rows_out [$];
  watch_t      watches [$];

  // fabric model
  bit           tag_busy [NUM_TAGS];
  bit           tag_is_offset [NUM_TAGS];
  int           tag_record [NUM_TAGS];
  bit           tag_second [NUM_TAGS];
  logic [6:0]   tag_number [NUM_TAGS];
  longint       tag_due [NUM_TAGS];
  logic [511:0] tag_data [NUM_TAGS];
  logic [1:0]   tag_response [NUM_TAGS];
  bit           tag_on_bus [NUM_TAGS];
  int           outstanding;
  int           outstanding_offset;
  int           byte_lines_issued;
  longint       last_return;
  bit           previous_arvalid;
  bit           previous_arready;
  logic [39:0]  previous_araddr;
  logic [6:0]   previous_arid;

  // R beat captured last cycle, for the line check
  bit           returned_valid;
  bit           returned_offset;
  logic [6:0]   returned_index;
  logic [511:0] returned_data;
  bit           returned_error;

  // compactor model
  bit           slot_used [128];
  bit           slot_offset [128];
  logic [511:0] slot_data [128];
  int           slots_in_use;
  int           byte_slot [128];
  bit           byte_landed [128];
  logic [6:0]   consume_number = '0;
  longint       lines_announced;
  longint       lines_consumed;
  bit           grant_enable;

  // counts
  int expected_offset_errors;
  int offset_errors_seen;
  int expected_read_errors;
  int read_errors_seen;
  int rows_total;
  int byte_lines_total;
  int most_outstanding;
  int most_offset_outstanding;
  int most_slots;
  int latency_measured;
  int latency_straddle;
  int latency_worst;
  int random_measured;
  int random_within;
  int random_worst;

  // values driven at the next edge
  logic         next_batch_valid;
  logic [10:0]  next_batch_count;
  logic         next_rd_arready;
  logic         next_rd_rvalid;
  logic [6:0]   next_rd_rid;
  logic [511:0] next_rd_rdata;
  logic [1:0]   next_rd_rresp;
  logic [255:0] next_fetch_data;
  logic         next_landed;
  logic [4:0]   next_landed_record;
  logic         next_landed_second;
  logic [6:0]   next_landed_slot;
  logic         next_landed_error;
  logic [511:0] next_extract_data;
  logic [1:0]   next_slot_freed;
  logic         next_string_ready;

  assign extract_grant = extract_read && grant_enable;

  function automatic void fail(input string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % unsigned_t'(limit));
  endfunction

  function automatic longint pick(input int low, input int high);
    int value;
    value = low + below(high - low + 1);
    return longint'(value);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic int unsigned mix(input longint value, input int unsigned salt, input int unsigned seed);
    wide_t hash;
    hash = wide_t'(value) * 64'h9E3779B97F4A7C15;
    hash ^= {salt, seed};
    hash ^= hash >> 29;
    hash *= 64'hBF58476D1CE4E5B9;
    hash ^= hash >> 32;
    return hash[31:0];
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = next_random();
    return value;
  endfunction

  // column contents
  function automatic logic [31:0] piece(input longint line, input int lane);
    int unsigned hash;
    hash = mix(line, 32'(lane), batch_seed);

    // strings of at most four lines leave the AR channel free between records
    if (latency_mode)
      return 32'(1 + hash % 150);
    if (hash % 100 < (long_strings ? 30 : 4))
      return 32'(200 + (hash >> 8) % 1800);
    if (hash % 100 < 14)
      return 32'd0;
    if (hash % 100 < 50)
      return 32'(1 + (hash >> 8) % 12);
    if (hash % 100 < 92)
      return 32'(13 + (hash >> 8) % 52);
    return 32'(65 + (hash >> 8) % 135);
  endfunction

  // bumps make decreasing and overlong offset pairs
  function automatic bit small_bump(input longint row_number);
    return bump_enable && mix(row_number, 77, batch_seed) % 29 == 0;
  endfunction

  // a small bump next to a large one would make a legal string of almost 2^31 bytes
  function automatic bit large_bump(input longint row_number);
    return bump_enable && mix(row_number, 78, batch_seed) % 97 == 0 && !small_bump(row_number) && !small_bump(row_number - 1);
  endfunction

  function automatic logic [31:0] offset_of(input longint row_number);
    longint      line;
    logic [31:0] value;
    line = row_number >> 4;
    value = line_start[line];
    for (int lane = 0; lane < int'(row_number & 15); lane++)
      value += piece(line, lane);
    if (small_bump(row_number))
      value += 32'd5000;
    else if (large_bump(row_number))
      value += 32'h8000_0000;
    return value;
  endfunction

  // offsets run on from line to line across the batch's span
  function automatic void build_offsets();
    longint      first;
    longint      last;
    logic [31:0] value;
    line_start.delete();
    if (batch_size == 0)
      return;
    first = longint'(sorted_row[0]) >> 4;
    last = (longint'(sorted_row[batch_size - 1]) >> 4) + 1;
    value = offset_start;
    for (longint line = first; line <= last; line++) begin
      line_start[line] = value;
      for (int lane = 0; lane < 16; lane++)
        value += piece(line, lane);
    end
  endfunction

  function automatic logic [511:0] offset_line_data(input longint line);
    logic [511:0] value;
    for (int lane = 0; lane < 16; lane++)
      value[32 * lane +: 32] = offset_of(line * 16 + longint'(lane));
    return value;
  endfunction

  function automatic logic [511:0] byte_line_data(input logic [33:0] line);
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = mix(longint'(line), 32'(word), 32'd4242);
    return value;
  endfunction

  function automatic bit line_fails(input longint line);
    return line_error_enable && mix(line, 99, batch_seed) % 11 == 0;
  endfunction

  function automatic void expect_row(input int index, output logic [30:0] length, output logic [39:0] address, output bit bad, output bit failed);
    longint      row_number;
    logic [31:0] start;
    logic [31:0] finish;
    longint      difference;
    row_number = longint'(sorted_row[index]);
    start = offset_of(row_number);
    finish = offset_of(row_number + 1);
    difference = longint'($signed(finish)) - longint'($signed(start));
    failed = line_fails(row_number >> 4) || (row_number & 15) == 15 && line_fails((row_number >> 4) + 1);
    bad = difference < 0 || difference > 2147483647;
    length = bad || failed ? '0 : difference[30:0];
    address = {column_data_line, 6'b0} + {8'b0, start};
  endfunction

  function automatic int line_count(input row_t value);
    if (value.last || value.dup || value.len == '0)
      return 0;
    return int'((32'(value.addr[5:0]) + 32'(value.len) + 32'd63) >> 6);
  endfunction

  // batches
  function automatic void index_groups();
    longint line;
    group_first.delete();
    group_last.delete();
    group_requested.delete();
    groups_requested = 0;
    for (int index = 0; index < batch_size; index++) begin
      line = longint'(sorted_row[index]) >> 4;
      if (!group_first.exists(line))
        group_first[line] = index;
      group_last[line] = index;
    end
  endfunction

  // a line shared by two rows can't be traced to one record
  function automatic void count_lines();
    logic [30:0] length;
    logic [39:0] address;
    bit          bad;
    bit          failed;
    row_t        value;
    line_users.delete();
    for (int index = 0; index < batch_size; index++) begin
      if (index > 0 && sorted_row[index - 1] == sorted_row[index])
        continue;
      expect_row(index, length, address, bad, failed);
      if (length > 31'd1_000_000)
        $fatal(1, "fetch_tb: row %0h has a string too long to simulate", sorted_row[index]);
      value = '{last: 1'b0, dup: 1'b0, pos: '0, len: length, addr: address};
      for (int line = 0; line < line_count(value); line++)
        if (line_users.exists(address[39:6] + 34'(line)))
          line_users[address[39:6] + 34'(line)]++;
        else
          line_users[address[39:6] + 34'(line)] = 1;
    end
  endfunction

  function automatic void shuffle_positions();
    int order [1024];
    int other;
    int swap;
    for (int index = 0; index < batch_size; index++)
      order[index] = index;
    for (int index = batch_size - 1; index > 0; index--) begin
      other = below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < batch_size; index++) begin
      sorted_pos[index] = 10'(order[index]);
      pos_index[order[index]] = index;
      pos_seen[index] = 1'b0;
    end
  endfunction

  function automatic void make_rows(input int size, input longint first_row, input int spread, input int dup_percent);
    longint row_number;
    int     count;
    row_number = first_row;
    count = 0;
    while (count < size) begin
      sorted_row[count] = 32'(row_number);
      count++;
      if (count < size && chance(dup_percent))
        continue;
      row_number += pick(1, spread);
    end
    batch_size = size;
  endfunction

  // one row per record, each alone in its line, a third of them at lane 15
  function automatic void make_sparse_rows(input int size);
    longint line;
    int     lane;
    line = pick(64, 1063);
    for (int index = 0; index < size; index++) begin
      lane = chance(35) ? 15 : below(15);
      sorted_row[index] = 32'(line * 16 + lane);
      line += pick(3, 6);
    end
    batch_size = size;
  endfunction

  task automatic launch();
    build_offsets();
    count_lines();
    index_groups();
    shuffle_positions();
    rows_seen = 0;
    quad_total = (batch_size + 3) / 4;
    batch_finished = 1'b0;
    launch_pending = 1'b1;
    while (!batch_finished)
      @(posedge clk);
  endtask

  task automatic set_column(input bit offset_wrap, input bit data_wrap);
    if (offset_wrap)
      column_offset_line = 34'h3_FFFF_FFFF - 34'(longint'(sorted_row[0]) >> 4) - 34'd2;
    else
      column_offset_line = 34'h1_0000_0000 + 34'(below(1 << 30));
    if (data_wrap)
      column_data_line = 34'h3_FFFF_FC00;
    else
      column_data_line = 34'h2_0000_0000 + 34'(next_random() >> 1);
    batch_seed = next_random();
  endtask

  task automatic random_phase();
    ar_ready_percent = 70;
    grant_percent = 75;
    string_ready_percent = 80;
    consume_percent = 80;
    byte_error_percent = 2;
    latency_low = 80;
    latency_high = 120;
    return_gap = 0;
    latency_mode = 1'b0;
    long_strings = 1'b0;
  endtask

  task automatic random_batch(input int size, input longint first_row, input int spread, input int dup_percent, input bit errors_on, input bit offset_wrap, input bit data_wrap, input logic [31:0] start);
    make_rows(size, first_row, spread, dup_percent);
    set_column(offset_wrap, data_wrap);
    offset_start = start;
    bump_enable = errors_on;
    line_error_enable = errors_on;
    launch();
  endtask

  // checks at every edge
  function automatic void check_controls();
    if ($isunknown({batch_ready, pair_release, fetch_read, offset_request_valid, extract_read, row_valid, offset_error, offset_busy}))
      fail("offset fetcher control output unknown");
    if ($isunknown({row_ready, offset_request_ready, rd_arvalid, rd_rready, line_valid, string_valid, read_error, byte_busy}))
      fail("byte fetcher control output unknown");
    if (fetch_read && $isunknown(fetch_address))
      fail("fetch address unknown");
    if (offset_request_valid && $isunknown({offset_request_line, offset_request_record, offset_request_second}))
      fail("offset request unknown");
    if (extract_read && $isunknown(extract_slot))
      fail("extract slot unknown");
    if (row_valid && $isunknown(row))
      fail("row unknown");
    if (rd_arvalid && $isunknown({rd_araddr, rd_arid}))
      fail("read address unknown");
    if (line_valid && $isunknown({line_offset, line_index, line_error}))
      fail("line tag unknown");
    if (string_valid && $isunknown(string_row))
      fail("string row unknown");
    if (!rd_rready && cycles_out_of_reset > 1)
      fail("rd_rready low out of reset");
    if (!offset_busy && (pair_release || offset_error || row_valid || fetch_read || offset_request_valid || extract_read))
      fail("offset fetcher active while not busy");
    if (!byte_busy && (line_valid || read_error || string_valid || rd_arvalid))
      fail("byte fetcher active while not busy");
  endfunction

  function automatic void sorter_model();
    int           index;
    logic [511:0] garbage;
    next_batch_valid = batch_valid;
    if (batch_valid && batch_ready) begin
      next_batch_valid = 1'b0;
      batch_in_hand = 1'b1;
    end else if (launch_pending && !batch_valid) begin
      launch_pending = 1'b0;
      next_batch_valid = 1'b1;
      next_batch_count = 11'(batch_size);
    end

    if (fetch_read) begin
      if (!batch_in_hand)
        fail("fetch pair read without a batch");
      if (int'(fetch_address) >= quad_total)
        fail($sformatf("fetch address %0d past the batch", fetch_address));
      for (int lane = 0; lane < 4; lane++) begin
        index = 4 * int'(fetch_address) + lane;
        if (index < batch_size)
          next_fetch_data[64 * lane +: 64] = {21'b0, 1'b0, sorted_pos[index], sorted_row[index]};
        else
          next_fetch_data[64 * lane +: 64] = {21'b0, 1'b1, 10'd0, 32'hFFFF_FFFF};
      end
    end else begin
      garbage = random_line();
      next_fetch_data = garbage[255:0];
    end

    if (pair_release) begin
      if (!batch_in_hand)
        fail("pair released twice");
      if (rows_seen != batch_size)
        fail($sformatf("pair released after %0d of %0d rows", rows_seen, batch_size));
      if (groups_requested != group_first.size())
        fail($sformatf("pair released after %0d of %0d offset lines", groups_requested, group_first.size()));
      batch_in_hand = 1'b0;
      expect_last = 1'b1;
    end
  endfunction

  function automatic void request_monitor();
    longint line;
    int     record;
    if (!(offset_request_valid && offset_request_ready))
      return;
    line = longint'(34'(offset_request_line - column_offset_line));
    record = int'(offset_request_record);
    if (record >= RECORDS)
      fail($sformatf("record %0d out of range", record));
    else if (!offset_request_second) begin
      if (!group_first.exists(line) || group_requested.exists(line))
        fail($sformatf("offset line %0d not wanted", line));
      else begin
        group_requested[line] = 1'b1;
        groups_requested++;
        record_line[record] = line;
        record_first_index[record] = group_first[line];
        record_two[record] = (sorted_row[group_last[line]] & 32'd15) == 32'd15;
        record_back[record] = 0;
      end
    end else if (!record_two[record] || record_line[record] + 1 != line)
      fail($sformatf("second line %0d of record %0d not wanted", line, record));
    offset_queue.push_back('{line: offset_request_line, record: record, second: offset_request_second});
  endfunction

  function automatic void row_monitor();
    int          index;
    logic [30:0] length;
    logic [39:0] address;
    bit          bad;
    bit          failed;
    bit          dup;
    int          lines;
    if (!(row_valid && row_ready))
      return;
    last_progress = cycle;
    if (row.last) begin
      if (!expect_last)
        fail("last marker before the pair release");
      if (row != row_t'{last: 1'b1, default: '0})
        fail("last marker carries data");
      expect_last = 1'b0;
      batch_finished = 1'b1;
    end else if (!batch_in_hand || int'(row.pos) >= batch_size || pos_seen[row.pos])
      fail($sformatf("row at position %0d not expected", row.pos));
    else begin
      pos_seen[row.pos] = 1'b1;
      rows_seen++;
      rows_total++;
      index = pos_index[row.pos];
      expect_row(index, length, address, bad, failed);
      dup = index > 0 && sorted_row[index - 1] == sorted_row[index];
      if (row.dup != dup)
        fail($sformatf("position %0d dup %0d, expected %0d", row.pos, row.dup, dup));
      if (row.len != length)
        fail($sformatf("position %0d row %0h length %0d, expected %0d", row.pos, sorted_row[index], row.len, length));
      if (!failed && row.addr != address)
        fail($sformatf("position %0d address %0h, expected %0h", row.pos, row.addr, address));
      if (bad && !failed)
        expected_offset_errors++;
    end
    rows_out.push_back(row);
    lines = line_count(row);
    for (int line = 0; line < lines; line++)
      byte_expected.push_back(row.addr[39:6] + 34'(line));
  endfunction

  function automatic void watch_monitor();
    int  found;
    int  latency;
    bit  held;
    held = previous_arvalid && !previous_arready;
    if (held && (rd_araddr != previous_araddr || rd_arid != previous_arid || !rd_arvalid))
      fail("read address changed before it was accepted");
    if (!rd_arvalid || held)
      return;
    found = -1;
    for (int index = 0; index < watches.size(); index++)
      if (found < 0 && watches[index].line == rd_araddr[39:6])
        found = index;
    if (found < 0)
      return;
    latency = int'(cycle - watches[found].start);
    if (latency_mode) begin
      latency_measured++;
      if (watches[found].straddle)
        latency_straddle++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("offset line to byte line took %0d cycles", latency));
    end else begin
      random_measured++;
      if (latency <= LATENCY_BOUND)
        random_within++;
      if (latency > random_worst)
        random_worst = latency;
    end
    watches.delete(found);
  endfunction

  function automatic void address_monitor();
    int          tag;
    logic [33:0] line;
    longint      offset_line;
    if (!(rd_arvalid && rd_arready))
      return;
    last_progress = cycle;
    tag = int'(rd_arid);
    line = rd_araddr[39:6];
    if (rd_araddr[5:0] != '0)
      fail("read address not line aligned");
    if (tag >= NUM_TAGS) begin
      fail($sformatf("tag %0d out of range", tag));
      return;
    end
    if (tag_busy[tag])
      fail($sformatf("tag %0d reused while outstanding", tag));
    tag_busy[tag] = 1'b1;
    tag_due[tag] = cycle + pick(latency_low, latency_high);
    outstanding++;
    if (outstanding > most_outstanding)
      most_outstanding = outstanding;
    if (offset_queue.size() != 0 && offset_queue[0].line == line) begin
      offset_line = longint'(34'(line - column_offset_line));
      tag_is_offset[tag] = 1'b1;
      tag_record[tag] = offset_queue[0].record;
      tag_second[tag] = offset_queue[0].second;
      tag_data[tag] = offset_line_data(offset_line);
      tag_response[tag] = line_fails(offset_line) ? 2'(2 + below(2)) : 2'(below(2));
      void'(offset_queue.pop_front());
      outstanding_offset++;
      if (outstanding_offset > most_offset_outstanding)
        most_offset_outstanding = outstanding_offset;
      if (outstanding_offset > NUM_TAGS / 4)
        fail($sformatf("%0d offset lines outstanding", outstanding_offset));
    end else begin
      if (byte_expected.size() == 0 || byte_expected[0] != line)
        fail($sformatf("byte line %0h not expected next", line));
      else
        void'(byte_expected.pop_front());
      tag_is_offset[tag] = 1'b0;
      tag_number[tag] = 7'(byte_lines_issued);
      tag_data[tag] = byte_line_data(line);
      tag_response[tag] = chance(byte_error_percent) ? 2'(2 + below(2)) : 2'(below(2));
      byte_lines_issued++;
      byte_lines_total++;
    end
  endfunction

  function automatic void line_monitor();
    if (line_valid != returned_valid)
      fail("line pulse does not follow the R handshake by one cycle");
    if (!(line_valid && returned_valid))
      return;
    if (line_offset != returned_offset || line_index != returned_index || line_error != returned_error)
      fail($sformatf("line tag %0d/%0h/%0d, expected %0d/%0h/%0d", line_offset, line_index, line_error, returned_offset, returned_index, returned_error));
    if (line_data != returned_data)
      fail("line data differs from the R beat");
  endfunction

  function automatic void return_monitor();
    int          tag;
    int          record;
    int          start;
    int          pick;
    logic [30:0] length;
    logic [39:0] address;
    bit          bad;
    bit          failed;
    returned_valid = 1'b0;
    if (rd_rvalid && rd_rready) begin
      last_progress = cycle;
      tag = int'(rd_rid);
      tag_busy[tag] = 1'b0;
      tag_on_bus[tag] = 1'b0;
      outstanding--;
      last_return = cycle;
      returned_valid = 1'b1;
      returned_offset = tag_is_offset[tag];
      returned_data = tag_data[tag];
      returned_error = tag_response[tag][1];
      if (tag_response[tag][1])
        expected_read_errors++;
      if (tag_is_offset[tag]) begin
        outstanding_offset--;
        record = tag_record[tag];
        returned_index = 7'({5'(record), tag_second[tag]});
        record_back[record]++;
        if (record_back[record] == (record_two[record] ? 2 : 1)) begin
          expect_row(record_first_index[record], length, address, bad, failed);
          if (length != '0 && line_users[address[39:6]] == 1)
            watches.push_back('{line: address[39:6], start: cycle, straddle: (sorted_row[record_first_index[record]] & 32'd15) == 32'd15});
        end
      end else
        returned_index = tag_number[tag];
    end

    // next beat, out of order
    next_rd_rvalid = rd_rvalid && !rd_rready;
    if (next_rd_rvalid || cycle - last_return < longint'(return_gap))
      return;
    start = below(NUM_TAGS);
    pick = -1;
    for (int step = 0; step < NUM_TAGS; step++) begin
      tag = (start + step) % NUM_TAGS;
      if (pick < 0 && tag_busy[tag] && !tag_on_bus[tag] && tag_due[tag] <= cycle)
        pick = tag;
    end
    if (pick < 0)
      return;
    tag_on_bus[pick] = 1'b1;
    next_rd_rvalid = 1'b1;
    next_rd_rid = 7'(pick);
    next_rd_rdata = tag_data[pick];
    next_rd_rresp = tag_response[pick];
  endfunction

  function automatic void compactor_model();
    int slot;
    int start;
    next_landed = 1'b0;
    next_slot_freed = '0;

    // line buffer write
    if (line_valid) begin
      slot = -1;
      start = below(128);
      for (int step = 0; step < 128; step++)
        if (slot < 0 && !slot_used[(start + step) % 128])
          slot = (start + step) % 128;
      if (slot < 0)
        fail("line arrived with no free slot");
      else begin
        slot_used[slot] = 1'b1;
        slot_offset[slot] = line_offset;
        slot_data[slot] = line_data;
        slots_in_use++;
        if (slots_in_use > most_slots)
          most_slots = slots_in_use;
        if (line_offset) begin
          next_landed = 1'b1;
          next_landed_record = line_index[5:1];
          next_landed_second = line_index[0];
          next_landed_slot = 7'(slot);
          next_landed_error = line_error;
        end else begin
          if (byte_landed[line_index])
            fail($sformatf("issue number %0d landed twice", line_index));
          byte_landed[line_index] = 1'b1;
          byte_slot[line_index] = slot;
        end
      end
    end

    // extractor read
    next_extract_data = random_line();
    if (extract_read && extract_grant) begin
      if (!slot_used[extract_slot] || !slot_offset[extract_slot])
        fail($sformatf("extractor read slot %0d holding no offset line", extract_slot));
      next_extract_data = slot_data[extract_slot];
      slot_used[extract_slot] = 1'b0;
      slots_in_use--;
      next_slot_freed[0] = 1'b1;
    end

    // byte lines leave in issue order
    if (chance(consume_percent) && lines_consumed < lines_announced && byte_landed[consume_number]) begin
      slot = byte_slot[consume_number];
      byte_landed[consume_number] = 1'b0;
      slot_used[slot] = 1'b0;
      slots_in_use--;
      consume_number++;
      lines_consumed++;
      next_slot_freed[1] = 1'b1;
    end

    // strings
    if (string_valid && string_ready) begin
      if (rows_out.size() == 0)
        fail("string with no row behind it");
      else begin
        // the compactor is handed only the line offset of the address
        if (string_row.last != rows_out[0].last || string_row.dup != rows_out[0].dup || string_row.pos != rows_out[0].pos ||
            string_row.len != rows_out[0].len || string_row.addr != {34'd0, rows_out[0].addr[5:0]})
          fail($sformatf("string at position %0d out of order", string_row.pos));
        void'(rows_out.pop_front());
      end
      lines_announced += longint'(line_count(string_row));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      next_batch_valid = 1'b0;
      next_rd_rvalid = 1'b0;
      next_landed = 1'b0;
      next_slot_freed = '0;
    end else begin
      cycles_out_of_reset++;
      check_controls();
      sorter_model();
      request_monitor();
      row_monitor();
      watch_monitor();
      address_monitor();
      line_monitor();
      return_monitor();
      compactor_model();
      if (offset_error)
        offset_errors_seen++;
      if (read_error)
        read_errors_seen++;
      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail("no progress");
        $fatal(1, "fetch_tb: stalled");
      end
    end
    previous_arvalid = rd_arvalid;
    previous_arready = rd_arready;
    previous_araddr = rd_araddr;
    previous_arid = rd_arid;
    next_rd_arready = chance(ar_ready_percent);
    next_string_ready = chance(string_ready_percent);
    grant_enable <= chance(grant_percent);

    batch_valid <= next_batch_valid;
    batch_count <= next_batch_count;
    batch_offset_line <= column_offset_line;
    batch_data_line <= column_data_line;
    fetch_data <= next_fetch_data;
    rd_arready <= next_rd_arready;
    rd_rvalid <= next_rd_rvalid;
    rd_rid <= next_rd_rid;
    rd_rdata <= next_rd_rdata;
    rd_rresp <= next_rd_rresp;
    offset_landed <= next_landed;
    offset_landed_record <= next_landed_record;
    offset_landed_second <= next_landed_second;
    offset_landed_slot <= next_landed_slot;
    offset_landed_error <= next_landed_error;
    extract_data <= next_extract_data;
    slot_freed <= next_slot_freed;
    string_ready <= next_string_ready;
  end

  task automatic drain();
    longint limit;
    limit = cycle + longint'(STALL_LIMIT);
    while ((offset_busy || byte_busy || outstanding != 0 || slots_in_use != 0 || rows_out.size() != 0) && cycle < limit)
      @(posedge clk);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    random_phase();
    repeat (5)
      @(posedge clk);
    rst = 1'b0;
    @(posedge clk);

    // latency on uncontended lines
    ar_ready_percent = 100;
    grant_percent = 100;
    string_ready_percent = 100;
    consume_percent = 100;
    latency_low = 60;
    latency_high = 140;
    return_gap = 24;
    latency_mode = 1'b1;
    for (int batch = 0; batch < 8; batch++) begin
      make_sparse_rows(3 + below(8));
      set_column(1'b0, 1'b0);
      offset_start = 32'(below(1 << 20));
      bump_enable = 1'b0;
      line_error_enable = 1'b0;
      launch();
    end
    drain();
    if (latency_measured == 0 || latency_straddle == 0)
      fail("latency not measured on both one-line and two-line records");

    // random traffic
    random_phase();
    random_batch(0, 0, 4, 0, 1'b0, 1'b0, 1'b0, 0);
    random_batch(1, 1000, 4, 0, 1'b0, 1'b0, 1'b0, 0);
    random_batch(37, 5000, 4, 10, 1'b1, 1'b0, 1'b0, 32'(below(1 << 20)));
    random_batch(200, 123456, 1, 25, 1'b0, 1'b0, 1'b0, 32'(below(1 << 20)));
    random_batch(300, 777, 4, 10, 1'b1, 1'b1, 1'b0, 32'(below(1 << 20)));
    random_batch(150, 64'h4000_0000, 40, 5, 1'b1, 1'b0, 1'b0, 32'h7FFF_0000);
    random_batch(180, 64'h1000, 4, 5, 1'b0, 1'b0, 1'b0, 32'hFFFF_F000);
    random_batch(250, 64'hFFFF_FFFF - 1200, 4, 10, 1'b1, 1'b0, 1'b1, 32'(below(1 << 20)));
    random_batch(1024, 64'h0010_0000, 4, 10, 1'b1, 1'b0, 1'b0, 32'(below(1 << 20)));
    random_batch(3, 42, 2, 50, 1'b0, 1'b0, 1'b0, 0);
    random_batch(5, 4096 + 15, 16, 0, 1'b0, 1'b0, 1'b0, 0);

    // tag pressure, then slot pressure
    long_strings = 1'b1;
    ar_ready_percent = 100;
    consume_percent = 100;
    string_ready_percent = 100;
    latency_low = 250;
    latency_high = 300;
    random_batch(120, 900, 4, 10, 1'b0, 1'b0, 1'b0, 32'(below(1 << 20)));
    random_phase();
    long_strings = 1'b1;
    consume_percent = 4;
    string_ready_percent = 30;
    random_batch(160, 900, 4, 10, 1'b0, 1'b0, 1'b0, 32'(below(1 << 20)));
    random_phase();
    drain();

    if (offset_busy || byte_busy || outstanding != 0 || slots_in_use != 0)
      fail("units did not drain");
    if (watches.size() != 0)
      fail($sformatf("%0d offset lines never reached their byte line", watches.size()));
    if (byte_expected.size() != 0 || rows_out.size() != 0 || offset_queue.size() != 0)
      fail($sformatf("left over: %0d byte lines, %0d strings, %0d offset lines", byte_expected.size(), rows_out.size(), offset_queue.size()));
    if (offset_errors_seen != expected_offset_errors)
      fail($sformatf("%0d offset errors, expected %0d", offset_errors_seen, expected_offset_errors));
    if (read_errors_seen != expected_read_errors)
      fail($sformatf("%0d read errors, expected %0d", read_errors_seen, expected_read_errors));
    if (most_slots != 128 || most_outstanding != NUM_TAGS)
      fail($sformatf("pressure not reached: %0d slots, %0d tags", most_slots, most_outstanding));

    $display("fetch_tb: seed %0d, NUM_TAGS %0d, %0d cycles, %0d rows, %0d byte lines", seed, NUM_TAGS, cycle, rows_total, byte_lines_total);
    $display("fetch_tb: most tags %0d, most offset tags %0d, most slots %0d", most_outstanding, most_offset_outstanding, most_slots);
    $display("fetch_tb: offset errors %0d, read errors %0d", offset_errors_seen, read_errors_seen);
    $display("fetch_tb: uncontended latency %0d lines (%0d two-line), worst %0d cycles", latency_measured, latency_straddle, latency_worst);
    $display("fetch_tb: random traffic latency %0d of %0d within %0d, worst %0d", random_within, random_measured, LATENCY_BOUND, random_worst);
    if (errors != 0)
      $fatal(1, "fetch_tb: %0d errors", errors);
    $display("fetch_tb: passed");
    $finish;
  end

endmodule
