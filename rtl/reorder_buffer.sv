module reorder_buffer (
  input  logic         clk,
  input  logic         rst,

  // batch sizes, in batch order
  input  logic         count_valid,
  output logic         count_ready,
  input  logic [10:0]  count,

  // views from the compactor
  input  logic         view_valid,
  output logic         view_ready,
  input  logic [9:0]   view_pos,
  input  logic [127:0] view_data,

  // data beats from the compactor
  input  logic         data_valid,
  output logic         data_ready,
  input  logic [511:0] data_data,
  input  logic [63:0]  data_keep,
  input  logic         data_batch,

  input  logic         batch_done,

  // output stream
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_tdest,

  output logic         batch_sent,
  output logic         busy
);

  typedef struct packed {
    logic       empty;
    logic [7:0] last_beat;
    logic [1:0] tail;
  } batch_size_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic         dest;
  } beat_t;

  batch_size_t sizes [4];
  logic [1:0] size_head;
  logic [1:0] size_tail;
  logic [2:0] size_used;
  logic [10:0] count_less_one;
  batch_size_t head;

  logic [1023:0] stored;
  logic [7:0] beat;
  logic drain_parity;
  logic [2:0] done_count;
  logic beat_last;
  logic [3:0] tail_mask;
  logic [3:0] beat_mask;
  logic [3:0] beat_group;
  logic view_beat_ready;

  logic view_take;
  logic hold_valid;
  logic [9:0] hold_pos;
  logic [127:0] hold_data;
  logic waiting_valid;
  logic [9:0] waiting_pos;
  logic [127:0] waiting_data;
  logic hold_free;
  logic hold_load;

  logic space;
  logic data_first;
  logic data_fire;
  logic read_issue;
  logic batch_end;
  logic view_write;

  logic [3:0] bank_enable;
  logic [7:0] bank_address;
  logic [127:0] bank_data [4];

  logic inflight;
  logic [3:0] landing_mask;
  logic landing_last;
  beat_t landing_beat;
  beat_t data_beat;
  beat_t incoming;
  logic incoming_valid;

  beat_t spare [2];
  logic spare_write;
  logic spare_read;
  logic [1:0] spare_used;
  logic output_free;
  logic direct;
  logic spare_push;
  logic spare_pop;
  logic direct_load;
  beat_t next_beat;

  // size queue
  assign count_ready = size_used != 3'd4;
  assign count_less_one = count - 11'd1;
  assign head = sizes[size_head];

  always_ff @(posedge clk)
    if (count_valid && count_ready) begin
      sizes[size_tail].empty <= count == 11'd0;
      sizes[size_tail].last_beat <= count_less_one[9:2];
      sizes[size_tail].tail <= count[1:0];
    end

  always_ff @(posedge clk)
    if (rst) begin
      size_head <= '0;
      size_tail <= '0;
      size_used <= '0;
    end else begin
      if (count_valid && count_ready)
        size_tail <= size_tail + 2'd1;
      if (batch_end)
        size_head <= size_head + 2'd1;
      size_used <= size_used + 3'(count_valid && count_ready) - 3'(batch_end);
    end

  // view input
  // view_ready comes from a register because the 1,024-bit position lookup
  // is too deep to sit between the compactor and its own stall logic. A view
  // that finds its position still set waits in the hold register.
  assign view_ready = !waiting_valid;
  assign view_take = view_valid && view_ready;
  assign hold_free = !hold_valid || view_write;
  assign hold_load = hold_free && (waiting_valid || view_take);

  always_ff @(posedge clk)
    if (view_take) begin
      waiting_pos <= view_pos;
      waiting_data <= view_data;
    end

  always_ff @(posedge clk)
    if (hold_load) begin
      hold_pos <= waiting_valid ? waiting_pos : view_pos;
      hold_data <= waiting_valid ? waiting_data : view_data;
    end

  always_ff @(posedge clk)
    if (rst) begin
      hold_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (hold_free)
        hold_valid <= waiting_valid || view_take;
      waiting_valid <= (waiting_valid || view_take) && !hold_free;
    end

  // current beat of the batch being drained
  always_comb begin
    case (head.tail)
      2'd1:    tail_mask = 4'b0001;
      2'd2:    tail_mask = 4'b0011;
      2'd3:    tail_mask = 4'b0111;
      default: tail_mask = 4'b1111;
    endcase
  end

  assign beat_last = head.empty || beat == head.last_beat;
  assign beat_mask = head.empty ? 4'b0000 : (beat_last ? tail_mask : 4'b1111);
  assign beat_group = stored[{beat, 2'b00} +: 4];
  assign view_beat_ready = size_used != 3'd0 && (beat_group & beat_mask) == beat_mask && (!beat_last || done_count != 3'd0);

  // arbitration
  // A beat is started only while fewer than three beats are held or in
  // flight. It then always finds room, and out_tready stays out of this logic.
  assign space = 3'(out_tvalid) + 3'(spare_used) + 3'(inflight) < 3'd3;

  // Data beats of the batch being drained only. Once its batch_done is in, a
  // beat of the same parity belongs to the batch after next and must wait.
  assign data_first = data_valid && data_batch == drain_parity && done_count == 3'd0;
  assign data_ready = data_batch == drain_parity && done_count == 3'd0 && !inflight && space;
  assign data_fire = data_valid && data_ready;

  assign read_issue = view_beat_ready && space && !data_first;
  assign batch_end = read_issue && beat_last;

  assign view_write = hold_valid && !stored[hold_pos] && !read_issue;

  always_ff @(posedge clk)
    if (rst) begin
      beat <= '0;
      drain_parity <= 1'b0;
    end else if (batch_end) begin
      beat <= '0;
      drain_parity <= !drain_parity;
    end else if (read_issue) begin
      beat <= beat + 8'd1;
    end

  always_ff @(posedge clk)
    if (rst)
      done_count <= '0;
    else
      done_count <= done_count + 3'(batch_done) - 3'(batch_end);

  // view valid bits
  always_ff @(posedge clk)
    if (rst) begin
      stored <= '0;
    end else begin
      if (read_issue)
        stored[{beat, 2'b00} +: 4] <= beat_group & ~beat_mask;
      if (view_write)
        stored[hold_pos] <= 1'b1;
    end

  // view store, bank = pos % 4
  assign bank_address = read_issue ? beat : hold_pos[9:2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_enable[b] = read_issue ? beat_mask[b] : view_write && hold_pos[1:0] == 2'(b);

    sram_256x128 u_view (
      .clk   (clk),
      .ce    (bank_enable[b]),
      .we    (!read_issue),
      .addr  (bank_address),
      .wdata (hold_data),
      .rdata (bank_data[b])
    );
  end

  // read in flight
  always_ff @(posedge clk)
    if (rst)
      inflight <= 1'b0;
    else
      inflight <= read_issue;

  always_ff @(posedge clk)
    if (read_issue) begin
      landing_mask <= beat_mask;
      landing_last <= beat_last;
    end

  // Banks that were not read return unknown data. Missing views are forced to zero.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      landing_beat.data[128*k +: 128] = landing_mask[k] ? bank_data[k] : 128'd0;
      landing_beat.keep[16*k +: 16] = {16{landing_mask[k]}};
    end
    landing_beat.last = landing_last;
    landing_beat.dest = 1'b0;
  end

  assign data_beat.data = data_data;
  assign data_beat.keep = data_keep;
  assign data_beat.last = 1'b0;
  assign data_beat.dest = 1'b1;

  assign incoming_valid = inflight || data_fire;
  assign incoming = inflight ? landing_beat : data_beat;

  // out register and two spare beats
  // Only the out register and the spare pointers see out_tready. The spare
  // entry at the write pointer is always free when a beat comes in.
  assign output_free = !out_tvalid || out_tready;
  assign spare_pop = output_free && spare_used != 2'd0;
  assign direct = output_free && spare_used == 2'd0;
  assign spare_push = incoming_valid && !direct;

  always_ff @(posedge clk)
    if (incoming_valid)
      spare[spare_write] <= incoming;

  always_ff @(posedge clk)
    if (rst) begin
      spare_write <= 1'b0;
      spare_read <= 1'b0;
      spare_used <= '0;
    end else begin
      if (spare_push)
        spare_write <= !spare_write;
      if (spare_pop)
        spare_read <= !spare_read;
      spare_used <= spare_used + 2'(spare_push) - 2'(spare_pop);
    end

  always_ff @(posedge clk)
    if (rst)
      out_tvalid <= 1'b0;
    else if (output_free)
      out_tvalid <= spare_used != 2'd0 || incoming_valid;

  assign direct_load = direct && incoming_valid;
  assign next_beat = spare_pop ? spare[spare_read] : incoming;

  always_ff @(posedge clk)
    if (spare_pop || direct_load)
      out_tdata <= next_beat.data;

  always_ff @(posedge clk)
    if (rst) begin
      out_tkeep <= '0;
      out_tlast <= 1'b0;
      out_tdest <= 1'b0;
    end else if (spare_pop || direct_load) begin
      out_tkeep <= next_beat.keep;
      out_tlast <= next_beat.last;
      out_tdest <= next_beat.dest;
    end

  always_ff @(posedge clk)
    if (rst)
      batch_sent <= 1'b0;
    else
      batch_sent <= out_tvalid && out_tready && out_tlast;

  // A view in the store or in the input registers always belongs to a batch
  // whose size is still queued, so the size queue stands for them in busy.
  assign busy = size_used != 3'd0 || out_tvalid || inflight || batch_sent;

endmodule
