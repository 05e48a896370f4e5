-- Read-modify-write pipeline

const
  BANKS: 2;
  ROWS: 2;
  BASES: 2;
  MAX_WORDS: 3;
  VALUES: 4;
  HISTORY: 3;
  INDEX_STAGE: 7;
  EXTRA_STALL: true;
  MAX_BLOCKED: 3;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  base_t: 0..BASES-1;
  length_t: 1..MAX_WORDS;
  word_t: 0..MAX_WORDS-1;
  value_t: 0..VALUES-1;
  stage_t: 0..INDEX_STAGE;
  history_t: 0..HISTORY-1;
  blocked_t: 0..MAX_BLOCKED+1;

  request_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    new_data: boolean;
    expected: value_t;
    data: value_t;
  end;

  slot_t: record
    full: boolean;
    watched: boolean;
    data: value_t;
    waited: boolean;
  end;

  performed_t: record
    watched: boolean;
    data: value_t;
  end;

-- Only one address carries data. Values are kept relative to the latest
-- version issued for it, so that the absolute count never enters the state.
var
  watch_bank: bank_t;
  watch_row: row_t;
  stage: array [stage_t] of request_t;
  slot: array [bank_t] of slot_t;
  history: array [history_t] of performed_t;
  memory: value_t;
  open: boolean;
  open_base: base_t;
  open_length: length_t;
  open_next: word_t;
  open_new_data: boolean;
  blocked: blocked_t;

-- Helpers

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.bank;
  undefine request.row;
  undefine request.new_data;
  undefine request.expected;
  undefine request.data;
end;

procedure clear_slot(var register: slot_t);
begin
  register.full := false;
  undefine register.watched;
  undefine register.data;
  undefine register.waited;
end;

function word_bank(word: word_t): bank_t;
begin
  return word % BANKS;
end;

function word_row(base: base_t; word: word_t): row_t;
begin
  return base + word / BANKS;
end;

function watched(bank: bank_t; row: row_t): boolean;
begin
  return bank = watch_bank & row = watch_row;
end;

function reads_bank(request: request_t; bank: bank_t): boolean;
begin
  return request.valid & !request.new_data & request.bank = bank;
end;

function writes_bank(request: request_t; bank: bank_t): boolean;
begin
  return request.valid & request.bank = bank;
end;

function older(value: value_t): value_t;
begin
  return (value + VALUES - 1) % VALUES;
end;

-- Issue stalls

-- The candidate is loaded into the request register at the next edge and
-- reaches its bank one edge later, where stage 7 writes on time and the
-- current slot write lands if it has to wait.
function stalled(bank: bank_t; row: row_t; new_data: boolean): boolean;
begin
  for age := 0 to 2 do
    if stage[age].valid & stage[age].bank = bank & stage[age].row = row then
      return true;
    end;
  end;

  if new_data then
    return false;
  end;

  if slot[bank].full & !slot[bank].waited & reads_bank(stage[0], bank) then
    return true;
  end;

  if EXTRA_STALL & writes_bank(stage[INDEX_STAGE], bank)
     & writes_bank(stage[INDEX_STAGE-1], bank) then
    return true;
  end;

  return false;
end;

function next_stalled(): boolean;
begin
  return open & stalled(word_bank(open_next), word_row(open_base, open_next), open_new_data);
end;

-- Forwarding at cycle 4

function forwarded(read: value_t): value_t;
begin
  if stage[INDEX_STAGE].valid & watched(stage[INDEX_STAGE].bank, stage[INDEX_STAGE].row) then
    return stage[INDEX_STAGE].data;
  end;

  if slot[watch_bank].full & slot[watch_bank].watched then
    return slot[watch_bank].data;
  end;

  for h := 0 to HISTORY-1 do
    if history[h].watched then
      return history[h].data;
    end;
  end;

  return read;
end;

procedure record_write(bank: bank_t);
begin
  for h := HISTORY-1 to 1 by -1 do
    history[h] := history[h-1];
  end;
  history[0].watched := slot[bank].watched;
  if slot[bank].watched then
    history[0].data := slot[bank].data;
  else
    undefine history[0].data;
  end;
end;

procedure age_values();
begin
  memory := older(memory);
  for age: stage_t do
    if !isundefined(stage[age].expected) then
      stage[age].expected := older(stage[age].expected);
    end;
    if !isundefined(stage[age].data) then
      stage[age].data := older(stage[age].data);
    end;
  end;
  for b: bank_t do
    if !isundefined(slot[b].data) then
      slot[b].data := older(slot[b].data);
    end;
  end;
  for h: history_t do
    if !isundefined(history[h].data) then
      history[h].data := older(history[h].data);
    end;
  end;
end;

-- One clock edge

procedure clock(issue: boolean);
var
  reader: request_t;
  value: value_t;
  bank: bank_t;
  row: row_t;
begin
  -- Check the loop bound
  for b: bank_t do
    if slot[b].full & slot[b].waited & reads_bank(stage[0], b) then
      error "write waits twice: write-back more than 10 cycles after read issue";
    end;
  end;

  -- Read the banks
  reader := stage[0];
  if reader.valid & !reader.new_data & watched(reader.bank, reader.row) then
    stage[0].data := memory;
  end;

  -- Forward and combine at cycle 4
  reader := stage[3];
  if reader.valid & watched(reader.bank, reader.row) then
    if reader.new_data then
      stage[3].data := (reader.expected + 1) % VALUES;
    else
      value := forwarded(reader.data);
      if value != reader.expected then
        error "read at cycle 4 does not see the latest combined value";
      end;
      stage[3].data := (value + 1) % VALUES;
    end;
  end;

  -- Write the banks, waited writes first
  for pass := 0 to 1 do
    for b: bank_t do
      if slot[b].full & (slot[b].waited = (pass = 0)) then
        if reads_bank(stage[0], b) then
          slot[b].waited := true;
        else
          if slot[b].watched then
            memory := slot[b].data;
          end;
          record_write(b);
          clear_slot(slot[b]);
        end;
      end;
    end;
  end;

  -- Broadcast the index register into the slots
  if stage[INDEX_STAGE].valid then
    bank := stage[INDEX_STAGE].bank;
    if slot[bank].full then
      error "slot write register must hold two writes";
    end;
    slot[bank].full := true;
    slot[bank].watched := watched(bank, stage[INDEX_STAGE].row);
    if slot[bank].watched then
      slot[bank].data := stage[INDEX_STAGE].data;
    else
      undefine slot[bank].data;
    end;
    slot[bank].waited := false;
  end;

  -- Advance the stages
  for age := INDEX_STAGE to 1 by -1 do
    stage[age] := stage[age-1];
  end;
  clear_request(stage[0]);

  -- Load the request register
  if issue then
    bank := word_bank(open_next);
    row := word_row(open_base, open_next);
    stage[0].valid := true;
    stage[0].bank := bank;
    stage[0].row := row;
    stage[0].new_data := open_new_data;
    if watched(bank, row) then
      age_values();
      stage[0].expected := VALUES - 1;
    end;
    if open_next = open_length - 1 then
      open := false;
      undefine open_base;
      undefine open_length;
      undefine open_next;
      undefine open_new_data;
    else
      open_next := open_next + 1;
    end;
  end;
end;

-- Start

ruleset bank: bank_t; row: row_t do
  startstate
  begin
    watch_bank := bank;
    watch_row := row;
    memory := 0;
    for age: stage_t do
      clear_request(stage[age]);
    end;
    for b: bank_t do
      clear_slot(slot[b]);
    end;
    for h: history_t do
      history[h].watched := false;
      undefine history[h].data;
    end;
    open := false;
    undefine open_base;
    undefine open_length;
    undefine open_next;
    undefine open_new_data;
    blocked := 0;
  end;
end;

-- Issue or bubble

ruleset base: base_t; length: length_t; new_data: boolean do
  rule "start codeblock"
    !open & base + (length - 1) / BANKS < ROWS & !stalled(0, base, new_data)
  ==>
  begin
    open := true;
    open_base := base;
    open_length := length;
    open_next := 0;
    open_new_data := new_data;
    blocked := 0;
    clock(true);
  end;
end;

rule "next word"
  open & !next_stalled()
==>
begin
  blocked := 0;
  clock(true);
end;

rule "bubble"
  true
==>
begin
  if next_stalled() then
    blocked := blocked + 1;
  else
    blocked := 0;
  end;
  clock(false);
end;

invariant "issue is never blocked for long"
  blocked <= MAX_BLOCKED;
