const
  SLOTS    : 3;
  LINES    : 3;
  QUADS    : 2;     -- quad writes of a tile
  ENTRIES  : 4;     -- schedule entries at most
  WIDTH    : 4;     -- map entries in a line
  LANES    : 4;
  SBUF     : 2;     -- schedule buffer, in entries
  RDEPTH   : 1;     -- reads between issue and the memory
  WDEPTH   : 2;     -- quad writes and clears between loader and memory
  MUTATION : 0;

  -- MUTATIONS
  CLEAR_AT_LAST_QUAD : 1;   -- loader clears pending as it sends the last quad
  SWITCH_AT_ACCEPT   : 2;   -- neighbours switch on accept
  COUNT_AT_ISSUE     : 3;   -- lines_read counts a line when its last group issues

  NONE : ENTRIES;

type
  slot_t   : 0..SLOTS-1;
  line_t   : 0..LINES-1;
  after_t  : 0..LINES;      -- LINES is out of range
  count_t  : 0..LINES;
  pos_t    : 0..WIDTH-1;
  width_t  : 0..WIDTH;
  quad_t   : 0..QUADS-1;
  written_t: 0..QUADS;
  entry_t  : 0..ENTRIES-1;
  index_t  : 0..ENTRIES;
  tile_t   : 0..ENTRIES;
  rdepth_t : 0..RDEPTH;
  wdepth_t : 0..WDEPTH;
  phase_t  : enum { SETUP, RUN };
  slot_mode_t : enum { EMPTY, VALID, ACCEPTED, LOADING };
  write_kind_t : enum { QUAD_WRITE, PENDING_CLEAR };

  sched_entry_t : record
    slot  : slot_t;
    after : after_t;
    right : slot_t;
  end;

  read_t : record
    line  : line_t;
    last  : boolean;
    probe : boolean;
    slot  : slot_t;
    quad  : quad_t;
    right : slot_t;     -- resolved at issue, for a read at the last quad
  end;

  write_t : record
    kind  : write_kind_t;
    entry : entry_t;
    quad  : quad_t;
  end;

  slot_state_t : record
    mode       : slot_mode_t;
    after      : line_t;     -- of the pending load
    entry      : entry_t;    -- pending load
    right      : slot_t;
    pend_right : slot_t;
    written    : written_t;
  end;

var
  phase       : phase_t;
  sched       : array [entry_t] of sched_entry_t;
  sched_len   : index_t;
  sched_bad   : boolean;

  -- LOADER
  fetched     : index_t;
  accepted    : index_t;
  started     : index_t;
  returning   : index_t;    -- load whose quads are being returned
  quads_sent  : written_t;
  sched_error : boolean;

  -- SLOT TABLE AND CACHE
  table       : array [slot_t] of slot_state_t;
  mem         : array [slot_t] of array [quad_t] of tile_t;
  lines_read  : count_t;

  -- FETCHER
  next_line   : count_t;
  next_pos    : pos_t;
  group       : read_t;     -- waiting to issue
  group_valid : boolean;
  lines_issued: count_t;

  -- CHANNELS
  reads       : array [0..RDEPTH-1] of read_t;
  nreads      : rdepth_t;
  writes      : array [0..WDEPTH-1] of write_t;
  nwrites     : wdepth_t;


-- SCHEDULE GHOST

function valid_len() : index_t;
begin
  if sched_bad then return sched_len - 1; endif;
  return sched_len;
end;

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

function pending(s : slot_t) : boolean;
begin
  return table[s].mode = ACCEPTED | table[s].mode = LOADING;
end;


-- FETCHER VIEW

function loader_ready(y : line_t) : boolean;
begin
  if sched_error | accepted = sched_len then return true; endif;
  if accepted < fetched then return entry_ok(accepted) & sched[accepted].after > y; endif;
  return false;
end;

function blocks(s : slot_t; y : line_t) : boolean;
begin
  return pending(s) & table[s].after <= y;
end;

function issue_rule() : boolean;
begin
  if sched_error then return true; endif;
  if !loader_ready(group.line) then return false; endif;
  if group.probe then
    if blocks(group.slot, group.line) then return false; endif;
    if group.quad = QUADS - 1 & !isundefined(table[group.slot].right) then
      if blocks(table[group.slot].right, group.line) then return false; endif;
    endif;
  endif;
  return true;
end;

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

function pass_done() : boolean;
begin
  if next_line < LINES | group_valid | nreads > 0 | lines_read < LINES then return false; endif;
  if !sched_error & accepted < sched_len then return false; endif;
  if started < accepted | returning < started | nwrites > 0 then return false; endif;
  for s : slot_t do
    if pending(s) then return false; endif;
  endfor;
  return true;
end;


-- SLOT TABLE: a message that the slot's mode does not expect is an error

procedure table_accept(e : entry_t);
var s : slot_t;
begin
  s := sched[e].slot;
  assert table[s].mode = EMPTY | table[s].mode = VALID "accept into a pending slot";
  table[s].mode := ACCEPTED;
  table[s].after := sched[e].after;
  table[s].entry := e;
  table[s].pend_right := sched[e].right;
  if MUTATION = SWITCH_AT_ACCEPT then table[s].right := sched[e].right; endif;
end;

procedure table_start(e : entry_t);
var s : slot_t;
begin
  s := sched[e].slot;
  assert table[s].mode = ACCEPTED & table[s].entry = e "load start for a slot not accepted by that entry";
  table[s].mode := LOADING;
  table[s].written := 0;
  if MUTATION != SWITCH_AT_ACCEPT then table[s].right := table[s].pend_right; endif;
end;

procedure table_write(e : entry_t; q : quad_t);
var s : slot_t;
begin
  s := sched[e].slot;
  assert table[s].mode = LOADING & table[s].entry = e "quad write to a slot not loading that entry";
  assert table[s].written = q "quad written out of order";
  mem[s][q] := e;
  table[s].written := q + 1;
end;

procedure table_clear(e : entry_t);
var s : slot_t;
begin
  s := sched[e].slot;
  assert table[s].mode = LOADING & table[s].entry = e "pending clear for a slot not loading that entry";
  assert table[s].written = QUADS "pending clear before the last quad write";
  table[s].mode := VALID;
  undefine table[s].after;
  undefine table[s].entry;
  undefine table[s].pend_right;
  undefine table[s].written;
end;

-- word (s, q) read for line y where the map compiler meant slot i
procedure table_read_word(s : slot_t; q : quad_t; i : slot_t; y : line_t);
begin
  assert table[s].mode != EMPTY "read of a slot that holds no tile";
  assert table[s].mode = VALID | table[s].mode = ACCEPTED & table[s].after > y
    "read of a slot that is pending for its line";
  assert mem[s][q] = tile_at(i, y) "read returns a stale or half-loaded tile";
end;

procedure table_read(r : read_t);
var e : tile_t;
begin
  if r.probe & !sched_error then
    table_read_word(r.slot, r.quad, r.slot, r.line);
    if r.quad < QUADS - 1 then
      table_read_word(r.slot, r.quad + 1, r.slot, r.line);
    else
      e := tile_at(r.slot, r.line);
      table_read_word(r.right, 0, sched[e].right, r.line);
    endif;
  endif;
  if r.last & MUTATION != COUNT_AT_ISSUE then lines_read := lines_read + 1; endif;
end;


-- FETCHER GROUPS

-- The next group is fixed as the previous one issues, before the issue rule
-- sees it, so a group that can never issue is a deadlock and not a choice
-- left untaken.
procedure take_group(take : boolean; pslot : slot_t; pquad : quad_t);
var size : width_t;
begin
  if next_line < LINES then
    size := (next_pos + LANES > WIDTH ? WIDTH - next_pos : LANES);
    group_valid := true;
    group.line := next_line;
    group.last := next_pos + size = WIDTH;
    group.probe := take;
    if take then
      group.slot := pslot;
      group.quad := pquad;
    endif;
    if next_pos + size = WIDTH then
      next_line := next_line + 1;
      next_pos := 0;
    else
      next_pos := next_pos + size;
    endif;
  endif;
end;


-- SETUP

procedure reset();
begin
  phase := SETUP;
  undefine sched;
  sched_len := 0;
  sched_bad := false;
  fetched := 0;
  accepted := 0;
  started := 0;
  returning := 0;
  quads_sent := 0;
  sched_error := false;
  for s : slot_t do
    undefine table[s];
    table[s].mode := EMPTY;
    for q : quad_t do mem[s][q] := NONE; endfor;
  endfor;
  lines_read := 0;
  next_line := 0;
  next_pos := 0;
  undefine group;
  group_valid := false;
  lines_issued := 0;
  undefine reads;
  nreads := 0;
  undefine writes;
  nwrites := 0;
end;

startstate "reset"
begin
  reset();
end;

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

ruleset take : boolean; pslot : slot_t; pquad : quad_t do
  rule "open pass"
    (!take -> (pslot = 0 & pquad = 0))
    & phase = SETUP & sched_len > 0
    & (take -> map_read_ok(pslot, pquad, 0))
  ==>
  begin
    phase := RUN;
    take_group(take, pslot, pquad);
  end;
endruleset;

rule "next pass"
  phase = RUN & pass_done()
==>
begin
  reset();
end;


-- FETCHER

ruleset take : boolean; pslot : slot_t; pquad : quad_t do
  rule "fetcher issues a read of line y"
    (!take -> (pslot = 0 & pquad = 0))
    & phase = RUN & group_valid & nreads < RDEPTH
    & (take -> next_line < LINES & map_read_ok(pslot, pquad, next_line))
    & issue_rule()
  ==>
  begin
    if group.probe & group.quad = QUADS - 1 then
      if isundefined(table[group.slot].right) then
        assert sched_error "neighbour of an empty slot";
        group.right := 0;
      else
        group.right := table[group.slot].right;
      endif;
    endif;
    reads[nreads] := group;
    nreads := nreads + 1;
    if group.last then
      lines_issued := lines_issued + 1;
      if MUTATION = COUNT_AT_ISSUE then lines_read := lines_read + 1; endif;
    endif;
    undefine group;
    group_valid := false;
    take_group(take, pslot, pquad);
  end;
endruleset;


-- LOADER

rule "schedule entry arrives"
  phase = RUN & !sched_error & fetched < sched_len & fetched - accepted < SBUF
==>
begin
  fetched := fetched + 1;
end;

-- the head is checked before it waits for its slot
rule "loader checks the head entry"
  phase = RUN & !sched_error & accepted < fetched & !entry_ok(accepted)
==>
begin
  sched_error := true;
end;

rule "loader accepts entry"
  phase = RUN & !sched_error & accepted < fetched & entry_ok(accepted)
  & !pending(sched[accepted].slot)
==>
begin
  table_accept(accepted);
  accepted := accepted + 1;
end;

rule "load start"
  phase = RUN & started < accepted & lines_read >= sched[started].after
==>
begin
  table_start(started);
  started := started + 1;
end;

rule "tile data returns a quad"
  phase = RUN & returning < started & quads_sent < QUADS & nwrites < WDEPTH
==>
begin
  writes[nwrites].kind := QUAD_WRITE;
  writes[nwrites].entry := returning;
  writes[nwrites].quad := quads_sent;
  nwrites := nwrites + 1;
  quads_sent := quads_sent + 1;
  if quads_sent = QUADS & MUTATION = CLEAR_AT_LAST_QUAD then
    table_clear(returning);
    returning := returning + 1;
    quads_sent := 0;
  endif;
end;

rule "write stage sends pending clear"
  phase = RUN & returning < started & quads_sent = QUADS & nwrites < WDEPTH
==>
begin
  writes[nwrites].kind := PENDING_CLEAR;
  writes[nwrites].entry := returning;
  undefine writes[nwrites].quad;
  nwrites := nwrites + 1;
  returning := returning + 1;
  quads_sent := 0;
end;


-- MEMORY SIDE OF THE SLOT TABLE

rule "table takes a write"
  phase = RUN & nwrites > 0
==>
begin
  if writes[0].kind = QUAD_WRITE then
    table_write(writes[0].entry, writes[0].quad);
  else
    table_clear(writes[0].entry);
  endif;
  for i : 0..WDEPTH-1 do
    if i + 1 < WDEPTH then writes[i] := writes[i+1]; endif;
  endfor;
  undefine writes[WDEPTH-1];
  nwrites := nwrites - 1;
end;

rule "table takes a read"
  phase = RUN & nreads > 0
==>
begin
  table_read(reads[0]);
  for i : 0..RDEPTH-1 do
    if i + 1 < RDEPTH then reads[i] := reads[i+1]; endif;
  endfor;
  undefine reads[RDEPTH-1];
  nreads := nreads - 1;
end;


-- PROPERTIES

invariant "loads start in schedule order"
  started <= accepted & accepted <= fetched & returning <= started;

invariant "lines_read never passes the lines issued"
  lines_read <= lines_issued;

cover "read waits for a pending slot"
  phase = RUN & group_valid & group.probe & !sched_error & blocks(group.slot, group.line);

cover "reads in flight while a load starts"
  phase = RUN & nreads > 0 & started > 0 & table[sched[started-1].slot].mode = LOADING;

cover "failed schedule check"
  sched_error & started < accepted;
