-- SIZES
const
  ROWS: 2;
  SLOTS: 2;        -- pages a word
  ENTRIES: 2;      -- pending-update buffer
  WAIT_LIMIT: 2;   -- background wait before the hold, 64 in the design

type
  row_t: scalarset(ROWS);
  slot_t: scalarset(SLOTS);
  index_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  wait_t: 0..WAIT_LIMIT+2;

  page_state_t: enum { FREE, ALLOCATED, RELEASING, ZEROING };
  op_t: enum { MAP_READ, MAP_GRANT, MAP_MARK, MAP_CLEAR, MAP_FREE };
  port_t: enum { PORT_IDLE, PORT_LOOKUP, PORT_COMMAND, PORT_DRAIN_READ, PORT_DRAIN_WRITE };

  word_t: array[slot_t] of page_state_t;
  mask_t: array[slot_t] of boolean;
  accept_t: array[page_state_t] of boolean;
  tag_path_t: record
    valid: boolean;
    row: row_t;
    slot: slot_t;
  end;

var
  -- TABLES
  sram: array[row_t] of word_t;
  buffer: record
    count: count_t;  -- entry 0 is the oldest
    entry: array[index_t] of record
      row: row_t;
      mask: mask_t;
      value: word_t;
      written: boolean;
    end;
  end;

  -- LOOKUP PATH
  hold: boolean;
  issue: record
    valid: boolean;
    row: row_t;
    slot: slot_t;
    accept: accept_t;  -- page states the check may return
  end;
  read: record         -- item whose address the SRAM sampled at the last edge
    port: port_t;
    row: row_t;
    slot: slot_t;
    accept: accept_t;
    data: word_t;
  end;
  verdict: record
    valid: boolean;
    row: row_t;
    slot: slot_t;
    state: page_state_t;
  end;
  tag_transport: tag_path_t;
  tag_read: tag_path_t;

  -- BACKGROUND
  command: record
    valid: boolean;
    op: op_t;
    row: row_t;
    mask: mask_t;
    started: boolean;
  end;
  drain: record
    merged: boolean;  -- merged word waits for its write slot
    pending: boolean; -- drain read is in the read stage
    word: word_t;
  end;
  wait: wait_t;

  -- map as the commands define it
  golden: array[row_t] of word_t;

-- COMMAND SEMANTICS
function apply(op: op_t; s: page_state_t): page_state_t;
begin
  switch op
  case MAP_GRANT:
    if s = FREE | s = ALLOCATED then
      return ALLOCATED;
    endif;
  case MAP_MARK:
    if s = ALLOCATED then
      return RELEASING;
    endif;
  case MAP_CLEAR:
    if s = RELEASING then
      return ZEROING;
    endif;
  case MAP_FREE:
    if s = ZEROING then
      return FREE;
    endif;
  endswitch;
  return s;
end;

function changes(op: op_t; row: row_t; mask: mask_t): boolean;
begin
  return exists s: slot_t do mask[s] & apply(op, golden[row][s]) != golden[row][s] endexists;
end;

-- BACKGROUND PORT CHOICE
function read_is(p: port_t): boolean;
begin
  return read.port = p;
end;

function background_port(): port_t;
begin
  if drain.merged then
    return PORT_DRAIN_WRITE;
  endif;
  if command.valid & !command.started & buffer.count < ENTRIES & !read_is(PORT_COMMAND) then
    return PORT_COMMAND;
  endif;
  if buffer.count > 0 & !drain.pending then
    if !buffer.entry[0].written then
      return PORT_DRAIN_READ;
    endif;
  endif;
  return PORT_IDLE;
end;

-- forwarding as seen by a check in this cycle; written entries leave at this edge
function forward(row: row_t; data: word_t): word_t;
var
  word: word_t;
begin
  word := data;
  for i: index_t do
    if i < buffer.count then
      if buffer.entry[i].row = row & !buffer.entry[i].written then
        for s: slot_t do
          if buffer.entry[i].mask[s] then
            word[s] := buffer.entry[i].value[s];
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return word;
end;

function mapped(r: row_t; s: slot_t): page_state_t;
var
  word: word_t;
begin
  word := forward(r, sram[r]);
  return word[s];
end;

procedure clear_issue();
begin
  issue.valid := false;
  undefine issue.row;
  undefine issue.slot;
  undefine issue.accept;
end;

-- CLOCK EDGE
-- next: the lookup that the arbiter issues to this bank at this edge, if any
procedure edge(next: tag_path_t);
  var
    port: port_t;
    word: word_t;
    kept: count_t;
    new_entry: boolean;
    entry_row: row_t;
    entry_mask: mask_t;
    entry_value: word_t;
    wants: boolean;
    before: array[row_t] of word_t;
  begin
    before := golden;

    -- port use in the cycle that ends at this edge
    if issue.valid then
      port := PORT_LOOKUP;
    else
      port := background_port();
    endif;
    wants := background_port() != PORT_IDLE;

    -- tag compare at k+4 takes the verdict loaded at k+3
    assert tag_read.valid = verdict.valid "verdict and tag compare out of step";
    if tag_read.valid then
      assert tag_read.row = verdict.row & tag_read.slot = verdict.slot "verdict of another lookup at the tag compare";
    endif;

    -- check stage
    new_entry := false;
    switch read.port
    case PORT_LOOKUP:
      word := forward(read.row, read.data);
      assert read.accept[word[read.slot]] "lookup check saw a page state older than its issue";
      verdict.valid := true;
      verdict.row := read.row;
      verdict.slot := read.slot;
      verdict.state := word[read.slot];
    case PORT_COMMAND:
      word := forward(command.row, read.data);
      assert forall s: slot_t do word[s] = golden[command.row][s] endforall "command read a stale word";
      if command.op != MAP_READ & changes(command.op, command.row, command.mask) then
        new_entry := true;
        entry_row := command.row;
        for s: slot_t do
          entry_mask[s] := command.mask[s] & apply(command.op, word[s]) != word[s];
          if entry_mask[s] then
            entry_value[s] := apply(command.op, word[s]);
            golden[command.row][s] := entry_value[s];
          else
            undefine entry_value[s];
          endif;
        endfor;
      endif;
      -- response to the sequencer
      command.valid := false;
      undefine command.op;
      undefine command.row;
      undefine command.mask;
      undefine command.started;
    case PORT_DRAIN_READ:
      word := read.data;
      for s: slot_t do
        if buffer.entry[0].mask[s] then
          word[s] := buffer.entry[0].value[s];
        endif;
      endfor;
      drain.word := word;
      drain.merged := true;
      drain.pending := false;
    endswitch;
    if read.port != PORT_LOOKUP then
      verdict.valid := false;
      undefine verdict.row;
      undefine verdict.slot;
      undefine verdict.state;
    endif;

    -- tag path registers
    tag_read := tag_transport;
    undefine tag_transport;
    tag_transport.valid := issue.valid;
    if issue.valid then
      tag_transport.row := issue.row;
      tag_transport.slot := issue.slot;
    endif;

    -- SRAM samples at this edge
    undefine read;
    read.port := port;
    switch port
    case PORT_LOOKUP:
      read.row := issue.row;
      read.slot := issue.slot;
      read.accept := issue.accept;
      read.data := sram[issue.row];
    case PORT_COMMAND:
      read.data := sram[command.row];
      command.started := true;
    case PORT_DRAIN_READ:
      read.data := sram[buffer.entry[0].row];
      drain.pending := true;
    case PORT_DRAIN_WRITE:
      sram[buffer.entry[0].row] := drain.word;
      drain.merged := false;
      undefine drain.word;
    endswitch;

    -- buffer: written entries leave, then the new entry joins
    kept := 0;
    for i: index_t do
      if i < buffer.count then
        if !buffer.entry[i].written then
          buffer.entry[kept] := buffer.entry[i];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    for i: index_t do
      if i >= kept then
        undefine buffer.entry[i];
      endif;
    endfor;
    buffer.count := kept;
    if port = PORT_DRAIN_WRITE then
      buffer.entry[0].written := true;
    endif;
    if new_entry then
      assert buffer.count < ENTRIES "pending-update buffer overflow";
      buffer.entry[buffer.count].row := entry_row;
      buffer.entry[buffer.count].mask := entry_mask;
      buffer.entry[buffer.count].value := entry_value;
      buffer.entry[buffer.count].written := false;
      buffer.count := buffer.count + 1;
    endif;

    -- issue register
    if !next.valid then
      clear_issue();
    else
      issue.valid := true;
      issue.row := next.row;
      issue.slot := next.slot;
      undefine issue.accept;
      for s: page_state_t do
        issue.accept[s] := false;
      endfor;
      issue.accept[before[issue.row][issue.slot]] := true;
    endif;

    -- a lookup may also see updates made after its issue
    if issue.valid then
      issue.accept[golden[issue.row][issue.slot]] := true;
    endif;
    if read.port = PORT_LOOKUP then
      read.accept[golden[read.row][read.slot]] := true;
    endif;

    -- hold: starved background work, or a full buffer
    if !wants | port != PORT_LOOKUP then
      wait := 0;
    else
      assert wait < WAIT_LIMIT + 2 "background work starved past its hold";
      wait := wait + 1;
    endif;
    hold := !hold & wants & port = PORT_LOOKUP & (wait >= WAIT_LIMIT | buffer.count = ENTRIES);
  end;

ruleset r: row_t; s: slot_t do
  rule "clock edge, lookup issued"
    !hold
  ==>
  var
    next: tag_path_t;
  begin
    next.valid := true;
    next.row := r;
    next.slot := s;
    edge(next);
  end;
endruleset;

rule "clock edge, no lookup"
  true
==>
var
  next: tag_path_t;
begin
  undefine next;
  next.valid := false;
  edge(next);
end;

-- SEQUENCER OR ZERO ENGINE
-- one page of the word, or every page
ruleset op: op_t; row: row_t; page: slot_t; every: boolean do
  rule "map command arrives"
    !command.valid
  ==>
  begin
    command.valid := true;
    command.op := op;
    command.row := row;
    for s: slot_t do
      command.mask[s] := every | s = page;
    endfor;
    command.started := false;
  end;
endruleset;

-- START
startstate
begin
  for r: row_t do
    for s: slot_t do
      sram[r][s] := FREE;
      golden[r][s] := FREE;
    endfor;
  endfor;
  buffer.count := 0;
  undefine buffer.entry;
  hold := false;
  clear_issue();
  undefine read;
  read.port := PORT_IDLE;
  undefine verdict;
  verdict.valid := false;
  undefine tag_transport;
  tag_transport.valid := false;
  undefine tag_read;
  tag_read.valid := false;
  undefine command;
  command.valid := false;
  undefine drain;
  drain.merged := false;
  drain.pending := false;
  wait := 0;
end;

-- NO LOST UPDATE
invariant "buffer over the SRAM gives the map"
  forall r: row_t do
    forall s: slot_t do
      mapped(r, s) = golden[r][s]
    endforall
  endforall;
