// Unit bench of batch_sorter.
//
// Two sorters see the same inputs: "dut" runs on a clock gated the way the
// top gates the sort clock (enable registered on the free clock from reset,
// a valid beat, the sorter's busy and the fetcher's busy; every rid_
// handshake qualified by that register), "twin" runs on the free clock. Their
// outputs are compared every cycle, so stopping the clock while busy is 0 must
// be invisible. A third, "strict", has its enable latched straight from busy.
//
// The bench sends batches (sizes 0, 1, 7, 8, 9, 100, 1023, 1024, a stream of
// 1,030 IDs with no TLAST on the beat of the 1,024th, random sizes), with
// full, partial and empty beats, gaps in TVALID, ENABLE dropped at times,
// repeated and extreme row IDs. A model of the framing rules builds the
// expected batches from the beats as they are accepted. The bench acts as the
// offset fetcher: takes the batch, reads every address of the fetch pair,
// checks order, pads and the multiset of (row, position), then releases the
// pair, sometimes late.
module batch_sorter_tb;
  import gather_pkg::*;

  localparam int MAX_CYCLES = 200000;
  localparam int BOUND_1024 = 2000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst;
  int   cycle;

  // Stimulus and qualified handshakes

  logic         rid_tvalid;
  logic [255:0] rid_tdata;
  logic [31:0]  rid_tkeep;
  logic         rid_tlast;
  logic         accept_enable;
  logic [33:0]  column_offset_line;
  logic [33:0]  column_data_line;
  logic         batch_ready;
  logic         pair_release;
  logic         fetch_read;
  logic [7:0]   fetch_address;
  logic         fetch_busy;

  // sort clock gate as in the top
  logic enable_q = 1'b0;
  logic enable_latch;
  logic gated_clk;
  logic dut_busy;

  always @(posedge clk)
    enable_q <= rst || rid_tvalid || dut_busy || fetch_busy;

  always @(clk or enable_q)
    if (!clk)
      enable_latch = enable_q;

  assign gated_clk = clk & enable_latch;

  logic offered_valid;
  assign offered_valid = rid_tvalid && enable_q;

  // outputs of both sorters
  logic         dut_tready, twin_tready;
  logic         dut_row_accepted, twin_row_accepted;
  logic [3:0]   dut_rows_accepted, twin_rows_accepted;
  logic         dut_batch_valid, twin_batch_valid;
  logic [10:0]  dut_batch_count, twin_batch_count;
  logic [33:0]  dut_batch_offset, twin_batch_offset;
  logic [33:0]  dut_batch_data, twin_batch_data;
  logic [255:0] dut_fetch_data, twin_fetch_data;
  logic         dut_frame_error, twin_frame_error;
  logic         twin_busy;

  batch_sorter dut (
    .clk                (gated_clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .rid_tvalid         (offered_valid),
    .rid_tready         (dut_tready),
    .rid_tdata          (rid_tdata),
    .rid_tkeep          (rid_tkeep),
    .rid_tlast          (rid_tlast),
    .accept_enable      (accept_enable),
    .row_accepted       (dut_row_accepted),
    .rows_accepted      (dut_rows_accepted),
    .column_offset_line (column_offset_line),
    .column_data_line   (column_data_line),
    .batch_valid        (dut_batch_valid),
    .batch_ready        (batch_ready),
    .batch_count        (dut_batch_count),
    .batch_offset_line  (dut_batch_offset),
    .batch_data_line    (dut_batch_data),
    .pair_release       (pair_release),
    .fetch_read         (fetch_read),
    .fetch_address      (fetch_address),
    .fetch_data         (dut_fetch_data),
    .frame_error        (dut_frame_error),
    .busy               (dut_busy)
  );

  batch_sorter twin (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .rid_tvalid         (offered_valid),
    .rid_tready         (twin_tready),
    .rid_tdata          (rid_tdata),
    .rid_tkeep          (rid_tkeep),
    .rid_tlast          (rid_tlast),
    .accept_enable      (accept_enable),
    .row_accepted       (twin_row_accepted),
    .rows_accepted      (twin_rows_accepted),
    .column_offset_line (column_offset_line),
    .column_data_line   (column_data_line),
    .batch_valid        (twin_batch_valid),
    .batch_ready        (batch_ready),
    .batch_count        (twin_batch_count),
    .batch_offset_line  (twin_batch_offset),
    .batch_data_line    (twin_batch_data),
    .pair_release       (pair_release),
    .fetch_read         (fetch_read),
    .fetch_address      (fetch_address),
    .fetch_data         (twin_fetch_data),
    .frame_error        (twin_frame_error),
    .busy               (twin_busy)
  );

  // "strict" runs on a clock whose enable is not registered: the edge after a
  // cycle is there only if busy (or a transfer offered, or reset) is 1 in that
  // cycle (the held fetch pair counts in the sorter's own busy), which is busy's definition without the register's
  // cycle of slack.
  logic         strict_busy;
  logic         strict_latch;
  logic         strict_clk;
  logic         strict_tready;
  logic         strict_batch_valid;
  logic [10:0]  strict_batch_count;
  logic [255:0] strict_fetch_data;
  logic         strict_frame_error;
  logic         strict_row_accepted;
  logic [3:0]   strict_rows_accepted;
  logic [33:0]  strict_batch_offset, strict_batch_data;

  always @(clk or rst or offered_valid or strict_busy)
    if (!clk)
      strict_latch = rst || offered_valid || strict_busy;

  assign strict_clk = clk & strict_latch;

  batch_sorter strict (
    .clk                (strict_clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .rid_tvalid         (offered_valid),
    .rid_tready         (strict_tready),
    .rid_tdata          (rid_tdata),
    .rid_tkeep          (rid_tkeep),
    .rid_tlast          (rid_tlast),
    .accept_enable      (accept_enable),
    .row_accepted       (strict_row_accepted),
    .rows_accepted      (strict_rows_accepted),
    .column_offset_line (column_offset_line),
    .column_data_line   (column_data_line),
    .batch_valid        (strict_batch_valid),
    .batch_ready        (batch_ready),
    .batch_count        (strict_batch_count),
    .batch_offset_line  (strict_batch_offset),
    .batch_data_line    (strict_batch_data),
    .pair_release       (pair_release),
    .fetch_read         (fetch_read),
    .fetch_address      (fetch_address),
    .fetch_data         (strict_fetch_data),
    .frame_error        (strict_frame_error),
    .busy               (strict_busy)
  );

  // what the source and the fetcher see
  logic seen_tready;
  assign seen_tready = dut_tready && enable_q;

  int errors;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // Beat queue, built by the generator

  logic [7:0][31:0] beat_row [$];
  int          beat_lanes [$];
  bit          beat_last [$];
  bit          beat_idle [$];   // wait for an idle engine before this beat
  int          beat_gap_pct [$];

  int frames_1024_idle;

  task automatic add_beat(input logic [7:0][31:0] rows, input int lanes, input bit last,
                          input bit idle, input int gap_pct);
    beat_row.push_back(rows);
    beat_lanes.push_back(lanes);
    beat_last.push_back(last);
    beat_idle.push_back(idle);
    beat_gap_pct.push_back(gap_pct);
  endtask

  function automatic logic [31:0] random_row(input int style);
    case (style)
      0: return $urandom();
      1: return $urandom_range(0, 15);                          // many repeats
      2: return ($urandom_range(0, 1) != 0) ? 32'hFFFF_FFFF - $urandom_range(0, 3)
                                            : 32'(($urandom_range(0, 3)));
      default: return $urandom_range(0, 4000);
    endcase
  endfunction

  // shape 0: full beats; 1: 1..8 lanes; 2: 0..8 lanes (empty beats inside);
  // 3: one lane a beat
  task automatic add_frame(input int ids, input bit last, input int shape, input int style,
                           input bit idle, input int gap_pct, input bit empty_end);
    int left;
    int lanes;
    bit first;
    logic [7:0][31:0] rows;
    left  = ids;
    first = 1'b1;
    while (left > 0 || (first && !empty_end)) begin
      case (shape)
        0: lanes = 8;
        1: lanes = $urandom_range(1, 8);
        2: lanes = $urandom_range(0, 8);
        default: lanes = 1;
      endcase
      if (lanes > left)
        lanes = left;
      for (int k = 0; k < 8; k++)
        rows[k] = (k < lanes) ? random_row(style) : 32'hDEAD_0000 + 32'(k);
      left -= lanes;
      add_beat(rows, lanes, last && left == 0 && !empty_end, idle && first, gap_pct);
      first = 1'b0;
      if (left == 0)
        break;
    end
    if (empty_end) begin
      for (int k = 0; k < 8; k++)
        rows[k] = 32'hBAD0_0000 + 32'(k);
      add_beat(rows, 0, last, idle && first, gap_pct);
    end
  endtask

  // Framing model: expected batches from accepted beats

  longint unsigned exp_entry [$];    // {row, pos}, batch after batch
  int              exp_count [$];
  logic [33:0]     exp_offset [$];
  logic [33:0]     exp_data [$];
  int              exp_rows_added [$];
  int              exp_frame_errors;
  int              got_frame_errors;
  int              model_count;
  bit              model_first;
  logic [33:0]     model_offset, model_data;
  int              batches_expected;
  int              last_beat_cycle;
  bit              measure_armed;    // the batch being received is a measured 1,024
  bit              measure_pending;
  int              measure_start;
  int              worst_1024;
  int              measured_1024;

  task automatic model_beat(input logic [7:0][31:0] rows, input int lanes, input bit last);
    int added;
    bit ends;
    if (model_first && (lanes > 0 || last)) begin
      model_offset = column_offset_line;
      model_data   = column_data_line;
      model_first  = 1'b0;
    end
    added = 0;
    for (int k = 0; k < lanes; k++)
      if (model_count < MAX_ROWS) begin
        exp_entry.push_back({rows[k], 22'd0, 10'(model_count)});
        model_count++;
        added++;
      end
    if (added > 0)
      exp_rows_added.push_back(added);
    ends = last;
    if (model_count == MAX_ROWS && (!last || added < lanes)) begin
      exp_frame_errors++;
      ends = 1'b1;
    end
    if (model_count == MAX_ROWS && last)
      ends = 1'b1;
    if (ends) begin
      exp_count.push_back(model_count);
      exp_offset.push_back(model_offset);
      exp_data.push_back(model_data);
      batches_expected++;
      if (measure_armed && model_count == MAX_ROWS) begin
        measure_pending = 1'b1;
        measure_start   = cycle;
      end
      measure_armed = 1'b0;
      model_count = 0;
      model_first = 1'b1;
    end
  endtask

  // Driver

  bit fetch_holding;
  int gap_left;

  task automatic present_next();
    logic [7:0][31:0] rows;
    rows = beat_row[0];
    for (int k = 0; k < 8; k++) begin
      rid_tdata[32 * k +: 32] <= rows[k];
      rid_tkeep[4 * k +: 4]   <= (k < beat_lanes[0]) ? 4'hF : 4'h0;
    end
    rid_tlast  <= beat_last[0];
    rid_tvalid <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      rid_tvalid <= 1'b0;
      gap_left   <= 0;
    end else begin
      if (rid_tvalid && seen_tready) begin
        if (accept_enable !== 1'b1)
          fail("transfer while ENABLE is 0");
        model_beat(beat_row[0], beat_lanes[0], beat_last[0]);
        last_beat_cycle = cycle;
        void'(beat_row.pop_front());
        void'(beat_lanes.pop_front());
        void'(beat_last.pop_front());
        void'(beat_idle.pop_front());
        void'(beat_gap_pct.pop_front());
        rid_tvalid <= 1'b0;
        gap_left   <= 0;
        if (beat_row.size() > 0 && !beat_idle[0] &&
            $urandom_range(0, 99) >= beat_gap_pct[0])
          present_next();
        else if (beat_row.size() > 0 && !beat_idle[0])
          gap_left <= $urandom_range(1, 12);
      end else if (!rid_tvalid && beat_row.size() > 0) begin
        if (beat_idle[0]) begin
          // engine idle: nothing expected, pair released, sorter quiet
          if (!fetch_holding && exp_count.size() == 0 && !dut_busy && !dut_batch_valid) begin
            measure_armed = 1'b1;
            beat_idle[0] = 1'b0;
            present_next();
          end
        end else if (gap_left > 0)
          gap_left <= gap_left - 1;
        else
          present_next();
      end
    end
  end

  // ENABLE dropped now and then; the column changes now and then
  always @(posedge clk) begin
    if (rst) begin
      accept_enable      <= 1'b1;
      column_offset_line <= 34'h1_0000_0001;
      column_data_line   <= 34'h2_0000_0002;
    end else begin
      if ($urandom_range(0, 999) < 4)
        accept_enable <= 1'b0;
      else if (!accept_enable && $urandom_range(0, 99) < 20)
        accept_enable <= 1'b1;
      if ($urandom_range(0, 99) < 3) begin
        column_offset_line <= {$urandom(), 2'($urandom())};
        column_data_line   <= {$urandom(), 2'($urandom())};
      end
    end
  end

  // Offset-fetcher model

  int          fetch_count;
  int          fetch_reads;
  int          fetch_next;
  int          fetch_got;
  int          release_wait;
  bit          read_last;
  logic [7:0]  read_last_address;
  logic [63:0] got_entry [1024];
  int          batches_checked;

  task automatic check_batch();
    longint unsigned got_pairs [$];
    longint unsigned exp_pairs [$];
    sort_entry_t e, prev;
    for (int i = 0; i < fetch_count; i++) begin
      e = sort_entry_t'(got_entry[i][42:0]);
      if (got_entry[i][63:43] != 0)
        fail($sformatf("entry %0d: upper bits %h", i, got_entry[i][63:43]));
      if (e.pad)
        fail($sformatf("entry %0d below count %0d is a pad", i, fetch_count));
      if (i > 0 && e.row < prev.row)
        fail($sformatf("entry %0d: row %h after %h", i, e.row, prev.row));
      // rows never decrease, so the copies of a row are adjacent
      got_pairs.push_back({e.row, 22'd0, e.pos});
      prev = e;
    end
    for (int i = fetch_count; i < 4 * fetch_reads; i++) begin
      e = sort_entry_t'(got_entry[i][42:0]);
      if (!e.pad)
        fail($sformatf("entry %0d past count %0d is not a pad", i, fetch_count));
    end
    for (int i = 0; i < fetch_count; i++)
      exp_pairs.push_back(exp_entry.pop_front());
    got_pairs.sort();
    exp_pairs.sort();
    for (int i = 0; i < fetch_count; i++)
      if (got_pairs[i] != exp_pairs[i]) begin
        fail($sformatf("batch %0d: multiset differs at %0d: got %h expected %h",
                       batches_checked, i, got_pairs[i], exp_pairs[i]));
        break;
      end
    batches_checked++;
  endtask

  typedef enum int { F_IDLE, F_READ, F_WAIT, F_RELEASE } fetch_state_t;
  fetch_state_t fstate;

  assign fetch_busy = fetch_holding;

  always @(posedge clk) begin
    if (rst) begin
      fstate        = F_IDLE;
      batch_ready   <= 1'b0;
      pair_release  <= 1'b0;
      fetch_read    <= 1'b0;
      fetch_holding = 1'b0;
      read_last     = 1'b0;
    end else begin
      // data of last cycle's read
      if (read_last) begin
        got_entry[4 * read_last_address + 0] = dut_fetch_data[63:0];
        got_entry[4 * read_last_address + 1] = dut_fetch_data[127:64];
        got_entry[4 * read_last_address + 2] = dut_fetch_data[191:128];
        got_entry[4 * read_last_address + 3] = dut_fetch_data[255:192];
        if (dut_fetch_data !== twin_fetch_data)
          fail("fetch_data differs between gated and free-running sorter");
        if (strict_fetch_data !== twin_fetch_data)
          fail("fetch_data differs between strictly gated and free-running sorter");
        fetch_got++;
      end
      read_last = fetch_read;
      read_last_address = fetch_address;
      pair_release <= 1'b0;
      fetch_read   <= 1'b0;

      if (dut_batch_valid && fetch_holding)
        fail("batch_valid while the fetch pair is held");

      case (fstate)
        F_IDLE: begin
          if (dut_batch_valid && measure_pending && dut_batch_count == 11'd1024) begin
            $display("1024 batch: batch_valid %0d cycles after its last beat",
                     cycle - measure_start);
            if (cycle - measure_start > worst_1024)
              worst_1024 = cycle - measure_start;
            if (cycle - measure_start > BOUND_1024)
              fail($sformatf("1024 batch took %0d cycles", cycle - measure_start));
            measured_1024++;
            measure_pending = 1'b0;
          end
          if (dut_batch_valid && batch_ready) begin
            if (exp_count.size() == 0)
              fail("batch handed over with none expected");
            else begin
              if (dut_batch_count != 11'(exp_count[0]))
                fail($sformatf("batch_count %0d expected %0d", dut_batch_count, exp_count[0]));
              if (dut_batch_offset !== exp_offset[0] || dut_batch_data !== exp_data[0])
                fail($sformatf("column %h/%h expected %h/%h", dut_batch_offset, dut_batch_data,
                               exp_offset[0], exp_data[0]));
              void'(exp_count.pop_front());
              void'(exp_offset.pop_front());
              void'(exp_data.pop_front());
            end
            fetch_holding = 1'b1;
            fetch_count   = dut_batch_count;
            fetch_reads   = (dut_batch_count + 3) / 4;
            fetch_next    = 0;
            fetch_got     = 0;
            batch_ready   <= 1'b0;
            fstate        = F_READ;
          end else
            batch_ready <= $urandom_range(0, 3) != 0;
        end
        F_READ: begin
          if (fetch_next < fetch_reads) begin
            if ($urandom_range(0, 9) != 0) begin
              fetch_read    <= 1'b1;
              fetch_address <= 8'(fetch_next);
              fetch_next    = fetch_next + 1;
            end
          end else if (!read_last && fetch_got == fetch_reads) begin
            check_batch();
            release_wait = ($urandom_range(0, 9) == 0) ? $urandom_range(200, 900)
                                                     : $urandom_range(0, 8);
            fstate = F_WAIT;
          end
        end
        F_WAIT: begin
          if (release_wait == 0) begin
            pair_release <= 1'b1;
            fstate       = F_RELEASE;
          end else
            release_wait = release_wait - 1;
        end
        default: begin
          fetch_holding = 1'b0;
          fstate = F_IDLE;
        end
      endcase
    end
  end

  // Monitors

  always @(posedge clk) begin
    if (!rst) begin
      if (!accept_enable && dut_tready)
        fail("rid_tready with ENABLE 0");
      if (dut_tready !== twin_tready || dut_batch_valid !== twin_batch_valid ||
          dut_frame_error !== twin_frame_error || dut_row_accepted !== twin_row_accepted ||
          dut_busy !== twin_busy)
        fail($sformatf("gated and free-running sorters differ: tready %b/%b valid %b/%b err %b/%b rows %b/%b busy %b/%b",
                       dut_tready, twin_tready, dut_batch_valid, twin_batch_valid,
                       dut_frame_error, twin_frame_error, dut_row_accepted, twin_row_accepted,
                       dut_busy, twin_busy));
      if (dut_batch_valid && (dut_batch_count !== twin_batch_count ||
                              dut_batch_offset !== twin_batch_offset ||
                              dut_batch_data !== twin_batch_data))
        fail("batch fields differ between gated and free-running sorter");
      if (strict_tready !== twin_tready || strict_batch_valid !== twin_batch_valid ||
          strict_frame_error !== twin_frame_error ||
          strict_row_accepted !== twin_row_accepted || strict_busy !== twin_busy)
        fail("strictly gated and free-running sorters differ");
      if (strict_batch_valid && (strict_batch_count !== twin_batch_count ||
                                 strict_batch_offset !== twin_batch_offset ||
                                 strict_batch_data !== twin_batch_data))
        fail("batch fields differ between strictly gated and free-running sorter");
      if (strict_row_accepted && strict_rows_accepted !== twin_rows_accepted)
        fail("rows_accepted differs between strictly gated and free-running sorter");
      if (dut_row_accepted && dut_rows_accepted !== twin_rows_accepted)
        fail("rows_accepted differs between gated and free-running sorter");
      if ((dut_frame_error || dut_row_accepted) && !dut_busy)
        fail("pulse output while busy is 0");
      if (dut_frame_error) begin
        got_frame_errors++;
        if (got_frame_errors > exp_frame_errors)
          fail("frame_error with no cut batch");
      end
      if (dut_row_accepted) begin
        if (exp_rows_added.size() == 0)
          fail("row_accepted with no beat adding IDs");
        else if (int'(dut_rows_accepted) != exp_rows_added.pop_front())
          fail("rows_accepted differs from the IDs added");
      end
    end
  end

  // Sequence

  initial begin
    int seed;
    int shape;
    int style;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    errors           = 0;
    exp_frame_errors = 0;
    got_frame_errors = 0;
    model_count      = 0;
    model_first      = 1'b1;
    batches_expected = 0;
    batches_checked  = 0;
    measure_armed    = 1'b0;
    measure_pending  = 1'b0;
    worst_1024       = 0;
    measured_1024    = 0;
    fetch_holding    = 1'b0;

    // directed sizes, then a measured full batch on an idle engine
    add_frame(0,    1, 0, 0, 0, 20, 1);
    add_frame(1,    1, 0, 0, 0, 20, 0);
    add_frame(7,    1, 1, 1, 0, 20, 0);
    add_frame(8,    1, 0, 0, 0, 20, 0);
    add_frame(9,    1, 1, 2, 0, 20, 1);
    add_frame(100,  1, 2, 1, 0, 30, 0);
    add_frame(1023, 1, 1, 0, 0, 10, 0);
    add_frame(1024, 1, 0, 0, 1, 0,  0);
    // 1,030 IDs, the 1,024th without TLAST: cut, rest of the beat dropped,
    // the following beats form the next batch
    add_frame(1030, 1, 1, 3, 0, 10, 0);
    add_frame(1024, 1, 0, 1, 0, 0,  0);     // full beats, cut exactly at 1,024 with TLAST
    add_frame(1024, 0, 0, 0, 0, 0,  0);     // no TLAST on the 1,024th: cut, no drop
    add_frame(3,    1, 1, 0, 0, 0,  0);
    add_frame(1024, 1, 2, 2, 1, 20, 0);     // measured, with gaps and empty beats
    add_frame(300,  1, 3, 1, 0, 0,  0);     // one ID a beat
    for (int b = 0; b < 24; b++) begin
      shape = $urandom_range(0, 2);
      style = $urandom_range(0, 3);
      case ($urandom_range(0, 5))
        0:       add_frame($urandom_range(0, 16),    1, shape, style, 0, 25, $urandom_range(0, 3) == 0);
        1:       add_frame($urandom_range(17, 80),   1, shape, style, 0, 25, 0);
        2:       add_frame($urandom_range(900, 1024), 1, shape, style, 0, 5, 0);
        default: add_frame($urandom_range(81, 400),  1, shape, style, 0, 15, $urandom_range(0, 3) == 0);
      endcase
    end
    add_frame(1024, 1, 0, 3, 1, 0, 0);      // measured, one final time

    cycle = 0;
    rst = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while (cycle < MAX_CYCLES) begin
      @(posedge clk);
      if (beat_row.size() == 0 && !rid_tvalid && exp_count.size() == 0 &&
          fstate == F_IDLE && batches_checked == batches_expected && !dut_busy)
        break;
    end
    repeat (20) @(posedge clk);
    if (cycle >= MAX_CYCLES)
      fail("timeout");
    if (got_frame_errors != exp_frame_errors)
      fail($sformatf("%0d frame errors, expected %0d", got_frame_errors, exp_frame_errors));
    if (exp_rows_added.size() != 0)
      fail("beats adding IDs without row_accepted");
    if (measured_1024 != 3)
      fail($sformatf("%0d measured 1024 batches, expected 3", measured_1024));
    $display("batches checked %0d, frame errors %0d, worst 1024 handover %0d cycles, %0d cycles",
             batches_checked, got_frame_errors, worst_1024, cycle);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

endmodule
