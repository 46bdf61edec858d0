const
  SLOTS    : 3;
  LINES    : 3;
  QUADS    : 2;     -- tile beats, one quad each
  ENTRIES  : 4;     -- schedule entries at most
  WIDTH    : 4;     -- map entries in a line, one beat
  LANES    : 4;
  SBUF     : 2;     -- schedule buffer, in entries
  SBEAT    : 2;     -- schedule entries in a read beat, one beat a burst
  INFLIGHT : 2;     -- read bursts outstanding on the AXI channel
  MUTATION : 0;

  -- MUTATIONS
  CLEAR_ON_WRITE    : 1;   -- pending low already in the cycle of the last write
  CLEAR_ON_RLAST    : 2;   -- pending low in the cycle the last tile beat arrives
  SWITCH_AT_ACCEPT  : 3;   -- neighbours switch when the entry is accepted
  GROUP_SPANS_LINE  : 4;   -- LANES = 3 groups run on across line ends
  CHECK_AT_ACCEPT   : 5;   -- schedule check made only once the head's slot is free
  ACCEPT_ON_PENDING : 6;   -- entry accepted into a slot whose load is still pending

  NONE : ENTRIES;   -- tile of a word that was never written

type
  slot_t   : 0..SLOTS-1;
  line_t   : 0..LINES-1;
  after_t  : 0..LINES;      -- LINES is out of range
  count_t  : 0..LINES;
  pos_t    : 0..WIDTH-1;
  width_t  : 0..WIDTH;
  quad_t   : 0..QUADS-1;
  left_t   : 0..QUADS;
  entry_t  : 0..ENTRIES-1;
  index_t  : 0..ENTRIES;
  tile_t   : 0..ENTRIES;    -- schedule entry whose tile a word holds
  depth_t  : 0..INFLIGHT;
  queue_t  : 0..INFLIGHT-1;
  phase_t  : enum { SETUP, RUN };
  burst_t  : enum { SCHED_BURST, TILE_BURST };
  request_t: enum { AR_IDLE, AR_SCHED, AR_TILE };

  sched_entry_t : record
    slot  : slot_t;
    after : after_t;
    right : slot_t;
  end;

  group_t : record
    valid : boolean;
    line  : line_t;      -- line the issue rule is checked for
    last  : boolean;     -- holds the end of that line
    probe : boolean;     -- one entry reads, the others are fill
    pline : line_t;      -- line of the reading entry
    slot  : slot_t;
    quad  : quad_t;
    right : slot_t;      -- resolved at issue
  end;

  slot_state_t : record
    pending    : boolean;
    after      : line_t;
    right      : slot_t;
    pend_right : slot_t;
    owner      : entry_t;   -- ghost, last accepted entry
  end;

  burst_state_t : record
    kind  : burst_t;
    entry : entry_t;
    left  : left_t;
  end;

  write_t : record
    valid : boolean;
    entry : entry_t;
    quad  : quad_t;
  end;

var
  phase       : phase_t;

  -- SCHEDULE IN MEMORY
  sched       : array [entry_t] of sched_entry_t;
  sched_len   : index_t;
  sched_bad   : boolean;    -- ghost, the last entry fails the check

  -- LOADER
  requested   : index_t;
  fetched     : index_t;
  accepted    : index_t;
  started     : index_t;
  sched_error : boolean;
  ar_held     : request_t;
  bursts      : array [queue_t] of burst_state_t;
  depth       : depth_t;
  wreg        : write_t;

  -- SLOT TABLE AND CACHE
  table       : array [slot_t] of slot_state_t;
  mem         : array [slot_t] of array [quad_t] of tile_t;   -- ghost contents

  -- FETCHER AND READ PIPELINE
  next_line   : count_t;
  next_pos    : pos_t;
  l0          : group_t;
  a           : group_t;
  lines_read  : count_t;


-- SCHEDULE GHOST

function valid_len() : index_t;
begin
  if sched_bad then return sched_len - 1; endif;
  return sched_len;
end;

-- entry whose tile slot s holds while line y is read
function tile_at(s : slot_t; y : line_t) : tile_t;
var e : tile_t;
begin
  e := NONE;
  for i : entry_t do
    if i < valid_len() then
      if sched[i].slot = s & sched[i].after <= y then e := i; endif;
    endif;
  endfor;
  return e;
end;

function entry_ok(i : entry_t) : boolean;
begin
  if sched[i].after >= LINES then return false; endif;
  if i > 0 then
    if sched[i].after < sched[i-1].after then return false; endif;
  endif;
  return true;
end;

-- one more than the highest slot named so far
function slots_named() : index_t;
var n : index_t;
begin
  n := 0;
  for i : entry_t do
    if i < sched_len then
      if sched[i].slot >= n then n := sched[i].slot + 1; endif;
      if sched[i].right >= n then n := sched[i].right + 1; endif;
    endif;
  endfor;
  return n;
end;


-- FETCHER

function loader_ready(y : line_t) : boolean;
begin
  if sched_error | accepted = sched_len then return true; endif;
  if accepted < fetched then return entry_ok(accepted) & sched[accepted].after > y; endif;
  return false;
end;

function last_beat_now(s : slot_t; rvalid : boolean) : boolean;
begin
  if !rvalid | depth = 0 then return false; endif;
  if bursts[0].kind != TILE_BURST then return false; endif;
  return bursts[0].left = 1 & sched[bursts[0].entry].slot = s;
end;

function blocks(s : slot_t; y : line_t; rvalid : boolean) : boolean;
begin
  if !table[s].pending then return false; endif;
  if MUTATION = CLEAR_ON_RLAST & last_beat_now(s, rvalid) then return false; endif;
  return table[s].after <= y;
end;

function reads_right(g : group_t) : boolean;
begin
  return g.probe & g.quad = QUADS - 1;
end;

function issue_rule(rvalid : boolean) : boolean;
begin
  if !l0.valid then return false; endif;
  if sched_error then return true; endif;
  if !loader_ready(l0.line) then return false; endif;
  if l0.probe then
    if blocks(l0.slot, l0.line, rvalid) then return false; endif;
    if reads_right(l0) then
      if !isundefined(table[l0.slot].right) then
        if blocks(table[l0.slot].right, l0.line, rvalid) then return false; endif;
      endif;
    endif;
  endif;
  return true;
end;

-- entries in the next group, and whether it runs into the next line
function group_size() : width_t;
begin
  if MUTATION = GROUP_SPANS_LINE then return LANES; endif;
  if next_pos + LANES > WIDTH then return WIDTH - next_pos; endif;
  return LANES;
end;

function group_spans() : boolean;
begin
  return next_pos + group_size() > WIDTH & next_line + 1 < LINES;
end;

-- a read the map compiler could emit: every corner in a slot holding a tile
function map_read_ok(s : slot_t; q : quad_t; y : line_t) : boolean;
var e : tile_t;
begin
  e := tile_at(s, y);
  if e = NONE then return false; endif;
  if q = QUADS - 1 then
    return tile_at(sched[e].right, y) != NONE;
  endif;
  return true;
end;


-- LOADER

function sched_room() : boolean;
begin
  return (requested - accepted) + SBEAT <= SBUF;
end;

function ar_want() : request_t;
begin
  if ar_held != AR_IDLE then return ar_held; endif;
  if depth = INFLIGHT then return AR_IDLE; endif;
  if !sched_error & requested < sched_len & sched_room() then return AR_SCHED; endif;
  if started < accepted then
    if lines_read >= sched[started].after then return AR_TILE; endif;
  endif;
  return AR_IDLE;
end;

function pass_done() : boolean;
begin
  if next_line < LINES | l0.valid | a.valid | lines_read < LINES then return false; endif;
  if !sched_error & accepted < sched_len then return false; endif;
  if started < accepted | depth > 0 | ar_held != AR_IDLE | wreg.valid then return false; endif;
  for s : slot_t do
    if table[s].pending then return false; endif;
  endfor;
  return true;
end;

procedure pop_burst();
begin
  for i : queue_t do
    if i + 1 < INFLIGHT then bursts[i] := bursts[i+1]; endif;
  endfor;
  undefine bursts[INFLIGHT-1];
  depth := depth - 1;
end;

procedure push_burst(kind : burst_t; e : entry_t; beats : left_t);
begin
  bursts[depth].kind := kind;
  bursts[depth].entry := e;
  bursts[depth].left := beats;
  depth := depth + 1;
end;

procedure idle_group(var g : group_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_pending(s : slot_t);
begin
  table[s].pending := false;
  undefine table[s].after;
  undefine table[s].pend_right;
end;


-- CHECKS AT THE MEMORY

-- slot s quad q is read for slot i, the slot the map compiler meant
procedure check_word(s : slot_t; q : quad_t; i : slot_t; y : line_t);
begin
  if wreg.valid then
    assert !(sched[wreg.entry].slot = s & wreg.quad = q) "read and write of one word in one cycle";
  endif;
  assert mem[s][q] = tile_at(i, y) "read returns a stale or half-loaded tile";
end;

procedure check_read();
var e : tile_t;
begin
  check_word(a.slot, a.quad, a.slot, a.pline);
  if a.quad < QUADS - 1 then
    check_word(a.slot, a.quad + 1, a.slot, a.pline);
  else
    e := tile_at(a.slot, a.pline);
    check_word(a.right, 0, sched[e].right, a.pline);
  endif;
end;


-- SETUP

procedure reset();
begin
  phase := SETUP;
  undefine sched;
  sched_len := 0;
  sched_bad := false;
  requested := 0;
  fetched := 0;
  accepted := 0;
  started := 0;
  sched_error := false;
  ar_held := AR_IDLE;
  undefine bursts;
  depth := 0;
  undefine wreg;
  wreg.valid := false;
  for s : slot_t do
    undefine table[s];
    table[s].pending := false;
    for q : quad_t do mem[s][q] := NONE; endfor;
  endfor;
  next_line := 0;
  next_pos := 0;
  idle_group(l0);
  idle_group(a);
  lines_read := 0;
end;

startstate "reset"
begin
  reset();
end;

-- Slots are numbered in order of first mention, which removes the symmetric
-- schedules. Nothing after a failing entry is ever accepted, so it ends the
-- list, and only its slot and after_lines can matter.
ruleset slot : slot_t; after : after_t; right : slot_t do
  rule "schedule entry"
    phase = SETUP & sched_len < ENTRIES & !sched_bad
    & slot <= slots_named() & right != slot
    & right <= (slots_named() > slot ? slots_named() : slot + 1)
    & (after < LINES & (sched_len = 0 | after >= sched[sched_len-1].after)
       | after = LINES & right = (slot = 0 ? 1 : 0)
       | sched_len > 0 & after + 1 = sched[sched_len-1].after & right = (slot = 0 ? 1 : 0))
  ==>
  begin
    sched[sched_len].slot := slot;
    sched[sched_len].after := after;
    sched[sched_len].right := right;
    sched_bad := !entry_ok(sched_len);
    sched_len := sched_len + 1;
  end;
endruleset;

rule "open pass"
  phase = SETUP & sched_len > 0
==>
begin
  phase := RUN;
end;

-- A finished pass gives way to the next one, so that a pass that cannot
-- finish shows up as a deadlock.
rule "next pass"
  phase = RUN & pass_done()
==>
begin
  reset();
end;


-- CLOCK CYCLE

-- Inputs of the cycle: output buffer drained, arready, rvalid, and the next
-- group taken into L0 (take 0 all fill, 1 a read in its first line, 2 a read
-- in the line it runs into). Settings that change nothing are pruned. The
-- reading entry always has weight a nonzero: at quad 0 it reads both quads of
-- its slot, at quad 1 its own quad and quad 0 of the right neighbour, which
-- covers every read with a nonzero only in its own slot.
ruleset drained : boolean; arready : boolean; rvalid : boolean;
        take : 0..2; pslot : slot_t; pquad : quad_t do
  rule "cycle"
    (take = 0 -> (pslot = 0 & pquad = 0))
    & (rvalid -> depth > 0)
    & phase = RUN
    & (take = 2 -> group_spans())
    & (take != 0 -> next_line < LINES)
    & (arready -> ar_want() != AR_IDLE)
    & (!drained -> issue_rule(rvalid))
    & (take != 0 -> (!l0.valid | (drained & issue_rule(rvalid))))
    & (take = 1 -> map_read_ok(pslot, pquad, next_line))
    & (take = 2 -> map_read_ok(pslot, pquad, next_line + 1))
    & !pass_done()
  ==>
  var
    issue     : boolean;
    load      : boolean;
    accept    : boolean;
    head_fails: boolean;
    request   : request_t;
    resolved  : slot_t;
    head      : entry_t;
    s         : slot_t;
    size      : width_t;
    lines_old : count_t;
  begin
    -- reads in A and the register write
    if a.valid & a.probe & !sched_error then check_read(); endif;
    if wreg.valid then
      s := sched[wreg.entry].slot;
      assert !isundefined(table[s].owner) & table[s].owner = wreg.entry "slot written by a load that does not own it";
    endif;

    -- decisions on the registers of this cycle
    issue := drained & issue_rule(rvalid);
    load := (!l0.valid | issue) & next_line < LINES;
    undefine resolved;
    if issue & reads_right(l0) & !isundefined(table[l0.slot].right) then
      resolved := table[l0.slot].right;
    endif;
    -- the head is checked before it waits for its slot
    accept := false;
    head_fails := false;
    if accepted < fetched & !sched_error then
      head := accepted;
      if !table[sched[head].slot].pending | MUTATION = ACCEPT_ON_PENDING then
        accept := entry_ok(head);
        head_fails := !entry_ok(head);
      elsif MUTATION != CHECK_AT_ACCEPT then
        head_fails := !entry_ok(head);
      endif;
    endif;
    request := ar_want();

    -- read pipeline
    lines_old := lines_read;
    if a.valid & a.last then lines_read := lines_read + 1; endif;
    assert lines_read >= lines_old "lines_read went back";
    if issue then
      a := l0;
      undefine a.line;
      if reads_right(l0) then
        if isundefined(resolved) then
          -- the slot never held a tile: only after a failed schedule check
          assert sched_error | MUTATION != 0 "neighbour of an empty slot";
          a.right := 0;
        else
          a.right := resolved;
        endif;
      endif;
    else
      idle_group(a);
    endif;

    -- next group into L0
    if load then
      size := group_size();
      l0.valid := true;
      l0.line := next_line;
      l0.last := next_pos + size >= WIDTH;
      l0.probe := take != 0;
      undefine l0.right;
      if take = 0 then
        undefine l0.pline;
        undefine l0.slot;
        undefine l0.quad;
      else
        l0.pline := next_line + take - 1;
        l0.slot := pslot;
        l0.quad := pquad;
      endif;
      if next_pos + size >= WIDTH then
        next_line := next_line + 1;
        if next_line < LINES then next_pos := next_pos + size - WIDTH; else next_pos := 0; endif;
      else
        next_pos := next_pos + size;
      endif;
    elsif issue then
      idle_group(l0);
    endif;

    -- write register into the cache
    if wreg.valid then
      s := sched[wreg.entry].slot;
      mem[s][wreg.quad] := wreg.entry;
      if wreg.quad = QUADS - 1 & MUTATION != CLEAR_ON_WRITE & MUTATION != CLEAR_ON_RLAST then
        clear_pending(s);
      endif;
    endif;
    undefine wreg;
    wreg.valid := false;

    -- read data
    if rvalid then
      if bursts[0].kind = SCHED_BURST then
        for i : entry_t do
          if i >= bursts[0].entry & i < bursts[0].entry + SBEAT & i < sched_len then
            fetched := i + 1;
          endif;
        endfor;
        pop_burst();
      else
        wreg.valid := true;
        wreg.entry := bursts[0].entry;
        wreg.quad := QUADS - bursts[0].left;
        if bursts[0].left = 1 & (MUTATION = CLEAR_ON_WRITE | MUTATION = CLEAR_ON_RLAST) then
          clear_pending(sched[bursts[0].entry].slot);
        endif;
        bursts[0].left := bursts[0].left - 1;
        if bursts[0].left = 0 then pop_burst(); endif;
      endif;
    endif;

    -- read address, whose acceptance starts a tile load
    if request != AR_IDLE & arready then
      if request = AR_SCHED then
        push_burst(SCHED_BURST, requested, 1);
        requested := (requested + SBEAT > sched_len ? sched_len : requested + SBEAT);
      else
        assert lines_read >= sched[started].after & started < accepted "load started before it was accepted or its lines were read";
        push_burst(TILE_BURST, started, QUADS);
        s := sched[started].slot;
        if MUTATION != SWITCH_AT_ACCEPT then
          table[s].right := table[s].pend_right;
        endif;
        started := started + 1;
      endif;
      ar_held := AR_IDLE;
    else
      ar_held := request;
    endif;

    -- accept the head of the schedule buffer
    if head_fails then sched_error := true; endif;
    if accept then
      s := sched[head].slot;
      table[s].pending := true;
      table[s].after := sched[head].after;
      table[s].pend_right := sched[head].right;
      table[s].owner := head;
      if MUTATION = SWITCH_AT_ACCEPT then
        table[s].right := sched[head].right;
      endif;
      accepted := accepted + 1;
    endif;
  end;
endruleset;


-- PROPERTIES

function reloaded(e : tile_t) : boolean;
begin
  if e = NONE then return false; endif;
  for i : entry_t do
    if i < e then
      if sched[i].slot = sched[e].slot then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "schedule counters in order"
  phase = SETUP
  | (started <= accepted & accepted <= fetched & fetched <= requested & requested <= sched_len);

invariant "lines read never pass lines issued"
  lines_read <= next_line;

cover "read waits for a pending slot"
  phase = RUN & l0.valid & l0.probe & !sched_error
  & table[l0.slot].pending & table[l0.slot].after <= l0.line;

cover "read of a reloaded slot"
  phase = RUN & a.valid & a.probe & !sched_error & reloaded(tile_at(a.slot, a.pline));

cover "right quad read while the slot waits to reload with another neighbour"
  phase = RUN & a.valid & a.probe & !sched_error & reads_right(a)
  & table[a.slot].pending & table[a.slot].pend_right != a.right;

cover "two tile bursts in flight"
  depth = 2 & bursts[0].kind = TILE_BURST & bursts[1].kind = TILE_BURST;

cover "schedule burst behind a tile burst"
  depth = 2 & bursts[0].kind = TILE_BURST & bursts[1].kind = SCHED_BURST;

cover "failed schedule check with a load still to start"
  sched_error & started < accepted;
