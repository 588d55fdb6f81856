-- =============================================================================
-- arbiter.m : issue-slot arbitration of refills, snoops and restarts
-- =============================================================================

-- =============================================================================
-- Sizes and bounds
-- =============================================================================

const
  WRITE_DELAY    : 4;
  REGION_SLOTS   : 2;
  RESTART_WINDOW : 5;
  RESTART_LIMIT  : 2;

  -- Longest waits in cycles
  RESTART_BOUND  : 1;
  SNOOP_BOUND    : 7;
  REFILL_BOUND   : 5;
  WRITE_BOUND    : 5;

type
  Revision    : enum { BASE, FINAL };
  SlotKind    : enum { LOOKUP, RESTART, SNOOP, PROBE, REGION, WRITE, CONFIG };
  RecordKind  : enum { REFILL, PACKET };

  -- Record phases: waiting for a slot, probe issued, probe data held by
  -- the partitions, probe result back in the top
  Phase       : enum { EMPTY, WAITING, ISSUED, HELD, MERGED };

  Region      : 0..REGION_SLOTS;
  Offer       : 0..5;
  Wait        : 0..15;

  RefillEntry : record
    kind     : RecordKind;
    regions  : Region;
    ways_off : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  revision        : Revision;

  refill_valid    : boolean;
  refill_record   : RefillEntry;
  snoop_valid     : boolean;
  fetch_history   : array [1..RESTART_WINDOW - 1] of boolean;

  staged          : RefillEntry;
  phase           : Phase;
  regions_left    : Region;
  since_probe     : Wait;
  snoop_staged    : boolean;
  restart_pending : boolean;
  ways_off        : boolean;

  issued          : array [1..3] of SlotKind;

  refill_wait     : Wait;
  snoop_wait      : Wait;
  restart_wait    : Wait;

-- =============================================================================
-- Arbitration
-- =============================================================================

function refill_busy() : boolean;
begin
  return phase = ISSUED | phase = HELD | phase = MERGED;
end;

function grant() : SlotKind;
begin
  if refill_busy() & since_probe >= WRITE_DELAY & regions_left = 0 then
    return WRITE;
  elsif restart_pending then
    return RESTART;
  elsif snoop_staged & !refill_busy() then
    return SNOOP;
  elsif refill_busy() & regions_left > 0 then
    return REGION;
  elsif phase = WAITING & staged.kind = PACKET then
    return CONFIG;
  elsif phase = WAITING & !ways_off then
    return PROBE;
  else
    return LOOKUP;
  endif;
end;

-- Fetch sends at most RESTART_LIMIT restarts in any RESTART_WINDOW cycles
function recent_restarts() : 0..RESTART_WINDOW;
var
  count : 0..RESTART_WINDOW;
begin
  count := 0;
  for i : 1..RESTART_WINDOW - 1 do
    if fetch_history[i] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- =============================================================================
-- Reset
-- =============================================================================

ruleset r : Revision do
  startstate "reset"
  begin
    revision        := r;
    refill_valid    := false;
    undefine refill_record;
    snoop_valid     := false;
    for i : 1..RESTART_WINDOW - 1 do
      fetch_history[i] := false;
    endfor;
    undefine staged;
    phase           := EMPTY;
    undefine regions_left;
    undefine since_probe;
    snoop_staged    := false;
    restart_pending := false;
    ways_off        := false;
    for i : 1..3 do
      issued[i] := LOOKUP;
    endfor;
    undefine refill_wait;
    undefine snoop_wait;
    undefine restart_wait;
  end;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- Offer 1 to 3 is a refill record needing 0 to 2 region slots, offer 4 and
-- 5 a configuration packet that enables or disables every way.
ruleset offer : Offer; snoop : boolean; fetch : boolean do
  rule "cycle"
    (offer = 0 | !refill_valid) &
    (!snoop | !snoop_valid) &
    (!fetch | recent_restarts() < RESTART_LIMIT)
  ==>
  var
    refill_ready : boolean;
    snoop_ready  : boolean;
    slot         : SlotKind;
    snoop_clear  : boolean;
  begin

    -- Inputs of this cycle
    if offer > 0 then
      refill_valid := true;
      if offer <= 3 then
        refill_record.kind     := REFILL;
        refill_record.regions  := offer - 1;
        undefine refill_record.ways_off;
      else
        refill_record.kind     := PACKET;
        undefine refill_record.regions;
        refill_record.ways_off := offer = 5;
      endif;
    endif;
    if snoop then
      snoop_valid := true;
    endif;

    refill_ready := phase = EMPTY;
    snoop_ready  := !snoop_staged;

    slot := grant();

    -- Rank checks
    if slot = PROBE then
      assert !snoop_staged "refill probe granted ahead of a waiting snoop";
    endif;

    -- Probe result back in the top at the end of cycle S
    if issued[3] = PROBE then
      if phase != HELD then
        error "probe result with no probe data held";
      endif;
      phase := MERGED;
    endif;

    -- Snoop clear at the end of cycle A (base) or cycle C (final). A probe
    -- whose valid-bit read falls on the edge of the clear sees the cleared
    -- bits, so the clear is taken before the read.
    snoop_clear := (revision = BASE & slot = SNOOP) | (revision = FINAL & issued[2] = SNOOP);
    if snoop_clear & (phase = HELD | phase = MERGED) then
      error "snoop clear while a refill holds probe data";
    endif;

    -- Probe data captured at the end of cycle R
    if issued[1] = PROBE then
      if phase != ISSUED then
        error "probe read with no probe issued";
      endif;
      phase := HELD;
    endif;

    -- Issue slot
    switch slot
    case WRITE:
      if phase != MERGED then
        error "refill write issued before its probe result";
      endif;
      phase := EMPTY;
      undefine staged;
      undefine regions_left;
      undefine since_probe;
      undefine refill_wait;
    case RESTART:
      restart_pending := false;
      undefine restart_wait;
    case SNOOP:
      snoop_staged := false;
      undefine snoop_wait;
    case REGION:
      regions_left := regions_left - 1;
    case CONFIG:
      ways_off := staged.ways_off;
      phase    := EMPTY;
      undefine staged;
      undefine refill_wait;
    case PROBE:
      phase        := ISSUED;
      regions_left := staged.regions;
      since_probe  := 0;
      undefine refill_wait;
    else
    endswitch;

    -- Record dropped with every way disabled
    if slot != CONFIG & phase = WAITING & staged.kind = REFILL & ways_off then
      phase := EMPTY;
      undefine staged;
      undefine refill_wait;
    endif;

    -- Waits
    if refill_busy() then
      since_probe := since_probe + 1;
      if since_probe > WRITE_BOUND then
        error "refill write not issued within WRITE_BOUND cycles of its probe";
      endif;
    endif;
    if phase = WAITING then
      refill_wait := refill_wait + 1;
      if refill_wait > REFILL_BOUND then
        error "staged refill record starved";
      endif;
    endif;
    if snoop_staged then
      snoop_wait := snoop_wait + 1;
      if snoop_wait > SNOOP_BOUND then
        error "staged snoop starved";
      endif;
    endif;
    if restart_pending then
      restart_wait := restart_wait + 1;
      if restart_wait > RESTART_BOUND then
        error "restart waited more than one cycle";
      endif;
    endif;

    -- Transfers at the edge
    if refill_valid & refill_ready then
      staged       := refill_record;
      phase        := WAITING;
      refill_wait  := 0;
      refill_valid := false;
      undefine refill_record;
    endif;
    if snoop_valid & snoop_ready then
      snoop_staged := true;
      snoop_wait   := 0;
      snoop_valid  := false;
    endif;
    if fetch then
      restart_pending := true;
      restart_wait    := 0;
    endif;
    for i := RESTART_WINDOW - 1 to 2 by -1 do
      fetch_history[i] := fetch_history[i - 1];
    endfor;
    fetch_history[1] := fetch;

    issued[3] := issued[2];
    issued[2] := issued[1];
    issued[1] := slot;

  end;
end;
