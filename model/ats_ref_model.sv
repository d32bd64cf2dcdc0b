`timescale 1ns/1ps

package ats_ref_pkg;

  // LIMITS AND WINDOWS
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint EARLY = -64'sh3fff_ffff_ffff_ffff;
  localparam int FILL_WINDOW = 16;     // fill written within this many cycles of its transfer
  localparam int HIT_LATENCY = 9;      // undelayed hit, queue empty
  localparam int LATENCY_BOUND = 11;
  localparam int RELEASE_SLACK = 16;   // held completion, cycles after release
  localparam int ITAG_MARGIN = 16;     // free and allocation lag, which the interface leaves open
  localparam int QUEUE_DRAIN = 130;    // a full request queue issues, with a slot at most every other cycle

  // COMPLETION STATUS AND ACTIONS
  localparam logic [2:0] ST_SC = 3'b000;
  localparam logic [2:0] ST_UR = 3'b001;
  localparam logic [2:0] ST_CA = 3'b100;
  localparam int ACT_NONE = 0;
  localparam int ACT_UR = 1;
  localparam int ACT_CA = 2;
  localparam int ACT_HOLD = 3;
  localparam int ACT_STRIP = 4;
  localparam int ACT_RACE = 5;

  // RWX RULE OF THE INVALIDATIONS
  localparam int RWX_EXACT = 0;
  localparam int RWX_MAY = 1;
  localparam int RWX_MUST = 2;

  // REQUEST FIELDS
  function automatic logic [7:0] req_fn(logic [127:0] r);
    return r[23:16];
  endfunction
  function automatic logic [19:0] req_pasid(logic [127:0] r);
    return r[43:24];
  endfunction
  function automatic logic req_pv(logic [127:0] r);
    return r[44];
  endfunction
  function automatic logic [51:0] req_vpn(logic [127:0] r);
    return r[115:64];
  endfunction

  function automatic logic [127:0] make_req(logic [15:0] tag, logic [7:0] fn, logic [19:0] pasid, bit pv,
                                            bit priv, bit exec, bit nw, logic [51:0] vpn,
                                            logic [31:0] junk);
    logic [127:0] r;
    r = '0;
    r[15:0] = tag;
    r[23:16] = fn;
    r[43:24] = pasid;
    r[44] = pv;
    r[45] = priv;
    r[46] = exec;
    r[47] = nw;
    r[63:48] = junk[15:0];
    r[115:64] = vpn;
    r[127:116] = junk[27:16];
    return r;
  endfunction

  // PAGE-TABLE ENTRY
  function automatic logic [127:0] make_entry(bit valid, bit r, bit w, bit x, bit priv, bit is_global, bit n,
                                              bit u, logic [19:0] pasid, logic [51:0] vpn,
                                              logic [47:0] ppn);
    logic [127:0] e;
    e = '0;
    e[0] = valid;
    e[1] = r;
    e[2] = w;
    e[3] = x;
    e[4] = priv;
    e[5] = is_global;
    e[6] = n;
    e[7] = u;
    e[27:8] = pasid;
    e[79:28] = vpn;
    e[127:80] = ppn;
    return e;
  endfunction

  // CONTEXT ENTRY
  function automatic logic [63:0] make_ctx(bit en, bit pasid_ok, bit priv_ok, bit exec_ok, logic [10:0] seed,
                                           logic [19:0] default_pasid);
    logic [63:0] c;
    c = '0;
    c[0] = en;
    c[1] = pasid_ok;
    c[2] = priv_ok;
    c[3] = exec_ok;
    c[26:16] = seed;
    c[51:32] = default_pasid;
    return c;
  endfunction

  // SCHEDULE ENTRY
  function automatic logic [127:0] make_sched(bit en, int action, logic [3:0] strip, int delay,
                                              bit m_fn, logic [7:0] fn, bit m_pasid, logic [19:0] pasid,
                                              bit m_page, logic [51:0] vpn);
    logic [127:0] s;
    s = '0;
    s[0] = en;
    s[3:1] = action[2:0];
    s[7:4] = strip;
    s[23:8] = delay[15:0];
    s[31:24] = fn;
    s[32] = m_fn;
    s[33] = m_pasid;
    s[34] = m_page;
    s[63:44] = pasid;
    s[115:64] = vpn;
    return s;
  endfunction

  // HASH AND RANGE
  function automatic logic [10:0] set_of(logic [51:0] vpn, logic [10:0] seed);
    return vpn[10:0] ^ vpn[21:11] ^ vpn[32:22] ^ vpn[43:33] ^ {3'b000, vpn[51:44]} ^ seed;
  endfunction

  // Low 11 bits that put vpn into the given set.
  function automatic logic [51:0] vpn_in_set(logic [51:0] vpn, logic [10:0] set, logic [10:0] seed);
    logic [51:0] v;
    v = vpn;
    v[10:0] = '0;
    v[10:0] = set ^ seed ^ set_of(v, 11'd0);
    return v;
  endfunction

  function automatic bit in_range(logic [51:0] vpn, logic [51:0] base, int order);
    if (order >= 52)
      return 1;
    return (vpn >> order) == (base >> order);
  endfunction

  // VERSIONED STATE
  typedef struct {
    longint       lo;      // earliest cycle the write can take effect
    longint       hi;      // latest cycle; NEVER when it may be lost
    bit           known;
    bit           valid;
    logic [127:0] v;
  } version_t;

  class history_c;
    version_t init;
    version_t h[$];

    function new(bit known, bit valid, logic [127:0] v);
      init.lo = EARLY;
      init.hi = EARLY;
      init.known = known;
      init.valid = valid;
      init.v = v;
    endfunction

    function void write(longint lo, longint hi, bit valid, logic [127:0] v);
      version_t x;
      x.lo = lo;
      x.hi = hi;
      x.known = 1;
      x.valid = valid;
      x.v = v;
      h.push_back(x);
    endfunction

    // Every version that a read somewhere in [r_lo, r_hi] can see.
    function void pick(longint r_lo, longint r_hi, ref version_t out[$]);
      longint min_hi;
      version_t x;
      min_hi = NEVER;
      out.delete();
      for (int k = h.size() - 1; k >= -1; k--) begin
        x = (k < 0) ? init : h[k];
        if (x.lo <= r_hi && min_hi >= r_lo)
          out.push_front(x);
        if (k >= 0 && h[k].hi < min_hi)
          min_hi = h[k].hi;
      end
    endfunction

    // Drop versions that no read from r_lo on can see.
    function void prune(longint r_lo);
      while (h.size() > 1 && h[1].hi < r_lo) begin
        init = h[0];
        void'(h.pop_front());
      end
      if (h.size() == 1 && h[0].hi < r_lo) begin
        init = h[0];
        void'(h.pop_front());
      end
    endfunction
  endclass

  // OUTCOME OF ONE TRANSLATION
  typedef struct {
    logic [127:0] tcpl;
    logic [127:0] care;
    bit           held;
    int           delay;
    bit           race;
    logic [19:0]  eff_pasid;
    bit           ctx_ur;
    bit           hit;
  } outcome_t;

  // TRANSLATION RECORD
  class txn_c;
    int           id;
    logic [127:0] req;
    logic [7:0]   seq;
    longint       a;
    longint       v;
    longint       younger_v;  // first offer of a younger translation
    longint       c;
    bit           done;
    bit           lost;
    bit           quiet_pre;
    bit           queue_empty;  // no cause of waiting for long enough that the request queue had drained
    bit           maybe_held;
    bit           surely_undelayed;
    int           max_delay;
    bit           maybe_race;
    bit           order_reported;
    bit           ready_known;     // held in every outcome, with a bounded ready cycle
    bit           maybe_straight;  // may have gone to the output from its build stage
    longint       ready_lo;        // earliest cycle it can have become ready to leave
    longint       ready_hi;        // latest such cycle
    int           race_inv;   // invalidation id of its race, -1 if none seen
    int           phase;      // bench phase tag for figures
    logic [127:0] cpl;        // the completion as transferred

    function new(int id, logic [127:0] req, logic [7:0] seq, longint a);
      this.id = id;
      this.req = req;
      this.seq = seq;
      this.a = a;
      v = NEVER;
      younger_v = NEVER;
      c = NEVER;
      race_inv = -1;
      surely_undelayed = 1;
    endfunction
  endclass

  // INVALIDATION RECORD
  class inv_c;
    int           id;
    bit           race;
    int           race_txn;
    logic [19:0]  pasid;
    bit           pv;
    int           order;
    logic [51:0]  base;
    int           itag;
    longint       t_cmd;
    longint       t_rise;
    longint       t_xfer;
    bit           optional;
    bit           answered;
    txn_c         must_marks[$];
    txn_c         may_marks[$];
    // ITag use
    int           count_lo;
    int           count_hi;
    int           target;     // target if every completion that may have come after the free was dropped
    int           target_s;   // target if every such completion was counted
    longint       t_met_lo;
    longint       t_met_hi;
    bit           freed_sure;

    function new(int id);
      this.id = id;
      race_txn = -1;
      itag = -1;
      t_cmd = EARLY;
      t_rise = NEVER;
      t_xfer = NEVER;
      target = 1;
      target_s = 1;
      t_met_lo = NEVER;
      t_met_hi = NEVER;
    endfunction

    function bit covers(logic [51:0] vpn, logic [19:0] eff_pasid);
      if (!in_range(vpn, base, order))
        return 0;
      if (pv && eff_pasid != pasid)
        return 0;
      return 1;
    endfunction

    function logic [127:0] ireq_word();
      logic [127:0] d;
      logic [51:0] b;
      d = '0;
      b = base;
      if (order >= 52)
        b = '0;
      else
        for (int i = 0; i < 52; i++)
          if (i < order)
            b[i] = 1'b0;
      d[4:0] = itag[4:0];
      d[27:8] = pasid;
      d[28] = pv;
      d[34:29] = order[5:0];
      d[115:64] = b;
      return d;
    endfunction

    // Free-state of the ITag under this use.
    function bit possibly_free(longint t);
      if (freed_sure)
        return 1;
      if (t_xfer > t)
        return 0;
      if (count_hi < target || t_met_hi > t)
        return 0;
      foreach (must_marks[k])
        if (!must_marks[k].lost && must_marks[k].c > t)
          return 0;
      return 1;
    endfunction

    function bit surely_free(longint t);
      if (freed_sure)
        return 1;
      if (t_xfer > t)
        return 0;
      if (count_lo < target_s || t_met_lo + ITAG_MARGIN > t)
        return 0;
      foreach (may_marks[k])
        if (!may_marks[k].lost && (may_marks[k].c == NEVER || may_marks[k].c + ITAG_MARGIN > t))
          return 0;
      return 1;
    endfunction
  endclass

  // QUIET-PIPELINE EVENT (a possible extra stage use or stall)
  typedef struct {
    longint s;
    longint e;
    int     owner;   // txn id whose completion ends it, -1 fixed, -2 table access still open
    bit     counted;
  } event_t;

  // REFERENCE MODEL AND SCOREBOARD
  class ats_ref_model;
    int            errors;
    int            checks;
    int            inflight_entries;
    int            max_reports;
    int            reports;

    // state of the memories and registers
    history_c      pt[int];
    history_c      ctx[256];
    history_c      sch[256];
    history_c      ctrl;
    logic [7:0]    seq_next;

    // translations
    int            next_txn_id;
    txn_c          by_tag[int];
    txn_c          outstanding[$];
    txn_c          by_id[int];
    longint        done_tag[int];   // cycle each tag last completed
    txn_c          last_of_tag[int];   // latest translation accepted with each tag

    // invalidations
    int            next_inv_id;
    inv_c          cmd_q[$];        // written, not yet presented
    inv_c          invs[$];         // presented, kept while they can matter
    inv_c          uses[$];         // every ITag use since the core reset
    inv_c          itag_use[32];
    int            last_itag;
    inv_c          ireq_now;        // presented and waiting for its transfer
    int            unexpected_lo;
    int            unexpected_hi;
    int            race_drop_lo;
    int            race_drop_hi;

    // port history
    bit            tcpl_pending;
    logic [127:0]  tcpl_prev;
    bit            ireq_pending;
    longint        last_tcpl_low;
    longint        last_ireq_low;
    longint        last_wait_cause;  // latest stall or nearly full in-flight table
    longint        xfer_cycle[4096];   // cycle of each completion transfer, by count
    longint        n_xfer;
    longint        now;

    // departures, fills and configuration commands, for the release bound
    longint        dep_cycle[16384];
    bit            dep_held[16384];    // held in some outcome, or not matched
    longint        dep_accept[16384];
    longint        fill_log[$];
    longint        cfg_log[$];         // CONTROL and INV_COMMAND handshakes

    // held completions that left while an older translation was outstanding, for the release order
    txn_c          held_left[$];

    // quiet tracking
    event_t        events[$];
    longint        backlog;         // bound on requests held back in the request queue
    bit            fills_quiet;     // fills of this phase never meet a lookup of their bank
    longint        fill_wait_from;  // transfer of the fill that fill_ready low shows waiting, NEVER if none

    // figures
    int            lat_checked;
    int            exact_checked;
    int            cleared_checked;   // completions that had to carry no R, W or X
    int            free_checked;      // completions that could carry them or not
    int            offer_checked;     // cycles with an invalidation over an offered completion
    int            order_checked;     // pairs of held completions whose departure order was judged
    int            order_proven;      // of those, pairs proven ready in the order they left
    int            order_undecided;   // pairs with a ready cycle the model cannot bound
    int            order_straight;    // pairs passed by a completion straight from its build stage
    int            phase;
    int            phase_lat_max[int];
    int            phase_count[int];
    int            phase_quiet[int];
    longint        completed;
    longint        accepted;

    function new(int inflight_entries);
      this.inflight_entries = inflight_entries;
      for (int i = 0; i < 256; i++) begin
        ctx[i] = new(1, 0, '0);
        sch[i] = new(0, 0, '0);
      end
      ctrl = new(1, 1, '0);
      max_reports = 40;
      errors = 0;
      checks = 0;
      reports = 0;
      next_txn_id = 0;
      next_inv_id = 0;
      n_xfer = 0;
      now = 0;
      last_tcpl_low = EARLY;
      last_ireq_low = EARLY;
      last_wait_cause = EARLY;
      fills_quiet = 0;
      lat_checked = 0;
      exact_checked = 0;
      cleared_checked = 0;
      free_checked = 0;
      offer_checked = 0;
      order_checked = 0;
      order_proven = 0;
      order_undecided = 0;
      order_straight = 0;
      phase = 0;
      completed = 0;
      accepted = 0;
      core_reset(0);
    endfunction

    // REPORTING
    function void fail(string msg);
      errors++;
      reports++;
      if (reports <= max_reports)
        $display("CHECK FAIL cycle %0d: %s", now, msg);
      else if (reports == max_reports + 1)
        $display("CHECK FAIL cycle %0d: further failures not printed", now);
    endfunction

    function void check(bit ok, string msg);
      checks++;
      if (!ok)
        fail(msg);
    endfunction

    // CORE RESET
    function void core_reset(longint t);
      foreach (outstanding[k]) begin
        outstanding[k].lost = 1;
        by_tag.delete(int'(outstanding[k].req[15:0]));
      end
      outstanding.delete();
      held_left.delete();
      for (int i = 0; i < 256; i++)
        ctx[i].write(t, t, 0, '0);
      ctrl.write(t, t, 1, '0);
      // A fill not yet written may be lost with the core state.
      foreach (pt[key])
        if (pt[key].h.size() && pt[key].h[pt[key].h.size() - 1].hi >= t)
          pt[key].h[pt[key].h.size() - 1].hi = NEVER;
      seq_next = 0;
      cmd_q.delete();
      invs.delete();
      uses.delete();
      for (int i = 0; i < 32; i++)
        itag_use[i] = null;
      last_itag = 31;
      ireq_now = null;
      unexpected_lo = 0;
      unexpected_hi = 0;
      race_drop_lo = 0;
      race_drop_hi = 0;
      tcpl_pending = 0;
      ireq_pending = 0;
      fill_wait_from = NEVER;
      events.delete();
      backlog = 0;
    endfunction

    // HOST-SIDE WRITES
    function void fill(longint t, logic [255:0] d);
      int key;
      key = {d[140:139], d[138:128]};
      if (!pt.exists(key))
        pt[key] = new(0, 0, '0);
      pt[key].write(t, t + FILL_WINDOW, 1, d[127:0]);
      fill_log.push_back(t);
      if (!fills_quiet)
        add_event(t, t + FILL_WINDOW + 1, -1, 0);
    endfunction

    // Writes are entered at the AXI4-Lite handshake with no end, and closed at the write response.
    function void ctx_write(longint lo, int fn, logic [63:0] v);
      ctx[fn].write(lo, NEVER, 1, {64'd0, v});
    endfunction

    function void ctx_done(int fn, longint hi);
      ctx[fn].h[ctx[fn].h.size() - 1].hi = hi;
    endfunction

    function void sch_write(longint lo, int idx, logic [127:0] v);
      sch[idx].write(lo, NEVER, 1, v);
    endfunction

    function void sch_done(int idx, longint hi);
      sch[idx].h[sch[idx].h.size() - 1].hi = hi;
    endfunction

    function void control_write(longint lo, logic [31:0] v);
      ctrl.write(lo, NEVER, 1, {96'd0, v});
      cfg_log.push_back(lo);
    endfunction

    function void control_done(longint hi);
      ctrl.h[ctrl.h.size() - 1].hi = hi;
    endfunction

    // An access of the context table or the schedule takes one issue slot between these times.
    function void table_access_begin(longint t);
      add_event(t, NEVER, -2, 0);
    endfunction

    function void table_access_end(longint t);
      foreach (events[k])
        if (events[k].owner == -2 && events[k].e == NEVER)
          events[k].e = t;
    endfunction

    function inv_c inv_command(longint t, logic [31:0] addr_lo, logic [31:0] addr_hi, logic [31:0] control,
                               bit optional);
      inv_c x;
      x = new(next_inv_id++);
      x.t_cmd = t;
      cfg_log.push_back(t);
      x.pasid = control[19:0];
      x.pv = control[20];
      x.order = control[29:24];
      x.base = {addr_hi, addr_lo[31:12]};
      x.optional = optional;
      cmd_q.push_back(x);
      return x;
    endfunction

    // SLVERR to an INV_COMMAND write: the command must never appear.
    function void inv_command_dropped(inv_c x);
      foreach (cmd_q[k])
        if (cmd_q[k] == x) begin
          cmd_q.delete(k);
          return;
        end
      fail($sformatf("INV_COMMAND answered SLVERR was issued as ITag %0d", x.itag));
    endfunction

    // EVENTS THAT MAY TAKE AN ISSUE SLOT OR STALL
    function void add_event(longint s, longint e, int owner, bit counted);
      event_t x;
      int n;
      n = events.size();
      if (counted && owner == -1 && n && events[n - 1].owner == -1 && events[n - 1].counted &&
          events[n - 1].s <= s && events[n - 1].e + 1 >= s) begin
        if (e > events[n - 1].e)
          events[n - 1].e = e;
        return;
      end
      x.s = s;
      x.e = e;
      x.owner = owner;
      x.counted = counted;
      events.push_back(x);
    endfunction

    function bit event_open(longint t);
      foreach (events[k])
        if (events[k].s <= t && events[k].e >= t)
          return 1;
      return 0;
    endfunction

    function bit event_overlaps(longint s, longint e);
      foreach (events[k])
        if (events[k].s <= e && events[k].e >= s)
          return 1;
      return 0;
    endfunction

    // PREDICTION
    function void predict(txn_c t, longint r_lo, longint r_hi, ref outcome_t outs[$], ref string unknown);
      version_t cv[$];
      version_t iv[$];
      version_t sv[$];
      version_t wv[4][$];
      version_t tmp[$];
      version_t w0[$];
      version_t w1[$];
      version_t w2[$];
      version_t w3[$];
      logic [127:0] req;
      logic [51:0] vpn;
      logic [7:0] fn;
      outs.delete();
      unknown = "";
      req = t.req;
      vpn = req_vpn(req);
      fn = req_fn(req);
      ctx[fn].pick(r_lo, r_hi, cv);
      ctrl.pick(r_lo, r_hi, iv);
      sch[t.seq].pick(r_lo, r_hi, sv);
      foreach (cv[ci]) begin
        logic [63:0] c;
        bit ctx_ur;
        logic [19:0] eff;
        bit eff_known;
        logic [128:0] looks[$];
        c = cv[ci].v[63:0];
        eff_known = req_pv(req) || cv[ci].valid;
        eff = req_pv(req) ? req_pasid(req) : c[51:32];
        ctx_ur = !cv[ci].valid || !c[0] || (req_pv(req) && !c[1]);
        looks.delete();
        if (!ctx_ur) begin
          logic [10:0] set;
          set = set_of(vpn, c[26:16]);
          for (int w = 0; w < 4; w++) begin
            int key;
            key = {w[1:0], set};
            tmp.delete();
            if (pt.exists(key))
              pt[key].pick(r_lo, r_hi, tmp);
            else
              tmp.push_back(pt_unknown());
            wv[w] = tmp;
            foreach (tmp[k])
              if (!tmp[k].known)
                unknown = $sformatf("page-table set %0d way %0d was never filled", set, w);
          end
          if (unknown != "")
            return;
          w0 = wv[0];
          w1 = wv[1];
          w2 = wv[2];
          w3 = wv[3];
          foreach (w0[k0])
            foreach (w1[k1])
              foreach (w2[k2])
                foreach (w3[k3]) begin
                  logic [128:0] r;
                  logic [127:0] e[4];
                  bit dup;
                  e[0] = w0[k0].v;
                  e[1] = w1[k1].v;
                  e[2] = w2[k2].v;
                  e[3] = w3[k3].v;
                  r = '0;
                  for (int w = 0; w < 4; w++)
                    if (!r[128] && e[w][0] && e[w][79:28] == vpn && (e[w][5] || e[w][27:8] == eff))
                      r = {1'b1, e[w]};
                  dup = 0;
                  foreach (looks[q])
                    if (looks[q] === r)
                      dup = 1;
                  if (!dup)
                    looks.push_back(r);
                end
        end else
          looks.push_back('0);
        foreach (iv[ii]) begin
          bit ie;
          ie = iv[ii].v[0];
          if (ie && !ctx_ur) begin
            foreach (sv[si]) begin
              if (!sv[si].known) begin
                unknown = $sformatf("schedule entry %0d was never written", t.seq);
                return;
              end
              foreach (looks[li])
                add_outcome(outs, build(req, t.seq, c, ctx_ur, eff, eff_known, looks[li], 1, sv[si].v));
            end
          end else
            foreach (looks[li])
              add_outcome(outs, build(req, t.seq, c, ctx_ur, eff, eff_known, looks[li], 0, '0));
        end
      end
    endfunction

    function version_t pt_unknown();
      version_t x;
      x.lo = EARLY;
      x.hi = EARLY;
      x.known = 0;
      x.valid = 0;
      x.v = '0;
      return x;
    endfunction

    function void add_outcome(ref outcome_t outs[$], input outcome_t o);
      foreach (outs[k])
        if (outs[k].tcpl === o.tcpl && outs[k].care === o.care && outs[k].held == o.held &&
            outs[k].delay == o.delay && outs[k].race == o.race)
          return;
      outs.push_back(o);
    endfunction

    // The translation rules, then the schedule entry.
    function outcome_t build(logic [127:0] req, logic [7:0] seq, logic [63:0] c, bit ctx_ur, logic [19:0] eff,
                             bit eff_known, logic [128:0] look, bit sched_on, logic [127:0] s);
      outcome_t o;
      logic [127:0] e;
      bit applies;
      int action;
      o.tcpl = '0;
      o.care = '1;
      o.held = 0;
      o.delay = 0;
      o.race = 0;
      o.ctx_ur = ctx_ur;
      o.eff_pasid = eff;
      o.hit = 0;
      o.tcpl[15:0] = req[15:0];
      o.tcpl[23:16] = req[23:16];
      o.tcpl[43:24] = eff;
      o.tcpl[44] = req[44];
      o.tcpl[63:56] = seq;
      if (!eff_known)
        o.care[43:24] = '0;
      if (ctx_ur) begin
        o.tcpl[47:45] = ST_UR;
        return o;
      end
      o.tcpl[47:45] = ST_SC;
      if (look[128]) begin
        e = look[127:0];
        o.hit = 1;
        o.tcpl[48] = e[1];
        o.tcpl[49] = e[2] & ~req[47];
        o.tcpl[50] = e[3] & req[46] & c[3];
        o.tcpl[51] = e[4] & req[45] & c[2];
        o.tcpl[52] = e[5];
        o.tcpl[53] = e[6];
        o.tcpl[54] = e[7];
        o.tcpl[55] = 1'b1;
        o.tcpl[111:64] = e[127:80];
      end
      if (!sched_on)
        return o;
      applies = s[0];
      if (s[32] && s[31:24] != req[23:16])
        applies = 0;
      if (s[33] && s[63:44] != eff)
        applies = 0;
      if (s[34] && s[115:64] != req[115:64])
        applies = 0;
      if (!applies)
        return o;
      action = s[3:1];
      case (action)
        ACT_UR, ACT_CA: begin
          o.tcpl[55:48] = '0;
          o.tcpl[111:64] = '0;
          o.tcpl[47:45] = (action == ACT_UR) ? ST_UR : ST_CA;
          o.hit = 0;
        end
        ACT_HOLD: begin
          o.held = 1;
          o.delay = s[23:8];
        end
        ACT_STRIP: begin
          if (s[4]) o.tcpl[48] = 1'b0;
          if (s[5]) o.tcpl[49] = 1'b0;
          if (s[6]) o.tcpl[50] = 1'b0;
          if (s[7]) o.tcpl[51] = 1'b0;
        end
        ACT_RACE: begin
          o.held = 1;
          o.delay = s[23:8];
          o.race = 1;
        end
        default: ;
      endcase
      return o;
    endfunction

    // RWX RULE FROM THE INVALIDATIONS
    function bit inv_matches_txn(inv_c x, txn_c t, logic [19:0] eff);
      return x.covers(req_vpn(t.req), eff);
    endfunction

    // Latest cycle the translation can have left the request queue, which is first in, first out.
    function longint entry_bound(txn_c t);
      longint s;
      s = t.v;
      if (t.younger_v < s)
        s = t.younger_v;
      if (t.quiet_pre && t.a + 2 < s)
        s = t.a + 2;
      return s;
    endfunction

    // An offered completion never changes, so an invalidation written after the first offer leaves it as it was.
    function int rwx_rule(txn_c t, logic [19:0] eff, longint c);
      int rule;
      longint s_hi;
      longint v;
      rule = RWX_EXACT;
      s_hi = entry_bound(t);
      v = (t.v < c) ? t.v : c;
      foreach (invs[k]) begin
        inv_c x;
        x = invs[k];
        if (!inv_matches_txn(x, t, eff))
          continue;
        // The compare itself is not seen at the ports, so the clearing is required from the first ireq_valid on.
        if (c >= x.t_rise && s_hi <= x.t_xfer)
          return RWX_MUST;
        if (t.a + 2 <= x.t_xfer && v >= x.t_cmd)
          rule = RWX_MAY;
      end
      foreach (cmd_q[k])
        if (inv_matches_txn(cmd_q[k], t, eff) && v >= cmd_q[k].t_cmd)
          rule = RWX_MAY;
      // A race not yet presented may already have been compared.
      foreach (outstanding[k])
        if (outstanding[k] != t && outstanding[k].maybe_race && outstanding[k].race_inv < 0 &&
            v >= outstanding[k].a && req_vpn(outstanding[k].req) == req_vpn(t.req))
          rule = RWX_MAY;
      return rule;
    endfunction

    // CLOCK EDGE
    function void sample(longint t,
                         logic treq_valid, logic treq_ready, logic [127:0] treq_data,
                         logic tcpl_valid, logic tcpl_ready, logic [127:0] tcpl_data,
                         logic ireq_valid, logic ireq_ready, logic [127:0] ireq_data,
                         logic icpl_valid, logic icpl_ready, logic [63:0] icpl_data,
                         logic fill_valid, logic fill_ready, logic [255:0] fill_data);
      bit took;
      now = t;
      foreach (events[k])
        if (!events[k].counted && events[k].s <= t) begin
          events[k].counted = 1;
          backlog++;
        end
      if (fill_valid === 1'b1 && fill_ready === 1'b1)
        fill(t, fill_data);

      // Invalidate Request presented, then transferred
      if (ireq_valid === 1'b1 && !ireq_pending)
        ireq_rise(t, ireq_data);
      if (fill_ready === 1'b1)
        fill_wait_from = NEVER;
      if (fill_valid === 1'b1 && fill_ready === 1'b1)
        fill_wait_from = t;
      if (tcpl_valid === 1'b1 && ireq_valid === 1'b1 && ireq_now != null)
        same_cycle_check(tcpl_data);
      if (ireq_valid === 1'b1 && ireq_ready === 1'b1) begin
        ireq_xfer(t, ireq_data);
        ireq_pending = 0;
      end else
        ireq_pending = (ireq_valid === 1'b1);
      if (ireq_ready !== 1'b1)
        last_ireq_low = t;

      if (icpl_valid === 1'b1 && icpl_ready === 1'b1)
        icpl(t, icpl_data);

      // Translation Completion offered, then transferred
      if (tcpl_valid === 1'b1 && !tcpl_pending)
        tcpl_offer(t, tcpl_data);
      if (tcpl_ready !== 1'b1) begin
        last_tcpl_low = t;
        last_wait_cause = t;
        if (outstanding.size()) begin
          add_event(t, t, -1, 1);
          backlog++;
        end
      end
      if (tcpl_valid === 1'b1 && tcpl_ready === 1'b1) begin
        xfer_cycle[n_xfer % 4096] = t;
        dep_cycle[n_xfer % 16384] = t;
        dep_held[n_xfer % 16384] = 1;
        dep_accept[n_xfer % 16384] = EARLY;
        n_xfer++;
        tcpl_complete(t, tcpl_data);
        tcpl_pending = 0;
      end else
        tcpl_pending = (tcpl_valid === 1'b1);

      took = (treq_valid === 1'b1 && treq_ready === 1'b1);
      if (took)
        void'(accept(t, treq_data));

      // The queue gains at most one request a cycle for each possible stall, and
      // loses one in every cycle that brings no request while nothing can stall.
      if (outstanding.size() >= inflight_entries - 4) begin
        last_wait_cause = t;
        add_event(t, t, -1, 1);
        backlog++;
      end
      if (!took && backlog > 0 && !event_open(t))
        backlog--;
      // only accepted requests that have not completed can wait in the queue
      if (backlog > outstanding.size())
        backlog = outstanding.size();
      if (t % 256 == 0)
        prune(t);
    endfunction

    function void prune(longint t);
      longint oldest;
      event_t keep[$];
      inv_c ikeep[$];
      oldest = t;
      foreach (outstanding[k])
        if (outstanding[k].a < oldest)
          oldest = outstanding[k].a;
      foreach (pt[key])
        pt[key].prune(oldest);
      for (int i = 0; i < 256; i++) begin
        ctx[i].prune(oldest);
        sch[i].prune(oldest);
      end
      ctrl.prune(oldest);
      foreach (events[k])
        if (events[k].e >= oldest - 8 || events[k].e > t)
          keep.push_back(events[k]);
      events = keep;
      foreach (invs[k])
        if (invs[k].t_xfer == NEVER || invs[k].t_xfer + 4 >= oldest)
          ikeep.push_back(invs[k]);
      invs = ikeep;
      while (fill_log.size() && fill_log[0] < oldest - 64)
        void'(fill_log.pop_front());
      while (cfg_log.size() && cfg_log[0] < oldest - 64)
        void'(cfg_log.pop_front());
    endfunction

    // ACCEPTANCE
    function txn_c accept(longint t, logic [127:0] d);
      txn_c x;
      outcome_t outs[$];
      string unknown;
      int tag;
      x = new(next_txn_id++, d, seq_next, t);
      x.phase = phase;
      seq_next++;
      accepted++;
      tag = d[15:0];
      if (by_tag.exists(tag))
        fail($sformatf("bench reused tag %0d while outstanding", tag));
      by_tag[tag] = x;
      by_id[x.id] = x;
      last_of_tag[tag] = x;
      outstanding.push_back(x);
      x.quiet_pre = (backlog == 0) && !event_open(t);
      x.queue_empty = (t - last_wait_cause > QUEUE_DRAIN);
      // held releases take issue slots around their release
      predict(x, t, t, outs, unknown);
      foreach (outs[k]) begin
        if (outs[k].held) begin
          x.maybe_held = 1;
          x.surely_undelayed = 0;
          if (outs[k].delay > x.max_delay)
            x.max_delay = outs[k].delay;
        end
        if (outs[k].race)
          x.maybe_race = 1;
      end
      if (x.maybe_held)
        add_event(t + x.max_delay - RELEASE_SLACK, NEVER, x.id, 0);
      return x;
    endfunction

    // OFFER
    function void tcpl_offer(longint t, logic [127:0] d);
      int tag;
      tag = d[15:0];
      if (by_tag.exists(tag) && by_tag[tag].v == NEVER) begin
        by_tag[tag].v = t;
        foreach (outstanding[k])
          if (outstanding[k].a < by_tag[tag].a && outstanding[k].younger_v == NEVER)
            outstanding[k].younger_v = t;
      end
    endfunction

    // An offered completion of a translation that the presented invalidation covers carries no R, W or X.
    function void same_cycle_check(logic [127:0] d);
      int tag;
      txn_c x;
      outcome_t outs[$];
      string unknown;
      tag = d[15:0];
      if (!by_tag.exists(tag))
        return;
      x = by_tag[tag];
      if (ireq_now.covers(req_vpn(x.req), d[43:24]))
        offer_checked++;
      if (ireq_now.covers(req_vpn(x.req), d[43:24]) && d[50:48] != 3'b000)
        fail($sformatf("tcpl offers tag %0h (page %0h PASID %0h) with RWX=%b while ireq_valid presents ITag %0d over it",
                       tag, req_vpn(x.req), d[43:24], d[50:48], ireq_now.itag));
    endfunction

    // COMPLETION
    function void tcpl_complete(longint t, logic [127:0] d);
      int tag;
      txn_c x;
      outcome_t outs[$];
      outcome_t hit[$];
      string unknown;
      int rule;
      bit ok;
      tag = d[15:0];
      checks++;
      if (d[127:112] !== 16'd0)
        fail($sformatf("tcpl_data reserved bits 127:112 not zero (%h)", d[127:112]));
      if (!by_tag.exists(tag)) begin
        if (done_tag.exists(tag))
          fail($sformatf("completion of tag %0h transferred again (first transfer at cycle %0d): %h", tag,
                         done_tag[tag], d));
        else
          fail($sformatf("completion with tag %0h matches no outstanding request: %h", tag, d));
        return;
      end
      done_tag[tag] = t;
      x = by_tag[tag];
      by_tag.delete(tag);
      foreach (outstanding[k])
        if (outstanding[k] == x) begin
          outstanding.delete(k);
          break;
        end
      x.c = t;
      x.cpl = d;
      x.done = 1;
      completed++;
      if (x.v == NEVER)
        x.v = t;
      predict(x, x.a, t, outs, unknown);
      if (unknown != "") begin
        fail($sformatf("bench error: tag %0h depends on state the bench never wrote (%s)", tag, unknown));
        return;
      end
      foreach (outs[k]) begin
        rule = rwx_rule(x, outs[k].eff_pasid, t);
        ok = ((d ^ outs[k].tcpl) & outs[k].care) == '0;
        if (!ok && rule != RWX_EXACT) begin
          logic [127:0] e;
          e = outs[k].tcpl;
          e[50:48] = 3'b000;
          if (((d ^ e) & outs[k].care) == '0)
            ok = 1;
        end
        if (ok && rule == RWX_MUST && d[50:48] != 3'b000)
          ok = 0;
        if (ok)
          hit.push_back(outs[k]);
      end
      if (hit.size() == 0) begin
        outcome_t o;
        o = outs[0];
        rule = rwx_rule(x, o.eff_pasid, t);
        fail($sformatf("tag %0h seq %0d accepted %0d: completion %h expected %h (care %h, %0d choices, RWX rule %s)%s",
                       tag, x.seq, x.a, d, o.tcpl, o.care, outs.size(),
                       rule == RWX_MUST ? "cleared" : (rule == RWX_MAY ? "free" : "kept"),
                       field_diff(d, o.tcpl & o.care | d & ~o.care)));
        return;
      end
      rule = rwx_rule(x, hit[0].eff_pasid, t);
      if (rule == RWX_MUST)
        cleared_checked++;
      else if (rule == RWX_MAY)
        free_checked++;
      timing(x, hit, t);
    endfunction

    // Held completions, fills and configuration accesses that take the output or an issue slot in between count two
    // cycles each, undelayed completions accepted before the release one. An undelayed completion accepted later
    // does not extend the bound.
    function void release_check(txn_c x, int d, longint rel, longint t);
      longint from;
      longint build;
      longint allowed;
      int held;
      int undelayed;
      int fills;
      int accesses;
      from = rel;
      // A race completion also follows its own invalidation, which can wait on ireq behind another one.
      if (x.race_inv >= 0) begin
        inv_c r;
        r = find_inv(x.race_inv);
        if (r != null && r.t_xfer != NEVER && r.t_xfer > from)
          from = r.t_xfer;
      end
      // The build stage is seven cycles after the issue. A request that found the queue empty issues in the cycle
      // after its acceptance or, held back by a slot, in the next one. Otherwise the model knows only a latest issue.
      build = x.queue_empty ? x.a + 9 : entry_bound(x) + 7;
      if (build > from)
        from = build;
      held = 0;
      undelayed = 0;
      for (longint n = n_xfer - 2; n >= 0 && n > n_xfer - 16384 && dep_cycle[n % 16384] > from; n--)
        if (dep_held[n % 16384])
          held++;
        else if (dep_accept[n % 16384] < rel)
          undelayed++;
      // The model does not see when a fill or an access takes its slot. A fill is written within FILL_WINDOW
      // cycles of its transfer, so every fill transferred from FILL_WINDOW cycles before the start counts, and
      // so does every table access still open at the start and every other command from 8 cycles before it.
      fills = 0;
      foreach (fill_log[k])
        if (fill_log[k] >= from - FILL_WINDOW && fill_log[k] < t)
          fills++;
      accesses = 0;
      foreach (events[k])
        if (events[k].owner == -2 && events[k].s < t && events[k].e >= from)
          accesses++;
      foreach (cfg_log[k])
        if (cfg_log[k] >= from - 8 && cfg_log[k] < t)
          accesses++;
      allowed = from + RELEASE_SLACK + 2 * (held + fills + accesses) + undelayed;
      if (t > allowed)
        fail($sformatf("held tag %0h (D=%0d) left %0d cycles after its release (%0d after %s), bound %0d: %0d held, %0d fills, %0d accesses and %0d earlier undelayed between",
                       x.req[15:0], d, t - rel, t - from,
                       from == rel ? "the release" : (from == build ? "its latest build stage" : "its race transfer"),
                       allowed - from, held, fills, accesses, undelayed));
    endfunction

    // Latest build stage that the ports allow. Requests issue one a cycle in acceptance order, and a completion is
    // offered no earlier than the cycle after its build stage, so the first offer of a younger translation comes at
    // least two cycles after this build stage.
    function longint build_latest(txn_c x);
      longint b;
      if (x.queue_empty)
        return x.a + 9;
      b = x.v - 1;
      if (x.younger_v != NEVER && x.younger_v - 2 < b)
        b = x.younger_v - 2;
      if (x.quiet_pre && x.a + 9 < b)
        b = x.a + 9;
      return b;
    endfunction

    // Completions transferred from cycle s on, before the latest one.
    function int passed_since(longint s);
      int n;
      n = 0;
      for (longint k = n_xfer - 2; k >= 0 && k > n_xfer - 16384 && dep_cycle[k % 16384] >= s; k--)
        n++;
      return n;
    endfunction

    // RELEASE ORDER
    // Held completions leave in the order in which they became ready. The model knows a ready cycle only as a
    // range, since it sees no build stage, so a pair fails only when the one still waiting was ready by its latest
    // cycle before the one that left could have been ready at its earliest. A pair in which either ready cycle has
    // no bound is counted as undecided and not judged.
    // A held completion released no later than the cycle after its build stage can go straight to the output as an
    // undelayed one would, ahead of held completions that wait. The ready rule gives such a departure no place
    // in the order, so it is not judged, and the pairs in which it passed one that was ready earlier are counted
    // on their own. A race whose invalidation was issued never goes straight, and neither does a completion that
    // saw two others leave after its build stage, since the output holds only one ahead of it.
    function void order_check(txn_c x, ref outcome_t hit[$], input bit held_all, input longint t);
      bit race_any;
      bit race_all;
      longint race_xfer;
      longint rel;
      txn_c ahead;
      x.ready_known = 0;
      if (held_all) begin
        race_any = 0;
        race_all = 1;
        foreach (hit[k])
          if (hit[k].race)
            race_any = 1;
          else
            race_all = 0;
        race_xfer = NEVER;
        if (x.race_inv >= 0) begin
          inv_c r;
          r = find_inv(x.race_inv);
          if (r != null)
            race_xfer = r.t_xfer;
        end
        rel = x.a + hit[0].delay;
        x.maybe_straight = (race_xfer == NEVER && rel <= build_latest(x) + 1 && passed_since(build_latest(x) + 3) < 2);

        // earliest ready cycle
        x.ready_lo = rel;
        if (x.a + 11 > x.ready_lo)
          x.ready_lo = x.a + 11;
        if (race_all && race_xfer != NEVER && race_xfer + 3 > x.ready_lo)
          x.ready_lo = race_xfer + 3;

        // latest ready cycle
        x.ready_hi = rel;
        if (build_latest(x) + 3 > x.ready_hi)
          x.ready_hi = build_latest(x) + 3;
        x.ready_known = 1;
        if (race_any) begin
          // A race seen with one outcome and no invalidation was dropped, and waits for no transfer.
          if (race_xfer != NEVER) begin
            if (race_xfer + 3 > x.ready_hi)
              x.ready_hi = race_xfer + 3;
          end else if (x.race_inv >= 0 || hit.size() > 1)
            x.ready_known = 0;
        end
      end

      // pairs with every held completion that left while this one was outstanding
      ahead = null;
      foreach (held_left[k]) begin
        txn_c g;
        g = held_left[k];
        if (g.c <= x.a)
          continue;
        if (!g.ready_known || !x.ready_known) begin
          order_undecided++;
          continue;
        end
        if (x.ready_hi < g.ready_lo) begin
          if (g.maybe_straight) begin
            order_straight++;
            continue;
          end
          if (ahead == null || g.ready_lo > ahead.ready_lo)
            ahead = g;
        end
        order_checked++;
        checks++;
        if (g.ready_hi < x.ready_lo)
          order_proven++;
      end
      if (ahead != null)
        fail($sformatf("held tag %0h (seq %0d) left at %0d, ready by %0d, after held tag %0h (seq %0d) that left at %0d and was ready no earlier than %0d",
                       x.req[15:0], x.seq, t, x.ready_hi, ahead.req[15:0], ahead.seq, ahead.c, ahead.ready_lo));

      held_left.push_back(x);
      while (held_left.size() && (outstanding.size() == 0 || held_left[0].c <= outstanding[0].a))
        void'(held_left.pop_front());
    endfunction

    function string field_diff(logic [127:0] got, logic [127:0] exp);
      string s;
      s = "";
      if (got[15:0] != exp[15:0]) s = {s, " tag"};
      if (got[23:16] != exp[23:16]) s = {s, " function"};
      if (got[43:24] != exp[43:24]) s = {s, " PASID"};
      if (got[44] != exp[44]) s = {s, " PASID-present"};
      if (got[47:45] != exp[47:45]) s = {s, $sformatf(" status(%b/%b)", got[47:45], exp[47:45])};
      if (got[50:48] != exp[50:48]) s = {s, $sformatf(" RWX(%b/%b)", got[50:48], exp[50:48])};
      if (got[51] != exp[51]) s = {s, " Priv"};
      if (got[54:52] != exp[54:52]) s = {s, " G/N/U"};
      if (got[55] != exp[55]) s = {s, " hit"};
      if (got[63:56] != exp[63:56]) s = {s, $sformatf(" seq(%0d/%0d)", got[63:56], exp[63:56])};
      if (got[111:64] != exp[111:64]) s = {s, " PPN"};
      if (s == "")
        return "";
      return {"; differs in", s};
    endfunction

    // ORDER, LATENCY AND RELEASE WINDOW
    function void timing(txn_c x, ref outcome_t hit[$], input longint t);
      bit held_all;
      bit held_none;
      int d;
      bit is_hit;
      held_all = 1;
      held_none = 1;
      d = hit[0].delay;
      is_hit = hit[0].hit;
      foreach (hit[k]) begin
        if (hit[k].held)
          held_none = 0;
        else
          held_all = 0;
        if (hit[k].delay != d || hit[k].hit != is_hit)
          held_all = 0;
      end
      x.surely_undelayed = held_none;
      dep_held[(n_xfer - 1) % 16384] = !held_none;
      dep_accept[(n_xfer - 1) % 16384] = x.a;
      if (held_none) begin
        // undelayed completions leave in request order
        foreach (outstanding[k])
          if (outstanding[k].a < x.a && outstanding[k].surely_undelayed && !outstanding[k].maybe_held) begin
            outcome_t outs[$];
            string unknown;
            bit still;
            predict(outstanding[k], outstanding[k].a, t, outs, unknown);
            still = (unknown == "");
            foreach (outs[q])
              if (outs[q].held)
                still = 0;
            if (still && !outstanding[k].order_reported) begin
              outstanding[k].order_reported = 1;
              fail($sformatf("tag %0h (seq %0d, accepted %0d) left before the older undelayed tag %0h (seq %0d, accepted %0d)",
                             x.req[15:0], x.seq, x.a, outstanding[k].req[15:0], outstanding[k].seq,
                             outstanding[k].a));
            end
          end
        if (x.v < x.a + HIT_LATENCY && is_hit && hit.size() == 1)
          fail($sformatf("tag %0h offered %0d cycles after acceptance, earlier than the pipeline allows",
                         x.req[15:0], x.v - x.a));
        begin
          int lat;
          lat = x.v - x.a;
          if (!phase_lat_max.exists(x.phase) || lat > phase_lat_max[x.phase])
            phase_lat_max[x.phase] = lat;
          phase_count[x.phase] = phase_count.exists(x.phase) ? phase_count[x.phase] + 1 : 1;
          if (x.quiet_pre && last_tcpl_low < x.a) begin
            phase_quiet[x.phase] = phase_quiet.exists(x.phase) ? phase_quiet[x.phase] + 1 : 1;
            lat_checked++;
            if (lat > LATENCY_BOUND)
              fail($sformatf("tag %0h accepted %0d with the queue empty: tcpl_valid after %0d cycles, bound %0d",
                             x.req[15:0], x.a, lat, LATENCY_BOUND));
            else if (is_hit && hit.size() == 1 && lat != HIT_LATENCY && !event_overlaps(x.a, x.v)) begin
              exact_checked++;
              fail($sformatf("undelayed hit tag %0h accepted %0d with the queue empty: tcpl_valid after %0d cycles, specified %0d",
                             x.req[15:0], x.a, lat, HIT_LATENCY));
            end else if (is_hit && hit.size() == 1 && !event_overlaps(x.a, x.v))
              exact_checked++;
          end
        end
      end
      if (held_all) begin
        longint rel;
        rel = x.a + d;
        if (t < rel)
          fail($sformatf("held tag %0h (D=%0d) left at %0d, before its release %0d", x.req[15:0], d, t, rel));
        if (is_hit && t < x.a + HIT_LATENCY)
          fail($sformatf("held tag %0h left %0d cycles after acceptance, before an undelayed hit could", x.req[15:0],
                         t - x.a));
        if (last_tcpl_low < rel && t - rel < 16384)
          release_check(x, d, rel, t);
      end
      if (!held_none)
        order_check(x, hit, held_all, t);
      if (x.maybe_held)
        foreach (events[k])
          if (events[k].owner == x.id)
            events[k].e = t + 2;
      // race
      foreach (hit[k])
        if (hit[k].race) begin
          if (x.race_inv < 0) begin
            if (hit.size() == 1) begin
              race_drop_lo++;
              race_drop_hi++;
              drop_check(x);
            end else
              race_drop_hi++;
          end else begin
            inv_c r;
            r = find_inv(x.race_inv);
            if (r != null && last_ireq_low < r.t_rise && r.t_xfer >= t)
              fail($sformatf("race invalidation of tag %0h (ITag %0d) not transferred ahead of its completion",
                             x.req[15:0], r.itag));
          end
          break;
        end
      if (!x.maybe_race && x.race_inv >= 0)
        fail($sformatf("tag %0h had a race invalidation but no race action", x.req[15:0]));
    endfunction

    function inv_c find_inv(int id);
      foreach (uses[k])
        if (uses[k].id == id)
          return uses[k];
      return null;
    endfunction

    function void drop_check(txn_c x);
      if (cmd_q.size())
        return;
      for (int i = 0; i < 32; i++)
        if (itag_use[i] == null || itag_use[i].surely_free(x.a))
          if (itag_use[i] == null || itag_use[i].t_xfer < x.a) begin
            fail($sformatf("race of tag %0h dropped although ITag %0d was free from %0d to %0d", x.req[15:0], i, x.a,
                           x.c));
            return;
          end
    endfunction

    // INVALIDATE REQUEST PRESENTED
    function void ireq_rise(longint t, logic [127:0] d);
      inv_c x;
      int j;
      logic [127:0] w;
      x = null;
      j = d[4:0];
      if (d[7:5] != 0 || d[63:35] != 0 || d[127:116] != 0)
        fail($sformatf("ireq_data reserved bits not zero: %h", d));
      // a race of a translation in flight goes ahead of the queue
      foreach (outstanding[k]) begin
        txn_c r;
        r = outstanding[k];
        if (r.maybe_race && r.race_inv < 0 && d[28] && d[34:29] == 0 && d[115:64] == req_vpn(r.req)) begin
          outcome_t outs[$];
          string unknown;
          predict(r, r.a, t, outs, unknown);
          foreach (outs[q])
            if (outs[q].race && outs[q].eff_pasid == d[27:8]) begin
              x = new(next_inv_id++);
              x.race = 1;
              x.race_txn = r.id;
              x.pasid = outs[q].eff_pasid;
              x.pv = 1;
              x.order = 0;
              x.base = req_vpn(r.req);
              x.t_cmd = r.a;
              r.race_inv = x.id;
              break;
            end
          if (x != null)
            break;
        end
      end
      if (x == null) begin
        // the command queue's head, or a command that may have been lost
        while (cmd_q.size()) begin
          inv_c h;
          h = cmd_q[0];
          h.itag = j;
          w = h.ireq_word();
          if (w[127:5] == d[127:5]) begin
            x = h;
            void'(cmd_q.pop_front());
            break;
          end
          if (!h.optional)
            break;
          void'(cmd_q.pop_front());
        end
      end
      if (x == null) begin
        if (cmd_q.size()) begin
          cmd_q[0].itag = j;
          fail($sformatf("ireq presents %h, expected the queue's head %h", d, cmd_q[0].ireq_word()));
        end else
          fail($sformatf("ireq presents %h with no command or race waiting", d));
        return;
      end
      x.itag = j;
      x.t_rise = t;
      if (!x.race)
        fill_order(x, t);
      alloc_check(x, t);
      ireq_now = x;
      invs.push_back(x);
      uses.push_back(x);
    endfunction

    // A command is not allocated while a fill accepted before its write waits, and every translation that leaves the
    // request queue after the compare reads the filled entry.
    function void fill_order(inv_c x, longint t);
      if (fill_wait_from < x.t_cmd)
        fail($sformatf("ireq presents ITag %0d for the command written at %0d while the fill accepted at %0d still waits (fill_ready low since)",
                       x.itag, x.t_cmd, fill_wait_from));
      foreach (pt[key])
        foreach (pt[key].h[k])
          if (pt[key].h[k].lo < x.t_cmd && pt[key].h[k].hi != NEVER && pt[key].h[k].hi > t - 2)
            pt[key].h[k].hi = (pt[key].h[k].lo > t - 2) ? pt[key].h[k].lo : t - 2;
    endfunction

    // ITags are allocated in turn from the last one allocated.
    function void alloc_check(inv_c x, longint t);
      int j;
      j = x.itag;
      if (itag_use[j] != null) begin
        if (itag_use[j].t_xfer == NEVER)
          fail($sformatf("ITag %0d presented again before its previous request was transferred", j));
        else if (!itag_use[j].possibly_free(t))
          fail($sformatf("ITag %0d reallocated while its previous use was still busy (count %0d/%0d)", j,
                         itag_use[j].count_hi, itag_use[j].target));
        itag_use[j].freed_sure = 1;
      end
      for (int k = (last_itag + 1) % 32; k != j; k = (k + 1) % 32)
        if (itag_use[k] == null || itag_use[k].surely_free(t - ITAG_MARGIN)) begin
          fail($sformatf("ITag %0d allocated after %0d, skipping ITag %0d which was free", j, last_itag, k));
          break;
        end
      last_itag = j;
      itag_use[j] = x;
    endfunction

    // INVALIDATE REQUEST TRANSFERRED: marks
    function void ireq_xfer(longint t, logic [127:0] d);
      inv_c x;
      x = ireq_now;
      ireq_now = null;
      if (x == null)
        return;
      x.t_xfer = t;
      foreach (outstanding[k]) begin
        txn_c r;
        outcome_t outs[$];
        string unknown;
        bit m;
        r = outstanding[k];
        if (r.a + 2 > t)
          continue;
        predict(r, r.a, t, outs, unknown);
        m = 0;
        foreach (outs[q])
          if (x.covers(req_vpn(r.req), outs[q].eff_pasid))
            m = 1;
        if (!m)
          continue;
        x.may_marks.push_back(r);
        // a race is found after its translation has left the request queue, so the race invalidation marks it
        if ((entry_bound(r) <= t && outs.size() == 1) || (x.race && x.race_txn == r.id))
          x.must_marks.push_back(r);
      end
    endfunction

    // INVALIDATE COMPLETION
    function void icpl(longint t, logic [63:0] d);
      int cc;
      cc = (d[34:32] == 0) ? 8 : d[34:32];
      for (int i = 0; i < 32; i++) begin
        inv_c u;
        if (!d[i])
          continue;
        u = itag_use[i];
        if (u == null || u.t_xfer == NEVER || u.t_xfer > t || u.surely_free(t)) begin
          unexpected_lo++;
          unexpected_hi++;
        end else if (u.t_xfer == t) begin
          // in the cycle of the issue: counted or dropped
          unexpected_hi++;
          u.count_hi++;
          u.target = cc;
          met(u, t);
        end else if (u.possibly_free(t)) begin
          // dropped if the ITag was already free, else counted with its new target
          unexpected_hi++;
          u.count_lo++;
          u.count_hi++;
          u.target_s = cc;
          met(u, t);
        end else begin
          u.count_lo++;
          u.count_hi++;
          u.target = cc;
          u.target_s = cc;
          met(u, t);
        end
      end
    endfunction

    function void met(inv_c u, longint t);
      if (u.count_lo < u.target_s)
        u.t_met_lo = NEVER;
      else if (u.t_met_lo == NEVER)
        u.t_met_lo = t;
      if (u.count_hi < u.target)
        u.t_met_hi = NEVER;
      else if (u.t_met_hi == NEVER)
        u.t_met_hi = t;
    endfunction

    // REGISTER EXPECTATIONS
    function void itag_busy_expect(longint t1, longint t2, output logic [31:0] value, output logic [31:0] care);
      value = '0;
      care = '1;
      for (int i = 0; i < 32; i++) begin
        inv_c u;
        u = itag_use[i];
        if (u == null) begin
          if (cmd_q.size())
            care[i] = 0;
        end else if (u.t_xfer == NEVER || !u.possibly_free(t2))
          value[i] = 1;
        else if (!u.surely_free(t1) || cmd_q.size())
          care[i] = 0;
      end
      if (ireq_now != null)
        care[ireq_now.itag] = 1;
    endfunction

    function void retired_expect(longint t1, longint t2, output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      foreach (uses[k]) begin
        if (uses[k].surely_free(t1))
          lo++;
        if (uses[k].possibly_free(t2))
          hi++;
      end
    endfunction

    function int pending_commands();
      int n;
      n = 0;
      foreach (cmd_q[k])
        if (!cmd_q[k].optional)
          n++;
      return n;
    endfunction

    function bit idle();
      return outstanding.size() == 0 && pending_commands() == 0 && ireq_now == null;
    endfunction
  endclass

endpackage
