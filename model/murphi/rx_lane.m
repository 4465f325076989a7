-- Receive mirror lane, cycle by cycle: rebuilt words and hit codes through one fixed-depth mirror stage.

const
  SETS: 2;
  WORDS: 6;                  -- words 0 to 2 fall in set 0, words 3 to 5 in set 1

  -- The switch puts back the fault that the fixed depth removes: a hit takes
  -- its word from the bank as soon as its code is walked.
  HIT_AT_WALK: false;

type
  Set: 0..SETS-1;
  Word: 0..WORDS-1;
  Way: 0..1;
  Row: array [Way] of Word;
  Code: enum { HIT0, HIT1, MISS };

  -- A stage register. Fields of an empty stage are undefined.
  Lookup: record
    valid: boolean;
    by_code: boolean;        -- a hit code, which carries set and way
    way: Way;                -- only with a hit code
    word: Word;              -- the rebuilt word, or the word a hit took at the walk
    set: Set;
    sent: Word;              -- the word that the far end sent, for the check
  end;

  Update: record
    valid: boolean;
    set: Set;
    row: Row;
    write: boolean;
  end;

var
  mirror: array [Set] of Row;   -- the SRAM
  far_bank: array [Set] of Row; -- the far end's transmit bank

  read_stage: Lookup;
  read_data: Row;
  update_stage: Update;
  landed: Update;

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
  undefine stage.by_code;
  undefine stage.way;
  undefine stage.word;
  undefine stage.set;
  undefine stage.sent;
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

procedure clock(next_read: Lookup);
var row: Row;
var next_update: Update;
var written: boolean;
var written_set: Set;
var word: Word;
begin
  -- Mirror stage: bypass, then compare a word or select the way of a hit.
  empty_update(next_update);
  if read_stage.valid then
    if update_stage.valid & update_stage.set = read_stage.set then
      row := update_stage.row;
    elsif landed.valid & landed.set = read_stage.set then
      row := landed.row;
    else
      assert !isundefined(read_data[0]) "mirror stage used the read of a row written in the same cycle";
      row := read_data;
    end;
    if read_stage.by_code & !HIT_AT_WALK then
      word := row[read_stage.way];
    else
      word := read_stage.word;
    end;
    assert word = read_stage.sent "receiver delivered another word";
    next_update.write := lookup(row, word) != HIT0;
    apply(row, word);
    next_update.valid := true;
    next_update.set := read_stage.set;
    next_update.row := row;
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
  if next_read.valid then
    if !(written & written_set = next_read.set) then
      read_data := mirror[next_read.set];
    end;
  end;

  if written then
    if walking then
      mirror[walk_set][0] := 0;
      mirror[walk_set][1] := 0;
    else
      mirror[update_stage.set] := update_stage.row;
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
    undefine mirror[set];
    for way: Way do
      far_bank[set][way] := 0;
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
var idle: Lookup;
begin
  empty_lookup(idle);
  clock(idle);
end;

-- A word of a base-plus-delta, raw or literal code, rebuilt and hashed.
ruleset word: Word do
  rule "rebuilt word enters"
    !walking
  ==>
  var entry: Lookup;
  begin
    empty_lookup(entry);
    entry.valid := true;
    entry.by_code := false;
    entry.word := word;
    entry.set := set_of(word);
    entry.sent := word;
    apply(far_bank[set_of(word)], word);
    clock(entry);
  end;
end;

-- A dictionary hit, which the far end sends only for a word in its bank.
ruleset word: Word do
  rule "hit code enters"
    !walking & lookup(far_bank[set_of(word)], word) != MISS
  ==>
  var entry: Lookup;
  begin
    empty_lookup(entry);
    entry.valid := true;
    entry.by_code := true;
    entry.set := set_of(word);
    if lookup(far_bank[set_of(word)], word) = HIT0 then
      entry.way := 0;
    else
      entry.way := 1;
    end;
    if HIT_AT_WALK then
      entry.word := mirror[entry.set][entry.way];
    end;
    entry.sent := word;
    apply(far_bank[set_of(word)], word);
    clock(entry);
  end;
end;

-- A flush clears the lane once every earlier word has passed the mirror.
rule "start a clear walk"
  !walking & lane_empty()
==>
var idle: Lookup;
begin
  for set: Set do
    for way: Way do
      far_bank[set][way] := 0;
    end;
  end;
  walking := true;
  walk_set := 0;
  empty_lookup(idle);
  clock(idle);
end;

-- PROPERTIES

invariant "mirror equals the far bank once the lane is empty"
  (!walking & lane_empty()) -> forall set: Set do mirror[set] = far_bank[set] end;
