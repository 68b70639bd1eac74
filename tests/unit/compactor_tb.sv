module compactor_tb;

  import gather_pkg::*;

  localparam int RANDOM_BATCHES = 14;
  localparam int TIMEOUT = 150000;
  localparam int DELAY_MAX = 80;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic                   line_valid = 1'b0;
  logic [511:0]           line_data = '0;
  logic                   line_offset = 1'b0;
  logic [6:0]             line_index = '0;
  logic                   line_error = 1'b0;
  logic                   offset_landed;
  logic [RECORD_BITS-1:0] offset_landed_record;
  logic                   offset_landed_second;
  logic [6:0]             offset_landed_slot;
  logic                   offset_landed_error;
  logic                   extract_read = 1'b0;
  logic [6:0]             extract_slot = '0;
  logic                   extract_grant;
  logic [511:0]           extract_data;
  logic [1:0]             slot_freed;
  logic                   string_valid = 1'b0;
  logic                   string_ready;
  row_t                   string_row = '0;
  logic                   view_valid;
  logic                   view_ready = 1'b0;
  logic [9:0]             view_pos;
  logic [127:0]           view_data;
  logic                   data_valid;
  logic                   data_ready = 1'b0;
  logic [511:0]           data_data;
  logic [63:0]            data_keep;
  logic                   data_batch;
  logic                   batch_done;
  logic                   busy;

  compactor dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("error at cycle %0d: %s", cycle, message);
  endtask

  // column bytes, a hash of the address
  function automatic logic [7:0] column_byte(input logic [39:0] address);
    logic [31:0] x;
    x = address[31:0] ^ (32'(address[39:32]) << 13);
    x = x * 32'h9e3779b1;
    x = x ^ (x >> 15);
    x = x * 32'h85ebca6b;
    return x[23:16];
  endfunction

  function automatic logic [511:0] column_line(input logic [33:0] line_address);
    logic [511:0] line;
    for (int k = 0; k < 64; k++)
      line[8*k +: 8] = column_byte({line_address, 6'(k)});
    return line;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++)
      line[32*w +: 32] = $urandom();
    return line;
  endfunction

  function automatic int line_count(input row_t row);
    if (row.last || row.dup || row.len == 0)
      return 0;
    return (int'(row.addr[5:0]) + int'(row.len) + 63) / 64;
  endfunction

  // rows in issue order, each batch closed by a marker row
  row_t rows [$];
  int   batch_first [$];
  int   batch_size [$];
  int   batches_made = 0;

  // test modes
  int   view_ready_percent = 70;
  int   data_ready_percent = 70;
  int   string_percent = 80;
  int   offset_percent = 15;
  bit   in_order = 1'b0;
  int   return_delay = 100;
  int   strings_held_until = 0;
  int   marker_delay = 0;
  int   quiet_cycles = 0;

  function automatic int pick_length(input bit long_only);
    int lengths [9] = '{0, 1, 12, 13, 63, 64, 65, 200, 9000};
    int choice;
    if (long_only) begin
      choice = $urandom_range(3, 7);
      if ($urandom_range(0, 15) == 0)
        choice = 8;
    end else begin
      choice = $urandom_range(0, 7);
      if ($urandom_range(0, 30) == 0)
        choice = 8;
    end
    return lengths[choice];
  endfunction

  task automatic make_batch(input int size, input bit long_only);
    int positions [1024];
    row_t row;
    batch_first.push_back(rows.size());
    batch_size.push_back(size);
    for (int i = 0; i < size; i++)
      positions[i] = i;
    for (int i = size - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(0, i);
      swap = positions[i];
      positions[i] = positions[j];
      positions[j] = swap;
    end
    for (int i = 0; i < size; i++) begin
      if (i > 0 && !long_only && $urandom_range(0, 6) == 0) begin
        row = rows[rows.size() - 1];
        row.dup = 1'b1;
      end else begin
        row = '0;
        row.len = 31'(pick_length(long_only));
        row.addr = {8'($urandom_range(0, 255)), 32'($urandom())};
      end
      row.pos = 10'(positions[i]);
      rows.push_back(row);
    end
    row = '0;
    row.last = 1'b1;
    rows.push_back(row);
    batches_made++;
  endtask

  // a quarter of the lengths at each of the 64 offsets, one long string of 9000 in four
  task automatic make_sweep_batch(input int quarter);
    int lengths [9] = '{0, 1, 12, 13, 63, 64, 65, 200, 9000};
    row_t row;
    batch_first.push_back(rows.size());
    batch_size.push_back(144);
    for (int i = 0; i < 144; i++) begin
      int k;
      k = quarter * 144 + i;
      row = '0;
      row.len = 31'(lengths[k % 9]);
      if (row.len == 9000 && k % 4 != 0)
        row.len = 201;
      row.addr = {8'd1, 26'($urandom()), 6'(k / 9)};
      row.pos = 10'(i);
      rows.push_back(row);
    end
    row = '0;
    row.last = 1'b1;
    rows.push_back(row);
    batches_made++;
  endtask

  // byte fetcher model
  int           issue_row = 0;
  int           issue_line = 0;
  logic [6:0]   issue_sequence = '0;
  int           reserved = 0;
  int           offsets_out = 0;
  row_t         string_queue [$];

  int           flight_time [$];
  logic [511:0] flight_data [$];
  logic         flight_offset [$];
  logic [6:0]   flight_index [$];
  logic         flight_error [$];

  // offset lines in the line buffer, waiting for the extractor
  logic [6:0]   parked_slot [$];
  logic [511:0] parked_data [$];
  int           parked_time [$];
  int           extract_choice = -1;

  logic         landed_expected = 1'b0;
  logic [511:0] landed_data;
  logic [6:0]   landed_index;
  logic         landed_error;
  logic         extract_check = 1'b0;
  logic [511:0] extract_expected;

  // output monitor
  int           batches_done = 0;
  logic [127:0] views_seen [1024];
  bit           view_seen [1024];
  int           views_in_batch = 0;
  logic [7:0]   buffer0 [$];
  logic [7:0]   buffer1 [$];
  bit           partial_seen [2];
  logic         view_valid_last = 1'b0;
  logic [138:0] view_last;
  logic         data_valid_last = 1'b0;
  logic [577:0] data_last;

  // work handed to the compactor and not yet seen to leave
  int           open_strings = 0;
  int           lines_held = 0;
  int           bytes_held = 0;

  // throughput window
  bit           measuring = 1'b0;
  int           measured_reads = 0;
  int           first_read = 0;
  int           last_read = 0;

  task automatic check_batch();
    int first;
    int size;
    int total;
    bit covered [$];
    logic [7:0] buffer [$];
    first = batch_first[batches_done];
    size = batch_size[batches_done];
    if (batches_done % 2 == 0)
      buffer = buffer0;
    else
      buffer = buffer1;
    if (views_in_batch != size)
      fail($sformatf("batch %0d done with %0d of %0d views", batches_done, views_in_batch, size));
    total = 0;
    for (int i = 0; i < size; i++) begin
      row_t row;
      row = rows[first + i];
      if (!row.dup && row.len > 12)
        total += int'(row.len);
    end
    if (buffer.size() != total)
      fail($sformatf("batch %0d data buffer has %0d bytes, expected %0d", batches_done, buffer.size(), total));
    for (int i = 0; i < buffer.size(); i++)
      covered.push_back(1'b0);
    for (int i = 0; i < size; i++) begin
      row_t row;
      logic [127:0] view;
      logic [127:0] expected;
      row = rows[first + i];
      view = views_seen[row.pos];
      if (!view_seen[row.pos]) begin
        fail($sformatf("batch %0d position %0d has no view", batches_done, row.pos));
        continue;
      end
      if (row.dup) begin
        if (view != views_seen[rows[first + i - 1].pos])
          fail($sformatf("batch %0d dup at position %0d differs from the row before it", batches_done, row.pos));
        continue;
      end
      expected = '0;
      expected[31:0] = 32'(row.len);
      if (row.len <= 12) begin
        for (int k = 0; k < int'(row.len); k++)
          expected[8*(k+4) +: 8] = column_byte(row.addr + 40'(k));
        if (view != expected)
          fail($sformatf("batch %0d position %0d view %h, expected %h", batches_done, row.pos, view, expected));
      end else begin
        int offset;
        for (int k = 0; k < 4; k++)
          expected[8*(k+4) +: 8] = column_byte(row.addr + 40'(k));
        offset = int'(view[127:96]);
        expected[127:96] = view[127:96];
        if (view != expected)
          fail($sformatf("batch %0d position %0d view %h, expected %h", batches_done, row.pos, view, expected));
        if (offset + int'(row.len) > buffer.size()) begin
          fail($sformatf("batch %0d position %0d offset %0d runs past the buffer", batches_done, row.pos, offset));
          continue;
        end
        for (int k = 0; k < int'(row.len); k++) begin
          if (covered[offset + k])
            fail($sformatf("batch %0d byte %0d of the buffer used twice", batches_done, offset + k));
          covered[offset + k] = 1'b1;
          if (buffer[offset + k] != column_byte(row.addr + 40'(k))) begin
            fail($sformatf("batch %0d position %0d byte %0d wrong in the data buffer", batches_done, row.pos, k));
            break;
          end
        end
      end
    end
    for (int i = 0; i < buffer.size(); i++)
      if (!covered[i]) begin
        fail($sformatf("batch %0d gap at byte %0d of the data buffer", batches_done, i));
        break;
      end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin

      // four-state check of the control outputs
      if ($isunknown({string_ready, view_valid, data_valid, batch_done, busy, extract_grant, slot_freed, offset_landed}))
        fail("control output unknown");

      if (!busy && (slot_freed != 2'b00 || offset_landed || batch_done))
        fail("pulse while not busy");
      if (!busy && (open_strings != 0 || lines_held != 0 || bytes_held != 0))
        fail("not busy while holding work");
      if (line_valid)
        lines_held++;
      lines_held -= int'(slot_freed[0]) + int'(slot_freed[1]);

      // offset lines written last cycle
      if (offset_landed != landed_expected)
        fail("offset_landed pulse missing or extra");
      if (offset_landed && landed_expected) begin
        if (offset_landed_record != landed_index[RECORD_BITS:1] || offset_landed_second != landed_index[0] || offset_landed_error != landed_error)
          fail("offset_landed names the wrong line");
        parked_slot.push_back(offset_landed_slot);
        parked_data.push_back(landed_data);
        parked_time.push_back(cycle + $urandom_range(0, 20));
      end
      landed_expected = line_valid && line_offset;
      landed_data = line_data;
      landed_index = line_index;
      landed_error = line_error;

      // extractor
      if (extract_check && extract_data != extract_expected)
        fail("extract_data differs from the offset line written");
      extract_check = 1'b0;
      if (extract_grant && !extract_read)
        fail("extract_grant without a read");
      // fewer than 64 slots in use leaves both banks a free slot
      if (extract_read && !extract_grant && !line_valid)
        fail("extractor refused with no line written");
      if (extract_read && !extract_grant && reserved < 64)
        fail("line written to the extractor's bank while both banks had a free slot");
      if (extract_read && extract_grant) begin
        offsets_out--;
        extract_check = 1'b1;
        extract_expected = parked_data[extract_choice];
        parked_slot.delete(extract_choice);
        parked_data.delete(extract_choice);
        parked_time.delete(extract_choice);
        extract_choice = -1;
      end
      reserved -= int'(slot_freed[0]) + int'(slot_freed[1]);
      if (slot_freed[1]) begin
        if (measuring) begin
          if (measured_reads == 0)
            first_read = cycle;
          measured_reads++;
          last_read = cycle;
        end
      end

      // strings
      if (string_valid && string_ready) begin
        open_strings++;
        if (!string_row.last && !string_row.dup && string_row.len > 12)
          bytes_held += int'(string_row.len);
        void'(string_queue.pop_front());
      end

      // output handshakes must hold
      if (view_valid_last && {view_valid, view_pos, view_data} != view_last)
        fail("view changed before it was accepted");
      if (data_valid_last && {data_valid, data_data, data_keep, data_batch} != data_last)
        fail("data beat changed before it was taken");
      view_valid_last = view_valid && !view_ready;
      view_last = {view_valid, view_pos, view_data};
      data_valid_last = data_valid && !data_ready;
      data_last = {data_valid, data_data, data_keep, data_batch};

      if (view_valid && view_ready) begin
        if ($isunknown({view_pos, view_data}))
          fail("view unknown");
        if (batches_done >= batches_made || int'(view_pos) >= batch_size[batches_done])
          fail($sformatf("view at position %0d outside the batch", view_pos));
        else if (view_seen[view_pos])
          fail($sformatf("second view at position %0d", view_pos));
        else begin
          open_strings--;
          view_seen[view_pos] = 1'b1;
          views_seen[view_pos] = view_data;
          views_in_batch++;
        end
      end

      if (data_valid && data_ready) begin
        int kept;
        kept = 0;
        while (kept < 64 && data_keep[kept])
          kept++;
        if (kept == 0 || (data_keep >> kept) != '0)
          fail($sformatf("data_keep %h not contiguous", data_keep));
        if (partial_seen[data_batch])
          fail("data beat after a partial beat of the same batch");
        if (kept < 64)
          partial_seen[data_batch] = 1'b1;
        bytes_held -= kept;
        for (int k = 0; k < kept; k++)
          if (data_batch)
            buffer1.push_back(data_data[8*k +: 8]);
          else
            buffer0.push_back(data_data[8*k +: 8]);
      end

      if (batch_done) begin
        if (batches_done >= batches_made)
          fail("batch_done with no batch open");
        else begin
          open_strings--;
          check_batch();
          if (batches_done % 2 == 0)
            buffer0.delete();
          else
            buffer1.delete();
          partial_seen[batches_done % 2] = 1'b0;
          for (int i = 0; i < 1024; i++)
            view_seen[i] = 1'b0;
          views_in_batch = 0;
          batches_done++;
        end
      end

      // next inputs: a returned line
      line_valid <= 1'b0;
      begin
        int ready_count;
        int choice;
        ready_count = 0;
        choice = -1;
        for (int i = 0; i < flight_time.size(); i++)
          if (flight_time[i] <= cycle) begin
            ready_count++;
            if (in_order ? choice < 0 : $urandom_range(1, ready_count) == 1)
              choice = i;
          end
        if (choice >= 0) begin
          line_valid <= 1'b1;
          line_data <= flight_data[choice];
          line_offset <= flight_offset[choice];
          line_index <= flight_index[choice];
          line_error <= flight_error[choice];
          flight_time.delete(choice);
          flight_data.delete(choice);
          flight_offset.delete(choice);
          flight_index.delete(choice);
          flight_error.delete(choice);
        end
      end

      // one read issued a cycle, into a reserved slot
      if (reserved < 128) begin
        if (offsets_out < 16 && $urandom_range(0, 99) < offset_percent) begin
          reserved++;
          flight_time.push_back(cycle + $urandom_range(1, DELAY_MAX));
          flight_data.push_back(random_line());
          flight_offset.push_back(1'b1);
          flight_index.push_back({1'b0, 5'($urandom_range(0, 15)), 1'($urandom_range(0, 1))});
          flight_error.push_back(1'($urandom_range(0, 7) == 0));
          offsets_out++;
        end else begin
          while (issue_row < rows.size() && line_count(rows[issue_row]) == 0) begin
            string_queue.push_back(rows[issue_row]);
            issue_row++;
          end
          if (issue_row < rows.size()) begin
            row_t row;
            row = rows[issue_row];
            if (issue_line == 0)
              string_queue.push_back(row);
            reserved++;
            flight_time.push_back(cycle + (in_order ? return_delay : $urandom_range(1, DELAY_MAX)));
            flight_data.push_back(column_line(row.addr[39:6] + 34'(issue_line)));
            flight_offset.push_back(1'b0);
            flight_index.push_back(issue_sequence);
            flight_error.push_back(1'($urandom_range(0, 15) == 0));
            issue_sequence++;
            issue_line++;
            if (issue_line == line_count(row)) begin
              issue_line = 0;
              issue_row++;
            end
          end
        end
      end

      // the extractor keeps a read up until it is granted
      if (extract_choice < 0) begin
        for (int i = 0; i < parked_time.size(); i++)
          if (parked_time[i] <= cycle && extract_choice < 0)
            extract_choice = i;
      end
      extract_read <= extract_choice >= 0;
      if (extract_choice >= 0)
        extract_slot <= parked_slot[extract_choice];

      // strings are held up until accepted
      if (open_strings == 0 && lines_held == 0)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      if (string_valid && !string_ready)
        string_valid <= 1'b1;
      else if (string_queue.size() > 0 && string_queue[0].last && quiet_cycles < marker_delay)
        string_valid <= 1'b0;
      else if (string_queue.size() > 0 && cycle >= strings_held_until && $urandom_range(0, 99) < string_percent) begin
        string_valid <= 1'b1;
        string_row <= string_queue[0];
      end else
        string_valid <= 1'b0;

      view_ready <= $urandom_range(0, 99) < view_ready_percent;
      data_ready <= $urandom_range(0, 99) < data_ready_percent;
    end
  end

  // lines read by the compactor a cycle, from its first read of the window to its last
  task automatic report_throughput(input string name);
    real rate;
    rate = measured_reads == 0 ? 0.0 : real'(measured_reads) / real'(last_read - first_read + 1);
    $display("throughput, %s: %0d lines in %0d cycles, %0.3f lines a cycle", name, measured_reads, last_read - first_read + 1, rate);
    if (rate < 0.6)
      fail($sformatf("throughput %0.3f below 0.6 lines a cycle", rate));
    measured_reads = 0;
  endtask

  task automatic wait_batches(input int count);
    while (batches_done < count && cycle < TIMEOUT)
      @(posedge clk);
  endtask

  initial begin
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // random traffic
    make_batch(3, 1'b0);
    make_batch(0, 1'b0);
    for (int b = 2; b < RANDOM_BATCHES; b++)
      make_batch($urandom_range(1, 30), 1'b0);
    wait_batches(RANDOM_BATCHES);

    // every length at every offset
    for (int b = 0; b < 4; b++)
      make_sweep_batch(b);
    wait_batches(RANDOM_BATCHES + 4);

    // a batch left open with bytes in the pack register
    marker_delay = 30;
    make_batch(4, 1'b1);
    wait_batches(RANDOM_BATCHES + 5);
    marker_delay = 0;

    // throughput: lines waiting, outputs ready, lines back in order
    view_ready_percent = 100;
    data_ready_percent = 100;
    string_percent = 100;
    offset_percent = 0;
    in_order = 1'b1;
    strings_held_until = cycle + 200;
    make_batch(60, 1'b1);
    while (cycle < strings_held_until)
      @(posedge clk);
    measuring = 1'b1;
    wait_batches(RANDOM_BATCHES + 6);
    measuring = 1'b0;
    report_throughput("waiting lines");

    // streaming: each line is read as it lands, one a cycle
    return_delay = 4;
    make_batch(40, 1'b1);
    measuring = 1'b1;
    wait_batches(RANDOM_BATCHES + 7);
    measuring = 1'b0;
    report_throughput("streaming");

    // drain
    repeat (200) begin
      if (!busy)
        break;
      @(posedge clk);
    end
    if (cycle >= TIMEOUT)
      fail($sformatf("timeout with %0d of %0d batches done", batches_done, batches_made));
    if (busy)
      fail("still busy at the end");
    if (reserved != 0)
      fail($sformatf("%0d slots still held at the end", reserved));
    if (flight_time.size() != 0 || parked_time.size() != 0)
      fail("lines left in flight at the end");
    $display("compactor_tb: %0d batches, %0d rows, %0d cycles, %0d errors", batches_done, rows.size(), cycle, errors);
    if (errors != 0)
      $fatal(1, "compactor_tb failed");
    $finish;
  end

endmodule
