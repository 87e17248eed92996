-- SIZES
const
  ROWS: 4;
  SLOTS: 1;        -- pages a word, 8 in the design
  ENTRIES: 2;      -- pending-update buffer, 3 in the design
  WAIT_LIMIT: 2;   -- background wait before the hold, 63 in the design

type
  row_t: scalarset(ROWS);
  slot_t: scalarset(SLOTS);
  index_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES+1;
  wait_t: 0..WAIT_LIMIT+2;

  page_state_t: enum { FREE, ALLOCATED, RELEASING, ZEROING };
  op_t: enum { MAP_READ, MAP_GRANT, MAP_MARK, MAP_CLEAR, MAP_FREE };
  port_t: enum { PORT_IDLE, PORT_LOOKUP, PORT_COMMAND, PORT_DRAIN };
  command_state_t: enum { COMMAND_EMPTY, COMMAND_OFFERED, COMMAND_WAITING, COMMAND_CHECK };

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
  entry: array[index_t] of record
    valid: boolean;
    row: row_t;
    word: word_t;
  end;
  write: record        -- staged write, the buffer's write port
    valid: boolean;
    row: row_t;
    word: word_t;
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
  end;
  tag_transport: tag_path_t;
  tag_read: tag_path_t;

  -- BACKGROUND
  command: record
    state: command_state_t;
    op: op_t;
    row: row_t;
    mask: mask_t;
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

-- BUFFER STATE
function entry_count(): count_t;
var
  count: count_t;
begin
  count := 0;
  for i: index_t do
    if entry[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function write_count(): count_t;
begin
  if write.valid then
    return 1;
  endif;
  return 0;
end;

-- The staged write wins over the entries, and a row has at most one entry.
function merged(row: row_t; data: word_t): word_t;
begin
  if write.valid & write.row = row then
    return write.word;
  endif;
  for i: index_t do
    if entry[i].valid & entry[i].row = row then
      return entry[i].word;
    endif;
  endfor;
  return data;
end;

function mapped(r: row_t; s: slot_t): page_state_t;
var
  word: word_t;
begin
  word := merged(r, sram[r]);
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
    drain_index: index_t;
    found: boolean;
    match: boolean;
    pending: boolean;
    served: boolean;
    full: boolean;
    staged_valid: boolean;
    staged_row: row_t;
    staged_word: word_t;
    before: array[row_t] of word_t;
  begin
    before := golden;
    undefine staged_row;
    undefine staged_word;
    undefine drain_index;

    -- port use in the cycle that ends at this edge
    if issue.valid then
      port := PORT_LOOKUP;
    elsif command.state = COMMAND_WAITING & entry_count() + write_count() < ENTRIES then
      port := PORT_COMMAND;
    elsif exists i: index_t do entry[i].valid endexists then
      port := PORT_DRAIN;
      found := false;
      for i: index_t do
        if entry[i].valid & !found then
          drain_index := i;
          found := true;
        endif;
      endfor;
    else
      port := PORT_IDLE;
    endif;
    pending := command.state = COMMAND_WAITING | exists i: index_t do entry[i].valid endexists;
    served := port = PORT_COMMAND | port = PORT_DRAIN;
    full := entry_count() + write_count() >= ENTRIES;

    -- tag compare at k+4 takes the verdict loaded at k+3
    assert tag_read.valid = verdict.valid "verdict and tag compare out of step";
    if tag_read.valid then
      assert tag_read.row = verdict.row & tag_read.slot = verdict.slot "verdict of another lookup at the tag compare";
    endif;

    -- check stage
    staged_valid := false;
    undefine verdict;
    verdict.valid := false;
    switch read.port
    case PORT_LOOKUP:
      word := merged(read.row, read.data);
      assert read.accept[word[read.slot]] "lookup check saw a page state older than its issue";
      verdict.valid := true;
      verdict.row := read.row;
      verdict.slot := read.slot;
    case PORT_COMMAND:
      word := merged(command.row, read.data);
      assert forall s: slot_t do word[s] = golden[command.row][s] endforall "command read a stale word";
      for s: slot_t do
        if command.mask[s] & apply(command.op, word[s]) != word[s] then
          staged_valid := true;
          word[s] := apply(command.op, word[s]);
        endif;
      endfor;
      if staged_valid then
        staged_row := command.row;
        staged_word := word;
        golden[command.row] := word;
      endif;
    endswitch;

    -- drain: the lowest valid entry in one write, freed at this edge
    if port = PORT_DRAIN then
      sram[entry[drain_index].row] := entry[drain_index].word;
    endif;

    -- buffer entries: the staged write replaces its row's entry or takes the first free one
    -- A write into the entry that drains at this edge keeps the entry.
    match := false;
    for i: index_t do
      if write.valid & entry[i].valid & entry[i].row = write.row then
        entry[i].word := write.word;
        match := true;
      endif;
    endfor;
    if port = PORT_DRAIN then
      if !(write.valid & entry[drain_index].row = write.row) then
        entry[drain_index].valid := false;
        undefine entry[drain_index].row;
        undefine entry[drain_index].word;
      endif;
    endif;
    if write.valid & !match then
      found := false;
      for i: index_t do
        if !entry[i].valid & !found & !(port = PORT_DRAIN & i = drain_index) then
          entry[i].valid := true;
          entry[i].row := write.row;
          entry[i].word := write.word;
          found := true;
        endif;
      endfor;
      assert found "pending-update buffer overflow";
    endif;

    -- staged write and response to the sequencer
    undefine write;
    write.valid := staged_valid;
    if staged_valid then
      write.row := staged_row;
      write.word := staged_word;
    endif;

    -- SRAM read sampled at this edge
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
    endswitch;

    -- command slot
    switch command.state
    case COMMAND_OFFERED:
      command.state := COMMAND_WAITING;
    case COMMAND_WAITING:
      if port = PORT_COMMAND then
        command.state := COMMAND_CHECK;
      endif;
    case COMMAND_CHECK:
      undefine command;
      command.state := COMMAND_EMPTY;
    endswitch;

    -- tag path registers
    tag_read := tag_transport;
    undefine tag_transport;
    tag_transport.valid := issue.valid;
    if issue.valid then
      tag_transport.row := issue.row;
      tag_transport.slot := issue.slot;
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
    -- The design's wait counter stops at its limit, which is the model's wait capped at WAIT_LIMIT.
    hold := full | (wait >= WAIT_LIMIT & !hold & !served);
    if served | !pending then
      wait := 0;
    else
      assert wait < WAIT_LIMIT + 2 "background work starved past its hold";
      wait := wait + 1;
    endif;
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
-- one page of the word, or every page; the bank accepts it at the next edge
ruleset op: op_t; row: row_t; page: slot_t; every: boolean do
  rule "map command offered"
    command.state = COMMAND_EMPTY
  ==>
  begin
    command.state := COMMAND_OFFERED;
    command.op := op;
    command.row := row;
    for s: slot_t do
      command.mask[s] := every | s = page;
    endfor;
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
  undefine entry;
  for i: index_t do
    entry[i].valid := false;
  endfor;
  undefine write;
  write.valid := false;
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
  command.state := COMMAND_EMPTY;
  wait := 0;
end;

-- BUFFER TABLE
-- The design ORs the entries that match a row, so two would corrupt the word.
invariant "one entry a row"
  forall i: index_t do
    forall j: index_t do
      i = j | !entry[i].valid | !entry[j].valid | entry[i].row != entry[j].row
    endforall
  endforall;

-- NO LOST UPDATE
invariant "buffer over the SRAM gives the map"
  forall r: row_t do
    forall s: slot_t do
      mapped(r, s) = golden[r][s]
    endforall
  endforall;
