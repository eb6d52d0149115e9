-- SIZES
-- Scaled link: 4 slots per VC, packets of 1 or 2 flits, escape reserve of one
-- maximum packet, so the receiver advertises 4 adaptive and 2 escape credits.
const
  SLOTS       : 4;
  MAX_LEN     : 2;
  RESERVE     : MAX_LEN;
  ADAPT_CRD   : SLOTS;
  ESC_CRD     : SLOTS - RESERVE;
  WALK_CYCLES : 2;
  ID_MOD      : 2 * SLOTS;
  ADAPTIVE    : 0;
  ESCAPE      : 1;

  -- An idle link cycle inside a packet cuts it. Without this a granted
  -- packet can run dry on the plane.
  GAP_CUTS    : true;

type
  vc_t     : 0..1;
  count_t  : 0..SLOTS;
  len_t    : 0..MAX_LEN;
  field_t  : 0..MAX_LEN + 1;            -- length field as sent, 0 and MAX_LEN + 1 are illegal
  ptr_t    : 0..ID_MOD - 1;
  slot_t   : 0..SLOTS - 1;
  phase_t  : enum { IN_RESET, WALK, RUN };

  descriptor_t : record
    len  : len_t;
    stored : len_t;                     -- flits written so far
    done : boolean;                     -- tail seen or packet cut
  end;

  vc_state_t : record
    ram        : array [slot_t] of ptr_t;
    wr_ptr     : ptr_t;
    rd_ptr     : ptr_t;
    desc       : array [0..SLOTS] of descriptor_t;
    desc_count : count_t;
    draining   : boolean;
    drain_pos  : len_t;
    pending    : count_t;               -- credits owed to the sender
    balance    : count_t;               -- credits returned minus flits received with credit
    id_in      : ptr_t;
    id_out     : ptr_t;
  end;

var
  phase       : phase_t;
  walk_count  : 0..WALK_CYCLES;
  rx          : array [vc_t] of vc_state_t;
  in_packet   : boolean;
  packet_vc   : vc_t;
  packet_len  : len_t;
  packet_got  : len_t;
  discarding  : boolean;

  sender_crd  : array [vc_t] of count_t;
  sender_busy : boolean;
  sender_vc   : vc_t;
  sender_len  : len_t;
  sender_sent : len_t;
  clean       : boolean;                -- no bad flit sent since ready rose

-- FUNCTIONS
function advertised(v : vc_t) : count_t;
begin
  if v = ESCAPE then return ESC_CRD; endif;
  return ADAPT_CRD;
end;

function occupancy(v : vc_t) : count_t;
begin
  if rx[v].wr_ptr >= rx[v].rd_ptr then
    return rx[v].wr_ptr - rx[v].rd_ptr;
  endif;
  return rx[v].wr_ptr + ID_MOD - rx[v].rd_ptr;
end;

function legal_len(n : field_t) : boolean;
begin
  return n >= 1 & n <= MAX_LEN;
end;

procedure clear_vc(var s : vc_state_t);
begin
  for i : slot_t do
    undefine s.ram[i];
  endfor;
  for i : 0..SLOTS do
    undefine s.desc[i];
  endfor;
  s.wr_ptr := 0;
  s.rd_ptr := 0;
  s.desc_count := 0;
  s.draining := false;
  undefine s.drain_pos;
  s.pending := 0;
  s.balance := 0;
  s.id_in := 0;
  s.id_out := 0;
end;

procedure clear_receiver();
begin
  for v : vc_t do
    clear_vc(rx[v]);
  endfor;
  in_packet := false;
  undefine packet_vc;
  undefine packet_len;
  undefine packet_got;
  discarding := false;
end;

procedure store_flit(v : vc_t);
begin
  assert occupancy(v) < SLOTS "buffer overflow";
  rx[v].ram[rx[v].wr_ptr % SLOTS] := rx[v].id_in;
  rx[v].wr_ptr := (rx[v].wr_ptr + 1) % ID_MOD;
  rx[v].id_in := (rx[v].id_in + 1) % ID_MOD;
  rx[v].desc[rx[v].desc_count - 1].stored := rx[v].desc[rx[v].desc_count - 1].stored + 1;
end;

procedure cut_packet();
begin
  rx[packet_vc].desc[rx[packet_vc].desc_count - 1].done := true;
  in_packet := false;
  undefine packet_vc;
  undefine packet_len;
  undefine packet_got;
end;

-- RECEIVE STAGE
-- Judges one flit at the pins with the balance from earlier cycles and
-- returns whether a credit comes back for a flit that was not stored.
procedure receive(vld : boolean; vc : vc_t; head : boolean; tail : boolean;
                  len : field_t; var refund : boolean);
var
  has_credit : boolean;
  judged     : boolean;
  stored     : boolean;
  bad        : boolean;
  free_slots : 0..SLOTS;
begin
  refund := false;
  judged := false;
  stored := false;
  if vld then
    has_credit := rx[vc].balance > 0;
  else
    has_credit := false;
  endif;

  -- packet in progress
  if in_packet then
    if vld & vc = packet_vc & !head & has_credit & tail = (packet_got + 1 = packet_len) then
      store_flit(vc);
      stored := true;
      judged := true;
      packet_got := packet_got + 1;
      if tail then
        rx[vc].desc[rx[vc].desc_count - 1].done := true;
        in_packet := false;
        undefine packet_vc;
        undefine packet_len;
        undefine packet_got;
      endif;
    elsif vld | GAP_CUTS then
      cut_packet();
    endif;
  endif;

  -- head or stray flit
  if vld & !judged then
    if head then
      free_slots := SLOTS - occupancy(vc);
      bad := !legal_len(len) | !has_credit | tail != (len = 1);
      if vc = ESCAPE & !bad then
        bad := free_slots < len + RESERVE;
        assert !(bad & clean) "escape head of a well-behaved sender refused";
      endif;
      if bad then
        discarding := true;
      else
        discarding := false;
        rx[vc].desc[rx[vc].desc_count].len := len;
        rx[vc].desc[rx[vc].desc_count].stored := 0;
        rx[vc].desc[rx[vc].desc_count].done := len = 1;
        rx[vc].desc_count := rx[vc].desc_count + 1;
        store_flit(vc);
        stored := true;
        if len > 1 then
          in_packet := true;
          packet_vc := vc;
          packet_len := len;
          packet_got := 1;
        endif;
      endif;
    endif;
  endif;

  -- credit accounting
  if has_credit then
    rx[vc].balance := rx[vc].balance - 1;
    refund := !stored;
  endif;
end;

-- DRAIN TOWARD THE PLANE
-- A granted packet streams one flit a cycle. Flits lost to a cut are sent as
-- fill and use no slot.
procedure drain(v : vc_t; grant : boolean; var freed : boolean);
var
  front : descriptor_t;
begin
  freed := false;
  if !rx[v].draining & grant & rx[v].desc_count > 0 then
    rx[v].draining := true;
    rx[v].drain_pos := 0;
  endif;
  if rx[v].draining then
    front := rx[v].desc[0];
    if rx[v].drain_pos < front.stored then
      assert rx[v].ram[rx[v].rd_ptr % SLOTS] = rx[v].id_out "flit out of order";
      undefine rx[v].ram[rx[v].rd_ptr % SLOTS];
      rx[v].rd_ptr := (rx[v].rd_ptr + 1) % ID_MOD;
      rx[v].id_out := (rx[v].id_out + 1) % ID_MOD;
      freed := true;
    else
      assert front.done "granted packet ran dry";
    endif;
    rx[v].drain_pos := rx[v].drain_pos + 1;
    if rx[v].drain_pos = front.len then
      for i : 0..SLOTS - 1 do
        rx[v].desc[i] := rx[v].desc[i + 1];
      endfor;
      undefine rx[v].desc[SLOTS];
      rx[v].desc_count := rx[v].desc_count - 1;
      rx[v].draining := false;
      undefine rx[v].drain_pos;
    endif;
  endif;
end;

procedure sender_idle();
begin
  sender_busy := false;
  undefine sender_vc;
  undefine sender_len;
  undefine sender_sent;
end;

-- START
startstate "core reset"
begin
  phase := IN_RESET;
  walk_count := 0;
  clear_receiver();
  for v : vc_t do
    sender_crd[v] := 0;
  endfor;
  sender_idle();
  clean := true;
end;

-- ONE CLOCK CYCLE
-- move 0 idle, 1 next flit of the packet in progress, 2 start a packet,
-- 3 head of any length and VC sent without regard to credit, 4 stray body
-- flit with the given tail bit.
ruleset move : 0..4; vc : vc_t; len : field_t; tail : boolean;
        grant_adaptive : boolean; grant_escape : boolean do
rule "cycle"
  (move = 1 -> (phase = RUN & sender_busy))
  & (move = 2 -> (phase = RUN & !sender_busy & legal_len(len) & sender_crd[vc] >= len))
  & (move = 3 -> (phase = RUN & len >= 1))
  & (move = 4 -> (phase = RUN & len = 0))
  & (move <= 1 -> (vc = 0 & len = 0))
  & (move != 4 -> !tail)
  & (grant_adaptive -> (phase = RUN & !rx[ADAPTIVE].draining & rx[ADAPTIVE].desc_count > 0))
  & (grant_escape -> (phase = RUN & !rx[ESCAPE].draining & rx[ESCAPE].desc_count > 0))
==>
var
  vld      : boolean;
  fvc      : vc_t;
  fhead    : boolean;
  ftail    : boolean;
  flen     : field_t;
  refund   : boolean;
  freed    : array [vc_t] of boolean;
  pulse    : array [vc_t] of boolean;
begin
  -- sender side of the pins
  vld := false;
  fvc := 0;
  fhead := false;
  ftail := false;
  flen := 0;
  if phase != RUN then
    for v : vc_t do
      sender_crd[v] := 0;
    endfor;
    sender_idle();
    clean := true;
  elsif move = 1 then
    vld := true;
    fvc := sender_vc;
    fhead := false;
    flen := 0;
    sender_sent := sender_sent + 1;
    ftail := sender_sent = sender_len;
    sender_crd[fvc] := sender_crd[fvc] - 1;
    if ftail then
      sender_idle();
    endif;
  elsif move = 2 then
    vld := true;
    fvc := vc;
    fhead := true;
    ftail := len = 1;
    flen := len;
    sender_crd[vc] := sender_crd[vc] - 1;
    if len > 1 then
      sender_busy := true;
      sender_vc := vc;
      sender_len := len;
      sender_sent := 1;
    endif;
  elsif move >= 3 then
    vld := true;
    fvc := vc;
    fhead := move = 3;
    if move = 3 then
      ftail := len = 1;
    else
      ftail := tail;
    endif;
    flen := len;
    if sender_crd[vc] > 0 then
      sender_crd[vc] := sender_crd[vc] - 1;
    endif;
    sender_idle();
    clean := false;
  elsif sender_busy then
    -- an idle cycle inside a packet is a bad input as well
    sender_idle();
    clean := false;
  endif;

  -- credit pulses driven this cycle
  for v : vc_t do
    pulse[v] := phase = RUN & rx[v].pending > 0;
  endfor;
  if phase = RUN then
    for v : vc_t do
      if pulse[v] then
        sender_crd[v] := sender_crd[v] + 1;
      endif;
    endfor;
  endif;

  -- receiver
  switch phase
  case IN_RESET:
    phase := WALK;
    walk_count := 0;
  case WALK:
    if walk_count = WALK_CYCLES - 1 then
      phase := RUN;
      rx[ADAPTIVE].pending := ADAPT_CRD;
      rx[ESCAPE].pending := ESC_CRD;
    else
      walk_count := walk_count + 1;
    endif;
  case RUN:
    drain(ADAPTIVE, grant_adaptive, freed[ADAPTIVE]);
    drain(ESCAPE, grant_escape, freed[ESCAPE]);
    receive(vld, fvc, fhead, ftail, flen, refund);
    for v : vc_t do
      if pulse[v] then
        rx[v].pending := rx[v].pending - 1;
        rx[v].balance := rx[v].balance + 1;
      endif;
      if freed[v] then
        rx[v].pending := rx[v].pending + 1;
      endif;
    endfor;
    if refund then
      rx[fvc].pending := rx[fvc].pending + 1;
    endif;
  endswitch;
end;
end;

-- CORE RESET
-- Taken at any edge outside reset. Holding reset longer is the same as
-- taking it again during the walk.
rule "core reset"
  phase != IN_RESET
==>
begin
  phase := IN_RESET;
  walk_count := 0;
  clear_receiver();
end;

-- PROPERTIES
invariant "no credit lost"
  phase != RUN | forall v : vc_t do
    occupancy(v) + rx[v].pending + rx[v].balance = advertised(v)
  endforall;

invariant "sender credits within the advertised amount"
  forall v : vc_t do sender_crd[v] <= advertised(v) endforall;

invariant "sender and receiver agree on credits"
  phase != RUN | forall v : vc_t do sender_crd[v] = rx[v].balance endforall;

invariant "escape reserve never used"
  occupancy(ESCAPE) <= SLOTS - RESERVE;

liveness "escape drains and the sender regains its credits"
  phase = RUN & occupancy(ESCAPE) = 0 & sender_crd[ESCAPE] = ESC_CRD;
