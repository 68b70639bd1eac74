module byte_fetcher
  import gather_pkg::*;
#(
  parameter int NUM_TAGS = 64
) (
  input  logic                   clk,
  input  logic                   rst,

  // rows from the offset fetcher
  input  logic                   row_valid,
  output logic                   row_ready,
  input  row_t                   row,

  // offset-line requests
  input  logic                   offset_request_valid,
  output logic                   offset_request_ready,
  input  logic [33:0]            offset_request_line,
  input  logic [RECORD_BITS-1:0] offset_request_record,
  input  logic                   offset_request_second,

  // fabric read port
  output logic                   rd_arvalid,
  input  logic                   rd_arready,
  output logic [39:0]            rd_araddr,
  output logic [6:0]             rd_arid,
  input  logic                   rd_rvalid,
  output logic                   rd_rready,
  input  logic [511:0]           rd_rdata,
  input  logic [6:0]             rd_rid,
  input  logic [1:0]             rd_rresp,

  // returned lines to the line buffer
  output logic                   line_valid,
  output logic [511:0]           line_data,
  output logic                   line_offset,
  output logic [6:0]             line_index,
  output logic                   line_error,

  // line-buffer slots freed by the readers
  input  logic [1:0]             slot_freed,

  // strings to the compactor
  output logic                   string_valid,
  input  logic                   string_ready,
  output row_t                   string_row,

  output logic                   read_error,
  output logic                   busy
);

  localparam int TAG_BITS = $clog2(NUM_TAGS);
  localparam int QUOTA = NUM_TAGS / 4;
  localparam int QUOTA_BITS = $clog2(QUOTA + 1);
  // deep enough for the strings whose lines fill every tag, about 1.8 lines a string
  localparam int STRING_DEPTH = 64;

  typedef struct packed {
    row_t        row;
    logic [33:0] line;
    logic [25:0] lines;
  } split_t;

  // rows waiting to be split
  split_t      incoming;
  split_t      incoming_rest;
  logic [31:0] incoming_span;
  logic [31:0] incoming_rest_span;
  logic        incoming_has_lines;
  split_t      head;
  split_t      tail;
  split_t      source;
  logic        head_valid;
  logic        tail_valid;
  logic        head_started;
  logic        head_skip;
  logic        head_pop;
  logic        source_has_lines;
  logic        source_started;
  logic        direct_issue;
  logic        row_accept;

  // tags and slots
  logic [NUM_TAGS-1:0] tag_free;
  logic [NUM_TAGS-1:0] tag_offset;
  logic [6:0]          tag_index [NUM_TAGS];
  logic [TAG_BITS-1:0] free_tag;
  logic                tag_available;
  logic [7:0]          reserved_slots;
  logic [QUOTA_BITS-1:0] offset_tags;
  logic [6:0]          issue_number;

  // issue
  logic        can_issue;
  logic        offset_issue;
  logic        byte_issue;
  logic        issue;
  logic [39:0] issue_address;
  logic        address_free;
  logic        skid_valid;
  logic [39:0] skid_address;
  logic [6:0]  skid_id;

  // string queue
  logic [48:0] string_queue [STRING_DEPTH];
  logic [48:0] string_entry;
  logic [5:0]  string_head;
  logic [5:0]  string_tail;
  logic [6:0]  string_count;
  logic        string_space;
  logic        string_push;
  logic        string_pop;

  // R capture
  logic                return_accept;
  logic [TAG_BITS-1:0] return_tag;
  logic [7:0]          return_entry;
  logic                capture_valid;
  logic [511:0]        capture_data;
  logic [TAG_BITS-1:0] capture_tag;
  logic                capture_offset;
  logic [6:0]          capture_index;
  logic                capture_error;

  assign busy = !(&tag_free) || head_valid || string_count != '0 || rd_arvalid;

  // line count of an incoming row, and what is left after its first line
  assign incoming_has_lines = !row.last && !row.dup && row.len != '0;
  assign incoming_span = 32'(row.addr[5:0]) + 32'(row.len) + 32'd63;
  assign incoming_rest_span = 32'(row.addr[5:0]) + 32'(row.len) - 32'd1;

  always_comb begin
    incoming.row = row;
    incoming.line = row.addr[39:6];
    incoming.lines = incoming_has_lines ? incoming_span[31:6] : '0;
    incoming_rest.row = row;
    incoming_rest.line = row.addr[39:6] + 34'd1;
    incoming_rest.lines = incoming_rest_span[31:6];
  end

  // two-entry row queue, the head is split in place
  assign row_ready = !tail_valid;
  assign row_accept = row_valid && row_ready;

  // a row that reaches an empty queue issues its first line in the same cycle
  assign source = head_valid ? head : incoming;
  assign source_has_lines = head_valid ? head.lines != '0 : row_valid && incoming_has_lines;
  assign source_started = head_valid && head_started;
  assign direct_issue = byte_issue && !head_valid;

  assign head_skip = head_valid && head.lines == '0 && string_space;
  assign head_pop = head_valid && byte_issue && head.lines == 26'd1 || head_skip;

  always_ff @(posedge clk)
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_pop) begin
      head_valid <= tail_valid || row_accept;
      tail_valid <= 1'b0;
    end else if (row_accept && head_valid) begin
      tail_valid <= 1'b1;
    end else if (row_accept) begin
      head_valid <= !direct_issue || incoming_rest.lines != '0;
    end

  always_ff @(posedge clk)
    if (head_pop)
      head <= tail_valid ? tail : incoming;
    else if (!head_valid)
      head <= direct_issue ? incoming_rest : incoming;
    else if (byte_issue) begin
      head.line <= head.line + 34'd1;
      head.lines <= head.lines - 26'd1;
    end

  always_ff @(posedge clk)
    if (row_accept && head_valid && !head_pop)
      tail <= incoming;

  always_ff @(posedge clk)
    if (rst)
      head_started <= 1'b0;
    else if (head_pop)
      head_started <= 1'b0;
    else if (!head_valid)
      head_started <= direct_issue;
    else if (byte_issue)
      head_started <= 1'b1;

  // lowest free tag
  always_comb begin
    free_tag = '0;
    for (int index = NUM_TAGS - 1; index >= 0; index--)
      if (tag_free[index])
        free_tag = TAG_BITS'(index);
  end

  assign tag_available = |tag_free;

  // arbiter, offset lines first within their quota
  assign can_issue = !skid_valid && tag_available && !reserved_slots[7];
  assign offset_request_ready = can_issue && offset_tags < QUOTA_BITS'(QUOTA);
  assign offset_issue = offset_request_valid && offset_request_ready;
  assign byte_issue = source_has_lines && (source_started || string_space) && can_issue && !offset_issue;
  assign issue = offset_issue || byte_issue;
  assign issue_address = offset_issue ? {offset_request_line, 6'b0} : {source.line, 6'b0};

  // AR register with one skid entry, so that rd_arready only steers the load
  assign address_free = !rd_arvalid || rd_arready;

  always_ff @(posedge clk)
    if (rst) begin
      rd_arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !rd_arready;
    end else if (issue) begin
      rd_arvalid <= 1'b1;
      skid_valid <= !address_free;
    end else if (rd_arready) begin
      rd_arvalid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rst) begin
      rd_araddr <= '0;
      rd_arid <= '0;
    end else if (skid_valid && rd_arready) begin
      rd_araddr <= skid_address;
      rd_arid <= skid_id;
    end else if (!skid_valid && issue && address_free) begin
      rd_araddr <= issue_address;
      rd_arid <= 7'(free_tag);
    end

  always_ff @(posedge clk)
    if (!skid_valid && issue && !address_free) begin
      skid_address <= issue_address;
      skid_id <= 7'(free_tag);
    end

  // tag table
  always_ff @(posedge clk)
    if (rst)
      tag_free <= '1;
    else begin
      if (issue)
        tag_free[free_tag] <= 1'b0;
      if (capture_valid)
        tag_free[capture_tag] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (issue) begin
      tag_offset[free_tag] <= offset_issue;
      tag_index[free_tag] <= offset_issue ? 7'({offset_request_record, offset_request_second}) : issue_number;
    end

  always_ff @(posedge clk)
    if (rst)
      issue_number <= '0;
    else if (byte_issue)
      issue_number <= issue_number + 7'd1;

  // slot reservations and offset quota
  always_ff @(posedge clk)
    if (rst)
      reserved_slots <= '0;
    else
      reserved_slots <= reserved_slots + 8'(issue) - 8'(slot_freed[0]) - 8'(slot_freed[1]);

  always_ff @(posedge clk)
    if (rst)
      offset_tags <= '0;
    else
      offset_tags <= offset_tags + QUOTA_BITS'(offset_issue) - QUOTA_BITS'(capture_valid && capture_offset);

  // string queue, in issue order
  assign string_space = string_count != 7'(STRING_DEPTH);
  assign string_push = byte_issue && !source_started || head_skip;
  assign string_valid = string_count != '0;
  // the compactor needs only the line offset of the address
  assign string_entry = string_queue[string_head];
  assign string_row = '{last: string_entry[48], dup: string_entry[47], pos: string_entry[46:37], len: string_entry[36:6], addr: {34'd0, string_entry[5:0]}};
  assign string_pop = string_valid && string_ready;

  always_ff @(posedge clk)
    if (string_push)
      string_queue[string_tail] <= {source.row.last, source.row.dup, source.row.pos, source.row.len, source.row.addr[5:0]};

  always_ff @(posedge clk)
    if (rst) begin
      string_head <= '0;
      string_tail <= '0;
      string_count <= '0;
    end else begin
      if (string_push)
        string_tail <= string_tail + 6'd1;
      if (string_pop)
        string_head <= string_head + 6'd1;
      string_count <= string_count + 7'(string_push) - 7'(string_pop);
    end

  // R capture, with the tag looked up on the way in
  assign return_accept = rd_rvalid && rd_rready;
  assign return_tag = rd_rid[TAG_BITS-1:0];

  always_ff @(posedge clk)
    if (rst) begin
      rd_rready <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      rd_rready <= 1'b1;
      capture_valid <= return_accept;
    end

  always_ff @(posedge clk)
    if (rst) begin
      capture_tag <= '0;
      capture_error <= 1'b0;
    end else if (return_accept) begin
      capture_tag <= return_tag;
      capture_error <= rd_rresp[1];
    end

  // the ID comes late in the cycle, so the lookup is an AND-OR over its decode
  always_comb begin
    return_entry = '0;
    for (int tag = 0; tag < NUM_TAGS; tag++)
      return_entry |= {8{return_tag == TAG_BITS'(tag)}} & {tag_offset[tag], tag_index[tag]};
  end

  always_ff @(posedge clk)
    if (return_accept) begin
      capture_offset <= return_entry[7];
      capture_index <= return_entry[6:0];
    end

  always_ff @(posedge clk)
    if (return_accept)
      capture_data <= rd_rdata;

  assign line_valid = capture_valid;
  assign line_data = capture_data;
  assign line_offset = capture_offset;
  assign line_index = capture_index;
  assign line_error = capture_error;
  assign read_error = capture_valid && capture_error;

endmodule
