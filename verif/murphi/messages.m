-- Host protocol messages between the host and the UDP bridge

const
  OpenFix: true;
  ReopenNewNonce: true;
  MaxSeq: 3;
  HostResets: 1;
  BridgeResets: 1;
  Packets: 2;
  BridgeSlots: 2;
  HostSlots: 1;
  NonceCount: 8;
  EpochCount: 7;

type
  Nonce: 0..NonceCount-1;
  NonceTotal: 0..NonceCount;
  Epoch: 0..EpochCount-1;
  EpochTotal: 0..EpochCount;
  Seq: 0..MaxSeq;
  Expected: 1..MaxSeq+1;
  Index: 0..Packets-1;
  Bit: 0..1;
  BridgeSlot: 0..BridgeSlots-1;
  HostSlot: 0..HostSlots-1;
  Code: 0..15;

  Kind: enum { Open, Write, Read, OpenReply, Reply, Reject, Packet };
  Reason: enum { StaleEpoch, BadSeq };

  -- Fields that a kind does not carry stay undefined. The owner and old
  -- fields are ghosts for the properties and are not sent.
  Message: record
    kind: Kind;
    nonce: Nonce;
    epoch: Epoch;
    seq: Seq;
    op: Kind;
    data: Bit;
    first: Index;
    last: Index;
    index: Index;
    reason: Reason;
    owner: Nonce;
    old: boolean;
  end;

  BridgeChannel: array [BridgeSlot] of Message;
  HostChannel: array [HostSlot] of Message;

  HostPhase: enum { Opening, Idle, Waiting };

  HostState: record
    phase: HostPhase;
    nonce: Nonce;
    epoch: Epoch;
    seq: Seq;
    request: Message;
    readSeq: Seq;
    readFirst: Index;
    readLast: Index;
    got: array [Index] of boolean;
    written: boolean;
  end;

  BridgeState: record
    epoch: Epoch;
    open: boolean;
    nonce: Nonce;
    expected: Expected;
    cache: Message;
    streamSeq: Seq;
    streamNext: Index;
    streamLast: Index;
    lastOwner: Nonce;
    lastSeq: Seq;
  end;

  EpochMap: array [Epoch] of Epoch;
  NonceMap: array [Nonce] of Nonce;

var
  hostResets: 0..HostResets;
  bridgeResets: 0..BridgeResets;
  host: HostState;
  bridge: BridgeState;
  toBridge: BridgeChannel;
  toHost: HostChannel;

-- Capture content

function Capture(i: Index): Bit;
begin
  return i % 2;
end;

-- Canonical form

-- Nonces and epochs are only compared for equality, so every rule ends by
-- renaming them in order of first appearance and sorting the channels. The
-- values in use are then 0 to n-1, and n is a value never used before.
procedure RenameEpoch(var x: Epoch; var map: EpochMap; var count: EpochTotal);
begin
  if !isundefined(x) then
    if isundefined(map[x]) then
      map[x] := count;
      count := count + 1;
    end;
    x := map[x];
  end;
end;

procedure RenameNonce(var x: Nonce; var map: NonceMap; var count: NonceTotal);
begin
  if !isundefined(x) then
    if isundefined(map[x]) then
      map[x] := count;
      count := count + 1;
    end;
    x := map[x];
  end;
end;

procedure Rename();
var
  epochs: EpochMap;
  epochCount: EpochTotal;
  nonces: NonceMap;
  nonceCount: NonceTotal;
begin
  undefine epochs;
  epochCount := 0;
  RenameEpoch(bridge.epoch, epochs, epochCount);
  RenameEpoch(host.epoch, epochs, epochCount);
  RenameEpoch(host.request.epoch, epochs, epochCount);
  RenameEpoch(bridge.cache.epoch, epochs, epochCount);
  for i: BridgeSlot do
    RenameEpoch(toBridge[i].epoch, epochs, epochCount);
  end;
  for i: HostSlot do
    RenameEpoch(toHost[i].epoch, epochs, epochCount);
  end;

  undefine nonces;
  nonceCount := 0;
  RenameNonce(host.nonce, nonces, nonceCount);
  RenameNonce(bridge.nonce, nonces, nonceCount);
  RenameNonce(bridge.lastOwner, nonces, nonceCount);
  RenameNonce(host.request.owner, nonces, nonceCount);
  for i: BridgeSlot do
    RenameNonce(toBridge[i].nonce, nonces, nonceCount);
    RenameNonce(toBridge[i].owner, nonces, nonceCount);
  end;
  for i: HostSlot do
    RenameNonce(toHost[i].nonce, nonces, nonceCount);
  end;
end;

function KindCode(k: Kind): Code;
begin
  if isundefined(k) then return 15; end;
  if k = Open then return 0; end;
  if k = Write then return 1; end;
  if k = Read then return 2; end;
  if k = OpenReply then return 3; end;
  if k = Reply then return 4; end;
  if k = Reject then return 5; end;
  return 6;
end;

-- Only the order has to be fixed. Ties on these fields merely cost some
-- reduction.
function Before(a: Message; b: Message): boolean;
var x: Code; y: Code;
begin
  x := KindCode(a.kind);
  y := KindCode(b.kind);
  if x != y then return x < y; end;
  x := isundefined(a.epoch) ? 15 : a.epoch;
  y := isundefined(b.epoch) ? 15 : b.epoch;
  if x != y then return x < y; end;
  x := isundefined(a.nonce) ? 15 : a.nonce;
  y := isundefined(b.nonce) ? 15 : b.nonce;
  if x != y then return x < y; end;
  x := isundefined(a.seq) ? 15 : a.seq;
  y := isundefined(b.seq) ? 15 : b.seq;
  if x != y then return x < y; end;
  x := isundefined(a.index) ? 15 : a.index;
  y := isundefined(b.index) ? 15 : b.index;
  if x != y then return x < y; end;
  x := isundefined(a.data) ? 15 : a.data;
  y := isundefined(b.data) ? 15 : b.data;
  return x < y;
end;

procedure SortToBridge();
var t: Message;
begin
  for i: BridgeSlot do
    for j: BridgeSlot do
      if j > 0 & Before(toBridge[j], toBridge[j-1]) then
        t := toBridge[j];
        toBridge[j] := toBridge[j-1];
        toBridge[j-1] := t;
      end;
    end;
  end;
end;

procedure SortToHost();
var t: Message;
begin
  for i: HostSlot do
    for j: HostSlot do
      if j > 0 & Before(toHost[j], toHost[j-1]) then
        t := toHost[j];
        toHost[j] := toHost[j-1];
        toHost[j-1] := t;
      end;
    end;
  end;
end;

procedure Normalize();
begin
  Rename();
  SortToBridge();
  SortToHost();
  Rename();
end;

-- Fresh values

function MessageHasNonce(m: Message; n: Nonce): boolean;
begin
  return (!isundefined(m.nonce) & m.nonce = n)
       | (!isundefined(m.owner) & m.owner = n);
end;

function NonceInUse(n: Nonce): boolean;
begin
  if !isundefined(host.nonce) & host.nonce = n then return true; end;
  if MessageHasNonce(host.request, n) then return true; end;
  if !isundefined(bridge.nonce) & bridge.nonce = n then return true; end;
  if !isundefined(bridge.lastOwner) & bridge.lastOwner = n then return true; end;
  for i: BridgeSlot do
    if MessageHasNonce(toBridge[i], n) then return true; end;
  end;
  for i: HostSlot do
    if MessageHasNonce(toHost[i], n) then return true; end;
  end;
  return false;
end;

function MessageHasEpoch(m: Message; e: Epoch): boolean;
begin
  return !isundefined(m.epoch) & m.epoch = e;
end;

function EpochInUse(e: Epoch): boolean;
begin
  if bridge.epoch = e | MessageHasEpoch(bridge.cache, e) then return true; end;
  if !isundefined(host.epoch) & host.epoch = e then return true; end;
  if MessageHasEpoch(host.request, e) then return true; end;
  for i: BridgeSlot do
    if MessageHasEpoch(toBridge[i], e) then return true; end;
  end;
  for i: HostSlot do
    if MessageHasEpoch(toHost[i], e) then return true; end;
  end;
  return false;
end;

-- After Normalize the values in use are 0 to n-1, so the first free value
-- is found by counting up.
function FreshNonce(): Nonce;
begin
  for n: Nonce do
    if !NonceInUse(n) then return n; end;
  end;
  error "no fresh nonce left, raise NonceCount";
end;

function FreshEpoch(): Epoch;
begin
  for e: Epoch do
    if !EpochInUse(e) then return e; end;
  end;
  error "no fresh epoch left, raise EpochCount";
end;

-- Network

-- A send into a full channel is a loss.
procedure SendToBridge(m: Message);
begin
  for i: BridgeSlot do
    if isundefined(toBridge[i].kind) then
      toBridge[i] := m;
      return;
    end;
  end;
end;

procedure SendToHost(m: Message);
begin
  for i: HostSlot do
    if isundefined(toHost[i].kind) then
      toHost[i] := m;
      return;
    end;
  end;
end;

ruleset i: BridgeSlot do
  rule "lose to bridge"
    !isundefined(toBridge[i].kind)
  ==>
  begin
    undefine toBridge[i];
    Normalize();
  end;

  rule "duplicate to bridge"
    !isundefined(toBridge[i].kind)
  ==>
  begin
    SendToBridge(toBridge[i]);
    Normalize();
  end;
end;

ruleset i: HostSlot do
  rule "lose to host"
    !isundefined(toHost[i].kind)
  ==>
  begin
    undefine toHost[i];
    Normalize();
  end;

  rule "duplicate to host"
    !isundefined(toHost[i].kind)
  ==>
  begin
    SendToHost(toHost[i]);
    Normalize();
  end;
end;

-- Host

function HostDone(): boolean;
begin
  return host.written & forall i: Index do host.got[i] end;
end;

-- Every open carries a new nonce. Only a retransmission repeats one.
procedure HostOpen(renew: boolean);
var m: Message;
begin
  host.phase := Opening;
  if renew then
    host.nonce := FreshNonce();
  end;
  undefine host.epoch;
  undefine host.seq;
  undefine host.request;
  undefine host.readSeq;
  undefine host.readFirst;
  undefine host.readLast;

  undefine m;
  m.kind := Open;
  m.nonce := host.nonce;
  SendToBridge(m);
end;

procedure HostSend(m: Message);
begin
  host.seq := m.seq;
  host.request := m;
  host.phase := Waiting;
  SendToBridge(m);
end;

procedure HostReceive(m: Message);
begin
  if m.kind = OpenReply then
    -- late and repeated open replies are dropped
    if host.phase = Opening & m.nonce = host.nonce then
      if hostResets + bridgeResets > 0 then
        cover "session opened after a reset" true;
      end;
      host.epoch := m.epoch;
      host.seq := 0;
      host.phase := Idle;
    end;

  elsif host.phase = Opening | m.epoch != host.epoch then
    -- traffic of another session is dropped

  elsif m.seq > host.seq then
    error "host got a response to a number it never sent";

  elsif m.kind = Packet then
    -- packets of an earlier readout are dropped
    if !isundefined(host.readSeq) & m.seq = host.readSeq then
      assert m.index >= host.readFirst & m.index <= host.readLast
        "host got a packet outside the requested range";
      assert m.data = Capture(m.index) "readout packet data differs from capture";
      host.got[m.index] := true;
    end;

  elsif host.phase = Waiting & m.seq = host.seq then
    if m.kind = Reply then
      assert m.op = host.request.kind "reply is for another kind of request";
      if m.op = Write then
        assert m.data = host.request.data "reply data differs from the write";
        host.written := true;
      end;
      undefine host.request;
      host.phase := Idle;
    elsif m.reason = StaleEpoch then
      cover "host reopens after a stale-epoch reject" true;
      HostOpen(true);
    else
      error "bridge rejected the outstanding request for its number";
    end;
  end;
  -- a repeated reply to an earlier number is dropped
end;

rule "host reset"
  hostResets < HostResets
==>
begin
  hostResets := hostResets + 1;
  for i: Index do host.got[i] := false; end;
  host.written := false;
  HostOpen(true);
  Normalize();
end;

rule "host reopens at the end of its numbers"
  host.phase = Idle & host.seq = MaxSeq & !HostDone()
==>
begin
  HostOpen(ReopenNewNonce);
  Normalize();
end;

ruleset i: HostSlot do
  rule "host receives"
    !isundefined(toHost[i].kind)
  ==>
  var m: Message;
  begin
    m := toHost[i];
    undefine toHost[i];
    HostReceive(m);
    Normalize();
  end;
end;

rule "host retransmits"
  host.phase != Idle
==>
var m: Message;
begin
  if host.phase = Opening then
    undefine m;
    m.kind := Open;
    m.nonce := host.nonce;
    SendToBridge(m);
  else
    SendToBridge(host.request);
  end;
  Normalize();
end;

ruleset d: Bit do
  rule "host sends a write"
    host.phase = Idle & host.seq < MaxSeq & !host.written
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := Write;
    m.epoch := host.epoch;
    m.seq := host.seq + 1;
    m.data := d;
    m.owner := host.nonce;
    m.old := false;
    HostSend(m);
    Normalize();
  end;
end;

rule "host asks for missing packets"
  host.phase = Idle & host.seq < MaxSeq & !forall i: Index do host.got[i] end
==>
var m: Message;
begin
  undefine m;
  m.kind := Read;
  m.epoch := host.epoch;
  m.seq := host.seq + 1;
  m.owner := host.nonce;
  m.old := false;
  for i: Index do
    if !host.got[i] then
      if isundefined(m.first) then m.first := i; end;
      m.last := i;
    end;
  end;
  if m.first > 0 then
    cover "host asks again for a lost packet" true;
  end;
  host.readSeq := m.seq;
  host.readFirst := m.first;
  host.readLast := m.last;
  HostSend(m);
  Normalize();
end;

-- Bridge

procedure StopStream();
begin
  undefine bridge.streamSeq;
  undefine bridge.streamNext;
  undefine bridge.streamLast;
end;

procedure BridgeOpen(m: Message);
var r: Message;
begin
  if OpenFix & bridge.open & m.nonce = bridge.nonce then
    cover "open answered from its cached reply" true;
  else
    if OpenFix then
      bridge.epoch := FreshEpoch();
    end;
    bridge.open := true;
    bridge.nonce := m.nonce;
    bridge.expected := 1;
    undefine bridge.cache;
    StopStream();
  end;

  -- ghost: requests of earlier host sessions still in flight become old
  if m.nonce = host.nonce then
    for i: BridgeSlot do
      if !isundefined(toBridge[i].owner) & toBridge[i].owner != host.nonce then
        toBridge[i].old := true;
      end;
    end;
  end;

  undefine r;
  r.kind := OpenReply;
  r.nonce := m.nonce;
  r.epoch := bridge.epoch;
  SendToHost(r);
end;

procedure Execute(m: Message);
var r: Message;
begin
  assert !m.old "request of an older session executed after a newer open was answered";
  if !isundefined(bridge.lastOwner) & m.owner = bridge.lastOwner then
    assert m.seq = bridge.lastSeq + 1 "request executed twice or out of order in one session";
  else
    assert m.seq = 1 "session did not start at its first request";
  end;
  bridge.lastOwner := m.owner;
  bridge.lastSeq := m.seq;

  undefine r;
  r.kind := Reply;
  r.epoch := m.epoch;
  r.seq := m.seq;
  r.op := m.kind;
  if m.kind = Write then
    r.data := m.data;
    if !isundefined(bridge.streamSeq) then
      cover "write served between readout packets" true;
    end;
  else
    bridge.streamSeq := m.seq;
    bridge.streamNext := m.first;
    bridge.streamLast := m.last;
  end;
  bridge.cache := r;
  bridge.expected := m.seq + 1;
  SendToHost(r);
end;

procedure BridgeRequest(m: Message);
var r: Message;
begin
  if !bridge.open | m.epoch != bridge.epoch then
    cover "request of a stale epoch rejected" true;
    undefine r;
    r.kind := Reject;
    r.epoch := m.epoch;
    r.seq := m.seq;
    r.reason := StaleEpoch;
    SendToHost(r);
  elsif !isundefined(bridge.cache.kind) & m.seq = bridge.cache.seq then
    cover "repeated request answered from the cache" true;
    SendToHost(bridge.cache);
  elsif m.seq = bridge.expected then
    Execute(m);
  else
    cover "request with a wrong number rejected" true;
    undefine r;
    r.kind := Reject;
    r.epoch := m.epoch;
    r.seq := m.seq;
    r.reason := BadSeq;
    SendToHost(r);
  end;
end;

ruleset i: BridgeSlot do
  rule "bridge receives"
    !isundefined(toBridge[i].kind)
  ==>
  var m: Message;
  begin
    m := toBridge[i];
    undefine toBridge[i];
    if m.kind = Open then
      BridgeOpen(m);
    else
      BridgeRequest(m);
    end;
    Normalize();
  end;
end;

rule "bridge sends a readout packet"
  !isundefined(bridge.streamSeq)
==>
var r: Message;
begin
  undefine r;
  r.kind := Packet;
  r.epoch := bridge.epoch;
  r.seq := bridge.streamSeq;
  r.index := bridge.streamNext;
  r.data := Capture(bridge.streamNext);
  SendToHost(r);
  if bridge.streamNext = bridge.streamLast then
    StopStream();
  else
    bridge.streamNext := bridge.streamNext + 1;
  end;
  Normalize();
end;

rule "bridge reset"
  bridgeResets < BridgeResets
==>
begin
  bridgeResets := bridgeResets + 1;
  bridge.epoch := FreshEpoch();
  bridge.open := false;
  undefine bridge.nonce;
  undefine bridge.expected;
  undefine bridge.cache;
  StopStream();
  Normalize();
end;

-- Start

startstate
begin
  undefine host;
  undefine bridge;
  undefine toBridge;
  undefine toHost;
  hostResets := 0;
  bridgeResets := 0;
  bridge.epoch := 0;
  bridge.open := false;
  for i: Index do host.got[i] := false; end;
  host.written := false;
  HostOpen(true);
  Normalize();
end;

-- Properties

liveness "host can always finish its work"
  HostDone();
