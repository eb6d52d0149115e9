-- SIZES
-- Flows 0 and 1 hash to entry 0 and collide. Groups alternate by flow, so
-- the two colliding flows see different health. With SHARED false the flows
-- take entries of their own instead and the health table is fixed, and the
-- port holds enough packets for one-flit cuts in a row.
const
  SHARED           : true;
  HELD             : 2;                 -- packets the port holds, receive register included
  FLOWS            : 2;
  SHARING          : SHARED ? 2 : 1;    -- flows per entry
  ENTRIES          : (FLOWS + SHARING - 1) / SHARING;
  PLANES           : 3;
  GROUPS           : 2;
  CHANGING         : SHARED ? GROUPS : 0;  -- groups whose health changes
  GAP              : 1;                 -- IDLE_GAP in ticks, at its largest value
  PROBE_LIMIT      : GAP + 1;           -- 4,096 ticks, one more than the largest IDLE_GAP
  CHECKPOINT_LIMIT : 2 * PROBE_LIMIT - 1;  -- 8,191 ticks

  -- Rules of the table port, the plane decision and the drain checkpoint.
  -- Each one set to false gives a counterexample.
  WB_WAITS             : true;          -- a write-back that meets a read waits in the pending register
  FORWARD_PENDING      : true;          -- a read of the waiting entry is given the pending word
  WAITING_PICK_KEPT    : true;          -- of two new planes the waiting one is kept
  REPLACED_PICK_KEPT   : true;          -- a write-back that replaces a waiting new plane is a new plane
  OWNER_DETOURS        : true;          -- an owner whose plane is down detours without a plane write
  DETOUR_REFRESHES     : true;          -- a detoured head writes back the last-seen tick
  PROMOTE_AFTER_GAP    : true;          -- a completed probe waits a gap before promotion
  CHECKPOINT_AT_START  : true;          -- the checkpoint keeps the probe's start tick
  DROPPED_WB_RESTARTS  : true;          -- a dropped write-back discards the checkpoint and restarts the probe
  RESTART_WINS         : true;          -- the discard includes a checkpoint promoted in the same cycle

  -- The variant that keeps the later of two new planes breaks this check at
  -- its first departure. It turns the check off to show the flow order.
  CHECK_ENTRY_PLANE    : true;

type
  flow_t           : 0..FLOWS - 1;
  entry_t          : 0..ENTRIES - 1;
  plane_t          : 0..PLANES - 1;
  group_t          : 0..GROUPS - 1;
  count_t          : 0..HELD;
  gap_age_t        : 0..GAP;
  probe_age_t      : 0..PROBE_LIMIT;
  checkpoint_age_t : 0..CHECKPOINT_LIMIT;
  kind_t           : enum { NO_HEAD, FOLLOW, DETOUR, PICK, DROP };
  status_t         : enum { ON_ENTRY_PLANE, DETOURED, DROPPED };
  mark_t           : enum { CURRENT_TICK, PROBE_START, WAIT_START, CHECKPOINT_START };
  mask_t           : array [plane_t] of boolean;

  -- The model holds no tick values. Expiry only compares a word's last-seen
  -- tick with probe start ticks, so each word keeps whether its tick is
  -- earlier than the current tick and than each held start tick.
  word_t : record
    valid  : boolean;
    tag    : flow_t;
    plane  : plane_t;
    before : array [mark_t] of boolean;
  end;

  stage_t : record
    valid   : boolean;
    flow    : flow_t;
    entry   : word_t;                   -- read data, E3 onward
    expired : boolean;
  end;

  pending_t : record
    valid     : boolean;
    index     : entry_t;
    new_plane : boolean;                -- a pick rather than a time refresh
    word      : word_t;
  end;

  packet_t : record
    flow   : flow_t;
    plane  : plane_t;
    status : status_t;
  end;

var
  stage          : array [1..3] of stage_t;
  table          : array [entry_t] of word_t;
  pending        : pending_t;
  health         : array [group_t] of mask_t;
  queue          : array [0..HELD - 1] of packet_t;
  queued         : count_t;
  upcoming       : kind_t;              -- decision at the coming edge, for the guard
  refreshes      : boolean;             -- two time refreshes meet at the coming edge

  -- drain checkpoint
  probe_left     : count_t;             -- packets held at the probe's start, still held
  probe_age      : probe_age_t;         -- ticks since the running probe started
  done_age       : gap_age_t;           -- ticks since it completed
  waiting        : boolean;
  wait_age       : gap_age_t;           -- ticks since the waiting probe completed
  wait_start_age : probe_age_t;
  checkpoint     : boolean;
  checkpoint_age : checkpoint_age_t;

  -- reference state for the order check
  last_plane     : array [flow_t] of plane_t;  -- kept for a gap after a departure
  left_age       : array [flow_t] of gap_age_t;
  excused        : array [flow_t] of boolean;  -- health changed while active

-- FUNCTIONS
function entry_of(f : flow_t) : entry_t;
begin
  return f / SHARING;
end;

function group_of(f : flow_t) : group_t;
begin
  return f % GROUPS;
end;

function any_up(h : mask_t) : boolean;
begin
  return exists p : plane_t do h[p] endexists;
end;

function next_up(h : mask_t; p : plane_t) : plane_t;
begin
  for i : 1..PLANES - 1 do
    if h[(p + i) % PLANES] then
      return (p + i) % PLANES;
    endif;
  endfor;
  error "next_up called with no plane up";
end;

function expired(w : word_t) : boolean;
begin
  return w.valid & checkpoint & w.before[CHECKPOINT_START];
end;

function hit(s : stage_t) : boolean;
begin
  return s.entry.valid & !s.expired;
end;

-- The entry as the port holds it, the waiting write-back included.
function held_word(e : entry_t) : word_t;
begin
  if pending.valid & pending.index = e then
    return pending.word;
  endif;
  return table[e];
end;

-- PLANE DECISION AT E4
function decision() : kind_t;
var
  e : word_t;
  h : mask_t;
begin
  if !stage[3].valid then
    return NO_HEAD;
  endif;
  e := stage[3].entry;
  h := health[group_of(stage[3].flow)];
  if !any_up(h) then
    return DROP;
  endif;
  if !hit(stage[3]) then
    return PICK;
  endif;
  if h[e.plane] then
    return FOLLOW;
  endif;
  if e.tag = stage[3].flow & !OWNER_DETOURS then
    return PICK;
  endif;
  return DETOUR;
end;

-- GUARD INPUTS
-- The decision at the coming edge, and whether two time refreshes of
-- different entries meet a read there. The documents leave open which
-- refresh is kept, so either may be.
procedure settle();
begin
  upcoming := decision();
  refreshes := WB_WAITS & stage[2].valid & pending.valid & !pending.new_plane
               & (upcoming = FOLLOW | (upcoming = DETOUR & DETOUR_REFRESHES))
               & pending.index != entry_of(stage[3].flow);
end;

function in_flight(f : flow_t) : boolean;
begin
  return (exists s : 1..3 do stage[s].valid & stage[s].flow = f endexists)
         | (exists i : 0..HELD - 1 do i < queued & queue[i].flow = f endexists);
end;

function occupancy() : count_t;
var
  n : count_t;
begin
  n := queued;
  for s : 1..3 do
    if stage[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.flow;
  undefine s.entry;
  undefine s.expired;
end;

procedure clear_pending();
begin
  pending.valid := false;
  undefine pending.index;
  undefine pending.new_plane;
  undefine pending.word;
end;

procedure depart(f : flow_t; p : plane_t);
begin
  if left_age[f] < GAP & last_plane[f] != p then
    assert excused[f] "flow changed plane within the idle gap";
  endif;
  last_plane[f] := p;
  left_age[f] := 0;
end;

-- MARKS
-- Every stored word, in the table or waiting, moves its marks together.
procedure seen_now(var w : word_t);
begin
  w.before[CURRENT_TICK] := false;
  w.before[PROBE_START] := false;
  if waiting then w.before[WAIT_START] := false; endif;
  if checkpoint then w.before[CHECKPOINT_START] := false; endif;
end;

procedure copy_mark(var w : word_t; target : mark_t; source : mark_t);
begin
  if w.valid then w.before[target] := w.before[source]; endif;
end;

procedure copy_marks(target : mark_t; source : mark_t);
begin
  for i : entry_t do
    copy_mark(table[i], target, source);
  endfor;
  if pending.valid then copy_mark(pending.word, target, source); endif;
end;

procedure drop_marks(m : mark_t);
begin
  for i : entry_t do
    undefine table[i].before[m];
  endfor;
  if pending.valid then undefine pending.word.before[m]; endif;
end;

procedure start_probe(held : count_t);
begin
  probe_left := held;
  probe_age := 0;
  if held = 0 then done_age := 0; else undefine done_age; endif;
  copy_marks(PROBE_START, CURRENT_TICK);
end;

procedure drop_waiting();
begin
  waiting := false;
  undefine wait_age;
  undefine wait_start_age;
  drop_marks(WAIT_START);
end;

procedure drop_checkpoint();
begin
  checkpoint := false;
  undefine checkpoint_age;
  drop_marks(CHECKPOINT_START);
end;

-- START
startstate "after the table walk"
begin
  for s : 1..3 do
    clear_stage(stage[s]);
  endfor;
  for i : entry_t do
    table[i].valid := false;
    undefine table[i].tag;
    undefine table[i].plane;
    undefine table[i].before;
  endfor;
  clear_pending();
  for g : group_t do
    for p : plane_t do
      health[g][p] := true;
    endfor;
  endfor;
  for i : 0..HELD - 1 do
    undefine queue[i];
  endfor;
  queued := 0;
  probe_left := 0;
  probe_age := 0;
  done_age := 0;
  waiting := false;
  undefine wait_age;
  undefine wait_start_age;
  checkpoint := false;
  undefine checkpoint_age;
  for f : flow_t do
    undefine last_plane[f];
    left_age[f] := GAP;
    excused[f] := false;
  endfor;
  settle();
end;

function flip_allowed(flip : 0..CHANGING * PLANES) : boolean;
var
  g : group_t;
  p : plane_t;
begin
  if flip = 0 then return true; endif;
  g := (flip - 1) / PLANES;
  p := (flip - 1) % PLANES;
  return !health[g][p] | forall h : group_t do forall q : plane_t do health[h][q] endforall endforall;
end;

-- ONE CLOCK CYCLE
-- head 0 is an idle link, head f + 1 a head of flow f. flip 0 leaves the
-- health table alone, flip 1 + PLANES g + p toggles group g on plane p.
-- pick stands for the load ranking of a head decision, and keep_later for
-- the choice between two time refreshes that meet. At most one bit of the
-- health table is down at a time, to keep the run time down.
ruleset head : 0..FLOWS; tick : boolean; flip : 0..CHANGING * PLANES; serve : boolean;
        pick : plane_t; keep_later : boolean do
rule "cycle"
  (serve -> queued > 0)
  & (keep_later -> refreshes)
  & (upcoming = PICK -> health[group_of(stage[3].flow)][pick])
  & (upcoming != PICK -> pick = 0)
  & (head > 0 -> occupancy() < HELD)
  & flip_allowed(flip)
==>
var
  kind       : kind_t;
  ram_ops    : 0..3;
  read       : boolean;
  writes     : boolean;
  f          : flow_t;
  e          : entry_t;
  chosen     : plane_t;
  old        : word_t;
  now        : word_t;
  word       : word_t;
  front      : packet_t;
  result     : packet_t;
  enqueue    : boolean;
  lost       : boolean;
  allocated  : count_t;
  promote    : boolean;
  stale      : boolean;
  restart    : boolean;
  g          : group_t;
  p          : plane_t;
begin
  ram_ops := 0;
  enqueue := false;
  lost := false;
  read := stage[2].valid;

  -- departure check
  -- A packet that leaves on its decided plane finds that plane in its entry.
  if serve & CHECK_ENTRY_PLANE then
    front := queue[0];
    if front.status = ON_ENTRY_PLANE & health[group_of(front.flow)][front.plane] then
      now := held_word(entry_of(front.flow));
      assert now.valid & now.plane = front.plane & !expired(now)
        "packet left on a plane that its entry does not hold";
    endif;
  endif;

  -- checkpoint inputs before the edge
  -- Heads from E2 onward hold a descriptor, so they count for a new probe.
  allocated := queued;
  for s : 2..3 do
    if stage[s].valid then allocated := allocated + 1; endif;
  endfor;
  promote := waiting & (wait_age >= GAP | !PROMOTE_AFTER_GAP);
  stale := !promote & waiting & wait_start_age = PROBE_LIMIT;

  -- E4 decision
  kind := decision();
  writes := kind != NO_HEAD & kind != DROP;
  if kind != NO_HEAD then
    f := stage[3].flow;
    e := entry_of(f);
    old := held_word(e);
    word := stage[3].entry;
    undefine word.before;
    switch kind
    case FOLLOW:
      chosen := stage[3].entry.plane;
    case DETOUR:
      chosen := next_up(health[group_of(f)], stage[3].entry.plane);
      writes := DETOUR_REFRESHES;
    case PICK:
      chosen := pick;
      word.valid := true;
      word.tag := f;
      word.plane := pick;
    else
    endswitch;
    if writes then seen_now(word); endif;

    result.flow := f;
    if kind = DROP then
      result.status := DROPPED;
      undefine result.plane;
    else
      assert health[group_of(f)][chosen] "packet sent to a plane that is down for its group";
      result.plane := chosen;
      result.status := kind = DETOUR ? DETOURED : ON_ENTRY_PLANE;
    endif;
    enqueue := true;
  endif;

  -- table port
  -- The read takes the port. The waiting write-back goes first in a cycle
  -- without a read, and a newer one then waits in its place.
  if read then
    ram_ops := ram_ops + 1;
  endif;
  if writes & read & !WB_WAITS then
    table[e] := word;
    ram_ops := ram_ops + 1;
  elsif !read then
    if pending.valid then
      table[pending.index] := pending.word;
      ram_ops := ram_ops + 1;
      clear_pending();
    elsif writes then
      table[e] := word;
      ram_ops := ram_ops + 1;
      writes := false;
    endif;
  endif;
  if writes & WB_WAITS then
    if !pending.valid | pending.index = e then
      -- The replaced word's plane is not in the table yet.
      pending.new_plane := kind = PICK | (REPLACED_PICK_KEPT & pending.valid & pending.new_plane);
      pending.valid := true;
      pending.index := e;
      pending.word := word;
    else
      -- No cycle is left for one of two write-backs of different entries.
      lost := true;
      if pending.new_plane & kind = PICK & WAITING_PICK_KEPT then
        result.status := DROPPED;
        undefine result.plane;
      elsif kind = PICK | (!pending.new_plane & keep_later) then
        pending.index := e;
        pending.new_plane := kind = PICK;
        pending.word := word;
      endif;
    endif;
  endif;

  -- ownership
  -- A head that read another flow's unexpired entry leaves its tag and plane.
  if kind != NO_HEAD then
    if old.valid & old.tag != f & !stage[3].expired then
      now := held_word(e);
      assert now.valid & now.tag = old.tag & now.plane = old.plane
        "colliding head moved the stored flow";
    endif;
  endif;

  -- front check and departure
  -- A packet whose plane went down takes the next healthy plane, as a
  -- detoured head does.
  if serve then
    front := queue[0];
    g := group_of(front.flow);
    if front.status = DROPPED then
      -- flits discarded at the launch register
    elsif health[g][front.plane] then
      depart(front.flow, front.plane);
    elsif any_up(health[g]) then
      depart(front.flow, next_up(health[g], front.plane));
    endif;
    for i : 0..HELD - 2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[HELD - 1];
    queued := queued - 1;
  endif;
  if enqueue then
    queue[queued] := result;
    queued := queued + 1;
  endif;

  -- drain checkpoint
  if checkpoint & checkpoint_age = CHECKPOINT_LIMIT then
    drop_checkpoint();
  endif;
  if promote then
    checkpoint := true;
    checkpoint_age := wait_start_age;
    copy_marks(CHECKPOINT_START, CHECKPOINT_AT_START ? WAIT_START : PROBE_START);
  endif;
  if promote | stale then
    drop_waiting();
  endif;

  -- A dropped write-back leaves a held packet out of every last-seen tick.
  -- The checkpoint, even one promoted at this edge, and the waiting probe
  -- are discarded, and a probe over every held packet starts now.
  restart := lost & DROPPED_WB_RESTARTS;
  if restart then
    if !promote | RESTART_WINS then
      if checkpoint then drop_checkpoint(); endif;
    endif;
    if waiting then drop_waiting(); endif;
    start_probe(allocated);
  elsif probe_age = PROBE_LIMIT then
    start_probe(allocated);
  elsif probe_left = 0 & !waiting then
    waiting := true;
    wait_age := done_age;
    wait_start_age := probe_age;
    copy_marks(WAIT_START, PROBE_START);
    start_probe(allocated);
  endif;
  if serve & probe_left > 0 then
    probe_left := probe_left - 1;
    if probe_left = 0 then done_age := 0; endif;
  endif;

  -- E3 read
  -- Expiry is settled here against the checkpoint that the decision will
  -- see. The read data keeps only what the decision uses.
  if read then
    e := entry_of(stage[2].flow);
    if FORWARD_PENDING then
      stage[2].entry := held_word(e);
    else
      stage[2].entry := table[e];
    endif;
    stage[2].expired := expired(stage[2].entry);
    undefine stage[2].entry.before;
    if stage[2].expired then
      undefine stage[2].entry.tag;
      undefine stage[2].entry.plane;
    endif;
  endif;
  assert ram_ops <= 1 "two flow-table operations in one cycle";

  stage[3] := stage[2];
  stage[2] := stage[1];

  -- receive stage
  if head > 0 then
    stage[1].valid := true;
    stage[1].flow := head - 1;
    undefine stage[1].entry;
    undefine stage[1].expired;
  else
    clear_stage(stage[1]);
  endif;

  -- health update
  if flip > 0 then
    g := (flip - 1) / PLANES;
    p := (flip - 1) % PLANES;
    health[g][p] := !health[g][p];
    for x : flow_t do
      if group_of(x) = g then
        excused[x] := true;
      endif;
    endfor;
  endif;

  -- timer
  if tick then
    for i : entry_t do
      if table[i].valid then table[i].before[CURRENT_TICK] := true; endif;
    endfor;
    if pending.valid then pending.word.before[CURRENT_TICK] := true; endif;
    if probe_age < PROBE_LIMIT then probe_age := probe_age + 1; endif;
    if probe_left = 0 & done_age < GAP then done_age := done_age + 1; endif;
    if waiting then
      if wait_age < GAP then wait_age := wait_age + 1; endif;
      if wait_start_age < PROBE_LIMIT then wait_start_age := wait_start_age + 1; endif;
    endif;
    if checkpoint & checkpoint_age < CHECKPOINT_LIMIT then
      checkpoint_age := checkpoint_age + 1;
    endif;
    for x : flow_t do
      if left_age[x] < GAP then
        left_age[x] := left_age[x] + 1;
        if left_age[x] = GAP then undefine last_plane[x]; endif;
      endif;
    endfor;
  endif;

  -- excuses lapse once a flow has been idle for a gap
  for x : flow_t do
    if !in_flight(x) & left_age[x] >= GAP then
      excused[x] := false;
    endif;
  endfor;
  settle();
end;
end;

