package dcu_ref_model_pkg;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam bit [1:0] FREE = 2'd0;
  localparam bit [1:0] ALLOCATED = 2'd1;
  localparam bit [1:0] RELEASING = 2'd2;
  localparam bit [1:0] ZEROING = 2'd3;

  localparam bit [2:0] OP_READ = 3'd0;
  localparam bit [2:0] OP_WRITE = 3'd1;
  localparam bit [2:0] OP_READ_NOALLOC = 3'd2;
  localparam bit [2:0] OP_VICTIM = 3'd4;

  // A map entry and the cycles in which a lookup may see it
  typedef struct {
    bit [3:0] access;
    bit [1:0] state;
    int release_head;
    longint from_cycle;
    longint to_cycle;
  } page_record_t;

  typedef struct {
    bit hit;
    bit [1:0] way;
    bit dirty;
    bit [31:0] victim_addr;
    bit pointer_used;
  } lookup_result_t;

  class dcu_ref_model;

    // MAP
    bit [1:0] init_state;
    page_record_t history[int][$];

    // TAGS
    bit [31:0] tag_way[8][256][4];
    bit [1:0] pointer[8];

    // SWEEP OF THE RUNNING RELEASE
    bit sweep_pending[8][256];
    int sweep_head;
    int sweep_first;
    int sweep_count;

    function new();
      initialise(1'b1);
    endfunction

    function void initialise(bit media_clean);
      init_state = media_clean ? FREE : ZEROING;
      history.delete();
      for (int b = 0; b < 8; b++) begin
        pointer[b] = 2'd0;
        for (int s = 0; s < 256; s++) begin
          sweep_pending[b][s] = 1'b0;
          for (int w = 0; w < 4; w++)
            tag_way[b][s][w] = 32'd0;
        end
      end
    endfunction

    // ADDRESS FIELDS
    static function int page_of(bit [31:0] addr);
      return int'(addr[31:18]);
    endfunction

    static function int tag_bank_of(bit [31:0] addr);
      return int'(addr[2:0]);
    endfunction

    static function int set_of(bit [31:0] addr);
      return int'(addr[10:3]);
    endfunction

    // MAP HISTORY
    function void records_of(int page, ref page_record_t records[$]);
      page_record_t init_record;
      if (history.exists(page)) begin
        records = history[page];
        return;
      end
      init_record.access = 4'd0;
      init_record.state = init_state;
      init_record.release_head = -1;
      init_record.from_cycle = 0;
      init_record.to_cycle = NEVER;
      records = {init_record};
    endfunction

    function page_record_t latest(int page);
      page_record_t records[$];
      records_of(page, records);
      return records[records.size() - 1];
    endfunction

    function void set_records(int page, page_record_t records[$]);
      history[page] = records;
    endfunction

    // Closes the open records of a page at cycle `end_cycle`, keeping only the newest open
    function void settle(int page, longint end_cycle);
      page_record_t records[$];
      records_of(page, records);
      for (int i = 0; i < records.size() - 1; i++)
        if (records[i].to_cycle == NEVER)
          records[i].to_cycle = end_cycle;
      set_records(page, records);
    endfunction

    function void add_record(int page, bit [3:0] access, bit [1:0] state, int release_head, longint from_cycle);
      page_record_t records[$];
      page_record_t record;
      records_of(page, records);
      record.access = access;
      record.state = state;
      record.release_head = release_head;
      record.from_cycle = from_cycle;
      record.to_cycle = NEVER;
      records.push_back(record);
      set_records(page, records);
    endfunction

    // LOOKUP CHECK ORDER
    static function int reason_for(page_record_t record, int head, bit [2:0] op);
      if (op >= 3'd3)
        return 3;
      if (record.state == FREE || record.state == ZEROING)
        return 1;
      if (!record.access[head])
        return 0;
      if (record.state == RELEASING && record.release_head == head)
        return 1;
      return -1;
    endfunction

    // Outcomes (-1 allowed, else the denial reason) of every state that a lookup issued in [earliest, latest] may see
    function void outcomes(int head, bit [2:0] op, bit [31:0] addr, longint earliest, longint latest, ref int result[$]);
      page_record_t records[$];
      result.delete();
      records_of(page_of(addr), records);
      foreach (records[i]) begin
        if (records[i].from_cycle <= latest && records[i].to_cycle >= earliest) begin
          int reason;
          bit known;
          reason = reason_for(records[i], head, op);
          known = 1'b0;
          foreach (result[j])
            if (result[j] == reason)
              known = 1'b1;
          if (!known)
            result.push_back(reason);
        end
      end
    endfunction

    // Records (by index) that give `outcome` to a lookup issued in [earliest, latest]
    function bit [31:0] feasible(int head, bit [2:0] op, bit [31:0] addr, longint earliest, longint latest, int outcome);
      page_record_t records[$];
      bit [31:0] mask;
      records_of(page_of(addr), records);
      mask = 32'd0;
      for (int i = 0; i < records.size() && i < 32; i++)
        if (records[i].from_cycle <= latest && records[i].to_cycle >= earliest && reason_for(records[i], head, op) == outcome)
          mask[i] = 1'b1;
      return mask;
    endfunction

    // COMMANDS
    function int grant(int head, int first, int count, longint at_cycle);
      int failed;
      failed = 0;
      for (int page = first; page < first + count; page++) begin
        page_record_t record;
        record = latest(page);
        if (record.state == FREE || record.state == ALLOCATED) begin
          if (!(record.state == ALLOCATED && record.access[head]))
            add_record(page, record.access | (4'd1 << head), ALLOCATED, -1, at_cycle);
        end else begin
          failed++;
        end
      end
      return failed;
    endfunction

    // Marks, then final states; returns the pages marked and those that go to ZEROING
    function int release_pages(int head, int first, int count, longint at_cycle, ref int zeroing[$]);
      int marked;
      marked = 0;
      zeroing.delete();
      for (int page = first; page < first + count; page++) begin
        page_record_t record;
        bit [3:0] left;
        record = latest(page);
        if (record.state == ALLOCATED && record.access[head]) begin
          marked = marked + 1;
          left = record.access & ~(4'd1 << head);
          add_record(page, record.access, RELEASING, head, at_cycle);
          add_record(page, left, (left != 4'd0) ? ALLOCATED : ZEROING, -1, at_cycle);
          if (left == 4'd0)
            zeroing.push_back(page);
        end
      end
      start_sweep(head, first, count);
      return marked;
    endfunction

    function void start_sweep(int head, int first, int count);
      sweep_head = head;
      sweep_first = first;
      sweep_count = count;
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 256; s++)
          sweep_pending[b][s] = 1'b1;
    endfunction

    function void command_done(int first, int count, longint at_cycle);
      for (int page = first; page < first + count; page++)
        if (history.exists(page))
          settle(page, at_cycle);
    endfunction

    function void zero_filled(int page, longint at_cycle);
      add_record(page, 4'd0, FREE, -1, at_cycle);
    endfunction

    // TAG LOOKUP
    function lookup_result_t peek(int head, bit [2:0] op, bit [31:0] addr, bit [31:0] ways[4], bit [1:0] bank_pointer);
      lookup_result_t result;
      bit [20:0] line_tag;
      int victim;
      line_tag = addr[31:11];
      result.hit = 1'b0;
      result.way = 2'd0;
      result.dirty = 1'b0;
      result.victim_addr = 32'd0;
      result.pointer_used = 1'b0;
      for (int w = 0; w < 4; w++)
        if (ways[w][21] && ways[w][20:0] == line_tag) begin
          result.hit = 1'b1;
          result.way = 2'(w);
        end
      if (result.hit || op == OP_READ_NOALLOC)
        return result;
      victim = -1;
      for (int w = 3; w >= 0; w--)
        if (!ways[w][21])
          victim = w;
      if (victim < 0) begin
        victim = int'(bank_pointer);
        result.pointer_used = 1'b1;
      end
      result.way = 2'(victim);
      result.dirty = ways[victim][21] && ways[victim][22];
      result.victim_addr = {ways[victim][20:0], addr[10:3], addr[2:0]};
      return result;
    endfunction

    function void commit(int head, bit [2:0] op, bit [31:0] addr, lookup_result_t result, ref bit [31:0] ways[4], ref bit [1:0] bank_pointer);
      if (result.hit) begin
        if (op == OP_WRITE) begin
          ways[result.way][22] = 1'b1;
          ways[result.way][23 + head] = 1'b1;
        end
        return;
      end
      if (op == OP_READ_NOALLOC)
        return;
      ways[result.way] = {5'd0, 4'd1 << head, op == OP_WRITE, 1'b1, addr[31:11]};
      if (result.pointer_used)
        bank_pointer = bank_pointer + 2'd1;
    endfunction

    static function bit same_ways(bit [31:0] a[4], bit [31:0] b[4]);
      for (int w = 0; w < 4; w++)
        if (a[w] != b[w])
          return 1'b0;
      return 1'b1;
    endfunction

    function void sweep_set(ref bit [31:0] ways[4]);
      for (int w = 0; w < 4; w++) begin
        int page;
        page = int'(ways[w][20:7]);
        if (ways[w][21] && page >= sweep_first && page < sweep_first + sweep_count) begin
          if (ways[w][26:23] == (4'd1 << sweep_head))
            ways[w] = 32'd0;
          else
            ways[w][23 + sweep_head] = 1'b0;
        end
      end
    endfunction

    // Applies an allowed lookup; `observed` is the way the design gave, used only to
    // place a still-pending sweep before or after this lookup
    function lookup_result_t lookup(int head, bit [2:0] op, bit [31:0] addr, bit after_release, bit observed_hit, bit [1:0] observed_way, bit observed_dirty);
      int bank;
      int set;
      bit [31:0] current[4];
      bit [31:0] swept[4];
      bit [1:0] current_pointer;
      bit [1:0] swept_pointer;
      lookup_result_t early;
      lookup_result_t late;
      bank = tag_bank_of(addr);
      set = set_of(addr);
      current = tag_way[bank][set];
      current_pointer = pointer[bank];
      if (sweep_pending[bank][set]) begin
        swept = current;
        sweep_set(swept);
        if (after_release || same_ways(swept, current)) begin
          sweep_pending[bank][set] = after_release ? 1'b0 : sweep_pending[bank][set];
          current = swept;
        end else begin
          early = peek(head, op, addr, current, current_pointer);
          late = peek(head, op, addr, swept, current_pointer);
          if (!(early.hit == observed_hit && early.way == observed_way && early.dirty == observed_dirty)
              && late.hit == observed_hit && late.way == observed_way && late.dirty == observed_dirty) begin
            sweep_pending[bank][set] = 1'b0;
            current = swept;
          end
        end
      end
      early = peek(head, op, addr, current, current_pointer);
      commit(head, op, addr, early, current, current_pointer);
      tag_way[bank][set] = current;
      pointer[bank] = current_pointer;
      return early;
    endfunction

    function void finish_sweep();
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 256; s++)
          if (sweep_pending[b][s]) begin
            bit [31:0] ways[4];
            ways = tag_way[b][s];
            sweep_set(ways);
            tag_way[b][s] = ways;
            sweep_pending[b][s] = 1'b0;
          end
    endfunction

    function bit sweep_running();
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 256; s++)
          if (sweep_pending[b][s])
            return 1'b1;
      return 1'b0;
    endfunction

    // Way in a set that holds a line, -1 if none
    function int way_of(bit [31:0] addr);
      bit [31:0] ways[4];
      ways = tag_way[tag_bank_of(addr)][set_of(addr)];
      for (int w = 0; w < 4; w++)
        if (ways[w][21] && ways[w][20:0] == addr[31:11])
          return w;
      return -1;
    endfunction

    function int valid_ways(bit [31:0] addr);
      int count;
      bit [31:0] ways[4];
      ways = tag_way[tag_bank_of(addr)][set_of(addr)];
      count = 0;
      for (int w = 0; w < 4; w++)
        count += int'(ways[w][21]);
      return count;
    endfunction

  endclass

endpackage
