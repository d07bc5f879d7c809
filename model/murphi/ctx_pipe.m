-- Not modelled: the header store (its entries never feed the context), the
-- resync lookup (a retransmission's working state stays in its own slot),
-- segment delivery, host context reads, tracker stalls (a send is cut and
-- tracked at one segment a cycle), and the settle cycles and spaced admission
-- of a host access. Two banks stand for the eight. The main flow shares its
-- bank with one other flow and the third flow has the other bank, so a read
-- of the main flow's bank can hold its entries while the third flow's pass.
-- The queue has two entries, the design four. A late slot goes to the queue
-- oldest first, where the design picks the lowest slot number, which only
-- orders different flows against each other. Without a send on the input
-- register the queue may prefer either bank, since the design keys its choice
-- on the flow of the last descriptor. Only the main flow takes host writes
-- while the context valid bit is set, retransmissions and two-segment sends,
-- and the other two flows carry new one-segment sends. Counters count modulo
-- three, so a context that is off by a multiple of three is not seen.
--
-- The main flow stands for a TLS flow, whose slot is final only after
-- tracking and goes to the queue as a late slot from the next cycle on. A
-- one-segment send of another flow offers its context in the cycle its cut
-- ends, which stands for its stage-4 hand-over, unless the send at decode
-- takes it over. If the queue is full or another slot goes first, it waits as
-- a late slot too. While a host access waits, a final slot of its flow goes
-- ahead of every other hand-over.
--
-- A core reset loses the slots, the queue, the input register, the tracker's
-- record state and a host access in progress, and clears the context valid
-- bit. The banks keep their contents, which become the reference, because the
-- updates of lost write-backs are lost by design, and a bank entry is not
-- judged until the host has rewritten it. While the bit is clear a
-- send is consumed without a read or a slot. The host then writes every flow's
-- context once and sets the bit. The IV, IPv4 ID and record number that the
-- sends before the reset reached stay in the reference, so a send that started
-- from a context the host has not rewritten would be seen to repeat one.
--
-- The record number takes its own way. The bypass gives a send only a first
-- value for its slot. The tracker, which here is the cutter, gives the send its
-- record number as it starts: the final one of the last send it tracked when
-- that was a new send of the same flow, else the one in the send's slot. A new
-- send's final record number goes into the slot of every send of its flow as
-- its tracking ends, and a slot that has taken it keeps it over its own first
-- value. A slot hands its context to the queue only after its own tracking has
-- ended, with the record number from the slot, so the tracker never has to
-- write a queue entry: every entry of a flow is older than the send being
-- tracked, whose slot is still held.

const
  FLOWS: 3;
  SLOTS: 3;
  MOD: 3;
  SEGS: 2;
  HOLD: 2;
  WAIT: 4;
  QUEUE: 2;

type
  flow_t: scalarset(FLOWS);
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  value_t: 0..MOD-1;
  seg_t: 1..SEGS;
  cut_t: 0..SEGS;
  offer_t: enum { O_NONE, O_NEW1, O_NEW2, O_RETX };
  entry_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  bank_t: 0..1;

  stage_t: enum { S_SEL, S_BYP, S_CQ, S_CUT, S_DONE };
  wb_t: enum { WB_NONE, WB_WAITING, WB_HANDED, WB_DROPPED };

  ctx_t: record
    seq: value_t;
    ipid: value_t;
    iv: value_t;
    rec: value_t;
  end;

  -- slots are kept in age order, slot 0 the oldest
  slot_r: record
    valid: boolean;
    flow: flow_t;
    posted_new: boolean;
    segs: seg_t;
    stage: stage_t;
    matched: boolean;
    src: slot_t;
    rdata: ctx_t;
    have: boolean;
    inctx: ctx_t;
    isnew: boolean;
    cut: cut_t;
    merged: ctx_t;
    wb: wb_t;
    rec: value_t;
    rec_written: boolean;
  end;

  slots_t: array [slot_t] of slot_r;

  -- a write-back handed over by its slot, which is then freed; stale marks
  -- one that a core reset left in place
  entry_r: record
    valid: boolean;
    flow: flow_t;
    data: ctx_t;
    stale: boolean;
  end;

  -- kept in age order, entry 0 the oldest
  queue_t: array [entry_t] of entry_r;

  input_r: record
    valid: boolean;
    flow: flow_t;
    isnew: boolean;
    segs: seg_t;
  end;

var
  bank: array [flow_t] of bank_t;
  mem: array [flow_t] of ctx_t;
  slot: slots_t;
  queue: queue_t;
  inq: input_r;
  host_busy: boolean;
  host_flow: flow_t;
  host_wait: 0..WAIT;

  -- context valid bit, and the flows the host has written since the reset
  valid_bit: boolean;
  rewritten: array [flow_t] of boolean;

  -- the flow that takes host writes and retransmissions, the others carry
  -- new one-segment sends only
  main: flow_t;

  -- the last send tracked, and its final record number when it was new
  tracked_valid: boolean;
  tracked_flow: flow_t;
  tracked_new: boolean;
  tracked_rec: value_t;

  -- reference
  ref: array [flow_t] of ctx_t;
  next_iv: array [flow_t] of value_t;
  next_id: array [flow_t] of value_t;
  last_rec: array [flow_t] of value_t;

function add(a: value_t; b: 0..MOD): value_t;
begin
  return (a + b) % MOD;
end;

-- a new send of two segments crosses one record boundary
procedure advance(var c: ctx_t; isnew: boolean; segs: seg_t; undo: boolean);
var
  step: 0..MOD;
  records: 0..MOD;
begin
  step := (undo ? MOD - segs : segs);
  records := (undo ? MOD - (segs - 1) : segs - 1);
  if isnew then
    c.seq := add(c.seq, step);
    c.rec := add(c.rec, records);
  end;
  c.ipid := add(c.ipid, step);
  c.iv := add(c.iv, step);
end;

procedure host_value(var c: ctx_t);
begin
  c.seq := add(c.seq, 2);
  c.ipid := add(c.ipid, 2);
  c.iv := add(c.iv, 2);
  c.rec := add(c.rec, 2);
end;

function used(): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_flow(f: flow_t): boolean;
begin
  return exists s: slot_t do slot[s].valid & slot[s].flow = f endexists;
end;

function pending(o: slot_r): boolean;
begin
  return o.valid & (o.wb = WB_NONE | o.wb = WB_WAITING);
end;

function queued(q: queue_t; f: flow_t): boolean;
begin
  return exists e: entry_t do q[e].valid & q[e].flow = f endexists;
end;

function fill(q: queue_t): fill_t;
var
  n: fill_t;
begin
  n := 0;
  for e: entry_t do
    if q[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- work left in the engine, which every cycle without a new send or host
-- request must lower, so the engine drains from every state
function work(): 0..64;
var
  w: 0..64;
begin
  w := (host_busy ? 1 : 0) + (inq.valid ? 9 + inq.segs : 0) + fill(queue);
  for s: slot_t do
    if slot[s].valid then
      switch slot[s].stage
      case S_SEL: w := w + 7 + slot[s].segs;
      case S_BYP: w := w + 6 + slot[s].segs;
      case S_CQ: w := w + 5 + slot[s].segs;
      case S_CUT: w := w + 4 + slot[s].segs - slot[s].cut;
      case S_DONE: w := w + 2;
      end;
    end;
  end;
  return w;
end;

function admit_ok(): boolean;
begin
  return inq.valid & used() < SLOTS & !(host_busy & (inq.flow = host_flow | host_wait >= HOLD));
end;

-- newest slot of flow f older than slot r whose write-back is not issued
procedure newest(o: slots_t; f: flow_t; r: count_t; var found: boolean; var src: slot_t);
begin
  found := false;
  for t: slot_t do
    if t < r & pending(o[t]) & o[t].flow = f then
      src := t;
      found := true;
    end;
  end;
end;

-- context a send must see: the reference less the advances of this send
-- and of every younger send of its flow
function expected(s: slot_t): ctx_t;
var
  c: ctx_t;
begin
  c := ref[slot[s].flow];
  for t: slot_t do
    if t >= s & slot[t].valid & slot[t].flow = slot[s].flow then
      advance(c, slot[t].posted_new, slot[t].segs, true);
    end;
  end;
  return c;
end;

-- a retransmission repeats the segment two bytes back
function template_seq(s: slot_t): value_t;
var
  c: ctx_t;
begin
  c := expected(s);
  return (slot[s].posted_new ? c.seq : add(c.seq, MOD - 2));
end;

procedure shift(var c: ctx_t; d: ctx_t);
begin
  if !isundefined(c.seq) then
    c.seq := add(c.seq, MOD - d.seq);
    c.ipid := add(c.ipid, MOD - d.ipid);
    c.iv := add(c.iv, MOD - d.iv);
    c.rec := add(c.rec, MOD - d.rec);
  end;
end;

procedure shift_value(var v: value_t; d: value_t);
begin
  if !isundefined(v) then
    v := add(v, MOD - d);
  end;
end;

-- Every rule depends only on differences between the counters of one flow,
-- so each flow's counters are stored relative to its bank entry. This keeps
-- the state count independent of the counter values.
procedure normalize();
var
  d: ctx_t;
begin
  for f: flow_t do
    d := mem[f];
    if d.seq != 0 | d.ipid != 0 | d.iv != 0 | d.rec != 0 then
      shift(mem[f], d);
      shift(ref[f], d);
      for s: slot_t do
        if slot[s].valid & slot[s].flow = f then
          shift(slot[s].rdata, d);
          shift(slot[s].inctx, d);
          shift(slot[s].merged, d);
          shift_value(slot[s].rec, d.rec);
        end;
      end;
      for e: entry_t do
        if queue[e].valid & queue[e].flow = f then
          shift(queue[e].data, d);
        end;
      end;
      if tracked_valid & tracked_flow = f then
        shift_value(tracked_rec, d.rec);
      end;
      shift_value(next_iv[f], d.iv);
      shift_value(next_id[f], d.ipid);
      shift_value(last_rec[f], d.rec);
    end;
  end;
end;

-- drop freed slots and renumber the bypass links
procedure compact();
var
  o: slots_t;
  map: array [slot_t] of slot_t;
  n: count_t;
begin
  o := slot;
  n := 0;
  for s: slot_t do
    if o[s].valid then
      map[s] := n;
      n := n + 1;
    end;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  end;
  for s: slot_t do
    if o[s].valid then
      slot[map[s]] := o[s];
      if !isundefined(o[s].src) then
        assert o[o[s].src].valid "bypass source freed before its context was taken";
        slot[map[s]].src := map[o[s].src];
      end;
    end;
  end;
end;

-- a waiting slot of a flow that has a younger slot, whose write-back is dropped
function superseded(o: slots_t; s: slot_t): boolean;
begin
  return exists t: slot_t do t > s & o[t].valid & o[t].flow = o[s].flow endexists;
end;

procedure remove(var q: queue_t; e: entry_t);
begin
  for d: entry_t do
    if d >= e & d < QUEUE - 1 then
      q[d] := q[d + 1];
    end;
  end;
  undefine q[QUEUE - 1];
  q[QUEUE - 1].valid := false;
end;

procedure clear_tracker();
begin
  tracked_valid := false;
  undefine tracked_flow;
  undefine tracked_new;
  undefine tracked_rec;
end;

ruleset m: flow_t; lone: flow_t do
startstate
begin
  main := m;
  for f: flow_t do
    bank[f] := (f = lone ? 1 : 0);
    mem[f].seq := 0;
    mem[f].ipid := 0;
    mem[f].iv := 0;
    mem[f].rec := 0;
    ref[f] := mem[f];
    undefine next_iv[f];
    undefine next_id[f];
    undefine last_rec[f];
    rewritten[f] := false;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  end;
  for e: entry_t do
    undefine queue[e];
    queue[e].valid := false;
  end;
  undefine inq;
  inq.valid := false;
  host_busy := false;
  undefine host_flow;
  host_wait := 0;
  valid_bit := true;
  clear_tracker();
end;
end;

-- idle_bank is the bank that the queue avoids while no send waits on the input register
ruleset af: flow_t; offer: offer_t; host: boolean; idle_bank: bank_t do
rule "cycle"
  (af = main | offer = O_NEW1)
  & (offer != O_NONE | af = main)
  & (!host | valid_bit & !host_busy)
  & (!inq.valid | idle_bank = 0)
  & (offer = O_NONE | !inq.valid | admit_ok())
==>
var
  old: slots_t;
  oldq: queue_t;
  read: boolean;
  admitted: boolean;
  consumed: boolean;
  forward: boolean;
  wslot: slot_t;
  wdata: ctx_t;
  dropped: boolean;
  dslot: slot_t;
  ddata: ctx_t;
  fin: boolean;
  fslot: slot_t;
  fdata: ctx_t;
  head: slot_t;
  cur: slot_t;
  found: boolean;
  v: value_t;
  f: flow_t;
  n: count_t;
  hit: boolean;
  qhit: boolean;
  open: boolean;
  room: fill_t;
  before: 0..64;
  w: ctx_t;
  avoid: bank_t;
  pick: entry_t;
  fone: boolean;
  direct: boolean;
begin
  before := work();
  old := slot;
  oldq := queue;
  admitted := admit_ok() & valid_bit;
  consumed := admit_ok() & !valid_bit;
  hit := false;
  qhit := false;
  if admitted then
    hit := exists t: slot_t do pending(old[t]) & old[t].flow = inq.flow endexists;
    qhit := !hit & queued(oldq, inq.flow);
    cover "read skipped on a hit at decode" hit;
    cover "read skipped on a queued write-back" qhit;
  end;
  read := admitted & !hit & !qhit;
  forward := false;
  dropped := false;
  fin := false;

  -- host context write, after the send reads and ahead of the write-backs, once no slot and no queue
  -- entry holds its flow; the write-backs wait while it is open
  open := host_busy & !holds_flow(host_flow) & !queued(oldq, host_flow);
  cover "host write waits for a send of its flow" host_busy & holds_flow(host_flow);
  cover "host write waits for a queued write-back of its flow"
    host_busy & !holds_flow(host_flow) & queued(oldq, host_flow);
  if open & read then
    host_wait := host_wait + 1;
    assert host_wait < WAIT "host write starved";
    cover "host write waits for the bank" true;
    cover "admission held for a host write" host_wait = HOLD;
  end;
  if open & !read then
    f := host_flow;
    host_value(ref[f]);
    mem[f] := ref[f];
    undefine next_iv[f];
    undefine next_id[f];
    undefine last_rec[f];
    if !valid_bit then
      cover "context rewritten after a core reset" true;
      rewritten[f] := true;
    end;
    host_busy := false;
    undefine host_flow;
    host_wait := 0;
    clear_tracker();
  end;

  -- write-back queue: the oldest entry outside the bank of the send on the input register, else the
  -- oldest; a read of the entry's bank blocks it
  cover "queued write-back waits for a read" oldq[0].valid & read;
  cover "two queued write-backs of one flow" oldq[0].valid & oldq[1].valid & oldq[0].flow = oldq[1].flow;
  if oldq[0].valid & !open then
    avoid := (inq.valid ? bank[inq.flow] : idle_bank);
    pick := 0;
    found := false;
    for d: entry_t do
      if !found & oldq[d].valid & bank[oldq[d].flow] != avoid then
        pick := d;
        found := true;
      end;
    end;
    if !read | bank[oldq[pick].flow] != bank[inq.flow] then
      cover "younger entry of the other bank written past a blocked one" read & pick > 0;
      f := oldq[pick].flow;
      if oldq[pick].stale then
        assert !valid_bit & !rewritten[f] "write-back from before a core reset landed on a rewritten context";
      end;
      mem[f] := oldq[pick].data;
      remove(queue, pick);
    end;
  end;

  -- a waiting slot of a flow that has a younger slot drops its write-back and forwards its context
  for s: slot_t do
    if old[s].valid & old[s].wb = WB_WAITING & superseded(old, s) then
      assert !dropped "two write-backs dropped in one cycle";
      cover "write-back dropped in its slot" true;
      dslot := s;
      ddata := old[s].merged;
      ddata.rec := old[s].rec;
      slot[s].wb := WB_DROPPED;
      dropped := true;
    end;
  end;

  -- cutter, one segment a cycle
  found := false;
  for s: slot_t do
    if old[s].valid & old[s].stage = S_CUT then
      cur := s;
      found := true;
    end;
  end;
  if !found then
    for s: slot_t do
      if !found & old[s].valid & old[s].stage = S_CQ then
        cur := s;
        found := true;
      end;
    end;
    if found then
      alias c: slot[cur] do
        assert c.have "cut started without a context";
        c.isnew := template_seq(cur) = c.inctx.seq;
        if c.isnew & tracked_valid & tracked_new & tracked_flow = c.flow then
          cover "record number kept by the tracker" true;
          c.inctx.rec := tracked_rec;
        else
          c.inctx.rec := c.rec;
        end;
        assert c.inctx = expected(cur) "send did not see the newest context";
        assert forall t: slot_t do t >= cur | old[t].stage = S_DONE endforall
          "sends cut out of order";
        cover "retransmission cut" !c.isnew;
        if c.isnew then
          if !isundefined(last_rec[c.flow]) then
            assert (c.inctx.rec + MOD - last_rec[c.flow]) % MOD < (MOD + 1) / 2
              "record number of a new send went backwards";
          end;
          last_rec[c.flow] := c.inctx.rec;
        end;
        c.merged := c.inctx;
        c.cut := 0;
        c.stage := S_CUT;
      end;
    end;
  end;
  if found then
    alias c: slot[cur] do
      v := add(c.inctx.iv, c.cut);
      assert isundefined(next_iv[c.flow]) | v = next_iv[c.flow] "psp iv used out of turn";
      next_iv[c.flow] := add(v, 1);
      v := add(c.inctx.ipid, c.cut);
      assert isundefined(next_id[c.flow]) | v = next_id[c.flow] "ipv4 id used out of turn";
      next_id[c.flow] := add(v, 1);
      c.merged.ipid := add(c.merged.ipid, 1);
      c.merged.iv := add(c.merged.iv, 1);
      c.cut := c.cut + 1;
      if c.cut = c.segs then
        if c.isnew then
          c.merged.seq := add(c.inctx.seq, c.segs);
          c.merged.rec := add(c.inctx.rec, c.segs - 1);
          for t: slot_t do
            if slot[t].valid & slot[t].flow = c.flow then
              slot[t].rec := c.merged.rec;
              slot[t].rec_written := true;
            end;
          end;
          tracked_rec := c.merged.rec;
        else
          undefine tracked_rec;
        end;
        tracked_valid := true;
        tracked_flow := c.flow;
        tracked_new := c.isnew;
        c.stage := S_DONE;
        c.wb := WB_WAITING;
        fin := true;
        fone := c.segs = 1;
        fslot := cur;
        fdata := c.merged;
        undefine c.posted_new;
        undefine c.segs;
        undefine c.have;
        undefine c.inctx;
        undefine c.isnew;
        undefine c.cut;
      end;
    end;
  end;

  -- one hand-off a cycle: the host's flow, the stage-4 result, the oldest late slot
  found := false;
  if host_busy then
    for s: slot_t do
      if !found & old[s].valid & old[s].wb = WB_WAITING & !superseded(old, s) & old[s].flow = host_flow then
        head := s;
        found := true;
      end;
    end;
  end;

  -- the send at decode takes over a result that it hits
  direct := fin & fone & slot[fslot].flow != main & !superseded(old, fslot)
    & !(admitted & hit & inq.flow = slot[fslot].flow);
  cover "stage-4 result taken over at decode" fin & fone & slot[fslot].flow != main & admitted & hit
    & inq.flow = slot[fslot].flow;
  if !found & direct then
    head := fslot;
    found := true;
  end;
  cover "final slot of a waiting host access handed ahead of a stage-4 result" direct & found & head != fslot;

  for s: slot_t do
    if !found & old[s].valid & old[s].wb = WB_WAITING & !superseded(old, s) then
      head := s;
      found := true;
    end;
  end;

  if found then
    room := fill(queue);
    if room < QUEUE then
      cover "write-back handed to the queue" true;
      cover "write-back handed behind an entry of its flow" queued(oldq, slot[head].flow);
      cover "late slot handed over" !(fin & head = fslot);
      w := slot[head].merged;
      w.rec := slot[head].rec;
      queue[room].valid := true;
      queue[room].flow := slot[head].flow;
      queue[room].data := w;
      queue[room].stale := false;
      slot[head].wb := WB_HANDED;
      forward := true;
      wslot := head;
      wdata := w;
    end;
  end;
  cover "stage-4 result misses its hand-over" direct & !(forward & wslot = fslot);
  assert !(host_busy & forward & slot[wslot].flow != host_flow & exists t: slot_t do
           old[t].valid & old[t].wb = WB_WAITING & !superseded(old, t) & old[t].flow = host_flow endexists)
    "final slot of a waiting host access handed over behind another";

  -- header path
  for s: slot_t do
    alias c: slot[s] do
      if old[s].valid then
        switch old[s].stage
        case S_SEL:
          c.stage := S_BYP;
        case S_BYP:
          if !c.have then
            if !c.matched then
              c.inctx := c.rdata;
              c.have := true;
            elsif old[c.src].stage = S_DONE then
              c.inctx := old[c.src].merged;
              c.have := true;
            end;
          end;
          if c.rec_written then
            cover "record number written before the slot's own" true;
          elsif c.have then
            c.rec := c.inctx.rec;
          else
            c.rec := old[c.src].rec;
          end;
          undefine c.rdata;
          c.stage := S_CQ;
        else
        end;
      end;
    end;
  end;

  -- decode: slot, bypass match and bank read in one cycle
  if admitted then
    n := used();
    f := inq.flow;
    alias c: slot[n] do
      c.valid := true;
      c.flow := f;
      c.posted_new := inq.isnew;
      c.segs := inq.segs;
      c.stage := S_SEL;
      c.have := false;
      c.rec_written := false;
      if hit then
        newest(old, f, n, c.matched, c.src);
      elsif qhit then
        -- the youngest entry of the flow holds its newest context
        for d: entry_t do
          if oldq[d].valid & oldq[d].flow = f then
            c.rdata := oldq[d].data;
          end;
        end;
        c.matched := false;
      else
        c.rdata := mem[f];
        c.matched := false;
      end;
      c.wb := WB_NONE;
    end;
    advance(ref[f], inq.isnew, inq.segs, false);
    undefine inq;
    inq.valid := false;
  end;

  -- while the context valid bit is clear a send is consumed without a read or a slot
  if consumed then
    cover "send consumed while the context valid bit is clear" true;
    undefine inq;
    inq.valid := false;
  end;

  -- forwarding of issued or dropped write-backs and of final contexts
  for s: slot_t do
    alias c: slot[s] do
      if c.valid & c.stage != S_CUT & c.stage != S_DONE & !c.have & c.matched then
        if forward & c.src = wslot then
          cover "write-back forwarded as it is handed over" true;
          c.inctx := wdata;
          c.have := true;
        elsif dropped & c.src = dslot then
          c.inctx := ddata;
          c.have := true;
        elsif fin & c.src = fslot then
          cover "context forwarded when final" true;
          c.inctx := fdata;
          c.have := true;
        end;
      end;
      if c.valid & !isundefined(c.have) & c.have then
        undefine c.matched;
        undefine c.src;
      end;
    end;
  end;

  -- free slots whose write-back is done
  for s: slot_t do
    if slot[s].valid & (slot[s].wb = WB_HANDED | slot[s].wb = WB_DROPPED) then
      undefine slot[s];
      slot[s].valid := false;
    end;
  end;
  if exists s: slot_t do !slot[s].valid & old[s].valid endexists then
    compact();
  end;

  -- next send on the input register
  if offer != O_NONE then
    inq.valid := true;
    inq.flow := af;
    inq.isnew := offer != O_RETX;
    inq.segs := (offer = O_NEW2 ? 2 : 1);
  end;

  if host then
    host_busy := true;
    host_flow := main;
  end;

  if offer = O_NONE & !host & before > 0 then
    assert work() < before "no progress without new work";
  end;

  normalize();
end;
end;

-- core reset: the banks keep their contents and the host must write every context again
rule "core reset"
  true
==>
begin
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  end;

  -- entries from before the reset are marked for the checks, then lost
  for e: entry_t do
    cover "queued write-back lost at a core reset" queue[e].valid;
    if queue[e].valid then
      queue[e].stale := true;
    end;
  end;
  for e: entry_t do
    undefine queue[e];
    queue[e].valid := false;
  end;
  undefine inq;
  inq.valid := false;
  host_busy := false;
  undefine host_flow;
  host_wait := 0;
  clear_tracker();
  valid_bit := false;
  for f: flow_t do
    ref[f] := mem[f];
    rewritten[f] := false;
  end;
  normalize();
end;

ruleset f: flow_t do
rule "host asks to write a context after a core reset"
  !valid_bit & !host_busy & !rewritten[f]
==>
begin
  host_busy := true;
  host_flow := f;
end;
end;

rule "host sets the context valid bit"
  !valid_bit & !host_busy & forall f: flow_t do rewritten[f] endforall
==>
begin
  valid_bit := true;
  for f: flow_t do
    rewritten[f] := false;
  end;
end;

-- the main flow shares its bank with one other flow
assume "bank of the main flow" bank[main] = 0;

-- a flow's bank entry is judged again once the host has rewritten it after a reset
invariant "no lost update"
  forall f: flow_t do
    holds_flow(f) | queued(queue, f) | mem[f] = ref[f] | !valid_bit & !rewritten[f]
  endforall;

invariant "queue kept in age order"
  forall e: entry_t do e = 0 | !queue[e].valid | queue[e - 1].valid endforall;

invariant "one send in each header stage"
  forall s: slot_t do forall t: slot_t do
    s = t | !slot[s].valid | !slot[t].valid | slot[s].stage != slot[t].stage
    | slot[s].stage = S_CQ | slot[s].stage = S_DONE
  endforall endforall;

cover "every slot holds the main flow" forall s: slot_t do slot[s].valid & slot[s].flow = main endforall;
cover "every slot holds a different flow" forall s: slot_t do slot[s].valid endforall
  & slot[0].flow != slot[1].flow & slot[0].flow != slot[2].flow & slot[1].flow != slot[2].flow;
