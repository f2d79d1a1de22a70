const
  W: 3;              -- credit window
  CLASSES: 2;
  DATA_UP: false;    -- data flows upstream instead of downstream
  DATA_CLASSES: 2;   -- classes that carry data
  NF: 8;             -- frame numbers modulo NF, NF - 1 is none
  NS: 8;             -- fragment sequence numbers modulo NS
  NH: 4;             -- held return count modulo NH
  DEPTH: 2;          -- messages in flight per direction
  EPOCHS: 4;
  ACCOUNT: false;    -- check the frame accounting
  RESTARTS: true;    -- ends may restart
  PENDING: 8;        -- frames started and not yet counted, in the data direction

  -- 0 runs the protocol as fixed. Each other value plants one bug:
  -- 1 held return count sent as a plain count per message
  -- 2 no probe
  -- 3 resync grants the full window while frames are held
  -- 4 hub restart keeps its epoch and resyncs without LEARN
  -- 5 hub takes credit messages in RESYNC
  -- 6 hub sends credit messages of no frame in LEARN
  -- 7 sender counts frames lost at a flush from the number before the one named
  -- 8 receiver counts a frame of the previous epoch after the number it named
  BUG: 0;

type
  Dir: enum { DN, UP };
  Class: 0..CLASSES-1;
  Frame: 0..NF-1;
  Seq: 0..NS-1;
  Count: 0..NH-1;
  Credit: 0..W;
  Size: 1..2;
  Epoch: 0..EPOCHS-1;
  Kind: enum { DATA, CREDIT, PROBE, REQUEST, ACK, FLUSH };

  Msg: record
    kind: Kind;
    epoch: Epoch;
    cls: Class;
    seq: Seq;
    frame: Frame;
    sof: boolean;
    eof: boolean;
    size: Size;                        -- credits reserved for the frame
    frames: array [Class] of Frame;    -- retired (credit), last EOF sent (probe), last seen (resync)
    count: Count;                      -- held-frame return count
    grant: Credit;
  end;

  Channel: record
    length: 0..DEPTH;
    slot: array [0..DEPTH-1] of Msg;
  end;

  Sender: record
    credits: Credit;
    lastcount: Count;
    next: array [Class] of Frame;
    seq: array [Class] of Seq;
    sending: array [Class] of 0..2;    -- size of the frame whose EOF is still to go
    held: array [Class] of 0..W;
    ledger: array [Class] of array [0..W-1] of Size;
  end;

  Partial: record
    frame: Frame;
    size: Size;
    expect: Seq;
  end;

  Complete: record
    cls: Class;
    frame: Frame;
    size: Size;
    old: boolean;                      -- complete before the last epoch change
  end;

  Receiver: record
    seen: array [Class] of Frame;
    named: array [Class] of Frame;     -- last seen in the epoch before, undefined after a restart
    foreign: array [Class] of Frame;   -- last frame of another epoch counted
    fresh: boolean;                    -- restarted, no epoch change since
    partial: array [Class] of Partial;
    queued: 0..W;
    queue: array [0..W-1] of Complete;
    count: Count;
  end;

  HubState: enum { H_DOWN, H_LEARN, H_RESYNC, H_RUN };
  ModuleState: enum { M_LEARN, M_FLUSH, M_RUN };

var
  hub: record
    state: HubState;
    epoch: Epoch;
    grant: Credit;
  end;
  module: record
    state: ModuleState;
    epoch: Epoch;
    grant: Credit;
  end;
  tx: array [Dir] of Sender;           -- DN at the hub, UP at the module
  rx: array [Dir] of Receiver;         -- DN at the module, UP at the hub
  wire: array [Dir] of Channel;        -- DN carries hub messages
  linkup: boolean;
  calm: boolean;                       -- faults and new frames have stopped

  -- Frame accounting of the data direction. These are checking state only.
  pending: 0..PENDING;                 -- started, not yet delivered or counted
  ran: array [Dir] of boolean;         -- the sender's ended epoch is still to count its losses
  inexact: boolean;                    -- a stated limit of the count was met

-- ARITHMETIC

function Inc(f: Frame): Frame;
begin
  return (f + 1) % NF;
end;

function Dec(f: Frame): Frame;
begin
  return (f + NF - 1) % NF;
end;

function AtOrAfter(a: Frame; b: Frame): boolean;
begin
  return (a + NF - b) % NF < NF / 2;
end;

function After(a: Frame; b: Frame): boolean;
begin
  return a != b & AtOrAfter(a, b);
end;

function Other(d: Dir): Dir;
begin
  if d = DN then return UP; end;
  return DN;
end;

-- CHANNELS

function Room(d: Dir): boolean;
begin
  return wire[d].length < DEPTH;
end;

-- Control messages are idempotent, so one of a kind in flight per direction
-- is enough. The next goes out once it has arrived or been lost.
function InFlight(d: Dir; m: Msg): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < wire[d].length then
      if wire[d].slot[i].kind = m.kind then return true; end;
    end;
  end;
  return false;
end;

procedure Push(d: Dir; m: Msg);
begin
  assert wire[d].length < DEPTH "push into a full channel";
  wire[d].slot[wire[d].length] := m;
  wire[d].length := wire[d].length + 1;
end;

procedure Remove(d: Dir; i: 0..DEPTH-1);
begin
  for j: 0..DEPTH-2 do
    if j >= i & j + 1 < wire[d].length then
      wire[d].slot[j] := wire[d].slot[j + 1];
    end;
  end;
  wire[d].length := wire[d].length - 1;
  undefine wire[d].slot[wire[d].length];
end;

procedure Control(var m: Msg; k: Kind; e: Epoch);
begin
  undefine m;
  m.kind := k;
  m.epoch := e;
end;

-- FRAME ACCOUNTING
-- Every frame started in the data direction must be delivered, counted as dropped by
-- its receiver or counted as lost at a flush by its sender, exactly once. A count that
-- finds no frame waiting for it is a double count. The limits that the specification
-- states set inexact, which lifts both checks until the link is next quiet.

function DataDir(): Dir;
begin
  if DATA_UP then return UP; end;
  return DN;
end;

procedure Tally(d: Dir; n: 0..NF);
begin
  if ACCOUNT & d = DataDir() & n > 0 then
    if pending < n then
      assert inexact "frame counted twice";
      pending := 0;
    else
      pending := pending - n;
    end;
  end;
end;

-- RECEIVER

function Occupancy(d: Dir): 0..2*W+2*CLASSES;
var n: 0..2*W+2*CLASSES;
begin
  n := 0;
  for c: Class do
    if !isundefined(rx[d].partial[c].frame) then
      n := n + rx[d].partial[c].size;
    end;
  end;
  for i: 0..W-1 do
    if i < rx[d].queued then
      n := n + rx[d].queue[i].size;
    end;
  end;
  return n;
end;

function HeldCredits(d: Dir): 0..2*W;
var n: 0..2*W;
begin
  n := 0;
  for i: 0..W-1 do
    if i < rx[d].queued then
      n := n + rx[d].queue[i].size;
    end;
  end;
  return n;
end;

function Retired(d: Dir; c: Class): Frame;
var r: Frame;
begin
  undefine r;
  for i: 0..W-1 do
    if i < rx[d].queued & isundefined(r) then
      if !rx[d].queue[i].old then
        if rx[d].queue[i].cls = c then
          r := Dec(rx[d].queue[i].frame);
        end;
      end;
    end;
  end;
  if !isundefined(r) then return r; end;
  if !isundefined(rx[d].partial[c].frame) then
    return Dec(rx[d].partial[c].frame);
  end;
  return rx[d].seen[c];
end;

procedure DropPartials(d: Dir);
begin
  for c: Class do
    if !isundefined(rx[d].partial[c].frame) then
      Tally(d, 1);
    end;
    undefine rx[d].partial[c];
  end;
end;

-- Complete frames already in the buffer can no longer be retired by number
-- after an epoch change, so they are marked to return as a plain count.
procedure NewEpochReceiver(d: Dir);
begin
  DropPartials(d);
  for i: 0..W-1 do
    if i < rx[d].queued then
      rx[d].queue[i].old := true;
      undefine rx[d].queue[i].cls;
      undefine rx[d].queue[i].frame;
    end;
  end;
  -- The number named in the resync message. A receiver restarted inside the ending
  -- epoch counted nothing of it that the model keeps, so it names none.
  for c: Class do
    if ACCOUNT then
      if rx[d].fresh then
        undefine rx[d].named[c];
      else
        rx[d].named[c] := rx[d].seen[c];
      end;
      rx[d].foreign[c] := rx[d].seen[c];
    end;
    rx[d].seen[c] := NF - 1;
  end;
  rx[d].fresh := false;
  rx[d].count := 0;
end;

-- A restart drops the partial frames and every frame in the buffer, counted.
procedure ClearReceiver(d: Dir);
begin
  if !isundefined(rx[d].queued) then
    DropPartials(d);
    Tally(d, rx[d].queued);
  end;
  undefine rx[d];
  for c: Class do
    rx[d].seen[c] := NF - 1;
    rx[d].foreign[c] := NF - 1;
  end;
  rx[d].fresh := ACCOUNT;
  rx[d].queued := 0;
  rx[d].count := 0;
end;

procedure Enqueue(d: Dir; c: Class; f: Frame; s: Size);
begin
  assert rx[d].queued < W "complete frame queue full";
  rx[d].queue[rx[d].queued].cls := c;
  rx[d].queue[rx[d].queued].frame := f;
  rx[d].queue[rx[d].queued].size := s;
  rx[d].queue[rx[d].queued].old := false;
  rx[d].queued := rx[d].queued + 1;
end;

procedure TakeFragment(d: Dir; m: Msg);
var c: Class;
begin
  c := m.cls;

  -- continue the partial frame or break it
  if !isundefined(rx[d].partial[c].frame) then
    if m.seq = rx[d].partial[c].expect & !m.sof then
      assert m.frame = rx[d].partial[c].frame
        "frame assembled from fragments of different frames";
      if m.eof then
        Enqueue(d, c, m.frame, rx[d].partial[c].size);
        undefine rx[d].partial[c];
      else
        rx[d].partial[c].expect := (m.seq + 1) % NS;
      end;
      return;
    end;
    undefine rx[d].partial[c];
    Tally(d, 1);
  end;

  -- rest of a frame that lost its start
  if m.frame = rx[d].seen[c] & !m.sof then
    return;
  end;

  assert After(m.frame, rx[d].seen[c]) "frame repeated or out of order";
  Tally(d, (m.frame + NF - rx[d].seen[c] - 1) % NF);
  rx[d].seen[c] := m.frame;
  if !m.sof then
    Tally(d, 1);
  end;
  if m.sof then
    assert Occupancy(d) + m.size <= W "receive buffer overrun";
    if m.eof then
      Enqueue(d, c, m.frame, m.size);
    else
      rx[d].partial[c].frame := m.frame;
      rx[d].partial[c].size := m.size;
      rx[d].partial[c].expect := (m.seq + 1) % NS;
    end;
  end;
end;

procedure TakeProbe(d: Dir; m: Msg);
begin
  for c: Class do
    if !isundefined(rx[d].partial[c].frame) then
      if AtOrAfter(m.frames[c], rx[d].partial[c].frame) then
        undefine rx[d].partial[c];
        Tally(d, 1);
      end;
    end;
    if After(m.frames[c], rx[d].seen[c]) then
      Tally(d, (m.frames[c] + NF - rx[d].seen[c]) % NF);
      rx[d].seen[c] := m.frames[c];
    end;
  end;
end;

-- Data of another epoch is counted once per frame number, except a frame of the epoch
-- just before the receiver's that comes after the number the receiver named. Its sender
-- counts that one. Stale data of a module whose sender the model has cleared carries no
-- frame and stands for no frame started.
procedure TakeStale(d: Dir; m: Msg; own: Epoch);
var c: Class;
begin
  if !ACCOUNT | isundefined(m.frame) then return; end;
  c := m.cls;
  if (m.epoch + 1) % EPOCHS = own & BUG != 8 then
    if isundefined(rx[d].named[c]) then return; end;
    if After(m.frame, rx[d].named[c]) then return; end;
  end;
  if m.frame = rx[d].foreign[c] then return; end;
  rx[d].foreign[c] := m.frame;
  Tally(d, 1);
end;

procedure CreditFor(d: Dir; e: Epoch; var m: Msg);
begin
  Control(m, CREDIT, e);
  for c: Class do
    m.frames[c] := Retired(d, c);
  end;
  m.count := rx[d].count;
end;

-- SENDER

procedure ClearSender(d: Dir);
begin
  undefine tx[d];
  tx[d].credits := 0;
  tx[d].lastcount := 0;
  for c: Class do
    tx[d].next[c] := 0;
    tx[d].seq[c] := 0;
    tx[d].sending[c] := 0;
    tx[d].held[c] := 0;
  end;
end;

function LastEof(d: Dir; c: Class): Frame;
begin
  if tx[d].sending[c] > 0 then
    return Dec(Dec(tx[d].next[c]));
  end;
  return Dec(tx[d].next[c]);
end;

procedure TakeCredit(d: Dir; m: Msg);
var total: 0..4*W+NH;
    oldest: Frame;
begin
  total := tx[d].credits;

  -- release ledger entries at or before the retired frame
  for c: Class do
    for k: 0..W-1 do
      if tx[d].held[c] > 0 then
        oldest := (tx[d].next[c] + NF - tx[d].held[c]) % NF;
        if AtOrAfter(m.frames[c], oldest) then
          total := total + tx[d].ledger[c][0];
          for j: 0..W-2 do
            if j + 1 < tx[d].held[c] then
              tx[d].ledger[c][j] := tx[d].ledger[c][j + 1];
            end;
          end;
          tx[d].held[c] := tx[d].held[c] - 1;
          undefine tx[d].ledger[c][tx[d].held[c]];
        end;
      end;
    end;
  end;

  -- held-frame returns
  if BUG = 1 then
    total := total + m.count;
  else
    total := total + (m.count + NH - tx[d].lastcount) % NH;
    tx[d].lastcount := m.count;
  end;

  assert total <= W "sender credit count above the window";
  tx[d].credits := total;
end;

-- The sender's last frame of the ended epoch is NF - 1, because Align kept its next frame
-- at 0 until the epoch ended. It counts every frame after the named one, once.
procedure CountLost(d: Dir; m: Msg);
var from: Frame;
begin
  if !ACCOUNT | d != DataDir() | !ran[d] then return; end;
  ran[d] := false;
  for c: Class do
    if isundefined(m.frames[c]) then
      inexact := true;
    else
      from := m.frames[c];
      if BUG = 7 then from := Dec(from); end;
      if After(NF - 1, from) then
        Tally(d, (NF - 1 + NF - from) % NF);
      end;
    end;
  end;
end;

-- data and probes go out in RUN only
function Sending(d: Dir): boolean;
begin
  if !linkup then return false; end;
  if d = DN then return hub.state = H_RUN; end;
  return module.state = M_RUN;
end;

function EpochOf(d: Dir): Epoch;
begin
  if d = DN then return hub.epoch; end;
  return module.epoch;
end;

-- HUB

procedure HubNewEpoch();
begin
  -- An epoch left from RESYNC sent nothing, and the losses of the one before it are then
  -- counted by neither end (a limit of the specification).
  if ACCOUNT & DataDir() = DN then
    if ran[DN] then inexact := true; end;
    ran[DN] := hub.state = H_RUN;
  end;
  hub.epoch := (hub.epoch + 1) % EPOCHS;
  ClearSender(DN);
  NewEpochReceiver(UP);
  if BUG = 3 then
    hub.grant := W;
  else
    hub.grant := W - HeldCredits(UP);
  end;
end;

procedure HubFlushCause();
begin
  switch hub.state
  case H_RUN:
    HubNewEpoch();
    hub.state := H_DOWN;
  case H_RESYNC, H_DOWN:
    DropPartials(UP);
    hub.state := H_DOWN;
  case H_LEARN:
    DropPartials(UP);
  end;
end;

procedure HubReceive(m: Msg);
begin
  switch hub.state
  case H_LEARN:
    switch m.kind
    case DATA, CREDIT, PROBE, ACK, FLUSH:
      hub.epoch := (m.epoch + 1) % EPOCHS;
      hub.grant := W - HeldCredits(UP);
      hub.state := H_RESYNC;
    else
      error "hub in LEARN: unexpected message";
    end;

  case H_RESYNC, H_RUN:
    switch m.kind
    case ACK:
      if m.epoch != hub.epoch then
        -- stale acknowledge
      elsif hub.state = H_RESYNC then
        CountLost(DN, m);
        tx[DN].credits := m.grant;
        hub.state := H_RUN;
      else
        -- repeat of the acknowledge that started this epoch
      end;
    case FLUSH:
      if m.epoch = hub.epoch then
        -- a stale flush request costs one more resync and nothing else
        HubNewEpoch();
        hub.state := H_RESYNC;
      else
        -- stale flush request
      end;
    case DATA:
      if m.epoch = hub.epoch then
        TakeFragment(UP, m);
      else
        TakeStale(UP, m, hub.epoch);
      end;
    case PROBE:
      if m.epoch = hub.epoch then
        TakeProbe(UP, m);
      else
        -- stale probe
      end;
    case CREDIT:
      if m.epoch != hub.epoch then
        -- stale credit
      elsif hub.state = H_RUN | BUG = 5 then
        TakeCredit(DN, m);
      else
        -- The acknowledge will overwrite the credit count, so a return taken
        -- now would be lost. The cumulative count brings it back in RUN.
      end;
    else
      error "hub: unexpected message";
    end;

  else
    error "hub: message while down";
  end;
end;

-- MODULE

procedure ModuleAdopt(m: Msg);
var a: Msg;
begin
  CountLost(UP, m);
  ran[UP] := ACCOUNT & DataDir() = UP;
  module.epoch := m.epoch;
  ClearSender(UP);
  tx[UP].credits := m.grant;
  NewEpochReceiver(DN);
  if BUG = 3 then
    module.grant := W;
  else
    module.grant := W - HeldCredits(DN);
  end;
  module.state := M_RUN;
  Control(a, ACK, module.epoch);
  a.grant := module.grant;
  if ACCOUNT then a.frames := rx[DN].named; end;
  Push(UP, a);
end;

-- The sender is cleared at once. It sends nothing and takes no credit until it
-- adopts a new epoch, which clears it anyway.
procedure ModuleFlushCause();
begin
  DropPartials(DN);
  ClearSender(UP);
  if module.state = M_RUN then
    module.state := M_FLUSH;
  end;
end;

procedure ModuleReceive(m: Msg);
var a: Msg;
begin
  switch module.state
  case M_RUN:
    switch m.kind
    case REQUEST:
      if m.epoch != module.epoch then
        ModuleAdopt(m);
      else
        Control(a, ACK, module.epoch);
        a.grant := module.grant;
        if ACCOUNT then a.frames := rx[DN].named; end;
        Push(UP, a);
      end;
    case DATA:
      if m.epoch = module.epoch then
        TakeFragment(DN, m);
      else
        TakeStale(DN, m, module.epoch);
      end;
    case PROBE:
      if m.epoch = module.epoch then
        TakeProbe(DN, m);
      else
        -- stale probe
      end;
    case CREDIT:
      if m.epoch = module.epoch then
        TakeCredit(UP, m);
      else
        -- stale credit
      end;
    else
      error "module: unexpected message";
    end;

  case M_FLUSH:
    switch m.kind
    case REQUEST:
      if m.epoch != module.epoch then
        ModuleAdopt(m);
      else
        -- Repeat of the old epoch. After a reset there is no acknowledge to
        -- repeat, and the flush request will end the epoch anyway.
      end;
    case DATA:
      -- Data of its own epoch waits for the sender's count. That of another is stale.
      if m.epoch != module.epoch then
        TakeStale(DN, m, module.epoch);
      end;
    case PROBE, CREDIT:
      -- waiting for a new epoch
    else
      error "module: unexpected message while flushing";
    end;

  case M_LEARN:
    switch m.kind
    case REQUEST, DATA, PROBE, CREDIT:
      module.epoch := m.epoch;
      module.state := M_FLUSH;
    else
      error "module in LEARN: unexpected message";
    end;
  end;
end;

-- Only differences of epochs matter, so every state is rotated to put the
-- hub (or a lone module) at epoch 0. This divides the state count by four.
procedure Rotate();
var k: Epoch;
begin
  if !isundefined(hub.epoch) then
    k := hub.epoch;
  elsif !isundefined(module.epoch) then
    k := module.epoch;
  else
    k := 0;
  end;
  if !isundefined(hub.epoch) then
    hub.epoch := (hub.epoch + EPOCHS - k) % EPOCHS;
  end;
  if !isundefined(module.epoch) then
    module.epoch := (module.epoch + EPOCHS - k) % EPOCHS;
  end;
  for d: Dir do
    for i: 0..DEPTH-1 do
      if i < wire[d].length then
        wire[d].slot[i].epoch := (wire[d].slot[i].epoch + EPOCHS - k) % EPOCHS;
      end;
    end;
  end;
end;

-- Inside one epoch only differences of frame and sequence numbers matter.
-- The numbers of the sender's epoch are shifted to put its next frame and
-- next sequence number at 0, and the receiver's with them when it shares that
-- epoch. Resets write absolute values and only happen on an epoch change, when
-- the other end has nothing of the new epoch, so the shift is exact.
function Shift(x: Frame; k: Frame): Frame;
begin
  return (x + NF - k) % NF;
end;

procedure Align(d: Dir);
var k: Frame;
    q: Seq;
    e: Epoch;
    shared: boolean;
begin
  if isundefined(hub.epoch) & d = DN | isundefined(module.epoch) & d = UP then
    return;
  end;
  e := EpochOf(d);
  shared := !isundefined(hub.epoch) & !isundefined(module.epoch);
  if shared then
    shared := hub.epoch = module.epoch;
  end;

  for c: Class do
    k := tx[d].next[c];
    q := tx[d].seq[c];
    tx[d].next[c] := 0;
    tx[d].seq[c] := 0;
    if shared then
      rx[d].seen[c] := Shift(rx[d].seen[c], k);
      if !isundefined(rx[d].partial[c].frame) then
        rx[d].partial[c].frame := Shift(rx[d].partial[c].frame, k);
        rx[d].partial[c].expect := (rx[d].partial[c].expect + NS - q) % NS;
      end;
    end;
    for i: 0..W-1 do
      if shared & i < rx[d].queued then
        if !rx[d].queue[i].old then
          if rx[d].queue[i].cls = c then
            rx[d].queue[i].frame := Shift(rx[d].queue[i].frame, k);
          end;
        end;
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < wire[d].length then
        if wire[d].slot[i].epoch = e then
          if wire[d].slot[i].kind = DATA & !isundefined(wire[d].slot[i].cls) then
            if wire[d].slot[i].cls = c then
              wire[d].slot[i].frame := Shift(wire[d].slot[i].frame, k);
              wire[d].slot[i].seq := (wire[d].slot[i].seq + NS - q) % NS;
            end;
          elsif wire[d].slot[i].kind = PROBE then
            wire[d].slot[i].frames[c] := Shift(wire[d].slot[i].frames[c], k);
          end;
        end;
      end;
      if i < wire[Other(d)].length then
        if wire[Other(d)].slot[i].epoch = e & wire[Other(d)].slot[i].kind = CREDIT then
          wire[Other(d)].slot[i].frames[c] := Shift(wire[Other(d)].slot[i].frames[c], k);
        end;
      end;
    end;
  end;
end;

-- A module in another epoch than the hub sends only what the hub will drop,
-- and adopting clears its sender. Its sender is cleared now and its stale
-- data may go out at any time, which covers every order it could really take.
function Dead(): boolean;
begin
  if isundefined(hub.epoch) | module.state != M_RUN then return false; end;
  return hub.epoch != module.epoch;
end;

-- Once both ends run one epoch with nothing in flight, held or reserved, every frame
-- started has been counted.
function Quiet(): boolean;
var d: Dir;
begin
  d := DataDir();
  if !linkup | hub.state != H_RUN | module.state != M_RUN then return false; end;
  if hub.epoch != module.epoch then return false; end;
  if wire[DN].length > 0 | wire[UP].length > 0 | rx[d].queued > 0 then return false; end;
  for c: Class do
    if !isundefined(rx[d].partial[c].frame) then return false; end;
    if tx[d].held[c] > 0 | tx[d].sending[c] > 0 then return false; end;
  end;
  return true;
end;

-- Data of another epoch than the receiver's is in flight towards it, or its sender can
-- still send some before the receiver's next epoch change or restart.
function StaleDue(d: Dir): boolean;
var own: Epoch;
begin
  if d = UP then
    if isundefined(hub.epoch) then return false; end;
    own := hub.epoch;
  else
    own := module.epoch;
  end;
  for i: 0..DEPTH-1 do
    if i < wire[d].length then
      if wire[d].slot[i].kind = DATA & !isundefined(wire[d].slot[i].frame) then
        if wire[d].slot[i].epoch != own then return true; end;
      end;
    end;
  end;
  -- A module in another epoch than the hub sends no frame (Dead).
  return d = DN & hub.state = H_RUN & hub.epoch != own;
end;

-- Accounting state that no later step can read is set to one value, so that states
-- differing only there are not explored twice.
procedure Forget();
var d: Dir;
begin
  d := DataDir();
  if inexact then
    pending := 0;
  end;
  if !StaleDue(d) then
    for c: Class do
      rx[d].foreign[c] := NF - 1;
    end;
    if d = DN & !ran[DN] | d = UP & hub.state = H_RUN then
      undefine rx[d].named;
    end;
  end;
end;

procedure Normalize();
begin
  if Dead() then
    ClearSender(UP);
  end;
  Rotate();
  Align(DN);
  Align(UP);
  Forget();
  if Quiet() then
    assert inexact | pending = 0 "frame never counted";
    pending := 0;
    inexact := false;
  end;
end;

-- START

startstate "both ends in RUN"
begin
  hub.state := H_RUN;
  hub.epoch := 0;
  undefine hub.grant;
  module.state := M_RUN;
  module.epoch := 0;
  module.grant := W;
  for d: Dir do
    ClearSender(d);
    tx[d].credits := W;
    ClearReceiver(d);
    undefine wire[d];
    wire[d].length := 0;
  end;
  for d: Dir do
    rx[d].fresh := false;
  end;
  ran[DN] := false;
  ran[UP] := ACCOUNT & DataDir() = UP;
  pending := 0;
  inexact := false;
  linkup := true;
  calm := false;
end;

-- DATA

ruleset d: Dir; c: Class; s: Size; fragments: 1..2 do
  rule "start frame"
    !calm & Sending(d) & Room(d) & tx[d].sending[c] = 0 & tx[d].credits >= s
    & !(d = UP & Dead())
    & (d = UP) = DATA_UP & c < DATA_CLASSES & (fragments = 1 | c = 0)
  ==>
  var m: Msg;
  begin
    assert pending < PENDING "frame count range";
    if ACCOUNT & !inexact then pending := pending + 1; end;
    tx[d].credits := tx[d].credits - s;
    tx[d].ledger[c][tx[d].held[c]] := s;
    tx[d].held[c] := tx[d].held[c] + 1;

    undefine m;
    m.kind := DATA;
    m.epoch := EpochOf(d);
    m.cls := c;
    m.seq := tx[d].seq[c];
    m.frame := tx[d].next[c];
    m.sof := true;
    m.eof := fragments = 1;
    m.size := s;
    Push(d, m);

    tx[d].seq[c] := (tx[d].seq[c] + 1) % NS;
    tx[d].next[c] := Inc(tx[d].next[c]);
    if fragments = 2 then
      tx[d].sending[c] := s;
    end;
    Normalize();
  end;
end;

rule "stale module data"
  DATA_UP & !calm & linkup & Room(UP) & Dead()
==>
var m: Msg;
begin
  Control(m, DATA, module.epoch);
  if !InFlight(UP, m) then
    Push(UP, m);
  end;
  Normalize();
end;

ruleset d: Dir; c: Class do
  rule "last fragment"
    Sending(d) & Room(d) & tx[d].sending[c] > 0
  ==>
  var m: Msg;
  begin
    undefine m;
    m.kind := DATA;
    m.epoch := EpochOf(d);
    m.cls := c;
    m.seq := tx[d].seq[c];
    m.frame := Dec(tx[d].next[c]);
    m.sof := false;
    m.eof := true;
    m.size := tx[d].sending[c];
    Push(d, m);

    tx[d].seq[c] := (tx[d].seq[c] + 1) % NS;
    tx[d].sending[c] := 0;
    Normalize();
  end;

  rule "probe timer"
    BUG != 2 & Sending(d) & Room(d) & tx[d].held[0] + tx[d].held[1] > 0
  ==>
  var m: Msg;
  begin
    Control(m, PROBE, EpochOf(d));
    for k: Class do
      m.frames[k] := LastEof(d, k);
    end;
    if !InFlight(d, m) then
      Push(d, m);
    end;
    Normalize();
  end;
end;

ruleset d: Dir do
  rule "frame leaves receiver"
    rx[d].queued > 0
  ==>
  begin
    Tally(d, 1);
    if rx[d].queue[0].old then
      rx[d].count := (rx[d].count + rx[d].queue[0].size) % NH;
    end;
    for i: 0..W-2 do
      if i + 1 < rx[d].queued then
        rx[d].queue[i] := rx[d].queue[i + 1];
      end;
    end;
    rx[d].queued := rx[d].queued - 1;
    undefine rx[d].queue[rx[d].queued];
    Normalize();
  end;
end;

-- CREDITS

rule "hub credit"
  linkup & Room(DN) & (hub.state = H_RUN | hub.state = H_RESYNC)
==>
var m: Msg;
begin
  CreditFor(UP, hub.epoch, m);
  if !InFlight(DN, m) then
    Push(DN, m);
    if BUG = 1 then
      rx[UP].count := 0;
    end;
  end;
  Normalize();
end;

-- The epoch register holds whatever its reset left, so any value can go out.
ruleset e: Epoch do
  rule "hub credit in LEARN"
    BUG = 6 & linkup & Room(DN) & hub.state = H_LEARN
  ==>
  var m: Msg;
  begin
    Control(m, CREDIT, e);
    for c: Class do
      m.frames[c] := NF - 1;
    end;
    m.count := 0;
    if !InFlight(DN, m) then
      Push(DN, m);
    end;
    Normalize();
  end;
end;

rule "module credit"
  linkup & Room(UP) & module.state = M_RUN
==>
var m: Msg;
begin
  CreditFor(DN, module.epoch, m);
  if !InFlight(UP, m) then
    Push(UP, m);
    if BUG = 1 then
      rx[DN].count := 0;
    end;
  end;
  Normalize();
end;

-- RESYNC

rule "hub resync request"
  linkup & Room(DN) & hub.state = H_RESYNC
==>
var m: Msg;
begin
  Control(m, REQUEST, hub.epoch);
  m.grant := hub.grant;
  if ACCOUNT then m.frames := rx[UP].named; end;
  if !InFlight(DN, m) then
    Push(DN, m);
  end;
  Normalize();
end;

-- After its reset the module sends the value its epoch register came up with.
rule "module flush request"
  linkup & Room(UP) & (module.state = M_FLUSH | module.state = M_LEARN & BUG != 6)
==>
var m: Msg;
begin
  Control(m, FLUSH, module.epoch);
  if !InFlight(UP, m) then
    Push(UP, m);
  end;
  Normalize();
end;

rule "hub link usable"
  linkup & hub.state = H_DOWN
==>
begin
  hub.state := H_RESYNC;
  Normalize();
end;

-- RECEIVE

rule "hub receives"
  linkup & wire[UP].length > 0 & hub.state != H_DOWN
==>
var m: Msg;
begin
  m := wire[UP].slot[0];
  Remove(UP, 0);
  HubReceive(m);
  Normalize();
end;

rule "module receives"
  linkup & wire[DN].length > 0 & Room(UP)
==>
var m: Msg;
begin
  m := wire[DN].slot[0];
  Remove(DN, 0);
  ModuleReceive(m);
  Normalize();
end;

-- FAULTS

ruleset d: Dir; i: 0..DEPTH-1 do
  rule "message lost"
    !calm & i < wire[d].length
  ==>
  begin
    Remove(d, i);
    Normalize();
  end;
end;

rule "lock lost"
  !calm & linkup
==>
begin
  for d: Dir do
    undefine wire[d];
    wire[d].length := 0;
  end;
  linkup := false;
  HubFlushCause();
  ModuleFlushCause();
  Normalize();
end;

rule "link up"
  !linkup
==>
begin
  linkup := true;
  Normalize();
end;

rule "hub flush cause"
  !calm & linkup & hub.state != H_LEARN
==>
begin
  HubFlushCause();
  Normalize();
end;

rule "module flush cause"
  !calm & module.state != M_LEARN
==>
begin
  ModuleFlushCause();
  Normalize();
end;

-- A reset lasts far longer than a message stays in flight. What the end sent
-- before it has arrived or been lost, and what arrives during it is lost.
rule "hub restart"
  RESTARTS & !calm & wire[DN].length = 0
==>
begin
  undefine wire[UP];
  wire[UP].length := 0;
  ClearSender(DN);
  ClearReceiver(UP);
  -- a sender that lost its state counts nothing (a limit of the specification)
  if ACCOUNT & DataDir() = DN then inexact := true; end;
  ran[DN] := false;
  undefine hub.grant;
  if BUG = 4 & !isundefined(hub.epoch) then
    hub.grant := W;
    hub.state := H_RESYNC;
  else
    undefine hub.epoch;
    hub.state := H_LEARN;
  end;
  Normalize();
end;

ruleset e: Epoch do
rule "module restart"
  RESTARTS & !calm & wire[UP].length = 0
==>
begin
  undefine wire[DN];
  wire[DN].length := 0;
  ClearSender(UP);
  ClearReceiver(DN);
  if ACCOUNT & DataDir() = UP then inexact := true; end;
  ran[UP] := false;
  module.epoch := e;
  undefine module.grant;
  module.state := M_LEARN;
  Normalize();
end;
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
  Normalize();
end;

-- PROPERTIES

ruleset d: Dir do
  invariant "receive buffer within the window"
    Occupancy(d) <= W;

  invariant "sender credits within the free space"
    tx[d].credits + Occupancy(d) <= W;
end;

-- Every state can step to calm, and calm is never left, so asking for the
-- goal only from calm states is the same property and much cheaper to prove.
-- The accounting runs leave it to the runs without accounting, which hold the same
-- protocol with restarts as well.
liveness "tunnel recovers with the full window"
  ACCOUNT | !calm | hub.state = H_RUN & module.state = M_RUN & hub.epoch = module.epoch
  & tx[DN].credits = W & tx[UP].credits = W;
