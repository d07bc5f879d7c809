-- Not modelled: more than two flows, PSP and plain TCP framing (every send is
-- TLS with one segment of one sequence unit), descriptor errors (status 3),
-- host resync writes, host context and register reads, the counters, the
-- clearing of the data registers by a core reset (a context write is one
-- access that carries its data), the stop of every flow's admission after a
-- host access has lost two cycles, and the write-back queue (a send writes its
-- context back as it ends). The two flows share one resync set and tell their
-- entries apart by the tag of the flow's upper bits. A run starts after one
-- send of each flow, and the host posts two more sends, one context write of
-- its own and one reset of each domain, so every run ends, and a state that is
-- not quiet and has no rule enabled is a deadlock. With three sends in a run
-- over two flows the model did not finish within the time limit.
--
-- A send that continues the newest send of its flow, which is new, is new as
-- well and goes on at once. Every other send waits for its lookup while a new
-- send of its set is ahead of the tracker, as in the design, so a new send of
-- the other flow waits too.
--
-- The crossing's two timing guarantees are rules here: the core's reset
-- indication lasts until the fabric side has seen it, and the fabric side's
-- guard after a dropped request lasts until the core has seen the request low
-- and the acknowledge has settled.

const
  FLOWS: 2;
  SLOTS: 2;
  CREDITS: 2;
  SENDS: 3;
  WAYS: 2;
  VMAX: 5;

type
  flow_t: scalarset(FLOWS);
  value_t: 0..VMAX;
  slot_t: 0..SLOTS-1;
  nslot_t: 0..SLOTS;
  entry_t: 0..CREDITS-1;
  nentry_t: 0..CREDITS;
  way_t: 0..WAYS-1;
  tag_t: 0..SENDS;
  id_t: 0..3;
  len_t: 1..2;

  ctx_t: record
    seq: value_t;
    iv: value_t;
    r: value_t;
    rem: 0..1;
  end;

  rs_t: record
    valid: boolean;
    flow: flow_t;
    start: value_t;
    len: len_t;
    r: value_t;
  end;

  table_t: array [way_t] of rs_t;

  send_r: record
    valid: boolean;
    flow: flow_t;
    q: value_t;
    len: len_t;
    creq: boolean;
    tag: tag_t;
  end;

  stage_t: enum { S_CTX, S_TRK, S_SEG, S_END };

  slot_r: record
    valid: boolean;
    stage: stage_t;
    flow: flow_t;
    isnew: boolean;
    q: value_t;
    len: len_t;
    creq: boolean;
    tag: tag_t;
    entry: entry_t;
    write: rs_t;
    iv: value_t;
    merged: ctx_t;
  end;

  cpl_state_t: enum { C_RES, C_FULL, C_REL };

  cpl_r: record
    valid: boolean;
    state: cpl_state_t;
    tag: tag_t;
    status: 0..3;
  end;

  op_t: enum { A_CTX, A_CTRL };

  access_r: record
    op: op_t;
    id: id_t;
    flow: flow_t;
    value: ctx_t;
  end;

  fab_t: enum { F_IDLE, F_WAIT, F_REQ };
  core_t: enum { K_IDLE, K_EXEC, K_ACK };
  host_t: enum { H_IDLE, H_WAIT };
  recover_t: enum { R_NONE, R_CTX, R_CTRL };

var
  -- core
  in_reset: boolean;
  valid_bit: boolean;
  ctx_sram: array [flow_t] of ctx_t;
  ctx_live: array [flow_t] of ctx_t;
  table: table_t;
  slot: array [slot_t] of slot_r;
  cpl: array [entry_t] of cpl_r;
  dma: send_r;

  -- register crossing, fabric side (the synchronizers and fields have no reset)
  fab: fab_t;
  req: boolean;
  guard: boolean;
  fields: access_r;
  ack_sync: boolean;
  down_sync: boolean;
  ahb_busy: boolean;
  ahb: access_r;

  -- register crossing, core side
  down: boolean;
  core: core_t;
  ack: boolean;
  req_sync: boolean;
  armed: boolean;
  taken: access_r;
  resp_id: id_t;

  -- host
  host: host_t;
  recover: recover_t;
  fixed: array [flow_t] of boolean;
  href: array [flow_t] of ctx_t;
  sent: tag_t;
  core_resets: 0..1;
  fabric_resets: 0..1;
  rewrites: 0..1;

  -- reference
  ref: array [flow_t] of ctx_t;
  iv_next: array [flow_t] of value_t;
  last_tag: tag_t;
  effect: array [id_t] of boolean;
  cut_off: boolean;

function add1(a: value_t): value_t;
begin
  return (a = VMAX ? VMAX : a + 1);
end;

-- a new send of one unit: advance the context and give the resync entry
-- for a record that starts in it
procedure track(f: flow_t; var c: ctx_t; len: len_t; var w: rs_t);
begin
  undefine w;
  w.valid := false;
  if c.rem = 0 then
    w.valid := true;
    w.flow := f;
    w.start := c.seq;
    w.len := len;
    w.r := c.r;
    c.rem := len - 1;
  else
    c.rem := 0;
  end;
  if c.rem = 0 then
    c.r := add1(c.r);
  end;
  c.seq := add1(c.seq);
  c.iv := add1(c.iv);
end;

procedure lookup(t: table_t; f: flow_t; q: value_t; var hit: boolean; var r: value_t);
begin
  hit := false;
  undefine r;
  for w: way_t do
    if !hit & t[w].valid & t[w].flow = f & q >= t[w].start & q < t[w].start + t[w].len then
      hit := true;
      r := t[w].r;
    end;
  end;
end;

function slots_used(): nslot_t;
var
  n: nslot_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function entries_used(): nentry_t;
var
  n: nentry_t;
begin
  n := 0;
  for e: entry_t do
    if cpl[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function first(st: stage_t): nslot_t;
var
  n: nslot_t;
begin
  n := SLOTS;
  for s: slot_t do
    if n = SLOTS & slot[s].valid & slot[s].stage = st then
      n := s;
    end;
  end;
  return n;
end;

function holds(f: flow_t): boolean;
begin
  return exists s: slot_t do slot[s].valid & slot[s].flow = f endexists;
end;

-- A send continues the newest earlier send of its flow when that send is new and ends where this one
-- starts; it is then new too and needs no lookup.
function continues(s: slot_t): boolean;
var
  found: boolean;
  p: slot_t;
begin
  found := false;
  for o: slot_t do
    if o < s & slot[o].valid & slot[o].flow = slot[s].flow then
      p := o;
      found := true;
    end;
  end;
  return found & slot[p].isnew & slot[p].q + slot[p].len = slot[s].q;
end;

procedure push_cpl(e: entry_t; status: 0..3);
begin
  if !cpl[e].valid | cpl[e].state != C_RES then
    error "completion for an entry that is not reserved";
  end;
  cpl[e].state := C_FULL;
  cpl[e].status := status;
end;

procedure release_cpl(e: entry_t);
begin
  if !cpl[e].valid | cpl[e].state != C_RES then
    error "credit returned for an entry that is not reserved";
  end;
  cpl[e].state := C_REL;
end;

procedure pop_cpl();
begin
  for e: entry_t do
    if e < CREDITS - 1 then
      cpl[e] := cpl[e + 1];
    end;
  end;
  undefine cpl[CREDITS - 1];
  cpl[CREDITS - 1].valid := false;
  for s: slot_t do
    if slot[s].valid then
      slot[s].entry := slot[s].entry - 1;
    end;
  end;
end;

procedure free_slot(s: slot_t);
begin
  for t: slot_t do
    if t >= s & t < SLOTS - 1 then
      slot[t] := slot[t + 1];
    end;
  end;
  undefine slot[SLOTS - 1];
  slot[SLOTS - 1].valid := false;
end;

procedure clear_core();
begin
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  end;
  for e: entry_t do
    undefine cpl[e];
    cpl[e].valid := false;
  end;
  undefine dma;
  dma.valid := false;
  valid_bit := false;
  for f: flow_t do
    ctx_live[f] := ctx_sram[f];
  end;
  core := K_IDLE;
  ack := false;
  armed := false;
  undefine taken;
  undefine resp_id;
end;

-- Access ids are only compared, so the ids held move up by one as a new access takes id 0, and
-- states that differ only in their numbering are one.
procedure renumber();
var
  moved: array [id_t] of boolean;
begin
  if !isundefined(fields.id) then
    fields.id := (fields.id + 1) % 4;
  end;
  if !isundefined(taken.id) then
    taken.id := (taken.id + 1) % 4;
  end;
  if !isundefined(resp_id) then
    resp_id := (resp_id + 1) % 4;
  end;
  for i: id_t do
    moved[(i + 1) % 4] := effect[i];
  end;
  effect := moved;
end;

procedure answer(failed: boolean);
begin
  if host != H_WAIT then
    error "register response without its access";
  end;
  if !failed then
    assert effect[ahb.id] "access answered without taking effect";
    if ahb.op = A_CTX & recover = R_CTX then
      fixed[ahb.flow] := true;
      if forall f: flow_t do fixed[f] endforall then
        recover := R_CTRL;
      end;
    elsif ahb.op = A_CTRL & recover = R_CTRL then
      recover := R_NONE;
    end;
  end;
  effect[ahb.id] := false;
  ahb_busy := false;
  undefine ahb;
  fab := F_IDLE;
  host := H_IDLE;
end;

-- the request falls and the guard holds off the next one
procedure drop_request();
begin
  req := false;
  guard := true;
end;

function quiet(): boolean;
begin
  return sent = SENDS & !dma.valid & slots_used() = 0 & entries_used() = 0
    & !in_reset & !down & !down_sync & host = H_IDLE & recover = R_NONE
    & fab = F_IDLE & !guard & core = K_IDLE & !ack & !ack_sync & !req
    & !req_sync & armed;
end;

-- Each flow has sent one unit before the run: flow m all of its record 0, the other flow the first
-- unit of its record 1, which is two units long. A new record of flow m then replaces the other
-- flow's entry, and the other flow's next send ends its record without an entry. The credit of the
-- later of the two sends is still held by its place in the completion queue.
ruleset m: flow_t do
startstate
begin
  in_reset := false;
  for f: flow_t do
    ctx_sram[f].seq := 1;
    ctx_sram[f].iv := 1;
    ctx_sram[f].r := 1;
    ctx_sram[f].rem := (f = m ? 0 : 1);
    table[f = m ? 0 : 1].valid := true;
    table[f = m ? 0 : 1].flow := f;
    table[f = m ? 0 : 1].start := 0;
    table[f = m ? 0 : 1].len := (f = m ? 1 : 2);
    table[f = m ? 0 : 1].r := (f = m ? 0 : 1);
  end;
  clear_core();
  cpl[0].valid := true;
  cpl[0].state := C_REL;
  cpl[0].tag := 1;
  valid_bit := true;
  armed := true;
  down := false;
  req_sync := false;

  fab := F_IDLE;
  req := false;
  guard := false;
  undefine fields;
  ack_sync := false;
  down_sync := false;
  ahb_busy := false;
  undefine ahb;

  host := H_IDLE;
  recover := R_NONE;
  for f: flow_t do
    fixed[f] := false;
  end;
  href := ctx_sram;
  sent := 1;
  core_resets := 0;
  fabric_resets := 0;
  rewrites := 0;

  ref := ctx_sram;
  for f: flow_t do
    iv_next[f] := 1;
  end;
  last_tag := 0;
  for i: id_t do
    effect[i] := false;
  end;
  cut_off := false;
end;
end;

-- host

-- new sends ask for no completion, retransmissions do
ruleset f: flow_t; back: 0..2; len: len_t do
rule "host send"
  sent < SENDS & !dma.valid & back <= href[f].seq & (len = 1 | (back = 0 & href[f].rem = 0))
==>
var
  w: rs_t;
begin
  sent := sent + 1;
  dma.valid := true;
  dma.flow := f;
  dma.q := href[f].seq - back;
  dma.len := len;
  dma.creq := back > 0;
  dma.tag := sent;
  if back = 0 then
    track(f, href[f], len, w);
  else
    href[f].iv := add1(href[f].iv);
  end;
end;
end;

ruleset f: flow_t do
rule "host register access"
  host = H_IDLE & (recover = R_CTRL | (recover = R_CTX & !fixed[f]) | (recover = R_NONE & rewrites = 0))
==>
begin
  if recover = R_NONE then
    rewrites := 1;
  end;
  renumber();
  undefine ahb;
  ahb.op := (recover = R_CTRL ? A_CTRL : A_CTX);
  ahb.id := 0;
  if ahb.op = A_CTX then
    ahb.flow := f;
    ahb.value := href[f];
  end;
  effect[0] := false;
  ahb_busy := true;
  host := H_WAIT;
end;
end;

rule "core reset"
  core_resets = 0 & !in_reset
==>
begin
  core_resets := 1;
  in_reset := true;
  down := true;
  clear_core();
  recover := R_CTX;
  for f: flow_t do
    fixed[f] := false;
  end;
end;

rule "core reset release"
  in_reset
==>
begin
  in_reset := false;
end;

-- the fabric reset leaves the synchronizers and the request fields alone
rule "fabric reset"
  fabric_resets = 0
==>
begin
  fabric_resets := 1;
  if ahb_busy then
    ahb_busy := false;
    undefine ahb;
    host := H_IDLE;
  end;
  fab := F_IDLE;
  drop_request();
end;

-- register crossing, fabric side

rule "fabric takes an access"
  ahb_busy & fab = F_IDLE
==>
begin
  if down_sync then
    cover "access answered with error in core reset" true;
    answer(true);
  else
    fab := F_WAIT;
  end;
end;

rule "fabric raises the request"
  fab = F_WAIT & !down_sync & !ack_sync & !guard
==>
begin
  fields := ahb;
  cut_off := false;
  req := true;
  fab := F_REQ;
end;

-- covers the core's reaction and both synchronizers
rule "guard ends"
  guard & !req_sync & ack = ack_sync & core != K_ACK
==>
begin
  guard := false;
end;

rule "acknowledge reaches fabric"
  ack != ack_sync
==>
begin
  ack_sync := ack;
  if ack then
    if fab = F_REQ then
      assert resp_id = fields.id "an old acknowledge answered a new access";
      answer(false);
      req := false;
    elsif !guard then
      error "unexpected acknowledge";
    end;
  elsif fab = F_REQ then
    error "acknowledge withdrawn";
  end;
end;

-- a core reset cuts off the access in progress
rule "reset indication reaches fabric"
  down != down_sync
==>
begin
  down_sync := down;
  if down & (fab = F_WAIT | fab = F_REQ) then
    cover "access cut off by a core reset" req;
    cut_off := req;
    answer(true);
    drop_request();
  end;
end;

-- register crossing, core side

rule "request reaches core"
  req != req_sync
==>
begin
  req_sync := req;
  if req & core = K_ACK then
    error "request raised before the acknowledge fell";
  end;
  if !req & !in_reset then
    armed := true;
  end;
end;

-- also covers the fall of a cut-off request on its way back to the core
rule "core reset indication ends"
  !in_reset & down & down_sync & !req_sync & armed
==>
begin
  down := false;
end;

rule "core arms after its reset"
  !in_reset & !armed & !req_sync
==>
begin
  armed := true;
end;

-- a request is taken only after it was seen low
rule "core takes a request"
  !in_reset & !down & core = K_IDLE & req_sync & armed
==>
begin
  taken := fields;
  armed := false;
  core := K_EXEC;
end;

-- a request that fell before the access finished abandons the acknowledge
rule "core performs a register access"
  !in_reset & core = K_EXEC & (taken.op = A_CTRL | !holds(taken.flow))
==>
var
  f: flow_t;
begin
  if taken.op = A_CTRL then
    valid_bit := true;
  else
    f := taken.flow;
    cover "context written while a send of the other flow is in flight" slots_used() > 0;
    ctx_sram[f] := taken.value;
    ctx_live[f] := taken.value;
    ref[f] := taken.value;
    -- a context write starts a new key
    iv_next[f] := taken.value.iv;
  end;
  assert !(cut_off & taken.id = fields.id) "access took effect after its error response";
  effect[taken.id] := true;
  if armed | !req_sync then
    cover "abandoned access finished without acknowledge" true;
    core := K_IDLE;
    undefine taken;
  else
    resp_id := taken.id;
    ack := true;
    core := K_ACK;
  end;
end;

rule "core releases the acknowledge"
  !in_reset & core = K_ACK & !req_sync
==>
begin
  ack := false;
  core := K_IDLE;
  undefine taken;
  undefine resp_id;
end;

-- sends

-- a send is admitted once every earlier send has taken its context
rule "admit"
  !in_reset & dma.valid & entries_used() < CREDITS
  & (!valid_bit | slots_used() < SLOTS)
  & first(S_CTX) = SLOTS
  & !(core = K_EXEC & taken.op = A_CTX & taken.flow = dma.flow)
==>
var
  e: entry_t;
  s: slot_t;
begin
  e := entries_used();
  cpl[e].valid := true;
  cpl[e].state := C_RES;
  cpl[e].tag := dma.tag;
  if !valid_bit then
    cover "send consumed while the context is invalid" true;
    push_cpl(e, 2);
  else
    s := slots_used();
    slot[s].valid := true;
    slot[s].stage := S_CTX;
    slot[s].flow := dma.flow;
    slot[s].q := dma.q;
    slot[s].len := dma.len;
    slot[s].creq := dma.creq;
    slot[s].tag := dma.tag;
    slot[s].entry := e;
  end;
  undefine dma;
  dma.valid := false;
end;

-- a retransmission looks the table up only once every earlier send has passed the tracker
rule "context and resync lookup"
  !in_reset & first(S_CTX) < SLOTS
  & (continues(first(S_CTX)) | first(S_TRK) = SLOTS)
==>
var
  s: slot_t;
  f: flow_t;
  c: ctx_t;
  w: rs_t;
  t: table_t;
  hit: boolean;
  r: value_t;
  rhit: boolean;
  rr: value_t;
begin
  s := first(S_CTX);
  f := slot[s].flow;
  c := ctx_live[f];
  assert c = ref[f] "send did not see the newest context";
  assert !continues(s) | slot[s].q = c.seq "send taken as new is a retransmission";
  slot[s].iv := c.iv;
  slot[s].isnew := slot[s].q = c.seq;
  if slot[s].isnew then
    track(f, c, slot[s].len, w);
    slot[s].write := w;
    slot[s].merged := c;
    ctx_live[f] := c;
    ref[f] := c;
    slot[s].stage := S_TRK;
  else
    lookup(table, f, slot[s].q, hit, r);
    t := table;
    for o: slot_t do
      if o < s & slot[o].valid & slot[o].stage = S_TRK & slot[o].write.valid then
        t[slot[o].write.r % WAYS] := slot[o].write;
      end;
    end;
    lookup(t, f, slot[s].q, rhit, rr);
    assert hit = rhit & (!hit | r = rr) "lookup missed an entry of an earlier send";
    if hit then
      cover "resync hit" true;
      cover "resync hit after a new send of the other flow"
        exists o: slot_t do o < s & slot[o].valid & slot[o].flow != f & slot[o].isnew endexists;
      c.iv := add1(c.iv);
      slot[s].merged := c;
      ctx_live[f] := c;
      ref[f] := c;
      slot[s].stage := S_SEG;
    else
      cover "resync miss" true;
      push_cpl(slot[s].entry, 1);
      free_slot(s);
    end;
  end;
end;

rule "tracker"
  !in_reset & first(S_TRK) < SLOTS
==>
var
  s: slot_t;
begin
  s := first(S_TRK);
  if slot[s].write.valid then
    table[slot[s].write.r % WAYS] := slot[s].write;
  end;
  undefine slot[s].write;
  slot[s].stage := S_SEG;
end;

rule "segment"
  !in_reset & first(S_SEG) < SLOTS
==>
var
  s: slot_t;
begin
  s := first(S_SEG);
  assert slot[s].iv >= iv_next[slot[s].flow] "iv used twice";
  iv_next[slot[s].flow] := add1(slot[s].iv);
  slot[s].stage := S_END;
end;

rule "end of send"
  !in_reset & slot[0].valid & slot[0].stage = S_END
==>
begin
  ctx_sram[slot[0].flow] := slot[0].merged;
  if slot[0].creq then
    push_cpl(slot[0].entry, 0);
  else
    release_cpl(slot[0].entry);
  end;
  free_slot(0);
end;

rule "completion leaves"
  !in_reset & cpl[0].valid & cpl[0].state != C_RES
==>
begin
  if cpl[0].state = C_FULL then
    assert cpl[0].tag > last_tag "completions out of order";
    last_tag := cpl[0].tag;
  end;
  pop_cpl();
end;

rule "idle"
  quiet()
==>
begin
end;

cover "admission waits for a credit" dma.valid & entries_used() = CREDITS & !in_reset;
cover "context write waits for a send" core = K_EXEC & taken.op = A_CTX & holds(taken.flow);
cover "core reset with a segment sent and its write-back pending"
  in_reset & exists f: flow_t do ctx_sram[f].iv != ref[f].iv endexists;
cover "new send of the other flow waits for the resync set"
  !in_reset & first(S_CTX) < SLOTS & first(S_TRK) < SLOTS
  & slot[first(S_CTX)].flow != slot[first(S_TRK)].flow
  & slot[first(S_CTX)].q = ctx_live[slot[first(S_CTX)].flow].seq & !continues(first(S_CTX));

invariant "every send in flight owns a reserved completion"
  forall s: slot_t do
    !slot[s].valid | (cpl[slot[s].entry].valid & cpl[slot[s].entry].state = C_RES)
  endforall;

invariant "slots own distinct completions"
  forall s: slot_t do forall t: slot_t do
    s >= t | !slot[s].valid | !slot[t].valid | slot[s].entry < slot[t].entry
  endforall endforall;

invariant "no lost update"
  forall f: flow_t do in_reset | holds(f) | ctx_sram[f] = ctx_live[f] endforall;

invariant "request fields held while requested"
  !req | !isundefined(fields.id);

invariant "one side owns the handshake"
  !(req & ack & core = K_IDLE);
