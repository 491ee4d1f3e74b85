package pdc_ref_pkg;

  localparam int CHANNELS = 4;
  localparam int WORDS = 4096;
  localparam int WORD_PIXELS = 8;
  localparam int FRAME_PIXELS = 32768;
  localparam int TILE_PIXELS = 64;
  localparam int CLEAR_CYCLES = 2048;
  localparam int FLIT_SLOTS = 8;
  localparam int PALETTE_ENTRIES = 256;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // bounds the model allows for timing it cannot see
  localparam int INC_LATENCY = 64;
  localparam int SWEEP_MARGIN = 8;
  localparam int TIMER_MARGIN = 3;
  localparam int EXPIRY_DEFER = 600;

  localparam bit [15:0] ADDR_PRIORITY = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0001;
  localparam bit [15:0] ADDR_FACTOR = 16'h0010;
  localparam bit [15:0] ADDR_PERIOD = 16'h0014;
  localparam bit [15:0] ADDR_SWEEP = 16'h0018;
  localparam bit [15:0] ADDR_PALETTE = 16'h0100;

  localparam bit [31:0] RESET_PRIORITY = 32'h0000_00e4;
  localparam bit [31:0] RESET_FACTOR = 32'h0000_00f0;

  typedef bit [255:0] value_set_t;

  typedef struct {
    bit [15:0] hits;
    longint lo;
    longint hi;
  } inc_event_t;

  typedef struct {
    longint s_lo;
    longint s_hi;
    longint e_lo;
    longint e_hi;
    value_set_t factors;
  } epoch_t;

  typedef struct {
    bit [31:0] value;
    longint lo;
    longint hi;
    bit maybe;
    bit pending;
  } version_t;

  typedef struct {
    longint lo;
    longint hi;
    bit clear;
  } status_event_t;

  // arithmetic of the specification

  function automatic int div255(int x);
    return (x + 128 + ((x + 128) >> 8)) >> 8;
  endfunction

  function automatic bit [23:0] blend(bit [7:0] order, bit [31:0] e0, bit [31:0] e1,
                                      bit [31:0] e2, bit [31:0] e3);
    bit [31:0] entry [CHANNELS];
    int t;
    int w;
    int sum_r;
    int sum_g;
    int sum_b;
    int ch;
    entry[0] = e0;
    entry[1] = e1;
    entry[2] = e2;
    entry[3] = e3;
    t = 255;
    sum_r = 0;
    sum_g = 0;
    sum_b = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      ch = int'(order[2*k +: 2]);
      w = div255(int'(entry[ch][31:24]) * t);
      t = t - w;
      sum_r += div255(int'(entry[ch][23:16]) * w);
      sum_g += div255(int'(entry[ch][15:8]) * w);
      sum_b += div255(int'(entry[ch][7:0]) * w);
    end
    if (sum_r > 255) sum_r = 255;
    if (sum_g > 255) sum_g = 255;
    if (sum_b > 255) sum_b = 255;
    return {sum_r[7:0], sum_g[7:0], sum_b[7:0]};
  endfunction

  function automatic value_set_t set_of(int v);
    value_set_t s;
    s = '0;
    s[v] = 1'b1;
    return s;
  endfunction

  function automatic value_set_t set_add(value_set_t s, int h);
    value_set_t r;
    if (h <= 0) return s;
    if (h >= 255) return (s != 0) ? set_of(255) : s;
    r = s << h;
    if ((s >> (256 - h)) != 0) r[255] = 1'b1;
    return r;
  endfunction

  // values of a set, lowest first
  function automatic void set_values(value_set_t s, output int values [$]);
    values.delete();
    for (int k = 0; k < 8; k++) begin
      bit [31:0] chunk;
      chunk = s[32*k +: 32];
      while (chunk != 0) begin
        bit [31:0] low;
        low = chunk & (~chunk + 32'd1);
        values.push_back(32 * k + $clog2(low));
        chunk = chunk & (chunk - 32'd1);
      end
    end
  endfunction

  // every value floor((v*f + d) >> 8) for v in s, f in factors, d in 0..254
  function automatic value_set_t set_decay(value_set_t s, value_set_t factors);
    value_set_t r;
    int fs [$];
    int vs [$];
    r = '0;
    set_values(factors, fs);
    set_values(s, vs);
    foreach (fs[a]) begin
      foreach (vs[b]) begin
        r[(vs[b] * fs[a]) >> 8] = 1'b1;
        r[(vs[b] * fs[a] + 254) >> 8] = 1'b1;
      end
    end
    return r;
  endfunction

  function automatic int set_max(value_set_t s);
    for (int k = 7; k >= 0; k--) begin
      if (s[32*k +: 32] != 0) begin
        for (int v = 32 * k + 31; v >= 32 * k; v--) if (s[v]) return v;
      end
    end
    return -1;
  endfunction

  function automatic int set_count(value_set_t s);
    int n;
    n = 0;
    for (int v = 0; v < 256; v++) if (s[v]) n++;
    return n;
  endfunction

  function automatic string set_text(value_set_t s);
    string text;
    int vs [$];
    set_values(s, vs);
    text = "{";
    foreach (vs[k]) text = {text, (k == 0) ? "" : ",", $sformatf("%0d", vs[k])};
    return {text, "}"};
  endfunction

  function automatic int pixel_hits(bit [15:0] hits, int p);
    return int'(hits[2*p +: 2]);
  endfunction

  class pdc_ref_model;

    // counts: settled value sets and the events not yet folded into them
    value_set_t settled [CHANNELS][WORDS][WORD_PIXELS];
    inc_event_t pending [CHANNELS][WORDS][$];
    int decays_folded [CHANNELS][WORDS];
    epoch_t epochs [CHANNELS][$];

    // timers
    bit timer_on [CHANNELS];
    longint timer_period [CHANNELS];
    longint timer_base_lo [CHANNELS];
    longint timer_base_hi [CHANNELS];
    longint timer_next [CHANNELS];
    status_event_t drop_events [CHANNELS][$];

    // registers with write history
    version_t priority_versions [$];
    version_t factor_versions [CHANNELS][$];
    version_t period_versions [CHANNELS][$];
    version_t palette_versions [CHANNELS][PALETTE_ENTRIES][$];
    longint last_core_reset;

    int errors;
    string last_error;

    function new();
      last_core_reset = -1;
      errors = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < PALETTE_ENTRIES; i++) palette_versions[c][i].delete();
      end
      core_reset(0);
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
      $display("ERROR model: %s", text);
    endfunction

    // core reset: counts cleared, registers to reset values, palettes kept
    function void core_reset(longint t);
      version_t v;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int w = 0; w < WORDS; w++) begin
          for (int p = 0; p < WORD_PIXELS; p++) settled[c][w][p] = set_of(0);
          pending[c][w].delete();
          decays_folded[c][w] = 0;
        end
        epochs[c].delete();
        drop_events[c].delete();
        timer_on[c] = 1'b0;
      end
      v.lo = t;
      v.hi = t;
      v.maybe = 1'b0;
      v.pending = 1'b0;
      v.value = RESET_PRIORITY;
      insert_version(priority_versions, v);
      for (int c = 0; c < CHANNELS; c++) begin
        v.value = RESET_FACTOR;
        insert_version(factor_versions[c], v);
        v.value = 0;
        insert_version(period_versions[c], v);
      end
      last_core_reset = t;
    endfunction

    // version lists

    function void insert_version(ref version_t list [$], input version_t v);
      int at;
      at = list.size();
      while (at > 0 && list[at-1].lo > v.lo) at--;
      list.insert(at, v);
      while (list.size() > 64) list.pop_front();
    endfunction

    // values a versioned item can hold at some time in [lo, hi]; bit 32 marks unknown
    function void candidates(ref version_t list [$], input longint lo, input longint hi,
                             output bit [32:0] out [$]);
      bit [32:0] found [$];
      found.delete();
      found.push_back(33'h1_0000_0000);
      foreach (list[k]) begin
        if (list[k].hi < lo) begin
          if (!list[k].maybe) found.delete();
          found.push_back({1'b0, list[k].value});
        end else if (list[k].lo <= hi) begin
          found.push_back({1'b0, list[k].value});
        end else begin
          break;
        end
      end
      out.delete();
      foreach (found[k]) begin
        bit seen;
        seen = 1'b0;
        foreach (out[j]) if (out[j] == found[k]) seen = 1'b1;
        if (!seen) out.push_back(found[k]);
      end
    endfunction

    function string candidate_text(ref version_t list [$], input longint lo, input longint hi);
      bit [32:0] cand [$];
      string text;
      candidates(list, lo, hi, cand);
      text = "";
      foreach (cand[k]) text = {text, $sformatf(" %09h", cand[k])};
      return text;
    endfunction

    function bit in_candidates(ref version_t list [$], input longint lo, input longint hi,
                               input bit [31:0] value, input bit [31:0] mask);
      bit [32:0] cand [$];
      candidates(list, lo, hi, cand);
      foreach (cand[k]) begin
        if (cand[k][32]) return 1'b1;
        if ((cand[k][31:0] & mask) == (value & mask)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void palette_candidates(int c, int i, longint lo, longint hi,
                                     output bit [32:0] out [$]);
      candidates(palette_versions[c][i], lo, hi, out);
    endfunction

    function bit palette_known(int c, int i);
      return palette_versions[c][i].size() > 0;
    endfunction

    function bit palette_unknown(int c, int i, longint lo, longint hi);
      bit [32:0] cand [$];
      candidates(palette_versions[c][i], lo, hi, cand);
      foreach (cand[k]) if (cand[k][32]) return 1'b1;
      return 1'b0;
    endfunction

    function void priority_candidates(longint lo, longint hi, output bit [32:0] out [$]);
      candidates(priority_versions, lo, hi, out);
    endfunction

    function void factor_set(int c, longint lo, longint hi, output value_set_t factors);
      bit [32:0] cand [$];
      candidates(factor_versions[c], lo, hi, cand);
      factors = '0;
      foreach (cand[k]) begin
        if (cand[k][32]) factors = '1;
        else factors[cand[k][7:0]] = 1'b1;
      end
    endfunction

    // a write accepted by the core somewhere in [lo, hi]; maybe marks a write that may not have happened
    function void register_write(bit [15:0] addr, bit [31:0] data, longint lo, longint hi, bit maybe);
      version_t v;
      int c;
      v.value = data;
      v.lo = lo;
      v.hi = hi;
      v.maybe = maybe;
      v.pending = 1'b0;
      if (addr >= ADDR_PALETTE && addr < ADDR_PALETTE + 16'h0400) begin
        c = int'((addr - ADDR_PALETTE) >> 8);
        insert_version(palette_versions[c][addr[7:0]], v);
        return;
      end

      // a core reset ends every write window that spans it
      if (lo <= last_core_reset && hi >= last_core_reset) v.hi = last_core_reset;
      if (lo < last_core_reset && hi >= last_core_reset) v.maybe = 1'b1;
      if (addr == ADDR_PRIORITY) begin
        v.value = {24'd0, data[7:0]};
        insert_version(priority_versions, v);
      end else if (addr >= ADDR_FACTOR && addr < ADDR_FACTOR + 4) begin
        c = int'(addr - ADDR_FACTOR);
        v.value = {24'd0, data[7:0]};
        for (int k = 0; k < epochs[c].size(); k++) begin
          if (epochs[c][k].s_lo <= hi && epochs[c][k].e_hi >= lo)
            fail($sformatf("bench: FACTOR_%0d written during an epoch", c));
        end
        insert_version(factor_versions[c], v);
      end else if (addr >= ADDR_PERIOD && addr < ADDR_PERIOD + 4) begin
        c = int'(addr - ADDR_PERIOD);
        v.value = {4'd0, data[27:0]};
        insert_version(period_versions[c], v);
        if (lo >= last_core_reset) period_write(c, longint'(data[27:0]), lo, hi);
      end else if (addr == ADDR_STATUS) begin
        for (int k = 0; k < CHANNELS; k++) begin
          if (data[4*k]) begin
            status_event_t e;
            e.lo = lo;
            e.hi = hi;
            e.clear = 1'b1;
            drop_events[k].push_back(e);
          end
        end
      end
    endfunction

    // a write still crossing: pixels may see it from lo on
    function void write_started(bit [15:0] addr, bit [31:0] data, longint lo);
      version_t v;
      v.value = data;
      v.lo = lo;
      v.hi = NEVER;
      v.maybe = 1'b1;
      v.pending = 1'b1;
      if (addr >= ADDR_PALETTE && addr < ADDR_PALETTE + 16'h0400) begin
        insert_version(palette_versions[int'((addr - ADDR_PALETTE) >> 8)][addr[7:0]], v);
      end else if (addr == ADDR_PRIORITY) begin
        v.value = {24'd0, data[7:0]};
        insert_version(priority_versions, v);
      end
    endfunction

    function void drop_pending(ref version_t list [$]);
      for (int k = list.size() - 1; k >= 0; k--) if (list[k].pending) list.delete(k);
    endfunction

    function void write_finished(bit [15:0] addr);
      if (addr >= ADDR_PALETTE && addr < ADDR_PALETTE + 16'h0400)
        drop_pending(palette_versions[int'((addr - ADDR_PALETTE) >> 8)][addr[7:0]]);
      else if (addr == ADDR_PRIORITY)
        drop_pending(priority_versions);
    endfunction

    // timers and epochs

    function void period_write(int c, longint period, longint lo, longint hi);
      advance(hi + 1);
      if (timer_on[c]) begin
        longint x_lo;
        x_lo = timer_base_lo[c] + timer_next[c] * timer_period[c] - TIMER_MARGIN;
        if (x_lo <= hi) fail($sformatf("bench: PERIOD_%0d written near an expiry", c));
      end
      timer_on[c] = (period != 0);
      timer_period[c] = period;
      timer_base_lo[c] = lo;
      timer_base_hi[c] = hi;
      timer_next[c] = 1;
    endfunction

    function longint expiry_lo(int c);
      return timer_base_lo[c] + timer_next[c] * timer_period[c] - TIMER_MARGIN;
    endfunction

    function longint expiry_hi(int c);
      return timer_base_hi[c] + timer_next[c] * timer_period[c] + TIMER_MARGIN;
    endfunction

    function void start_epoch(int c, longint x_lo, longint x_hi);
      epoch_t e;
      e.s_lo = x_lo;
      e.s_hi = x_hi;
      e.e_lo = x_lo + WORDS;
      e.e_hi = NEVER;
      factor_set(c, x_lo, x_hi, e.factors);
      epochs[c].push_back(e);
    endfunction

    // decide every expiry whose window has passed
    function void advance(longint now);
      for (int c = 0; c < CHANNELS; c++) begin
        while (timer_on[c]) begin
          longint x_lo;
          longint x_hi;
          int last;
          x_lo = expiry_lo(c);
          x_hi = expiry_hi(c);
          if (x_hi >= now) break;
          last = epochs[c].size() - 1;
          if (last < 0 || epochs[c][last].e_hi < x_lo) begin
            start_epoch(c, x_lo, x_hi);
          end else if (epochs[c][last].e_lo > x_hi) begin
            status_event_t d;
            d.lo = x_lo;
            d.hi = x_hi;
            d.clear = 1'b0;
            drop_events[c].push_back(d);
          end else if (epochs[c][last].e_hi == NEVER && now < x_hi + EXPIRY_DEFER) begin
            break;
          end else begin
            fail($sformatf("channel %0d: expiry at %0d..%0d against epoch end %0d..%0d cannot be ordered",
                           c, x_lo, x_hi, epochs[c][last].e_lo, epochs[c][last].e_hi));
            timer_on[c] = 1'b0;
            break;
          end
          timer_next[c]++;
        end
      end
    endfunction

    function bit epoch_open(int c);
      int last;
      last = epochs[c].size() - 1;
      return last >= 0 && epochs[c][last].e_hi == NEVER;
    endfunction

    function bit any_epoch_open();
      for (int c = 0; c < CHANNELS; c++) if (epoch_open(c)) return 1'b1;
      return 1'b0;
    endfunction

    function string timer_text(int c);
      int last;
      last = epochs[c].size() - 1;
      return $sformatf("timer %0d period %0d next expiry %0d..%0d, %0d epochs, last %0d..%0d to %0d..%0d",
                       timer_on[c], timer_period[c], expiry_lo(c), expiry_hi(c), last + 1,
                       (last >= 0) ? epochs[c][last].s_lo : 0, (last >= 0) ? epochs[c][last].s_hi : 0,
                       (last >= 0) ? epochs[c][last].e_lo : 0, (last >= 0) ? epochs[c][last].e_hi : 0);
    endfunction

    // STATUS read at a time in [lo, hi]
    function void status_seen(bit [31:0] value, longint lo, longint hi);
      advance(lo);
      for (int c = 0; c < CHANNELS; c++) begin
        bit pend;
        int last;
        pend = value[24 + c];
        last = epochs[c].size() - 1;
        if (pend) begin
          if (last >= 0 && epochs[c][last].s_lo <= hi && epochs[c][last].e_hi >= lo) begin
            if (epochs[c][last].e_lo < lo) epochs[c][last].e_lo = lo;
          end else if (timer_on[c] && expiry_lo(c) <= hi && (last < 0 || epochs[c][last].e_hi < expiry_hi(c))) begin
            start_epoch(c, expiry_lo(c), expiry_hi(c));
            timer_next[c]++;
            last++;
            if (epochs[c][last].e_lo < lo) epochs[c][last].e_lo = lo;
          end else begin
            fail($sformatf("STATUS shows channel %0d epoch pending at %0d..%0d, none expected (%s)",
                           c, lo, hi, timer_text(c)));
          end
        end else if (last >= 0 && epochs[c][last].s_hi < lo) begin
          if (epochs[c][last].e_lo > hi) begin
            fail($sformatf("STATUS shows channel %0d epoch ended at %0d..%0d, before its earliest end (%s)",
                           c, lo, hi, timer_text(c)));
          end
          if (epochs[c][last].e_hi > hi) epochs[c][last].e_hi = hi;
        end
      end
      advance(lo);
      for (int c = 0; c < CHANNELS; c++) begin
        int count_min;
        int count_max;
        drop_range(c, lo, hi, count_min, count_max);
        if (int'(value[4*c +: 4]) < count_min || int'(value[4*c +: 4]) > count_max) begin
          fail($sformatf("STATUS channel %0d dropped-expiry count %0d at %0d..%0d, expected %0d..%0d (%s)",
                         c, value[4*c +: 4], lo, hi, count_min, count_max, timer_text(c)));
        end
        if (value[16 + c]) fail($sformatf("STATUS channel %0d saturation flag set in the base revision", c));
      end
      if (value[31:28] != 0 || value[23:20] != 0) fail($sformatf("STATUS unused bits set: %08h", value));
    endfunction

    function void drop_range(int c, longint lo, longint hi, output int count_min, output int count_max);
      int n_min;
      int n_max;
      n_min = 0;
      n_max = 0;
      for (int k = 0; k < drop_events[c].size(); k++) begin
        status_event_t e;
        e = drop_events[c][k];
        if (e.clear) begin
          if (e.hi < lo) n_max = 0;
          if (e.lo <= hi) n_min = 0;
        end else begin
          if (e.lo <= hi) n_max++;
          if (e.hi < lo) n_min++;
        end
        if (n_min > 15) n_min = 15;
        if (n_max > 15) n_max = 15;
      end
      if (timer_on[c] && expiry_lo(c) <= hi && epochs[c].size() > 0 &&
          epochs[c][epochs[c].size() - 1].e_hi >= expiry_lo(c) && n_max < 15) n_max++;
      count_min = n_min;
      count_max = n_max;
    endfunction

    // SWEEP_CYCLES_c read in [lo, hi]; also narrows the last epoch's end
    function void sweep_seen(int c, int value, longint lo, longint hi);
      int done;
      done = -1;
      for (int k = 0; k < epochs[c].size(); k++) if (epochs[c][k].e_hi < lo) done = k;
      if (done < 0) begin
        if (value != 0 && !(epochs[c].size() > 0 && epochs[c][0].e_lo <= hi))
          fail($sformatf("SWEEP_CYCLES_%0d = %0d with no epoch completed", c, value));
        return;
      end
      if (value < WORDS) begin
        fail($sformatf("SWEEP_CYCLES_%0d = %0d, below %0d", c, value, WORDS));
      end
      if (epochs[c][done].e_hi != NEVER && value > epochs[c][done].e_hi - epochs[c][done].s_lo + 1) begin
        fail($sformatf("SWEEP_CYCLES_%0d = %0d, longer than the epoch seen (%0d..%0d)",
                       c, value, epochs[c][done].s_lo, epochs[c][done].e_hi));
      end
      if (epochs[c][done].e_lo < epochs[c][done].s_lo + value)
        epochs[c][done].e_lo = epochs[c][done].s_lo + value;
    endfunction

    // counts

    function void add_flit(bit [127:0] flit, longint t);
      inc_event_t e;
      for (int c = 0; c < CHANNELS; c++) begin
        bit [31:0] lane;
        lane = flit[32*c +: 32];
        if (!lane[28]) continue;
        e.hits = lane[15:0];
        e.lo = t + 1;
        e.hi = t + INC_LATENCY;
        if (e.hits != 0) pending[c][lane[27:16]].push_back(e);
      end
    endfunction

    function longint decay_lo(int c, int e, int w);
      return epochs[c][e].s_lo + w - 2;
    endfunction

    function longint decay_hi(int c, int e, int w);
      if (epochs[c][e].e_hi == NEVER) return NEVER;
      return epochs[c][e].e_hi - (WORDS - 1 - w) + SWEEP_MARGIN;
    endfunction

    // union of the values reachable at grid node (i, j) of the event order
    function void run_grid(int c, int w, int n, int m, output value_set_t grid [],
                           output bit reach []);
      int first;
      first = decays_folded[c][w];
      grid = new[(n + 1) * (m + 1) * WORD_PIXELS];
      reach = new[(n + 1) * (m + 1)];
      foreach (reach[k]) reach[k] = 1'b0;
      foreach (grid[k]) grid[k] = '0;
      reach[0] = 1'b1;
      for (int p = 0; p < WORD_PIXELS; p++) grid[p] = settled[c][w][p];
      for (int i = 0; i <= n; i++) begin
        for (int j = 0; j <= m; j++) begin
          int node;
          node = i * (m + 1) + j;
          if (!reach[node]) continue;
          if (i < n && !(j < m && decay_hi(c, first + j, w) < pending[c][w][i].lo)) begin
            int next;
            next = (i + 1) * (m + 1) + j;
            reach[next] = 1'b1;
            for (int p = 0; p < WORD_PIXELS; p++)
              grid[next * WORD_PIXELS + p] |= set_add(grid[node * WORD_PIXELS + p],
                                                      pixel_hits(pending[c][w][i].hits, p));
          end
          if (j < m && !(i < n && pending[c][w][i].hi < decay_lo(c, first + j, w))) begin
            int next;
            next = i * (m + 1) + j + 1;
            reach[next] = 1'b1;
            for (int p = 0; p < WORD_PIXELS; p++)
              grid[next * WORD_PIXELS + p] |= set_decay(grid[node * WORD_PIXELS + p],
                                                        epochs[c][first + j].factors);
          end
        end
      end
    endfunction

    // fold the events that every read from horizon on sees applied
    function void fold(int c, int w, longint horizon);
      int n;
      int m;
      int a;
      int b;
      int first;
      bit changed;
      value_set_t grid [];
      bit reach [];
      n = pending[c][w].size();
      first = decays_folded[c][w];
      m = epochs[c].size() - first;
      if (n == 0 && m == 0) return;
      a = 0;
      while (a < n && pending[c][w][a].hi < horizon) a++;
      b = 0;
      while (b < m && decay_hi(c, first + b, w) < horizon) b++;
      do begin
        changed = 1'b0;
        if (a > 0 && b < m && decay_lo(c, first + b, w) <= pending[c][w][a-1].hi) begin
          a--;
          changed = 1'b1;
        end
        if (b > 0 && a < n && pending[c][w][a].lo <= decay_hi(c, first + b - 1, w)) begin
          b--;
          changed = 1'b1;
        end
      end while (changed);
      if (a == 0 && b == 0) return;
      run_grid(c, w, a, b, grid, reach);
      if (!reach[a * (b + 1) + b]) begin
        fail($sformatf("model: no event order for channel %0d word %0d", c, w));
        return;
      end
      for (int p = 0; p < WORD_PIXELS; p++) settled[c][w][p] = grid[(a * (b + 1) + b) * WORD_PIXELS + p];
      repeat (a) pending[c][w].pop_front();
      decays_folded[c][w] += b;
    endfunction

    // value sets a read of word w at a time in [lo, hi] may return; exact when nothing is in doubt
    function void word_sets(int c, int w, longint lo, longint hi,
                            output value_set_t sets [WORD_PIXELS], output bit exact);
      int n;
      int m;
      int first;
      value_set_t grid [];
      bit reach [];
      advance(lo);
      fold(c, w, lo);
      n = pending[c][w].size();
      first = decays_folded[c][w];
      m = epochs[c].size() - first;
      exact = (n == 0 && m == 0);
      for (int p = 0; p < WORD_PIXELS; p++) sets[p] = '0;
      if (exact) begin
        for (int p = 0; p < WORD_PIXELS; p++) sets[p] = settled[c][w][p];
        return;
      end
      run_grid(c, w, n, m, grid, reach);
      for (int i = 0; i <= n; i++) begin
        for (int j = 0; j <= m; j++) begin
          bit valid;
          if (!reach[i * (m + 1) + j]) continue;
          valid = 1'b1;
          if (i > 0 && pending[c][w][i-1].lo >= hi) valid = 1'b0;
          if (j > 0 && decay_lo(c, first + j - 1, w) >= hi) valid = 1'b0;
          if (i < n && pending[c][w][i].hi < lo) valid = 1'b0;
          if (j < m && decay_hi(c, first + j, w) < lo) valid = 1'b0;
          if (!valid) continue;
          for (int p = 0; p < WORD_PIXELS; p++) sets[p] |= grid[(i * (m + 1) + j) * WORD_PIXELS + p];
        end
      end
    endfunction

    function void resync(int c, int w, int p, int value);
      settled[c][w][p] = set_of(value);
    endfunction

    // largest value a pixel can reach with everything known so far applied
    function int upper_bound(int c, int w, int p);
      int top;
      top = set_max(settled[c][w][p]);
      for (int k = 0; k < pending[c][w].size(); k++) top += pixel_hits(pending[c][w][k].hits, p);
      return (top > 255) ? 255 : top;
    endfunction

    function bit word_idle(int c, int w);
      return pending[c][w].size() == 0 && decays_folded[c][w] == epochs[c].size();
    endfunction

    // register reads

    function void check_read(bit [15:0] addr, bit [31:0] value, longint lo, longint hi);
      int c;
      advance(lo);
      if (addr == ADDR_PRIORITY) begin
        if (value[31:8] != 0 || !in_candidates(priority_versions, lo, hi, value, 32'hff))
          fail($sformatf("PRIORITY read %08h at %0d..%0d, expected one of%s", value, lo, hi,
                         candidate_text(priority_versions, lo, hi)));
      end else if (addr == ADDR_STATUS) begin
        status_seen(value, lo, hi);
      end else if (addr >= ADDR_FACTOR && addr < ADDR_FACTOR + 4) begin
        c = int'(addr - ADDR_FACTOR);
        if (value[31:8] != 0 || !in_candidates(factor_versions[c], lo, hi, value, 32'hff))
          fail($sformatf("FACTOR_%0d read %08h", c, value));
      end else if (addr >= ADDR_PERIOD && addr < ADDR_PERIOD + 4) begin
        c = int'(addr - ADDR_PERIOD);
        if (value[31:28] != 0 || !in_candidates(period_versions[c], lo, hi, value, 32'h0fff_ffff))
          fail($sformatf("PERIOD_%0d read %08h", c, value));
      end else if (addr >= ADDR_SWEEP && addr < ADDR_SWEEP + 4) begin
        c = int'(addr - ADDR_SWEEP);
        if (value[31:16] != 0) fail($sformatf("SWEEP_CYCLES_%0d read %08h", c, value));
        else sweep_seen(c, int'(value[15:0]), lo, hi);
      end else if (addr >= ADDR_PALETTE && addr < ADDR_PALETTE + 16'h0400) begin
        c = int'((addr - ADDR_PALETTE) >> 8);
        if (!in_candidates(palette_versions[c][addr[7:0]], lo, hi, value, 32'hffff_ffff)) begin
          bit [32:0] cand [$];
          string text;
          candidates(palette_versions[c][addr[7:0]], lo, hi, cand);
          text = "";
          foreach (cand[k]) text = {text, $sformatf(" %09h", cand[k])};
          fail($sformatf("PALETTE_%0d[%0d] read %08h, expected one of%s", c, addr[7:0], value, text));
        end else begin
          version_t v;
          v.value = value;
          v.lo = hi;
          v.hi = hi;
          v.maybe = 1'b0;
          v.pending = 1'b0;
          insert_version(palette_versions[c][addr[7:0]], v);
        end
      end else begin
        if (value != 0) fail($sformatf("unmapped address %04h read %08h", addr, value));
      end
    endfunction

  endclass

  // hand-worked blends, independent of the model
  function automatic int self_test();
    int bad;
    bad = 0;
    for (int x = 0; x <= 65025; x++) begin
      if (div255(x) != (2 * x + 255) / 510) bad++;
    end
    if (blend(8'he4, 32'hff64_0000, 0, 0, 0) != 24'h640000) bad++;
    if (blend(8'he4, 32'h80c8_0000, 32'h8000_c800, 0, 0) != {8'd100, 8'd50, 8'd0}) bad++;
    if (blend(8'he1, 32'h80c8_0000, 32'h8000_c800, 0, 0) != {8'd50, 8'd100, 8'd0}) bad++;
    if (blend(8'he4, 32'hff0a_141e, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff) != 24'h0a141e) bad++;
    if (blend(8'h00, 32'h8000_00c8, 0, 0, 0) != {8'd0, 8'd0, 8'd188}) bad++;
    if (set_decay(set_of(1), set_of(255)) != (set_of(0) | set_of(1))) bad++;
    if (set_decay(set_of(100), set_of(128)) != set_of(50)) bad++;
    if (set_add(set_of(254), 3) != set_of(255)) bad++;
    return bad;
  endfunction

endpackage
