-- UDP bridge request pipeline, cycle by cycle in clk_sys

const
  Bypass: true;
  ParseStall: true;
  BusWait: true;
  AnyFrame: true;
  SeqCount: 3;
  EpochCount: 2;
  NonceCount: 2;
  Packets: 2;
  Resets: 1;

type
  Seq: 0..SeqCount-1;
  Epoch: 0..EpochCount-1;
  Nonce: scalarset(NonceCount);
  Index: 0..Packets-1;
  Bit: scalarset(2);

  Kind: enum { Open, Write, Readout };
  Class: enum { NewSession, RepeatOpen, Execute, Repeat, Stale, BadSeq };
  Answer: enum { OpenReply, Reply, RejectStale, RejectSeq };
  Frame: enum { Idle, ResponseFrame, PacketFrame };

  -- Fields that a kind does not carry stay undefined.
  Request: record
    kind: Kind;
    nonce: Nonce;
    epoch: Epoch;
    seq: Seq;
    data: Bit;
  end;

  Response: record
    answer: Answer;
    nonce: Nonce;
    epoch: Epoch;
    seq: Seq;
    op: Kind;
    data: Bit;
  end;

  -- Protocol state that parse reads and completion writes
  Tables: record
    epoch: Epoch;
    open: boolean;
    nonce: Nonce;
    expected: Seq;
    cache: Response;
  end;

  -- One pipeline register. The expected field is a ghost holding the
  -- response that the message rules give for this request.
  Stage: record
    request: Request;
    class: Class;
    after: Tables;
    response: Response;
    issued: boolean;
    done: boolean;
    expected: Response;
  end;

  Stream: record
    epoch: Epoch;
    seq: Seq;
    next: Index;
  end;

  Bus: record
    pending: boolean;
    orphan: boolean;
  end;

var
  resets: 0..Resets;
  parse: Request;
  execute: Stage;
  respond: Stage;
  tables: Tables;
  stream: Stream;
  bus: Bus;
  transmit: Frame;

  -- ghosts: the message rules applied atomically in arrival order, and the
  -- readout that the host was last told about
  reference: Tables;
  told: Stream;

-- Comparison with undefined fields

function SameResponse(a: Response; b: Response): boolean;
begin
  if isundefined(a.answer) | isundefined(b.answer) then
    return isundefined(a.answer) & isundefined(b.answer);
  end;
  return a.answer = b.answer
       & (isundefined(a.nonce) ? isundefined(b.nonce) : !isundefined(b.nonce) & a.nonce = b.nonce)
       & (isundefined(a.epoch) ? isundefined(b.epoch) : !isundefined(b.epoch) & a.epoch = b.epoch)
       & (isundefined(a.seq) ? isundefined(b.seq) : !isundefined(b.seq) & a.seq = b.seq)
       & (isundefined(a.op) ? isundefined(b.op) : !isundefined(b.op) & a.op = b.op)
       & (isundefined(a.data) ? isundefined(b.data) : !isundefined(b.data) & a.data = b.data);
end;

function SameTables(a: Tables; b: Tables): boolean;
begin
  return a.epoch = b.epoch & a.open = b.open
       & (isundefined(a.nonce) ? isundefined(b.nonce) : !isundefined(b.nonce) & a.nonce = b.nonce)
       & (isundefined(a.expected) ? isundefined(b.expected) : !isundefined(b.expected) & a.expected = b.expected)
       & SameResponse(a.cache, b.cache);
end;

-- Message rules

function Classify(t: Tables; q: Request): Class;
begin
  if q.kind = Open then
    if t.open & q.nonce = t.nonce then
      return RepeatOpen;
    end;
    return NewSession;
  end;
  if !t.open | q.epoch != t.epoch then
    return Stale;
  end;
  if !isundefined(t.cache.answer) & q.seq = t.cache.seq then
    return Repeat;
  end;
  if q.seq = t.expected then
    return Execute;
  end;
  return BadSeq;
end;

-- Applies one request to t and returns its response.
function Apply(var t: Tables; q: Request): Response;
var r: Response;
begin
  undefine r;
  switch Classify(t, q)
  case NewSession:
    t.epoch := (t.epoch + 1) % EpochCount;
    t.open := true;
    t.nonce := q.nonce;
    t.expected := 1 % SeqCount;
    undefine t.cache;
    r.answer := OpenReply;
    r.nonce := q.nonce;
    r.epoch := t.epoch;
  case RepeatOpen:
    r.answer := OpenReply;
    r.nonce := q.nonce;
    r.epoch := t.epoch;
  case Execute:
    r.answer := Reply;
    r.epoch := q.epoch;
    r.seq := q.seq;
    r.op := q.kind;
    if q.kind = Write then
      r.data := q.data;
    end;
    t.cache := r;
    t.expected := (q.seq + 1) % SeqCount;
  case Repeat:
    r := t.cache;
  case Stale:
    r.answer := RejectStale;
    r.epoch := q.epoch;
    r.seq := q.seq;
  case BadSeq:
    r.answer := RejectSeq;
    r.epoch := q.epoch;
    r.seq := q.seq;
  end;
  return r;
end;

-- Canonical form

-- Epochs and sequence numbers are compared for equality and advanced by
-- one, so the state is rotated to put the current epoch and the expected
-- number at zero.
procedure RotateEpoch(var x: Epoch; k: Epoch);
begin
  if !isundefined(x) then
    x := (x + EpochCount - k) % EpochCount;
  end;
end;

procedure RotateSeq(var x: Seq; k: Seq);
begin
  if !isundefined(x) then
    x := (x + SeqCount - k) % SeqCount;
  end;
end;

procedure RotateResponse(var r: Response; e: Epoch; s: Seq);
begin
  RotateEpoch(r.epoch, e);
  RotateSeq(r.seq, s);
end;

procedure RotateTables(var t: Tables; e: Epoch; s: Seq);
begin
  RotateEpoch(t.epoch, e);
  RotateSeq(t.expected, s);
  RotateResponse(t.cache, e, s);
end;

procedure RotateRequest(var q: Request; e: Epoch; s: Seq);
begin
  RotateEpoch(q.epoch, e);
  RotateSeq(q.seq, s);
end;

procedure RotateStage(var g: Stage; e: Epoch; s: Seq);
begin
  RotateRequest(g.request, e, s);
  RotateTables(g.after, e, s);
  RotateResponse(g.response, e, s);
  RotateResponse(g.expected, e, s);
end;

procedure Normalize();
var e: Epoch; s: Seq;
begin
  e := tables.epoch;
  if !isundefined(tables.expected) then
    s := tables.expected;
  elsif !isundefined(reference.expected) then
    s := reference.expected;
  else
    s := 0;
  end;
  RotateTables(tables, e, s);
  RotateTables(reference, e, s);
  RotateRequest(parse, e, s);
  RotateStage(execute, e, s);
  RotateStage(respond, e, s);
  RotateEpoch(stream.epoch, e);
  RotateSeq(stream.seq, s);
  RotateEpoch(told.epoch, e);
  RotateSeq(told.seq, s);
end;

-- Host frames

-- With AnyFrame false the frames are limited to those a host can form: one
-- open per session, and requests with the epoch of an answered open or with
-- a stale one.
function HostCanSend(e: Epoch): boolean;
begin
  return AnyFrame
       | (tables.open & e = tables.epoch & e = reference.epoch)
       | (e != tables.epoch & e != reference.epoch);
end;

ruleset n: Nonce do
  rule "open arrives"
    isundefined(parse.kind) & (AnyFrame | !reference.open)
  ==>
  begin
    parse.kind := Open;
    parse.nonce := n;
    Normalize();
  end;
end;

ruleset e: Epoch; s: Seq do
  ruleset d: Bit do
    rule "write arrives"
      isundefined(parse.kind) & HostCanSend(e)
    ==>
    begin
      parse.kind := Write;
      parse.epoch := e;
      parse.seq := s;
      parse.data := d;
      Normalize();
    end;
  end;

  rule "readout arrives"
    isundefined(parse.kind) & HostCanSend(e)
  ==>
  begin
    parse.kind := Readout;
    parse.epoch := e;
    parse.seq := s;
    Normalize();
  end;
end;

-- Clock cycle

-- An input that nothing samples this cycle is held low, to avoid firing the
-- same cycle several times.
ruleset ack: boolean; txDone: boolean; captureReady: boolean do
  rule "cycle"
    (!ack | bus.pending) & (!txDone | transmit != Idle) & (!captureReady | !isundefined(stream.seq))
  ==>
  var
    view: Tables;
    grantRespond: boolean;
    grantStream: boolean;
    busDone: boolean;
    ownAck: boolean;
    executeLeaves: boolean;
    parseLeaves: boolean;
    nextExecute: Stage;
    nextRespond: Stage;
  begin
    -- decisions from this cycle's registers
    grantRespond := transmit = Idle & !isundefined(respond.request.kind);
    grantStream := transmit = Idle & !grantRespond & !isundefined(stream.seq) & captureReady;
    busDone := bus.pending & ack;
    ownAck := !isundefined(execute.request.kind) & execute.issued & busDone & !bus.orphan;
    executeLeaves := !isundefined(execute.request.kind) & (execute.done | ownAck)
                   & (isundefined(respond.request.kind) | grantRespond);
    if ParseStall then
      parseLeaves := !isundefined(parse.kind) & isundefined(execute.request.kind);
    else
      parseLeaves := !isundefined(parse.kind)
                   & (isundefined(execute.request.kind) | executeLeaves);
    end;

    -- response stage, tables written at completion
    nextRespond := respond;
    if grantRespond then
      assert SameResponse(respond.response, respond.expected)
        "response differs from the message rules";
      tables := respond.after;
      if respond.class = Execute & respond.request.kind = Readout & !isundefined(stream.seq) then
        cover "readout replaced while streaming" true;
      end;
      if respond.class = NewSession then
        undefine stream;
        undefine told;
      elsif respond.class = Execute & respond.request.kind = Readout then
        stream.epoch := respond.request.epoch;
        stream.seq := respond.request.seq;
        stream.next := 0;
        told.epoch := respond.response.epoch;
        told.seq := respond.response.seq;
        told.next := 0;
      end;
      undefine nextRespond;
      transmit := ResponseFrame;
    elsif grantStream then
      assert isundefined(respond.request.kind) "packet overtook a waiting response";
      if !isundefined(parse.kind) | !isundefined(execute.request.kind) then
        cover "packet sent while a request is in the pipeline" true;
      end;
      assert !isundefined(told.seq) & stream.epoch = told.epoch & stream.seq = told.seq
        "packet of a readout the host was not told about";
      assert stream.next = told.next "packet out of order";
      assert tables.open & stream.epoch = tables.epoch "packet of an older session";
      if stream.next = Packets - 1 then
        undefine stream;
        undefine told;
      else
        stream.next := stream.next + 1;
        told.next := told.next + 1;
      end;
      transmit := PacketFrame;
    elsif transmit != Idle & txDone then
      transmit := Idle;
    elsif transmit = PacketFrame & !isundefined(respond.request.kind) then
      cover "response waits for the end of a readout packet" true;
    end;

    -- register bus
    if busDone then
      undefine bus;
      bus.pending := false;
    end;

    -- execute stage
    nextExecute := execute;
    if executeLeaves then
      nextRespond := execute;
      nextRespond.done := true;
      undefine nextExecute;
    elsif ownAck then
      nextExecute.done := true;
    elsif !isundefined(execute.request.kind) & !execute.done & !execute.issued then
      if execute.class = Execute & execute.request.kind = Write then
        if bus.pending & bus.orphan then
          cover "write meets an access orphaned by a reset" true;
        end;
        if !BusWait | !bus.pending then
          assert !bus.pending "two requests own the register bus";
          bus.pending := true;
          bus.orphan := false;
          nextExecute.issued := true;
        end;
      else
        nextExecute.done := true;
      end;
    end;

    -- parse stage, bypassed from the response stage
    if parseLeaves then
      if Bypass & !isundefined(respond.request.kind) then
        view := respond.after;
        if respond.class = Execute | respond.class = NewSession then
          cover "parse reads pending tables through the bypass" true;
        end;
      else
        view := tables;
      end;
      undefine nextExecute;
      nextExecute.request := parse;
      nextExecute.class := Classify(view, parse);
      assert nextExecute.class = Classify(reference, parse)
        "parse classified a request differently from the message rules";
      nextExecute.response := Apply(view, parse);
      nextExecute.after := view;
      nextExecute.expected := Apply(reference, parse);
      nextExecute.issued := false;
      nextExecute.done := false;
      undefine parse;
    end;

    execute := nextExecute;
    respond := nextRespond;
    Normalize();
  end;
end;

-- Reset

-- An access already handed to the bus crossing is finished or dropped by
-- the far side, never by the bridge.
ruleset finish: boolean do
  rule "bridge reset"
    resets < Resets
  ==>
  var e: Epoch;
  begin
    resets := resets + 1;
    e := (tables.epoch + 1) % EpochCount;
    undefine tables;
    tables.epoch := e;
    tables.open := false;
    reference := tables;
    undefine parse;
    undefine execute;
    undefine respond;
    undefine stream;
    undefine told;
    transmit := Idle;
    if bus.pending then
      if finish then
        bus.orphan := true;
      else
        undefine bus;
        bus.pending := false;
      end;
    end;
    Normalize();
  end;
end;

-- Start

startstate
begin
  resets := 0;
  undefine parse;
  undefine execute;
  undefine respond;
  undefine stream;
  undefine told;
  undefine tables;
  undefine bus;
  tables.epoch := 0;
  tables.open := false;
  reference := tables;
  bus.pending := false;
  transmit := Idle;
end;

-- Properties

invariant "idle pipeline agrees with the message rules"
  isundefined(parse.kind) & isundefined(execute.request.kind) & isundefined(respond.request.kind)
  -> SameTables(tables, reference);

liveness "pipeline can drain"
  isundefined(parse.kind) & isundefined(execute.request.kind)
  & isundefined(respond.request.kind) & isundefined(stream.seq) & !bus.pending & transmit = Idle;
