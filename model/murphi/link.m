-- Dictionary synchronization of two engines over a lossless in-order link.

const
  WORDS: 2;                  -- word values, all in the one set
  UNITS: 2;                  -- frame units in a flit
  SEQUENCE: 2;               -- order tags of lines
  EVENTS: 1;                 -- resets and flush register writes after power-up

  -- Each switch puts back a fault that the design must not have.
  NO_FLUSH_BACK: false;      -- the flush flit after reset asks for no flush-back
  MERGE_AFTER_FLIT: false;   -- a request is merged into a flush whose flit has left
  TAIL_FROM_FLUSH: false;    -- an unfinished frame takes the next flit as its tail

type
  EndId: 0..1;
  Word: 0..WORDS-1;
  Tag: 0..SEQUENCE-1;
  Way: 0..1;
  Row: array [Way] of Word;
  UnitIndex: 0..UNITS-1;
  Fill: 0..UNITS;

  Code: enum { HIT0, HIT1, LITERAL };
  Frame: record
    code: Code;
    size: 1..2;              -- units
    word: Word;              -- the word that was sent, for the checks
    tag: Tag;                -- its order tag, for the checks
  end;

  UnitKind: enum { EMPTY, HEAD, TAIL };
  Unit: record
    kind: UnitKind;
    frame: Frame;            -- only in a HEAD unit
  end;

  Flit: record
    flush: boolean;
    flush_back: boolean;
    start: Fill;             -- UNITS when no frame begins in the flit
    units: array [UnitIndex] of Unit;
  end;

  TxState: enum { TX_IDLE, TX_DRAIN, TX_CLEAR };
  RxState: enum { RX_IDLE, RX_CLEAR };

  Engine: record
    -- TRANSMIT
    bank: Row;
    tx: TxState;
    owe_flush_back: boolean; -- the next flush flit carries the flush-back bit
    flush_again: boolean;    -- a request came after the flush flit left
    open: Flit;              -- flit being filled
    fill: Fill;
    tail_owed: boolean;      -- the last frame of a full flit still needs its tail
    next_tag: Tag;

    -- RECEIVE
    mirror: Row;
    rx: RxState;
    clear_flush_back: boolean;
    synchronized: boolean;
    pending: boolean;        -- a frame waits for its tail
    pending_frame: Frame;
    expected_tag: Tag;
    may_skip: boolean;       -- lines may have been lost since the last delivery
  end;

  Channel: record
    full: boolean;           -- one flit in flight each way
    flit: Flit;
  end;

var
  engine: array [EndId] of Engine;
  events: 0..EVENTS;
  channel: array [EndId] of Channel;   -- channel[e] carries the flits of end e

-- DICTIONARY RULE

function lookup(row: Row; word: Word): Code;
begin
  if row[0] = word then
    return HIT0;
  elsif row[1] = word then
    return HIT1;
  end;
  return LITERAL;
end;

procedure apply(var row: Row; word: Word);
begin
  if row[0] != word then
    row[1] := row[0];
    row[0] := word;
  end;
end;

procedure clear_row(var row: Row);
begin
  for way: Way do
    row[way] := 0;
  end;
end;

-- FLITS

procedure empty_flit(var flit: Flit);
begin
  flit.flush := false;
  flit.flush_back := false;
  flit.start := UNITS;
  for unit: UnitIndex do
    flit.units[unit].kind := EMPTY;
    undefine flit.units[unit].frame;
  end;
end;

procedure request_flush(e: EndId);
begin
  switch engine[e].tx
  case TX_IDLE:
    engine[e].tx := TX_DRAIN;
  case TX_DRAIN:
    -- merged, since its flush flit has not left
  case TX_CLEAR:
    if !MERGE_AFTER_FLIT then
      engine[e].flush_again := true;
    end;
  end;
end;

procedure deliver(e: EndId; frame: Frame);
var word: Word;
begin
  switch frame.code
  case HIT0:
    word := engine[e].mirror[0];
  case HIT1:
    word := engine[e].mirror[1];
  case LITERAL:
    word := frame.word;
  end;
  assert word = frame.word "receiver delivered another word";
  apply(engine[e].mirror, word);

  if engine[e].may_skip then
    engine[e].may_skip := false;
  elsif e = 1 then
    assert frame.tag = engine[e].expected_tag "line lost, repeated or out of order";
  end;
  engine[e].expected_tag := (frame.tag + 1) % SEQUENCE;
end;

procedure reset_engine(e: EndId);
begin
  clear_row(engine[e].bank);
  engine[e].tx := TX_DRAIN;
  engine[e].owe_flush_back := !NO_FLUSH_BACK;
  engine[e].flush_again := false;
  empty_flit(engine[e].open);
  engine[e].fill := 0;
  engine[e].tail_owed := false;

  clear_row(engine[e].mirror);
  engine[e].rx := RX_IDLE;
  engine[e].clear_flush_back := false;
  engine[e].synchronized := false;
  engine[e].pending := false;
  undefine engine[e].pending_frame;
  engine[e].may_skip := true;
end;

startstate "power-up"
  for e: EndId do
    reset_engine(e);
    engine[e].next_tag := 0;
    engine[e].expected_tag := 0;
    channel[e].full := false;
    undefine channel[e].flit;
  end;
  events := 0;
end;

ruleset e: EndId do

  -- TRANSMIT

  -- Lines of end 1 all carry word 0 with tag 0. The data of one direction
  -- does not depend on that of the other, so one direction is enough for the
  -- data checks, and the state count stays small.
  ruleset word: Word; size: 1..2 do
    rule "encode a line"
      engine[e].tx = TX_IDLE & engine[e].fill < UNITS & (e = 0 | word = 0)
    ==>
    var frame: Frame;
    var at: UnitIndex;
    begin
      frame.code := lookup(engine[e].bank, word);
      apply(engine[e].bank, word);
      frame.size := size;
      frame.word := word;
      frame.tag := engine[e].next_tag;
      if e = 0 then
        engine[e].next_tag := (engine[e].next_tag + 1) % SEQUENCE;
      end;

      at := engine[e].fill;
      engine[e].open.units[at].kind := HEAD;
      engine[e].open.units[at].frame := frame;
      if engine[e].open.start = UNITS then
        engine[e].open.start := at;
      end;
      engine[e].fill := engine[e].fill + 1;
      if size = 2 then
        if engine[e].fill < UNITS then
          engine[e].open.units[engine[e].fill].kind := TAIL;
          engine[e].fill := engine[e].fill + 1;
        else
          engine[e].tail_owed := true;
        end;
      end;
    end;
  end;

  -- A full flit leaves at once, a partial one whenever no frame is ready.
  rule "send a data flit"
    engine[e].fill > 0 & !channel[e].full & engine[e].tx != TX_CLEAR
  ==>
  begin
    channel[e].full := true;
    channel[e].flit := engine[e].open;
    empty_flit(engine[e].open);
    engine[e].fill := 0;
    if engine[e].tail_owed then
      engine[e].open.units[0].kind := TAIL;
      engine[e].fill := 1;
      engine[e].tail_owed := false;
    end;
  end;

  rule "send the flush flit"
    engine[e].tx = TX_DRAIN & engine[e].fill = 0 & !channel[e].full
  ==>
  begin
    channel[e].full := true;
    empty_flit(channel[e].flit);
    channel[e].flit.flush := true;
    channel[e].flit.flush_back := engine[e].owe_flush_back;
    channel[e].flit.start := 0;
    engine[e].owe_flush_back := false;
    engine[e].tx := TX_CLEAR;
  end;

  rule "end the transmit clear walk"
    engine[e].tx = TX_CLEAR
  ==>
  begin
    clear_row(engine[e].bank);
    if engine[e].flush_again then
      engine[e].flush_again := false;
      engine[e].tx := TX_DRAIN;
    else
      engine[e].tx := TX_IDLE;
    end;
  end;

  rule "write the flush register"
    events < EVENTS
  ==>
  begin
    events := events + 1;
    request_flush(e);
  end;

  rule "reset one end"
    events < EVENTS
  ==>
  begin
    events := events + 1;
    reset_engine(e);
  end;

  -- RECEIVE

  rule "receive a flit"
    channel[1 - e].full & engine[e].rx = RX_IDLE
  ==>
  var flit: Flit;
  var unit: 0..UNITS;
  var first_head: Fill;
  begin
    flit := channel[1 - e].flit;
    channel[1 - e].full := false;
    undefine channel[1 - e].flit;

    if flit.flush & engine[e].pending & TAIL_FROM_FLUSH then
      -- The fault: the flush flit completes the frame and is lost.
      engine[e].pending := false;
      deliver(e, engine[e].pending_frame);
      undefine engine[e].pending_frame;

    elsif flit.flush then
      assert flit.start = 0 & flit.units[0].kind = EMPTY "malformed flush flit";
      assert !engine[e].pending | flit.flush_back "unfinished frame before an ordinary flush";
      engine[e].pending := false;
      undefine engine[e].pending_frame;
      engine[e].synchronized := true;
      engine[e].rx := RX_CLEAR;
      engine[e].clear_flush_back := flit.flush_back;
      if flit.flush_back then
        engine[e].may_skip := true;
      end;

    elsif engine[e].synchronized then
      unit := 0;
      if engine[e].pending then
        assert flit.units[0].kind = TAIL "frame tail expected";
        deliver(e, engine[e].pending_frame);
        engine[e].pending := false;
        undefine engine[e].pending_frame;
        unit := 1;
      end;

      first_head := UNITS;
      while unit < UNITS do
        switch flit.units[unit].kind
        case EMPTY:
          for rest: UnitIndex do
            assert rest < unit | flit.units[rest].kind = EMPTY "data after the end marker";
          end;
          unit := UNITS;
        case TAIL:
          error "tail without a frame";
        case HEAD:
          if first_head = UNITS then
            first_head := unit;
          end;
          if flit.units[unit].frame.size = 1 then
            deliver(e, flit.units[unit].frame);
            unit := unit + 1;
          elsif unit + 1 < UNITS then
            assert flit.units[unit + 1].kind = TAIL "frame tail expected";
            deliver(e, flit.units[unit].frame);
            unit := unit + 2;
          else
            engine[e].pending := true;
            engine[e].pending_frame := flit.units[unit].frame;
            unit := UNITS;
          end;
        end;
      end;
      assert flit.start = first_head "start field does not point at the first frame";
    end;
  end;

  -- Lines ahead of the flush flit have left the egress ports by now.
  rule "end the receive clear walk"
    engine[e].rx = RX_CLEAR
  ==>
  begin
    clear_row(engine[e].mirror);
    engine[e].rx := RX_IDLE;
    if engine[e].clear_flush_back then
      engine[e].clear_flush_back := false;
      request_flush(e);
    end;
  end;

end;

-- PROPERTIES

invariant "mirror equals the far bank when the direction is quiet"
  forall e: EndId do
    (engine[e].tx = TX_IDLE & engine[e].fill = 0 & !engine[e].tail_owed & !channel[e].full
     & engine[1 - e].synchronized & engine[1 - e].rx = RX_IDLE & !engine[1 - e].pending)
    -> engine[1 - e].mirror = engine[e].bank
  end;

liveness "both ends can get back in step"
  forall e: EndId do
    engine[e].synchronized & engine[e].tx = TX_IDLE & engine[e].rx = RX_IDLE
  end;
