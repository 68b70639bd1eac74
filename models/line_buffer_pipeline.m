const
  TAGS: 4;
  OFFSET_QUOTA: 2;
  RECORDS: 2;
  BANKS: 2;
  ENTRIES: 2;
  SLOTS: 4;
  ROW_IDS: 3;
  BATCH_ROWS: 4;
  STRING_QUEUE: 2;

type
  tag_t: 0..TAGS-1;
  return_t: 0..TAGS;
  record_t: 0..RECORDS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  quota_t: 0..OFFSET_QUOTA;
  row_id_t: 0..ROW_IDS-1;
  index_t: 0..BATCH_ROWS-1;
  count_t: 0..BATCH_ROWS;
  half_t: 0..1;
  part_t: 0..1;
  part_count_t: 0..2;
  queue_index_t: 0..STRING_QUEUE-1;
  queue_count_t: 0..STRING_QUEUE;
  size_t: 2..BATCH_ROWS;
  extract_state_t: enum { EXTRACT_IDLE, EXTRACT_READ, EXTRACT_ROWS };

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

  slot_pulse_t: record
    valid: boolean;
    slot: slot_t;
  end;

  batch_rows_t: record
    count: count_t;
    row: array[index_t] of row_id_t;
  end;

  tag_entry_t: record
    busy: boolean;
    offset: boolean;
    owner: record_t;
    second: half_t;
    seq: seq_t;
  end;

  -- what the fabric holds for an accepted read
  flight_t: record
    flying: boolean;
    address: address_t;
  end;

  ar_t: record
    valid: boolean;
    tag: tag_t;
    address: address_t;
  end;

  capture_t: record
    valid: boolean;
    tag: tag_t;
    address: address_t;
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
    row: row_id_t;
    dup: boolean;
    seq: seq_t;
  end;

  landing_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  batch: batch_rows_t;

  -- offset fetcher and extractor
  walk: count_t;
  records: array[record_t] of record_entry_t;
  extract_state: extract_state_t;
  extract_record: record_t;
  extract_line: half_t;
  extract_index: index_t;
  extract_last: index_t;
  extract_lines: array[half_t] of address_t;
  extract_free: slot_pulse_t;

  -- byte fetcher and fabric
  tag_table: array[tag_t] of tag_entry_t;
  fabric: array[tag_t] of flight_t;
  ar: ar_t;
  capture: capture_t;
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
  compact_free: slot_pulse_t;

-- same column as the message model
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

-- any sorted batch of two to four rows
procedure LoadBatch(n: size_t; a: row_id_t; b: row_id_t; c: row_id_t; d: row_id_t);
var
  held: row_id_t;
begin
  undefine batch;
  batch.count := n;
  batch.row[0] := a;
  batch.row[1] := b;
  if n > 2 then
    batch.row[2] := c;
  end;
  if n > 3 then
    batch.row[3] := d;
  end;
  for i: index_t do
    for j: index_t do
      if j + 1 < n & batch.row[j] > batch.row[j + 1] then
        held := batch.row[j];
        batch.row[j] := batch.row[j + 1];
        batch.row[j + 1] := held;
      end;
    end;
  end;
end;

function BankHasFree(b: bank_t): boolean;
begin
  return exists e: entry_t do line_buffer[b][e].free end;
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

function TagAvailable(): boolean;
begin
  return exists t: tag_t do !tag_table[t].busy end;
end;

function FreeTag(): tag_t;
begin
  for t: tag_t do
    if !tag_table[t].busy then
      return t;
    end;
  end;
  error "no free tag";
end;

function RecordComplete(e: record_t): boolean;
begin
  return records[e].open & records[e].landed[0]
    & (records[e].lines = 1 | records[e].landed[1]);
end;

function Finished(): boolean;
begin
  return walk = batch.count
    & (forall e: record_t do !records[e].open end)
    & extract_state = EXTRACT_IDLE & !split_active & string_count = 0
    & !ar.valid & !capture.valid & !extract_free.valid & !compact_free.valid
    & (forall t: tag_t do !tag_table[t].busy end);
end;

function Flying(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for t: tag_t do
    if fabric[t].flying then
      n := n + 1;
    end;
  end;
  return n;
end;

function OffsetReads(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  if ar.valid & ar.address.offset then
    n := n + 1;
  end;
  for t: tag_t do
    if fabric[t].flying & fabric[t].address.offset then
      n := n + 1;
    end;
  end;
  return n;
end;

function Held(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for b: bank_t do
    for e: entry_t do
      if !line_buffer[b][e].free then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure ReleaseSlot(s: slot_t);
begin
  assert !line_buffer[s.bank][s.entry].free & !line_buffer[s.bank][s.entry].owned
    "slot released twice";
  undefine line_buffer[s.bank][s.entry];
  line_buffer[s.bank][s.entry].free := true;
  line_buffer[s.bank][s.entry].owned := false;
end;

-- one clock cycle: the fabric returns tag r (none when r = TAGS), and
-- the fabric accepts the presented read when arready is set
ruleset r: return_t; arready: boolean do
rule "cycle"
  !Finished() & (r = TAGS | fabric[r].flying)
==>
var
  extract_request: boolean;
  extract_slot: slot_t;
  extract_grant: boolean;
  compact_request: boolean;
  compact_seq: seq_t;
  compact_slot: slot_t;
  compact_grant: boolean;
  write: boolean;
  write_bank: bank_t;
  write_entry: entry_t;
  write_tag: tag_entry_t;
  freed: slot_count_t;
  load: boolean;
  load_offset: boolean;
  load_record: record_t;
  load_second: half_t;
  load_tag: tag_t;
  load_address: address_t;
  row_handshake: boolean;
  row: row_id_t;
  pop: boolean;
  q: seq_t;
  s: slot_t;
  open_record: boolean;
  free_record: record_t;
  last: index_t;
  dup: boolean;
begin
  -- offset fetcher walk
  open_record := false;
  if walk < batch.count then
    for e: record_t do
      if !open_record & !records[e].open then
        open_record := true;
        free_record := e;
      end;
    end;
  end;

  -- readers of the line buffer this cycle
  extract_request := extract_state = EXTRACT_READ;
  if extract_request then
    extract_slot := records[extract_record].slot[extract_line];
  end;
  compact_request := false;
  if string_count > 0 & !strings[0].dup then
    compact_seq := (strings[0].seq + consumed) % SLOTS;
    if landing[compact_seq].valid then
      compact_request := true;
      compact_slot := landing[compact_seq].slot;
    end;
  end;

  -- bank choice for the captured line
  write := capture.valid;
  if write then
    write_tag := tag_table[capture.tag];
    if BankHasFree(0) & BankHasFree(1) then
      if extract_request then
        write_bank := 1 - extract_slot.bank;
      elsif compact_request then
        write_bank := 1 - compact_slot.bank;
      else
        write_bank := 0;
      end;
    elsif BankHasFree(0) then
      write_bank := 0;
    elsif BankHasFree(1) then
      write_bank := 1;
    else
      error "no free slot for a returned line";
    end;
    write_entry := FreeEntry(write_bank);
  end;

  -- extractor next, compactor only on the bank left free
  extract_grant := extract_request & !(write & write_bank = extract_slot.bank);
  compact_grant := compact_request & !(write & write_bank = compact_slot.bank)
    & !(extract_grant & extract_slot.bank = compact_slot.bank);

  -- AR register: offset lines first, within the quota
  load := false;
  if !ar.valid | arready then
    undefine load_address;
    for e: record_t do
      for k: half_t do
        if !load & records[e].open & k < records[e].lines & !records[e].requested[k]
            & offset_tags < OFFSET_QUOTA & TagAvailable() & reserved < SLOTS then
          load := true;
          load_offset := true;
          load_record := e;
          load_second := k;
          load_address.offset := true;
          load_address.line := OffsetLine(batch.row[records[e].first]) + k;
        end;
      end;
    end;
    if !load & split_active & TagAvailable() & reserved < SLOTS then
      load := true;
      load_offset := false;
      load_address.offset := false;
      load_address.row := split_row;
      load_address.part := split_issued;
    end;
    if load then
      load_tag := FreeTag();
    end;
  end;

  -- row handshake into the byte fetcher
  row_handshake := extract_state = EXTRACT_ROWS & !split_active & string_count < STRING_QUEUE;

  -- slots freed by last cycle's reads
  freed := 0;
  if extract_free.valid then
    freed := freed + 1;
  end;
  if compact_free.valid then
    freed := freed + 1;
  end;

  cover "write steered off the extractor's bank" write & extract_request & BankHasFree(extract_slot.bank);
  cover "write forced into the extractor's bank" write & extract_request & write_bank = extract_slot.bank;
  cover "write steered off the compactor's bank" write & !extract_request & compact_request & BankHasFree(compact_slot.bank);
  cover "compactor waits for its bank" compact_request & !compact_grant;
  cover "two slots freed in one cycle" freed = 2;
  cover "tag reissued after its return" load & write & load_tag = capture.tag;
  cover "read held back by the slot count" reserved = SLOTS & TagAvailable() & split_active;
  cover "offset line held back by the quota" offset_tags = OFFSET_QUOTA
    & (exists e: record_t do records[e].open & !records[e].requested[0] end);

  -- clock edge: line write, then the reads
  if write then
    assert !line_buffer[write_bank][write_entry].owned "slot written while allocated";
    line_buffer[write_bank][write_entry].free := false;
    line_buffer[write_bank][write_entry].owned := true;
    line_buffer[write_bank][write_entry].address := capture.address;
    line_buffer[write_bank][write_entry].offset := write_tag.offset;
    s.bank := write_bank;
    s.entry := write_entry;
    assert write_tag.offset = capture.address.offset "line written with a foreign tag entry";
    if write_tag.offset then
      line_buffer[write_bank][write_entry].owner := write_tag.owner;
      line_buffer[write_bank][write_entry].second := write_tag.second;
      assert records[write_tag.owner].open & records[write_tag.owner].requested[write_tag.second]
        & !records[write_tag.owner].landed[write_tag.second] "unexpected offset line";
      records[write_tag.owner].landed[write_tag.second] := true;
      records[write_tag.owner].slot[write_tag.second] := s;
    else
      line_buffer[write_bank][write_entry].seq := write_tag.seq;
      assert !landing[write_tag.seq].valid "landing table entry in use";
      landing[write_tag.seq].valid := true;
      landing[write_tag.seq].slot := s;
    end;
    undefine tag_table[capture.tag];
    tag_table[capture.tag].busy := false;
  end;

  if extract_grant then
    assert !(write & write_bank = extract_slot.bank) "bank accessed twice";
    s := extract_slot;
    assert line_buffer[s.bank][s.entry].owned "slot read while free";
    assert line_buffer[s.bank][s.entry].offset
      & line_buffer[s.bank][s.entry].owner = extract_record
      & line_buffer[s.bank][s.entry].second = extract_line "extractor read a foreign slot";
    extract_lines[extract_line] := line_buffer[s.bank][s.entry].address;
    line_buffer[s.bank][s.entry].owned := false;
  end;

  if compact_grant then
    assert !(write & write_bank = compact_slot.bank)
      & !(extract_grant & extract_slot.bank = compact_slot.bank) "bank accessed twice";
    s := compact_slot;
    assert line_buffer[s.bank][s.entry].owned "slot read while free";
    assert !line_buffer[s.bank][s.entry].offset
      & line_buffer[s.bank][s.entry].seq = compact_seq "compactor read a foreign slot";
    assert line_buffer[s.bank][s.entry].address.row = strings[0].row
      & line_buffer[s.bank][s.entry].address.part = consumed "string read a foreign line";
    line_buffer[s.bank][s.entry].owned := false;
    undefine landing[compact_seq];
    landing[compact_seq].valid := false;
  end;

  -- free-list pushes from last cycle's reads
  if extract_free.valid then
    ReleaseSlot(extract_free.slot);
  end;
  if compact_free.valid then
    ReleaseSlot(compact_free.slot);
  end;
  undefine extract_free;
  extract_free.valid := extract_grant;
  if extract_grant then
    extract_free.slot := extract_slot;
  end;
  undefine compact_free;
  compact_free.valid := compact_grant;
  if compact_grant then
    compact_free.slot := compact_slot;
  end;

  -- compactor string progress
  pop := false;
  if string_count > 0 then
    if strings[0].dup then
      pop := true;
    elsif compact_grant then
      consumed := consumed + 1;
      if consumed = ByteLines(strings[0].row) then
        pop := true;
        consumed := 0;
      end;
    end;
  end;

  -- extractor
  switch extract_state
  case EXTRACT_IDLE:
    for e: record_t do
      if extract_state = EXTRACT_IDLE & RecordComplete(e) then
        cover "record extracted ahead of an older one" exists f: record_t do
          records[f].open & records[f].first < records[e].first end;
        extract_state := EXTRACT_READ;
        extract_record := e;
        extract_line := 0;
      end;
    end;
  case EXTRACT_READ:
    if extract_grant then
      if extract_line + 1 < records[extract_record].lines then
        extract_line := extract_line + 1;
      else
        extract_index := records[extract_record].first;
        extract_last := records[extract_record].last;
        undefine records[extract_record];
        records[extract_record].open := false;
        undefine extract_record;
        undefine extract_line;
        extract_state := EXTRACT_ROWS;
      end;
    end;
  case EXTRACT_ROWS:
    if row_handshake then
      row := batch.row[extract_index];
      dup := extract_index > 0 & batch.row[extract_index - 1] = row;
      assert extract_lines[0].line = OffsetLine(row) "row extracted from a foreign line";
      if Straddles(row) then
        assert !isundefined(extract_lines[1].line) & extract_lines[1].line = OffsetLine(row) + 1
          "straddling row without its second line";
      end;
      if extract_index = extract_last then
        extract_state := EXTRACT_IDLE;
        undefine extract_index;
        undefine extract_last;
        undefine extract_lines;
      else
        extract_index := extract_index + 1;
      end;
    end;
  end;

  -- string queue
  if pop then
    for i: queue_index_t do
      if i < STRING_QUEUE - 1 then
        strings[i] := strings[i + 1];
      end;
    end;
    undefine strings[STRING_QUEUE - 1];
    string_count := string_count - 1;
  end;
  if row_handshake then
    strings[string_count].row := row;
    strings[string_count].dup := dup;
    strings[string_count].seq := next_seq;
    string_count := string_count + 1;
    if !dup then
      split_active := true;
      split_row := row;
      split_issued := 0;
    end;
  end;

  -- AR channel
  if ar.valid & arready then
    assert !fabric[ar.tag].flying "tag with two owners";
    fabric[ar.tag].flying := true;
    fabric[ar.tag].address := ar.address;
    undefine ar;
    ar.valid := false;
  end;
  if load then
    ar.valid := true;
    ar.tag := load_tag;
    ar.address := load_address;
    undefine tag_table[load_tag];
    tag_table[load_tag].busy := true;
    tag_table[load_tag].offset := load_offset;
    if load_offset then
      tag_table[load_tag].owner := load_record;
      tag_table[load_tag].second := load_second;
      records[load_record].requested[load_second] := true;
      offset_tags := offset_tags + 1;
    else
      tag_table[load_tag].seq := next_seq;
      next_seq := (next_seq + 1) % SLOTS;
      split_issued := split_issued + 1;
      if split_issued = ByteLines(split_row) then
        split_active := false;
        undefine split_row;
        undefine split_issued;
      end;
    end;
  end;
  reserved := reserved + (load ? 1 : 0) - freed;

  -- R capture frees the tag, its entry is read next cycle
  undefine capture;
  capture.valid := false;
  if r != TAGS then
    capture.valid := true;
    capture.tag := r;
    capture.address := fabric[r].address;
    undefine fabric[r];
    fabric[r].flying := false;
    tag_table[r].busy := false;
    if tag_table[r].offset then
      offset_tags := offset_tags - 1;
    end;
  end;

  -- offset fetcher opens one record a cycle
  if open_record then
    last := walk;
    while last + 1 < batch.count & OffsetLine(batch.row[last + 1]) = OffsetLine(batch.row[walk]) do
      last := last + 1;
    end;
    records[free_record].open := true;
    records[free_record].first := walk;
    records[free_record].last := last;
    records[free_record].lines := Straddles(batch.row[last]) ? 2 : 1;
    records[free_record].requested[0] := false;
    records[free_record].landed[0] := false;
    if Straddles(batch.row[last]) then
      records[free_record].requested[1] := false;
      records[free_record].landed[1] := false;
    end;
    walk := last + 1;
  end;
end;
end;

ruleset n: size_t; a: row_id_t; b: row_id_t; c: row_id_t; d: row_id_t do
startstate "batch"
begin
  LoadBatch(n, a, b, c, d);
  walk := 0;
  for e: record_t do
    undefine records[e];
    records[e].open := false;
  end;
  extract_state := EXTRACT_IDLE;
  undefine extract_record;
  undefine extract_line;
  undefine extract_index;
  undefine extract_last;
  undefine extract_lines;
  undefine extract_free;
  extract_free.valid := false;
  for t: tag_t do
    undefine tag_table[t];
    tag_table[t].busy := false;
    undefine fabric[t];
    fabric[t].flying := false;
  end;
  undefine ar;
  ar.valid := false;
  undefine capture;
  capture.valid := false;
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
  undefine compact_free;
  compact_free.valid := false;
end;
end;

rule "idle"
  Finished()
==>
begin
end;

invariant "offset quota"
  offset_tags = OffsetReads();

invariant "reservation covers every read and every slot in use"
  reserved = (ar.valid ? 1 : 0) + (capture.valid ? 1 : 0) + Flying() + Held();

liveness "batch completes"
  Finished();
