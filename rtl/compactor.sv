module compactor
  import gather_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // returned lines from the byte fetcher
  input  logic                   line_valid,
  input  logic [511:0]           line_data,
  input  logic                   line_offset,
  input  logic [6:0]             line_index,
  input  logic                   line_error,

  // offset lines written, to the offset fetcher
  output logic                   offset_landed,
  output logic [RECORD_BITS-1:0] offset_landed_record,
  output logic                   offset_landed_second,
  output logic [6:0]             offset_landed_slot,
  output logic                   offset_landed_error,

  // extractor read port
  input  logic                   extract_read,
  input  logic [6:0]             extract_slot,
  output logic                   extract_grant,
  output logic [511:0]           extract_data,

  output logic [1:0]             slot_freed,

  // strings from the byte fetcher
  input  logic                   string_valid,
  output logic                   string_ready,
  input  row_t                   string_row,

  // views to the reorder buffer
  output logic                   view_valid,
  input  logic                   view_ready,
  output logic [9:0]             view_pos,
  output logic [127:0]           view_data,

  // data beats to the output merge
  output logic                   data_valid,
  input  logic                   data_ready,
  output logic [511:0]           data_data,
  output logic [63:0]            data_keep,
  output logic                   data_batch,

  output logic                   batch_done,
  output logic                   busy
);

  typedef enum logic [2:0] {
    KIND_SHORT,
    KIND_LONG,
    KIND_ZERO,
    KIND_DUP,
    KIND_MARK
  } kind_t;

  // one string being walked by the reader
  typedef struct packed {
    kind_t       kind;
    logic [25:0] lines;
    logic [5:0]  rotate;
    logic [6:0]  first_count;
    logic [6:0]  last_count;
    logic [11:0] mask_first;
    logic [11:0] mask_second;
    logic        done_on_second;
    logic [9:0]  pos;
    logic [30:0] len;
    logic [31:0] offset;
    logic [5:0]  prefix_rotate;
  } walk_t;

  // one line read, or one string without lines
  typedef struct packed {
    kind_t       kind;
    logic        first;
    logic [5:0]  rotate;
    logic [6:0]  count;
    logic [11:0] mask;
    logic        view_done;
    logic [9:0]  pos;
    logic [30:0] len;
    logic [31:0] offset;
    logic [5:0]  prefix_rotate;
  } token_t;

  // line buffer ports
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr [2];
  logic [511:0] bank_rdata [2];

  // free lists and landing table
  logic [63:0]  free_slots [2];
  logic [63:0]  lowest_bit [2];
  logic [5:0]   lowest_free [2];
  logic [6:0]   free_count [2];
  logic [1:0]   bank_has_free;
  logic         write_bank;
  logic [6:0]   write_slot;
  logic         land_byte;
  logic [127:0] arrived;
  logic [6:0]   landing_slot [128];
  logic [6:0]   sequence_number;
  logic [6:0]   next_sequence;
  logic         head_arrived;
  logic [6:0]   head_slot;
  logic         extract_bank;

  // string queue
  row_t         queue_row [2];
  logic         queue_head;
  logic [1:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  row_t         next_row;

  // walker
  logic         walk_valid;
  walk_t        walk;
  logic         walk_first;
  logic         walk_second;
  walk_t        next_walk;
  logic [31:0]  buffer_offset;
  logic [31:0]  span;
  logic [25:0]  span_lines;
  logic         walk_is_line;
  logic         credit;
  logic         own_want;
  logic         own_grant;
  logic         issue;
  logic         walk_end;
  token_t       issue_token;

  // read stage
  logic         read_valid;
  token_t       read_token;
  logic         read_bank;
  logic [511:0] read_line;
  logic [511:0] read_coarse;

  // line fifo
  token_t       fifo_token [3];
  logic [511:0] fifo_data [3];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [1:0]   fifo_count;
  logic         fifo_pop;
  token_t       pending_token;
  logic [511:0] pending_data;
  logic [511:0] aligned_line;

  // pack stage
  logic [511:0] pack;
  logic [5:0]   fill;
  logic         batch_parity;
  logic [63:0]  below_fill;
  logic [511:0] merged;
  logic [6:0]   fill_sum;
  logic         beat_full;
  logic         beat_flush;
  logic [95:0]  short_bytes;
  logic         beat_load;

  // view stage
  logic         view_stage_valid;
  token_t       view_token;
  logic         view_parity;
  logic         view_free;
  logic         view_write;
  logic         mark_clear;
  logic         view_stage_done;
  logic         view_stage_free;
  logic [511:0] pack_rotated;
  logic [31:0]  prefix_hold;
  logic [31:0]  prefix;

  // line buffer, two banks of two macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_64x256 u_low (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (line_data[255:0]),
      .rdata (bank_rdata[b][255:0])
    );

    sram_64x256 u_high (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (line_data[511:256]),
      .rdata (bank_rdata[b][511:256])
    );
  end

  // lowest free slot of each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lowest_bit[b] = free_slots[b] & (~free_slots[b] + 64'd1);
      for (int j = 0; j < 6; j++) begin
        lowest_free[b][j] = 1'b0;
        for (int i = 0; i < 64; i++)
          if (i[j])
            lowest_free[b][j] = lowest_free[b][j] | lowest_bit[b][i];
      end
    end
  end

  assign walk_is_line = walk_valid && (walk.kind == KIND_SHORT || walk.kind == KIND_LONG);
  // three fifo entries cover a read in flight and a stalled pack stage at one read a cycle
  assign credit = 3'(fifo_count) + 3'(read_valid) < 3'd3;
  assign own_want = walk_is_line && head_arrived && credit;

  // bank choice for the line being written
  always_comb begin
    if (bank_has_free[0] != bank_has_free[1])
      write_bank = bank_has_free[1];
    else if (extract_read)
      write_bank = !extract_slot[6];
    else if (own_want)
      write_bank = !head_slot[6];
    else
      write_bank = 1'b0;
  end

  assign write_slot = {write_bank, lowest_free[write_bank]};
  assign extract_grant = extract_read && !(line_valid && write_bank == extract_slot[6]);
  assign own_grant = own_want && !(line_valid && write_bank == head_slot[6]) && !(extract_grant && extract_slot[6] == head_slot[6]);
  assign slot_freed = {own_grant, extract_grant};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_we[b] = line_valid && write_bank == 1'(b);
      bank_ce[b] = bank_we[b] || (extract_grant && extract_slot[6] == 1'(b)) || (own_grant && head_slot[6] == 1'(b));
      if (bank_we[b])
        bank_addr[b] = lowest_free[b];
      else if (extract_grant && extract_slot[6] == 1'(b))
        bank_addr[b] = extract_slot[5:0];
      else
        bank_addr[b] = head_slot[5:0];
    end
  end

  // counts stand in for a 64-input or of each free list, to keep it off the read path
  always_comb
    for (int b = 0; b < 2; b++)
      bank_has_free[b] = free_count[b] != 7'd0;

  always_ff @(posedge clk)
    if (rst) begin
      free_count[0] <= 7'd64;
      free_count[1] <= 7'd64;
    end else begin
      for (int b = 0; b < 2; b++)
        free_count[b] <= free_count[b] - 7'(bank_we[b]) + 7'(extract_grant && extract_slot[6] == 1'(b)) + 7'(own_grant && head_slot[6] == 1'(b));
    end

  always_ff @(posedge clk)
    if (rst) begin
      free_slots[0] <= '1;
      free_slots[1] <= '1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_we[b])
          free_slots[b] <= free_slots[b] & ~lowest_bit[b];
        if (extract_grant && extract_slot[6] == 1'(b))
          free_slots[b][extract_slot[5:0]] <= 1'b1;
        if (own_grant && head_slot[6] == 1'(b))
          free_slots[b][head_slot[5:0]] <= 1'b1;
      end
    end

  // landing table
  assign land_byte = line_valid && !line_offset;

  always_ff @(posedge clk)
    if (rst) begin
      arrived <= '0;
      sequence_number <= '0;
    end else begin
      if (own_grant) begin
        arrived[sequence_number] <= 1'b0;
        sequence_number <= next_sequence;
      end
      if (land_byte)
        arrived[line_index] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (land_byte)
      landing_slot[line_index] <= write_slot;

  // the head entry is kept in registers, so the table lookup stays off the read path
  assign next_sequence = sequence_number + 7'd1;

  always_ff @(posedge clk)
    if (rst)
      head_arrived <= 1'b0;
    else if (own_grant)
      head_arrived <= arrived[next_sequence] || (land_byte && line_index == next_sequence);
    else if (land_byte && line_index == sequence_number)
      head_arrived <= 1'b1;

  always_ff @(posedge clk)
    if (own_grant)
      head_slot <= land_byte && line_index == next_sequence ? write_slot : landing_slot[next_sequence];
    else if (land_byte && line_index == sequence_number)
      head_slot <= write_slot;

  always_ff @(posedge clk)
    if (!rst)
      assert (!(land_byte && arrived[line_index]));

  always_ff @(posedge clk)
    if (!rst && line_valid)
      assert (bank_has_free[write_bank]);

  // offset lines
  always_ff @(posedge clk)
    if (rst)
      offset_landed <= 1'b0;
    else
      offset_landed <= line_valid && line_offset;

  always_ff @(posedge clk)
    if (line_valid && line_offset) begin
      offset_landed_record <= line_index[RECORD_BITS:1];
      offset_landed_second <= line_index[0];
      offset_landed_slot <= write_slot;
      offset_landed_error <= line_error;
    end

  // extractor read data
  always_ff @(posedge clk)
    if (extract_grant)
      extract_bank <= extract_slot[6];

  assign extract_data = bank_rdata[extract_bank];

  // string queue
  assign string_ready = queue_count != 2'd2;
  assign queue_push = string_valid && string_ready;
  assign next_row = queue_row[queue_head];

  always_ff @(posedge clk)
    if (queue_push)
      queue_row[queue_head ^ (queue_count != 2'd0)] <= string_row;

  always_ff @(posedge clk)
    if (rst) begin
      queue_head <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_pop)
        queue_head <= !queue_head;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end

  // derive the walk of the next string
  assign span = 32'(next_row.addr[5:0]) + 32'(next_row.len);
  assign span_lines = span[31:6] + 26'(span[5:0] != 6'd0);

  always_comb begin
    next_walk = '0;
    if (next_row.last)
      next_walk.kind = KIND_MARK;
    else if (next_row.dup)
      next_walk.kind = KIND_DUP;
    else if (next_row.len == '0)
      next_walk.kind = KIND_ZERO;
    else if (next_row.len <= 31'd12)
      next_walk.kind = KIND_SHORT;
    else
      next_walk.kind = KIND_LONG;
    next_walk.lines = span_lines;
    next_walk.prefix_rotate = 6'd0 - buffer_offset[5:0];
    if (next_walk.kind == KIND_SHORT)
      next_walk.rotate = 6'd4 - next_row.addr[5:0];
    else if (next_walk.kind == KIND_LONG)
      next_walk.rotate = buffer_offset[5:0] - next_row.addr[5:0];
    next_walk.first_count = span <= 32'd64 ? next_row.len[6:0] : 7'd64 - 7'(next_row.addr[5:0]);
    next_walk.last_count = span[5:0] == 6'd0 ? 7'd64 : 7'(span[5:0]);
    for (int k = 0; k < 12; k++) begin
      next_walk.mask_first[k] = 31'(k) < next_row.len && 7'(k) + 7'(next_row.addr[5:0]) < 7'd64;
      next_walk.mask_second[k] = 31'(k) < next_row.len && 7'(k) + 7'(next_row.addr[5:0]) >= 7'd64;
    end
    // a short string's view is done by its last line, a long one's by its fourth byte
    if (next_walk.kind == KIND_SHORT)
      next_walk.done_on_second = span > 32'd64;
    else
      next_walk.done_on_second = next_row.addr[5:0] > 6'd60;
    next_walk.pos = next_row.pos;
    next_walk.len = next_row.len;
    next_walk.offset = buffer_offset;
  end

  // reader: one token a cycle
  assign issue = walk_is_line ? own_grant : walk_valid && credit;
  assign walk_end = issue && (!walk_is_line || walk.lines == 26'd1);
  assign queue_pop = (!walk_valid || walk_end) && queue_count != 2'd0;

  always_ff @(posedge clk)
    if (rst) begin
      walk_valid <= 1'b0;
      buffer_offset <= '0;
    end else if (queue_pop) begin
      walk_valid <= 1'b1;
      if (next_walk.kind == KIND_MARK)
        buffer_offset <= '0;
      else if (next_walk.kind == KIND_LONG)
        buffer_offset <= buffer_offset + 32'(next_row.len);
    end else if (walk_end) begin
      walk_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (queue_pop) begin
      walk <= next_walk;
      walk_first <= 1'b1;
      walk_second <= 1'b0;
    end else if (issue) begin
      walk.lines <= walk.lines - 26'd1;
      walk_first <= 1'b0;
      walk_second <= walk_first;
    end

  always_comb begin
    issue_token.kind = walk.kind;
    issue_token.first = walk_first;
    issue_token.rotate = walk.rotate;
    if (walk_first)
      issue_token.count = walk.first_count;
    else if (walk.lines == 26'd1)
      issue_token.count = walk.last_count;
    else
      issue_token.count = 7'd64;
    if (walk_first)
      issue_token.mask = walk.mask_first;
    else if (walk_second)
      issue_token.mask = walk.mask_second;
    else
      issue_token.mask = '0;
    if (walk_is_line)
      issue_token.view_done = walk_first ? !walk.done_on_second : walk_second && walk.done_on_second;
    else
      issue_token.view_done = walk.kind != KIND_MARK;
    issue_token.pos = walk.pos;
    issue_token.len = walk.len;
    issue_token.offset = walk.offset;
    issue_token.prefix_rotate = walk.prefix_rotate;
  end

  // read stage: bank select and four rotator levels, the last two follow the fifo
  always_ff @(posedge clk)
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= issue;

  always_ff @(posedge clk)
    if (issue) begin
      read_token <= issue_token;
      read_bank <= head_slot[6];
    end

  assign read_line = bank_rdata[read_bank];

  byte_rotator #(
    .STEP   (4),
    .LEVELS (4)
  ) u_coarse (
    .data_in  (read_line),
    .amount   (read_token.rotate[5:2]),
    .data_out (read_coarse)
  );

  // line fifo, written unchecked because the reader reserves an entry for every read
  always_ff @(posedge clk)
    if (read_valid) begin
      fifo_token[fifo_write] <= read_token;
      fifo_data[fifo_write] <= read_coarse;
    end

  always_ff @(posedge clk)
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (read_valid)
        fifo_write <= fifo_write == 2'd2 ? 2'd0 : fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read == 2'd2 ? 2'd0 : fifo_read + 2'd1;
      fifo_count <= fifo_count + 2'(read_valid) - 2'(fifo_pop);
    end

  always_comb begin
    case (fifo_read)
      2'd0: begin
        pending_token = fifo_token[0];
        pending_data = fifo_data[0];
      end
      2'd1: begin
        pending_token = fifo_token[1];
        pending_data = fifo_data[1];
      end
      default: begin
        pending_token = fifo_token[2];
        pending_data = fifo_data[2];
      end
    endcase
  end

  byte_rotator #(
    .STEP   (1),
    .LEVELS (2)
  ) u_fine (
    .data_in  (pending_data),
    .amount   (pending_token.rotate[1:0]),
    .data_out (aligned_line)
  );

  // pack stage
  always_comb
    for (int p = 0; p < 64; p++)
      below_fill[p] = 6'(p) < fill;

  always_comb
    for (int p = 0; p < 64; p++)
      merged[8*p +: 8] = below_fill[p] ? pack[8*p +: 8] : aligned_line[8*p +: 8];

  assign fill_sum = 7'(fill) + pending_token.count;
  assign beat_full = pending_token.kind == KIND_LONG && fill_sum[6];
  assign beat_flush = pending_token.kind == KIND_MARK && fill != 6'd0;
  assign view_stage_free = !view_stage_valid || view_stage_done;
  assign fifo_pop = fifo_count != 2'd0 && view_stage_free && (!(beat_full || beat_flush) || !data_valid || data_ready);
  assign beat_load = fifo_pop && (beat_full || beat_flush);

  always_ff @(posedge clk)
    if (rst) begin
      fill <= '0;
      batch_parity <= 1'b0;
    end else if (fifo_pop) begin
      if (pending_token.kind == KIND_LONG)
        fill <= fill_sum[5:0];
      if (pending_token.kind == KIND_MARK) begin
        fill <= '0;
        batch_parity <= !batch_parity;
      end
    end

  always_ff @(posedge clk)
    if (fifo_pop && pending_token.kind == KIND_LONG)
      pack <= beat_full ? aligned_line : merged;

  always_ff @(posedge clk)
    if (fifo_pop && pending_token.kind == KIND_SHORT)
      for (int k = 0; k < 12; k++)
        if (pending_token.mask[k])
          short_bytes[8*k +: 8] <= aligned_line[8*(k+4) +: 8];
        else if (pending_token.first)
          short_bytes[8*k +: 8] <= 8'd0;

  // data beats
  always_ff @(posedge clk)
    if (rst)
      data_valid <= 1'b0;
    else if (beat_load)
      data_valid <= 1'b1;
    else if (data_ready)
      data_valid <= 1'b0;

  always_ff @(posedge clk)
    if (beat_load) begin
      data_data <= beat_full ? merged : pack;
      data_keep <= beat_full ? '1 : below_fill;
      data_batch <= batch_parity;
    end

  // view stage
  always_ff @(posedge clk)
    if (rst)
      view_stage_valid <= 1'b0;
    else if (fifo_pop)
      view_stage_valid <= 1'b1;
    else if (view_stage_done)
      view_stage_valid <= 1'b0;

  always_ff @(posedge clk)
    if (fifo_pop) begin
      view_token <= pending_token;
      view_parity <= batch_parity;
    end

  // a long string's first bytes are read back from the pack register where the string began
  byte_rotator #(
    .STEP   (1),
    .LEVELS (6)
  ) u_prefix (
    .data_in  (pack),
    .amount   (view_token.prefix_rotate),
    .data_out (pack_rotated)
  );

  always_comb
    for (int k = 0; k < 4; k++)
      prefix[8*k +: 8] = view_token.mask[k] ? pack_rotated[8*k +: 8] : prefix_hold[8*k +: 8];

  assign view_free = !view_valid || view_ready;
  assign view_write = view_stage_valid && view_token.view_done && view_free;
  assign mark_clear = !view_valid && !(data_valid && data_batch == view_parity);

  always_comb begin
    if (!view_stage_valid)
      view_stage_done = 1'b0;
    else if (view_token.kind == KIND_MARK)
      view_stage_done = mark_clear;
    else if (view_token.view_done)
      view_stage_done = view_free;
    else
      view_stage_done = 1'b1;
  end

  assign batch_done = view_stage_valid && view_token.kind == KIND_MARK && mark_clear;

  always_ff @(posedge clk)
    if (view_stage_done && view_token.kind == KIND_LONG)
      prefix_hold <= prefix;

  always_ff @(posedge clk)
    if (rst)
      view_valid <= 1'b0;
    else if (view_write)
      view_valid <= 1'b1;
    else if (view_ready)
      view_valid <= 1'b0;

  // a dup keeps the data of the view before it
  always_ff @(posedge clk)
    if (view_write) begin
      view_pos <= view_token.pos;
      case (view_token.kind)
        KIND_ZERO:
          view_data <= '0;
        KIND_SHORT:
          view_data <= {short_bytes, 1'b0, view_token.len};
        KIND_LONG:
          view_data <= {view_token.offset, 32'd0, prefix, 1'b0, view_token.len};
        default:
          view_data <= view_data;
      endcase
    end

  assign busy = free_count[0] != 7'd64 || free_count[1] != 7'd64 || queue_count != 2'd0 || walk_valid || read_valid || fifo_count != 2'd0 || view_stage_valid || view_valid || data_valid || fill != 6'd0;

endmodule
