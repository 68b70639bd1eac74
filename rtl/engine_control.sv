module engine_control (
  input  logic        clk,
  input  logic        rst,

  // from the control registers
  input  logic        control_enable,
  input  logic [33:0] pending_offset_line,
  input  logic [33:0] pending_data_line,
  input  logic        commit,
  input  logic [4:1]  status_clear,

  // current column
  output logic        accept_enable,
  output logic [33:0] column_offset_line,
  output logic [33:0] column_data_line,

  // events
  input  logic        row_accepted,
  input  logic [3:0]  rows_accepted,
  input  logic        read_error,
  input  logic        offset_error,
  input  logic        frame_error,
  input  logic        batch_sent,

  // status
  output logic        status_idle,
  output logic [4:1]  status_events,
  output logic [31:0] batches,
  output logic [31:0] rows,

  // clock gate enables
  input  logic        rid_tvalid,
  input  logic        batch_valid,
  input  logic        sorter_busy,
  input  logic        offset_busy,
  input  logic        byte_busy,
  input  logic        compactor_busy,
  input  logic        reorder_busy,
  output logic        sort_clock_enable,
  output logic        engine_clock_enable
);

  logic [4:1] events;

  // column, committed as one step
  always_ff @(posedge clk)
    if (rst) begin
      column_offset_line <= '0;
      column_data_line <= '0;
    end else if (commit) begin
      column_offset_line <= pending_offset_line;
      column_data_line <= pending_data_line;
    end

  always_ff @(posedge clk)
    if (rst)
      accept_enable <= 1'b0;
    else
      accept_enable <= control_enable;

  // sticky status, an event beats a clear
  assign events = {batch_sent, frame_error, offset_error, read_error};

  always_ff @(posedge clk)
    if (rst)
      status_events <= '0;
    else
      status_events <= events | (status_events & ~status_clear);

  always_ff @(posedge clk)
    if (rst)
      status_idle <= 1'b1;
    else
      status_idle <= !(batch_valid || sorter_busy || offset_busy || byte_busy || compactor_busy || reorder_busy);

  // counters
  always_ff @(posedge clk)
    if (rst)
      rows <= '0;
    else if (row_accepted)
      rows <= rows + 32'(rows_accepted);

  always_ff @(posedge clk)
    if (rst)
      batches <= '0;
    else if (batch_sent)
      batches <= batches + 32'd1;

  // coarse gate enables, held on through reset
  always_ff @(posedge clk) begin
    sort_clock_enable <= rst || (rid_tvalid && accept_enable) || sorter_busy || offset_busy;
    engine_clock_enable <= rst || batch_valid || offset_busy || byte_busy || compactor_busy || reorder_busy;
  end

endmodule
