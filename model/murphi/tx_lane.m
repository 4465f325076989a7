-- Transmit dictionary lane, cycle by cycle: read, two-entry bypass, compare, write and clear walk.

const
  SETS: 2;
  WORDS: 6;                  -- words 0 to 2 fall in set 0, words 3 to 5 in set 1

  -- Each switch puts back a fault that the design must not have.
  ONE_BYPASS: false;         -- only the write in flight is forwarded
  OLDER_FIRST: false;        -- the older pending write wins over the younger
  ENTER_IN_WALK: false;      -- a word may enter in the last cycle of the clear walk

type
  Set: 0..SETS-1;
  Word: 0..WORDS-1;
  Way: 0..1;
  Row: array [Way] of Word;
  Code: enum { HIT0, HIT1, MISS };

  -- A stage register. Fields of an empty stage are undefined.
  Lookup: record
    valid: boolean;
    word: Word;
    set: Set;
    expected: Code;          -- the code that the update rule gives in word order
  end;

  Update: record
    valid: boolean;
    set: Set;
    row: Row;                -- the set after this word
    write: boolean;          -- way-0 hits leave the bank as it is
  end;

var
  bank: array [Set] of Row;  -- the SRAM
  reference: array [Set] of Row;

  read_stage: Lookup;        -- its read was issued at the last edge, and it is compared now
  read_data: Row;            -- undefined after a read of the row written at the same edge
  update_stage: Update;      -- its write lands at the next edge
  landed: Update;            -- the write that landed at the last edge

  walking: boolean;
  walk_set: Set;

-- TABLES

function set_of(word: Word): Set;
begin
  if word <= 2 then
    return 0;
  end;
  return 1;
end;

function lookup(row: Row; word: Word): Code;
begin
  if row[0] = word then
    return HIT0;
  elsif row[1] = word then
    return HIT1;
  end;
  return MISS;
end;

procedure apply(var row: Row; word: Word);
begin
  if row[0] != word then
    row[1] := row[0];
    row[0] := word;
  end;
end;

procedure empty_lookup(var stage: Lookup);
begin
  stage.valid := false;
  undefine stage.word;
  undefine stage.set;
  undefine stage.expected;
end;

procedure empty_update(var stage: Update);
begin
  stage.valid := false;
  undefine stage.set;
  undefine stage.row;
  undefine stage.write;
end;

function lane_empty(): boolean;
begin
  return !read_stage.valid & !update_stage.valid;
end;

-- ONE CLOCK CYCLE

procedure clock(enter: boolean; word: Word);
var row: Row;
var younger: boolean;
var older: boolean;
var next_update: Update;
var next_read: Lookup;
var written: boolean;
var written_set: Set;
var code: Code;
begin
  -- Compare stage, with the bypass ahead of the bank.
  empty_update(next_update);
  if read_stage.valid then
    younger := update_stage.valid & update_stage.set = read_stage.set;
    older := !ONE_BYPASS & landed.valid & landed.set = read_stage.set;
    if younger & !(OLDER_FIRST & older) then
      row := update_stage.row;
    elsif older then
      row := landed.row;
    else
      assert !isundefined(read_data[0]) "compare used the read of a row written in the same cycle";
      row := read_data;
    end;
    code := lookup(row, read_stage.word);
    assert code = read_stage.expected "code differs from the update rule in word order";
    apply(row, read_stage.word);
    next_update.valid := true;
    next_update.set := read_stage.set;
    next_update.row := row;
    next_update.write := code != HIT0;
  end;

  -- Lookup, with the expected code from the rule applied in word order.
  empty_lookup(next_read);
  if enter then
    next_read.valid := true;
    next_read.word := word;
    next_read.set := set_of(word);
    next_read.expected := lookup(reference[set_of(word)], word);
    apply(reference[set_of(word)], word);
  end;

  -- Edge: the write and the read of this cycle.
  written := false;
  if walking then
    written := true;
    written_set := walk_set;
  elsif update_stage.valid & update_stage.write then
    written := true;
    written_set := update_stage.set;
  end;

  undefine read_data;
  if enter then
    if !(written & written_set = next_read.set) then
      read_data := bank[next_read.set];
    end;
  end;

  if written then
    if walking then
      bank[walk_set][0] := 0;
      bank[walk_set][1] := 0;
    else
      bank[update_stage.set] := update_stage.row;
    end;
  end;

  if walking then
    if walk_set = SETS - 1 then
      walking := false;
      undefine walk_set;
    else
      walk_set := walk_set + 1;
    end;
  end;

  if update_stage.valid & update_stage.write then
    landed := update_stage;
  else
    empty_update(landed);
  end;
  update_stage := next_update;
  read_stage := next_read;
end;

startstate "reset"
  for set: Set do
    undefine bank[set];
    for way: Way do
      reference[set][way] := 0;
    end;
  end;
  empty_lookup(read_stage);
  empty_update(update_stage);
  empty_update(landed);
  undefine read_data;
  walking := true;
  walk_set := 0;
end;

-- INPUTS

rule "idle cycle"
  true
==>
begin
  clock(false, 0);
end;

ruleset word: Word do
  rule "word enters"
    !walking | (ENTER_IN_WALK & walk_set = SETS - 1)
  ==>
  begin
    clock(true, word);
  end;
end;

-- A flush clears the lane only once its stages are empty.
rule "start a clear walk"
  !walking & lane_empty()
==>
begin
  for set: Set do
    for way: Way do
      reference[set][way] := 0;
    end;
  end;
  walking := true;
  walk_set := 0;
  clock(false, 0);
end;

-- PROPERTIES

invariant "bank follows the update rule once the lane is empty"
  (!walking & lane_empty()) -> forall set: Set do bank[set] = reference[set] end;
