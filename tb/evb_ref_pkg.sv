package evb_ref_pkg;

  localparam int LINKS = 8;
  localparam int ENTRIES = 256;
  localparam logic [7:0] SOF = 8'hFB;
  localparam logic [7:0] EOF = 8'hFD;
  localparam logic [7:0] IDLE = 8'hBC;
  localparam int MAX_LENGTH = 4096;
  localparam int BANK_WORDS = 512;

  // block sizes the bank may be built with (FRAG_BLOCKS 64, 32, 16)
  localparam int BLOCK_SIZES = 3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_AGE_TICK = 12'h104;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h108;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h10C;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h160;
  localparam logic [31:0] ID_VALUE = 32'h4556_4201;

  localparam int COUNTERS = 16;
  localparam int CNT_EVENTS_OUT = 0;
  localparam int CNT_EVENTS_EVICTED = 1;
  localparam int CNT_DROP_COLLISION = 2;
  localparam int CNT_DROP_LATE = 3;
  localparam int CNT_DROP_DUPLICATE = 4;
  localparam int CNT_OVERFLOW = 5;
  localparam int CNT_PAYLOAD_ERROR = 6;
  localparam int CNT_HEADER_ERROR = 7;
  localparam int CNT_FRAGMENTS = 8;

  // slack in core cycles around events the bench cannot see
  localparam longint REPORT_SLACK = 40;
  localparam longint RELEASE_BEFORE = 40;
  localparam longint RELEASE_AFTER = 16;
  localparam longint ALLOC_RACE = 24;
  localparam longint ORDER_SLACK = 24;
  localparam longint PREFIX_SLACK = 24;
  localparam longint LAG = 64;

  // other links' headers this far before a link's previous header may still be ahead of it in arbitration
  localparam longint CROWDED = 16;

  function automatic logic [11:0] counter_address(int n);
    if (n < CNT_FRAGMENTS) return 12'h110 + 12'(4 * n);
    return 12'h140 + 12'(4 * (n - CNT_FRAGMENTS));
  endfunction

  function automatic string counter_name(int n);
    case (n)
      CNT_EVENTS_OUT: return "EVENTS_OUT";
      CNT_EVENTS_EVICTED: return "EVENTS_EVICTED";
      CNT_DROP_COLLISION: return "DROP_COLLISION";
      CNT_DROP_LATE: return "DROP_LATE";
      CNT_DROP_DUPLICATE: return "DROP_DUPLICATE";
      CNT_OVERFLOW: return "OVERFLOW";
      CNT_PAYLOAD_ERROR: return "PAYLOAD_ERROR";
      CNT_HEADER_ERROR: return "HEADER_ERROR";
      default: return $sformatf("FRAGMENTS[%0d]", n - CNT_FRAGMENTS);
    endcase
  endfunction

  // directory index
  function automatic logic [7:0] fold(logic [7:0] x);
    return x ^ (x >> 1);
  endfunction

  function automatic logic [7:0] entry_index(logic [23:0] id);
    return id[7:0] ^ fold(id[15:8]) ^ fold(id[23:16]);
  endfunction

  function automatic logic [23:0] id_at_index(logic [7:0] index, logic [15:0] upper);
    return {upper, index ^ fold(upper[7:0]) ^ fold(upper[15:8])};
  endfunction

  function automatic int block_size(int b);
    return 8 << b;
  endfunction

  typedef enum int {
    V_PENDING,
    V_ALLOC,
    V_MERGE,
    V_DUPLICATE,
    V_LATE,
    V_COLLISION,
    V_RACE,
    V_LOST
  } verdict_e;

  typedef enum int {
    OVF_NO,
    OVF_YES,
    OVF_MAYBE
  } overflow_e;

  typedef class ref_epoch;

  class ref_increment;
    longint early;
    longint late;
    bit maybe;
    bit voided;

    function new(longint early, longint late, bit maybe);
      this.early = early;
      this.late = late;
      this.maybe = maybe;
      this.voided = 0;
    endfunction
  endclass

  class ref_counter;
    ref_increment increments[$];
    longint clear_start;
    longint clear_end;

    function new();
      clear_start = -1;
      clear_end = -1;
    endfunction

    function ref_increment add(longint early, longint late, bit maybe = 0);
      ref_increment inc = new(early, late, maybe);
      increments.push_back(inc);
      return inc;
    endfunction

    function void clear(longint start, longint finish);
      clear_start = start;
      clear_end = finish;
    endfunction

    function void range(longint r0, longint r1, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (increments[i]) begin
        ref_increment inc = increments[i];
        if (inc.voided) continue;
        if (!inc.maybe && inc.early >= clear_end && inc.late < r0) low++;
        if (inc.late >= clear_start && inc.early <= r1) high++;
      end
    endfunction

    // in-flight increments cut by a datapath hold may or may not land
    function void hold(longint start, longint finish);
      foreach (increments[i]) begin
        if (increments[i].late >= start && increments[i].early <= finish) increments[i].maybe = 1;
      end
    endfunction
  endclass

  class ref_fragment;
    int link;
    int serial;
    logic [23:0] id;
    logic [7:0] flags;
    int length;
    longint header_cycle;
    bit too_long;
    bit crowded;
    overflow_e overflow;
    ref_increment overflow_count;
    bit payload_error;
    longint error_cycle;
    bit complete;
    int good_words;
    logic [63:0] words[$];
    verdict_e verdict;
    ref_epoch epoch;
    longint release_cycle;
    ref_fragment shadow;

    function new(int link, int serial);
      this.link = link;
      this.serial = serial;
      verdict = V_PENDING;
      overflow = OVF_NO;
      release_cycle = -1;
      error_cycle = -1;
      payload_error = 0;
      complete = 0;
      too_long = 0;
      crowded = 0;
      epoch = null;
      overflow_count = null;
      shadow = null;
    endfunction

    function int declared_words();
      return (length + 7) / 8;
    endfunction

    function int blocks(int b, bit written_only);
      int count = declared_words();
      if (too_long || overflow == OVF_YES) return 0;
      if (written_only && payload_error && good_words < count) count = good_words;
      return (count + block_size(b) - 1) / block_size(b);
    endfunction

    function string describe();
      return $sformatf("link %0d fragment %0d id %06h length %0d header at %0d", link, serial, id, length,
                       header_cycle);
    endfunction
  endclass

  class ref_epoch;
    logic [23:0] id;
    logic [7:0] index;
    logic [7:0] mask;
    ref_fragment fragments[LINKS];
    ref_fragment merged[$];
    longint alloc_cycle;
    bit closed;
    longint close_cycle;
    bit out_seen;
    longint out_cycle;

    function new(logic [23:0] id, longint alloc_cycle);
      this.id = id;
      this.index = entry_index(id);
      this.alloc_cycle = alloc_cycle;
      mask = '0;
      closed = 0;
      out_seen = 0;
      close_cycle = -1;
      out_cycle = -1;
      foreach (fragments[i]) fragments[i] = null;
    endfunction
  endclass

  // edge n of core_clk is the rising edge before the falling edge that ends bench cycle n
  class ref_observed;
    logic [63:0] beats[$];
    logic [2:0] links[$];
    bit err_last;
    longint header_cycle;
    longint last_cycle;
    longint last_edge;
  endclass

  // A CTRL write that changes EVICT_ERR. A last beat loaded at or before edge old_through takes the old value,
  // one loaded at or after new_from the new value, and one between may take either.
  class ref_evict_change;
    bit old_value;
    bit new_value;
    longint old_through;
    longint new_from;
  endclass

  class ref_entry;
    ref_epoch epoch;
    bit unresolved;
    bit release_race;
    ref_fragment race_fragment;

    function new();
      epoch = null;
      unresolved = 0;
      release_race = 0;
      race_fragment = null;
    endfunction
  endclass

  class evb_ref_model;
    // framing state per link
    localparam int HUNT = 0;
    localparam int HEADER = 1;
    localparam int PAYLOAD = 2;
    localparam int EOF_DUE = 3;

    int state[LINKS];
    int position[LINKS];
    logic [7:0] header_bytes[LINKS][8];
    logic [63:0] word[LINKS];
    ref_fragment current[LINKS];
    int serial[LINKS];
    longint last_header[LINKS];
    logic [23:0] last_id[LINKS];
    bit last_empty[LINKS];
    bit hold;

    // fragments holding bank blocks, per link
    ref_fragment held[LINKS][$];

    ref_fragment headers[$];
    ref_observed outputs[$];
    ref_entry entries[ENTRIES];
    ref_epoch closed_queue[$];
    ref_epoch epochs[$];
    ref_fragment races[$];
    ref_counter counters[COUNTERS];

    // crowded headers that may have been taken, by link and id
    ref_fragment lost[longint];

    // configuration as last written
    bit age_enable;
    int age_tick;
    int age_limit;
    longint disabled_since;
    bit evict_err;
    ref_evict_change evict_changes[$];
    longint judged_edge;

    bit verbose;

    // results
    int errors;
    int printed;
    int events_out;
    int evicted_out;
    longint beats_out;
    int latency_max;
    int latency_events;
    int verdict_count[V_LOST + 1];
    int header_errors;
    int payload_errors;
    int overflows;
    int evict_err_events;
    int evict_err_either;

    function new();
      foreach (entries[i]) entries[i] = new();
      foreach (counters[i]) counters[i] = new();
      foreach (state[i]) begin
        state[i] = HUNT;
        position[i] = 0;
        current[i] = null;
        serial[i] = 0;
        last_header[i] = -1;
        last_id[i] = '0;
        last_empty[i] = 0;
        word[i] = '0;
      end
      hold = 0;
      verbose = 0;
      errors = 0;
      printed = 0;
      events_out = 0;
      evicted_out = 0;
      beats_out = 0;
      latency_max = 0;
      latency_events = 0;
      header_errors = 0;
      payload_errors = 0;
      overflows = 0;
      evict_err_events = 0;
      evict_err_either = 0;
      evict_err = 0;
      judged_edge = -1;
      foreach (verdict_count[i]) verdict_count[i] = 0;
      reset_config();
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (printed < 40) $display("ERROR cycle %0d: %s", cycle, text);
      else if (printed == 40) $display("ERROR further errors are not printed");
      printed++;
    endfunction

    function void reset_config();
      age_enable = 1;
      age_tick = 'h3FF;
      age_limit = 'h40;
      disabled_since = -1;
    endfunction

    function void set_config(bit enable, int tick, int limit, longint cycle);
      if (!enable && age_enable) disabled_since = cycle;
      if (enable) disabled_since = -1;
      age_enable = enable;
      age_tick = tick;
      age_limit = limit;
    endfunction

    function void write_evict_err(bit value, longint old_through, longint new_from);
      ref_evict_change change;
      if (value == evict_err) return;
      if (old_through < judged_edge)
        fail(old_through, $sformatf("bench: EVICT_ERR changed after edge %0d, but a last beat of edge %0d was judged",
                                    old_through, judged_edge));
      change = new();
      change.old_value = evict_err;
      change.new_value = value;
      change.old_through = old_through;
      change.new_from = new_from;
      evict_changes.push_back(change);
      evict_err = value;
    endfunction

    // EVICT_ERR at the edge that loaded a last beat, and whether a write in flight lets it take either value
    function bit evict_err_at(longint loaded, output bit either);
      bit value = 0;
      either = 0;
      foreach (evict_changes[i]) begin
        if (loaded >= evict_changes[i].new_from) begin
          value = evict_changes[i].new_value;
        end else begin
          either = loaded > evict_changes[i].old_through;
          break;
        end
      end
      return value;
    endfunction

    // earliest eviction after allocation, in cycles
    function longint evict_min();
      if (age_limit == 0) return 0;
      return longint'(age_limit - 1) * longint'(age_tick + 1) - 4;
    endfunction

    function longint evict_max_quiet();
      return longint'(age_limit + 1) * longint'(age_tick + 1) + 512;
    endfunction

    // link framing

    function void symbol(int link, logic [7:0] data, bit k, bit err, longint cycle);
      bit is_sof = k && !err && data == SOF;

      if (hold) begin
        state[link] = HUNT;
        current[link] = null;
        return;
      end

      case (state[link])
        HUNT: begin
          if (is_sof) start_fragment(link, cycle);
        end

        HEADER: begin
          if (k || err) begin
            header_errors++;
            void'(counters[CNT_HEADER_ERROR].add(cycle, cycle + 8));
            current[link] = null;
            state[link] = HUNT;
            if (is_sof) start_fragment(link, cycle);
          end else begin
            header_bytes[link][position[link]] = data;
            position[link]++;
            if (position[link] == 8) header_done(link, cycle);
          end
        end

        PAYLOAD: begin
          ref_fragment f = current[link];
          int i = position[link];
          if (k || err) begin
            truncate(link, i / 8, cycle);
            if (is_sof) start_fragment(link, cycle);
          end else begin
            word[link][8 * (i % 8) +: 8] = data;
            position[link]++;
            if (i % 8 == 7 || i == f.length - 1) begin
              f.words.push_back(word[link]);
              word[link] = '0;
            end
            if (position[link] == f.length) state[link] = EOF_DUE;
          end
        end

        EOF_DUE: begin
          ref_fragment f = current[link];
          if (k && !err && data == EOF) begin
            f.complete = 1;
            current[link] = null;
            state[link] = HUNT;
          end else begin
            payload_fault(f, cycle);
            f.complete = 1;
            current[link] = null;
            state[link] = HUNT;
            if (is_sof) start_fragment(link, cycle);
          end
        end

        default: state[link] = HUNT;
      endcase
    endfunction

    // A header is discarded if it ends by the cycle in which the link's previous header is arbitrated. That one
    // reaches the arbiter 3 cycles after its end (4 at zero length) and can follow one eviction and one
    // operation, 2 cycles apart, for each other event ID that other links had waiting.
    function longint latest_arbitration(int link);
      longint previous = last_header[link];
      logic [23:0] rivals[$];
      for (int l = 0; l < LINKS; l++) begin
        bit known = 0;
        if (l == link || last_header[l] < previous - CROWDED || last_id[l] == last_id[link]) continue;
        foreach (rivals[i]) if (rivals[i] == last_id[l]) known = 1;
        if (!known) rivals.push_back(last_id[l]);
      end
      return previous + 4 + longint'(last_empty[link]) + 2 * rivals.size();
    endfunction

    function void start_fragment(int link, longint cycle);
      current[link] = new(link, serial[link]);
      serial[link]++;
      state[link] = HEADER;
      position[link] = 0;
      word[link] = '0;
    endfunction

    function void payload_fault(ref_fragment f, longint cycle);
      f.payload_error = 1;
      f.error_cycle = cycle;
      payload_errors++;
      void'(counters[CNT_PAYLOAD_ERROR].add(cycle, cycle + 16));
    endfunction

    function void truncate(int link, int good, longint cycle);
      ref_fragment f = current[link];
      payload_fault(f, cycle);
      f.good_words = good;
      while (f.words.size() > good) void'(f.words.pop_back());
      while (f.words.size() < f.declared_words()) f.words.push_back('0);
      f.complete = 1;
      current[link] = null;
      state[link] = HUNT;
    endfunction

    function void header_done(int link, longint cycle);
      ref_fragment f = current[link];
      f.id = {header_bytes[link][0], header_bytes[link][1], header_bytes[link][2]};
      f.flags = header_bytes[link][3];
      f.length = {header_bytes[link][4], header_bytes[link][5]};
      f.header_cycle = cycle;
      f.good_words = f.declared_words();
      f.too_long = f.length > MAX_LENGTH;
      word[link] = '0;
      position[link] = 0;

      f.crowded = last_header[link] >= 0 && cycle <= latest_arbitration(link);
      last_header[link] = cycle;
      last_id[link] = f.id;
      last_empty[link] = f.length == 0;
      void'(counters[CNT_FRAGMENTS + link].add(cycle, cycle + REPORT_SLACK, f.crowded));
      if (f.crowded) void'(counters[CNT_HEADER_ERROR].add(cycle, cycle + REPORT_SLACK, 1));
      if (f.too_long) begin
        f.overflow = OVF_YES;
      end else begin
        f.overflow = room(link, f, cycle);
      end
      if (f.overflow != OVF_NO) begin
        f.overflow_count = counters[CNT_OVERFLOW].add(cycle, cycle + REPORT_SLACK, f.overflow == OVF_MAYBE);
      end
      if (f.overflow == OVF_YES) overflows++;
      if (verbose) begin
        $display("cycle %0d: header %s, overflow %s", cycle, f.describe(), f.overflow.name());
      end
      if (f.blocks(2, 0) > 0) held[link].push_back(f);
      headers.push_back(f);

      // an overflow fragment's payload is skipped like bytes outside a fragment, so its errors are not counted
      if (f.length == 0) begin
        state[link] = EOF_DUE;
      end else if (f.overflow == OVF_YES) begin
        current[link] = null;
        state[link] = HUNT;
      end else begin
        state[link] = PAYLOAD;
      end
    endfunction

    // bank room, bounded for every block size the bank may use

    function overflow_e room(int link, ref_fragment f, longint cycle);
      int upper[BLOCK_SIZES];
      int lower[BLOCK_SIZES];
      bit fits = 1;
      bit full = 1;

      if (f.declared_words() == 0) return OVF_NO;
      foreach (upper[b]) begin
        upper[b] = 0;
        lower[b] = 0;
      end

      while (held[link].size() > 0 && held[link][0].release_cycle >= 0
             && held[link][0].release_cycle < cycle - 4096)
        void'(held[link].pop_front());

      for (int i = 0; i < held[link].size(); i++) begin
        ref_fragment h = held[link][i];
        bit released = h.release_cycle >= 0 && h.release_cycle < cycle;
        bit pinned = (h.verdict == V_ALLOC || h.verdict == V_MERGE) && h.epoch != null && !h.epoch.closed
                     && !h.epoch.out_seen && cycle < h.epoch.alloc_cycle + evict_min();
        for (int b = 0; b < BLOCK_SIZES; b++) begin
          if (!released) upper[b] += h.blocks(b, 0);
          if (pinned) lower[b] += h.blocks(b, 1);
        end
      end

      for (int b = 0; b < BLOCK_SIZES; b++) begin
        int need = f.blocks(b, 0);
        int capacity = BANK_WORDS / block_size(b);
        if (upper[b] + need > capacity) fits = 0;
        if (lower[b] + need <= capacity) full = 0;
      end
      if (fits) return OVF_NO;
      if (full) return OVF_YES;
      return OVF_MAYBE;
    endfunction

    // directory, applied in time order and LAG cycles behind the ports

    function void observe(ref_observed o);
      outputs.push_back(o);
    endfunction

    function void tick(longint cycle);
      advance(cycle - LAG);
    endfunction

    function void flush();
      advance(64'h7FFF_FFFF_FFFF_FFFF);
    endfunction

    function void advance(longint horizon);
      forever begin
        bit take_header = headers.size() > 0 && headers[0].header_cycle <= horizon;
        bit take_output = outputs.size() > 0 && outputs[0].last_cycle <= horizon;
        if (take_header && take_output && outputs[0].last_cycle < headers[0].header_cycle) take_header = 0;
        if (take_header) begin
          apply_next_header(headers.pop_front());
        end else if (take_output) begin
          apply_output(outputs.pop_front());
        end else begin
          break;
        end
      end
    endfunction

    function ref_epoch live_epoch(logic [7:0] index, longint cycle);
      ref_entry e = entries[index];
      if (e.epoch != null && e.epoch.out_seen && !e.unresolved && cycle > e.epoch.out_cycle + RELEASE_AFTER)
        e.epoch = null;
      return e.epoch;
    endfunction

    // first observed event of this entry still waiting in the queue
    function ref_observed pending_output(logic [7:0] index);
      foreach (outputs[i]) begin
        if (entry_index(outputs[i].beats[0][23:0]) == index) return outputs[i];
      end
      return null;
    endfunction

    function void drop(ref_fragment f, verdict_e v, longint cycle);
      int n;
      f.verdict = v;
      verdict_count[v]++;
      f.release_cycle = cycle + REPORT_SLACK;
      case (v)
        V_DUPLICATE: n = CNT_DROP_DUPLICATE;
        V_LATE: n = CNT_DROP_LATE;
        default: n = CNT_DROP_COLLISION;
      endcase
      void'(counters[n].add(cycle, cycle + REPORT_SLACK));
    endfunction

    function longint fragment_key(ref_fragment f);
      return longint'({f.link[2:0], f.id});
    endfunction

    // the link's earlier fragment holds the entry, so the directory drops this one if it is reported
    function void crowded_drop(ref_fragment f, int n, longint t);
      void'(counters[n].add(t, t + REPORT_SLACK, 1));
      f.release_cycle = t + REPORT_SLACK;
    endfunction

    // a copy sent after a crowded fragment is a duplicate if the directory took the first one
    function void apply_next_header(ref_fragment f);
      longint key = fragment_key(f);
      if (!f.crowded && lost.exists(key)) begin
        f.shadow = lost[key];
        lost.delete(key);
        if (f.shadow.length != f.length || f.shadow.flags != f.flags)
          fail(f.header_cycle, $sformatf("bench: %s differs from the crowded one it repeats", f.describe()));
      end
      apply_header(f);
      if (f.shadow != null && (f.verdict == V_ALLOC || f.verdict == V_MERGE))
        void'(counters[CNT_DROP_DUPLICATE].add(f.header_cycle, f.header_cycle + REPORT_SLACK, 1));
    endfunction

    function ref_epoch allocate(ref_fragment f);
      ref_epoch e = new(f.id, f.header_cycle);
      epochs.push_back(e);
      entries[entry_index(f.id)].epoch = e;
      f.verdict = V_ALLOC;
      verdict_count[V_ALLOC]++;
      attach(e, f);
      return e;
    endfunction

    function void attach(ref_epoch e, ref_fragment f);
      e.mask[f.link] = 1'b1;
      e.fragments[f.link] = f;
      e.merged.push_back(f);
      f.epoch = e;
      if (e.mask == 8'hFF) begin
        e.closed = 1;
        e.close_cycle = f.header_cycle;
        closed_queue.push_back(e);
      end
    endfunction

    function void apply_header(ref_fragment f);
      logic [7:0] index = entry_index(f.id);
      ref_entry slot = entries[index];
      ref_epoch e = live_epoch(index, f.header_cycle);
      longint t = f.header_cycle;
      ref_observed o;
      longint out_time;

      // a crowded header is reported or discarded, so only an outcome that is the same both ways is counted
      if (f.crowded) begin
        f.verdict = V_LOST;
        if (e != null && !slot.unresolved && !e.closed && e.mask[f.link]) begin
          crowded_drop(f, e.id == f.id ? CNT_DROP_DUPLICATE : CNT_DROP_COLLISION, t);
        end else begin
          lost[fragment_key(f)] = f;
        end
        return;
      end

      if (slot.unresolved) begin
        fail(t, $sformatf("bench: header on entry %02h while a race on it is unresolved (%s)", index,
                          f.describe()));
        f.verdict = V_LOST;
        return;
      end

      // release of a closed entry may land either side of this header
      if (e != null) begin
        out_time = -1;
        if (e.out_seen) begin
          out_time = e.out_cycle;
        end else begin
          o = pending_output(index);
          if (o != null && o.beats[0][23:0] == e.id && (e.closed || o.beats[0][48])) out_time = o.last_cycle;
        end
        if (out_time >= 0 && t >= out_time - RELEASE_BEFORE) begin
          f.verdict = V_RACE;
          slot.unresolved = 1;
          slot.release_race = 1;
          slot.race_fragment = f;
          races.push_back(f);
          return;
        end
      end

      if (e == null) begin
        void'(allocate(f));
      end else if (e.id == f.id) begin
        if (e.closed) begin
          drop(f, V_LATE, t);
        end else if (e.mask[f.link]) begin
          drop(f, V_DUPLICATE, t);
        end else begin
          f.verdict = V_MERGE;
          verdict_count[V_MERGE]++;
          attach(e, f);
        end
      end else begin
        // a link's headers reach the directory in order, so an entry its own earlier header holds is no race
        bit young = !e.closed && e.fragments[f.link] == null;
        foreach (e.merged[i]) if (e.merged[i].header_cycle + ALLOC_RACE < t) young = 0;
        if (young) begin
          f.verdict = V_RACE;
          slot.unresolved = 1;
          slot.release_race = 0;
          slot.race_fragment = f;
          races.push_back(f);
        end else begin
          drop(f, V_COLLISION, t);
        end
      end
    endfunction

    // settle a race, took_entry meaning the racing header got the entry
    function void resolve(logic [7:0] index, bit took_entry);
      ref_entry slot = entries[index];
      ref_fragment f = slot.race_fragment;
      ref_epoch old = slot.epoch;

      if (!slot.unresolved) return;
      slot.unresolved = 0;
      slot.race_fragment = null;
      foreach (races[i]) begin
        if (races[i] == f) begin
          races.delete(i);
          break;
        end
      end
      verdict_count[V_RACE]++;

      if (slot.release_race) begin
        if (took_entry) begin
          slot.epoch = null;
          void'(allocate(f));
        end else begin
          drop(f, old.id == f.id ? V_LATE : V_COLLISION, f.header_cycle);
        end
      end else begin
        if (took_entry) begin
          foreach (old.merged[i]) begin
            verdict_count[old.merged[i].verdict]--;
            drop(old.merged[i], V_COLLISION, old.merged[i].header_cycle);
            old.merged[i].epoch = null;
          end
          foreach (epochs[i]) begin
            if (epochs[i] == old) begin
              epochs.delete(i);
              break;
            end
          end
          slot.epoch = null;
          void'(allocate(f));
        end else begin
          drop(f, V_COLLISION, f.header_cycle);
        end
      end
    endfunction

    function void resolve_all(bit took_entry);
      while (races.size() > 0) resolve(entry_index(races[0].id), took_entry);
    endfunction

    // observed events

    function void apply_output(ref_observed o);
      logic [63:0] head = o.beats[0];
      logic [23:0] id = head[23:0];
      logic [7:0] flags = head[31:24];
      logic [7:0] mask = head[39:32];
      logic [7:0] overflow_mask = head[47:40];
      bit evicted = head[48];
      logic [7:0] index = entry_index(id);
      ref_entry slot = entries[index];
      ref_epoch e;
      logic [7:0] expect_flags = '0;
      logic [7:0] expect_overflow = '0;
      bit expect_err = 0;
      string err_source = "no fragment had a payload error";
      longint last_in = -1;
      longint first_out = 64'h7FFF_FFFF_FFFF_FFFF;
      logic [63:0] expect_beats[$];
      logic [2:0] expect_links[$];
      longint t = o.last_cycle;
      bit either_err = 0;

      // an observed event settles a race on its entry
      if (slot.unresolved) begin
        if (!slot.release_race) begin
          resolve(index, id == slot.race_fragment.id);
        end else if (slot.epoch.out_seen) begin
          resolve(index, id == slot.race_fragment.id);
        end
      end

      e = slot.epoch;
      if (e != null && e.out_seen && (e.id != id || t > e.out_cycle + RELEASE_AFTER)) e = null;

      if (^head === 1'bx) begin
        fail(o.header_cycle, $sformatf("header beat has unknown bits: %016h", head));
        return;
      end
      if (head[63:49] != '0) begin
        fail(o.header_cycle, $sformatf("header beat bits 63:49 not zero: %016h", head));
      end
      if (e == null || e.id != id) begin
        fail(o.header_cycle, $sformatf("event %06h (header %016h) not expected; entry %02h holds %s", id, head,
                                       index, e == null ? "nothing" : $sformatf("%06h", e.id)));
        return;
      end
      if (e.out_seen) begin
        fail(o.header_cycle, $sformatf("event %06h streamed twice (first ended at %0d)", id, e.out_cycle));
        return;
      end

      if (evicted) begin
        if (disabled_since >= 0 && disabled_since <= e.alloc_cycle)
          fail(o.header_cycle, $sformatf("event %06h evicted with AGE_ENABLE clear since %0d", id, disabled_since));
        if ((mask & ~e.mask) != '0) begin
          fail(o.header_cycle, $sformatf("evicted event %06h arrival mask %02h has links never merged (%02h)", id,
                                         mask, e.mask));
        end
        foreach (e.merged[i]) begin
          ref_fragment f = e.merged[i];
          if (mask[f.link]) begin
            if (f.header_cycle > last_in) last_in = f.header_cycle;
          end else if (f.header_cycle < first_out) begin
            first_out = f.header_cycle;
          end
        end
        if (first_out != 64'h7FFF_FFFF_FFFF_FFFF && first_out < e.alloc_cycle + evict_min()) begin
          fail(o.header_cycle, $sformatf("event %06h evicted before %0d cycles: header at %0d missing, alloc %0d",
                                         id, evict_min(), first_out, e.alloc_cycle));
        end
        if (first_out != 64'h7FFF_FFFF_FFFF_FFFF && last_in > first_out + PREFIX_SLACK) begin
          fail(o.header_cycle, $sformatf("event %06h evicted with a header at %0d merged after one at %0d was not",
                                         id, last_in, first_out));
        end
        if (o.header_cycle < e.alloc_cycle + evict_min()) begin
          fail(o.header_cycle, $sformatf("event %06h evicted %0d cycles after allocation, before AGE_LIMIT",
                                         id, o.header_cycle - e.alloc_cycle));
        end

        // headers merged in the model after the eviction were late
        foreach (e.merged[i]) begin
          ref_fragment f = e.merged[i];
          if (!mask[f.link]) begin
            verdict_count[f.verdict]--;
            drop(f, V_LATE, f.header_cycle);
            e.fragments[f.link] = null;
          end
        end
        for (int i = e.merged.size() - 1; i >= 0; i--) begin
          if (!mask[e.merged[i].link]) e.merged.delete(i);
        end
        e.mask = mask;
        if (!e.closed) e.close_cycle = o.header_cycle;
        e.closed = 1;
        foreach (closed_queue[i]) begin
          if (closed_queue[i] == e) begin
            closed_queue.delete(i);
            break;
          end
        end
        void'(counters[CNT_EVENTS_EVICTED].add(e.alloc_cycle + evict_min(), o.header_cycle));
        evicted_out++;
      end else begin
        if (!e.closed) begin
          fail(o.header_cycle, $sformatf("event %06h sent before it was complete (arrival %02h) and not evicted",
                                         id, e.mask));
          return;
        end
        if (mask != 8'hFF) begin
          fail(o.header_cycle, $sformatf("event %06h arrival mask %02h, expected ff", id, mask));
        end
        foreach (closed_queue[i]) begin
          ref_epoch q = closed_queue[i];
          if (q != e && q.close_cycle + ORDER_SLACK < e.close_cycle) begin
            fail(o.header_cycle, $sformatf("event %06h completed at %0d sent before %06h completed at %0d",
                                           id, e.close_cycle, q.id, q.close_cycle));
            break;
          end
        end
        foreach (closed_queue[i]) begin
          if (closed_queue[i] == e) begin
            closed_queue.delete(i);
            break;
          end
        end
      end

      // header beat fields and payload
      for (int link = 0; link < LINKS; link++) begin
        ref_fragment f = e.fragments[link];
        if (f == null || !mask[link]) continue;
        if (f.overflow == OVF_MAYBE) begin
          f.overflow = overflow_mask[link] ? OVF_YES : OVF_NO;
          f.overflow_count.maybe = 0;
          f.overflow_count.voided = !overflow_mask[link];
          if (overflow_mask[link]) overflows++;
        end
        expect_flags |= f.flags;
        if (f.overflow == OVF_YES) begin
          expect_overflow[link] = 1'b1;
        end else begin
          if (f.payload_error) begin
            expect_err = 1;
            err_source = $sformatf("payload error found at cycle %0d in %s", f.error_cycle, f.describe());
          end
          if (!f.complete) fail(t, $sformatf("event %06h left before %s was complete", id, f.describe()));
          for (int w = 0; w < f.declared_words(); w++) begin
            expect_beats.push_back(w < f.words.size() ? f.words[w] : '0);
            expect_links.push_back(3'(link));
          end
        end
        f.release_cycle = t + 8;
        if (f.shadow != null) begin
          if (f.shadow.words != f.words) fail(t, $sformatf("bench: %s differs from the crowded one it repeats",
                                                           f.describe()));
          f.shadow.release_cycle = t + 8;
        end
      end

      if (flags != expect_flags) begin
        fail(o.header_cycle, $sformatf("event %06h flags %02h, expected %02h", id, flags, expect_flags));
      end
      if (overflow_mask != expect_overflow) begin
        fail(o.header_cycle, $sformatf("event %06h overflow mask %02h, expected %02h", id, overflow_mask,
                                       expect_overflow));
      end
      if (o.beats.size() != expect_beats.size() + 1) begin
        fail(t, $sformatf("event %06h has %0d beats, expected %0d", id, o.beats.size(), expect_beats.size() + 1));
      end
      for (int i = 0; i < expect_beats.size() && i + 1 < o.beats.size(); i++) begin
        if (o.beats[i + 1] !== expect_beats[i] || o.links[i + 1] !== expect_links[i]) begin
          fail(t, $sformatf("event %06h beat %0d: link %0d data %016h, expected link %0d data %016h", id, i + 1,
                            o.links[i + 1], o.beats[i + 1], expect_links[i], expect_beats[i]));
          break;
        end
      end
      // EVICT_ERR flags an evicted event's last beat on top of its payload errors
      if (o.last_edge > judged_edge) judged_edge = o.last_edge;
      if (evicted && !expect_err) begin
        bit either;
        if (evict_err_at(o.last_edge, either)) begin
          expect_err = 1;
          err_source = $sformatf("evicted, last beat loaded at edge %0d with EVICT_ERR set", o.last_edge);
        end
        if (either) begin
          either_err = 1;
          evict_err_either++;
        end
      end
      if (evicted && o.err_last === 1'b1) evict_err_events++;
      if (o.err_last !== expect_err && !either_err) begin
        fail(t, $sformatf("event %06h out_err %0b on the last beat, expected %0b (%s)", id, o.err_last, expect_err,
                          err_source));
      end

      if (verbose) begin
        $display("cycle %0d: event %06h header %016h at %0d, %0d beats, err %0b, completed at %0d", t, id, head,
                 o.header_cycle, o.beats.size(), o.err_last, e.close_cycle);
      end
      if (!evicted) begin
        int latency = int'(o.header_cycle - e.close_cycle);
        if (latency > latency_max) latency_max = latency;
        latency_events++;
      end
      e.out_seen = 1;
      e.out_cycle = t;
      events_out++;
      beats_out += o.beats.size();
      void'(counters[CNT_EVENTS_OUT].add(t, t + 4));
    endfunction

    // resets, counters and the end of a run

    // an increment the bench saw but the model did not follow
    function void count_extra(int n, longint cycle);
      void'(counters[n].add(cycle, cycle));
    endfunction

    function void clear_counters(longint start, longint finish);
      foreach (counters[i]) counters[i].clear(start, finish);
    endfunction

    // everything in the datapath is lost
    function void datapath_reset(longint start, longint finish);
      flush();
      foreach (counters[i]) counters[i].hold(start, finish);
      foreach (entries[i]) begin
        if (entries[i].unresolved) fail(start, $sformatf("race on entry %02h unresolved at a reset", i));
        entries[i] = new();
      end
      closed_queue.delete();
      races.delete();
      lost.delete();
      for (int link = 0; link < LINKS; link++) begin
        for (int j = 0; j < held[link].size(); j++) begin
          if (held[link][j].release_cycle < 0 || held[link][j].release_cycle > finish)
            held[link][j].release_cycle = finish;
        end
      end
      foreach (epochs[i]) begin
        if (!epochs[i].out_seen) epochs[i].closed = 1;
      end
      epochs.delete();
    endfunction

    function void core_reset(longint start, longint finish);
      datapath_reset(start, finish);
      clear_counters(start, finish);
      reset_config();
      write_evict_err(0, start, start + 1);
    endfunction

    function bit check_counter(int n, logic [31:0] value, longint r0, longint r1);
      longint low;
      longint high;
      counters[n].range(r0, r1, low, high);
      if ($isunknown(value) || longint'(value) < low || longint'(value) > high) begin
        if (low == high) begin
          fail(r1, $sformatf("%s reads %0d, expected %0d", counter_name(n), value, low));
        end else begin
          fail(r1, $sformatf("%s reads %0d, expected %0d to %0d", counter_name(n), value, low, high));
        end
        return 0;
      end
      return 1;
    endfunction

    function int open_events();
      int n = 0;
      foreach (entries[i]) begin
        if (entries[i].epoch != null && !entries[i].epoch.closed && !entries[i].epoch.out_seen) n++;
      end
      return n;
    endfunction

    function int lost_fragments();
      int n = 0;
      foreach (epochs[i]) begin
        if (!epochs[i].out_seen) n += epochs[i].merged.size();
      end
      return n;
    endfunction

    function int drops();
      return verdict_count[V_DUPLICATE] + verdict_count[V_LATE] + verdict_count[V_COLLISION];
    endfunction

    function void end_check(longint cycle);
      flush();
      foreach (closed_queue[i]) begin
        fail(cycle, $sformatf("event %06h completed at %0d was never sent", closed_queue[i].id,
                              closed_queue[i].close_cycle));
      end
      foreach (races[i]) fail(cycle, $sformatf("race left unresolved: %s", races[i].describe()));
    endfunction

    // self-check of the index function

    function void self_check(longint unsigned seed);
      logic [255:0] seen;
      logic [23:0] base;
      if (entry_index(24'h007FFF) == entry_index(24'h008000)) fail(0, "index folds 007fff and 008000 together");
      for (int n = 0; n < 512; n++) begin
        base = 24'(seed * 64'h9E3779B97F4A7C15 >> (n % 40)) ^ 24'(n * 32'h10101);
        seen = '0;
        for (int k = 0; k < 64; k++) begin
          logic [7:0] index = entry_index(base + 24'(k));
          if (seen[index]) fail(0, $sformatf("ids %06h and nearby share entry %02h", base + 24'(k), index));
          seen[index] = 1'b1;
        end
        if (entry_index(id_at_index(base[7:0], base[23:8])) != base[7:0]) fail(0, "id_at_index inverse wrong");
      end
    endfunction
  endclass

endpackage
