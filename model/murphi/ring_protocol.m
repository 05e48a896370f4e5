-- Ring node and core crossing

const
  QUEUE: 4;
  COMMANDS: 5;
  SEQUENCES: 8;
  MIN_RESET_LENGTH: true;
  RESYNC_AFTER_RESET: true;

type
  tag_t: 0..COMMANDS-1;
  count_t: 0..COMMANDS;
  depth_t: 0..QUEUE;
  position_t: 0..QUEUE-1;
  sequence_t: 0..SEQUENCES-1;
  kind_t: enum { WRITE, READ };
  frame_kind_t: enum { FRAME_WRITE, FRAME_READ, FRAME_SHORT };
  progress_t: enum { UNSENT, ON_RING, QUEUED, MAYBE, EXECUTED, DONE, LOST };
  parser_t: enum { PARSE_IDLE, PARSE_FRAME, PARSE_SKIP, PARSE_TAIL };
  ring_state_t: enum { RING_IDLE, RING_WAIT, RING_DONE };
  core_state_t: enum { CORE_IDLE, CORE_ACK };

var
  -- Host and bookkeeping
  sent: count_t;
  kind: array [tag_t] of kind_t;
  progress: array [tag_t] of progress_t;
  frame_open: boolean;
  frame_tag: tag_t;
  frame_kind: frame_kind_t;
  ring_resets_left: 0..1;
  core_resets_left: 0..1;

  -- Ring domain
  ring_reset: boolean;
  parser: parser_t;
  queue: array [position_t] of tag_t;
  depth: depth_t;
  request: boolean;
  transfer: tag_t;
  ring_state: ring_state_t;
  ack_meta: boolean;
  ack_sync: boolean;
  core_reset_sync: boolean;
  overflow: boolean;
  core_reset_flag: boolean;
  frame_error: boolean;
  read_valid: boolean;
  read_seq: sequence_t;
  read_data: tag_t;

  -- Core domain
  core_reset: boolean;
  request_meta: boolean;
  request_sync: boolean;
  ring_reset_sync: boolean;
  ack: boolean;
  core_state: core_state_t;
  result: tag_t;

-- Queue

procedure pop_queue();
begin
  for p := 0 to QUEUE-2 do
    if p + 1 < depth then
      queue[p] := queue[p+1];
    else
      undefine queue[p];
    end;
  end;
  undefine queue[QUEUE-1];
  depth := depth - 1;
end;

procedure lose_queued(head_may_run: boolean);
begin
  for p := 0 to QUEUE-1 do
    if p < depth then
      if progress[queue[p]] = QUEUED then
        if p = 0 & head_may_run then
          progress[queue[p]] := MAYBE;
        else
          progress[queue[p]] := LOST;
        end;
      elsif progress[queue[p]] = EXECUTED then
        progress[queue[p]] := DONE;
      end;
    end;
    undefine queue[p];
  end;
  depth := 0;
end;

function in_queue(tag: tag_t): boolean;
begin
  for p := 0 to QUEUE-1 do
    if p < depth then
      if queue[p] = tag then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Ring reset

-- The transfer register and the read result keep their values through a
-- reset, because the other side may still sample them after its
-- synchronizer has shown it a request or an acknowledge.
procedure clear_ring();
begin
  lose_queued(request);
  request := false;
  ring_state := RING_IDLE;
  ack_meta := false;
  ack_sync := false;
  core_reset_sync := false;
  overflow := false;
  core_reset_flag := false;
  frame_error := false;
  read_valid := false;
  read_seq := 0;
  undefine read_data;
  parser := PARSE_IDLE;
end;

procedure clear_core_crossing();
begin
  request_meta := false;
  request_sync := false;
  ack := false;
  core_state := CORE_IDLE;
end;

-- Start

startstate
begin
  sent := 0;
  for t: tag_t do
    undefine kind[t];
    progress[t] := UNSENT;
  end;
  frame_open := false;
  undefine frame_tag;
  undefine frame_kind;
  ring_resets_left := 1;
  core_resets_left := 1;

  ring_reset := false;
  for p: position_t do
    undefine queue[p];
  end;
  depth := 0;
  undefine transfer;
  clear_ring();

  core_reset := false;
  ring_reset_sync := false;
  undefine result;
  clear_core_crossing();
end;

-- Host frames

ruleset k: frame_kind_t do
  rule "frame starts"
    !frame_open & sent < COMMANDS
  ==>
  begin
    frame_open := true;
    frame_kind := k;
    frame_tag := sent;
    if k = FRAME_READ then
      kind[sent] := READ;
    else
      kind[sent] := WRITE;
    end;
    progress[sent] := ON_RING;
    sent := sent + 1;
    if !ring_reset & parser = PARSE_IDLE then
      parser := PARSE_FRAME;
    end;
  end;
end;

rule "frame ends"
  frame_open
==>
var
  taken: boolean;
begin
  taken := !ring_reset & parser = PARSE_FRAME;

  if !ring_reset & parser = PARSE_TAIL then
    error "the tail of a frame cut by a ring reset was taken as a command";
  end;

  if !taken then
    progress[frame_tag] := LOST;
  elsif frame_kind = FRAME_SHORT then
    frame_error := true;
    progress[frame_tag] := LOST;
  elsif core_reset_sync then
    assert core_reset_flag "core command dropped during a core reset without CORE_RESET";
    progress[frame_tag] := LOST;
  elsif depth = QUEUE then
    overflow := true;
    progress[frame_tag] := LOST;
  else
    queue[depth] := frame_tag;
    depth := depth + 1;
    progress[frame_tag] := QUEUED;
  end;

  if !ring_reset then
    parser := PARSE_IDLE;
  end;
  frame_open := false;
  undefine frame_tag;
  undefine frame_kind;
end;

-- Ring side of the handshake

rule "ring raises request"
  !ring_reset & ring_state = RING_IDLE & depth > 0 & !request & !ack_sync & !core_reset_sync
==>
begin
  transfer := queue[0];
  request := true;
  ring_state := RING_WAIT;
end;

rule "acknowledge enters the ring synchronizer"
  !ring_reset & !core_reset_sync & ack_meta != ack
==>
begin
  ack_meta := ack;
end;

rule "acknowledge leaves the ring synchronizer"
  !ring_reset & !core_reset_sync & ack_sync != ack_meta
==>
var
  head: tag_t;
begin
  ack_sync := ack_meta;
  if ack_sync then
    if ring_state != RING_WAIT then
      error "unexpected acknowledge at the ring side";
    end;
    head := queue[0];
    assert head = transfer "acknowledge for another command than the one transferred";
    if progress[head] != EXECUTED then
      error "command acknowledged but not carried out";
    end;
    if kind[head] = READ then
      if result != head then
        error "read register receives the result of another read";
      end;
      read_valid := true;
      read_seq := (read_seq + 1) % SEQUENCES;
      read_data := result;
    end;
    progress[head] := DONE;
    pop_queue();
    request := false;
    ring_state := RING_DONE;
  else
    if ring_state != RING_DONE then
      error "unexpected acknowledge release at the ring side";
    end;
    ring_state := RING_IDLE;
  end;
end;

rule "core reset state crosses to the ring"
  !ring_reset & core_reset_sync != core_reset
==>
begin
  core_reset_sync := core_reset;
  if core_reset_sync then
    lose_queued(false);
    request := false;
    ring_state := RING_IDLE;
    ack_meta := false;
    ack_sync := false;
    core_reset_flag := true;
  end;
end;

-- Core side of the handshake

rule "request enters the core synchronizer"
  !core_reset & !ring_reset_sync & request_meta != request
==>
begin
  request_meta := request;
end;

rule "request leaves the core synchronizer"
  !core_reset & !ring_reset_sync & request_sync != request_meta
==>
var
  tag: tag_t;
begin
  request_sync := request_meta;
  if request_sync then
    if core_state != CORE_IDLE then
      error "unexpected request at the core side";
    end;
    tag := transfer;
    if progress[tag] != QUEUED & progress[tag] != MAYBE then
      error "core carries out a command that is not pending";
    end;
    for u: tag_t do
      if u < tag & progress[u] = QUEUED then
        error "core carries out commands out of order";
      end;
      if u > tag & (progress[u] = EXECUTED | progress[u] = DONE) then
        error "core carries out commands out of order";
      end;
    end;
    if progress[tag] = MAYBE then
      progress[tag] := DONE;
    else
      progress[tag] := EXECUTED;
    end;
    if kind[tag] = READ then
      result := tag;
    end;
    ack := true;
    core_state := CORE_ACK;
  else
    if core_state != CORE_ACK then
      error "unexpected request release at the core side";
    end;
    ack := false;
    core_state := CORE_IDLE;
  end;
end;

rule "ring reset state crosses to the core"
  !core_reset & ring_reset_sync != ring_reset
==>
begin
  ring_reset_sync := ring_reset;
  if ring_reset_sync then
    clear_core_crossing();
  end;
end;

-- Resets

rule "ring reset asserted"
  !ring_reset & ring_resets_left > 0
==>
begin
  ring_reset := true;
  ring_resets_left := ring_resets_left - 1;
  clear_ring();
end;

rule "ring reset released"
  ring_reset & (!MIN_RESET_LENGTH | ring_reset_sync | core_reset)
==>
begin
  ring_reset := false;
  if frame_open & RESYNC_AFTER_RESET then
    parser := PARSE_SKIP;
  elsif frame_open then
    parser := PARSE_TAIL;
  else
    parser := PARSE_IDLE;
  end;
end;

rule "core reset asserted"
  !core_reset & core_resets_left > 0
==>
begin
  core_reset := true;
  core_resets_left := core_resets_left - 1;
  ring_reset_sync := false;
  clear_core_crossing();
end;

rule "core reset released"
  core_reset & (!MIN_RESET_LENGTH | core_reset_sync | ring_reset)
==>
begin
  core_reset := false;
end;

-- Next round of commands

function settled(): boolean;
begin
  if sent < COMMANDS | frame_open | ring_reset | core_reset then
    return false;
  end;
  if depth > 0 | request | ack | request_meta | request_sync | ack_meta | ack_sync then
    return false;
  end;
  if core_reset_sync | ring_reset_sync then
    return false;
  end;
  for t: tag_t do
    if progress[t] != DONE & progress[t] != LOST & progress[t] != MAYBE then
      return false;
    end;
  end;
  return true;
end;

rule "host starts a new round"
  settled()
==>
begin
  sent := 0;
  for t: tag_t do
    undefine kind[t];
    progress[t] := UNSENT;
  end;
  ring_resets_left := 1;
  core_resets_left := 1;
  overflow := false;
  core_reset_flag := false;
  frame_error := false;
end;

-- Properties

invariant "no command lost without a flag"
  forall t: tag_t do
    progress[t] = QUEUED -> in_queue(t)
  end;

invariant "queue holds only pending commands"
  forall p: position_t do
    p < depth -> (progress[queue[p]] = QUEUED | (p = 0 & progress[queue[p]] = EXECUTED))
  end;

liveness "every round can finish"
  settled();
