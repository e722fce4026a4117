-- SIZES
-- One model byte stands for a run of host bytes. A line and a block hold two,
-- and a data read up to three, so reads cross lines and block ends and end
-- inside a line. A beat carries one model byte, which covers every split of a
-- read into beats.
const
  LINE_BYTES : 2;
  BLOCK_BYTES : 2;
  MAX_BLOCKS : 2;
  COMMAND_BYTES : 4;
  STAGE_BYTES : 6;
  MAX_READ : 3;
  DATA_TAGS : 2;
  RECORDS : 3;
  WORD_BYTES : 2;
  META_BLOCK : 2;
  COMMAND_META : 4;
  META_BYTES : 6;
  MAX_META_READ : 2;
  NO_BLOCK : 2;

  -- contract rules that the models settled
  -- Each is true as the units note now stands. Set one to false to see the
  -- counterexample that led to it.
  ROUNDING_OVERRUN : true;
  ROUND_META_TAIL : true;
  ENGINE_KEEPS_LAST : true;

type
  StagePointer : 0..2*STAGE_BYTES-1;
  StageByte : 0..STAGE_BYTES-1;
  MetaPointer : 0..2*META_BYTES-1;
  MetaByte : 0..META_BYTES-1;
  MetaWord : 0..META_BYTES/WORD_BYTES-1;
  Slot : 0..1;
  BlockCount : 1..MAX_BLOCKS;
  BlockIndex : 0..NO_BLOCK;
  DataPosition : 0..COMMAND_BYTES;
  MetaPosition : 0..COMMAND_META;
  ReadBytes : 0..MAX_READ;
  ReadLength : 1..MAX_READ;
  MetaBytes : 0..MAX_META_READ;
  MetaLength : 1..MAX_META_READ;
  RecordIndex : 0..RECORDS-1;
  RecordCount : 0..RECORDS;
  DataTag : scalarset(DATA_TAGS);
  MetaTag : 0..1;
  Count : 0..63;
  Phase : enum { DATA, META, IGNORE, CLOSE };

  DataToken : record
    slot : Slot;
    index : 0..COMMAND_BYTES-1;
  end;

  MetaToken : record
    slot : Slot;
    index : 0..COMMAND_META-1;
  end;

  -- reseq ring entry
  ReadRecord : record
    stop : boolean;
    slot : Slot;
    start : StagePointer;
    length : ReadBytes;
    written : ReadBytes;
    drained : ReadBytes;
    last : boolean;               -- last beat has come
    failed : boolean;
    closed : boolean;             -- stop item passed
    cmd_last : boolean;
    meta_tail : MetaPointer;
  end;

  DataRead : record
    busy : boolean;
    entry : RecordIndex;
    offset : 0..COMMAND_BYTES-1;  -- first byte within the command
    returned : ReadBytes;
  end;

  MetaRead : record
    busy : boolean;
    slot : Slot;
    start : MetaPointer;
    length : MetaBytes;
    offset : 0..COMMAND_META-1;
  end;

var
  -- COMMANDS
  command_open : array [Slot] of boolean;
  command_blocks : array [Slot] of BlockCount;
  fail_block : array [Slot] of BlockIndex;   -- first failing block caused so far

  -- WALKER
  walker_busy : boolean;
  walker_slot : Slot;
  walker_data : DataPosition;
  walker_meta : MetaPosition;
  stg_tail : StagePointer;
  meta_tail : MetaPointer;
  next_meta_tag : MetaTag;

  -- TAGS
  data_reads : array [DataTag] of DataRead;
  meta_reads : array [MetaTag] of MetaRead;

  -- STAGING AND RESEQ
  stage : array [StageByte] of DataToken;
  records : array [RecordIndex] of ReadRecord;
  rec_head : RecordIndex;
  rec_count : RecordCount;
  stg_head : StagePointer;
  discard : boolean;

  -- METADATA STAGING
  meta : array [MetaByte] of MetaToken;
  word_error : array [MetaWord] of boolean;
  meta_done : array [MetaTag] of boolean;
  meta_done_end : array [MetaTag] of MetaPointer;
  meta_expect : MetaTag;
  meta_written : MetaPointer;
  meta_freed : MetaPointer;

  -- ENGINE
  engine_slot : Slot;
  engine_phase : Phase;
  engine_pos : DataPosition;
  engine_last_seen : boolean;
  engine_meta_tail : MetaPointer;
  meta_head : MetaPointer;

-- ARITHMETIC
function ahead(target : Count; origin : Count; modulus : Count) : Count;
begin
  return (target - origin + modulus) % modulus;
end;

function smaller(a : Count; b : Count) : Count;
begin
  if a < b then return a; end;
  return b;
end;

function round_line(pointer : StagePointer) : StagePointer;
begin
  return ((pointer + LINE_BYTES - 1) / LINE_BYTES * LINE_BYTES) % (2 * STAGE_BYTES);
end;

function round_word(pointer : MetaPointer) : MetaPointer;
begin
  return ((pointer + WORD_BYTES - 1) / WORD_BYTES * WORD_BYTES) % (2 * META_BYTES);
end;

-- start of the engine's next block of metadata
function meta_block_start() : MetaPointer;
begin
  if ROUND_META_TAIL then
    return round_word(meta_head);
  end;
  return meta_head;
end;

-- RING STATE
function is_live(index : RecordIndex) : boolean;
begin
  return ahead(index, rec_head, RECORDS) < rec_count;
end;

-- read_issue takes a read when stg_tail, with the read counted, is at most
-- 8,192 bytes past stg_head
function stage_fits(length : ReadBytes) : boolean;
begin
  return ahead((stg_tail + length) % (2 * STAGE_BYTES), stg_head, 2 * STAGE_BYTES) <= STAGE_BYTES;
end;

-- where the walker's next metadata read starts
function meta_read_start() : MetaPointer;
begin
  if ROUND_META_TAIL & walker_meta = 0 then
    return round_word(meta_tail);
  end;
  return meta_tail;
end;

function meta_room() : Count;
begin
  return ahead((meta_freed + META_BYTES) % (2 * META_BYTES), meta_read_start(), 2 * META_BYTES);
end;

-- data bytes the walker may read, limited by the metadata issued
function data_limit() : Count;
begin
  return smaller(command_blocks[walker_slot] * BLOCK_BYTES,
                 walker_meta / META_BLOCK * BLOCK_BYTES);
end;

procedure note_failure(slot : Slot; block : BlockIndex);
begin
  if block < fail_block[slot] then
    fail_block[slot] := block;
  end;
end;

-- CANONICAL FORM
-- Every rule ends here. Behaviour does not depend on where the rings start or
-- on the names of commands and metadata tags, so the staging ring is rotated
-- to the line of stg_head, the metadata ring to meta_freed and the record ring
-- to rec_head, and the engine's command and the next metadata completion take
-- the first names. This cuts the state space by two orders of magnitude.
procedure flip_slot(var slot : Slot);
begin
  if !isundefined(slot) then
    slot := 1 - slot;
  end;
end;

procedure normalize();
var stage_copy : array [StageByte] of DataToken;
    meta_copy : array [MetaByte] of MetaToken;
    error_copy : array [MetaWord] of boolean;
    record_copy : array [RecordIndex] of ReadRecord;
    read_copy : MetaRead;
    done_copy : boolean;
    open_copy : array [Slot] of boolean;
    blocks_copy : array [Slot] of BlockCount;
    fail_copy : array [Slot] of BlockIndex;
    shift : Count;
begin
  -- staging ring
  shift := stg_head - stg_head % LINE_BYTES;
  if shift != 0 then
    stage_copy := stage;
    for i : StageByte do
      stage[i] := stage_copy[(i + shift) % STAGE_BYTES];
    end;
    stg_head := ahead(stg_head, shift, 2 * STAGE_BYTES);
    stg_tail := ahead(stg_tail, shift, 2 * STAGE_BYTES);
    for i : RecordIndex do
      if !isundefined(records[i].start) then
        records[i].start := ahead(records[i].start, shift, 2 * STAGE_BYTES);
      end;
    end;
  end;

  -- metadata ring
  shift := meta_freed;
  if shift != 0 then
    meta_copy := meta;
    error_copy := word_error;
    for i : MetaByte do
      meta[i] := meta_copy[(i + shift) % META_BYTES];
    end;
    for w : MetaWord do
      word_error[w] := error_copy[(w + shift / WORD_BYTES) % (META_BYTES / WORD_BYTES)];
    end;
    meta_tail := ahead(meta_tail, shift, 2 * META_BYTES);
    meta_written := ahead(meta_written, shift, 2 * META_BYTES);
    meta_head := ahead(meta_head, shift, 2 * META_BYTES);
    meta_freed := 0;
    for t : MetaTag do
      if meta_reads[t].busy then
        meta_reads[t].start := ahead(meta_reads[t].start, shift, 2 * META_BYTES);
      end;
      if meta_done[t] then
        meta_done_end[t] := ahead(meta_done_end[t], shift, 2 * META_BYTES);
      end;
    end;
    for i : RecordIndex do
      if !isundefined(records[i].meta_tail) then
        records[i].meta_tail := ahead(records[i].meta_tail, shift, 2 * META_BYTES);
      end;
    end;
    if !isundefined(engine_meta_tail) then
      engine_meta_tail := ahead(engine_meta_tail, shift, 2 * META_BYTES);
    end;
  end;

  -- record ring
  if rec_head != 0 then
    record_copy := records;
    for i : RecordIndex do
      records[i] := record_copy[(i + rec_head) % RECORDS];
    end;
    for t : DataTag do
      if data_reads[t].busy then
        data_reads[t].entry := ahead(data_reads[t].entry, rec_head, RECORDS);
      end;
    end;
    rec_head := 0;
  end;

  -- metadata tags
  if meta_expect != 0 then
    read_copy := meta_reads[0];
    meta_reads[0] := meta_reads[1];
    meta_reads[1] := read_copy;
    done_copy := meta_done[0];
    meta_done[0] := meta_done[1];
    meta_done[1] := done_copy;
    if meta_done[0] then
      meta_done_end[0] := meta_done_end[1];
      undefine meta_done_end[1];
    elsif meta_done[1] then
      meta_done_end[1] := meta_done_end[0];
      undefine meta_done_end[0];
    end;
    next_meta_tag := 1 - next_meta_tag;
    meta_expect := 0;
  end;

  -- commands
  if engine_slot != 0 then
    open_copy := command_open;
    blocks_copy := command_blocks;
    fail_copy := fail_block;
    for s : Slot do
      command_open[s] := open_copy[1 - s];
      if isundefined(blocks_copy[1 - s]) then
        undefine command_blocks[s];
      else
        command_blocks[s] := blocks_copy[1 - s];
      end;
      fail_block[s] := fail_copy[1 - s];
    end;
    walker_slot := 1 - walker_slot;
    for i : RecordIndex do
      flip_slot(records[i].slot);
    end;
    for t : MetaTag do
      flip_slot(meta_reads[t].slot);
    end;
    for i : StageByte do
      flip_slot(stage[i].slot);
    end;
    for i : MetaByte do
      flip_slot(meta[i].slot);
    end;
    engine_slot := 0;
  end;
end;

-- WALKER
procedure push_record(stop : boolean; length : ReadBytes; cmd_last : boolean);
var index : RecordIndex;
begin
  index := (rec_head + rec_count) % RECORDS;
  assert isundefined(records[index].slot) "record pushed over a live record";
  records[index].stop := stop;
  records[index].slot := walker_slot;
  records[index].cmd_last := cmd_last;
  records[index].closed := false;
  if !stop then
    records[index].start := stg_tail;
    records[index].length := length;
    records[index].written := 0;
    records[index].drained := 0;
    records[index].last := false;
    records[index].failed := false;
  end;
  rec_count := rec_count + 1;
end;

-- The command's last record carries meta_tail after the command.
procedure end_walk();
var index : RecordIndex;
begin
  index := (rec_head + rec_count - 1 + RECORDS) % RECORDS;
  records[index].meta_tail := meta_tail;
  stg_tail := round_line(stg_tail);
  walker_busy := false;
  undefine walker_data;
  undefine walker_meta;
  walker_slot := 1 - walker_slot;
end;

ruleset blocks : BlockCount do
  rule "accept command"
    !walker_busy & !command_open[walker_slot]
  ==>
  begin
    command_open[walker_slot] := true;
    command_blocks[walker_slot] := blocks;
    fail_block[walker_slot] := NO_BLOCK;
    walker_busy := true;
    walker_data := 0;
    walker_meta := 0;
    normalize();
  end;
end;

ruleset length : MetaLength do
  rule "issue metadata read"
    walker_busy
    & walker_meta + length <= command_blocks[walker_slot] * META_BLOCK
    & !meta_reads[next_meta_tag].busy
    & meta_room() >= length
  ==>
  begin
    assert !meta_done[next_meta_tag] "metadata tag reused before its completion was taken";
    alias read : meta_reads[next_meta_tag] do
      read.busy := true;
      read.slot := walker_slot;
      read.start := meta_read_start();
      read.length := length;
      read.offset := walker_meta;
    end;
    meta_tail := (meta_read_start() + length) % (2 * META_BYTES);
    walker_meta := walker_meta + length;
    next_meta_tag := 1 - next_meta_tag;
    normalize();
  end;
end;

ruleset tag : DataTag; length : ReadLength do
  rule "issue data read"
    walker_busy
    & !data_reads[tag].busy
    & rec_count < RECORDS
    & walker_data + length <= data_limit()
    & stage_fits(length)
  ==>
  var cmd_last : boolean;
  begin
    assert ahead(stg_tail, stg_head, 2 * STAGE_BYTES) + length <= STAGE_BYTES
      "read reserved over staging bytes that a live record owns";
    cmd_last := walker_data + length = command_blocks[walker_slot] * BLOCK_BYTES;
    alias read : data_reads[tag] do
      read.busy := true;
      read.entry := (rec_head + rec_count) % RECORDS;
      read.offset := walker_data;
      read.returned := 0;
    end;
    push_record(false, length, cmd_last);
    stg_tail := (stg_tail + length) % (2 * STAGE_BYTES);
    walker_data := walker_data + length;
    if cmd_last then
      end_walk();
    end;
    normalize();
  end;
end;

-- The data list ends where the walker needs its next descriptor.
rule "data list ends short"
  walker_busy
  & walker_data < data_limit()
  & rec_count < RECORDS
==>
begin
  note_failure(walker_slot, walker_data / BLOCK_BYTES);
  push_record(true, 0, true);
  end_walk();
  normalize();
end;

-- The walker needs metadata for the block that its data reads have reached.
rule "metadata list ends short"
  walker_busy
  & walker_data = data_limit()
  & walker_data < command_blocks[walker_slot] * BLOCK_BYTES
  & rec_count < RECORDS
==>
begin
  note_failure(walker_slot, walker_meta / META_BLOCK);
  push_record(true, 0, true);
  end_walk();
  normalize();
end;

-- HOST AND RETURN PATH
-- Beats of one ID come in order, and beats of different IDs interleave freely.
ruleset tag : DataTag; bad : boolean do
  rule "data beat"
    data_reads[tag].busy
  ==>
  var at : StageByte;
      index : RecordIndex;
  begin
    index := data_reads[tag].entry;
    assert is_live(index) "beat for a read without a live record";
    assert !records[index].stop & !records[index].last "beat after the read's last beat";
    alias read : data_reads[tag]; entry : records[index] do
      if bad & !entry.failed then
        entry.failed := true;
        note_failure(entry.slot, (read.offset + read.returned) / BLOCK_BYTES);
      end;
      if !entry.failed then
        at := (entry.start + read.returned) % STAGE_BYTES;
        assert isundefined(stage[at].slot) "staging byte written while another read owns it";
        stage[at].slot := entry.slot;
        stage[at].index := read.offset + read.returned;
        entry.written := entry.written + 1;
      end;
      read.returned := read.returned + 1;
      if read.returned = entry.length then
        entry.last := true;
      end;
    end;
    if records[index].last then
      undefine data_reads[tag];
      data_reads[tag].busy := false;
    end;
    normalize();
  end;
end;

-- meta_written follows completions in issue order
procedure advance_meta_written();
begin
  while meta_done[meta_expect] do
    meta_written := meta_done_end[meta_expect];
    meta_done[meta_expect] := false;
    undefine meta_done_end[meta_expect];
    meta_expect := 1 - meta_expect;
  end;
end;

-- A metadata read completes in one step, with its bytes from good on failed,
-- since nothing reads them before meta_written passes them.
ruleset tag : MetaTag; good : 0..MAX_META_READ do
  rule "metadata read completes"
    meta_reads[tag].busy
    & good <= meta_reads[tag].length
  ==>
  var at : MetaByte;
  begin
    alias read : meta_reads[tag] do
      if good < read.length then
        note_failure(read.slot, (read.offset + good) / META_BLOCK);
      end;
      for i := 0 to MAX_META_READ - 1 do
        if i < read.length then
          at := (read.start + i) % META_BYTES;
          if i >= good then
            word_error[at / WORD_BYTES] := true;
          else
            assert isundefined(meta[at].slot) "metadata byte written while another read owns it";
            meta[at].slot := read.slot;
            meta[at].index := read.offset + i;
          end;
        end;
      end;
      assert !meta_done[tag] "second completion on a metadata tag";
      meta_done[tag] := true;
      meta_done_end[tag] := (read.start + read.length) % (2 * META_BYTES);
    end;
    undefine meta_reads[tag];
    meta_reads[tag].busy := false;
    advance_meta_written();
    normalize();
  end;
end;

-- ENGINE
function engine_takes_items() : boolean;
begin
  return engine_phase = DATA | engine_phase = IGNORE;
end;

procedure close_block(block : BlockIndex);
begin
  assert fail_block[engine_slot] = block "command stopped at a block other than its first failing block";
end;

procedure release_meta(target : MetaPointer);
begin
  while meta_head != target do
    undefine meta[meta_head % META_BYTES];
    meta_head := (meta_head + 1) % (2 * META_BYTES);
  end;
  while ahead(meta_head, meta_freed, 2 * META_BYTES) >= WORD_BYTES do
    word_error[(meta_freed % META_BYTES) / WORD_BYTES] := false;
    meta_freed := (meta_freed + WORD_BYTES) % (2 * META_BYTES);
  end;
end;

procedure finish_command();
begin
  command_open[engine_slot] := false;
  undefine command_blocks[engine_slot];
  fail_block[engine_slot] := NO_BLOCK;
  engine_slot := 1 - engine_slot;
  engine_phase := DATA;
  engine_pos := 0;
  engine_last_seen := false;
  undefine engine_meta_tail;
end;

-- bytes of one item, taken in stream order
procedure take_bytes(slot : Slot; origin : StagePointer; count : ReadBytes);
var at : StageByte;
begin
  assert slot = engine_slot "item of a command that the engine has not reached";
  for i := 0 to count - 1 do
    at := (origin + i) % STAGE_BYTES;
    assert !isundefined(stage[at].slot) "drained byte was never written";
    assert stage[at].slot = slot "drained byte belongs to another command";
    if engine_phase = DATA then
      assert stage[at].index = engine_pos "drained byte out of order";
      engine_pos := engine_pos + 1;
    end;
    undefine stage[at];
  end;
end;

procedure take_item(slot : Slot; stop : boolean; cmd_last : boolean; tail : MetaPointer);
begin
  assert slot = engine_slot "item of a command that the engine has not reached";
  switch engine_phase
  case DATA:
    if stop then
      close_block(engine_pos / BLOCK_BYTES);
      if cmd_last then
        engine_meta_tail := tail;
        engine_phase := CLOSE;
      else
        engine_phase := IGNORE;
      end;
    else
      if cmd_last then
        assert engine_pos = command_blocks[slot] * BLOCK_BYTES "last item ends before the command's data";
        engine_last_seen := true;
        engine_meta_tail := tail;
      end;
      if engine_pos % BLOCK_BYTES = 0 then
        engine_phase := META;
      end;
    end;
  case IGNORE:
    if cmd_last then
      engine_meta_tail := tail;
      engine_phase := CLOSE;
    end;
  else
    error "item while the engine expects none";
  end;
end;

ruleset mismatch : boolean do
  rule "check block metadata"
    engine_phase = META
    & ahead(meta_written, meta_head, 2 * META_BYTES)
      >= ahead(meta_block_start(), meta_head, 2 * META_BYTES) + META_BLOCK
  ==>
  var block : BlockIndex;
      failed : boolean;
      at : MetaByte;
      first : MetaPointer;
  begin
    block := engine_pos / BLOCK_BYTES - 1;
    first := meta_block_start();
    failed := false;
    for i := 0 to META_BLOCK - 1 do
      at := (first + i) % META_BYTES;
      if word_error[at / WORD_BYTES] then
        failed := true;
      end;
    end;
    if !failed & mismatch then
      note_failure(engine_slot, block);
      failed := true;
    end;
    if failed then
      close_block(block);
      if ENGINE_KEEPS_LAST & engine_last_seen then
        engine_phase := CLOSE;
      else
        engine_phase := IGNORE;
      end;
    else
      for i := 0 to META_BLOCK - 1 do
        at := (first + i) % META_BYTES;
        assert !isundefined(meta[at].slot) "metadata byte read before it was written";
        assert meta[at].slot = engine_slot & meta[at].index = block * META_BLOCK + i
          "metadata byte is not the block's own";
      end;
      release_meta((first + META_BLOCK) % (2 * META_BYTES));
      if block = command_blocks[engine_slot] - 1 then
        assert engine_last_seen "command ended without its last item";
        assert meta_head = engine_meta_tail "meta_tail of the command disagrees with its metadata";
        assert fail_block[engine_slot] = NO_BLOCK "failed command ended as good";
        finish_command();
      else
        engine_phase := DATA;
      end;
    end;
    normalize();
  end;
end;

rule "close stopped command"
  engine_phase = CLOSE
  & ahead(meta_written, meta_head, 2 * META_BYTES)
    >= ahead(engine_meta_tail, meta_head, 2 * META_BYTES)
==>
begin
  release_meta(engine_meta_tail);
  finish_command();
  normalize();
end;

-- While the walker still issues reads for a command that the engine has
-- stopped, the engine frees metadata as it is written, so that a walk that
-- waits for metadata ring space can reach the command's last record.
rule "free metadata of stopped command"
  engine_phase = IGNORE
  & walker_busy
  & walker_slot = engine_slot
  & meta_written != meta_head
==>
begin
  release_meta(meta_written);
  normalize();
end;

-- RESEQ
-- bytes drained when the oldest record passes its next line, or 0
function line_item(index : RecordIndex) : Count;
var at : StagePointer;
    line_end : Count;
    high : Count;
begin
  alias entry : records[index] do
    at := (entry.start + entry.drained) % (2 * STAGE_BYTES);
    line_end := entry.drained + LINE_BYTES - at % LINE_BYTES;
    high := smaller(line_end, entry.written);
    if high = entry.drained then
      return 0;
    end;
    if high = line_end | entry.last | entry.failed then
      return high - entry.drained;
    end;
    return 0;
  end;
end;

-- bytes of the next record joined into the oldest record's partial last
-- line, which needs the next record to have written the rest of the line
function join_bytes() : Count;
var at : StagePointer;
    space : Count;
    next : RecordIndex;
begin
  if rec_count < 2 then
    return 0;
  end;
  next := (rec_head + 1) % RECORDS;
  alias entry : records[rec_head]; following : records[next] do
    if entry.failed | !entry.last | entry.cmd_last | following.stop | following.cmd_last then
      return 0;
    end;
    if entry.drained + line_item(rec_head) != entry.length then
      return 0;
    end;
    at := (entry.start + entry.length) % (2 * STAGE_BYTES);
    if at % LINE_BYTES = 0 then
      return 0;
    end;
    space := LINE_BYTES - at % LINE_BYTES;
    if following.written < space then
      return 0;
    end;
    return space;
  end;
end;

procedure retire_oldest();
begin
  for t : DataTag do
    assert !(data_reads[t].busy & data_reads[t].entry = rec_head) "record retired while its tag is held";
  end;
  alias entry : records[rec_head] do
    if !entry.stop then
      for i := 0 to MAX_READ - 1 do
        if i >= entry.drained & i < entry.written then
          undefine stage[(entry.start + i) % STAGE_BYTES];
        end;
      end;
      stg_head := (entry.start + entry.length) % (2 * STAGE_BYTES);
    end;
    if entry.cmd_last then
      stg_head := round_line(stg_head);
      discard := false;
    end;
  end;
  undefine records[rec_head];
  rec_head := (rec_head + 1) % RECORDS;
  rec_count := rec_count - 1;
end;

function oldest_done() : boolean;
begin
  if rec_count = 0 then
    return false;
  end;
  alias entry : records[rec_head] do
    return !entry.stop & !entry.failed & entry.last & entry.drained = entry.length;
  end;
end;

rule "drain line"
  rec_count > 0
  & !discard
  & engine_takes_items()
  & !records[rec_head].stop
  & line_item(rec_head) > 0
==>
var count : Count;
    extra : Count;
    next : RecordIndex;
    slot : Slot;
    cmd_last : boolean;
    tail : MetaPointer;
begin
  next := (rec_head + 1) % RECORDS;
  count := line_item(rec_head);
  extra := join_bytes();
  alias entry : records[rec_head]; following : records[next] do
    slot := entry.slot;
    take_bytes(slot, (entry.start + entry.drained) % (2 * STAGE_BYTES), count);
    entry.drained := entry.drained + count;
    cmd_last := entry.cmd_last & entry.drained = entry.length;
    if cmd_last then
      tail := entry.meta_tail;
    end;
    if extra > 0 then
      take_bytes(following.slot, (following.start + following.drained) % (2 * STAGE_BYTES), extra);
      following.drained := following.drained + extra;
    end;
  end;
  if cmd_last then
    take_item(slot, false, true, tail);
  else
    take_item(slot, false, false, 0);
  end;
  while oldest_done() do
    retire_oldest();
  end;
  normalize();
end;

rule "pass stop of failed read"
  rec_count > 0
  & !discard
  & engine_takes_items()
  & !records[rec_head].stop
  & records[rec_head].failed
  & !records[rec_head].closed
  & records[rec_head].drained = records[rec_head].written
==>
begin
  alias entry : records[rec_head] do
    if entry.cmd_last then
      take_item(entry.slot, true, true, entry.meta_tail);
    else
      take_item(entry.slot, true, false, 0);
    end;
    entry.closed := true;
    discard := true;
  end;
  if records[rec_head].last then
    retire_oldest();
  end;
  normalize();
end;

rule "pass stop record"
  rec_count > 0
  & !discard
  & engine_takes_items()
  & records[rec_head].stop
==>
begin
  alias entry : records[rec_head] do
    take_item(entry.slot, true, true, entry.meta_tail);
  end;
  retire_oldest();
  normalize();
end;

rule "retire discarded record"
  rec_count > 0
  & discard
  & (records[rec_head].stop | records[rec_head].last)
  & ((records[rec_head].cmd_last & !records[rec_head].closed) -> engine_takes_items())
==>
begin
  alias entry : records[rec_head] do
    if entry.cmd_last & !entry.closed then
      take_item(entry.slot, true, true, entry.meta_tail);
    end;
  end;
  retire_oldest();
  normalize();
end;

-- START
startstate "reset"
begin
  for s : Slot do
    command_open[s] := false;
    undefine command_blocks[s];
    fail_block[s] := NO_BLOCK;
  end;
  walker_busy := false;
  walker_slot := 0;
  undefine walker_data;
  undefine walker_meta;
  stg_tail := 0;
  meta_tail := 0;
  next_meta_tag := 0;
  for t : DataTag do
    undefine data_reads[t];
    data_reads[t].busy := false;
  end;
  for t : MetaTag do
    undefine meta_reads[t];
    meta_reads[t].busy := false;
    meta_done[t] := false;
    undefine meta_done_end[t];
  end;
  undefine stage;
  undefine records;
  rec_head := 0;
  rec_count := 0;
  stg_head := 0;
  discard := false;
  undefine meta;
  for w : MetaWord do
    word_error[w] := false;
  end;
  meta_expect := 0;
  meta_written := 0;
  meta_freed := 0;
  engine_slot := 0;
  engine_phase := DATA;
  engine_pos := 0;
  engine_last_seen := false;
  undefine engine_meta_tail;
  meta_head := 0;
end;

-- PROPERTIES
-- The rounding at a command's end may take stg_tail past stg_head + 8192
-- by less than a line when that overrun is allowed.
invariant "staging ring holds at most its size"
  ahead(stg_tail, stg_head, 2 * STAGE_BYTES) <= STAGE_BYTES
  | (ROUNDING_OVERRUN & ahead(stg_tail, stg_head, 2 * STAGE_BYTES) < STAGE_BYTES + LINE_BYTES);

invariant "metadata ring holds at most its size"
  ahead(meta_tail, meta_freed, 2 * META_BYTES) <= META_BYTES
  & ahead(meta_head, meta_freed, 2 * META_BYTES) <= ahead(meta_written, meta_freed, 2 * META_BYTES)
  & ahead(meta_written, meta_freed, 2 * META_BYTES) <= ahead(meta_tail, meta_freed, 2 * META_BYTES);
