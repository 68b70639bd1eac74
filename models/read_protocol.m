const
  TAGS: 3;
  OFFSET_QUOTA: 1;
  RECORDS: 2;
  BANKS: 2;
  ENTRIES: 2;
  SLOTS: 4;
  ROW_IDS: 3;
  BATCHES: 2;
  BATCH_ROWS: 3;
  VIEWS_PER_BEAT: 2;
  BEATS: 2;
  STRING_QUEUE: 2;
  SCENARIOS: 4;

type
  tag_t: 0..TAGS-1;
  record_t: 0..RECORDS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  quota_t: 0..OFFSET_QUOTA;
  row_id_t: 0..ROW_IDS-1;
  batch_t: 0..BATCHES-1;
  batch_count_t: 0..BATCHES;
  index_t: 0..BATCH_ROWS-1;
  count_t: 0..BATCH_ROWS;
  half_t: 0..1;
  part_t: 0..1;
  part_count_t: 0..2;
  beat_t: 0..BEATS-1;
  queue_index_t: 0..STRING_QUEUE-1;
  queue_count_t: 0..STRING_QUEUE;
  scenario_t: 0..SCENARIOS-1;

  -- what the fabric returns for an address
  address_t: record
    offset: boolean;
    line: half_t;
    row: row_id_t;
    part: part_t;
  end;

  slot_t: record
    bank: bank_t;
    entry: entry_t;
  end;

  batch_rows_t: record
    count: count_t;
    row: array[index_t] of row_id_t;
    pos: array[index_t] of index_t;
    arrival: array[index_t] of row_id_t;
  end;

  tag_entry_t: record
    free: boolean;
    flying: boolean;
    address: address_t;
    owner: record_t;
    second: half_t;
    seq: seq_t;
  end;

  record_entry_t: record
    open: boolean;
    first: index_t;
    last: index_t;
    lines: part_count_t;
    requested: array[half_t] of boolean;
    landed: array[half_t] of boolean;
    slot: array[half_t] of slot_t;
  end;

  line_entry_t: record
    free: boolean;
    owned: boolean;
    address: address_t;
    offset: boolean;
    owner: record_t;
    second: half_t;
    seq: seq_t;
  end;

  string_t: record
    last: boolean;
    batch: batch_t;
    row: row_id_t;
    pos: index_t;
    dup: boolean;
    seq: seq_t;
  end;

  landing_t: record
    valid: boolean;
    slot: slot_t;
  end;

  view_t: record
    valid: boolean;
    batch: batch_t;
    pos: index_t;
    row: row_id_t;
  end;

  data_t: record
    valid: boolean;
    batch: batch_t;
    row: row_id_t;
  end;

var
  batch: array[batch_t] of batch_rows_t;

  -- offset fetcher and extractor
  fetch_batch: batch_count_t;
  walk: count_t;
  records: array[record_t] of record_entry_t;
  extract_active: boolean;
  extract_batch: batch_t;
  extract_index: index_t;
  extract_last: index_t;
  extract_lines: array[half_t] of address_t;

  -- byte fetcher
  tags: array[tag_t] of tag_entry_t;
  offset_tags: quota_t;
  reserved: slot_count_t;
  split_active: boolean;
  split_row: row_id_t;
  split_issued: part_count_t;
  next_seq: seq_t;
  strings: array[queue_index_t] of string_t;
  string_count: queue_count_t;

  -- line buffer and compactor
  line_buffer: array[bank_t] of array[entry_t] of line_entry_t;
  landing: array[seq_t] of landing_t;
  consumed: part_count_t;
  previous_row: row_id_t;
  view: view_t;
  data: data_t;
  closed: batch_count_t;

  -- reorder buffer and out_
  store: array[index_t] of view_t;
  drain_batch: batch_count_t;
  drain_beat: beat_t;
  received_batch: batch_count_t;
  received_data: array[row_id_t] of boolean;

-- row 0 is short but crosses a byte line, row 1 straddles offset lines
-- 0 and 1 like row 16k+15, rows 1 and 2 are long
function OffsetLine(r: row_id_t): half_t;
begin
  if r = 2 then
    return 1;
  end;
  return 0;
end;

function Straddles(r: row_id_t): boolean;
begin
  return r = 1;
end;

function ByteLines(r: row_id_t): part_count_t;
begin
  if r = 2 then
    return 1;
  end;
  return 2;
end;

function IsLong(r: row_id_t): boolean;
begin
  return r != 0;
end;

procedure SetRow(var rows: batch_rows_t; i: index_t; r: row_id_t; p: index_t);
begin
  rows.row[i] := r;
  rows.pos[i] := p;
  rows.arrival[p] := r;
end;

procedure LoadBatch(var rows: batch_rows_t; s: scenario_t);
begin
  undefine rows;
  switch s
  case 0:
    -- two records, arrival order against the sorted order
    rows.count := 2;
    SetRow(rows, 0, 0, 1);
    SetRow(rows, 1, 2, 0);
  case 1:
    -- offset line 1 read by two records
    rows.count := 3;
    SetRow(rows, 0, 0, 0);
    SetRow(rows, 1, 1, 2);
    SetRow(rows, 2, 2, 1);
  case 2:
    -- repeated long row
    rows.count := 2;
    SetRow(rows, 0, 1, 1);
    SetRow(rows, 1, 1, 0);
  case 3:
    -- repeated short row, no data beat
    rows.count := 2;
    SetRow(rows, 0, 0, 1);
    SetRow(rows, 1, 0, 0);
  end;
end;

function Beats(b: batch_t): beat_t;
begin
  return (batch[b].count + VIEWS_PER_BEAT - 1) / VIEWS_PER_BEAT - 1;
end;

function BankFull(b: bank_t): boolean;
begin
  return forall e: entry_t do !line_buffer[b][e].free end;
end;

function FreeEntry(b: bank_t): entry_t;
begin
  for e: entry_t do
    if line_buffer[b][e].free then
      return e;
    end;
  end;
  error "no free entry";
end;

function FreeTag(): tag_t;
begin
  for t: tag_t do
    if tags[t].free then
      return t;
    end;
  end;
  error "no free tag";
end;

function TagAvailable(): boolean;
begin
  return exists t: tag_t do tags[t].free end;
end;

procedure Issue(a: address_t; var t: tag_t);
begin
  t := FreeTag();
  assert !tags[t].flying "tag with two owners";
  tags[t].free := false;
  tags[t].flying := true;
  tags[t].address := a;
  reserved := reserved + 1;
end;

procedure ReadSlot(s: slot_t);
begin
  assert line_buffer[s.bank][s.entry].owned "slot read while free";
  undefine line_buffer[s.bank][s.entry];
  line_buffer[s.bank][s.entry].free := true;
  line_buffer[s.bank][s.entry].owned := false;
  reserved := reserved - 1;
end;

procedure PushString(s: string_t);
begin
  assert string_count < STRING_QUEUE "string queue overflow";
  strings[string_count] := s;
  string_count := string_count + 1;
end;

procedure PopString();
begin
  for i: queue_index_t do
    if i < STRING_QUEUE - 1 then
      strings[i] := strings[i + 1];
    end;
  end;
  undefine strings[STRING_QUEUE - 1];
  string_count := string_count - 1;
end;

function Held(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for t: tag_t do
    if tags[t].flying then
      n := n + 1;
    end;
  end;
  for b: bank_t do
    for e: entry_t do
      if line_buffer[b][e].owned then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- offset fetcher opens a record for the next group of rows
ruleset e: record_t do
rule "open record"
  fetch_batch < BATCHES & walk < batch[fetch_batch].count & !records[e].open
==>
var
  last: index_t;
  r: row_id_t;
begin
  last := walk;
  while last + 1 < batch[fetch_batch].count
      & OffsetLine(batch[fetch_batch].row[last + 1]) = OffsetLine(batch[fetch_batch].row[walk]) do
    last := last + 1;
  end;
  r := batch[fetch_batch].row[last];
  records[e].open := true;
  records[e].first := walk;
  records[e].last := last;
  records[e].lines := Straddles(r) ? 2 : 1;
  records[e].requested[0] := false;
  records[e].landed[0] := false;
  if Straddles(r) then
    records[e].requested[1] := false;
    records[e].landed[1] := false;
  end;
  if last + 1 = batch[fetch_batch].count then
    walk := batch[fetch_batch].count;
  else
    walk := last + 1;
  end;
end;
end;

-- offset-line request, within the quota
ruleset e: record_t; k: half_t do
rule "offset request"
  records[e].open & k < records[e].lines & !records[e].requested[k]
  & TagAvailable() & reserved < SLOTS & offset_tags < OFFSET_QUOTA
==>
var
  a: address_t;
  t: tag_t;
begin
  undefine a;
  a.offset := true;
  a.line := OffsetLine(batch[fetch_batch].row[records[e].first]) + k;
  Issue(a, t);
  tags[t].owner := e;
  tags[t].second := k;
  offset_tags := offset_tags + 1;
  records[e].requested[k] := true;
end;
end;

-- fabric returns a tag, the line is written into a bank with a free entry
ruleset t: tag_t; b: bank_t do
rule "line return"
  tags[t].flying & (!BankFull(b) | BankFull(1 - b))
==>
var
  e: entry_t;
  s: slot_t;
  k: half_t;
  q: seq_t;
begin
  assert !BankFull(b) "no free slot for a returned line";
  cover "line written with the other bank full" BankFull(1 - b);
  e := FreeEntry(b);
  assert !line_buffer[b][e].owned "slot written while allocated";
  line_buffer[b][e].free := false;
  line_buffer[b][e].owned := true;
  line_buffer[b][e].address := tags[t].address;
  line_buffer[b][e].offset := tags[t].address.offset;
  s.bank := b;
  s.entry := e;
  if tags[t].address.offset then
    k := tags[t].second;
    line_buffer[b][e].owner := tags[t].owner;
    line_buffer[b][e].second := k;
    offset_tags := offset_tags - 1;
    assert records[tags[t].owner].open & records[tags[t].owner].requested[k]
      & !records[tags[t].owner].landed[k] "unexpected offset line";
    records[tags[t].owner].landed[k] := true;
    records[tags[t].owner].slot[k] := s;
  else
    q := tags[t].seq;
    line_buffer[b][e].seq := q;
    assert !landing[q].valid "landing table entry in use";
    landing[q].valid := true;
    landing[q].slot := s;
  end;
  undefine tags[t];
  tags[t].free := true;
  tags[t].flying := false;
end;
end;

-- extractor reads a complete record and frees its slots
ruleset e: record_t do
rule "extract record"
  records[e].open & !extract_active & records[e].landed[0]
  & (records[e].lines = 1 | records[e].landed[1])
==>
var
  s: slot_t;
begin
  cover "record extracted ahead of an older one" exists f: record_t do
    records[f].open & records[f].first < records[e].first end;
  for k: half_t do
    if k < records[e].lines then
      s := records[e].slot[k];
      assert line_buffer[s.bank][s.entry].owned
        & line_buffer[s.bank][s.entry].offset
        & line_buffer[s.bank][s.entry].owner = e
        & line_buffer[s.bank][s.entry].second = k "extractor read a foreign slot";
      extract_lines[k] := line_buffer[s.bank][s.entry].address;
      ReadSlot(s);
    end;
  end;
  extract_active := true;
  extract_batch := fetch_batch;
  extract_index := records[e].first;
  extract_last := records[e].last;
  undefine records[e];
  records[e].open := false;
end;
end;

-- extractor hands a row to the byte fetcher
rule "row"
  extract_active & !split_active & string_count < STRING_QUEUE
==>
var
  r: row_id_t;
  s: string_t;
begin
  r := batch[extract_batch].row[extract_index];
  assert extract_lines[0].line = OffsetLine(r) "row extracted from a foreign line";
  if Straddles(r) then
    assert !isundefined(extract_lines[1].line) & extract_lines[1].line = OffsetLine(r) + 1
      "straddling row without its second line";
  end;
  undefine s;
  s.last := false;
  s.batch := extract_batch;
  s.row := r;
  s.pos := batch[extract_batch].pos[extract_index];
  s.dup := extract_index > 0 & batch[extract_batch].row[extract_index - 1] = r;
  s.seq := next_seq;
  PushString(s);
  if !s.dup then
    split_active := true;
    split_row := r;
    split_issued := 0;
  end;
  if extract_index = extract_last then
    extract_active := false;
    undefine extract_batch;
    undefine extract_index;
    undefine extract_last;
    undefine extract_lines;
  else
    extract_index := extract_index + 1;
  end;
end;

-- marker row once every record of the batch is extracted
rule "last row"
  fetch_batch < BATCHES & walk = batch[fetch_batch].count & !extract_active
  & (forall e: record_t do !records[e].open end)
  & !split_active & string_count < STRING_QUEUE
==>
var
  s: string_t;
begin
  undefine s;
  s.last := true;
  s.batch := fetch_batch;
  PushString(s);
  fetch_batch := fetch_batch + 1;
  walk := 0;
end;

-- byte-line request
rule "byte request"
  split_active & TagAvailable() & reserved < SLOTS
==>
var
  a: address_t;
  t: tag_t;
begin
  undefine a;
  a.offset := false;
  a.row := split_row;
  a.part := split_issued;
  Issue(a, t);
  tags[t].seq := next_seq;
  next_seq := (next_seq + 1) % SLOTS;
  split_issued := split_issued + 1;
  if split_issued = ByteLines(split_row) then
    split_active := false;
    undefine split_row;
    undefine split_issued;
  end;
end;

-- compactor reads the next line of the oldest string
rule "consume line"
  string_count > 0 & !strings[0].last & !strings[0].dup
  & consumed < ByteLines(strings[0].row)
  & landing[(strings[0].seq + consumed) % SLOTS].valid
==>
var
  q: seq_t;
  s: slot_t;
begin
  q := (strings[0].seq + consumed) % SLOTS;
  s := landing[q].slot;
  assert line_buffer[s.bank][s.entry].owned
    & !line_buffer[s.bank][s.entry].offset
    & line_buffer[s.bank][s.entry].seq = q "compactor read a foreign slot";
  assert line_buffer[s.bank][s.entry].address.row = strings[0].row
    & line_buffer[s.bank][s.entry].address.part = consumed "string read a foreign line";
  ReadSlot(s);
  undefine landing[q];
  landing[q].valid := false;
  consumed := consumed + 1;
end;

-- compactor finishes a string with its view and any data beat
rule "finish string"
  string_count > 0 & !strings[0].last & !view.valid
  & (strings[0].dup | consumed = ByteLines(strings[0].row))
  & (strings[0].dup | !IsLong(strings[0].row) | !data.valid)
==>
begin
  view.valid := true;
  view.batch := strings[0].batch;
  view.pos := strings[0].pos;
  if strings[0].dup then
    cover "repeated row takes the previous view" true;
    view.row := previous_row;
  else
    view.row := strings[0].row;
    previous_row := strings[0].row;
    if IsLong(strings[0].row) then
      data.valid := true;
      data.batch := strings[0].batch;
      data.row := strings[0].row;
    end;
  end;
  consumed := 0;
  PopString();
end;

rule "finish batch"
  string_count > 0 & strings[0].last
==>
begin
  assert strings[0].batch = closed "batch marker out of order";
  closed := closed + 1;
  undefine previous_row;
  PopString();
end;

-- reorder buffer takes a view once its position has left
rule "store view"
  view.valid & !store[view.pos].valid
==>
begin
  store[view.pos] := view;
  undefine view;
  view.valid := false;
end;

-- a data beat leaves unless it belongs to the next batch
rule "data beat"
  data.valid & data.batch = drain_batch
==>
begin
  assert data.batch = received_batch "data beat ahead of the previous batch's last view beat";
  assert !received_data[data.row] "data beat repeated";
  received_data[data.row] := true;
  undefine data;
  data.valid := false;
end;

-- a view beat leaves once its positions are filled; the last one
-- also waits for the batch's data
rule "view beat"
  drain_batch < BATCHES
  & (forall v: 0..VIEWS_PER_BEAT-1 do
       drain_beat * VIEWS_PER_BEAT + v >= batch[drain_batch].count
       | (store[drain_beat * VIEWS_PER_BEAT + v].valid
          & store[drain_beat * VIEWS_PER_BEAT + v].batch = drain_batch) end)
  & (drain_beat < Beats(drain_batch)
     | (closed > drain_batch & !(data.valid & data.batch = drain_batch)))
==>
var
  p: count_t;
begin
  assert drain_batch = received_batch "view beat out of batch order";
  cover "data beat of the next batch held back" data.valid & data.batch > drain_batch;
  cover "view of the next batch waits for its position" view.valid & view.batch > drain_batch
    & store[view.pos].valid;
  for v: 0..VIEWS_PER_BEAT-1 do
    p := drain_beat * VIEWS_PER_BEAT + v;
    if p < batch[drain_batch].count then
      assert store[p].row = batch[drain_batch].arrival[p] "view out of arrival order";
      undefine store[p];
      store[p].valid := false;
    end;
  end;
  if drain_beat = Beats(drain_batch) then
    for r: row_id_t do
      assert received_data[r] = (IsLong(r)
        & exists i: index_t do i < batch[drain_batch].count & batch[drain_batch].row[i] = r end)
        "data buffer incomplete at the last view beat";
      received_data[r] := false;
    end;
    drain_batch := drain_batch + 1;
    received_batch := received_batch + 1;
    drain_beat := 0;
  else
    drain_beat := drain_beat + 1;
  end;
end;

rule "idle"
  received_batch = BATCHES
==>
begin
end;

ruleset first: scenario_t; second: scenario_t do
startstate "batches"
begin
  LoadBatch(batch[0], first);
  LoadBatch(batch[1], second);
  fetch_batch := 0;
  walk := 0;
  for e: record_t do
    undefine records[e];
    records[e].open := false;
  end;
  extract_active := false;
  undefine extract_batch;
  undefine extract_index;
  undefine extract_last;
  undefine extract_lines;
  for t: tag_t do
    undefine tags[t];
    tags[t].free := true;
    tags[t].flying := false;
  end;
  offset_tags := 0;
  reserved := 0;
  split_active := false;
  undefine split_row;
  undefine split_issued;
  next_seq := 0;
  undefine strings;
  string_count := 0;
  for b: bank_t do
    for e: entry_t do
      undefine line_buffer[b][e];
      line_buffer[b][e].free := true;
      line_buffer[b][e].owned := false;
    end;
  end;
  for q: seq_t do
    undefine landing[q];
    landing[q].valid := false;
  end;
  consumed := 0;
  undefine previous_row;
  undefine view;
  view.valid := false;
  undefine data;
  data.valid := false;
  closed := 0;
  for p: index_t do
    undefine store[p];
    store[p].valid := false;
  end;
  drain_batch := 0;
  drain_beat := 0;
  received_batch := 0;
  for r: row_id_t do
    received_data[r] := false;
  end;
end;
end;

invariant "offset quota"
  offset_tags <= OFFSET_QUOTA;

invariant "reservation covers every read and every slot in use"
  reserved = Held();

liveness "every batch completes"
  received_batch = BATCHES;
