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

  // register copies, each bit driving at most 16 loads
  localparam int FETCH_COPIES = 16;
  localparam int SOURCE_COPIES = 12;

  // compare of two keys as a tree, so that synthesis does not build a ripple chain
  function automatic logic above(logic [32:0] a, logic [32:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {31'd0, a & ~b};
    equal   = {{31{1'b1}}, ~(a ^ b)};
    for (int width = 32; width >= 1; width = width / 2)
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2 * i + 1] | (equal[2 * i + 1] & greater[2 * i]);
        equal[i]   = equal[2 * i + 1] & equal[2 * i];
      end
    return greater[0];
  endfunction

  typedef sort_entry_t [3:0] block_t;

  typedef enum logic [2:0] {
    FILL,        // taking beats of a batch
    FILL_DRAIN,  // batch ended, last runs still being written
    PASS,        // merge pass reading and taking blocks
    PASS_DRAIN,  // pass taken, merger still writing
    DONE         // sorted, waiting for handover
  } state_t;

  state_t state;

  // pair roles

  logic [1:0] src_pair, dst_pair;
  logic [2:0] src_hot, dst_hot, fetch_hot;
  logic       fetch_held;
  logic       merging;
  logic [2:0] src_hot_next, dst_hot_next, fetch_hot_next;
  logic       fetch_held_next;
  logic       merging_next;
  logic [2:0] fetch_role, write_role, read_role;
  logic [FETCH_COPIES-1:0][2:0]  fetch_select;
  logic [SOURCE_COPIES-1:0][2:0] source_select;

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

  // input beat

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

  // pack into groups of eight

  logic [10:0]      count;
  logic [7:0][31:0] held;        // slots below count[2:0] hold IDs
  logic [3:0]       lanes;
  logic [3:0]       added;
  logic [11:0]      total;
  logic [10:0]      room;
  logic [2:0]       fill_slot;
  logic [4:0]       pack_end;
  logic [511:0]     doubled;
  logic [7:0][31:0] rotated;     // lane k of the beat moved to slot k + fill_slot
  logic [7:0][31:0] joined;
  logic [10:0]      new_count;
  logic             batch_end;
  logic             cut;
  logic             group_full;
  logic [1:0]       flush_wait;  // the last partial group leaves at 1

  always_comb begin
    lanes = '0;
    for (int k = 0; k < 8; k++)
      lanes = lanes + 4'(beat_keep[k]);
    total      = {1'b0, count} + 12'(lanes);
    room       = 11'd1024 - count;
    added      = (total > 12'd1024) ? room[3:0] : lanes;
    cut        = (total > 12'd1024) || (total == 12'd1024 && !beat_last);
    batch_end  = beat_last || (total >= 12'd1024);
    fill_slot  = count[2:0];
    pack_end   = 5'(fill_slot) + 5'(added);
    group_full = pack_end[3] || pack_end[4];
    new_count  = count + 11'(added);
    doubled    = {beat_rows, beat_rows} << (32 * fill_slot);
    rotated    = doubled[511:256];
    for (int j = 0; j < 8; j++)
      joined[j] = (3'(j) < fill_slot) ? held[j] : rotated[j];
  end

  // group register, pads already marked

  logic              group_valid;
  logic [7:0][31:0]  group_rows;
  logic [7:0]        group_pad;
  logic [6:0]        group_index;
  sort_entry_t [7:0] group_entry;

  always_comb
    for (int j = 0; j < 8; j++) begin
      group_entry[j].pad = group_pad[j];
      group_entry[j].pos = {group_index, 3'(j)};
      group_entry[j].row = group_rows[j];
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

  // run streams

  // slot 0 reads the first run of every merge and slot 1 the second, so each
  // slot reads the blocks whose bit log2(run_blocks) equals the slot number,
  // in rising order, across merge boundaries.
  logic [8:0] blocks;
  logic [8:0] run_blocks;
  logic [8:0] longer_runs;
  logic [8:0] run_mask;
  logic [8:0] stream_address [2];
  logic [1:0] stream_valid;
  logic [8:0] stream_sum [2];
  logic [8:0] stream_following [2];
  logic [1:0] stream_ends_run;

  always_comb begin
    longer_runs = {run_blocks[7:0], 1'b0};
    run_mask    = run_blocks - 9'd1;
    for (int s = 0; s < 2; s++) begin
      stream_sum[s]       = (stream_address[s] | run_blocks) + 9'd1;
      stream_following[s] = (s == 1) ? (stream_sum[s] | run_blocks) : (stream_sum[s] & ~run_blocks);
      stream_ends_run[s]  = ((stream_address[s] & run_mask) == run_mask) ||
                            (stream_address[s] == blocks - 9'd1);
    end
  end

  // read data of the source pair

  logic [127:0]      low_rdata [3];
  logic [127:0]      high_rdata [3];
  logic [2:0][171:0] read_bits;
  logic [171:0]      source_bits;
  block_t            src_block;

  always_comb begin
    for (int p = 0; p < 3; p++)
      read_bits[p] = {high_rdata[p][106:64], high_rdata[p][42:0],
                      low_rdata[p][106:64], low_rdata[p][42:0]};
    // three copies for each entry, so that no copy spans both macros
    for (int i = 0; i < 172; i++) begin
      source_bits[i] = 1'b0;
      for (int p = 0; p < 3; p++)
        source_bits[i] = source_bits[i] |
                         (source_select[3 * (i / 43) + (i % 43) / 16][p] & read_bits[p][i]);
    end
    src_block = block_t'(source_bits);
  end

  // head slots

  // each slot queues up to two blocks of its stream: the head and the block
  // ahead of it, which is either in its register or on the read data in the
  // cycle after its read. A read is issued only for a taken slot, so a slot
  // never holds more than two.
  block_t      head [2];
  block_t      ahead [2];
  logic [1:0]  head_valid, head_last;
  logic [1:0]  ahead_valid, ahead_last;
  logic [1:0]  fresh, fresh_last;
  logic [1:0]  active;       // head belongs to the current merge
  logic        priming;
  logic [1:0]  prime_step;
  logic        first_take;
  logic        pass_flush;
  logic [32:0] steer_key [3][2];
  logic [32:0] head_key [2];
  logic [32:0] queued_key [2];

  logic        acting;
  logic        both_active;
  logic        forced_slot;
  logic        taking;
  logic        reading;
  logic        take_slot;
  logic [2:0]  steer_slot;
  logic [1:0]  pop, read_for, active_after, holding_after;
  logic        merge_begins;

  // run select: both heads come from registers, and each pair has its own
  // copy of the compare on its own key registers
  always_comb begin
    acting      = state == PASS;
    both_active = active[0] && active[1];
    forced_slot = active[1] || (!active[0] && prime_step[0]);
    taking      = acting && (active[0] || active[1]);
    reading     = taking || priming;
    for (int s = 0; s < 2; s++) begin
      head_key[s]   = {head[s][0].pad, head[s][0].row};
      queued_key[s] = ahead_valid[s] ? {ahead[s][0].pad, ahead[s][0].row}
                                     : {src_block[0].pad, src_block[0].row};
    end
    take_slot = both_active ? above(head_key[0], head_key[1]) : forced_slot;
    for (int p = 0; p < 3; p++)
      steer_slot[p] = both_active ? above(steer_key[p][0], steer_key[p][1]) : forced_slot;
    for (int s = 0; s < 2; s++) begin
      pop[s]           = taking && (take_slot == 1'(s));
      read_for[s]      = reading && (take_slot == 1'(s)) && stream_valid[s];
      active_after[s]  = active[s] && !(pop[s] && head_last[s]);
      holding_after[s] = pop[s] ? (ahead_valid[s] || fresh[s]) : (head_valid[s] || fresh[s]);
    end
    merge_begins = taking && active_after == 2'b00;
  end

  // merger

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

  // write channel, fill runs then merge output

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

  // macros

  // address and chip enable are formed for both slots from registers, so
  // only a 2:1 multiplexer lies between the run select and the macro pins.
  // the fetch port joins at the last gate, since its request comes late from
  // the offset fetcher.
  for (genvar p = 0; p < 3; p++) begin : g_pair
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       ce_for [2];
    logic [7:0] addr_for [2];

    always_comb
      for (int s = 0; s < 2; s++) begin
        ce_for[s]   = (write_role[p] && write_enable) ||
                      (read_role[p] && reading && stream_valid[s]);
        addr_for[s] = ({8{write_role[p]}} & write_address) |
                      ({8{read_role[p]}} & stream_address[s][7:0]);
      end

    assign ce   = (fetch_role[p] && fetch_read) || (steer_slot[p] ? ce_for[1] : ce_for[0]);
    assign we   = write_role[p] && write_enable;
    assign addr = ({8{fetch_role[p]}} & fetch_address) | (steer_slot[p] ? addr_for[1] : addr_for[0]);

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

  always_comb
    for (int i = 0; i < 256; i++) begin
      fetch_data[i] = 1'b0;
      for (int p = 0; p < 3; p++)
        fetch_data[i] = fetch_data[i] |
                        (fetch_select[i / 16][p] & (i < 128 ? low_rdata[p][i % 128] : high_rdata[p][i % 128]));
    end

  // pass and handover control

  logic fill_idle;
  logic fill_written;
  logic pass_written;
  logic [8:0] filled_blocks;

  assign fill_idle     = !beat_valid && !group_valid && flush_wait == 2'd0 &&
                         !network_busy && !second_half;
  assign filled_blocks = {count[10:3] + 8'(|count[2:0]), 1'b0};
  assign fill_written  = state == FILL_DRAIN && fill_idle;
  assign pass_written  = state == PASS_DRAIN && !pass_flush && !merger_busy;

  always_comb begin
    src_hot_next    = src_hot;
    dst_hot_next    = dst_hot;
    fetch_hot_next  = fetch_hot;
    merging_next    = merging;
    fetch_held_next = fetch_held && !pair_release;
    if (fill_written && filled_blocks > 9'd2)
      merging_next = 1'b1;
    if (pass_written) begin
      src_hot_next = dst_hot;
      dst_hot_next = src_hot;
      if (longer_runs >= blocks)
        merging_next = 1'b0;
    end
    if (handover) begin
      fetch_hot_next  = src_hot;
      fetch_held_next = 1'b1;
      src_hot_next    = 3'b001 << next_fill_pair;
      dst_hot_next    = 3'b001 << next_other_pair;
    end
  end

  // registers

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= FILL;
      ready_q       <= 1'b0;
      first_beat    <= 1'b1;
      beat_valid    <= 1'b0;
      count         <= '0;
      group_valid   <= 1'b0;
      flush_wait    <= 2'd0;
      second_half   <= 1'b0;
      row_accepted  <= 1'b0;
      frame_error   <= 1'b0;
      src_pair      <= 2'd0;
      dst_pair      <= 2'd1;
      src_hot       <= 3'b001;
      dst_hot       <= 3'b010;
      fetch_hot     <= 3'b100;
      fetch_held    <= 1'b0;
      merging       <= 1'b0;
      fetch_role    <= 3'b000;
      write_role    <= 3'b001;
      read_role     <= 3'b000;
      fetch_select  <= {FETCH_COPIES{3'b100}};
      source_select <= {SOURCE_COPIES{3'b001}};
      head_valid    <= 2'b00;
      ahead_valid   <= 2'b00;
      fresh         <= 2'b00;
      active        <= 2'b00;
      stream_valid  <= 2'b00;
      priming       <= 1'b0;
      prime_step    <= 2'd0;
      first_take    <= 1'b0;
      pass_flush    <= 1'b0;
    end else begin
      // input
      ready_q <= ((state == FILL && !(beat_valid && batch_end)) || handover) && !xfer;
      beat_valid <= xfer;
      if (xfer && first_beat && (keep_lanes[0] || rid_tlast))
        first_beat <= 1'b0;

      // pack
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

      // fill writes
      second_half <= run_valid;

      // roles
      src_hot       <= src_hot_next;
      dst_hot       <= dst_hot_next;
      fetch_hot     <= fetch_hot_next;
      fetch_held    <= fetch_held_next;
      merging       <= merging_next;
      fetch_role    <= fetch_hot_next & {3{fetch_held_next}};
      write_role    <= merging_next ? dst_hot_next : src_hot_next;
      read_role     <= merging_next ? src_hot_next : 3'b000;
      fetch_select  <= {FETCH_COPIES{fetch_hot_next}};
      source_select <= {SOURCE_COPIES{src_hot_next}};

      // fill done: start the passes or finish
      if (fill_written) begin
        if (filled_blocks > 9'd2) begin
          state        <= PASS;
          priming      <= 1'b1;
          stream_valid <= 2'b11;
        end else
          state <= DONE;
      end

      // slot queues
      fresh <= read_for;
      for (int s = 0; s < 2; s++) begin
        if (pop[s]) begin
          head_valid[s]  <= ahead_valid[s] || fresh[s];
          ahead_valid[s] <= 1'b0;
        end else if (fresh[s]) begin
          head_valid[s]  <= 1'b1;
          ahead_valid[s] <= head_valid[s];
        end
        if (read_for[s])
          stream_valid[s] <= stream_following[s] < blocks;
      end

      // two reads of each stream before the first merge of a pass
      if (priming) begin
        prime_step <= prime_step + 2'd1;
        if (prime_step == 2'd3) begin
          priming    <= 1'b0;
          active     <= 2'b11;
          first_take <= 1'b1;
        end
      end

      // merge pass
      pass_flush <= 1'b0;
      if (taking) begin
        first_take <= 1'b0;
        active     <= active_after;
        if (merge_begins) begin
          if (holding_after != 2'b00) begin
            active     <= holding_after;
            first_take <= 1'b1;
          end else begin
            state      <= PASS_DRAIN;
            pass_flush <= 1'b1;
          end
        end
      end

      if (pass_written) begin
        src_pair   <= dst_pair;
        dst_pair   <= src_pair;
        run_blocks <= longer_runs;
        if (longer_runs < blocks) begin
          state        <= PASS;
          priming      <= 1'b1;
          stream_valid <= 2'b11;
        end else
          state <= DONE;
      end

      // handover
      if (handover) begin
        state      <= FILL;
        src_pair   <= next_fill_pair;
        dst_pair   <= next_other_pair;
        count      <= '0;
        first_beat <= 1'b1;
      end
    end

    // data registers, no reset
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
        group_pad   <= 8'h00;
        group_index <= count[9:3];
        held        <= rotated;
      end else
        held <= joined;
    end
    if (flush_wait == 2'd1) begin
      for (int j = 0; j < 8; j++) begin
        group_rows[j] <= (3'(j) < count[2:0]) ? held[j] : 32'd0;
        group_pad[j]  <= 3'(j) >= count[2:0];
      end
      group_index <= count[9:3];
    end

    // pass start
    if (fill_written) begin
      blocks     <= filled_blocks;
      run_blocks <= 9'd2;
    end
    if (fill_written || pass_written) begin
      stream_address[0] <= 9'd0;
      stream_address[1] <= fill_written ? 9'd2 : longer_runs;
      out_address       <= '0;
    end

    // slot queues
    for (int s = 0; s < 2; s++) begin
      if (read_for[s])
        stream_address[s] <= stream_following[s];
      fresh_last[s] <= stream_ends_run[s];
      if (fresh[s]) begin
        ahead[s]      <= src_block;
        ahead_last[s] <= fresh_last[s];
      end
      if (pop[s] || !head_valid[s]) begin
        head[s]      <= ahead_valid[s] ? ahead[s] : src_block;
        head_last[s] <= ahead_valid[s] ? ahead_last[s] : fresh_last[s];
        for (int p = 0; p < 3; p++)
          steer_key[p][s] <= queued_key[s];
      end
    end
    if (merging && merger_out_valid)
      out_address <= out_address + 8'd1;
  end

  assign batch_count = count;

  assign busy = state != FILL || fetch_held || !ready_q || beat_valid ||
                group_valid || flush_wait != 2'd0 || network_busy ||
                second_half || row_accepted || frame_error || count != 11'd0;

  // scan_en drives no clock gate here, because the top gates this block's clock
  logic unused;
  assign unused = scan_en;

endmodule
