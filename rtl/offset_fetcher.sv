module offset_fetcher
  import gather_pkg::*;
#(
  parameter int NUM_TAGS = 64
) (
  input  logic                   clk,
  input  logic                   rst,

  // sorted batch from the sorter
  input  logic                   batch_valid,
  output logic                   batch_ready,
  input  logic [10:0]            batch_count,
  input  logic [33:0]            batch_offset_line,
  input  logic [33:0]            batch_data_line,
  output logic                   pair_release,

  // read port of the fetch pair
  output logic                   fetch_read,
  output logic [7:0]             fetch_address,
  input  logic [255:0]           fetch_data,

  // offset-line requests to the AR arbiter
  output logic                   offset_request_valid,
  input  logic                   offset_request_ready,
  output logic [33:0]            offset_request_line,
  output logic [RECORD_BITS-1:0] offset_request_record,
  output logic                   offset_request_second,

  // offset lines written into the line buffer
  input  logic                   offset_landed,
  input  logic [RECORD_BITS-1:0] offset_landed_record,
  input  logic                   offset_landed_second,
  input  logic [6:0]             offset_landed_slot,
  input  logic                   offset_landed_error,

  // extractor read port of the line buffer
  output logic                   extract_read,
  output logic [6:0]             extract_slot,
  input  logic                   extract_grant,
  input  logic [511:0]           extract_data,

  // rows to the byte fetcher
  output logic                   row_valid,
  input  logic                   row_ready,
  output row_t                   row,

  output logic                   offset_error,
  output logic                   busy
);

  localparam int RECORDS = NUM_TAGS / 4;
  localparam int INDEX_BITS = $clog2(RECORDS);

  typedef logic [INDEX_BITS-1:0] record_t;

  // what the extractor needs of a record
  typedef struct packed {
    logic [9:0] first;
    logic [9:0] last;
    logic       two;
    logic [6:0] slot_first;
    logic [6:0] slot_second;
    logic       error_first;
    logic       error_second;
  } record_data_t;

  // batch
  logic        batch_active;
  logic        batch_accept;
  logic [10:0] row_count;
  logic [8:0]  quad_count;
  logic [33:0] offset_line_base;
  logic [33:0] data_line_base;
  logic [10:0] rows_emitted;
  logic        last_load;

  // fetch pair reads
  logic             fetch_for_walk;
  logic             walk_arrive;
  logic             quad_arrive;
  logic [3:0][31:0] fetched_rows;
  logic [3:0][9:0]  fetched_positions;

  // coalescing walk, two quads buffered
  logic             walk_issue;
  logic [8:0]       walk_address;
  logic [1:0]       walk_held;
  logic [3:0][31:0] walk_rows [2];
  logic [1:0]       walk_full;
  logic             walk_fill;
  logic             walk_head;
  logic             walk_current_valid;
  logic [10:0]      walk_index;
  logic [31:0]      walk_row;
  logic             walk_done;
  logic             walk_pop;

  // open group
  logic        group_open;
  logic [9:0]  group_first;
  logic [9:0]  group_last;
  logic [27:0] group_line;
  logic        group_two;
  logic [6:0]  same_line_group;
  logic        same_line;
  logic        close_needed;
  logic        close_allowed;
  logic        group_close;
  logic        entry_take;

  // offset requests
  logic request_two;
  logic request_accept;
  logic request_done;
  logic request_free;

  // record table
  logic [RECORDS-1:0] record_free;
  logic [RECORDS-1:0] record_two;
  logic [RECORDS-1:0] record_landed_first;
  logic [RECORDS-1:0] record_landed_second;
  logic [RECORDS-1:0] record_error_first;
  logic [RECORDS-1:0] record_error_second;
  logic [9:0]         record_first [RECORDS];
  logic [9:0]         record_last [RECORDS];
  logic [6:0]         record_slot_first [RECORDS];
  logic [6:0]         record_slot_second [RECORDS];
  record_t            free_record;
  logic               record_available;

  // landing
  record_t      landed_record;
  logic         landed_complete;
  record_data_t landed_data;

  // records waiting for the extractor, in completion order
  record_t             complete_queue [RECORDS];
  record_t             complete_head;
  record_t             complete_tail;
  record_t             head_next;
  logic [INDEX_BITS:0] complete_count;
  logic                complete_push;
  logic                complete_pop;
  record_t             queue_front;
  record_data_t        queued_data;

  // extractor record stage
  logic         extractor_free;
  logic         load;
  logic         load_direct;
  logic         load_queued;
  record_t      load_record;
  record_data_t load_data;
  logic         current_valid;
  record_t      current_record;
  logic         current_generation;
  logic [9:0]   current_index;
  logic [9:0]   current_last;
  logic         current_two;
  logic         current_first;
  logic         current_done;
  logic         current_at_last;
  logic [6:0]   current_slot_second;
  logic         current_error_first;
  logic         current_error_second;
  logic         current_release;

  // line reads
  logic              extract_second;
  logic              read_granted;
  logic              reads_finish;
  logic              reads_done;
  logic              line_arrive;
  logic              line_have;
  logic [15:0][31:0] line_register;
  logic              word_arrive;
  logic              word_valid;
  logic              word_generation;
  logic [31:0]       word_register;
  logic              word_current;

  // the record's quads, two buffered
  logic             quad_issue;
  logic [7:0]       quad_address;
  logic [7:0]       quad_next;
  logic [7:0]       quad_last;
  logic             quad_more;
  logic [1:0]       quad_held;
  logic [3:0][31:0] quad_rows [2];
  logic [3:0][9:0]  quad_positions [2];
  logic [1:0]       quad_full;
  logic             quad_fill;
  logic             quad_head;
  logic             quad_pop;

  // select stage
  logic [1:0]  select_lane;
  logic [31:0] select_row;
  logic [9:0]  select_position;
  logic [15:0] select_word;
  logic        select_straddle;
  logic [31:0] select_start;
  logic [31:0] select_end;
  logic        select_pending;
  logic [7:0]  select_same_group;
  logic        select_same;
  logic        select_ready;
  logic        select_advance;
  logic [31:0] previous_row;

  // compute stage
  logic        compute_valid;
  logic        compute_generation;
  logic [31:0] compute_start;
  logic [31:0] compute_end;
  logic        compute_pending;
  logic [9:0]  compute_position;
  logic        compute_dup;
  logic        compute_error;
  logic        word_ready;
  logic        compute_ok;
  logic        compute_advance;
  logic        compute_load;
  logic [31:0] end_value;
  logic [32:0] difference;
  logic        offsets_bad;
  row_t        next_row;
  logic        row_load;

  assign busy = batch_active || row_valid;

  // batch handover
  assign batch_ready = !batch_active;
  assign batch_accept = batch_valid && batch_ready;

  always_ff @(posedge clk)
    if (rst)
      batch_active <= 1'b0;
    else if (batch_accept)
      batch_active <= 1'b1;
    else if (last_load)
      batch_active <= 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      row_count <= '0;
      quad_count <= '0;
    end else if (batch_accept) begin
      row_count <= batch_count;
      quad_count <= 9'((batch_count + 11'd3) >> 2);
    end

  always_ff @(posedge clk)
    if (batch_accept) begin
      offset_line_base <= batch_offset_line;
      data_line_base <= batch_data_line;
    end

  always_ff @(posedge clk)
    if (rst)
      pair_release <= 1'b0;
    else
      pair_release <= last_load;

  // fetch pair port
  // The read and its address leave from flops because the sorter ORs them into
  // the macro pins at its last gate. Each read is decided a cycle ahead, and the
  // extractor's reads go first.
  always_ff @(posedge clk)
    if (rst) begin
      fetch_read <= 1'b0;
      walk_arrive <= 1'b0;
      quad_arrive <= 1'b0;
    end else begin
      fetch_read <= quad_issue || walk_issue;
      walk_arrive <= fetch_read && fetch_for_walk;
      quad_arrive <= fetch_read && !fetch_for_walk;
    end

  always_ff @(posedge clk)
    if (quad_issue || walk_issue) begin
      fetch_address <= quad_issue ? quad_address : walk_address[7:0];
      fetch_for_walk <= !quad_issue;
    end

  for (genvar lane = 0; lane < 4; lane++) begin : g_fetched
    assign fetched_rows[lane] = fetch_data[64 * lane +: 32];
    assign fetched_positions[lane] = fetch_data[64 * lane + 32 +: 10];
  end

  // coalescing walk
  assign walk_issue = batch_active && walk_address < quad_count && walk_held != 2'd2 && !quad_issue;

  always_ff @(posedge clk)
    if (rst)
      walk_address <= '0;
    else if (batch_accept)
      walk_address <= '0;
    else if (walk_issue)
      walk_address <= walk_address + 9'd1;

  always_ff @(posedge clk)
    if (rst)
      walk_held <= '0;
    else
      walk_held <= walk_held + 2'(walk_issue) - 2'(walk_pop);

  always_ff @(posedge clk)
    if (rst) begin
      walk_full <= '0;
      walk_fill <= 1'b0;
      walk_head <= 1'b0;
    end else begin
      if (walk_arrive) begin
        walk_full[walk_fill] <= 1'b1;
        walk_fill <= !walk_fill;
      end
      if (walk_pop) begin
        walk_full[walk_head] <= 1'b0;
        walk_head <= !walk_head;
      end
    end

  always_ff @(posedge clk)
    if (walk_arrive)
      walk_rows[walk_fill] <= fetched_rows;

  assign walk_current_valid = walk_full[walk_head];
  assign walk_row = walk_rows[walk_head][walk_index[1:0]];
  assign walk_done = walk_index == row_count;
  assign walk_pop = entry_take && (walk_index[1:0] == 2'd3 || walk_index + 11'd1 == row_count);

  always_ff @(posedge clk)
    if (rst)
      walk_index <= '0;
    else if (batch_accept)
      walk_index <= '0;
    else if (entry_take)
      walk_index <= walk_index + 11'd1;

  // group rows by offset line
  always_comb
    for (int group = 0; group < 7; group++)
      same_line_group[group] = walk_row[4 * group + 4 +: 4] == group_line[4 * group +: 4];

  assign same_line = &same_line_group;
  assign close_needed = group_open && (walk_current_valid ? !same_line : walk_done);
  assign close_allowed = record_available && request_free;
  assign group_close = close_needed && close_allowed;
  assign entry_take = walk_current_valid && (!close_needed || close_allowed);

  always_ff @(posedge clk)
    if (rst)
      group_open <= 1'b0;
    else if (entry_take)
      group_open <= 1'b1;
    else if (group_close)
      group_open <= 1'b0;

  always_ff @(posedge clk)
    if (entry_take) begin
      if (!group_open || !same_line) begin
        group_first <= walk_index[9:0];
        group_line <= walk_row[31:4];
      end
      group_last <= walk_index[9:0];
      group_two <= &walk_row[3:0];
    end

  // lowest free record
  always_comb begin
    free_record = '0;
    for (int index = RECORDS - 1; index >= 0; index--)
      if (record_free[index])
        free_record = record_t'(index);
  end

  assign record_available = |record_free;

  // one request per line, the second line right after the first
  assign request_accept = offset_request_valid && offset_request_ready;
  assign request_done = request_accept && (offset_request_second || !request_two);
  assign request_free = !offset_request_valid || request_done;

  always_ff @(posedge clk)
    if (rst)
      offset_request_valid <= 1'b0;
    else if (group_close)
      offset_request_valid <= 1'b1;
    else if (request_done)
      offset_request_valid <= 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      offset_request_record <= '0;
      offset_request_second <= 1'b0;
      request_two <= 1'b0;
    end else if (group_close) begin
      offset_request_record <= RECORD_BITS'(free_record);
      offset_request_second <= 1'b0;
      request_two <= group_two;
    end else if (request_accept) begin
      offset_request_second <= 1'b1;
    end

  always_ff @(posedge clk)
    if (group_close)
      offset_request_line <= offset_line_base + 34'(group_line);
    else if (request_accept)
      offset_request_line <= offset_request_line + 34'd1;

  // record table
  always_ff @(posedge clk)
    if (group_close) begin
      record_first[free_record] <= group_first;
      record_last[free_record] <= group_last;
      record_two[free_record] <= group_two;
    end

  assign landed_record = record_t'(offset_landed_record);

  always_ff @(posedge clk)
    if (rst) begin
      record_landed_first <= '0;
      record_landed_second <= '0;
    end else begin
      if (group_close) begin
        record_landed_first[free_record] <= 1'b0;
        record_landed_second[free_record] <= 1'b0;
      end
      if (offset_landed && !offset_landed_second)
        record_landed_first[landed_record] <= 1'b1;
      if (offset_landed && offset_landed_second)
        record_landed_second[landed_record] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (offset_landed && !offset_landed_second) begin
      record_slot_first[landed_record] <= offset_landed_slot;
      record_error_first[landed_record] <= offset_landed_error;
    end

  always_ff @(posedge clk)
    if (offset_landed && offset_landed_second) begin
      record_slot_second[landed_record] <= offset_landed_slot;
      record_error_second[landed_record] <= offset_landed_error;
    end

  always_ff @(posedge clk)
    if (rst)
      record_free <= '1;
    else begin
      if (group_close)
        record_free[free_record] <= 1'b0;
      if (reads_finish)
        record_free[current_record] <= 1'b1;
    end

  // landing record, the landing line's slot from the pulse
  assign landed_complete = offset_landed && (offset_landed_second ? record_landed_first[landed_record] : !record_two[landed_record] || record_landed_second[landed_record]);

  always_comb begin
    landed_data.first = record_first[landed_record];
    landed_data.last = record_last[landed_record];
    landed_data.two = record_two[landed_record];
    landed_data.slot_first = offset_landed_second ? record_slot_first[landed_record] : offset_landed_slot;
    landed_data.slot_second = offset_landed_second ? offset_landed_slot : record_slot_second[landed_record];
    landed_data.error_first = offset_landed_second ? record_error_first[landed_record] : offset_landed_error;
    landed_data.error_second = offset_landed_second ? offset_landed_error : record_error_second[landed_record];
  end

  // completion queue, its oldest record kept in queue_front
  // The table is looked up from queue_front, a register, so that no lookup
  // waits on another.
  assign complete_push = landed_complete && !load_direct;
  assign complete_pop = load_queued;
  assign head_next = complete_head == record_t'(RECORDS - 1) ? '0 : complete_head + 1'b1;

  always_ff @(posedge clk)
    if (complete_push)
      complete_queue[complete_tail] <= landed_record;

  always_ff @(posedge clk)
    if (rst) begin
      complete_head <= '0;
      complete_tail <= '0;
      complete_count <= '0;
    end else begin
      if (complete_push)
        complete_tail <= complete_tail == record_t'(RECORDS - 1) ? '0 : complete_tail + 1'b1;
      if (complete_pop)
        complete_head <= head_next;
      complete_count <= complete_count + (INDEX_BITS + 1)'(complete_push) - (INDEX_BITS + 1)'(complete_pop);
    end

  always_ff @(posedge clk)
    if (complete_push && (complete_count == '0 || complete_count == (INDEX_BITS + 1)'(1) && complete_pop))
      queue_front <= landed_record;
    else if (complete_pop)
      queue_front <= complete_queue[head_next];

  always_comb begin
    queued_data.first = record_first[queue_front];
    queued_data.last = record_last[queue_front];
    queued_data.two = record_two[queue_front];
    queued_data.slot_first = record_slot_first[queue_front];
    queued_data.slot_second = record_slot_second[queue_front];
    queued_data.error_first = record_error_first[queue_front];
    queued_data.error_second = record_error_second[queue_front];
  end

  // a record completed with the extractor free skips the queue
  assign extractor_free = !current_valid || current_release;
  assign load_queued = extractor_free && complete_count != '0;
  assign load_direct = extractor_free && complete_count == '0 && landed_complete;
  assign load = load_queued || load_direct;
  assign load_record = load_direct ? landed_record : queue_front;
  assign load_data = load_direct ? landed_data : queued_data;

  // extractor record stage
  assign current_at_last = current_index == current_last;
  assign current_release = current_valid && reads_done && (current_done || select_advance && current_at_last);

  always_ff @(posedge clk)
    if (rst) begin
      current_valid <= 1'b0;
      current_generation <= 1'b0;
      current_first <= 1'b0;
      current_done <= 1'b0;
    end else if (load) begin
      current_valid <= 1'b1;
      current_generation <= !current_generation;
      current_first <= 1'b1;
      current_done <= 1'b0;
    end else begin
      if (current_release)
        current_valid <= 1'b0;
      if (select_advance) begin
        current_first <= 1'b0;
        current_done <= current_at_last;
      end
    end

  always_ff @(posedge clk)
    if (load) begin
      current_record <= load_record;
      current_index <= load_data.first;
      current_last <= load_data.last;
      current_two <= load_data.two;
      current_slot_second <= load_data.slot_second;
      current_error_first <= load_data.error_first;
      current_error_second <= load_data.error_second;
    end else if (select_advance) begin
      current_index <= current_index + 10'd1;
    end

  // line reads, from flops since the compactor drives its bank pins with them
  assign read_granted = extract_read && extract_grant;
  assign reads_finish = read_granted && (extract_second || !current_two);
  assign reads_done = !extract_read || reads_finish;

  always_ff @(posedge clk)
    if (rst) begin
      extract_read <= 1'b0;
      extract_second <= 1'b0;
    end else if (load) begin
      extract_read <= 1'b1;
      extract_second <= 1'b0;
    end else if (read_granted) begin
      extract_read <= !extract_second && current_two;
      extract_second <= 1'b1;
    end

  always_ff @(posedge clk)
    if (load)
      extract_slot <= load_data.slot_first;
    else if (read_granted)
      extract_slot <= current_slot_second;

  always_ff @(posedge clk)
    if (rst) begin
      line_arrive <= 1'b0;
      word_arrive <= 1'b0;
    end else begin
      line_arrive <= read_granted && !extract_second;
      word_arrive <= read_granted && extract_second;
    end

  // returned lines are registered before any use
  always_ff @(posedge clk)
    if (line_arrive)
      line_register <= extract_data;

  always_ff @(posedge clk)
    if (word_arrive)
      word_register <= extract_data[31:0];

  always_ff @(posedge clk)
    if (rst)
      line_have <= 1'b0;
    else if (line_arrive)
      line_have <= 1'b1;
    else if (load)
      line_have <= 1'b0;

  // The word of the record before may still be owed to its last row in the
  // compute stage, so the word carries the generation of its record.
  always_ff @(posedge clk)
    if (rst)
      word_valid <= 1'b0;
    else if (word_arrive)
      word_valid <= 1'b1;
    else if (load || read_granted && extract_second)
      word_valid <= 1'b0;

  always_ff @(posedge clk)
    if (read_granted && extract_second)
      word_generation <= current_generation;

  assign word_current = word_valid && word_generation == current_generation;

  // quads of the current record
  assign quad_address = load ? load_data.first[9:2] : quad_next;
  assign quad_issue = load || quad_more && quad_held != 2'd2;
  assign quad_pop = select_advance && (current_index[1:0] == 2'd3 || current_at_last);

  always_ff @(posedge clk)
    if (rst)
      quad_more <= 1'b0;
    else if (load)
      quad_more <= load_data.first[9:2] != load_data.last[9:2];
    else if (quad_issue)
      quad_more <= quad_next != quad_last;

  always_ff @(posedge clk)
    if (load) begin
      quad_next <= load_data.first[9:2] + 8'd1;
      quad_last <= load_data.last[9:2];
    end else if (quad_issue) begin
      quad_next <= quad_next + 8'd1;
    end

  always_ff @(posedge clk)
    if (rst)
      quad_held <= '0;
    else
      quad_held <= quad_held + 2'(quad_issue) - 2'(quad_pop);

  always_ff @(posedge clk)
    if (rst) begin
      quad_full <= '0;
      quad_fill <= 1'b0;
      quad_head <= 1'b0;
    end else begin
      if (quad_arrive) begin
        quad_full[quad_fill] <= 1'b1;
        quad_fill <= !quad_fill;
      end
      if (quad_pop) begin
        quad_full[quad_head] <= 1'b0;
        quad_head <= !quad_head;
      end
    end

  always_ff @(posedge clk)
    if (quad_arrive) begin
      quad_rows[quad_fill] <= fetched_rows;
      quad_positions[quad_fill] <= fetched_positions;
    end

  // select stage: the row and its two offsets
  assign select_lane = current_index[1:0];
  assign select_row = quad_rows[quad_head][select_lane];
  assign select_position = quad_positions[quad_head][select_lane];
  assign select_straddle = &select_row[3:0];
  assign select_pending = select_straddle && !word_current;

  always_comb
    for (int word = 0; word < 16; word++)
      select_word[word] = select_row[3:0] == 4'(word);

  always_comb begin
    select_start = '0;
    select_end = '0;
    for (int word = 0; word < 16; word++) begin
      select_start |= {32{select_word[word]}} & line_register[word];
      if (word < 15)
        select_end |= {32{select_word[word]}} & line_register[word + 1];
      else
        select_end |= {32{select_word[word]}} & word_register;
    end
  end

  always_comb
    for (int group = 0; group < 8; group++)
      select_same_group[group] = select_row[4 * group +: 4] == previous_row[4 * group +: 4];

  assign select_same = &select_same_group;
  assign select_ready = current_valid && !current_done && line_have && quad_full[quad_head];
  assign select_advance = select_ready && compute_load;

  always_ff @(posedge clk)
    if (select_advance)
      previous_row <= select_row;

  // compute stage: length and byte address
  assign word_ready = word_valid && word_generation == compute_generation;
  assign compute_ok = compute_valid && (!compute_pending || word_ready);
  assign compute_advance = compute_ok && row_load;
  assign compute_load = !compute_valid || compute_advance;

  always_ff @(posedge clk)
    if (rst)
      compute_valid <= 1'b0;
    else if (compute_load)
      compute_valid <= select_advance;

  always_ff @(posedge clk)
    if (select_advance) begin
      compute_generation <= current_generation;
      compute_start <= select_start;
      compute_end <= select_end;
      compute_pending <= select_pending;
      compute_position <= select_position;
      compute_dup <= !current_first && select_same;
      compute_error <= current_error_first || select_straddle && current_error_second;
    end else if (compute_pending && word_ready) begin
      compute_end <= word_register;
      compute_pending <= 1'b0;
    end

  // a difference above 2^31 - 1 needs a negative start and is no string either
  assign end_value = compute_pending ? word_register : compute_end;
  assign difference = {end_value[31], end_value} - {compute_start[31], compute_start};
  assign offsets_bad = difference[32] || difference[31];

  always_comb begin
    next_row = '0;
    next_row.last = !compute_valid;
    if (compute_valid) begin
      next_row.dup = compute_dup;
      next_row.pos = compute_position;
      next_row.len = offsets_bad || compute_error ? '0 : difference[30:0];
      next_row.addr = {data_line_base, 6'b0} + {8'b0, compute_start};
    end
  end

  // row output
  assign row_load = !row_valid || row_ready;
  assign last_load = batch_active && rows_emitted == row_count && !current_valid && !compute_valid && row_load;

  always_ff @(posedge clk)
    if (rst)
      row_valid <= 1'b0;
    else if (row_load)
      row_valid <= compute_advance || last_load;

  always_ff @(posedge clk)
    if (rst)
      row <= '0;
    else if (compute_advance || last_load)
      row <= next_row;

  always_ff @(posedge clk)
    if (rst)
      offset_error <= 1'b0;
    else
      offset_error <= compute_advance && offsets_bad && !compute_error;

  always_ff @(posedge clk)
    if (rst)
      rows_emitted <= '0;
    else if (batch_accept)
      rows_emitted <= '0;
    else if (compute_advance)
      rows_emitted <= rows_emitted + 11'd1;

endmodule
