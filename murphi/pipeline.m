-- =============================================================================
-- pipeline.m : lookup pipeline, refill and snoop on one set
-- =============================================================================

-- =============================================================================
-- Sizes and bounds
-- =============================================================================

type
  Revision  : enum { BASE, FINAL };

-- The make fragment sets the revision in its copy of this file
const
  REVISION       : FINAL;

  WAYS           : 2;
  SLOTS          : 2;
  ENDS           : 2;
  DEPTH          : 2;
  SEQUENCES      : 4;
  WRITE_DELAY    : 4;
  RESTART_BOUND  : 1;

type
  -- Table runs explore every record and snoop with no lookup stream. Stream
  -- runs fix one record and one snoop and explore the lookups, which read
  -- nothing from the table. Window runs start from every table of two
  -- lines, send snoops but no records, and let the lookups read the table
  -- and use the chain register. Lookups have the lowest rank, so the three
  -- kinds of run do not change each other's issue slots.
  Focus      : enum { TABLE, STREAM, WINDOW };
  Kind       : enum { NONE, LOOKUP, PROBE, WRITE, SNOOP };
  Phase      : enum { EMPTY, WAITING, BUSY };

  Way        : 0..WAYS - 1;
  SlotIndex  : 0..SLOTS - 1;
  Offset     : 0..ENDS - 1;
  Key        : 0..2 * ENDS;
  Line       : 0..1;
  WindowLine : 0..2;
  Sequence   : 0..SEQUENCES - 1;
  Count      : 0..DEPTH;
  Wait       : 0..15;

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

  -- A snoop of line M. The first written byte is left undefined for an
  -- all-zero mask.
  Snoop : record
    line  : WindowLine;
    first : Offset;
  end;

  -- Fields from line on are used by window runs only. The start byte is
  -- fixed for the run. Present tells whether the first candidate is still
  -- valid after a clear that lands at the read, previous which split slots
  -- of the line before are, and chain holds the end of the lowest split
  -- slot beyond the window.
  Stage : record
    kind     : Kind;
    sequence : Sequence;
    line     : WindowLine;
    barrier  : boolean;
    found    : boolean;
    position : Offset;
    present  : boolean;
    chain    : Offset;
    previous : array [Offset] of boolean;
  end;

  SlotMask : array [Way] of array [SlotIndex] of boolean;

-- =============================================================================
-- State
-- =============================================================================

var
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

  window_start     : Offset;
  next_line        : WindowLine;
  barrier_seen     : boolean;
  chain_valid      : boolean;
  chain_line       : WindowLine;
  chain_end        : Offset;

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

-- Line of a tag. Window runs fold lines L and L+1, which sit in opposite
-- banks, into tags 0 and 1 of the one set. The other runs give tag 1 a line
-- of the same set, far from every snooped line.
function line_of(tag : Line) : 0..3;
begin
  if focus = WINDOW | tag = 0 then
    return tag;
  else
    return 3;
  endif;
end;

-- Slots removed by a snoop of the final revision
function snoop_hits(request : Snoop; entry : Entry; i : SlotIndex) : boolean;
begin
  if isundefined(request.first) | !entry.slot[i].valid then
    return false;
  elsif line_of(entry.tag) = request.line then
    return entry.slot[i].split | entry.slot[i].end_offset >= request.first;
  elsif line_of(entry.tag) + 1 = request.line then
    return entry.slot[i].split & entry.slot[i].end_offset >= request.first;
  else
    return false;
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
            error "refill rewrote a slot removed by a snoop clear";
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
-- Window helpers
-- =============================================================================

-- Compare and first candidate of a window lookup from its valid-bit read.
-- Ties go to the lower way, then the lower slot.
procedure window_read(var lookup : Stage; read : SlotMask; after : SlotMask);
var
  start      : Offset;
  here       : 0..3;
  end_offset : Offset;
  split      : boolean;
  candidate  : boolean;
  position   : Offset;
begin
  start        := window_start;
  lookup.found := false;
  undefine lookup.position;
  undefine lookup.present;
  undefine lookup.chain;
  for e : Offset do
    lookup.previous[e] := false;
  endfor;

  for w : Way do
    for i : SlotIndex do
      if read[w][i] | after[w][i] then
        here       := line_of(table[w].tag);
        end_offset := table[w].slot[i].end_offset;
        split      := table[w].slot[i].split;
      endif;

      if read[w][i] then
        candidate := false;
        if here = lookup.line & !split & end_offset >= start then
          candidate := true;
          position  := end_offset - start;
        elsif here = lookup.line & split & end_offset < start then
          candidate := true;
          position  := ENDS - start + end_offset;
        elsif here = lookup.line + 1 & !split & end_offset < start then
          candidate := true;
          position  := ENDS - start + end_offset;
        elsif here = lookup.line & split then
          if isundefined(lookup.chain) then
            lookup.chain := end_offset;
          elsif end_offset < lookup.chain then
            lookup.chain := end_offset;
          endif;
        endif;
        if candidate then
          if !lookup.found | position < lookup.position then
            lookup.found    := true;
            lookup.position := position;
            lookup.present  := after[w][i];
          endif;
        endif;
      endif;

      if after[w][i] & split & here + 1 = lookup.line then
        lookup.previous[end_offset] := true;
      endif;
    endfor;
  endfor;

  if lookup.line = 0 then
    undefine lookup.previous;
  endif;
end;

-- A chained slot is offered to the lookup at the chain's address when no
-- refill write or snoop slot issued between the window and that lookup
function chain_offered() : boolean;
begin
  return focus = WINDOW & stage[3].kind = LOOKUP & chain_valid &
         chain_line = stage[3].line & !stage[3].barrier;
end;

function window_taken() : boolean;
begin
  return stage[3].kind = LOOKUP & (stage[3].found | chain_offered());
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

-- Window runs start from every table of lines L (tag 0) and L+1 (tag 1)
-- with keys in increasing order, each line in at most one way. A key of
-- 2 * ENDS leaves the slot empty. The other runs start empty.
procedure fill(var entry : Entry; tag : Line; low : Key; high : Key);
begin
  for i : SlotIndex do
    entry.slot[i].valid := false;
  endfor;
  if focus = WINDOW & low < 2 * ENDS then
    entry.tag                := tag;
    entry.slot[0].valid      := true;
    entry.slot[0].end_offset := low % ENDS;
    entry.slot[0].split      := low >= ENDS;
    if high < 2 * ENDS & high > low then
      entry.slot[1].valid      := true;
      entry.slot[1].end_offset := high % ENDS;
      entry.slot[1].split      := high >= ENDS;
    endif;
  endif;
  tidy(entry);
end;

ruleset f : Focus; start : Offset;
        tag0 : Line; low0 : Key; high0 : Key;
        tag1 : Line; low1 : Key; high1 : Key do
  startstate "reset"
  begin
    focus := f;
    fill(table[0], tag0, low0, high0);
    if line_valid(table[0]) & tag1 = tag0 then
      fill(table[1], tag1, 2 * ENDS, 2 * ENDS);
    else
      fill(table[1], tag1, low1, high1);
    endif;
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
      undefine stage[a];
      stage[a].kind := NONE;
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

    if focus = WINDOW then
      window_start := start;
    else
      undefine window_start;
    endif;
    undefine next_line;
    barrier_seen := false;
    chain_valid  := false;
    undefine chain_line;
    undefine chain_end;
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
    (focus = TABLE | (focus = STREAM & line = 0 & start = 0 & first = 0 & second = 2 * ENDS)) &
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

-- Table runs snoop line 0, so that tag 0 is M, or line 1, so that tag 0 is
-- M-1. Tag 1 is then the same cases with the tags exchanged. Window runs
-- snoop lines 0 to 2, which puts L and L+1 in every role. A first byte of
-- ENDS stands for an all-zero mask.
ruleset line : WindowLine; first : 0..ENDS do
  rule "snoop"
    !snoop_staged & snoop_free &
    (focus = WINDOW | (focus = TABLE & line <= 1) | (line = 0 & first = 0))
  ==>
  begin
    snoop_request.line := line;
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

-- In window runs ready stands for an issue credit, since the queue is left
-- out, and a lookup is taken exactly when it predicts.
ruleset fetch : boolean; ready : boolean; taken : boolean do
  rule "cycle"
    (!taken | stage[3].kind = LOOKUP) &
    (focus != TABLE | !ready) &
    (focus != WINDOW | taken = window_taken())
  ==>
  var
    slot          : Kind;
    sequence      : Sequence;
    line          : WindowLine;
    barrier       : boolean;
    refill_ready  : boolean;
    snoop_ready   : boolean;
    pop           : boolean;
    push          : boolean;
    redirect      : boolean;
    chained       : boolean;
    clearing      : boolean;
    bypass        : boolean;
    stored        : SlotMask;
    kept          : SlotMask;
    read          : SlotMask;
  begin

    refill_ready := phase = EMPTY;
    snoop_ready  := !snoop_staged;
    redirect     := (taken & focus = STREAM) | redirect_pending;
    if taken & focus = STREAM then
      redirect_target := (stage[3].sequence + 1) % SEQUENCES;
    endif;

    -- Select stage of a window lookup
    if focus = WINDOW & stage[3].kind = LOOKUP then
      chained := chain_offered() &
                 (!stage[3].found | chain_end - window_start <= stage[3].position);
      cover chained "chained slot predicted";
      if chained then
        if !stage[3].previous[chain_end] then
          error "chained slot offered after a snoop cleared it";
        endif;
      elsif stage[3].found then
        if !stage[3].present then
          error "lookup returned a slot that a snoop ahead of it cleared";
        endif;
      endif;
      if chain_valid & chain_line = stage[3].line & stage[3].barrier then
        cover !stage[3].previous[chain_end] "chain withheld after a snoop cleared it";
      endif;

      if !taken & !isundefined(stage[3].chain) then
        chain_valid := true;
        chain_line  := stage[3].line + 1;
        chain_end   := stage[3].chain;
      else
        chain_valid := false;
        undefine chain_line;
        undefine chain_end;
      endif;

      -- The target lies outside the modelled lines
      if taken then
        stream := false;
        undefine next_line;
      endif;
    endif;

    -- Arbitration
    undefine sequence;
    undefine line;
    if phase = BUSY & since_probe >= WRITE_DELAY then
      slot := WRITE;
    elsif restart_pending & focus = TABLE then
      -- Restart slot without a stream behind it
      slot := NONE;
      restart_pending := false;
      undefine restart_wait;
    elsif restart_pending & focus = STREAM then
      slot     := LOOKUP;
      sequence := 0;
    elsif restart_pending then
      slot := LOOKUP;
      line := 0;
    elsif snoop_staged & phase != BUSY then
      slot := SNOOP;
    elsif phase = WAITING then
      slot := PROBE;
    elsif focus = WINDOW & stream & ready then
      slot := LOOKUP;
      line := next_line;
    elsif focus = STREAM & stream & credit() & redirect then
      slot     := LOOKUP;
      sequence := redirect_target;
    elsif focus = STREAM & stream & credit() & !redirect then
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
      if focus = STREAM then
        next_sequence := (sequence + 1) % SEQUENCES;
      elsif line < 2 then
        next_line := line + 1;
      else
        stream := false;
        undefine next_line;
      endif;
    case PROBE:
      phase       := BUSY;
      since_probe := 0;
    else
    endswitch;
    redirect_pending := redirect;
    if !redirect then
      undefine redirect_target;
    endif;

    -- Chain barrier
    undefine barrier;
    if focus = WINDOW then
      if slot = LOOKUP then
        barrier      := barrier_seen;
        barrier_seen := false;
      elsif slot = WRITE | slot = SNOOP then
        barrier_seen := true;
      endif;
    endif;

    -- Valid bits at this edge. The final revision's snoop clears at the end
    -- of cycle C, and the clear bypass gives a read of the set at that edge
    -- the bits that the clear keeps.
    clearing := REVISION = FINAL & stage[2].kind = SNOOP;
    bypass   := clearing;
    for w : Way do
      for i : SlotIndex do
        stored[w][i] := table[w].slot[i].valid;
        kept[w][i]   := stored[w][i] & !(clearing & snoop_mask[w][i]);
        if bypass then
          read[w][i] := kept[w][i];
        else
          read[w][i] := stored[w][i];
        endif;
      endfor;
    endfor;

    -- Reads at the end of cycle R
    switch stage[1].kind
    case PROBE:
      cover stage[2].kind = SNOOP "refill probe right behind a snoop slot";
      snapshot := table;
      for w : Way do
        for i : SlotIndex do
          snapshot[w].slot[i].valid := read[w][i];
          snapshot_cleared[w][i]    := false;
        endfor;
        tidy(snapshot[w]);
      endfor;
    case SNOOP:
      if REVISION = FINAL then
        for w : Way do
          for i : SlotIndex do
            snoop_mask[w][i] := read[w][i] & snoop_hits(snoop_flight, table[w], i);
          endfor;
        endfor;
      endif;
    case LOOKUP:
      if focus = WINDOW then
        cover stage[2].kind = SNOOP "window lookup right behind a snoop slot";
        window_read(stage[1], read, kept);
      endif;
    else
    endswitch;

    -- Final revision's clear, at the end of cycle C
    if clearing then
      snoop_clear();
    endif;

    -- Snoop grant. The base revision clears every valid bit at the end of
    -- the slot. Reads at that edge still see the bits before the clear,
    -- because the partition writes the clear one edge later.
    if slot = SNOOP then
      snoop_flight := snoop_request;
      snoop_select(snoop_flight, must_clear);
      snoop_staged := false;
      undefine snoop_request;
    endif;
    if REVISION = BASE & slot = SNOOP then
      for w : Way do
        for i : SlotIndex do
          snoop_mask[w][i] := true;
        endfor;
      endfor;
      snoop_clear();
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
          undefine stage[a];
          stage[a].kind := NONE;
        endif;
      endfor;
    endif;

    -- Pipeline advance. Window runs keep no queue, so a lookup leaves the
    -- model after its select stage.
    for a := 4 to 2 by -1 do
      stage[a] := stage[a - 1];
    endfor;
    if focus = WINDOW then
      undefine stage[4];
      stage[4].kind := NONE;
    endif;
    undefine stage[1];
    stage[1].kind := slot;
    if slot = LOOKUP then
      if focus = STREAM then
        stage[1].sequence := sequence;
      else
        stage[1].line    := line;
        stage[1].barrier := barrier;
      endif;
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

    -- Restart at the edge, which also empties the chain register
    if fetch then
      for a : 1..4 do
        if stage[a].kind = LOOKUP then
          undefine stage[a];
          stage[a].kind := NONE;
        endif;
      endfor;
      undefine queue;
      queue_count      := 0;
      credit_count     := 0;
      pop_registered   := false;
      redirect_pending := false;
      undefine redirect_target;
      undefine next_sequence;
      undefine next_line;
      stream          := focus != TABLE;
      restart_pending := true;
      restart_wait    := 0;
      if focus = STREAM then
        expected := 0;
      endif;
      chain_valid := false;
      undefine chain_line;
      undefine chain_end;
    endif;

    -- Handshakes of the next edge
    refill_free := refill_ready & phase = EMPTY;
    snoop_free  := snoop_ready & !snoop_staged;

  end;
end;
