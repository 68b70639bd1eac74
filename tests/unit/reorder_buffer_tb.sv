module reorder_buffer_tb;

  localparam int BATCHES = 40;
  localparam int TIMEOUT = 60000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         count_valid;
  logic         count_ready;
  logic [10:0]  count;
  logic         view_valid;
  logic         view_ready;
  logic [9:0]   view_pos;
  logic [127:0] view_data;
  logic         data_valid;
  logic         data_ready;
  logic [511:0] data_data;
  logic [63:0]  data_keep;
  logic         data_batch;
  logic         batch_done;
  logic         out_tvalid;
  logic         out_tready;
  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tdest;
  logic         batch_sent;
  logic         busy;

  logic gate;
  logic gated_clk;
  logic count_taken;
  logic view_taken;
  logic data_taken;
  logic done_taken;
  logic done_due;

  // The buffer runs on a clock that stops in every cycle where busy is 0 and
  // no input is offered, which is what busy promises. A busy that falls too
  // early then stalls the buffer and fails the run.
  always #5 clk = !clk;

  always @(negedge clk)
    gate <= rst || busy || count_valid || view_valid || data_valid || batch_done;

  assign gated_clk = clk && gate;

  reorder_buffer dut (
    .clk (gated_clk),
    .*
  );

  assign count_taken = count_valid && count_ready;
  assign view_taken = view_valid && view_ready;
  assign data_taken = data_valid && data_ready;
  assign done_taken = batch_done;

  // batch contents
  // Fixed sizes first, then random ones. The full batch before the last has
  // no data beats, for the throughput check.
  int fixed_sizes [15] = '{5, 0, 1, 3, 4, 1024, 0, 2, 0, 7, 1, 1023, 6, 3, 0};
  int sizes [BATCHES];
  logic quiet [BATCHES];
  int data_beats [BATCHES];
  int order [BATCHES][1024];
  logic [127:0] views [BATCHES][1024];
  logic [511:0] data_words [BATCHES][4];
  logic [63:0] data_keeps [BATCHES][4];

  // when each data beat was first offered and each batch began to drain
  int data_offered [BATCHES][4];
  int drain_start [BATCHES + 1];
  int passed = 0;

  int errors = 0;
  int cycle = 0;
  int expect_batch;

  task automatic fail(input string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [127:0] random_view();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++)
      line[32*w +: 32] = $urandom();
    return line;
  endfunction

  initial begin
    for (int b = 0; b < BATCHES; b++) begin
      if (b < 15)
        sizes[b] = fixed_sizes[b];
      else if (b == BATCHES - 2)
        sizes[b] = 1024;
      else if (b == BATCHES - 1)
        sizes[b] = 6;
      else if ($urandom_range(5, 0) == 0)
        sizes[b] = int'($urandom_range(1024, 100));
      else
        sizes[b] = int'($urandom_range(40, 0));
      quiet[b] = b == BATCHES - 1 || (b >= 15 && b % 4 == 0);
      data_beats[b] = sizes[b] == 0 ? 0 : int'($urandom_range(3, 0));
      drain_start[b] = 0;
    end

    // batches without data beats, so that data of a later batch waits on batch_done
    data_beats[2] = 0;
    data_beats[3] = 0;
    data_beats[10] = 0;
    data_beats[BATCHES - 2] = 0;
    data_beats[BATCHES - 1] = 0;

    // large batches whose data comes after all their views, so that it meets
    // a backlog of complete view beats
    data_beats[5] = 3;
    data_beats[11] = 2;

    for (int b = 0; b < BATCHES; b++) begin
      for (int p = 0; p < sizes[b]; p++) begin
        order[b][p] = p;
        views[b][p] = random_view();
      end
      for (int p = sizes[b] - 1; p > 0; p--) begin
        int q;
        int swap;
        q = int'($urandom_range(p, 0));
        swap = order[b][p];
        order[b][p] = order[b][q];
        order[b][q] = swap;
      end
      for (int j = 0; j < 4; j++) begin
        int bytes;
        bytes = j == data_beats[b] - 1 ? int'($urandom_range(64, 1)) : 64;
        data_words[b][j] = random_line();
        data_keeps[b][j] = bytes == 64 ? {64{1'b1}} : (64'd1 << bytes) - 64'd1;
        data_offered[b][j] = -1;
      end
    end
  end

  // A quiet batch starts on an idle output and nothing of the next batch is
  // offered before it has left, so that after its batch_done the buffer must
  // finish on busy alone.
  function automatic logic released(input int b);
    return b == 0 || !quiet[b - 1] || expect_batch >= b;
  endfunction

  // batch sizes
  int counts_pushed;

  always @(posedge clk) begin
    int next;
    if (rst) begin
      count_valid <= 1'b0;
      count <= '0;
      counts_pushed <= 0;
    end else begin
      next = counts_pushed + int'(count_taken);
      counts_pushed <= next;
      if (count_valid && !count_taken) begin
        count_valid <= 1'b1;
      end else if (next < BATCHES && released(next) && $urandom_range(3, 0) != 0) begin
        count_valid <= 1'b1;
        count <= 11'(sizes[next]);
      end else begin
        count_valid <= 1'b0;
      end
    end
  end

  // views, each batch in its own random order
  int view_batch;
  int view_index;

  always @(posedge clk) begin
    int b;
    int i;
    if (rst) begin
      view_valid <= 1'b0;
      view_pos <= '0;
      view_data <= '0;
      view_batch <= 0;
      view_index <= 0;
    end else begin
      b = view_batch;
      i = view_index + int'(view_taken);
      if (b < BATCHES && i == sizes[b]) begin
        b++;
        i = 0;
      end
      view_batch <= b;
      view_index <= i;
      if (view_valid && !view_taken) begin
        view_valid <= 1'b1;
      end else if (b < BATCHES && i < sizes[b] && b < counts_pushed && released(b) && (!quiet[b] || expect_batch == b) && $urandom_range(7, 0) != 0) begin
        view_valid <= 1'b1;
        view_pos <= 10'(order[b][i]);
        view_data <= views[b][order[b][i]];
      end else begin
        view_valid <= 1'b0;
      end
    end
  end

  // data beats
  // Data of batch j is offered only after batch_done of batch j - 2 has
  // been pulsed, because one parity bit cannot tell j from j - 2.
  int data_batch_index;
  int data_index;
  int dones_sent;

  always @(posedge clk) begin
    int b;
    int j;
    if (rst) begin
      data_valid <= 1'b0;
      data_data <= '0;
      data_keep <= '0;
      data_batch <= 1'b0;
      data_batch_index <= 0;
      data_index <= 0;
    end else begin
      b = data_batch_index;
      j = data_index + int'(data_taken);
      if (b < BATCHES && j == data_beats[b]) begin
        b++;
        j = 0;
      end
      data_batch_index <= b;
      data_index <= j;
      if (data_valid && !data_taken) begin
        data_valid <= 1'b1;
      end else if (b < BATCHES && j < data_beats[b] && b < counts_pushed && released(b) && dones_sent >= b - 1 && (sizes[b] < 1000 || view_batch > b) && (j == 0 ? $urandom_range(7, 0) == 0 : $urandom_range(3, 0) != 0)) begin
        data_valid <= 1'b1;
        data_offered[b][j] = cycle + 1;
        data_data <= data_words[b][j];
        data_keep <= data_keeps[b][j];
        data_batch <= b[0];
      end else begin
        data_valid <= 1'b0;
      end
    end
  end

  // batch_done once the batch's views and data are all taken
  assign done_due = dones_sent < view_batch && dones_sent < data_batch_index;

  always @(posedge clk) begin
    if (rst) begin
      batch_done <= 1'b0;
      dones_sent <= 0;
    end else if (done_taken) begin
      batch_done <= 1'b0;
      dones_sent <= dones_sent + 1;
    end else if (done_due && $urandom_range(1, 0) != 0) begin
      batch_done <= 1'b1;
    end
  end

  // output checker and out_tready
  int expect_beat;
  int expect_data;
  int stall;
  int last_seen;
  int sent_seen;
  int final_first;
  int final_last;
  logic held;
  logic [511:0] held_data;
  logic [63:0] held_keep;
  logic held_last;
  logic held_dest;

  always @(posedge clk) begin
    int n;
    int beats;
    int next_batch;
    int offered;
    logic [63:0] keep;
    if (rst) begin
      out_tready <= 1'b0;
      expect_batch <= 0;
      expect_beat <= 0;
      expect_data <= 0;
      stall <= 0;
      last_seen <= 0;
      sent_seen <= 0;
      final_first <= -1;
      final_last <= -1;
      held <= 1'b0;
    end else begin
      if (held && !(out_tvalid && out_tdata == held_data && out_tkeep == held_keep && out_tlast == held_last && out_tdest == held_dest))
        fail("beat changed or dropped before it was accepted");
      held <= out_tvalid && !out_tready;
      held_data <= out_tdata;
      held_keep <= out_tkeep;
      held_last <= out_tlast;
      held_dest <= out_tdest;

      if (!busy && (out_tvalid || batch_sent))
        fail("busy is 0 while a beat or pulse is out");

      if (batch_sent) begin
        sent_seen <= sent_seen + 1;
        if (sent_seen + 1 > last_seen)
          fail("batch_sent without a TLAST beat");
      end

      if (out_tvalid && $isunknown({out_tdata, out_tkeep, out_tlast, out_tdest}))
        fail("unknown bits in a valid beat");

      if (out_tvalid && out_tready) begin
        if (expect_batch >= BATCHES) begin
          fail("beat after the last batch");
        end else if (out_tdest) begin
          if (out_tlast)
            fail("TLAST on a data beat");
          if (expect_data >= data_beats[expect_batch])
            fail($sformatf("extra data beat in batch %0d", expect_batch));
          else if (out_tdata != data_words[expect_batch][expect_data] || out_tkeep != data_keeps[expect_batch][expect_data])
            fail($sformatf("data beat %0d of batch %0d wrong", expect_data, expect_batch));
          expect_data <= expect_data + 1;
          passed = 0;
        end else begin
          n = sizes[expect_batch];
          beats = n == 0 ? 1 : (n + 3) / 4;
          for (int k = 0; k < 4; k++) begin
            keep[16*k +: 16] = 4 * expect_beat + k < n ? 16'hffff : 16'h0000;
            if (4 * expect_beat + k < n && out_tdata[128*k +: 128] != views[expect_batch][4 * expect_beat + k])
              fail($sformatf("view %0d of batch %0d wrong", 4 * expect_beat + k, expect_batch));
          end
          if (out_tkeep != keep)
            fail($sformatf("TKEEP of view beat %0d of batch %0d wrong", expect_beat, expect_batch));
          if (out_tlast != (expect_beat == beats - 1))
            fail($sformatf("TLAST of view beat %0d of batch %0d wrong", expect_beat, expect_batch));
          if (expect_batch == BATCHES - 2 && expect_beat == 0)
            final_first <= cycle;
          // Once a data beat of the batch being drained is offered, only the
          // three beats already held or in flight may still pass it.
          offered = expect_data < data_beats[expect_batch] ? data_offered[expect_batch][expect_data] : -1;
          if (offered >= 0 && cycle >= offered && cycle >= drain_start[expect_batch]) begin
            passed = passed + 1;
            if (passed > 3)
              fail($sformatf("view beat %0d of batch %0d passed an offered data beat", expect_beat, expect_batch));
          end
          if (out_tlast) begin
            drain_start[expect_batch + 1] = cycle;
            passed = 0;
            if (expect_data != data_beats[expect_batch])
              fail($sformatf("last view beat of batch %0d before its data", expect_batch));
            if (expect_batch == BATCHES - 2)
              final_last <= cycle;
            last_seen <= last_seen + 1;
            expect_batch <= expect_batch + 1;
            expect_beat <= 0;
            expect_data <= 0;
          end else begin
            expect_beat <= expect_beat + 1;
          end
        end
      end

      // Random stalls, with long ones that let the compactor run ahead.
      // The full batch is held back until it is complete, then taken at full rate.
      next_batch = expect_batch + int'(out_tvalid && out_tready && out_tlast);
      if (next_batch == BATCHES - 2) begin
        out_tready <= dones_sent >= BATCHES - 1;
      end else if (next_batch == BATCHES - 1) begin
        out_tready <= 1'b1;
      end else if (stall > 0) begin
        out_tready <= 1'b0;
        stall <= stall - 1;
      end else if ($urandom_range(99, 0) == 0) begin
        out_tready <= 1'b0;
        stall <= int'($urandom_range(200, 20));
      end else begin
        out_tready <= $urandom_range(3, 0) != 0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while (expect_batch < BATCHES && cycle < TIMEOUT)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (expect_batch < BATCHES)
      fail($sformatf("timeout in batch %0d", expect_batch));
    if (busy)
      fail("busy after the last batch");
    if (sent_seen != BATCHES)
      fail($sformatf("%0d batch_sent pulses for %0d batches", sent_seen, BATCHES));
    if (final_last - final_first != 255)
      fail($sformatf("full batch took %0d cycles, 256 expected", final_last - final_first + 1));
    $display("reorder_buffer_tb: %0d batches in %0d cycles, %0d errors", BATCHES, cycle, errors);
    if (errors != 0)
      $fatal(1, "reorder_buffer_tb failed");
    $finish;
  end

endmodule
