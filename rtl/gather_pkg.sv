package gather_pkg;

  localparam int MAX_ROWS = 1024;
  localparam int SLOTS = 128;
  localparam int RECORD_BITS = 5;

  // sort entry, stored zero-extended in a 64-bit half of a 128-bit word
  typedef struct packed {
    logic        pad;
    logic [9:0]  pos;
    logic [31:0] row;
  } sort_entry_t;

  // one row, from the extractor through the byte fetcher to the compactor
  typedef struct packed {
    logic        last;
    logic        dup;
    logic [9:0]  pos;
    logic [30:0] len;
    logic [39:0] addr;
  } row_t;

endpackage
