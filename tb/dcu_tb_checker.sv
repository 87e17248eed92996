package dcu_tb_checker_pkg;
  import dcu_ref_model_pkg::*;

  typedef struct {
    bit [2:0] op;
    bit [31:0] addr;
    int gap;
  } stimulus_t;

  typedef struct {
    bit [2:0] op;
    bit [31:0] addr;
    bit [11:0] tag;
    longint accepted;
    longint seen;
    bit must_forward;
    bit epoch;
    bit dirty;
    bit drain;
    bit [1:0] way;
    bit [31:0] victim_addr;
    int serial;
  } request_t;

  // One lookup's map outcome, kept in the head's order of acceptance
  typedef struct {
    int serial;
    int page;
    bit resolved;
    bit [31:0] feasible;
  } map_view_t;

  // A media beat as seen at the ports
  typedef struct {
    bit [2:0] op;
    bit [31:0] addr;
    bit [11:0] tag;
    bit hit;
    bit [1:0] way;
    bit dirty;
    bit epoch;
  } beat_t;

  class dcu_tb_checker;

    dcu_ref_model model;
    longint now;
    int errors;
    bit verbose;

    // STIMULUS AND REQUESTS
    stimulus_t stimulus [4][$];
    request_t open_requests [4][$];
    request_t media_requests [4][$];
    request_t cpl_requests [4][$];
    longint accepted_count [4];

    // EPOCHS AND THE RUNNING RELEASE
    bit epoch_now [4];
    bit epoch_start [4];
    bit last_epoch [4];
    int transitions [4];
    int transitions_allowed [4];
    int release_head;
    int release_first;
    int release_count;
    longint release_started_at;
    longint release_done_at;
    int release_zeroing [$];
    int drain_left;

    // MAP STATES SEEN BY EACH HEAD, WHICH NEVER GO BACK
    int next_serial [4];
    map_view_t map_views [4][$];
    int newest_record [4][int];

    // SAME-SET TRACKING
    int set_open [4][2048];
    longint set_finish [4][2048];
    longint set_denied [4][2048];

    // MEDIA CHANNELS
    bit beat_seen [4];
    beat_t beat_held [4];
    bit victim_expected [4];
    int inject_count [4];
    bit count_error_expected;         // a completion arrived with nothing outstanding
    longint forward_cycle [4][bit [31:0]];  // last forward of each line

    // ZERO CHANNEL
    bit zero_seen;
    bit [25:0] zero_held;
    int zero_page;
    int zero_next [int];
    int zero_completions [int];
    longint zero_done_at [int];
    int zero_commands [$];
    int zero_filled [$];
    longint zero_count;

    // FIGURES AND LAST OUTCOMES
    longint forward_count;
    longint denial_count;
    longint latency_max;
    longint last_latency [4];
    longint first_latency [4];
    int last_reason [4];
    bit last_hit [4];

    function new();
      model = new();
      errors = 0;
      now = 0;
      verbose = 1'b0;
      forward_count = 0;
      denial_count = 0;
      latency_max = 0;
      zero_count = 0;
      for (int h = 0; h < 4; h++)
        accepted_count[h] = 0;
      clear();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH ERROR cycle %0d: %s", now, message);
    endfunction

    // Everything that a core reset drops
    function void clear();
      for (int h = 0; h < 4; h++) begin
        open_requests[h].delete();
        media_requests[h].delete();
        cpl_requests[h].delete();
        epoch_now[h] = 1'b0;
        epoch_start[h] = 1'b0;
        last_epoch[h] = 1'b0;
        transitions[h] = 0;
        transitions_allowed[h] = 0;
        beat_seen[h] = 1'b0;
        victim_expected[h] = 1'b0;
        inject_count[h] = 0;
        next_serial[h] = 0;
        forward_cycle[h].delete();
        map_views[h].delete();
        newest_record[h].delete();
        last_latency[h] = 0;
        first_latency[h] = -1;
        last_reason[h] = -2;
        last_hit[h] = 1'b0;
        for (int k = 0; k < 2048; k++) begin
          set_open[h][k] = 0;
          set_finish[h][k] = -100;
          set_denied[h][k] = -100;
        end
      end
      count_error_expected = 1'b0;
      release_head = -1;
      release_first = 0;
      release_count = 0;
      release_started_at = -1;
      release_done_at = -1;
      release_zeroing.delete();
      drain_left = 0;
      zero_seen = 1'b0;
      zero_page = -1;
      zero_next.delete();
      zero_completions.delete();
      zero_done_at.delete();
      zero_commands.delete();
      zero_filled.delete();
    endfunction

    function void push(int head, bit [2:0] op, bit [31:0] addr, int gap = 0);
      stimulus_t item;
      item.op = op;
      item.addr = addr;
      item.gap = gap;
      stimulus[head].push_back(item);
    endfunction

    // A head is idle when all it sent has been forwarded or denied
    function bit idle(int head);
      for (int h = 0; h < 4; h++)
        if ((head < 0 || h == head) && (stimulus[h].size() > 0 || open_requests[h].size() > 0 || media_requests[h].size() > 0))
          return 1'b0;
      return 1'b1;
    endfunction

    function bit completed();
      if (!idle(-1))
        return 1'b0;
      for (int h = 0; h < 4; h++)
        if (cpl_requests[h].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void report_busy(string what);
      for (int h = 0; h < 4; h++)
        if (stimulus[h].size() > 0 || open_requests[h].size() > 0 || media_requests[h].size() > 0 || cpl_requests[h].size() > 0)
          fail($sformatf("%s: head %0d has %0d to send, %0d open, %0d on the media side, %0d without completion", what, h,
                         stimulus[h].size(), open_requests[h].size(), media_requests[h].size(), cpl_requests[h].size()));
    endfunction

    static function int set_key(bit [31:0] addr);
      return int'(addr[2:0]) * 256 + int'(addr[10:3]);
    endfunction

    function bit release_running();
      return release_started_at >= 0 && release_done_at == NEVER;
    endfunction

    function bit in_release_range(bit [31:0] addr);
      int page;
      page = dcu_ref_model::page_of(addr);
      return page >= release_first && page < release_first + release_count;
    endfunction

    static function string outcome_list(int reasons[$]);
      string text;
      text = "";
      foreach (reasons[i])
        text = {text, (reasons[i] < 0) ? " forward" : $sformatf(" deny%0d", reasons[i])};
      return text;
    endfunction

    function void expect_outcome(int head, int reason, string what);
      if (last_reason[head] != reason)
        fail($sformatf("%s: head %0d outcome %0d, expected %0d (-1 forward)", what, head, last_reason[head], reason));
    endfunction

    function void expect_hit(int head, bit hit, string what);
      if (last_reason[head] != -1 || last_hit[head] != hit)
        fail($sformatf("%s: head %0d outcome %0d hit %0d, expected a forward with hit %0d", what, head, last_reason[head], last_hit[head], hit));
    endfunction

    // APB ACCESS
    function void check_access(bit write, bit [11:0] addr, bit [31:0] rdata, bit slverr, int waits, int wait_allowed,
                               int expect_error, bit [31:0] value, bit [31:0] mask);
      if (waits > wait_allowed)
        fail($sformatf("apb access to 0x%03h took %0d wait states", addr, waits));
      if (slverr && !write && rdata != 32'd0)
        fail($sformatf("apb read 0x%03h with slverr returned 0x%08h", addr, rdata));
      if (expect_error < 2 && slverr != expect_error[0])
        fail($sformatf("apb %s 0x%03h: slverr %0d, expected %0d", write ? "write" : "read", addr, slverr, expect_error));
      if ((rdata & mask) != (value & mask))
        fail($sformatf("apb read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, rdata, value, mask));
    endfunction

    // HEAD SIDE
    function void accept(int head, bit [2:0] op, bit [31:0] addr, bit [11:0] tag);
      request_t request;
      map_view_t view;
      request.op = op;
      request.addr = addr;
      request.tag = tag;
      request.accepted = now;
      request.seen = 0;
      request.must_forward = 1'b0;
      request.epoch = 1'b0;
      request.dirty = 1'b0;
      request.drain = 1'b0;
      request.way = 2'd0;
      request.victim_addr = 32'd0;
      request.serial = next_serial[head];
      next_serial[head]++;
      view.serial = request.serial;
      view.page = dcu_ref_model::page_of(addr);
      view.resolved = 1'b0;
      view.feasible = 32'd0;
      map_views[head].push_back(view);
      open_requests[head].push_back(request);
      accepted_count[head]++;
    endfunction

    // Two heads never have requests open on one tag set at once
    function void check_same_set(int head, bit [31:0] addr);
      int key;
      key = set_key(addr);
      for (int other = 0; other < 4; other++) begin
        if (other == head)
          continue;
        if (set_open[other][key] > 0)
          fail($sformatf("head %0d output for set %0d:%0d while head %0d has a request open on it", head, addr[2:0], addr[10:3], other));
        else if (now < set_finish[other][key] + 6)
          fail($sformatf("head %0d output for set %0d:%0d %0d cycles after head %0d's request there was accepted", head, addr[2:0], addr[10:3], now - set_finish[other][key], other));
        else if (now <= set_denied[other][key])
          fail($sformatf("head %0d output for set %0d:%0d not after head %0d's denial there", head, addr[2:0], addr[10:3], other));
      end
    endfunction

    function void check_epoch(int head, ref request_t request);
      bit overlap;
      overlap = release_started_at >= 0 && now >= release_started_at && request.accepted <= release_done_at;
      if (overlap) begin
        if (request.epoch != last_epoch[head])
          transitions[head]++;
        last_epoch[head] = request.epoch;
        if (transitions[head] > transitions_allowed[head])
          fail($sformatf("head %0d epoch changed %0d times during one command", head, transitions[head]));
        if (head == release_head && in_release_range(request.addr) && (transitions[head] != 0 || request.epoch != epoch_start[head]))
          fail($sformatf("head %0d lookup of released page %0d forwarded after its epoch flip (tag %03h)", head, dcu_ref_model::page_of(request.addr), request.tag));
      end else begin
        if (request.epoch != epoch_now[head])
          fail($sformatf("head %0d forward tag %03h epoch %0d, expected %0d", head, request.tag, request.epoch, epoch_now[head]));
        last_epoch[head] = request.epoch;
      end
      if (release_running()) begin
        if (head != release_head)
          request.drain = (request.epoch == epoch_start[head]);
        else
          request.drain = (transitions[head] == 0 && request.accepted < release_started_at) || transitions[head] == 1;
        if (request.drain)
          drain_left++;
      end
    endfunction

    // A head's later lookup never sees an older state of a page than its earlier lookup saw
    function void note_map_view(int head, request_t request, int outcome);
      for (int i = 0; i < map_views[head].size(); i++)
        if (map_views[head][i].serial == request.serial) begin
          map_views[head][i].resolved = 1'b1;
          map_views[head][i].feasible = model.feasible(head, request.op, request.addr, request.accepted + 1, now, outcome);
        end
      while (map_views[head].size() > 0 && map_views[head][0].resolved) begin
        map_view_t view;
        int oldest;
        int chosen;
        view = map_views[head].pop_front();
        oldest = newest_record[head].exists(view.page) ? newest_record[head][view.page] : 0;
        chosen = -1;
        for (int i = 31; i >= oldest; i--)
          if (view.feasible[i])
            chosen = i;
        if (chosen < 0)
          fail($sformatf("head %0d saw page %0d in an older state than an earlier lookup of the head did", head, view.page));
        else
          newest_record[head][view.page] = chosen;
      end
    endfunction

    function void note_latency(int head, request_t request);
      last_latency[head] = now - request.accepted;
      if (first_latency[head] < 0)
        first_latency[head] = now - request.accepted;
      if (now - request.accepted > latency_max)
        latency_max = now - request.accepted;
    endfunction

    // MEDIA SIDE
    // Called between edges for every channel; `taken` is valid and ready
    function void media_sample(int head, bit valid, bit ready, beat_t beat);
      if (valid) begin
        if (beat_seen[head]) begin
          if (beat != beat_held[head])
            fail($sformatf("media%0d request changed while not accepted", head));
        end else if (beat.op == OP_VICTIM) begin
          take_victim(head, beat);
        end else begin
          if (victim_expected[head])
            fail($sformatf("media%0d dirty miss not followed by its VICTIM beat", head));
          victim_expected[head] = 1'b0;
          take_forward(head, beat);
        end
        if (ready) begin
          beat_seen[head] = 1'b0;
          if (media_requests[head].size() > 0 && (beat.op == OP_VICTIM || !media_requests[head][0].dirty))
            finish_forward(head);
        end else begin
          beat_seen[head] = 1'b1;
          beat_held[head] = beat;
        end
      end else if (beat_seen[head]) begin
        fail($sformatf("media%0d valid dropped before acceptance", head));
        beat_seen[head] = 1'b0;
      end
    endfunction

    // A request beat seen for the first time
    function void take_forward(int head, beat_t beat);
      request_t request;
      int reasons[$];
      bit allowed;
      lookup_result_t expected;
      if (open_requests[head].size() == 0) begin
        fail($sformatf("media%0d forward tag %03h with no open request", head, beat.tag));
        return;
      end
      request = open_requests[head][0];
      if (request.tag != beat.tag || request.op != beat.op || request.addr != beat.addr) begin
        fail($sformatf("media%0d forward tag %03h op %0d addr %08h, but the oldest open request is tag %03h op %0d addr %08h",
                       head, beat.tag, beat.op, beat.addr, request.tag, request.op, request.addr));
        return;
      end
      void'(open_requests[head].pop_front());
      request.seen = now;
      request.epoch = beat.epoch;
      model.outcomes(head, request.op, request.addr, request.accepted + 1, now, reasons);
      allowed = 1'b0;
      foreach (reasons[i])
        if (reasons[i] < 0)
          allowed = 1'b1;
      if (!allowed)
        fail($sformatf("head %0d tag %03h addr %08h op %0d forwarded, expected%s", head, request.tag, request.addr, request.op, outcome_list(reasons)));
      if (dcu_ref_model::page_of(request.addr) == zero_page)
        fail($sformatf("head %0d tag %03h forwarded to page %0d while the page is zero-filled", head, request.tag, zero_page));
      check_same_set(head, request.addr);
      check_epoch(head, request);
      note_map_view(head, request, -1);
      expected = model.lookup(head, request.op, request.addr, request.accepted > release_done_at, beat.hit, beat.way, beat.dirty);
      if (expected.hit != beat.hit || expected.way != beat.way || expected.dirty != beat.dirty)
        fail($sformatf("head %0d tag %03h addr %08h op %0d: hit %0d way %0d dirty %0d, expected hit %0d way %0d dirty %0d",
                       head, request.tag, request.addr, request.op, beat.hit, beat.way, beat.dirty, expected.hit, expected.way, expected.dirty));
      request.dirty = beat.dirty;
      request.way = beat.way;
      request.victim_addr = expected.victim_addr;
      victim_expected[head] = beat.dirty;
      set_open[head][set_key(request.addr)]++;
      note_latency(head, request);
      forward_cycle[head][request.addr] = now;
      last_reason[head] = -1;
      last_hit[head] = beat.hit;
      forward_count++;
      media_requests[head].push_back(request);
      if (verbose)
        $display("cycle %0d media%0d tag %03h op %0d addr %08h hit %0d way %0d dirty %0d epoch %0d", now, head, request.tag,
                 request.op, request.addr, beat.hit, beat.way, beat.dirty, request.epoch);
    endfunction

    function void take_victim(int head, beat_t beat);
      request_t request;
      if (!victim_expected[head] || media_requests[head].size() == 0) begin
        fail($sformatf("media%0d VICTIM beat with no dirty miss before it", head));
        return;
      end
      request = media_requests[head][0];
      if (beat.addr != request.victim_addr || beat.tag != request.tag || beat.hit != 1'b0 || beat.way != request.way
          || beat.dirty != 1'b1 || beat.epoch != request.epoch)
        fail($sformatf("media%0d VICTIM beat addr %08h tag %03h hit %0d way %0d dirty %0d epoch %0d, expected addr %08h tag %03h hit 0 way %0d dirty 1 epoch %0d",
                       head, beat.addr, beat.tag, beat.hit, beat.way, beat.dirty, beat.epoch, request.victim_addr, request.tag, request.way, request.epoch));
      if (dcu_ref_model::page_of(beat.addr) == zero_page)
        fail($sformatf("media%0d VICTIM beat to page %0d while the page is zero-filled", head, zero_page));
      victim_expected[head] = 1'b0;
    endfunction

    // Last beat of a forwarded request taken
    function void finish_forward(int head);
      request_t request;
      int key;
      request = media_requests[head].pop_front();
      key = set_key(request.addr);
      set_open[head][key]--;
      set_finish[head][key] = now;
      cpl_requests[head].push_back(request);
    endfunction

    function void take_denial(int head, bit [13:0] info);
      int reason;
      bit [11:0] tag;
      int index;
      int reasons[$];
      bit expected;
      request_t request;
      reason = int'(info[13:12]);
      tag = info[11:0];
      index = -1;
      for (int i = 0; i < open_requests[head].size(); i++)
        if (index < 0 && open_requests[head][i].tag == tag)
          index = i;
      if (index < 0) begin
        fail($sformatf("head %0d denial reason %0d tag %03h matches no open request", head, reason, tag));
        return;
      end
      for (int i = 0; i < index; i++)
        open_requests[head][i].must_forward = 1'b1;
      request = open_requests[head][index];
      open_requests[head].delete(index);
      if (request.must_forward)
        fail($sformatf("head %0d denial of tag %03h after a younger request's denial", head, tag));
      model.outcomes(head, request.op, request.addr, request.accepted + 1, now, reasons);
      expected = 1'b0;
      foreach (reasons[i])
        if (reasons[i] == reason)
          expected = 1'b1;
      if (!expected)
        fail($sformatf("head %0d tag %03h addr %08h op %0d denied with reason %0d, expected%s", head, tag, request.addr, request.op, reason, outcome_list(reasons)));
      check_same_set(head, request.addr);
      note_map_view(head, request, reason);
      set_denied[head][set_key(request.addr)] = now;
      note_latency(head, request);
      last_reason[head] = reason;
      denial_count++;
      if (verbose)
        $display("cycle %0d deny%0d tag %03h op %0d addr %08h reason %0d", now, head, tag, request.op, request.addr, reason);
    endfunction

    function void take_completion(int head);
      request_t request;
      if (cpl_requests[head].size() == 0 && inject_count[head] > 0) begin
        inject_count[head]--;
        count_error_expected = 1'b1;
        return;
      end
      if (cpl_requests[head].size() == 0) begin
        fail($sformatf("media%0d completion with no request (media model)", head));
        return;
      end
      request = cpl_requests[head].pop_front();
      if (request.drain)
        drain_left--;
    endfunction

    // ZERO CHANNEL
    function bit zeroing_now(int page);
      page_record_t records[$];
      model.records_of(page, records);
      foreach (records[i])
        if (records[i].state == ZEROING && records[i].from_cycle <= now && records[i].to_cycle >= now)
          if (!zero_done_at.exists(page) || zero_done_at[page] < records[i].from_cycle)
            return 1'b1;
      return 1'b0;
    endfunction

    function void zero_sample(bit valid, bit ready, bit [25:0] addr, bit completion);
      if (valid) begin
        if (zero_seen && addr != zero_held)
          fail("zero_req_addr changed while not accepted");
        if (ready) begin
          take_zero(addr);
          zero_seen = 1'b0;
        end else begin
          zero_seen = 1'b1;
          zero_held = addr;
        end
      end else begin
        if (zero_seen)
          fail("zero_req_valid dropped before acceptance");
        zero_seen = 1'b0;
      end
      if (completion)
        take_zero_completion();
    endfunction

    function void take_zero(bit [25:0] addr);
      int page;
      int block;
      bit from_release;
      page = int'(addr[25:12]);
      block = int'(addr[11:0]);
      if (!zeroing_now(page))
        fail($sformatf("zero fill of page %0d block %0d, but the page is not waiting for zero fill", page, block));
      if (!zero_next.exists(page))
        zero_next[page] = 0;
      if (block == 0 && zero_commands.size() > 0)
        fail($sformatf("zero fill of page %0d started before the completions of the page before it", page));
      if (block == 0) begin
        zero_page = page;
        check_uncached(page);
      end
      if (block != 0 && zero_commands.size() > 0 && zero_commands[zero_commands.size() - 1] != page)
        fail($sformatf("zero fill of page %0d interleaved with page %0d", page, zero_commands[zero_commands.size() - 1]));
      if (block != zero_next[page])
        fail($sformatf("zero fill of page %0d block %0d, expected block %0d", page, block, zero_next[page]));
      zero_next[page] = block + 1;
      if (zero_next[page] == 4096)
        zero_next.delete(page);
      from_release = 1'b0;
      foreach (release_zeroing[i])
        if (release_zeroing[i] == page)
          from_release = 1'b1;
      if (from_release && drain_left > 0)
        fail($sformatf("zero fill of page %0d started while %0d older requests have not completed", page, drain_left));
      zero_commands.push_back(page);
      zero_count++;
      if (verbose && block == 0)
        $display("cycle %0d zero fill of page %0d starts", now, page);
    endfunction

    function void take_zero_completion();
      int page;
      if (zero_commands.size() == 0) begin
        fail("zero completion with no command (zero model)");
        return;
      end
      page = zero_commands.pop_front();
      if (!zero_completions.exists(page))
        zero_completions[page] = 0;
      zero_completions[page]++;
      if (zero_completions[page] == 4096) begin
        zero_completions.delete(page);
        if (zero_page == page)
          zero_page = -1;
        zero_done_at[page] = now;
        model.zero_filled(page, now);
        zero_filled.push_back(page);
        if (verbose)
          $display("cycle %0d zero fill of page %0d complete", now, page);
      end
    endfunction

    // No line of a page is cached when its zero fill starts; a sweep still pending counts as done
    function void check_uncached(int page);
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 256; s++) begin
          bit [31:0] ways[4];
          ways = model.tag_way[b][s];
          if (model.sweep_pending[b][s])
            model.sweep_set(ways);
          for (int w = 0; w < 4; w++)
            if (ways[w][21] && int'(ways[w][20:7]) == page)
              fail($sformatf("zero fill of page %0d starts while its line %08h is cached (writers %04b)", page,
                             {ways[w][20:0], 8'(s), 3'(b)}, ways[w][26:23]));
        end
    endfunction

    function bit release_zero_pending();
      foreach (release_zeroing[i])
        if (!zero_done_at.exists(release_zeroing[i]) || zero_done_at[release_zeroing[i]] < release_started_at)
          return 1'b1;
      return 1'b0;
    endfunction

    // COMMANDS
    // Updates the model at the CMD write; returns the expected RESULT
    function void start_command(int op, int head, int first, int count, output int expect_pages, output bit expect_error);
      bit bad_range;
      bad_range = count < 1 || count > 16384 || first + count > 16384;
      expect_error = bad_range;
      expect_pages = 0;
      if (bad_range)
        return;
      if (op == 0) begin
        expect_pages = model.grant(head, first, count, now);
        expect_error = expect_pages != 0;
        return;
      end
      model.finish_sweep();
      expect_pages = model.release_pages(head, first, count, now, release_zeroing);
      release_head = head;
      release_first = first;
      release_count = count;
      release_started_at = now;
      release_done_at = NEVER;
      drain_left = 0;
      for (int h = 0; h < 4; h++) begin
        epoch_start[h] = epoch_now[h];
        last_epoch[h] = epoch_now[h];
        transitions[h] = 0;
        transitions_allowed[h] = (h == head) ? 2 : 1;
        for (int i = 0; i < media_requests[h].size(); i++) begin
          media_requests[h][i].drain = 1'b1;
          drain_left++;
        end
        for (int i = 0; i < cpl_requests[h].size(); i++) begin
          cpl_requests[h][i].drain = 1'b1;
          drain_left++;
        end
      end
    endfunction

    function void end_release();
      release_done_at = now;
      if (drain_left > 0)
        fail($sformatf("release ended while %0d older requests have not completed", drain_left));
      for (int h = 0; h < 4; h++)
        if (h != release_head)
          epoch_now[h] = !epoch_now[h];
    endfunction

  endclass

endpackage
