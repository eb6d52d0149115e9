-- SIZES
-- Flows 0 and 1 hash to entry 0 and collide, a third flow would take entry 1.
-- Groups alternate by flow, so the two colliding flows see different health.
const
  FLOWS    : 2;
  ENTRIES  : (FLOWS + 1) / 2;
  PLANES   : 3;
  GROUPS   : 2;
  GAP      : 1;                         -- IDLE_GAP in ticks, ages saturate here
  QUEUE    : 2;                         -- adaptive packets the buffer can hold

  -- Rules of the table port and the plane decision. Each one set to false
  -- gives a counterexample.
  READ_DROPS_WB        : true;          -- a read in the write-back cycle drops the write-back
  DETOUR_BLOCKS_EXPIRY : true;          -- queued or recent detours keep an entry from expiring
  OWNER_DETOURS        : true;          -- an owner whose plane is down detours without a write

  -- The design breaks the flow order rule when a picked plane is never
  -- written. Set to false for that counterexample.
  EXCUSE_LOST_PICK     : true;

type
  flow_t  : 0..FLOWS - 1;
  entry_t : 0..ENTRIES - 1;
  plane_t : 0..PLANES - 1;
  group_t : 0..GROUPS - 1;
  age_t   : 0..GAP;
  depth_t : 0..QUEUE;
  held_t  : 0..QUEUE + 3;
  kind_t  : enum { NO_HEAD, FOLLOW, DETOUR, PICK, DROP };
  mask_t  : array [plane_t] of boolean;

  table_entry_t : record
    valid : boolean;
    tag   : flow_t;
    plane : plane_t;
    age   : age_t;                      -- ticks since last seen
  end;

  stage_t : record
    valid  : boolean;
    flow   : flow_t;
    entry  : table_entry_t;             -- read data, E3 onward
  end;

  packet_t : record
    flow   : flow_t;
    plane  : plane_t;
    detour : boolean;
  end;

var
  stage       : array [1..3] of stage_t;
  table       : array [entry_t] of table_entry_t;
  health      : array [group_t] of mask_t;
  queue       : array [0..QUEUE - 1] of packet_t;
  queued      : depth_t;
  last_out    : array [plane_t] of age_t;
  last_detour : age_t;

  -- reference state for the order check
  has_left    : array [flow_t] of boolean;
  last_plane  : array [flow_t] of plane_t;
  left_age    : array [flow_t] of age_t;
  excused     : array [flow_t] of boolean;  -- health changed or a pick was lost while active

-- FUNCTIONS
function entry_of(f : flow_t) : entry_t;
begin
  return f / 2;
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

function queued_for(p : plane_t) : boolean;
begin
  return exists i : 0..QUEUE - 1 do i < queued & queue[i].plane = p endexists;
end;

function detour_queued() : boolean;
begin
  return exists i : 0..QUEUE - 1 do i < queued & queue[i].detour endexists;
end;

function expired(e : table_entry_t) : boolean;
begin
  if e.age < GAP | queued_for(e.plane) | last_out[e.plane] < GAP then
    return false;
  endif;
  if DETOUR_BLOCKS_EXPIRY & (detour_queued() | last_detour < GAP) then
    return false;
  endif;
  return true;
end;

-- PLANE DECISION AT E4
function decision() : kind_t;
var
  e : table_entry_t;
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
  if !e.valid | expired(e) then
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

function in_flight(f : flow_t) : boolean;
begin
  return (exists s : 1..3 do stage[s].valid & stage[s].flow = f endexists)
         | (exists i : 0..QUEUE - 1 do i < queued & queue[i].flow = f endexists);
end;

function occupancy() : held_t;
var
  n : held_t;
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
end;

procedure depart(f : flow_t; p : plane_t);
begin
  if has_left[f] & last_plane[f] != p & left_age[f] < GAP then
    assert excused[f] "flow changed plane within the idle gap";
  endif;
  has_left[f] := true;
  last_plane[f] := p;
  left_age[f] := 0;
  last_out[p] := 0;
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
    undefine table[i].age;
  endfor;
  for g : group_t do
    for p : plane_t do
      health[g][p] := true;
    endfor;
  endfor;
  for i : 0..QUEUE - 1 do
    undefine queue[i];
  endfor;
  queued := 0;
  for p : plane_t do
    last_out[p] := GAP;
  endfor;
  last_detour := GAP;
  for f : flow_t do
    has_left[f] := false;
    undefine last_plane[f];
    left_age[f] := GAP;
    excused[f] := false;
  endfor;
end;

function flip_allowed(flip : 0..GROUPS * PLANES) : boolean;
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
-- pick stands for the load ranking of a head decision. At most one bit of
-- the health table is down at a time, to keep the run time down.
ruleset head : 0..FLOWS; tick : boolean; flip : 0..GROUPS * PLANES; serve : boolean;
        pick : plane_t do
rule "cycle"
  flip_allowed(flip)
  & (head > 0 -> occupancy() < QUEUE)
  & (serve -> queued > 0)
  & (decision() = PICK -> health[group_of(stage[3].flow)][pick])
  & (decision() != PICK -> pick = 0)
==>
var
  kind     : kind_t;
  ram_ops  : 0..2;
  write    : boolean;
  f        : flow_t;
  e        : entry_t;
  chosen   : plane_t;
  old      : table_entry_t;
  front    : packet_t;
  result   : packet_t;
  enqueue  : boolean;
  g        : group_t;
  p        : plane_t;
begin
  ram_ops := 0;
  enqueue := false;

  -- E4 decision and write-back
  -- A head accepted one cycle after this one (this one cut after one flit)
  -- reads at this edge, and its read takes the port.
  kind := decision();
  write := !(READ_DROPS_WB & stage[2].valid);
  if kind != NO_HEAD then
    f := stage[3].flow;
    e := entry_of(f);
    old := table[e];
    switch kind
    case FOLLOW:
      chosen := stage[3].entry.plane;
      if write then
        table[e].age := 0;
        ram_ops := ram_ops + 1;
      endif;
    case DETOUR:
      chosen := next_up(health[group_of(f)], stage[3].entry.plane);
    case PICK:
      chosen := pick;
      if write then
        table[e].valid := true;
        table[e].tag := f;
        table[e].plane := pick;
        table[e].age := 0;
        ram_ops := ram_ops + 1;
      elsif EXCUSE_LOST_PICK then
        excused[f] := true;
      endif;
    else
    endswitch;
    if kind != DROP then
      assert health[group_of(f)][chosen] "packet sent to a plane that is down for its group";
      result.flow := f;
      result.plane := chosen;
      result.detour := kind = DETOUR;
      enqueue := true;
    endif;
    if old.valid & old.tag != f & !expired(stage[3].entry) then
      assert table[e].tag = old.tag & table[e].plane = old.plane
        "colliding head moved the stored flow";
    endif;
  endif;

  -- front check and departure
  -- A packet whose plane went down moves on like a detoured head and counts
  -- as a detour.
  if serve then
    front := queue[0];
    g := group_of(front.flow);
    if health[g][front.plane] then
      depart(front.flow, front.plane);
      if front.detour then
        last_detour := 0;
      endif;
    elsif any_up(health[g]) then
      depart(front.flow, next_up(health[g], front.plane));
      last_detour := 0;
    endif;
    for i : 0..QUEUE - 2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[QUEUE - 1];
    queued := queued - 1;
  endif;
  if enqueue then
    queue[queued] := result;
    queued := queued + 1;
  endif;

  -- E3 read
  if stage[2].valid then
    stage[2].entry := table[entry_of(stage[2].flow)];
    ram_ops := ram_ops + 1;
  endif;
  assert ram_ops <= 1 "two flow-table operations in one cycle";

  stage[3] := stage[2];
  stage[2] := stage[1];

  -- receive stage
  if head > 0 then
    stage[1].valid := true;
    stage[1].flow := head - 1;
    undefine stage[1].entry;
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
      if table[i].valid & table[i].age < GAP then
        table[i].age := table[i].age + 1;
      endif;
    endfor;
    if stage[3].valid & stage[3].entry.valid & stage[3].entry.age < GAP then
      stage[3].entry.age := stage[3].entry.age + 1;
    endif;
    for q : plane_t do
      if last_out[q] < GAP then last_out[q] := last_out[q] + 1; endif;
    endfor;
    if last_detour < GAP then last_detour := last_detour + 1; endif;
    for x : flow_t do
      if left_age[x] < GAP then left_age[x] := left_age[x] + 1; endif;
    endfor;
  endif;

  -- excuses lapse once a flow has been idle for a gap
  for x : flow_t do
    if !in_flight(x) & left_age[x] >= GAP then
      excused[x] := false;
    endif;
  endfor;
end;
end;
