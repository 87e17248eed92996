-- SIZES
const
  HEADS: 2;
  PAGES: 2;
  LINES: 2;        -- one line a page
  WAYS: 1;         -- every miss to the other page evicts
  RANGE: 1;        -- pages a command covers at most
  CREDITS: 1;
  MEDIA_OPEN: 1;  -- requests a head may have accepted but not yet completed
  VERSIONS: 10;

type
  head_t: scalarset(HEADS);
  page_t: 0..PAGES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  slot_t: 0..CREDITS-1;
  fill_t: 0..CREDITS;
  epoch_t: 0..1;
  count_t: 0..CREDITS+MEDIA_OPEN;
  open_t: 0..MEDIA_OPEN;
  zero_count_t: 0..LINES;
  version_t: 0..VERSIONS-1;

  page_state_t: enum { FREE, ALLOCATED, RELEASING, ZEROING };
  op_t: enum { READ, WRITE };
  stage_t: enum { PIPE, QUEUED, VICTIM };
  map_op_t: enum { MAP_READ, MAP_GRANT, MAP_MARK, MAP_CLEAR, MAP_FREE };
  agent_t: enum { SEQUENCER, ZERO_ENGINE };
  command_t: enum { GRANT, RELEASE };
  phase_t: enum { IDLE, GRANTING, MARKING, DRAIN, SWEEP, DRAIN_ALL, CLEARING };
  zero_phase_t: enum { Z_IDLE, Z_SCAN, Z_FILL, Z_FREE };

  -- one lookup from issue until the media side takes its last beat
  entry_t: record
    op: op_t;
    line: line_t;
    epoch: epoch_t;
    allowed: boolean;    -- map verdict, release head bound at issue
    stage: stage_t;
    hit: boolean;
    way: way_t;
    dirty: boolean;
    victim: line_t;
    seen: version_t;     -- value of the line when the read was issued
    writeback: version_t;
  end;

  tag_way_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    writers: array[head_t] of boolean;
  end;

var
  -- DCU STATE
  map: array[page_t] of record
    access: array[head_t] of boolean;
    state: page_state_t;
  end;
  tags: array[way_t] of tag_way_t;
  epoch: array[head_t] of epoch_t;
  count: array[head_t] of array[epoch_t] of count_t;
  queue: array[head_t] of record
    size: fill_t;
    entry: array[slot_t] of entry_t;
  end;

  sequencer: record
    phase: phase_t;
    head: head_t;
    first: page_t;
    last: page_t;
    page: page_t;
    waiting: boolean;
    marked: array[page_t] of boolean;
  end;
  sweep_done: boolean;

  zero: record
    phase: zero_phase_t;
    page: page_t;
    waiting: boolean;
    rescan: boolean;
    line: line_t;      -- next line to zero
    issued: boolean;   -- every line of the page has its command
    outstanding: zero_count_t;
  end;

  -- MAP BANK RESPONSE
  response: record
    valid: boolean;
    target: agent_t;
    op: map_op_t;
    result: boolean;
  end;

  -- MEDIA SIDE
  data: array[way_t] of version_t;
  memory: array[line_t] of version_t;
  open: array[head_t] of array[epoch_t] of open_t;
  zero_fill: array[line_t] of boolean;

  -- value each line must read as, and the holders whose writes the media copy lacks
  latest: array[line_t] of version_t;
  unsaved: array[line_t] of array[head_t] of boolean;

-- HELPERS
function page_of(l: line_t): page_t;
begin
  return l * PAGES / LINES;
end;

function in_range(p: page_t): boolean;
begin
  return p >= sequencer.first & p <= sequencer.last;
end;

function release_active(): boolean;
begin
  return sequencer.phase != IDLE & sequencer.phase != GRANTING;
end;

function has_holder(p: page_t): boolean;
begin
  return exists g: head_t do map[p].access[g] endexists;
end;

function in_use(v: version_t): boolean;
begin
  for l: line_t do
    if !isundefined(latest[l]) then
      if latest[l] = v | memory[l] = v then
        return true;
      endif;
    endif;
  endfor;
  for w: way_t do
    if !isundefined(data[w]) then
      if data[w] = v then
        return true;
      endif;
    endif;
  endfor;
  for h: head_t do
    for i: slot_t do
      if !isundefined(queue[h].entry[i].seen) then
        if queue[h].entry[i].seen = v then
          return true;
        endif;
      endif;
      if !isundefined(queue[h].entry[i].writeback) then
        if queue[h].entry[i].writeback = v then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function fresh(): version_t;
begin
  for v: version_t do
    if !in_use(v) then
      return v;
    endif;
  endfor;
  error "no free data version";
  return 0;
end;

-- entries before this index have left the pipeline
function pipe_index(h: head_t): fill_t;
var
  n: fill_t;
begin
  n := 0;
  for i: slot_t do
    if i < queue[h].size then
      if queue[h].entry[i].stage != PIPE then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- map check rules 3 to 5
function verdict(h: head_t; p: page_t): boolean;
begin
  if map[p].state = FREE | map[p].state = ZEROING | !map[p].access[h] then
    return false;
  endif;
  if map[p].state = RELEASING & release_active() then
    if sequencer.head = h then
      return false;
    endif;
  endif;
  return true;
end;

function way_of(l: line_t): way_or_none_t;
begin
  for w: way_t do
    if tags[w].valid then
      if tags[w].line = l then
        return w;
      endif;
    endif;
  endfor;
  return WAYS;
end;

function lowest_invalid(): way_or_none_t;
begin
  for w: way_t do
    if !tags[w].valid then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- a full set may evict any way, which covers the round-robin pointer
function victim_choice(h: head_t; v: way_t): boolean;
var
  i: fill_t;
begin
  i := pipe_index(h);
  if queue[h].entry[i].allowed & way_of(queue[h].entry[i].line) = WAYS then
    if lowest_invalid() = WAYS then
      return true;
    endif;
    return lowest_invalid() = v;
  endif;
  return v = 0;
end;

-- same-set hold: the model has a single tag set
function set_held(h: head_t): boolean;
begin
  return exists g: head_t do g != h & queue[g].size > 0 endexists;
end;

function in_flight(h: head_t; e: epoch_t): fill_t;
var
  n: fill_t;
begin
  n := 0;
  for i: slot_t do
    if i < queue[h].size then
      if queue[h].entry[i].epoch = e then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function open_total(h: head_t): count_t;
begin
  return open[h][0] + open[h][1];
end;

procedure remove(h: head_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < queue[h].size then
      queue[h].entry[j] := queue[h].entry[j + 1];
    endif;
  endfor;
  undefine queue[h].entry[queue[h].size - 1];
  queue[h].size := queue[h].size - 1;
end;

-- versions are renamed in order of appearance, so that states that differ only in their names are one
procedure renumber();
var
  name: array[version_t] of version_t;
  next: 0..VERSIONS;
begin
  undefine name;
  next := 0;
  for l: line_t do
    if isundefined(name[latest[l]]) then
      name[latest[l]] := next;
      next := next + 1;
    endif;
    if isundefined(name[memory[l]]) then
      name[memory[l]] := next;
      next := next + 1;
    endif;
  endfor;
  for w: way_t do
    if !isundefined(data[w]) then
      if isundefined(name[data[w]]) then
        name[data[w]] := next;
        next := next + 1;
      endif;
    endif;
  endfor;
  for h: head_t do
    for i: slot_t do
      if !isundefined(queue[h].entry[i].seen) then
        if isundefined(name[queue[h].entry[i].seen]) then
          name[queue[h].entry[i].seen] := next;
          next := next + 1;
        endif;
      endif;
      if !isundefined(queue[h].entry[i].writeback) then
        if isundefined(name[queue[h].entry[i].writeback]) then
          name[queue[h].entry[i].writeback] := next;
          next := next + 1;
        endif;
      endif;
    endfor;
  endfor;

  for l: line_t do
    latest[l] := name[latest[l]];
    memory[l] := name[memory[l]];
  endfor;
  for w: way_t do
    if !isundefined(data[w]) then
      data[w] := name[data[w]];
    endif;
  endfor;
  for h: head_t do
    for i: slot_t do
      if !isundefined(queue[h].entry[i].seen) then
        queue[h].entry[i].seen := name[queue[h].entry[i].seen];
      endif;
      if !isundefined(queue[h].entry[i].writeback) then
        queue[h].entry[i].writeback := name[queue[h].entry[i].writeback];
      endif;
    endfor;
  endfor;
end;

-- media data of a way that nothing can read any more is dropped
procedure tidy();
var
  used: boolean;
begin
  for w: way_t do
    used := tags[w].valid;
    for h: head_t do
      for i: slot_t do
        if i < queue[h].size then
          if queue[h].entry[i].stage != PIPE & !isundefined(queue[h].entry[i].way) then
            if queue[h].entry[i].way = w then
              used := true;
            endif;
          endif;
        endif;
      endfor;
    endfor;
    if !used then
      undefine data[w];
    endif;
  endfor;
  renumber();
end;

procedure check_read(v: version_t; h: head_t);
begin
  assert !isundefined(v) "read of a way that the media side never filled";
  assert v = latest[queue[h].entry[0].line] | v = queue[h].entry[0].seen "read returned data other than the last write";
end;

procedure start_zero_scan();
begin
  if zero.phase = Z_IDLE then
    zero.phase := Z_SCAN;
    zero.page := 0;
    zero.waiting := false;
    zero.rescan := false;
  else
    zero.rescan := true;
  endif;
end;

procedure finish_command();
begin
  sequencer.phase := IDLE;
  undefine sequencer.head;
  undefine sequencer.first;
  undefine sequencer.last;
  undefine sequencer.page;
  undefine sequencer.marked;
  sequencer.waiting := false;
end;

procedure sequencer_next_page();
begin
  if sequencer.page != sequencer.last then
    sequencer.page := sequencer.page + 1;
    return;
  endif;

  switch sequencer.phase
  case GRANTING:
    finish_command();
  case MARKING:
    -- flip once the last mark is in the map
    epoch[sequencer.head] := 1 - epoch[sequencer.head];
    sequencer.phase := DRAIN;
    undefine sequencer.page;
  case CLEARING:
    start_zero_scan();
    finish_command();
  else
    error "page step in an unexpected phase";
  endswitch;
end;

procedure zero_next_page();
begin
  undefine zero.line;
  undefine zero.issued;
  undefine zero.outstanding;
  if zero.page != PAGES - 1 then
    zero.page := zero.page + 1;
    zero.phase := Z_SCAN;
  elsif zero.rescan then
    zero.page := 0;
    zero.rescan := false;
    zero.phase := Z_SCAN;
  else
    zero.phase := Z_IDLE;
    undefine zero.page;
    zero.rescan := false;
  endif;
end;

-- MAP BANK
-- a command takes effect when it is sent; its response comes back as a message
procedure map_bank(source: agent_t; op: map_op_t; p: page_t; h: head_t);
var
  result: boolean;
begin
  alias m: map[p] do
    switch op
    case MAP_READ:
      result := m.state = ZEROING;
    case MAP_GRANT:
      result := m.state = FREE | m.state = ALLOCATED;
      if result then
        m.access[h] := true;
        m.state := ALLOCATED;
      endif;
    case MAP_MARK:
      result := m.state = ALLOCATED & m.access[h];
      if result then
        m.state := RELEASING;
      endif;
    case MAP_CLEAR:
      result := m.state = RELEASING;
      if result then
        m.access[h] := false;
        -- a released head's writes are no longer its own to keep
        for l: line_t do
          if page_of(l) = p then
            unsaved[l][h] := false;
          endif;
        endfor;
        if has_holder(p) then
          m.state := ALLOCATED;
        else
          m.state := ZEROING;
        endif;
      endif;
    case MAP_FREE:
      result := m.state = ZEROING;
      if result then
        m.state := FREE;
      endif;
    endswitch;
  endalias;
  response.valid := true;
  response.target := source;
  response.op := op;
  response.result := result;
end;

-- HEADS
ruleset h: head_t; op: op_t; l: line_t do
  rule "head issues a lookup"
    queue[h].size < CREDITS & !set_held(h)
  ==>
  var
    p: page_t;
  begin
    p := page_of(l);
    alias e: queue[h].entry[queue[h].size] do
      e.op := op;
      e.line := l;
      e.epoch := epoch[h];
      e.stage := PIPE;
      e.allowed := verdict(h, p);
      if e.allowed & op != WRITE then
        e.seen := latest[l];
      endif;
    endalias;
    queue[h].size := queue[h].size + 1;
    count[h][epoch[h]] := count[h][epoch[h]] + 1;
    renumber();
  end;
endruleset;

-- TAG COMPARE AND DECIDE
ruleset h: head_t; v: way_t do
  rule "tag compare and decide"
    pipe_index(h) < queue[h].size & victim_choice(h, v)
  ==>
  var
    i: slot_t;
    w: way_or_none_t;
  begin
    i := pipe_index(h);
    if !queue[h].entry[i].allowed then
      count[h][queue[h].entry[i].epoch] := count[h][queue[h].entry[i].epoch] - 1;
      remove(h, i);
      tidy();
    else
      alias e: queue[h].entry[i] do
        e.stage := QUEUED;
        e.dirty := false;
        w := way_of(e.line);
        e.hit := w != WAYS;
        if e.hit then
          e.way := w;
          if e.op = WRITE then
            tags[w].dirty := true;
            tags[w].writers[h] := true;
          endif;
        else
          e.way := v;
          if tags[v].valid & tags[v].dirty then
            e.dirty := true;
            e.victim := tags[v].line;
          endif;
          tags[v].valid := true;
          tags[v].line := e.line;
          tags[v].dirty := e.op = WRITE;
          for g: head_t do
            tags[v].writers[g] := g = h;
          endfor;
        endif;
      endalias;
    endif;
  end;
endruleset;

-- MEDIA SIDE
ruleset h: head_t do
  rule "media takes request beat"
    queue[h].size > 0 & queue[h].entry[0].stage = QUEUED & open_total(h) < MEDIA_OPEN
  ==>
  var
    v: version_t;
  begin
    alias e: queue[h].entry[0] do
      if e.dirty then
        assert !isundefined(data[e.way]) "dirty victim without data";
        e.writeback := data[e.way];
      endif;

      switch e.op
      case READ:
        if e.hit then
          check_read(data[e.way], h);
        else
          check_read(memory[e.line], h);
          data[e.way] := memory[e.line];
        endif;
      case WRITE:
        v := fresh();
        data[e.way] := v;
        latest[e.line] := v;
        unsaved[e.line][h] := true;
      endswitch;
      undefine e.seen;

      if e.dirty then
        e.stage := VICTIM;
      else
        open[h][e.epoch] := open[h][e.epoch] + 1;
        remove(h, 0);
      endif;
    endalias;
    tidy();
  end;

  rule "media takes victim beat"
    queue[h].size > 0 & queue[h].entry[0].stage = VICTIM
  ==>
  begin
    alias e: queue[h].entry[0] do
      assert e.writeback = latest[e.victim] "stale victim write-back";
      assert map[page_of(e.victim)].state = ALLOCATED | map[page_of(e.victim)].state = RELEASING "victim write-back into a page without holder";
      memory[e.victim] := e.writeback;
      for g: head_t do
        unsaved[e.victim][g] := false;
      endfor;
      open[h][e.epoch] := open[h][e.epoch] + 1;
    endalias;
    remove(h, 0);
    tidy();
  end;
endruleset;

ruleset h: head_t; e: epoch_t do
  rule "media completion"
    open[h][e] > 0
  ==>
  begin
    open[h][e] := open[h][e] - 1;
    if count[h][e] = 0 then
      error "completion with no outstanding request";
    endif;
    count[h][e] := count[h][e] - 1;
  end;
endruleset;

-- FIRMWARE COMMANDS
ruleset h: head_t; first: page_t; last: page_t; c: command_t do
  rule "firmware starts a command"
    sequencer.phase = IDLE & first <= last & last - first < RANGE
  ==>
  begin
    sequencer.head := h;
    sequencer.first := first;
    sequencer.last := last;
    sequencer.page := first;
    sequencer.waiting := false;
    if c = GRANT then
      sequencer.phase := GRANTING;
    else
      sequencer.phase := MARKING;
      for p: page_t do
        sequencer.marked[p] := false;
      endfor;
    endif;
  end;
endruleset;

-- SEQUENCER
rule "sequencer sends map command"
  (sequencer.phase = GRANTING | sequencer.phase = MARKING | sequencer.phase = CLEARING) & !sequencer.waiting & !response.valid
==>
begin
  if sequencer.phase = CLEARING & !sequencer.marked[sequencer.page] then
    sequencer_next_page();
  else
    switch sequencer.phase
    case GRANTING:
      map_bank(SEQUENCER, MAP_GRANT, sequencer.page, sequencer.head);
    case MARKING:
      map_bank(SEQUENCER, MAP_MARK, sequencer.page, sequencer.head);
    case CLEARING:
      map_bank(SEQUENCER, MAP_CLEAR, sequencer.page, sequencer.head);
    endswitch;
    sequencer.waiting := true;
  endif;
end;

rule "sequencer takes map response"
  response.valid & response.target = SEQUENCER
==>
begin
  if !sequencer.waiting then
    error "map response that the sequencer did not ask for";
  endif;
  switch sequencer.phase
  case GRANTING:
    assert response.op = MAP_GRANT "unexpected map response while granting";
  case MARKING:
    assert response.op = MAP_MARK "unexpected map response while marking";
    sequencer.marked[sequencer.page] := response.result;
  case CLEARING:
    assert response.op = MAP_CLEAR "unexpected map response while clearing";
  else
    error "map response in an unexpected sequencer phase";
  endswitch;
  sequencer.waiting := false;
  response.valid := false;
  undefine response.op;
  undefine response.target;
  undefine response.result;
  sequencer_next_page();
end;


rule "sequencer takes sweep done"
  sweep_done
==>
begin
  if sequencer.phase != SWEEP then
    error "sweep done in an unexpected sequencer phase";
  endif;
  sweep_done := false;
  for g: head_t do
    epoch[g] := 1 - epoch[g];
  endfor;
  sequencer.phase := DRAIN_ALL;
end;

rule "sequencer drain of all heads done"
  sequencer.phase = DRAIN_ALL & forall g: head_t do count[g][1 - epoch[g]] = 0 endforall
==>
begin
  sequencer.phase := CLEARING;
  sequencer.page := sequencer.first;
end;

-- TAG BANK SWEEP
-- the sweep starts once the released head's old epoch has drained
rule "tag bank sweeps the set"
  sequencer.phase = DRAIN & count[sequencer.head][1 - epoch[sequencer.head]] = 0
==>
var
  only: boolean;
begin
  sequencer.phase := SWEEP;
  for w: way_t do
    if tags[w].valid then
      if in_range(page_of(tags[w].line)) & tags[w].writers[sequencer.head] then
        only := forall g: head_t do g = sequencer.head | !tags[w].writers[g] endforall;
        if only then
          -- the line reads as the media copy again
          if !tags[w].dirty then
            assert latest[tags[w].line] = memory[tags[w].line] "clean line differs from media";
          endif;
          for g: head_t do
            assert g = sequencer.head | !unsaved[tags[w].line][g] "sweep discards another holder's write";
            unsaved[tags[w].line][g] := false;
          endfor;
          latest[tags[w].line] := memory[tags[w].line];
          tags[w].valid := false;
          undefine tags[w].line;
          undefine tags[w].dirty;
          undefine tags[w].writers;
        else
          tags[w].writers[sequencer.head] := false;
        endif;
      endif;
    endif;
  endfor;
  sweep_done := true;
  tidy();
end;

-- ZERO ENGINE
rule "zero engine sends map command"
  (zero.phase = Z_SCAN | zero.phase = Z_FREE) & !zero.waiting & !response.valid
==>
var
  nobody: head_t;
begin
  undefine nobody;
  if zero.phase = Z_SCAN then
    map_bank(ZERO_ENGINE, MAP_READ, zero.page, nobody);
  else
    map_bank(ZERO_ENGINE, MAP_FREE, zero.page, nobody);
  endif;
  zero.waiting := true;
end;

rule "zero engine takes map response"
  response.valid & response.target = ZERO_ENGINE
==>
var
  result: boolean;
begin
  if !zero.waiting then
    error "map response that the zero engine did not ask for";
  endif;
  result := response.result;
  switch zero.phase
  case Z_SCAN:
    assert response.op = MAP_READ "unexpected map response while scanning";
  case Z_FREE:
    assert response.op = MAP_FREE "unexpected map response while freeing";
  else
    error "map response in an unexpected zero engine phase";
  endswitch;
  zero.waiting := false;
  response.valid := false;
  undefine response.op;
  undefine response.target;
  undefine response.result;
  if zero.phase = Z_SCAN & result then
    zero.phase := Z_FILL;
    zero.issued := false;
    zero.outstanding := 0;
    for l: line_t do
      if page_of(l) = zero.page & isundefined(zero.line) then
        zero.line := l;
      endif;
    endfor;
  else
    zero_next_page();
  endif;
end;

rule "zero engine issues zero fill"
  zero.phase = Z_FILL & !zero.issued
==>
var
  l: line_t;
begin
  l := zero.line;
  assert way_of(l) = WAYS "zero fill of a line that is still cached";
  for g: head_t do
    for i: slot_t do
      if i < queue[g].size then
        if queue[g].entry[i].allowed then
          assert queue[g].entry[i].line != l "zero fill overtakes a request to its line";
        endif;
        if !isundefined(queue[g].entry[i].victim) then
          assert queue[g].entry[i].victim != l "zero fill overtakes a victim write-back to its line";
        endif;
      endif;
    endfor;
  endfor;
  zero_fill[l] := true;
  zero.outstanding := zero.outstanding + 1;
  if l = LINES - 1 then
    zero.issued := true;
    undefine zero.line;
  elsif page_of(l + 1) != zero.page then
    zero.issued := true;
    undefine zero.line;
  else
    zero.line := l + 1;
  endif;
end;

ruleset l: line_t do
  rule "media writes zero fill and completes"
    zero_fill[l]
  ==>
  var
    v: version_t;
  begin
    zero_fill[l] := false;
    v := fresh();
    memory[l] := v;
    latest[l] := v;
    for g: head_t do
      unsaved[l][g] := false;
    endfor;
    renumber();
    if zero.phase != Z_FILL then
      error "zero-fill completion in an unexpected zero engine phase";
    endif;
    if zero.outstanding = 0 then
      error "zero-fill completion with no command outstanding";
    endif;
    zero.outstanding := zero.outstanding - 1;
    if zero.issued & zero.outstanding = 0 then
      zero.phase := Z_FREE;
      undefine zero.issued;
      undefine zero.outstanding;
    endif;
  end;
endruleset;

-- START
startstate
begin
  for p: page_t do
    map[p].state := FREE;
    for g: head_t do
      map[p].access[g] := false;
    endfor;
  endfor;
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine tags[w].dirty;
    undefine tags[w].writers;
    undefine data[w];
  endfor;
  -- every line starts as zero
  undefine data;
  undefine memory;
  undefine latest;
  for l: line_t do
    memory[l] := fresh();
    latest[l] := memory[l];
    zero_fill[l] := false;
    for g: head_t do
      unsaved[l][g] := false;
    endfor;
  endfor;
  for g: head_t do
    epoch[g] := 0;
    for e: epoch_t do
      count[g][e] := 0;
      open[g][e] := 0;
    endfor;
    queue[g].size := 0;
    undefine queue[g].entry;
  endfor;

  undefine sequencer;
  finish_command();
  sweep_done := false;

  undefine zero;
  zero.phase := Z_IDLE;
  zero.waiting := false;
  zero.rescan := false;

  undefine response;
  response.valid := false;
end;

-- OWNERSHIP AND ORDER
invariant "a cached line's writers hold its page"
  forall w: way_t do
    tags[w].valid ->
      (exists g: head_t do tags[w].writers[g] endexists) &
      (forall g: head_t do tags[w].writers[g] -> map[page_of(tags[w].line)].access[g] endforall)
  endforall;

invariant "counts match the requests in flight"
  forall g: head_t do
    forall e: epoch_t do
      count[g][e] = open[g][e] + in_flight(g, e)
    endforall
  endforall;

invariant "no other head waits on the set"
  forall g: head_t do
    forall k: head_t do
      g != k -> queue[g].size = 0 | queue[k].size = 0
    endforall
  endforall;

-- DEADLOCK FREEDOM
liveness "every command, zero fill and request completes"
  sequencer.phase = IDLE & zero.phase = Z_IDLE &
  (forall p: page_t do map[p].state != ZEROING endforall) &
  (forall g: head_t do queue[g].size = 0 & open[g][0] = 0 & open[g][1] = 0 endforall);
