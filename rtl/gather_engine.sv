module gather_engine
  import gather_pkg::*;
#(
  parameter int NUM_TAGS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,

  // row IDs
  input  logic         rid_tvalid,
  output logic         rid_tready,
  input  logic [255:0] rid_tdata,
  input  logic [31:0]  rid_tkeep,
  input  logic         rid_tlast,

  // fabric read port
  output logic         rd_arvalid,
  input  logic         rd_arready,
  output logic [39:0]  rd_araddr,
  output logic [6:0]   rd_arid,
  output logic [7:0]   rd_arlen,
  output logic [2:0]   rd_arsize,
  output logic [1:0]   rd_arburst,
  input  logic         rd_rvalid,
  output logic         rd_rready,
  input  logic [511:0] rd_rdata,
  input  logic [6:0]   rd_rid,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,

  // views and data
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_tdest,

  // control registers
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  // scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic rst;
  logic ctrl_rst;

  logic sort_clk;
  logic engine_clk;
  logic sort_clock_enable;
  logic engine_clock_enable;

  logic accept_enable;
  logic control_enable;
  logic [33:0] pending_offset_line;
  logic [33:0] pending_data_line;
  logic commit;
  logic [4:1] status_clear;
  logic [33:0] column_offset_line;
  logic [33:0] column_data_line;
  logic status_idle;
  logic [4:1] status_events;
  logic [31:0] batches;
  logic [31:0] rows;

  logic sorter_rid_tvalid;
  logic sorter_rid_tready;
  logic row_accepted;
  logic [3:0] rows_accepted;
  logic frame_error;
  logic sorter_busy;

  logic batch_valid;
  logic batch_ready;
  logic offset_batch_ready;
  logic [10:0] batch_count;
  logic [33:0] batch_offset_line;
  logic [33:0] batch_data_line;
  logic pair_release;
  logic fetch_read;
  logic [7:0] fetch_address;
  logic [255:0] fetch_data;

  logic offset_request_valid;
  logic offset_request_ready;
  logic [33:0] offset_request_line;
  logic [RECORD_BITS-1:0] offset_request_record;
  logic offset_request_second;
  logic offset_landed;
  logic [RECORD_BITS-1:0] offset_landed_record;
  logic offset_landed_second;
  logic [6:0] offset_landed_slot;
  logic offset_landed_error;
  logic extract_read;
  logic [6:0] extract_slot;
  logic extract_grant;
  logic [511:0] extract_data;
  logic row_valid;
  logic row_ready;
  row_t row;
  logic offset_error;
  logic offset_busy;

  logic line_valid;
  logic [511:0] line_data;
  logic line_offset;
  logic [6:0] line_index;
  logic line_error;
  logic [1:0] slot_freed;
  logic string_valid;
  logic string_ready;
  row_t string_row;
  logic read_error;
  logic byte_busy;

  logic view_valid;
  logic view_ready;
  logic [9:0] view_pos;
  logic [127:0] view_data;
  logic data_valid;
  logic data_ready;
  logic [511:0] data_data;
  logic [63:0] data_keep;
  logic data_batch;
  logic batch_done;
  logic compactor_busy;

  logic count_valid;
  logic fabric_arvalid;
  logic fabric_rready;
  logic stream_tvalid;
  logic count_ready;
  logic batch_sent;
  logic reorder_busy;

  // resets
  reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  reset_sync u_ctrl_reset (
    .clk     (ctrl_clk),
    .reset_n (ctrl_rst_n),
    .reset   (ctrl_rst)
  );

  // coarse clock gates
  clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (sort_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // handshakes into gated units wait for their clock
  assign sorter_rid_tvalid = rid_tvalid && sort_clock_enable;
  assign rid_tready = sorter_rid_tready && sort_clock_enable;
  assign batch_ready = offset_batch_ready && count_ready && engine_clock_enable;
  assign count_valid = batch_valid && offset_batch_ready && engine_clock_enable;

  csr_block #(
    .NUM_TAGS (NUM_TAGS)
  ) u_csr (
    .ctrl_clk            (ctrl_clk),
    .ctrl_rst            (ctrl_rst),
    .csr_awvalid         (csr_awvalid),
    .csr_awready         (csr_awready),
    .csr_awaddr          (csr_awaddr),
    .csr_wvalid          (csr_wvalid),
    .csr_wready          (csr_wready),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_bvalid          (csr_bvalid),
    .csr_bready          (csr_bready),
    .csr_bresp           (csr_bresp),
    .csr_arvalid         (csr_arvalid),
    .csr_arready         (csr_arready),
    .csr_araddr          (csr_araddr),
    .csr_rvalid          (csr_rvalid),
    .csr_rready          (csr_rready),
    .csr_rdata           (csr_rdata),
    .csr_rresp           (csr_rresp),
    .csr_irq             (csr_irq),
    .control_enable      (control_enable),
    .pending_offset_line (pending_offset_line),
    .pending_data_line   (pending_data_line),
    .commit              (commit),
    .status_clear        (status_clear),
    .status_idle         (status_idle),
    .status_events       (status_events),
    .batches             (batches),
    .rows                (rows)
  );

  engine_control u_control (
    .clk                 (clk),
    .rst                 (rst),
    .control_enable      (control_enable),
    .pending_offset_line (pending_offset_line),
    .pending_data_line   (pending_data_line),
    .commit              (commit),
    .status_clear        (status_clear),
    .accept_enable       (accept_enable),
    .column_offset_line  (column_offset_line),
    .column_data_line    (column_data_line),
    .row_accepted        (row_accepted),
    .rows_accepted       (rows_accepted),
    .read_error          (read_error),
    .offset_error        (offset_error),
    .frame_error         (frame_error),
    .batch_sent          (batch_sent),
    .status_idle         (status_idle),
    .status_events       (status_events),
    .batches             (batches),
    .rows                (rows),
    .rid_tvalid          (rid_tvalid),
    .batch_valid         (batch_valid),
    .sorter_busy         (sorter_busy),
    .offset_busy         (offset_busy),
    .byte_busy           (byte_busy),
    .compactor_busy      (compactor_busy),
    .reorder_busy        (reorder_busy),
    .sort_clock_enable   (sort_clock_enable),
    .engine_clock_enable (engine_clock_enable)
  );

  batch_sorter u_sorter (
    .clk                (sort_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .rid_tvalid         (sorter_rid_tvalid),
    .rid_tready         (sorter_rid_tready),
    .rid_tdata          (rid_tdata),
    .rid_tkeep          (rid_tkeep),
    .rid_tlast          (rid_tlast),
    .accept_enable      (accept_enable),
    .row_accepted       (row_accepted),
    .rows_accepted      (rows_accepted),
    .column_offset_line (column_offset_line),
    .column_data_line   (column_data_line),
    .batch_valid        (batch_valid),
    .batch_ready        (batch_ready),
    .batch_count        (batch_count),
    .batch_offset_line  (batch_offset_line),
    .batch_data_line    (batch_data_line),
    .pair_release       (pair_release),
    .fetch_read         (fetch_read),
    .fetch_address      (fetch_address),
    .fetch_data         (fetch_data),
    .frame_error        (frame_error),
    .busy               (sorter_busy)
  );

  offset_fetcher #(
    .NUM_TAGS (NUM_TAGS)
  ) u_offset (
    .clk                   (engine_clk),
    .rst                   (rst),
    .batch_valid           (batch_valid),
    .batch_ready           (offset_batch_ready),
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

  byte_fetcher #(
    .NUM_TAGS (NUM_TAGS)
  ) u_byte (
    .clk                   (engine_clk),
    .rst                   (rst),
    .row_valid             (row_valid),
    .row_ready             (row_ready),
    .row                   (row),
    .offset_request_valid  (offset_request_valid),
    .offset_request_ready  (offset_request_ready),
    .offset_request_line   (offset_request_line),
    .offset_request_record (offset_request_record),
    .offset_request_second (offset_request_second),
    .rd_arvalid            (fabric_arvalid),
    .rd_arready            (rd_arready),
    .rd_araddr             (rd_araddr),
    .rd_arid               (rd_arid),
    .rd_rvalid             (rd_rvalid),
    .rd_rready             (fabric_rready),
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

  compactor u_compactor (
    .clk                  (engine_clk),
    .rst                  (rst),
    .line_valid           (line_valid),
    .line_data            (line_data),
    .line_offset          (line_offset),
    .line_index           (line_index),
    .line_error           (line_error),
    .offset_landed        (offset_landed),
    .offset_landed_record (offset_landed_record),
    .offset_landed_second (offset_landed_second),
    .offset_landed_slot   (offset_landed_slot),
    .offset_landed_error  (offset_landed_error),
    .extract_read         (extract_read),
    .extract_slot         (extract_slot),
    .extract_grant        (extract_grant),
    .extract_data         (extract_data),
    .slot_freed           (slot_freed),
    .string_valid         (string_valid),
    .string_ready         (string_ready),
    .string_row           (string_row),
    .view_valid           (view_valid),
    .view_ready           (view_ready),
    .view_pos             (view_pos),
    .view_data            (view_data),
    .data_valid           (data_valid),
    .data_ready           (data_ready),
    .data_data            (data_data),
    .data_keep            (data_keep),
    .data_batch           (data_batch),
    .batch_done           (batch_done),
    .busy                 (compactor_busy)
  );

  reorder_buffer u_reorder (
    .clk         (engine_clk),
    .rst         (rst),
    .count_valid (count_valid),
    .count_ready (count_ready),
    .count       (batch_count),
    .view_valid  (view_valid),
    .view_ready  (view_ready),
    .view_pos    (view_pos),
    .view_data   (view_data),
    .data_valid  (data_valid),
    .data_ready  (data_ready),
    .data_data   (data_data),
    .data_keep   (data_keep),
    .data_batch  (data_batch),
    .batch_done  (batch_done),
    .out_tvalid  (stream_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tdest   (out_tdest),
    .batch_sent  (batch_sent),
    .busy        (reorder_busy)
  );

  // ports take no transfer once the reset has reached the core, even before
  // the gated units have seen their first clock edge in reset
  assign rd_arvalid = fabric_arvalid && !rst;
  assign rd_rready = fabric_rready && !rst;
  assign out_tvalid = stream_tvalid && !rst;

  // fixed burst of one 64-byte beat
  assign rd_arlen = 8'd0;
  assign rd_arsize = 3'd6;
  assign rd_arburst = 2'd1;

  assign scan_out = '0;

endmodule
