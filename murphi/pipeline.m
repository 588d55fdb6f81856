-- =============================================================================
-- pipeline.m : lookup pipeline, refill and snoop on one set
-- =============================================================================

-- =============================================================================
-- Sizes and bounds
-- =============================================================================

const
  WAYS           : 2;
  SLOTS          : 2;
  ENDS           : 2;
  DEPTH          : 2;
  SEQUENCES      : 4;
  WRITE_DELAY    : 4;
  RESTART_BOUND  : 1;

type
  Revision  : enum { BASE, FINAL };

  -- Table runs explore every record and snoop with no lookup stream. Stream
  -- runs fix one record and one snoop and explore the lookups. Lookups have
  -- the lowest rank and read nothing from the table here, so the two halves
  -- do not change each other's issue slots.
  Focus     : enum { TABLE, STREAM };
  Kind      : enum { NONE, LOOKUP, PROBE, WRITE, SNOOP };
  Phase     : enum { EMPTY, WAITING, BUSY };

  Way       : 0..WAYS - 1;
  SlotIndex : 0..SLOTS - 1;
  Offset    : 0..ENDS - 1;
  Key       : 0..2 * ENDS;
  Line      : 0..1;
  Sequence  : 0..SEQUENCES - 1;
  Count     : 0..DEPTH;
  Wait      : 0..15;

  Slot : record
    valid      : boolean;
    end_offset : Offset;
    split      : boolean;
  end;

  Entry : record
    tag  : Line;
    slot : array [SlotIndex] of Slot;
  end;

  Branch : record
    end_offset : Offset;
    split      : boolean;
  end;

  Refill : record
    line   : Line;
    start  : Offset;
    count  : 1..SLOTS;
    branch : array [SlotIndex] of Branch;
  end;

  -- A snoop of the set's own line, or with previous set of the line after
  -- it. The first written byte is left undefined for an all-zero mask.
  Snoop : record
    line     : Line;
    previous : boolean;
    first    : Offset;
  end;

  Stage : record
    kind     : Kind;
    sequence : Sequence;
  end;

  SlotMask : array [Way] of array [SlotIndex] of boolean;

-- =============================================================================
-- State
-- =============================================================================

var
  revision         : Revision;
  focus            : Focus;

  table            : array [Way] of Entry;
  victim           : Way;

  refill_free      : boolean;
  phase            : Phase;
  staged           : Refill;
  since_probe      : Wait;
  snapshot         : array [Way] of Entry;
  snapshot_cleared : SlotMask;

  snoop_free       : boolean;
  snoop_staged     : boolean;
  snoop_request    : Snoop;
  snoop_flight     : Snoop;
  snoop_mask       : SlotMask;
  must_clear       : SlotMask;

  stage            : array [1..4] of Stage;

  stream           : boolean;
  restart_pending  : boolean;
  redirect_pending : boolean;
  redirect_target  : Sequence;
  next_sequence    : Sequence;

  queue            : array [0..DEPTH - 1] of Sequence;
  queue_count      : Count;
  credit_count     : Count;
  pop_registered   : boolean;
  expected         : Sequence;

  restart_wait     : Wait;

-- =============================================================================
-- Table helpers
-- =============================================================================

function key(end_offset : Offset; split : boolean) : Key;
begin
  if split then
    return end_offset + ENDS;
  else
    return end_offset;
  endif;
end;

function line_valid(entry : Entry) : boolean;
begin
  for i : SlotIndex do
    if entry.slot[i].valid then
      return true;
    endif;
  endfor;
  return false;
end;

-- Invalid slots and the tag of an empty way are left undefined
procedure tidy(var entry : Entry);
begin
  for i : SlotIndex do
    if !entry.slot[i].valid then
      undefine entry.slot[i].end_offset;
      undefine entry.slot[i].split;
    endif;
  endfor;
  if !line_valid(entry) then
    undefine entry.tag;
  endif;
end;

-- Slots removed by a snoop of the final revision
function snoop_hits(request : Snoop; entry : Entry; i : SlotIndex) : boolean;
begin
  if isundefined(request.first) | !entry.slot[i].valid then
    return false;
  elsif entry.tag != request.line then
    return false;
  elsif request.previous then
    return entry.slot[i].split & entry.slot[i].end_offset >= request.first;
  else
    return entry.slot[i].split | entry.slot[i].end_offset >= request.first;
  endif;
end;

procedure snoop_select(request : Snoop; var mask : SlotMask);
begin
  for w : Way do
    for i : SlotIndex do
      mask[w][i] := snoop_hits(request, table[w], i);
    endfor;
  endfor;
end;

-- Clear the valid bits in mask, marking held probe data that they cover
procedure clear_slots(mask : SlotMask);
begin
  for w : Way do
    for i : SlotIndex do
      if mask[w][i] & table[w].slot[i].valid then
        if phase = BUSY & !isundefined(snapshot[w].slot[i].valid) then
          if snapshot[w].slot[i].valid then
            snapshot_cleared[w][i] := true;
          endif;
        endif;
        table[w].slot[i].valid := false;
      endif;
    endfor;
    tidy(table[w]);
  endfor;
end;

procedure snoop_clear();
begin
  clear_slots(snoop_mask);
  for w : Way do
    for i : SlotIndex do
      if must_clear[w][i] & table[w].slot[i].valid then
        error "slot at or after the first written byte survived the snoop";
      endif;
    endfor;
  endfor;
  undefine snoop_flight;
  undefine snoop_mask;
  undefine must_clear;
end;

-- Way choice, merge and write of the staged record
procedure refill_write();
var
  chosen : Way;
  found  : boolean;
  merged : Entry;
  count  : 0..SLOTS;
begin
  found := false;
  for w : Way do
    if !found & line_valid(snapshot[w]) & snapshot[w].tag = staged.line then
      chosen := w;
      found  := true;
    endif;
  endfor;
  for w : Way do
    if !found & !line_valid(snapshot[w]) then
      chosen := w;
      found  := true;
    endif;
  endfor;
  if !found then
    chosen := victim;
    victim := (victim + 1) % WAYS;
  endif;

  undefine merged;
  count := 0;
  if line_valid(snapshot[chosen]) & snapshot[chosen].tag = staged.line then
    for i : SlotIndex do
      if snapshot[chosen].slot[i].valid then
        if key(snapshot[chosen].slot[i].end_offset, snapshot[chosen].slot[i].split) < staged.start then
          if snapshot_cleared[chosen][i] then
            error "refill rewrote a slot removed by a later snoop clear";
          endif;
          merged.slot[count] := snapshot[chosen].slot[i];
          count := count + 1;
        endif;
      endif;
    endfor;
  endif;
  for b : SlotIndex do
    if b < staged.count & count < SLOTS then
      merged.slot[count].valid      := true;
      merged.slot[count].end_offset := staged.branch[b].end_offset;
      merged.slot[count].split      := staged.branch[b].split;
      count := count + 1;
    endif;
  endfor;
  for i : SlotIndex do
    if i >= count then
      merged.slot[i].valid := false;
    endif;
  endfor;
  merged.tag := staged.line;
  tidy(merged);
  table[chosen] := merged;
end;

-- =============================================================================
-- Issue helpers
-- =============================================================================

function in_flight() : Count;
var
  count : 0..4;
begin
  count := 0;
  for a : 1..4 do
    if stage[a].kind = LOOKUP then
      count := count + 1;
    endif;
  endfor;
  if count > DEPTH then
    error "more lookups in flight than the queue holds";
  endif;
  return count;
end;

function credit() : boolean;
begin
  return credit_count + in_flight() < DEPTH;
end;

-- =============================================================================
-- Reset
-- =============================================================================

ruleset r : Revision; f : Focus do
  startstate "reset"
  begin
    revision := r;
    focus    := f;
    for w : Way do
      for i : SlotIndex do
        table[w].slot[i].valid := false;
      endfor;
      tidy(table[w]);
    endfor;
    victim := 0;

    refill_free := true;
    phase       := EMPTY;
    undefine staged;
    undefine since_probe;
    undefine snapshot;
    undefine snapshot_cleared;

    snoop_free   := true;
    snoop_staged := false;
    undefine snoop_request;
    undefine snoop_flight;
    undefine snoop_mask;
    undefine must_clear;

    for a : 1..4 do
      stage[a].kind := NONE;
      undefine stage[a].sequence;
    endfor;

    stream           := false;
    restart_pending  := false;
    redirect_pending := false;
    undefine redirect_target;
    undefine next_sequence;

    undefine queue;
    queue_count    := 0;
    credit_count   := 0;
    pop_registered := false;
    undefine expected;

    undefine restart_wait;
  end;
end;

-- =============================================================================
-- Refill and snoop sources
-- =============================================================================

-- Keys below ENDS are plain ends, the rest split ends. A second key of
-- 2 * ENDS means a one-branch record.
ruleset line : Line; start : Offset; first : 0..2 * ENDS - 1; second : 0..2 * ENDS do
  rule "refill record"
    phase = EMPTY & refill_free &
    (focus = TABLE | (line = 0 & start = 0 & first = 0 & second = 2 * ENDS)) &
    (first >= ENDS | first >= start) &
    (second = 2 * ENDS | second > first)
  ==>
  begin
    staged.line  := line;
    staged.start := start;
    staged.branch[0].end_offset := first % ENDS;
    staged.branch[0].split      := first >= ENDS;
    if second = 2 * ENDS then
      staged.count := 1;
      undefine staged.branch[1];
    else
      staged.count := 2;
      staged.branch[1].end_offset := second % ENDS;
      staged.branch[1].split      := second >= ENDS;
    endif;
    phase       := WAITING;
    refill_free := false;
  end;
end;

-- The snooped line is line 0 or the line after it. Line 1 is the same case
-- with the tags exchanged. A first byte of ENDS stands for an all-zero mask.
ruleset previous : boolean; first : 0..ENDS do
  rule "snoop"
    !snoop_staged & snoop_free &
    (focus = TABLE | (!previous & first = 0))
  ==>
  begin
    snoop_request.line     := 0;
    snoop_request.previous := previous;
    if first = ENDS then
      undefine snoop_request.first;
    else
      snoop_request.first := first;
    endif;
    snoop_staged := true;
    snoop_free   := false;
  end;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

ruleset fetch : boolean; ready : boolean; taken : boolean do
  rule "cycle"
    (!taken | stage[3].kind = LOOKUP) &
    (focus = STREAM | !ready)
  ==>
  var
    slot          : Kind;
    sequence      : Sequence;
    refill_ready  : boolean;
    snoop_ready   : boolean;
    pop           : boolean;
    push          : boolean;
    redirect      : boolean;
  begin

    refill_ready := phase = EMPTY;
    snoop_ready  := !snoop_staged;
    redirect     := taken | redirect_pending;
    if taken then
      redirect_target := (stage[3].sequence + 1) % SEQUENCES;
    endif;

    -- Arbitration
    undefine sequence;
    if phase = BUSY & since_probe >= WRITE_DELAY then
      slot := WRITE;
    elsif restart_pending & focus = TABLE then
      -- Restart slot without a stream behind it
      slot := NONE;
      restart_pending := false;
      undefine restart_wait;
    elsif restart_pending then
      slot     := LOOKUP;
      sequence := 0;
    elsif snoop_staged & phase != BUSY then
      slot := SNOOP;
    elsif phase = WAITING then
      slot := PROBE;
    elsif stream & credit() & redirect then
      slot     := LOOKUP;
      sequence := redirect_target;
    elsif stream & credit() & !redirect then
      slot     := LOOKUP;
      sequence := next_sequence;
    else
      slot := NONE;
    endif;

    -- Slot bookkeeping
    switch slot
    case LOOKUP:
      if restart_pending then
        restart_pending := false;
        undefine restart_wait;
        redirect := false;
      elsif redirect then
        redirect := false;
      endif;
      next_sequence := (sequence + 1) % SEQUENCES;
    case PROBE:
      phase       := BUSY;
      since_probe := 0;
    else
    endswitch;
    redirect_pending := redirect;
    if !redirect then
      undefine redirect_target;
    endif;

    -- Snoop clear at the end of cycle A (base) or cycle C (final). A probe
    -- whose valid-bit read falls on the edge of the clear sees the cleared
    -- bits, so the clear is taken before the read.
    if revision = FINAL & stage[2].kind = SNOOP then
      snoop_clear();
    endif;
    if slot = SNOOP then
      snoop_flight := snoop_request;
      snoop_select(snoop_flight, must_clear);
      snoop_staged := false;
      undefine snoop_request;
    endif;
    if revision = BASE & slot = SNOOP then
      for w : Way do
        for i : SlotIndex do
          snoop_mask[w][i] := true;
        endfor;
      endfor;
      snoop_clear();
    endif;

    -- Reads at the end of cycle R
    if stage[1].kind = PROBE then
      snapshot := table;
      for w : Way do
        for i : SlotIndex do
          snapshot_cleared[w][i] := false;
        endfor;
      endfor;
    endif;
    if revision = FINAL & stage[1].kind = SNOOP then
      snoop_select(snoop_flight, snoop_mask);
    endif;

    -- Refill write
    if slot = WRITE then
      refill_write();
      phase := EMPTY;
      undefine staged;
      undefine since_probe;
      undefine snapshot;
      undefine snapshot_cleared;
    endif;

    -- Prediction port, then the queue write of cycle T
    pop := queue_count > 0 & ready;
    if pop then
      if queue[0] != expected then
        error "prediction left out of issue order";
      endif;
      expected := (expected + 1) % SEQUENCES;
      for q : 0..DEPTH - 2 do
        if q + 1 < queue_count then
          queue[q] := queue[q + 1];
        else
          undefine queue[q];
        endif;
      endfor;
      undefine queue[DEPTH - 1];
      queue_count := queue_count - 1;
    endif;
    push := stage[4].kind = LOOKUP;
    if push then
      if queue_count = DEPTH then
        error "output queue overflow";
      endif;
      queue[queue_count] := stage[4].sequence;
      queue_count := queue_count + 1;
    endif;

    -- Credits count pops one cycle late
    if push & !pop_registered then
      credit_count := credit_count + 1;
    elsif !push & pop_registered then
      credit_count := credit_count - 1;
    endif;
    pop_registered := pop;
    if credit_count != queue_count + (pop_registered ? 1 : 0) then
      error "issue credits out of step with the output queue";
    endif;

    -- Redirect squashes the two younger lookups
    if taken then
      for a : 1..2 do
        if stage[a].kind = LOOKUP then
          stage[a].kind := NONE;
          undefine stage[a].sequence;
        endif;
      endfor;
    endif;

    -- Pipeline advance
    for a := 4 to 2 by -1 do
      stage[a] := stage[a - 1];
    endfor;
    stage[1].kind := slot;
    if isundefined(sequence) then
      undefine stage[1].sequence;
    else
      stage[1].sequence := sequence;
    endif;

    -- Waits
    if phase = BUSY then
      since_probe := since_probe + 1;
    endif;
    if restart_pending then
      restart_wait := restart_wait + 1;
      if restart_wait > RESTART_BOUND then
        error "restart waited more than one cycle";
      endif;
    endif;

    -- Restart at the edge
    if fetch then
      for a : 1..4 do
        if stage[a].kind = LOOKUP then
          stage[a].kind := NONE;
          undefine stage[a].sequence;
        endif;
      endfor;
      undefine queue;
      queue_count      := 0;
      credit_count     := 0;
      pop_registered   := false;
      redirect_pending := false;
      undefine redirect_target;
      undefine next_sequence;
      stream          := focus = STREAM;
      restart_pending := true;
      restart_wait    := 0;
      if stream then
        expected := 0;
      endif;
    endif;

    -- Handshakes of the next edge
    refill_free := refill_ready & phase = EMPTY;
    snoop_free  := snoop_ready & !snoop_staged;

  end;
end;
