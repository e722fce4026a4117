-- SIZES
-- One model byte stands for a lane of eight bytes, so a line holds two lanes
-- and a beat up to two model bytes. A byte holds its staging pointer as data.
const
  LINE_BYTES : 2;
  STAGE_LINES : 4;
  STAGE_BYTES : 8;
  MAX_READ : 3;
  RECORDS : 3;
  NO_BEAT : 3;
  ITEM_SLOTS : 2;

  -- The head-of-line budget is 10 cycles from the R port register to the
  -- media register. With the write in cycle n, one line reaches the media
  -- register in n+4 and a second line of the same beat in n+5, so the
  -- staging read of the last line must be accepted by cycle n+2.
  HOL_READ_CYCLES : 2;

  -- contract rules that the models settled
  -- Each is true as the units and interface notes now stand. Set one to false
  -- to see the counterexample that led to it.
  ROUNDING_OVERRUN : true;
  COLLISION_IS_CONTENTION : true;

  -- reading of the units note, section reseq
  -- A record retires when the staging read of its last item is accepted, not
  -- when that read is loaded into the request register.
  RETIRE_AT_REQUEST : false;

type
  StagePointer : 0..2*STAGE_BYTES-1;
  StageByte : 0..STAGE_BYTES-1;
  Line : 0..STAGE_LINES-1;
  ReadBytes : 0..MAX_READ;
  LineBytes : 0..LINE_BYTES;
  RecordIndex : 0..RECORDS-1;
  RecordCount : 0..RECORDS;
  Slot : 0..ITEM_SLOTS-1;
  SlotCount : 0..ITEM_SLOTS;
  Count : 0..63;
  LineData : array [0..LINE_BYTES-1] of StagePointer;

  -- record table entry
  ReadRecord : record
    start : StagePointer;
    length : ReadBytes;
    align : 0..LINE_BYTES-1;      -- host address within its beat
    written : ReadBytes;
    drained : ReadBytes;          -- bytes loaded into the read request register
    last : boolean;
    cmd_last : boolean;
  end;

  -- read request register
  Request : record
    valid : boolean;
    origin : StagePointer;
    count : LineBytes;
    cmd_last : boolean;
    hol : boolean;                -- holds the last byte of the watched read
  end;

  -- staging read data, and the item registers
  LineItem : record
    valid : boolean;
    count : LineBytes;
    cmd_last : boolean;
    data : LineData;
  end;

var
  -- STAGING
  stage : array [StageByte] of StagePointer;
  stg_head : StagePointer;
  stg_tail : StagePointer;

  -- RECORD TABLE
  records : array [RecordIndex] of ReadRecord;
  rec_head : RecordIndex;
  rec_count : RecordCount;

  -- RESEQ PIPELINE AND ENGINE
  request : Request;
  fetched : LineItem;
  items : array [Slot] of LineItem;
  expected : StagePointer;

  -- HEAD-OF-LINE WATCH
  hol_active : boolean;
  hol_age : 0..HOL_READ_CYCLES;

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

function line_of(pointer : Count) : Line;
begin
  return (pointer % STAGE_BYTES) / LINE_BYTES;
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

-- bytes of the oldest record that its next line can pass, or 0
function line_item() : Count;
var at : StagePointer;
    line_end : Count;
    high : Count;
begin
  if rec_count = 0 then
    return 0;
  end;
  alias entry : records[rec_head] do
    at := (entry.start + entry.drained) % (2 * STAGE_BYTES);
    line_end := entry.drained + LINE_BYTES - at % LINE_BYTES;
    high := smaller(line_end, entry.written);
    if high = entry.drained then
      return 0;
    end;
    if high = line_end | entry.last then
      return high - entry.drained;
    end;
    return 0;
  end;
end;

-- bytes of the next record joined into the oldest record's partial last
-- line, which needs the next record to have written the rest of the line
function join_bytes() : Count;
var at : StagePointer;
    next : RecordIndex;
    space : Count;
begin
  if rec_count < 2 | line_item() = 0 then
    return 0;
  end;
  next := (rec_head + 1) % RECORDS;
  alias entry : records[rec_head]; following : records[next] do
    if !entry.last | entry.cmd_last | following.cmd_last
       | entry.drained + line_item() != entry.length then
      return 0;
    end;
    at := (entry.start + entry.length) % (2 * STAGE_BYTES);
    space := LINE_BYTES - at % LINE_BYTES;
    if at % LINE_BYTES = 0 | following.written < space then
      return 0;
    end;
    return space;
  end;
end;

-- bytes of the next beat of a read, which may fall across two lines
function beat_bytes(index : RecordIndex) : Count;
begin
  alias entry : records[index] do
    return smaller(LINE_BYTES - (entry.align + entry.written) % LINE_BYTES,
                   entry.length - entry.written);
  end;
end;

procedure retire_done();
begin
  while rec_count > 0
        & records[rec_head].last
        & records[rec_head].drained = records[rec_head].length do
    alias entry : records[rec_head] do
      stg_head := (entry.start + entry.length) % (2 * STAGE_BYTES);
      if entry.cmd_last then
        stg_head := round_line(stg_head);
      end;
    end;
    undefine records[rec_head];
    rec_head := (rec_head + 1) % RECORDS;
    rec_count := rec_count - 1;
  end;
end;

-- CANONICAL FORM
-- The rule ends here. Behaviour does not depend on where the rings start, so
-- the staging ring is rotated to the line of stg_head and the record table to
-- rec_head. Byte values are pointers and move with the ring.
procedure shift_data(var data : LineData; count : LineBytes; shift : Count);
begin
  for i : 0..LINE_BYTES-1 do
    if i < count then
      data[i] := ahead(data[i], shift, 2 * STAGE_BYTES);
    end;
  end;
end;

procedure normalize();
var stage_copy : array [StageByte] of StagePointer;
    record_copy : array [RecordIndex] of ReadRecord;
    shift : Count;
begin
  shift := stg_head - stg_head % LINE_BYTES;
  if shift != 0 then
    stage_copy := stage;
    for i : StageByte do
      if isundefined(stage_copy[(i + shift) % STAGE_BYTES]) then
        undefine stage[i];
      else
        stage[i] := ahead(stage_copy[(i + shift) % STAGE_BYTES], shift, 2 * STAGE_BYTES);
      end;
    end;
    stg_head := ahead(stg_head, shift, 2 * STAGE_BYTES);
    stg_tail := ahead(stg_tail, shift, 2 * STAGE_BYTES);
    expected := ahead(expected, shift, 2 * STAGE_BYTES);
    for i : RecordIndex do
      if !isundefined(records[i].start) then
        records[i].start := ahead(records[i].start, shift, 2 * STAGE_BYTES);
      end;
    end;
    if request.valid then
      request.origin := ahead(request.origin, shift, 2 * STAGE_BYTES);
    end;
    if fetched.valid then
      shift_data(fetched.data, fetched.count, shift);
    end;
    for s : Slot do
      if items[s].valid then
        shift_data(items[s].data, items[s].count, shift);
      end;
    end;
  end;

  if rec_head != 0 then
    record_copy := records;
    for i : RecordIndex do
      records[i] := record_copy[(i + rec_head) % RECORDS];
    end;
    rec_head := 0;
  end;
end;

-- ONE CLOCK CYCLE
-- Inputs chosen each cycle: the record whose next beat the staging write
-- register presents (or none), item_ready from the engine, and a new read
-- from read_issue.
ruleset beat : 0..NO_BEAT; ready : boolean; issue : ReadBytes;
        align : 0..LINE_BYTES-1; ends : boolean do
  rule "cycle"
    (beat = NO_BEAT
     | (is_live(beat) & records[beat].written < records[beat].length))
    & (issue = 0 -> (align = 0 & !ends))
    & (issue > 0 -> (rec_count < RECORDS & stage_fits(issue)))
  ==>
  var write_at : StagePointer;
      write_count : LineBytes;
      write_first : Line;
      write_second : Line;
      read_line : Line;
      held : SlotCount;
      taken : boolean;
      collided : boolean;
      accepted : boolean;
      stalled : boolean;
      hol_read : boolean;
      last_write : boolean;
      watch : boolean;
      request_free : boolean;
      own : LineBytes;
      extra : LineBytes;
      next : RecordIndex;
      push : RecordIndex;
      count_at_start : RecordCount;
      incoming : LineItem;
      at : StageByte;
  begin
    count_at_start := rec_count;

    -- staging write register
    if beat != NO_BEAT then
      write_at := (records[beat].start + records[beat].written) % (2 * STAGE_BYTES);
      write_count := beat_bytes(beat);
      write_first := line_of(write_at);
      write_second := line_of(write_at + write_count - 1);
      last_write := records[beat].written + write_count = records[beat].length;
    end;

    -- engine takes the first item register
    taken := items[0].valid & ready;
    if taken then
      for i : 0..LINE_BYTES-1 do
        if i < items[0].count then
          assert items[0].data[i] = (expected + i) % (2 * STAGE_BYTES)
            "item byte out of stream order or not the byte written for it";
        end;
      end;
      expected := (expected + items[0].count) % (2 * STAGE_BYTES);
      if items[0].cmd_last then
        expected := round_line(expected);
      end;
    end;

    -- staging read from the request register
    -- It goes only when the item registers will have room for its data, and
    -- rd_ready is low while the line is being written.
    held := 0;
    for s : Slot do
      if items[s].valid then
        held := held + 1;
      end;
    end;
    if taken then
      held := held - 1;
    end;
    if fetched.valid then
      held := held + 1;
    end;
    accepted := false;
    collided := false;
    stalled := false;
    hol_read := false;
    if request.valid then
      read_line := line_of(request.origin);
      collided := beat != NO_BEAT & (write_first = read_line | write_second = read_line);
      stalled := held >= ITEM_SLOTS;
      accepted := !collided & !stalled;
    end;
    assert !(accepted & beat != NO_BEAT & (write_first = read_line | write_second = read_line))
      "staging word read and written in one cycle";

    undefine incoming;
    incoming.valid := false;
    if accepted then
      incoming.valid := true;
      incoming.count := request.count;
      incoming.cmd_last := request.cmd_last;
      for i : 0..LINE_BYTES-1 do
        if i < request.count then
          at := (request.origin + i) % STAGE_BYTES;
          assert !isundefined(stage[at]) "staging read of a byte not written or already drained";
          incoming.data[i] := stage[at];
          undefine stage[at];
        end;
      end;
      hol_read := request.hol;
      undefine request;
      request.valid := false;
    end;

    -- head-of-line watch
    if hol_active then
      if hol_read then
        hol_active := false;
        undefine hol_age;
      elsif (items[0].valid & !ready) | (COLLISION_IS_CONTENTION & collided) then
        hol_active := false;
        undefine hol_age;
      else
        assert hol_age < HOL_READ_CYCLES - 1
          "last line of the head-of-line read is read from staging too late for the budget";
        hol_age := hol_age + 1;
      end;
    end;

    -- item registers, filled in order
    if taken then
      items[0] := items[1];
      undefine items[1];
      items[1].valid := false;
    end;
    if fetched.valid then
      if !items[0].valid then
        items[0] := fetched;
      else
        assert !items[1].valid "read data arrived with no item register free";
        items[1] := fetched;
      end;
    end;
    fetched := incoming;

    -- staging write and rec_update
    if beat != NO_BEAT then
      for i : 0..LINE_BYTES-1 do
        if i < write_count then
          at := (write_at + i) % STAGE_BYTES;
          assert isundefined(stage[at]) "staging byte written while it holds undrained data";
          stage[at] := (write_at + i) % (2 * STAGE_BYTES);
        end;
      end;
      records[beat].written := records[beat].written + write_count;
      if last_write then
        records[beat].last := true;
      end;
    end;

    -- retire, once no request holds bytes of the oldest record
    request_free := !request.valid;
    if request_free & !RETIRE_AT_REQUEST then
      retire_done();
    end;

    -- watch the oldest read's last beat once its earlier lines have gone
    watch := false;
    if beat != NO_BEAT & last_write & request_free & !hol_active then
      if beat = rec_head then
        watch := write_first = line_of(records[beat].start)
                 | ahead(write_at - write_at % LINE_BYTES, records[beat].start, 2 * STAGE_BYTES)
                   <= records[beat].drained;
      end;
    end;
    if watch then
      hol_active := true;
      hol_age := 0;
    end;

    -- load the request register, with this cycle's rec_update passed around
    if request_free then
      own := line_item();
      if own > 0 then
        extra := join_bytes();
        next := (rec_head + 1) % RECORDS;
        request.valid := true;
        request.origin := (records[rec_head].start + records[rec_head].drained) % (2 * STAGE_BYTES);
        request.count := own + extra;
        request.cmd_last := records[rec_head].cmd_last
                            & records[rec_head].drained + own = records[rec_head].length;
        request.hol := hol_active
                       & records[rec_head].drained + own = records[rec_head].length;
        records[rec_head].drained := records[rec_head].drained + own;
        if extra > 0 then
          records[next].drained := records[next].drained + extra;
        end;
        if RETIRE_AT_REQUEST then
          retire_done();
        end;
      end;
    end;

    -- read_issue pushes a new read, from the state at the start of the cycle
    if issue > 0 then
      push := (rec_head + rec_count) % RECORDS;
      assert count_at_start < RECORDS & isundefined(records[push].start) "record pushed over a live record";
      records[push].start := stg_tail;
      records[push].length := issue;
      records[push].align := align;
      records[push].written := 0;
      records[push].drained := 0;
      records[push].last := false;
      records[push].cmd_last := ends;
      rec_count := rec_count + 1;
      stg_tail := (stg_tail + issue) % (2 * STAGE_BYTES);
      if ends then
        stg_tail := round_line(stg_tail);
      end;
    end;

    normalize();
  end;
end;

-- START
startstate "reset"
begin
  undefine stage;
  stg_head := 0;
  stg_tail := 0;
  undefine records;
  rec_head := 0;
  rec_count := 0;
  undefine request;
  request.valid := false;
  undefine fetched;
  fetched.valid := false;
  undefine items;
  for s : Slot do
    items[s].valid := false;
  end;
  expected := 0;
  hol_active := false;
  undefine hol_age;
end;

-- PROPERTIES
-- The rounding at a command's end may take stg_tail past stg_head + 8192
-- by less than a line when that overrun is allowed.
invariant "staging ring holds at most its size"
  ahead(stg_tail, stg_head, 2 * STAGE_BYTES) <= STAGE_BYTES
  | (ROUNDING_OVERRUN & ahead(stg_tail, stg_head, 2 * STAGE_BYTES) < STAGE_BYTES + LINE_BYTES);
