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

  // batch
  logic        batch_active;
  logic        batch_accept;
  logic [10:0] row_count;
  logic [8:0]  quad_count;
  logic [33:0] offset_line_base;
  logic [33:0] data_line_base;
  logic [10:0] rows_emitted;
  logic        last_load;

  // coalescing walk
  logic             walk_read;
  logic             walk_wants;
  logic [8:0]       walk_address;
  logic             walk_fresh;
  logic             walk_current_valid;
  logic             walk_next_valid;
  logic [3:0][31:0] walk_current_rows;
  logic [3:0][31:0] walk_next_rows;
  logic [3:0][31:0] fetched_rows;
  logic [3:0][9:0]  fetched_positions;
  logic [10:0]      walk_index;
  logic [31:0]      walk_row;
  logic             walk_done;
  logic             walk_pop;
  logic [1:0]       walk_buffered;

  // open group
  logic        group_open;
  logic [9:0]  group_first;
  logic [9:0]  group_last;
  logic [27:0] group_line;
  logic        group_two;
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
  record_t            landed_record;
  logic               landed_complete;

  // records waiting for the extractor, in completion order
  record_t          complete_queue [RECORDS];
  record_t          complete_head;
  record_t          complete_tail;
  logic [INDEX_BITS:0] complete_count;
  logic             complete_push;
  logic             complete_pop;
  logic             load_direct;
  logic             load_queued;
  record_t          load_record;

  // extractor record stage
  logic    current_valid;
  record_t current_record;
  logic [9:0] current_index;
  logic [9:0] current_last;
  logic    current_first;
  logic    current_moved;
  logic    current_generation;
  logic [6:0] current_slot_first;
  logic [6:0] current_slot_second;
  logic    current_error_first;
  logic    current_error_second;
  logic    current_read_first;
  logic    current_read_second;
  logic    current_move;
  logic    current_release;
  logic    read_first_after;
  logic    read_second_after;
  logic    extract_fetch;
  logic    read_granted;
  logic    first_granted;
  logic    second_granted;

  // returned lines
  logic             line_fresh;
  logic             line_have;
  logic             line_generation;
  logic [15:0][31:0] line_register;
  logic [15:0][31:0] line_words;
  logic             word_fresh;
  logic             word_have;
  logic [31:0]      word_register;
  logic             line_ok;

  // entries read back for the extractor
  logic             entry_fresh;
  logic [3:0][31:0] entry_rows;
  logic [3:0][9:0]  entry_positions;

  // select stage
  logic        select_valid;
  logic [1:0]  select_lane;
  logic        select_first;
  logic        select_generation;
  logic        select_error_first;
  logic        select_error_second;
  logic        select_ok;
  logic        select_advance;
  logic        select_load;
  logic [31:0] select_row;
  logic [9:0]  select_position;
  logic        select_straddle;
  logic [31:0] select_start;
  logic [31:0] select_end;
  logic        select_pending;
  logic [31:0] previous_row;

  // compute stage
  logic        compute_valid;
  logic [31:0] compute_start;
  logic [31:0] compute_end;
  logic        compute_pending;
  logic [9:0]  compute_position;
  logic        compute_dup;
  logic        compute_error;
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

  // fetch pair port, extractor first
  assign fetch_read = extract_fetch || walk_read;
  assign fetch_address = extract_fetch ? current_index[9:2] : walk_address[7:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_fetched
    assign fetched_rows[lane] = fetch_data[64 * lane +: 32];
    assign fetched_positions[lane] = fetch_data[64 * lane + 32 +: 10];
  end

  // coalescing walk, two quads buffered
  assign walk_buffered = 2'(walk_current_valid) + 2'(walk_next_valid) + 2'(walk_fresh);
  assign walk_wants = batch_active && walk_address < quad_count && walk_buffered < 2'd2;
  assign walk_read = walk_wants && !extract_fetch;

  always_ff @(posedge clk)
    if (rst) begin
      walk_address <= '0;
      walk_fresh <= 1'b0;
    end else begin
      walk_fresh <= walk_read;
      if (batch_accept)
        walk_address <= '0;
      else if (walk_read)
        walk_address <= walk_address + 9'd1;
    end

  assign walk_row = walk_current_rows[walk_index[1:0]];
  assign walk_done = walk_index == row_count;
  assign walk_pop = entry_take && (walk_index[1:0] == 2'd3 || walk_index + 11'd1 == row_count);

  always_ff @(posedge clk)
    if (rst) begin
      walk_current_valid <= 1'b0;
      walk_next_valid <= 1'b0;
    end else if (walk_pop) begin
      walk_current_valid <= walk_next_valid || walk_fresh;
      walk_next_valid <= walk_next_valid && walk_fresh;
    end else if (walk_fresh) begin
      walk_current_valid <= 1'b1;
      walk_next_valid <= walk_current_valid;
    end

  always_ff @(posedge clk)
    if (walk_pop) begin
      walk_current_rows <= walk_next_valid ? walk_next_rows : fetched_rows;
      walk_next_rows <= fetched_rows;
    end else if (walk_fresh) begin
      if (walk_current_valid)
        walk_next_rows <= fetched_rows;
      else
        walk_current_rows <= fetched_rows;
    end

  always_ff @(posedge clk)
    if (rst)
      walk_index <= '0;
    else if (batch_accept)
      walk_index <= '0;
    else if (entry_take)
      walk_index <= walk_index + 11'd1;

  // group rows by offset line
  assign same_line = walk_row[31:4] == group_line;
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
      if (read_granted && !read_first_after && !read_second_after)
        record_free[current_record] <= 1'b1;
    end

  assign landed_complete = offset_landed && (offset_landed_second ? record_landed_first[landed_record] : !record_two[landed_record] || record_landed_second[landed_record]);

  // a record completed with the extractor idle skips the queue
  assign load_direct = landed_complete && !current_valid && complete_count == '0;
  assign load_queued = !current_valid && complete_count != '0;
  assign complete_push = landed_complete && !load_direct;
  assign complete_pop = load_queued;
  assign load_record = load_direct ? landed_record : complete_queue[complete_head];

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
        complete_head <= complete_head == record_t'(RECORDS - 1) ? '0 : complete_head + 1'b1;
      complete_count <= complete_count + (INDEX_BITS + 1)'(complete_push) - (INDEX_BITS + 1)'(complete_pop);
    end

  // extractor record stage
  assign extract_read = current_valid && (current_read_first ? !select_valid || select_generation == current_generation : current_read_second);
  assign extract_slot = current_read_first ? current_slot_first : current_slot_second;
  assign read_granted = extract_read && extract_grant;
  assign first_granted = read_granted && current_read_first;
  assign second_granted = read_granted && !current_read_first;
  assign read_first_after = current_read_first && !read_granted;
  assign read_second_after = current_read_second && !second_granted;

  assign current_move = current_valid && !current_moved && select_load;
  assign extract_fetch = current_move && (current_first || current_index[1:0] == 2'd0);
  assign current_release = current_valid && !read_first_after && !read_second_after && (current_moved || current_move && current_index == current_last);

  always_ff @(posedge clk)
    if (rst)
      current_valid <= 1'b0;
    else if (load_direct || load_queued)
      current_valid <= 1'b1;
    else if (current_release)
      current_valid <= 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      current_generation <= 1'b0;
      current_read_first <= 1'b0;
      current_read_second <= 1'b0;
      current_moved <= 1'b0;
      current_first <= 1'b0;
    end else if (load_direct || load_queued) begin
      current_generation <= !current_generation;
      current_read_first <= 1'b1;
      current_read_second <= record_two[load_record];
      current_moved <= 1'b0;
      current_first <= 1'b1;
    end else begin
      current_read_first <= read_first_after;
      current_read_second <= read_second_after;
      if (current_move) begin
        current_moved <= current_index == current_last;
        current_first <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (load_direct || load_queued) begin
      current_record <= load_record;
      current_index <= record_first[load_record];
      current_last <= record_last[load_record];
    end else if (current_move) begin
      current_index <= current_index + 10'd1;
    end

  // the landing line's slot comes from the pulse, not yet from the table
  always_ff @(posedge clk)
    if (load_direct || load_queued) begin
      current_slot_first <= load_direct && !offset_landed_second ? offset_landed_slot : record_slot_first[load_record];
      current_slot_second <= load_direct && offset_landed_second ? offset_landed_slot : record_slot_second[load_record];
      current_error_first <= load_direct && !offset_landed_second ? offset_landed_error : record_error_first[load_record];
      current_error_second <= load_direct && offset_landed_second ? offset_landed_error : record_error_second[load_record];
    end

  // line data, registered on arrival and used directly in the arrival cycle
  always_ff @(posedge clk)
    if (rst) begin
      line_fresh <= 1'b0;
      word_fresh <= 1'b0;
      entry_fresh <= 1'b0;
    end else begin
      line_fresh <= first_granted;
      word_fresh <= second_granted;
      entry_fresh <= extract_fetch;
    end

  always_ff @(posedge clk)
    if (rst)
      line_have <= 1'b0;
    else if (first_granted)
      line_have <= 1'b0;
    else if (line_fresh)
      line_have <= 1'b1;

  always_ff @(posedge clk)
    if (rst)
      word_have <= 1'b0;
    else if (first_granted)
      word_have <= 1'b0;
    else if (word_fresh)
      word_have <= 1'b1;

  always_ff @(posedge clk)
    if (rst)
      line_generation <= 1'b0;
    else if (first_granted)
      line_generation <= current_generation;

  always_ff @(posedge clk)
    if (line_fresh)
      line_register <= extract_data;

  always_ff @(posedge clk)
    if (word_fresh)
      word_register <= extract_data[31:0];

  always_ff @(posedge clk)
    if (entry_fresh) begin
      entry_rows <= fetched_rows;
      entry_positions <= fetched_positions;
    end

  // select stage: pick the entry and its two offsets
  assign line_words = line_fresh ? extract_data : line_register;
  assign line_ok = (line_fresh || line_have) && line_generation == select_generation;
  assign select_row = entry_fresh ? fetched_rows[select_lane] : entry_rows[select_lane];
  assign select_position = entry_fresh ? fetched_positions[select_lane] : entry_positions[select_lane];
  assign select_straddle = &select_row[3:0];
  assign select_start = line_words[select_row[3:0]];
  assign select_pending = select_straddle && !word_fresh && !word_have;

  always_comb begin
    select_end = line_words[select_row[3:0] + 4'd1];
    if (select_straddle)
      select_end = word_fresh ? extract_data[31:0] : word_register;
  end

  assign select_ok = select_valid && line_ok;
  assign select_advance = select_ok && compute_load;
  assign select_load = !select_valid || select_advance;

  always_ff @(posedge clk)
    if (rst)
      select_valid <= 1'b0;
    else if (select_load)
      select_valid <= current_move;

  always_ff @(posedge clk)
    if (current_move) begin
      select_lane <= current_index[1:0];
      select_first <= current_first;
      select_generation <= current_generation;
      select_error_first <= current_error_first;
      select_error_second <= current_error_second;
    end

  always_ff @(posedge clk)
    if (select_advance)
      previous_row <= select_row;

  // compute stage: length and byte address
  assign compute_ok = compute_valid && (!compute_pending || word_fresh);
  assign compute_advance = compute_ok && row_load;
  assign compute_load = !compute_valid || compute_advance;

  always_ff @(posedge clk)
    if (rst)
      compute_valid <= 1'b0;
    else if (compute_load)
      compute_valid <= select_advance;

  always_ff @(posedge clk)
    if (select_advance) begin
      compute_start <= select_start;
      compute_end <= select_end;
      compute_pending <= select_pending;
      compute_position <= select_position;
      compute_dup <= !select_first && select_row == previous_row;
      compute_error <= select_error_first || select_straddle && select_error_second;
    end else if (compute_pending && word_fresh) begin
      compute_end <= extract_data[31:0];
      compute_pending <= 1'b0;
    end

  // a difference above 2^31 - 1 needs a negative start and is no string either
  assign end_value = compute_pending ? extract_data[31:0] : compute_end;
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
  assign last_load = batch_active && rows_emitted == row_count && !current_valid && !select_valid && !compute_valid && row_load;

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
