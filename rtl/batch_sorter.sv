// Batch sorter (doc/plan.rst, "Data flow"): packs the accepted row IDs into
// runs of eight, sorts each run, writes it to the fill pair, then merges runs
// pass by pass at four entries a cycle until one run is left, and hands the
// pair holding it to the offset fetcher.
//
// Fill pipeline, one beat every two cycles at most:
//   beat register -> pack (rotate the beat behind the IDs held from earlier
//   beats; each eight IDs form a group) -> group register -> sorting network
//   (three stages) -> two writes of four entries.
// Every group but a batch's last is full, so a batch of n IDs fills
// 8 * ceil(n / 8) entries whatever the beats' sizes. Arrival position of
// slot j of group g is 8g + j.
//
// Merge pass: two head slots, slot 0 for the first run of each merge and slot
// 1 for the second. Each cycle the run-select compare of the two heads' first
// keys picks the slot to take and steers the source pair's read address in
// the same cycle. A taken head is replaced by its run's next block, read in
// that cycle and used straight from the macro in the next one. When a run
// runs out, its slot loads the first block of the same run of the next merge
// in the read slot left free, and waits; when both have run out, the next
// merge starts with no gap. Taken blocks go to the block merger.
//
// Pair layout: address a holds entries 4a to 4a+3; the low macro holds 4a
// (bits 63:0) and 4a+1, the high macro 4a+2 and 4a+3; each entry is a
// sort_entry_t zero-extended to 64 bits.
module batch_sorter
  import gather_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // row-ID stream
  input  logic         rid_tvalid,
  output logic         rid_tready,
  input  logic [255:0] rid_tdata,
  input  logic [31:0]  rid_tkeep,
  input  logic         rid_tlast,
  input  logic         accept_enable,
  output logic         row_accepted,
  output logic [3:0]   rows_accepted,

  // current column, taken at a batch's first beat
  input  logic [33:0]  column_offset_line,
  input  logic [33:0]  column_data_line,

  // sorted batch to the offset fetcher
  output logic         batch_valid,
  input  logic         batch_ready,
  output logic [10:0]  batch_count,
  output logic [33:0]  batch_offset_line,
  output logic [33:0]  batch_data_line,
  input  logic         pair_release,

  // read port of the fetch pair
  input  logic         fetch_read,
  input  logic [7:0]   fetch_address,
  output logic [255:0] fetch_data,

  output logic         frame_error,
  output logic         busy
);

  typedef sort_entry_t [3:0] block_t;

  typedef enum logic [2:0] {
    FILL,        // taking beats of a batch
    FILL_DRAIN,  // batch ended, last runs still being written
    PASS,        // merge pass reading and taking blocks
    PASS_DRAIN,  // pass taken, merger still writing
    DONE         // sorted, waiting for handover
  } state_t;

  state_t state;

  // Pairs: the two working pairs (source and destination of the current pass;
  // the fill goes to the source of the first pass) and the fetch pair.

  logic [1:0] src_pair, dst_pair;
  logic [2:0] src_hot, dst_hot, fetch_hot;
  logic       fetch_held;
  logic       merging;  // state is PASS or PASS_DRAIN, registered

  // Handover
  logic       handover;
  logic [1:0] next_fill_pair, next_other_pair;

  assign batch_valid = (state == DONE) && !fetch_held;
  assign handover    = batch_valid && batch_ready;

  always_comb begin
    case (src_pair)
      2'd0:    begin next_fill_pair = 2'd1; next_other_pair = 2'd2; end
      2'd1:    begin next_fill_pair = 2'd2; next_other_pair = 2'd0; end
      default: begin next_fill_pair = 2'd0; next_other_pair = 2'd1; end
    endcase
  end

  // Input beat

  logic         ready_q;
  logic         xfer;
  logic         first_beat;  // no beat of this batch taken yet
  logic         beat_valid;
  logic [255:0] beat_rows;
  logic [7:0]   beat_keep;
  logic         beat_last;

  assign rid_tready = ready_q && accept_enable && !rst;
  assign xfer       = rid_tvalid && rid_tready;

  logic [7:0] keep_lanes;
  always_comb
    for (int k = 0; k < 8; k++)
      keep_lanes[k] = rid_tkeep[4 * k];

  // Pack: the beat's IDs join those held from earlier beats

  logic [10:0]  count;           // IDs in the batch so far
  logic [7:0][31:0] held;        // slots below count[2:0] hold IDs
  logic [3:0]   lanes;           // IDs in the beat
  logic [3:0]   added;           // IDs that join the batch
  logic [11:0]  total;
  logic [10:0]  room;
  logic [2:0]   fill_slot;
  logic [4:0]   pack_end;        // slots filled after the beat, 8 and up: group full
  logic [511:0] doubled;
  logic [7:0][31:0] rotated;     // lane k of the beat moved to slot k + fill_slot
  logic [7:0][31:0] joined;
  logic [10:0]  new_count;
  logic         batch_end;
  logic         cut;
  logic         group_full;
  logic [1:0]   flush_wait;      // 2, 1: the last partial group leaves at 1

  always_comb begin
    lanes = '0;
    for (int k = 0; k < 8; k++)
      lanes = lanes + 4'(beat_keep[k]);
    total     = {1'b0, count} + 12'(lanes);
    room      = 11'd1024 - count;
    added     = (total > 12'd1024) ? room[3:0] : lanes;
    cut       = (total > 12'd1024) || (total == 12'd1024 && !beat_last);
    batch_end = beat_last || (total >= 12'd1024);
    fill_slot = count[2:0];
    pack_end  = 5'(fill_slot) + 5'(added);
    group_full = pack_end[3] || pack_end[4];
    new_count = count + 11'(added);
    doubled   = {beat_rows, beat_rows} << (32 * fill_slot);
    rotated   = doubled[511:256];
    for (int j = 0; j < 8; j++)
      joined[j] = (3'(j) < fill_slot) ? held[j] : rotated[j];
  end

  // Group register: a run of up to eight IDs, valid slots from 0
  logic             group_valid;
  logic [7:0][31:0] group_rows;
  logic [3:0]       group_size;
  logic [6:0]       group_index;
  sort_entry_t [7:0] group_entry;

  always_comb
    for (int j = 0; j < 8; j++) begin
      group_entry[j].pad = (4'(j) >= group_size);
      group_entry[j].pos = {group_index, 3'(j)};
      group_entry[j].row = (4'(j) >= group_size) ? 32'd0 : group_rows[j];
    end

  logic              run_valid;
  sort_entry_t [7:0] run_entry;
  logic [6:0]        run_group;
  logic              network_busy;

  sorting_network u_network (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (group_valid),
    .in_entry  (group_entry),
    .in_group  (group_index),
    .out_valid (run_valid),
    .out_entry (run_entry),
    .out_group (run_group),
    .busy      (network_busy)
  );

  logic second_half;  // writing entries 4..7 of the run

  // Merge pass control

  logic [8:0] blocks;      // blocks in the batch, 2 * groups
  logic [8:0] run_blocks;  // run length of this pass in blocks
  logic [9:0] merge_base;  // first block of the next merge
  logic       merge_has_x, merge_has_y;
  logic [8:0] merge_x_end, merge_y_end;
  logic [8:0] merge_start [2];
  logic [8:0] merge_end [2];
  logic       merge_has [2];

  always_comb begin
    merge_has_x = merge_base < 10'(blocks);
    merge_has_y = (merge_base + 10'(run_blocks)) < 10'(blocks);
    merge_x_end = merge_has_y ? 9'(merge_base + 10'(run_blocks)) : blocks;
    merge_y_end = ((merge_base + 10'(2 * run_blocks)) < 10'(blocks))
                  ? 9'(merge_base + 10'(2 * run_blocks)) : blocks;
    merge_start[0] = 9'(merge_base);
    merge_end[0]   = merge_x_end;
    merge_has[0]   = merge_has_x;
    merge_start[1] = merge_x_end;
    merge_end[1]   = merge_y_end;
    merge_has[1]   = merge_has_y;
  end

  // Head slots
  logic [1:0] slot_valid;  // holds a block of the current merge
  logic [1:0] slot_wait;   // holds the first block of the next merge
  logic [1:0] slot_fresh;  // its block is on the macros' read data this cycle
  logic [8:0] slot_next [2];
  logic [8:0] slot_end_block [2];
  block_t     head_q [2];
  logic       first_take;
  logic       pass_flush;   // send the end-of-pass flush to the merger

  // Read data of the source pair
  logic [127:0] low_rdata [3];
  logic [127:0] high_rdata [3];
  logic [127:0] src_low, src_high;
  block_t       src_block;

  always_comb begin
    src_low  = '0;
    src_high = '0;
    for (int p = 0; p < 3; p++) begin
      src_low  = src_low  | ({128{src_hot[p]}} & low_rdata[p]);
      src_high = src_high | ({128{src_hot[p]}} & high_rdata[p]);
    end
    src_block[0] = sort_entry_t'(src_low[42:0]);
    src_block[1] = sort_entry_t'(src_low[106:64]);
    src_block[2] = sort_entry_t'(src_high[42:0]);
    src_block[3] = sort_entry_t'(src_high[106:64]);
  end

  block_t     head [2];
  logic [32:0] head_key [2];
  logic       more [2];
  logic [8:0] candidate_address [2];
  logic       candidate_read [2];
  logic       acting;
  logic       both_valid;
  logic       forced_slot;
  logic       head_above;
  logic       take_slot;
  logic       taking;
  logic       read_enable;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head[s]     = slot_fresh[s] ? src_block : head_q[s];
      head_key[s] = {head[s][0].pad, head[s][0].row};
      more[s]     = slot_next[s] != slot_end_block[s];
      candidate_address[s] = more[s] ? slot_next[s] : merge_start[s];
      candidate_read[s]    = more[s] || merge_has[s];
    end
    acting      = (state == PASS);
    both_valid  = slot_valid[0] && slot_valid[1];
    forced_slot = slot_valid[1] || (!slot_valid[0] && slot_wait[0]);
    // run-select loop: head key compare -> slot -> read address
    head_above  = head_key[0] > head_key[1];
    take_slot   = both_valid ? head_above : forced_slot;
    taking      = acting && (slot_valid[0] || slot_valid[1]);
    read_enable  = acting && (take_slot ? candidate_read[1] : candidate_read[0]);
  end

  // Slot state after this cycle's action
  logic [1:0] valid_after, wait_after;
  logic       merge_begins;

  always_comb begin
    valid_after = slot_valid;
    wait_after  = slot_wait;
    if (acting && !more[take_slot]) begin
      valid_after[take_slot] = 1'b0;
      if (merge_has[take_slot])
        wait_after[take_slot] = 1'b1;
    end
    merge_begins = acting && valid_after == 2'b00 &&
                   (wait_after[0] || !merge_has[0]) &&
                   (wait_after[1] || !merge_has[1]);
  end

  // Merger
  logic   merger_out_valid;
  block_t merger_out_block;
  logic   merger_busy;
  logic   take_valid;
  logic   take_first;
  logic   take_flush;
  block_t take_block;

  assign take_valid = taking || pass_flush;
  assign take_first = pass_flush || first_take;
  assign take_flush = pass_flush;
  assign take_block = head[take_slot];

  block_merger u_merger (
    .clk        (clk),
    .rst        (rst),
    .take_valid (take_valid),
    .take_first (take_first),
    .take_flush (take_flush),
    .take_block (take_block),
    .out_valid  (merger_out_valid),
    .out_block  (merger_out_block),
    .busy       (merger_busy)
  );

  logic [7:0] out_address;

  // Write channel: fill runs, then merge output, to the write pair

  logic         write_enable;
  logic [7:0]   write_address;
  block_t       write_block;
  logic [127:0] write_low, write_high;

  always_comb begin
    if (merging) begin
      write_enable  = merger_out_valid;
      write_address = out_address;
      write_block   = merger_out_block;
    end else begin
      write_enable  = run_valid || second_half;
      write_address = {run_group, second_half};
      write_block   = second_half ? run_entry[7:4] : run_entry[3:0];
    end
    write_low  = {21'd0, write_block[1], 21'd0, write_block[0]};
    write_high = {21'd0, write_block[3], 21'd0, write_block[2]};
  end

  // Macros

  logic [2:0] fetch_role, write_role, read_role;

  assign fetch_role = fetch_hot & {3{fetch_held}};
  assign write_role = merging ? dst_hot : src_hot;
  assign read_role  = merging ? src_hot : 3'b000;

  // Each pair's address and chip enable are formed for both slot choices
  // ahead of the run-select compare, so only a 2:1 multiplexer lies between
  // the compare and the macro pins.
  for (genvar p = 0; p < 3; p++) begin : g_pair
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       ce_for [2];
    logic [7:0] addr_for [2];

    always_comb
      for (int s = 0; s < 2; s++) begin
        ce_for[s]   = (fetch_role[p] && fetch_read) ||
                      (write_role[p] && write_enable) ||
                      (read_role[p] && acting && candidate_read[s]);
        addr_for[s] = ({8{fetch_role[p]}} & fetch_address) |
                      ({8{write_role[p]}} & write_address) |
                      ({8{read_role[p]}} & candidate_address[s][7:0]);
      end

    assign ce   = take_slot ? ce_for[1] : ce_for[0];
    assign we   = write_role[p] && write_enable;
    assign addr = take_slot ? addr_for[1] : addr_for[0];

    sram_256x128 u_low (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_low),
      .rdata (low_rdata[p])
    );

    sram_256x128 u_high (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_high),
      .rdata (high_rdata[p])
    );
  end

  always_comb begin
    fetch_data = '0;
    for (int p = 0; p < 3; p++)
      fetch_data = fetch_data | ({256{fetch_hot[p]}} & {high_rdata[p], low_rdata[p]});
  end

  // Registers

  logic fill_idle;
  assign fill_idle = !beat_valid && !group_valid && flush_wait == 2'd0 &&
                     !network_busy && !second_half;

  logic [8:0] filled_blocks;
  assign filled_blocks = {count[10:3] + 8'(|count[2:0]), 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= FILL;
      ready_q      <= 1'b0;
      first_beat   <= 1'b1;
      beat_valid   <= 1'b0;
      count        <= '0;
      group_valid  <= 1'b0;
      flush_wait   <= 2'd0;
      second_half  <= 1'b0;
      row_accepted <= 1'b0;
      frame_error  <= 1'b0;
      src_pair     <= 2'd0;
      dst_pair     <= 2'd1;
      src_hot      <= 3'b001;
      dst_hot      <= 3'b010;
      fetch_hot    <= 3'b100;
      fetch_held   <= 1'b0;
      merging      <= 1'b0;
      slot_valid   <= 2'b00;
      slot_wait    <= 2'b00;
      slot_fresh   <= 2'b00;
      first_take   <= 1'b0;
      pass_flush   <= 1'b0;
    end else begin
      // ---- input
      ready_q <= ((state == FILL && !(beat_valid && batch_end)) || handover) && !xfer;
      beat_valid <= xfer;
      if (xfer && first_beat && (keep_lanes[0] || rid_tlast))
        first_beat <= 1'b0;

      // ---- pack
      group_valid  <= 1'b0;
      row_accepted <= 1'b0;
      frame_error  <= 1'b0;
      if (beat_valid) begin
        count        <= new_count;
        row_accepted <= added != 4'd0;
        frame_error  <= cut;
        if (group_full)
          group_valid <= 1'b1;
        if (batch_end) begin
          state <= FILL_DRAIN;
          if (new_count[2:0] != 3'd0)
            flush_wait <= 2'd2;
        end
      end
      if (flush_wait != 2'd0)
        flush_wait <= flush_wait - 2'd1;
      if (flush_wait == 2'd1)
        group_valid <= 1'b1;

      // ---- fill writes
      second_half <= run_valid;

      // ---- fill done: start the passes or finish
      if (state == FILL_DRAIN && fill_idle) begin
        blocks     <= filled_blocks;
        run_blocks <= 9'd2;
        if (filled_blocks > 9'd2) begin
          state   <= PASS;
          merging <= 1'b1;
        end else
          state <= DONE;
      end

      // ---- merge pass
      pass_flush <= 1'b0;
      if (acting) begin
        slot_fresh <= 2'b00;
        if (read_enable)
          slot_fresh[take_slot] <= 1'b1;
        if (taking)
          first_take <= 1'b0;
        slot_valid <= valid_after;
        slot_wait  <= wait_after;
        if (merge_begins) begin
          if (merge_has[0]) begin
            slot_valid <= wait_after;
            slot_wait  <= 2'b00;
            first_take <= 1'b1;
          end else begin
            state      <= PASS_DRAIN;
            pass_flush <= 1'b1;
          end
        end
      end else
        slot_fresh <= 2'b00;

      if (state == PASS_DRAIN && !pass_flush && !merger_busy) begin
        // pass written: swap source and destination
        src_pair   <= dst_pair;
        dst_pair   <= src_pair;
        src_hot    <= dst_hot;
        dst_hot    <= src_hot;
        run_blocks <= {run_blocks[7:0], 1'b0};
        if ({run_blocks[7:0], 1'b0} < blocks)
          state <= PASS;
        else begin
          state   <= DONE;
          merging <= 1'b0;
        end
      end

      // ---- handover and release
      if (pair_release)
        fetch_held <= 1'b0;
      if (handover) begin
        state      <= FILL;
        fetch_hot  <= src_hot;
        fetch_held <= 1'b1;
        src_pair   <= next_fill_pair;
        dst_pair   <= next_other_pair;
        src_hot    <= 3'b001 << next_fill_pair;
        dst_hot    <= 3'b001 << next_other_pair;
        count      <= '0;
        first_beat <= 1'b1;
      end
    end

    // ---- data registers, no reset
    if (xfer) begin
      beat_rows <= rid_tdata;
      beat_keep <= keep_lanes;
      beat_last <= rid_tlast;
    end
    if (xfer && first_beat && (keep_lanes[0] || rid_tlast)) begin
      batch_offset_line <= column_offset_line;
      batch_data_line   <= column_data_line;
    end
    if (beat_valid) begin
      rows_accepted <= added;
      if (group_full) begin
        group_rows  <= joined;
        group_size  <= 4'd8;
        group_index <= count[9:3];
        held        <= rotated;
      end else
        held <= joined;
    end
    if (flush_wait == 2'd1) begin
      group_rows  <= held;
      group_size  <= {1'b0, count[2:0]};
      group_index <= count[9:3];
    end

    // merge pass
    if (state == FILL_DRAIN || state == PASS_DRAIN) begin
      merge_base <= '0;
      out_address <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_next[s]      <= '0;
        slot_end_block[s] <= '0;
      end
    end
    if (acting) begin
      if (read_enable) begin
        if (more[take_slot])
          slot_next[take_slot] <= slot_next[take_slot] + 9'd1;
        else begin
          slot_next[take_slot]      <= merge_start[take_slot] + 9'd1;
          slot_end_block[take_slot] <= merge_end[take_slot];
        end
      end
      if (merge_begins)
        merge_base <= merge_base + 10'(2 * run_blocks);
    end
    for (int s = 0; s < 2; s++)
      if (slot_fresh[s])
        head_q[s] <= src_block;
    if (merging && merger_out_valid)
      out_address <= out_address + 8'd1;
  end

  assign batch_count = count;

  assign busy = state != FILL || fetch_held || !ready_q || beat_valid ||
                group_valid || flush_wait != 2'd0 || network_busy ||
                second_half || row_accepted || frame_error || count != 11'd0;

  // scan_en drives no clock gate here: the top gates this block's clock.
  logic unused;
  assign unused = scan_en;

endmodule
