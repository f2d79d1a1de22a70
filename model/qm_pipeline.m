-- SIZES

const
  NCELLS: 4;
  NQUEUES: 2;
  MAXCELLS: 2;          -- cells per frame
  MAXFRAMES: 3;         -- frames per queue, one cell stays as the free sentinel
  LIMIT: 3;             -- link limit in cells
  FBDEPTH: 2;           -- ready free cells
  RFDEPTH: 3;           -- free requests from the read side
  RETRIES: 2;           -- failed header fetches before the frame is dropped
  HEADER_FAULTS: false; -- headers can fail the check or have a persistent parity error

  -- 0 is the pipeline as designed. Each other value plants one fault:
  -- 1 a dropped frame's cells are freed but the frame stays on its queue
  -- 2 a dropped frame's cells are freed twice
  -- 3 no retry bound, a header with a persistent parity error is fetched for ever
  BUG: 0;

type
  cell_t: 0..NCELLS-1;
  queue_t: 0..NQUEUES-1;
  ncell_t: 0..NCELLS;
  len_t: 1..MAXCELLS;

  chain_t: record
    n: 0..MAXCELLS;
    c: array [0..MAXCELLS-1] of cell_t;
  end;

  tag_t: enum { T_POP, T_CHAIN, T_NEXTHEAD };

  read_t: record
    valid: boolean;
    tag: tag_t;
    q: queue_t;
    data: cell_t;
  end;

  wstate_t: enum { W_IDLE, W_FRAME, W_HEADER, W_DROP };
  qstate_t: enum { Q_IDLE, Q_READY, Q_ISSUE, Q_DRAIN };
  nhstate_t: enum { NH_IDLE, NH_WAIT, NH_VALID };

  nexthead_t: record
    st: nhstate_t;
    addr: cell_t;
    data: cell_t;
    bypass: boolean;     -- a write hit the address while the read was in flight
    bypass_data: cell_t;
  end;

-- STATE

var
  npt: array [cell_t] of cell_t;
  table: array [cell_t] of len_t;           -- frame cell table, cells of the frame at its first cell

  head: array [queue_t] of cell_t;
  tail: array [queue_t] of cell_t;
  count: array [queue_t] of 0..MAXFRAMES;

  free_head: cell_t;
  free_tail: cell_t;
  free_count: ncell_t;
  fresh: 1..NCELLS;                         -- next never-used cell
  fb: array [0..FBDEPTH-1] of cell_t;
  fb_n: 0..FBDEPTH;
  pop_busy: boolean;

  wreq: record                              -- write request, reaches the EBR one cycle later
    valid: boolean;
    addr: cell_t;
    data: cell_t;
  end;
  rp1: read_t;                              -- sampled by the EBR
  rp2: read_t;                              -- output register

  ws: wstate_t;
  wchain: chain_t;
  wfree_valid: boolean;
  wfree: chain_t;
  used: ncell_t;

  qs: array [queue_t] of qstate_t;
  hlen: array [queue_t] of len_t;
  dropping: array [queue_t] of boolean;     -- the kept header failed, the frame is walked and dropped
  tries: array [queue_t] of 0..RETRIES;     -- header fetches failed on parity
  stuck: array [queue_t] of boolean;        -- the head frame's header word has a persistent parity error
  nh: array [queue_t] of nexthead_t;
  walked: array [queue_t] of chain_t;

  issuing: boolean;
  iq: queue_t;
  ik: 0..MAXCELLS-1;
  icell: cell_t;
  inext_ok: boolean;
  inext: cell_t;

  rfree: array [0..RFDEPTH-1] of chain_t;
  rf_n: 0..RFDEPTH;

  gq: array [queue_t] of record
    n: 0..MAXFRAMES;
    f: array [0..MAXFRAMES-1] of chain_t;
  end;

-- HELPERS

function linked(c: cell_t): boolean;
begin
  return (wreq.valid & wreq.addr = c) | !isundefined(npt[c]);
end;

function link_of(c: cell_t): cell_t;
begin
  if wreq.valid & wreq.addr = c then return wreq.data; endif;
  return npt[c];
end;

function chain_last(ch: chain_t): cell_t;
begin
  return ch.c[ch.n - 1];
end;

function chain_walks(ch: chain_t): boolean;
var p: cell_t;
begin
  p := ch.c[0];
  for j: 1..MAXCELLS-1 do
    if j < ch.n then
      if !linked(p) then return false; endif;
      p := link_of(p);
      if p != ch.c[j] then return false; endif;
    endif;
  endfor;
  return true;
end;

function chains_equal(a: chain_t; b: chain_t): boolean;
begin
  if a.n != b.n then return false; endif;
  for j: 0..MAXCELLS-1 do
    if j < a.n & a.c[j] != b.c[j] then return false; endif;
  endfor;
  return true;
end;

function wchain_held(): boolean;
begin
  return ws = W_FRAME | ws = W_HEADER;
end;

-- CHOICES PER CYCLE
-- write side    0 nothing, 1 first word, 2 new cell, 3 last word,
--               4 enqueue, 5 link reset abort, 6 end of dropped frame
-- read returns  0 nothing, 2 frame done, 3 stop (prefetch FIFO restart)
-- header fetch  0 good, 1 queue 0's header fails the header check, 2 it has a parity
--               error that persists. Faults on queue 0 alone stand for both, because
--               the queues differ only in their numbers. A parity error that goes away
--               only delays the fetch, which the issuer choice covers.
-- issuer        0 nothing, 1 start, 2 next cell, 3 last cell done, each with
--               the pop taken or held back
-- Each choice is packed with its queue into one ruleset index.

function write_op(x: 0..7): 0..6;
begin
  if x <= 4 then return x; endif;
  if x = 5 then return 4; endif;
  return x - 1;
end;

function write_queue(x: 0..7): queue_t;
begin
  if x = 5 then return 1; endif;
  return 0;
end;

function event_op(x: 0..4): 0..3;
begin
  if x = 0 then return 0; endif;
  return (x + 3) / 2;
end;

function event_queue(x: 0..4): queue_t;
begin
  if x = 0 then return 0; endif;
  return (x + 1) % 2;
end;

function issue_op(x: 0..6): 0..3;
begin
  switch x
  case 0, 5: return 0;
  case 1, 2: return 1;
  case 3: return 2;
  endswitch;
  return 3;
end;

function issue_queue(x: 0..6): queue_t;
begin
  if x = 2 then return 1; endif;
  return 0;
end;

-- Choices 5 and 6 repeat 0 and 3 with the pop held back.
function pop_held(x: 0..6): boolean;
begin
  return x >= 5;
end;

function header_op(x: 0..2): 0..2;
begin
  return x;
end;

function header_queue(x: 0..2): queue_t;
begin
  return 0;
end;

function fetching(q: queue_t): boolean;
begin
  return qs[q] = Q_IDLE & count[q] > 0;
end;

function write_legal(w: 0..6): boolean;
begin
  switch w
  case 0: return true;
  case 1: return ws = W_IDLE & (used >= LIMIT | fb_n > 0);
  case 2: return ws = W_FRAME & wchain.n < MAXCELLS
               & ((used >= LIMIT & !wfree_valid) | (used < LIMIT & fb_n > 0));
  case 3: return ws = W_FRAME;
  case 4: return ws = W_HEADER;
  case 5: return ws = W_FRAME & !wfree_valid;
  case 6: return ws = W_DROP;
  endswitch;
  return false;
end;

function event_legal(e: 0..3; q: queue_t): boolean;
begin
  switch e
  case 0: return true;
  case 2: return qs[q] = Q_DRAIN & nh[q].st = NH_VALID;
  case 3: return qs[q] = Q_ISSUE | qs[q] = Q_DRAIN;
  endswitch;
  return false;
end;

function issue_legal(i: 0..3; q: queue_t): boolean;
begin
  -- A transfer moves on as soon as it can. How long it stays in a cell changes nothing
  -- in the lists, because the lists see it only at the start of a cell.
  switch i
  case 0: return !issuing | (ik < hlen[iq] - 1 & !inext_ok);
  case 1: return !issuing & qs[q] = Q_READY
               & !(rp1.valid & rp1.q = q & rp1.tag != T_POP)
               & !(rp2.valid & rp2.q = q & rp2.tag != T_POP);
  case 2: return issuing & ik < hlen[iq] - 1 & inext_ok;
  case 3: return issuing & ik = hlen[iq] - 1;
  endswitch;
  return false;
end;

-- No pop while the write that links the free head is still on its way to the EBR.
function pop_allowed(): boolean;
begin
  return !pop_busy & fresh = NCELLS & free_count >= 2 & fb_n < FBDEPTH
         & !(wreq.valid & wreq.addr = free_head);
end;

-- START

startstate
begin
  undefine npt;
  undefine table;
  undefine head;
  undefine tail;
  for q: queue_t do count[q] := 0; endfor;

  free_head := 0;
  free_tail := 0;
  free_count := 1;
  fresh := 1;
  undefine fb;
  fb_n := 0;
  pop_busy := false;

  undefine wreq;
  wreq.valid := false;
  undefine rp1;
  rp1.valid := false;
  undefine rp2;
  rp2.valid := false;

  ws := W_IDLE;
  undefine wchain;
  wfree_valid := false;
  undefine wfree;
  used := 0;

  for q: queue_t do
    qs[q] := Q_IDLE;
    undefine hlen[q];
    dropping[q] := false;
    tries[q] := 0;
    stuck[q] := false;
    undefine nh[q];
    nh[q].st := NH_IDLE;
    undefine walked[q];
  endfor;

  issuing := false;
  undefine iq;
  undefine ik;
  undefine icell;
  inext_ok := false;
  undefine inext;

  undefine rfree;
  rf_n := 0;

  undefine gq;
  for q: queue_t do gq[q].n := 0; endfor;
end;

-- ONE CLOCK CYCLE

ruleset wx: 0..7; ex: 0..4; ix: 0..6; hx: 0..2 do
rule "cycle"
  write_legal(write_op(wx)) & event_legal(event_op(ex), event_queue(ex))
  & (issue_legal(issue_op(ix), issue_queue(ix))
     | (issue_op(ix) = 0 & event_op(ex) = 3 & issuing & iq = event_queue(ex)))
  & !(event_op(ex) = 3 & issuing & iq = event_queue(ex) & issue_op(ix) != 0)
  & (pop_held(ix) | issue_op(ix) = 1 | issue_op(ix) = 2 | pop_allowed())
  & (hx = 0 | HEADER_FAULTS & qs[header_queue(hx)] = Q_IDLE & !stuck[header_queue(hx)])
==>
var
  w: 0..6;  wq: queue_t;
  e: 0..3;  eq: queue_t;
  h: 0..2;  hq: queue_t;
  i: 0..3;  iqsel: queue_t;
  wr_en: boolean;  wr_addr: cell_t;  wr_data: cell_t;
  rd_en: boolean;  rd_addr: cell_t;  rd_tag: tag_t;  rd_q: queue_t;
  new_cell: cell_t;
  fb_pop: boolean;
  pop_ret: boolean;  pop_cell: cell_t;  pop_next: cell_t;
  deq: boolean;  deq_q: queue_t;  deq_head: cell_t;
  enq: boolean;  enq_q: queue_t;  enq_ch: chain_t;
  eff: 0..MAXFRAMES;
  fr: chain_t;
  fr_valid: boolean;
  wside: boolean;
  wfree_old: boolean;
  fb_old: 0..FBDEPTH;
  fresh_old: 1..NCELLS;
  pop_ok: boolean;
  free_twice: boolean;
  keep_frame: boolean;
begin
  pop_ok := pop_allowed();
  w := write_op(wx);  wq := write_queue(wx);
  e := event_op(ex);  eq := event_queue(ex);
  h := header_op(hx);  hq := header_queue(hx);
  i := issue_op(ix);  iqsel := issue_queue(ix);
  wside := false;
  wfree_old := wfree_valid;
  fb_old := fb_n;
  fresh_old := fresh;
  wr_en := false;  undefine wr_addr;  undefine wr_data;
  rd_en := false;  undefine rd_addr;  undefine rd_tag;  undefine rd_q;
  fb_pop := false;  undefine new_cell;
  pop_ret := false;  undefine pop_cell;  undefine pop_next;
  deq := false;  undefine deq_q;  undefine deq_head;
  enq := false;  undefine enq_q;  undefine enq_ch;
  fr_valid := false;  undefine fr;
  free_twice := false;
  keep_frame := false;

  -- EBR OUTPUT REGISTER
  if rp2.valid then
    switch rp2.tag
    case T_POP:
      pop_ret := true;
      pop_cell := free_head;
      pop_next := rp2.data;
    case T_CHAIN:
      if issuing & iq = rp2.q & !inext_ok then
        inext := rp2.data;
        inext_ok := true;
      endif;
    case T_NEXTHEAD:
      if nh[rp2.q].st = NH_WAIT then
        nh[rp2.q].st := NH_VALID;
        -- The tail cell of a one-frame queue has no link yet, so the value
        -- may be undefined. It is used only if the queue is not empty.
        if nh[rp2.q].bypass then
          nh[rp2.q].data := nh[rp2.q].bypass_data;
        elsif isundefined(rp2.data) then
          undefine nh[rp2.q].data;
        else
          nh[rp2.q].data := rp2.data;
        endif;
        nh[rp2.q].bypass := false;
        undefine nh[rp2.q].bypass_data;
      endif;
    endswitch;
  endif;

  -- WRITE SIDE
  switch w
  case 1:
    if used >= LIMIT then
      ws := W_DROP;
    else
      fb_pop := true;
      new_cell := fb[0];
      wchain.n := 1;
      wchain.c[0] := new_cell;
      undefine wchain.c[1];
      used := used + 1;
      ws := W_FRAME;
    endif;
  case 2:
    if used >= LIMIT then
      wfree_valid := true;
      wfree := wchain;
      used := used - wchain.n;
      undefine wchain;
      ws := W_DROP;
    else
      fb_pop := true;
      new_cell := fb[0];
      wside := true;
      wr_en := true;
      wr_addr := chain_last(wchain);
      wr_data := new_cell;
      wchain.c[wchain.n] := new_cell;
      wchain.n := wchain.n + 1;
      used := used + 1;
    endif;
  case 3:
    ws := W_HEADER;
  case 4:
    wside := true;
    enq := true;
    enq_q := wq;
    enq_ch := wchain;
    table[wchain.c[0]] := wchain.n;
    undefine wchain;
    ws := W_IDLE;
  case 5:
    wfree_valid := true;
    wfree := wchain;
    used := used - wchain.n;
    undefine wchain;
    ws := W_IDLE;
  case 6:
    ws := W_IDLE;
  endswitch;

  -- READ RETURNS
  switch e
  case 2:
    assert gq[eq].n > 0 "frame done on an empty queue";
    assert chains_equal(walked[eq], gq[eq].f[0]) "frame read from the wrong cells";
    deq_q := eq;
    keep_frame := dropping[eq] & BUG = 1;
    deq := !keep_frame;
    if dropping[eq] & BUG = 2 then
      free_twice := true;
    endif;
    -- A write landing in this cycle is not in the register yet.
    if count[eq] > 1 then
      if wreq.valid & wreq.addr = nh[eq].addr then
        deq_head := wreq.data;
      else
        deq_head := nh[eq].data;
      endif;
    endif;
    fr := walked[eq];
    fr_valid := true;
    if !keep_frame then
      for j: 0..MAXCELLS-1 do
        if j < fr.n then undefine table[fr.c[j]]; endif;
      endfor;
      used := used - fr.n;
      for k: 0..MAXFRAMES-2 do gq[eq].f[k] := gq[eq].f[k + 1]; endfor;
      undefine gq[eq].f[MAXFRAMES - 1];
      gq[eq].n := gq[eq].n - 1;
    endif;
    qs[eq] := Q_IDLE;
    undefine hlen[eq];
    dropping[eq] := false;
    tries[eq] := 0;
    stuck[eq] := false;
    undefine nh[eq];
    nh[eq].st := NH_IDLE;
    undefine walked[eq];
  case 3:
    -- The stop is registered in the RTL, so it acts a cycle after the prefetch FIFO's
    -- restart or refused word. The restart may come in any cycle of a transfer here,
    -- which holds every cycle the registered stop can act in.
    if issuing & iq = eq then
      issuing := false;
      undefine iq;
      undefine ik;
      undefine icell;
      inext_ok := false;
      undefine inext;
    endif;
    qs[eq] := Q_READY;
    undefine nh[eq];
    nh[eq].st := NH_IDLE;
    undefine walked[eq];
  endswitch;

  -- ISSUER
  switch i
  case 1:
    issuing := true;
    iq := iqsel;
    ik := 0;
    icell := head[iqsel];
    inext_ok := false;
    undefine inext;
    qs[iqsel] := Q_ISSUE;
    walked[iqsel].n := 1;
    walked[iqsel].c[0] := icell;
    undefine walked[iqsel].c[1];
  case 2:
    ik := ik + 1;
    icell := inext;
    inext_ok := false;
    undefine inext;
    walked[iq].c[walked[iq].n] := icell;
    walked[iq].n := walked[iq].n + 1;
  case 3:
    qs[iq] := Q_DRAIN;
    issuing := false;
    undefine iq;
    undefine ik;
    undefine icell;
    inext_ok := false;
    undefine inext;
  endswitch;

  if i = 1 | i = 2 then
    rd_en := true;
    rd_addr := icell;
    rd_q := iq;
    if ik < hlen[iq] - 1 then
      rd_tag := T_CHAIN;
    else
      rd_tag := T_NEXTHEAD;
      nh[iq].st := NH_WAIT;
      nh[iq].addr := icell;
      undefine nh[iq].data;
      nh[iq].bypass := false;
      undefine nh[iq].bypass_data;
    endif;
  endif;

  -- QUEUE REGISTERS
  -- A frame that leaves and a frame that arrives on the same queue in one
  -- cycle are combined here. The arriving frame sees the count after the
  -- departure, so it becomes the head when the queue empties.
  if enq then
    eff := count[enq_q];
    if deq & deq_q = enq_q then eff := eff - 1; endif;
    if eff = 0 then
      head[enq_q] := enq_ch.c[0];
    else
      wr_en := true;
      wr_addr := tail[enq_q];
      wr_data := enq_ch.c[0];
    endif;
    tail[enq_q] := chain_last(enq_ch);
    gq[enq_q].f[gq[enq_q].n] := enq_ch;
    gq[enq_q].n := gq[enq_q].n + 1;
  endif;

  if deq then
    if count[deq_q] - 1 > 0 then
      head[deq_q] := deq_head;
    elsif !(enq & enq_q = deq_q) then
      undefine head[deq_q];
      undefine tail[deq_q];
    endif;
  endif;

  for q: queue_t do
    if enq & enq_q = q & !(deq & deq_q = q) then count[q] := count[q] + 1;
    elsif deq & deq_q = q & !(enq & enq_q = q) then count[q] := count[q] - 1;
    endif;
  endfor;

  -- HEADER FETCH
  -- The header of a new head frame is fetched at once. Its real delay only moves the
  -- earliest start, which the issuer choice covers. The cell count always comes from the
  -- frame cell table. A header that fails the check drops its frame, and one with a parity
  -- error is fetched again until RETRIES fetches have failed.
  for q: queue_t do
    if fetching(q) then
      if h = 2 & hq = q then
        stuck[q] := true;
      endif;
      if stuck[q] then
        if tries[q] + 1 < RETRIES | BUG = 3 & tries[q] < RETRIES then
          tries[q] := tries[q] + 1;
        else
          hlen[q] := table[head[q]];
          dropping[q] := true;
          qs[q] := Q_READY;
        endif;
      else
        hlen[q] := table[head[q]];
        dropping[q] := h = 1 & hq = q;
        tries[q] := 0;
        qs[q] := Q_READY;
      endif;
    endif;
  endfor;

  -- FREE REQUESTS
  if deq | keep_frame then
    assert rf_n < RFDEPTH "read side free queue overflow";
    rfree[rf_n] := fr;
    rf_n := rf_n + 1;
    if free_twice & rf_n < RFDEPTH then
      rfree[rf_n] := fr;
      rf_n := rf_n + 1;
    endif;
  endif;

  -- FREE LIST APPEND
  -- Only when the write side does not use the port. The old tail is always a
  -- real cell because the list never drops below one.
  if !wside then
    if rf_n > 0 & !(deq & rf_n = 1) then
      fr := rfree[0];
      for k: 0..RFDEPTH-2 do rfree[k] := rfree[k + 1]; endfor;
      undefine rfree[RFDEPTH - 1];
      rf_n := rf_n - 1;
      fr_valid := true;
    elsif wfree_old then
      fr := wfree;
      wfree_valid := false;
      undefine wfree;
      fr_valid := true;
    else
      fr_valid := false;
    endif;
    if fr_valid then
      wr_en := true;
      wr_addr := free_tail;
      wr_data := fr.c[0];
      free_tail := chain_last(fr);
      free_count := free_count + fr.n;
    endif;
  endif;

  -- FREE CELL SUPPLY
  if fb_pop then
    for k: 0..FBDEPTH-2 do
      if k + 1 < fb_old then fb[k] := fb[k + 1]; else undefine fb[k]; endif;
    endfor;
    undefine fb[FBDEPTH - 1];
    fb_n := fb_n - 1;
  endif;

  if pop_ret then
    fb[fb_n] := pop_cell;
    fb_n := fb_n + 1;
    free_head := pop_next;
    free_count := free_count - 1;
    pop_busy := false;
  elsif fresh_old < NCELLS & fb_old < FBDEPTH then
    fb[fb_n] := fresh;
    fb_n := fb_n + 1;
    if fresh = NCELLS - 1 then fresh := NCELLS; else fresh := fresh + 1; endif;
  endif;

  -- A pop may also be held back in a cycle where the transfer could use the read port.
  if !pop_held(ix) & !rd_en & pop_ok then
    rd_en := true;
    rd_addr := free_head;
    rd_tag := T_POP;
    rd_q := 0;
    pop_busy := true;
  endif;

  -- NEXT-HEAD BYPASS
  -- The registers follow the write that reaches the EBR in this cycle.
  if wreq.valid then
    for q: queue_t do
      if nh[q].st = NH_WAIT & nh[q].addr = wreq.addr then
        nh[q].bypass := true;
        nh[q].bypass_data := wreq.data;
      elsif nh[q].st = NH_VALID & nh[q].addr = wreq.addr then
        nh[q].data := wreq.data;
      endif;
    endfor;
  endif;

  -- EBR
  rp2 := rp1;
  if rd_en then
    rp1.valid := true;
    rp1.tag := rd_tag;
    rp1.q := rd_q;
    if wreq.valid & wreq.addr = rd_addr then
      undefine rp1.data;
    elsif isundefined(npt[rd_addr]) then
      undefine rp1.data;
    else
      rp1.data := npt[rd_addr];
    endif;
  else
    undefine rp1;
    rp1.valid := false;
  endif;

  if wreq.valid then
    npt[wreq.addr] := wreq.data;
  endif;
  if wr_en then
    wreq.valid := true;
    wreq.addr := wr_addr;
    wreq.data := wr_data;
  else
    undefine wreq;
    wreq.valid := false;
  endif;
end;
end;

-- CHECKS

function owners_ok(): boolean;
var
  seen: array [cell_t] of 0..NCELLS;
  p: cell_t;
begin
  for c: cell_t do seen[c] := 0; endfor;

  p := free_head;
  for k: 1..NCELLS do
    if k <= free_count then
      seen[p] := seen[p] + 1;
      if k < free_count then
        if !linked(p) then return false; endif;
        p := link_of(p);
      endif;
    endif;
  endfor;
  if p != free_tail then return false; endif;

  for c: cell_t do
    if c >= fresh then seen[c] := seen[c] + 1; endif;
  endfor;

  for k: 0..FBDEPTH-1 do
    if k < fb_n then seen[fb[k]] := seen[fb[k]] + 1; endif;
  endfor;

  for j: 0..MAXCELLS-1 do
    if wchain_held() & j < wchain.n then seen[wchain.c[j]] := seen[wchain.c[j]] + 1; endif;
    if wfree_valid & j < wfree.n then seen[wfree.c[j]] := seen[wfree.c[j]] + 1; endif;
    for k: 0..RFDEPTH-1 do
      if k < rf_n & j < rfree[k].n then seen[rfree[k].c[j]] := seen[rfree[k].c[j]] + 1; endif;
    endfor;
    for q: queue_t do
      for k: 0..MAXFRAMES-1 do
        if k < gq[q].n & j < gq[q].f[k].n then
          seen[gq[q].f[k].c[j]] := seen[gq[q].f[k].c[j]] + 1;
        endif;
      endfor;
    endfor;
  endfor;

  for c: cell_t do
    if seen[c] != 1 then return false; endif;
  endfor;
  return true;
end;

function queue_walks(q: queue_t): boolean;
var p: cell_t;
begin
  if count[q] != gq[q].n then return false; endif;
  if count[q] = 0 then return true; endif;
  if isundefined(head[q]) | head[q] != gq[q].f[0].c[0] then return false; endif;
  for k: 0..MAXFRAMES-1 do
    if k < gq[q].n then
      if !chain_walks(gq[q].f[k]) then return false; endif;
      if k + 1 < gq[q].n then
        p := chain_last(gq[q].f[k]);
        if !linked(p) then return false; endif;
        if link_of(p) != gq[q].f[k + 1].c[0] then return false; endif;
      endif;
    endif;
  endfor;
  return tail[q] = chain_last(gq[q].f[gq[q].n - 1]);
end;

function chains_ok(): boolean;
begin
  if wchain_held() & !chain_walks(wchain) then return false; endif;
  if wfree_valid & !chain_walks(wfree) then return false; endif;
  for k: 0..RFDEPTH-1 do
    if k < rf_n & !chain_walks(rfree[k]) then return false; endif;
  endfor;
  return true;
end;

function used_ok(): boolean;
var n: ncell_t;
begin
  n := 0;
  if wchain_held() then n := wchain.n; endif;
  for q: queue_t do
    for k: 0..MAXFRAMES-1 do
      if k < gq[q].n then n := n + gq[q].f[k].n; endif;
    endfor;
  endfor;
  return n = used;
end;

invariant "ownership: every cell on exactly one list or held by one operation"
  owners_ok();

invariant "data: each queue links exactly the cells written for its frames"
  forall q: queue_t do queue_walks(q) endforall & chains_ok();

invariant "link usage matches the cells held"
  used_ok();

invariant "order: the frame being read is the oldest of its queue"
  forall q: queue_t do
    (qs[q] = Q_ISSUE | qs[q] = Q_DRAIN) ->
      (walked[q].c[0] = gq[q].f[0].c[0] & hlen[q] = gq[q].f[0].n)
  endforall;

invariant "no header is fetched again after RETRIES failed fetches"
  forall q: queue_t do tries[q] < RETRIES endforall;

-- The runs with header faults check safety and deadlock only. The lists see a
-- dropped frame as any other transfer, and the invariant above bounds the retries,
-- so a frame with a bad header leaves as every other frame does.
liveness "every queued frame can leave"
  HEADER_FAULTS | forall q: queue_t do count[q] = 0 endforall;
