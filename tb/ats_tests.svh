    // TEST HELPERS
    longint  fill_wait_max;

    function logic [127:0] rwx_req(int idx);
      return page_req(idx, 1, 1, 0);
    endfunction

    // A page whose entry grants every permission, for a function that allows them.
    function int rwx_page(int fn, int bank);
      return new_page(fn, bank, bank, 0, 6'b001111, cycle + 1);
    endfunction

    function int random_page();
      return urange(0, pages.size() - 1);
    endfunction

    // A request of a special function into a set that the bench wrote.
    function logic [127:0] special_req(int fn);
      page_t p;
      p = pages[random_page()];
      return make_req(next_tag++, fn, rnd(), chance(50), rnd(), rnd(), rnd(), vpn_in_set(rnd52(), p.set, seed_of(fn)),
                      rnd());
    endfunction

    // Push n requests, one a cycle from t0.
    task stream(input int n, input longint t0, input int bank_lo = 0, input int bank_hi = 7);
      int idx;
      for (int i = 0; i < n; i++) begin
        do
          idx = random_page();
        while (pages[idx].set[10:8] < bank_lo || pages[idx].set[10:8] > bank_hi || pages[idx].fn == F_HOLD);
        send(any_page_req(idx), t0 + i);
      end
    endtask

    task wait_ireq_xfers(input int target, input int limit = 2000);
      int n;
      n = 0;
      while (ireq_count < target && n < limit) begin
        @(posedge clk);
        n++;
      end
      if (ireq_count < target)
        bench_fail($sformatf("%0d Invalidate Requests expected, %0d seen", target, ireq_count));
    endtask

    task wait_ireq_valid(input int limit = 400);
      int n;
      n = 0;
      while (ireq_valid !== 1'b1 && n < limit) begin
        @(posedge clk);
        n++;
      end
      if (ireq_valid !== 1'b1)
        bench_fail("ireq_valid never rose for a queued invalidation");
    endtask

    function int last_itag();
      return model.uses.size() ? model.uses[model.uses.size() - 1].itag : -1;
    endfunction

    task check_itag_busy(input string what);
      logic [31:0] d;
      logic [31:0] exp;
      logic [31:0] care;
      longint t1;
      t1 = cycle;
      rd(A_ITAG_BUSY, d);
      model.itag_busy_expect(t1, cycle, exp, care);
      expect_eq(d, exp, care, {what, ": ITAG_BUSY"});
    endtask

    task check_counters(input string what);
      logic [31:0] d;
      longint lo;
      longint hi;
      longint t1;
      rd(A_UNEXPECTED, d);
      model.checks++;
      if (d[15:0] < model.unexpected_lo || d[15:0] > model.unexpected_hi)
        bench_fail($sformatf("%s: UNEXPECTED_COUNT %0d, expected %0d to %0d", what, d[15:0], model.unexpected_lo,
                             model.unexpected_hi));
      expect_eq(d, 0, 32'hffff_0000, {what, ": UNEXPECTED_COUNT reserved bits"});
      rd(A_RACE_DROP, d);
      model.checks++;
      if (d[15:0] < model.race_drop_lo || d[15:0] > model.race_drop_hi)
        bench_fail($sformatf("%s: RACE_DROP_COUNT %0d, expected %0d to %0d", what, d[15:0], model.race_drop_lo,
                             model.race_drop_hi));
      t1 = cycle;
      rd(A_RETIRED, d);
      model.retired_expect(t1, cycle, lo, hi);
      model.checks++;
      if (d < lo || d > hi)
        bench_fail($sformatf("%s: RETIRED_COUNT %0d, expected %0d to %0d", what, d, lo, hi));
      check_itag_busy(what);
    endtask

    // A set of the given bank that no page of the bench uses yet.
    function int fresh_set(int bank);
      int set;
      do
        set = {3'(bank), 8'(urange(0, 255))};
      while (pt_known[0][set] || pt_known[1][set] || pt_known[2][set] || pt_known[3][set]);
      return set;
    endfunction

    // A request with the page's own PASID that asks for every permission.
    function logic [127:0] page_rwx(int idx);
      return make_req(next_tag++, pages[idx].fn, pages[idx].pasid, 1, 1, 1, 0, pages[idx].vpn, rnd());
    endfunction

    task wait_accepted(input logic [15:0] tag, output txn_c x, input int limit = 2000);
      int n;
      n = 0;
      while (!model.last_of_tag.exists(int'(tag)) && n < limit) begin
        @(posedge clk);
        n++;
      end
      x = model.last_of_tag.exists(int'(tag)) ? model.last_of_tag[int'(tag)] : null;
      if (x == null)
        bench_fail($sformatf("tag %0h not accepted within %0d cycles", tag, limit));
    endtask

    task wait_completed(input logic [15:0] tag, output txn_c x, input int limit = 2000);
      int n;
      wait_accepted(tag, x, limit);
      n = 0;
      while (x != null && !x.done && n < limit) begin
        @(posedge clk);
        n++;
      end
      if (x != null && !x.done)
        bench_fail($sformatf("tag %0h not completed within %0d cycles of its acceptance", tag, limit));
    endtask

    // A race invalidation is transferred ahead of its completion whenever an ITag is free.
    function void race_ahead_check(txn_c x, string what);
      inv_c u;
      model.checks++;
      u = (x.race_inv >= 0) ? model.find_inv(x.race_inv) : null;
      if (u == null)
        bench_fail($sformatf("%s: race of tag %0h left at %0d without its Invalidate Request, with ITags free", what,
                             x.req[15:0], x.c));
      else if (u.t_xfer >= x.c)
        bench_fail($sformatf("%s: race of tag %0h left at %0d, its Invalidate Request (ITag %0d) transferred at %0d", what,
                             x.req[15:0], x.c, u.itag, u.t_xfer));
    endfunction

    // INV_COMMAND with its handshake at the cfg_clk edge t, or the one after when t falls between two. The bus must
    // be idle: the write server drives the channels at the cfg_clk edge after the post and they are taken at the next.
    task inv_command_at(input longint t);
      logic [1:0] resp;
      @(posedge cfg_clk);
      if ((t - cycle) % 2 != 0)
        t++;
      if (t - 4 < cycle)
        bench_fail($sformatf("INV_COMMAND planned for cycle %0d, too late at %0d", t, cycle));
      wait_until(t - 4);
      #(period_ns * 0.5);
      inv_command(resp);
      model.checks++;
      if (resp !== OKAY)
        bench_fail($sformatf("INV_COMMAND answered %b", resp));
    endtask

    // The ITag use of the latest queued command.
    function inv_c last_command();
      for (int k = model.uses.size() - 1; k >= 0; k--)
        if (!model.uses[k].race)
          return model.uses[k];
      return null;
    endfunction

    // tcpl_ready low at the edges from to to.
    task tcpl_stall(input longint from, input longint to);
      wait_until(from - 3);
      set_tcpl_ready(0);
      wait_until(to - 2);
      set_tcpl_ready(1);
      set_tcpl_ready(-1);
    endtask

    // Release order of held completions, over the whole run. The figure is named after the run, so that the counts
    // of different runs stay apart.
    task order_figures();
      string run;
      int unsigned seed;
      wait_idle();
      run = test_name;
      if ($value$plusargs("seed=%d", seed))
        run = $sformatf("%s_seed%0d", test_name, seed);
      $display("held order: %0d pairs judged, %0d of them proven ready in the order they left, %0d undecided, %0d passed by a completion straight from its build stage",
               model.order_checked, model.order_proven, model.order_undecided, model.order_straight);
      $display("FIGURE held_order_pairs_checked_%s %0d", run, model.order_checked);
    endtask

    // WORKLOAD
    // Hits one a cycle with tcpl_ready high; fills go to the banks that the lookups of the moment do not read.
    task test_workload();
      int group_a[$];
      int group_b[$];
      int n;
      int base;
      longint t0;
      longint w0;
      longint w1;
      int pct;
      int lat;
      logic [31:0] d;
      n = 1500;
      contexts(0);
      for (int i = 0; i < 40; i++)
        group_a.push_back(new_page(pick_fn(), 0, 3, chance(10), rnd(), cycle + 1));
      for (int i = 0; i < 40; i++)
        group_b.push_back(new_page(pick_fn(), 4, 7, chance(10), rnd(), cycle + 1));
      wait_fills();
      auto_icpl = 1;
      auto_cc = 0;
      wait_idle();

      model.fills_quiet = 1;
      base = model.next_txn_id;
      t0 = cycle + 4;
      for (int i = 0; i < n; i++)
        send(any_page_req(group_a[urange(0, group_a.size() - 1)]), t0 + i);
      for (int i = 0; i < n; i++)
        send(any_page_req(group_b[urange(0, group_b.size() - 1)]), t0 + n + i);
      fork
        begin
          wait_until(t0 + 40);
          model.phase = 1;
        end
        begin
          // refresh group B while group A is read, then the other way round
          while (cycle < t0 + n - 40) begin
            refresh_page(group_b[urange(0, group_b.size() - 1)], cycle + 1);
            wait_cycles(urange(4, 12));
          end
          wait_until(t0 + n + 30);
          while (cycle < t0 + 2 * n - 20) begin
            refresh_page(group_a[urange(0, group_a.size() - 1)], cycle + 1);
            wait_cycles(urange(4, 12));
          end
        end
        begin
          // invalidations that cover no request of the workload, one every few cycles, and register reads
          for (int k = 0; k < 6; k++) begin
            longint t_stop;
            logic [51:0] vpn;
            int order;
            t_stop = cycle + 300;
            vpn = rnd52();
            order = urange(0, 20);
            while (cycle < t_stop) begin
              invalidate(vpn, 20'hfff00 + k, 1, order);
              wait_cycles(urange(4, 24));
            end
            rd(A_STATUS, d);
            rd(A_SEQUENCE, d);
          end
        end
      join
      wait_idle();
      model.phase = 0;
      model.fills_quiet = 0;

      w0 = model.by_id[base + 40].a;
      w1 = model.by_id[base + 2 * n - 1].a;
      pct = (100 * (2 * n - 1 - 40)) / int'(w1 - w0);
      lat = model.phase_lat_max.exists(1) ? model.phase_lat_max[1] : -1;
      $display("FIGURE hit_throughput_pct %0d", pct);
      $display("FIGURE hit_latency_max_cycles %0d", lat);
      $display("FIGURE workload_start_ns %0d", longint'(real'(w0) * period_ns));
      $display("FIGURE workload_end_ns %0d", longint'(real'(w1) * period_ns));
      $display("workload: %0d hits accepted in cycles %0d to %0d, %0d treq stall cycles, %0d of %0d completions with the queue known empty",
               2 * n - 1 - 40, w0, w1, stall_cycles,
               model.phase_quiet.exists(1) ? model.phase_quiet[1] : 0, model.phase_count.exists(1) ? model.phase_count[1] : 0);
      model.checks += 3;
      if (pct != 100)
        bench_fail($sformatf("hit throughput %0d%%, required 100%%", pct));
      if (lat > LATENCY_BOUND || lat < 0)
        bench_fail($sformatf("hit latency up to %0d cycles, bound %0d", lat, LATENCY_BOUND));
      if (!model.phase_quiet.exists(1) || model.phase_quiet[1] != model.phase_count[1])
        bench_fail("workload: some hits were not accepted with the queue known empty");
      order_figures();
    endtask

    // DELAY
    // Held completions come in waves of up to E, so the rate is taken over a whole number of waves:
    // the cycles from one completion to the one waves * E later.
    task rate_run(input int delay, input int waves);
      int n;
      longint t0;
      longint x0;
      real rate;
      real expected;
      wait_idle();
      n = (waves + 5) * inflight_entries;
      t0 = cycle + 4;
      stream(n, t0);
      wait_until(t0 + 2 * delay);
      x0 = model.n_xfer;
      while (model.n_xfer <= x0 + waves * inflight_entries && cycle < t0 + 40 * delay)
        @(posedge clk);
      rate = real'(waves * inflight_entries) /
             real'(model.xfer_cycle[(x0 + waves * inflight_entries) % 4096] - model.xfer_cycle[x0 % 4096]);
      expected = real'(inflight_entries) / real'(delay);
      $display("delay %0d: %0.4f translations a cycle over %0d completions, E/D %0.4f", delay, rate,
               waves * inflight_entries, expected);
      $display("FIGURE held_rate_d%0d_pct_of_ed %0d", delay, int'(100.0 * rate / expected));
      model.checks++;
      if (treq_q.size() == 0)
        bench_fail($sformatf("delay %0d: the requests ran out inside the measured window", delay));
      if (rate < 0.95 * expected || rate > 1.05 * expected)
        bench_fail($sformatf("delay %0d: rate %0.4f outside 5%% of E/D %0.4f", delay, rate, expected));
      wait_idle(40000);
    endtask

    task test_delay();
      int s;
      int delays[14] = '{0, 1, 5, 9, 10, 11, 16, 17, 24, 40, 64, 100, 200, 300};
      contexts();
      page_pool(64);
      set_inject(1);
      // every request held; from E/D = 1 down to 1/4
      sch_all(make_sched(1, ACT_HOLD, 0, inflight_entries, 0, 0, 0, 0, 0, 0));
      rate_run(inflight_entries, 8);
      sch_all(make_sched(1, ACT_HOLD, 0, inflight_entries * 3 / 2, 0, 0, 0, 0, 0, 0));
      rate_run(inflight_entries * 3 / 2, 6);
      sch_all(make_sched(1, ACT_HOLD, 0, 2 * inflight_entries, 0, 0, 0, 0, 0, 0));
      rate_run(2 * inflight_entries, 5);
      sch_all(make_sched(1, ACT_HOLD, 0, 4 * inflight_entries, 0, 0, 0, 0, 0, 0));
      rate_run(4 * inflight_entries, 3);

      // one held hit among back-to-back undelayed hits: it leaves while they flow, and the hits
      // accepted well after its release meet the latency bound again
      sch_all(make_sched(1, ACT_HOLD, 0, 20, 1, F_HOLD, 0, 0, 0, 0));
      begin
        int p;
        int base;
        longint t0;
        txn_c held;
        int wait_cycles_after;
        p = rwx_page(F_HOLD, 3);
        wait_fills();
        wait_idle();
        base = model.next_txn_id;
        t0 = cycle + 4;
        send(rwx_req(p), t0);
        stream(600, t0 + 1);
        wait_until(t0 + 20 + 256);
        model.phase = 5;
        wait_idle();
        model.phase = 0;
        held = model.by_id[base];
        wait_cycles_after = held.c - (held.a + 20);
        $display("FIGURE held_wait_under_full_rate_cycles %0d", wait_cycles_after);
        model.checks += 2;
        if (wait_cycles_after > 64)
          bench_fail($sformatf("a hold of 20 among back-to-back hits left %0d cycles after its release", wait_cycles_after));
        if (!model.phase_lat_max.exists(5) || model.phase_lat_max[5] > LATENCY_BOUND)
          bench_fail($sformatf("hits accepted from 256 cycles after a release took up to %0d cycles, bound %0d",
                               model.phase_lat_max.exists(5) ? model.phase_lat_max[5] : -1, LATENCY_BOUND));
        $display("FIGURE after_release_latency_max_cycles %0d", model.phase_lat_max.exists(5) ? model.phase_lat_max[5] : -1);
      end

      // mixed delays and undelayed hits, sparse then dense
      s = model.seq_next;
      for (int i = 0; i < 160; i++) begin
        logic [127:0] v;
        case (i % 8)
          4: v = make_sched(1, ACT_HOLD, 0, delays[urange(0, 13)], 0, 0, 0, 0, 0, 0);
          5: v = make_sched(1, ACT_HOLD, 0, delays[urange(0, 13)], 1, F_A, 0, 0, 0, 0);
          6: v = make_sched(1, ACT_HOLD, 0, urange(0, 8), 0, 0, 0, 0, 0, 0);
          7: v = make_sched(1, ACT_HOLD, 0, urange(100, 300), 0, 0, 0, 0, 0, 0);
          default: v = make_sched(0, ACT_HOLD, 0, 50, 0, 0, 0, 0, 0, 0);
        endcase
        sch_program((s + i) % 256, v);
      end
      wait_idle();
      for (int i = 0; i < 80; i++)
        send(any_page_req(random_page()), cycle + 1 + 6 * i);
      wait_idle();
      tcpl_ready_pct = 85;
      begin
        longint t;
        t = cycle + 2;
        for (int i = 0; i < 80; i++) begin
          send(any_page_req(random_page()), t);
          t += urange(0, 2);
        end
      end
      wait_idle();
      tcpl_ready_pct = 100;

      // holds released when an undelayed completion would leave: among back-to-back undelayed hits they take no
      // issue slot
      sch_all(make_sched(1, ACT_HOLD, 0, HIT_LATENCY, 1, F_A, 0, 0, 0, 0));
      wait_idle();
      begin
        int base;
        longint w0;
        longint w1;
        base = model.next_txn_id;
        stream(400, cycle + 2);
        wait_idle();
        w0 = model.by_id[base].a;
        w1 = model.by_id[base + 399].a;
        model.checks++;
        if (w1 - w0 != 399)
          bench_fail($sformatf("400 hits, those of function %0h held for %0d cycles, took %0d cycles to accept", F_A,
                               HIT_LATENCY, w1 - w0 + 1));
      end
      releases_together();
      commands_under_backpressure();
      releases_with_gaps(4);
      releases_with_gaps(3);
      releases_same_cycle();
      releases_under_stalls();
      set_inject(0);
      order_figures();
    endtask

    // Latest build stage of a held translation, as the model bounds it.
    function longint build_bound(txn_c x);
      return x.queue_empty ? x.a + 9 : model.entry_bound(x) + 7;
    endfunction

    // Three holds of 30 on consecutive sequence numbers among back-to-back hits from an idle block: their releases
    // fall due together, and each must leave within the release bound of the specification.
    task releases_together();
      int base;
      longint t0;
      txn_c held[3];
      core_reset(2, 0);
      wait_cycles(4);
      contexts();
      set_inject(1);
      sch_all('0);
      for (int k = 0; k < 3; k++)
        sch_program(50 + k, make_sched(1, ACT_HOLD, 0, 30, 0, 0, 0, 0, 0, 0));
      wait_idle();
      base = model.next_txn_id;
      t0 = cycle + 2;
      stream(200, t0);
      wait_idle();
      for (int k = 0; k < 3; k++)
        held[k] = model.by_id[base + 50 + k];
      model.checks++;
      if (held[0].seq != 50 || held[1].a != held[0].a + 1 || held[2].a != held[0].a + 2)
        bench_fail($sformatf("holds together: sequence %0d first, accepted in cycles %0d, %0d and %0d", held[0].seq,
                             held[0].a, held[1].a, held[2].a));
      for (int k = 0; k < 3; k++) begin
        longint rel;
        longint from;
        int load;
        rel = held[k].a + 30;
        from = rel;
        if (build_bound(held[k]) > from)
          from = build_bound(held[k]);
        load = 0;
        for (int i = 0; i < 200; i++) begin
          txn_c y;
          y = model.by_id[base + i];
          if (y == held[k] || y.c <= from || y.c >= held[k].c)
            continue;
          if (i >= 50 && i <= 52)
            load += 2;
          else if (y.a < rel)
            load++;
        end
        $display("FIGURE held_together_%0d_wait_cycles %0d", k, held[k].c - rel);
        model.checks++;
        if (held[k].c > from + RELEASE_SLACK + load)
          bench_fail($sformatf("holds together: sequence %0d released at %0d left at %0d, bound %0d after %0d",
                               held[k].seq, rel, held[k].c, RELEASE_SLACK + load, from));
      end
    endtask

    // Holds that fall due in the same cycle among back-to-back hits from an idle block: four, then eight, on low
    // and nearby in-flight entries, and a pair with 64 long holds accepted between them. A request takes the lowest
    // idle entry, so the long holds fill the entries below the second of the pair, and the pair lies on both sides
    // of entry 64. Each hold must leave within the release bound of the specification.
    task releases_same_cycle();
      int n;
      int base;
      longint t0;
      int hold[int];              // delay by sequence number
      int group[int];             // group by sequence number
      int members[3];
      longint due[3];
      string label[3];
      n = 340;
      label = '{"four", "eight", "far"};
      core_reset(2, 0);
      wait_cycles(4);
      contexts();
      set_inject(1);
      sch_all('0);

      // neighbouring entries
      for (int k = 0; k < 4; k++) begin
        hold[50 + k] = 33 - k;
        group[50 + k] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        hold[100 + k] = 37 - k;
        group[100 + k] = 1;
      end

      // far apart, released ahead of the holds between them
      hold[170] = 95;
      group[170] = 2;
      for (int k = 171; k < 235; k++)
        hold[k] = 200;
      hold[235] = 30;
      group[235] = 2;

      foreach (hold[i])
        sch_program(i, make_sched(1, ACT_HOLD, 0, hold[i], 0, 0, 0, 0, 0, 0));
      wait_idle();
      base = model.next_txn_id;
      t0 = cycle + 2;
      stream(n, t0);
      wait_idle();

      // each group due in one cycle
      for (int g = 0; g < 3; g++)
        due[g] = -1;
      foreach (group[i]) begin
        txn_c x;
        x = model.by_id[base + i];
        model.checks++;
        if (x.seq != i)
          bench_fail($sformatf("holds due together: request %0d took sequence number %0d", i, x.seq));
        else if (due[group[i]] < 0)
          due[group[i]] = x.a + hold[i];
        else if (x.a + hold[i] != due[group[i]])
          bench_fail($sformatf("holds due together: sequence %0d accepted at %0d is due at %0d, group %s at %0d", i,
                               x.a, x.a + hold[i], label[group[i]], due[group[i]]));
      end

      // release bound
      members = '{0, 0, 0};
      foreach (hold[i]) begin
        txn_c x;
        longint rel;
        longint from;
        int load;
        x = model.by_id[base + i];
        rel = x.a + hold[i];
        model.checks++;
        if (!x.done) begin
          bench_fail($sformatf("holds due together: sequence %0d (D=%0d) released at %0d never left", i, hold[i], rel));
          continue;
        end
        from = rel;
        if (build_bound(x) > from)
          from = build_bound(x);
        load = 0;
        for (int j = 0; j < n; j++) begin
          txn_c y;
          y = model.by_id[base + j];
          if (j == i || y.c <= from || y.c >= x.c)
            continue;
          if (hold.exists(j))
            load += 2;
          else if (y.a < rel)
            load++;
        end
        if (group.exists(i)) begin
          $display("FIGURE held_due_%s_%0d_wait_cycles %0d", label[group[i]], members[group[i]], x.c - rel);
          members[group[i]]++;
        end
        model.checks++;
        if (x.c > from + RELEASE_SLACK + load)
          bench_fail($sformatf("holds due together: sequence %0d (D=%0d) released at %0d left at %0d, bound %0d after %0d",
                               i, hold[i], rel, x.c, RELEASE_SLACK + load, from));
      end
    endtask

    // A third of the requests held for 0 to 39 cycles among hits one a cycle, with tcpl_ready low in cycles 0 to 99
    // of every 300. No held completion may be left behind while the hits flow.
    task releases_under_stalls();
      int n;
      int base;
      int high;
      int bound;
      int worst;
      int worst_seq;
      int behind;
      int late;
      int proven;
      longint t0;
      longint t_end;
      n = 6000;
      proven = model.order_proven;
      sch_all('0);
      for (int i = 2; i < 256; i += 3)
        sch_program(i, make_sched(1, ACT_HOLD, 0, i % 40, 0, 0, 0, 0, 0, 0));
      wait_idle();
      base = model.next_txn_id;
      t0 = cycle + 8;
      stream(n, t0);
      for (int k = 0; treq_q.size(); k++)
        tcpl_stall(t0 + 300 * k, t0 + 300 * k + 99);
      wait_idle(40000);

      // Bound after the release or the build stage. Ahead of a held completion are at most E - 1 others, each
      // taking an issue slot of two cycles, and the undelayed ones that left the request queue and the in-flight
      // entries before it, 64 + E. These need that many cycles with tcpl_ready high, so the stall in progress and
      // one more for every 200 such cycles are added.
      high = RELEASE_SLACK + 2 * (inflight_entries - 1) + 64 + inflight_entries;
      bound = 100 + high + 100 * ((high + 199) / 200);
      t_end = model.by_id[base + n - 1].a;
      worst = -1;
      worst_seq = -1;
      behind = 0;
      late = 0;
      for (int i = 0; i < n; i++) begin
        txn_c x;
        longint rel;
        longint from;
        x = model.by_id[base + i];
        if (x.seq % 3 != 2)
          continue;
        rel = x.a + x.seq % 40;
        from = rel;
        if (build_bound(x) > from)
          from = build_bound(x);
        if (x.c - rel > worst) begin
          worst = x.c - rel;
          worst_seq = x.seq;
        end
        model.checks++;
        if (x.c > from + bound)
          late++;
        if (x.c > from + bound)
          bench_fail($sformatf("holds under stalls: sequence %0d (D=%0d) released at %0d left at %0d, bound %0d after %0d",
                               x.seq, x.seq % 40, rel, x.c, bound, from));
        if (from + bound < t_end && x.c > t_end)
          behind++;
      end
      $display("FIGURE held_wait_under_stalls_max_cycles %0d", worst);
      $display("holds under stalls: worst wait %0d cycles (sequence %0d), bound %0d, %0d late, %0d left behind, last request accepted at %0d",
               worst, worst_seq, bound, late, behind, t_end);
      model.checks++;
      if (behind)
        bench_fail($sformatf("holds under stalls: %0d held completions still waiting when the last request was accepted",
                             behind));
      $display("holds under stalls: %0d pairs of held completions proven ready in the order they left",
               model.order_proven - proven);
      model.checks++;
      if (model.order_proven == proven)
        bench_fail("holds under stalls: the release order was proven on no pair of held completions");
    endtask

    // Write only the schedule entries whose known contents differ, to keep the run short.
    task sch_update(input int idx, input logic [127:0] v);
      if (!sch_mem_known[idx] || sch_mem[idx] !== v)
        sch_program(idx, v);
    endtask

    // COMMANDS UNDER BACKPRESSURE
    // From its post to the end of its response handshake, an access takes up to 4 cycles to the channel handshake
    // at a cfg_clk edge, 3 to the core's take and at most 4 from the reply to the response handshake. A command
    // adds its issue slot, granted two cycles ahead after at most one other grant and the empty cycle behind it
    // (4), and the table access (2). Those 17 cycles leave 15 for the register stages between the units, which the
    // documents do not give.
    localparam int ACCESS_BOUND = 32;

    bit      ready_pattern_on;

    // tcpl_ready high in the cycles that are a multiple of period, as long as ready_pattern_on is set
    task tcpl_ready_one_in(input int period);
      while (ready_pattern_on)
        set_tcpl_ready((cycle + 3) % period == 0);
      set_tcpl_ready(1);
      set_tcpl_ready(-1);
    endtask

    // Hits one a cycle from an idle block with tcpl_ready high one cycle in four, a third of them held. Four
    // commands of one kind are written while the requests wait, each followed 50 cycles later by an ID read. They
    // are 61 cycles apart, so that they start in every cycle of the tcpl_ready pattern.
    task command_burst(input bit ctx_command, output int worst_write, output int worst_read);
      int n;
      int base;
      longint t0;
      longint t_plan[4];
      longint t_post[4];
      longint t_done[4];
      int unsent[4];
      int read_cycles[4];
      string what;
      n = 300;
      what = ctx_command ? "CTX_COMMAND" : "SCH_COMMAND";
      core_reset(2, 0);
      wait_cycles(4);
      contexts();
      set_inject(1);
      wait_idle();
      t0 = cycle + 8;
      t0 += 4 - t0 % 4;
      for (int j = 0; j < 4; j++)
        t_plan[j] = t0 + 250 + 61 * j;
      base = model.next_txn_id;
      stream(n, t0);
      ready_pattern_on = 1;
      fork
        tcpl_ready_one_in(4);
        begin
          fork
            for (int j = 0; j < 4; j++) begin
              wait_until(t_plan[j]);
              t_post[j] = cycle;
              if (ctx_command)
                ctx_program(F_HOLD, ctx_value[F_HOLD]);
              else
                sch_program(0, '0);
              t_done[j] = cycle;
              unsent[j] = treq_q.size();
            end
            for (int j = 0; j < 4; j++) begin
              longint t;
              wait_until(t_plan[j] + 50);
              t = cycle;
              rd_check(A_ID, ID_VALUE, '1, {"ID read among ", what, " writes under backpressure"});
              read_cycles[j] = cycle - t;
            end
          join
          while (treq_q.size() || treq_valid === 1'b1)
            @(posedge clk);
          ready_pattern_on = 0;
        end
      join
      wait_idle(40000);

      worst_write = 0;
      worst_read = 0;
      for (int j = 0; j < 4; j++) begin
        int waiting;
        waiting = 0;
        for (int i = 0; i < n; i++) begin
          txn_c x;
          x = model.by_id[base + i];
          if (x.seq % 3 == 2 && x.a + x.seq % 40 < t_post[j] && x.c > t_post[j])
            waiting++;
        end
        model.checks += 3;
        if (t_post[j] != t_plan[j])
          bench_fail($sformatf("%s under backpressure: write planned for %0d posted at %0d, behind the access before it",
                               what, t_plan[j], t_post[j]));
        else if (waiting == 0 || model.by_id[base + n - 1].a < t_post[j])
          bench_fail($sformatf("%s under backpressure: at the write of %0d, %0d held completions waited past their release and the last request was accepted at %0d",
                               what, t_post[j], waiting, model.by_id[base + n - 1].a));
        if (t_done[j] - t_post[j] > ACCESS_BOUND)
          bench_fail($sformatf("%s under backpressure: written at %0d, answered after %0d cycles, bound %0d, %0d of %0d requests still to send",
                               what, t_post[j], t_done[j] - t_post[j], ACCESS_BOUND, unsent[j], n));
        if (read_cycles[j] > ACCESS_BOUND)
          bench_fail($sformatf("ID read among %s writes under backpressure: read at %0d, answered after %0d cycles, bound %0d",
                               what, t_plan[j] + 50, read_cycles[j], ACCESS_BOUND));
        if (t_done[j] - t_post[j] > worst_write)
          worst_write = t_done[j] - t_post[j];
        if (read_cycles[j] > worst_read)
          worst_read = read_cycles[j];
      end
    endtask

    // Configuration accesses while held completions wait for a stalled output: each must be answered within
    // ACCESS_BOUND, since a command asks for one issue slot only and the releases may ask for many.
    task commands_under_backpressure();
      int sch_write;
      int sch_read;
      int ctx_write;
      int ctx_read;
      for (int i = 0; i < 256; i++)
        sch_update(i, i % 3 == 2 ? make_sched(1, ACT_HOLD, 0, i % 40, 0, 0, 0, 0, 0, 0) : '0);
      command_burst(0, sch_write, sch_read);
      command_burst(1, ctx_write, ctx_read);
      $display("FIGURE backpressure_sch_command_max_cycles %0d", sch_write);
      $display("FIGURE backpressure_ctx_command_max_cycles %0d", ctx_write);
      $display("FIGURE backpressure_read_max_cycles %0d", sch_read > ctx_read ? sch_read : ctx_read);
    endtask

    // Forty holds on consecutive sequence numbers, the k-th held for 60 - k cycles, among hits from an idle block
    // that leave out every cycle whose number is a multiple of gap. The holds fall due within 20 cycles, and the gaps
    // give free output cycles one every gap cycles, too few to serve them without issue slots. Each hold must leave
    // within the release bound of the specification.
    task releases_with_gaps(input int gap);
      int n;
      int first;
      int base;
      int writes;
      int reads;
      int worst;
      int worst_seq;
      int worst_bound;
      int late;
      longint margin;
      longint t0;
      longint rel_lo;
      longint rel_hi;
      longint offer[$];
      int hold[int];              // delay by sequence number
      n = 300;
      first = 50;
      core_reset(2, 0);
      wait_cycles(4);
      contexts();
      set_inject(1);
      for (int k = 0; k < 40; k++)
        hold[first + k] = 60 - k;
      // No read of hold for a missing key: some simulators add the key on such a read.
      for (int i = 0; i < 256; i++)
        if (hold.exists(i))
          sch_update(i, make_sched(1, ACT_HOLD, 0, hold[i], 0, 0, 0, 0, 0, 0));
        else
          sch_update(i, '0);
      wait_idle();

      // offers from the cycle after a multiple of gap, skipping every later multiple
      t0 = cycle + 8;
      t0 += gap - t0 % gap + 1;
      for (longint t = t0; offer.size() < n; t++)
        if (t % gap != 0)
          offer.push_back(t);
      base = model.next_txn_id;
      writes = writes_posted;
      reads = reads_posted;
      model.checks++;
      if (fill_q.size() || fill_valid === 1'b1)
        bench_fail($sformatf("holds among gaps of %0d: %0d fills still to send at the start", gap, fill_q.size()));
      foreach (offer[i]) begin
        int idx;
        do
          idx = random_page();
        while (pages[idx].fn == F_HOLD);
        send(any_page_req(idx), offer[i] - 1);
      end
      wait_idle();

      // The bound below counts no fill or configuration slot, so none may come, and tcpl_ready stays high.
      model.checks += 2;
      if (writes_posted != writes || reads_posted != reads || fill_q.size())
        bench_fail($sformatf("holds among gaps of %0d: %0d writes, %0d reads and %0d fills during the requests", gap,
                             writes_posted - writes, reads_posted - reads, fill_q.size()));
      if (model.last_tcpl_low >= offer[0])
        bench_fail($sformatf("holds among gaps of %0d: tcpl_ready low at %0d", gap, model.last_tcpl_low));
      for (int i = 0; i < n; i++) begin
        txn_c x;
        x = model.by_id[base + i];
        model.checks++;
        if (x.done && x.cpl[55] !== 1'b1)
          bench_fail($sformatf("holds among gaps of %0d: request %0d accepted at %0d found no page", gap, i, x.a));
      end

      worst = -1;
      worst_seq = -1;
      worst_bound = -1;
      late = 0;
      margin = NEVER;
      rel_lo = NEVER;
      rel_hi = 0;
      foreach (hold[i]) begin
        txn_c x;
        longint rel;
        longint from;
        int load;
        x = model.by_id[base + i];
        rel = x.a + hold[i];
        if (rel < rel_lo)
          rel_lo = rel;
        if (rel > rel_hi)
          rel_hi = rel;
        model.checks += 2;
        if (x.seq != i || x.a != offer[i])
          bench_fail($sformatf("holds among gaps of %0d: request %0d took sequence %0d at %0d, planned for %0d", gap, i,
                               x.seq, x.a, offer[i]));
        if (!x.done) begin
          bench_fail($sformatf("holds among gaps of %0d: sequence %0d (D=%0d) released at %0d never left", gap, i,
                               hold[i], rel));
          continue;
        end
        from = rel;
        if (build_bound(x) > from)
          from = build_bound(x);
        load = 0;
        for (int j = 0; j < n; j++) begin
          txn_c y;
          y = model.by_id[base + j];
          if (j == i || y.c <= from || y.c >= x.c)
            continue;
          if (hold.exists(j))
            load += 2;
          else if (y.a < rel)
            load++;
        end
        if (x.c - rel > worst) begin
          worst = x.c - rel;
          worst_seq = i;
          worst_bound = from + RELEASE_SLACK + load - rel;
        end
        if (from + RELEASE_SLACK + load - x.c < margin)
          margin = from + RELEASE_SLACK + load - x.c;
        if (x.c > from + RELEASE_SLACK + load) begin
          late++;
          bench_fail($sformatf("holds among gaps of %0d: sequence %0d (D=%0d) released at %0d left at %0d, bound %0d after %0d",
                               gap, i, hold[i], rel, x.c, RELEASE_SLACK + load, from));
        end
      end
      $display("holds among gaps of %0d: released from %0d to %0d, %0d of 40 late, worst wait %0d cycles (sequence %0d, bound %0d), least margin %0d",
               gap, rel_lo, rel_hi, late, worst, worst_seq, worst_bound, margin);
      $display("FIGURE held_gap%0d_wait_max_cycles %0d", gap, worst);
      $display("FIGURE held_gap%0d_margin_min_cycles %0d", gap, margin);
    endtask

    // INJECTION
    typedef struct {
      logic [127:0] req;
      logic [127:0] sched;
    } case_t;

    case_t cases[$];

    function void add_case(logic [127:0] req, logic [127:0] sched);
      case_t c;
      c.req = req;
      c.sched = sched;
      cases.push_back(c);
    endfunction

    // Program the cases' entries for the next sequence numbers, then send them with the given spacing.
    task run_cases(input int gap);
      int s;
      wait_idle();
      s = model.seq_next;
      foreach (cases[k])
        sch_program((s + k) % 256, cases[k].sched);
      begin
        longint t;
        t = cycle + 2;
        foreach (cases[k]) begin
          send(cases[k].req, t);
          t += gap;
        end
      end
      wait_idle();
      cases.delete();
    endtask

    function logic [127:0] with_tag(logic [127:0] r);
      r[15:0] = next_tag++;
      return r;
    endfunction

    function void injection_cases(int p, int q, int m);
      logic [127:0] r;
      logic [127:0] r0;
      page_t pg;
      pg = pages[p];
      r = rwx_req(p);
      r[44] = 1;
      r[43:24] = pg.pasid;
      add_case(with_tag(r), make_sched(1, ACT_UR, 0, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_CA, 0, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_HOLD, 0, 30, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_HOLD, 0, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_HOLD, 0, 3, 0, 0, 0, 0, 0, 0));
      for (int b = 0; b < 4; b++)
        add_case(with_tag(r), make_sched(1, ACT_STRIP, 4'b0001 << b, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_STRIP, 4'b1111, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_RACE, 0, 40, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_RACE, 0, 2, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_NONE, 4'b1111, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(0, ACT_UR, 0, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(0, ACT_RACE, 0, 10, 0, 0, 0, 0, 0, 0));
      // matches on function, PASID and page
      add_case(with_tag(r), make_sched(1, ACT_UR, 0, 0, 1, pg.fn, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_UR, 0, 0, 1, pg.fn ^ 1, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_CA, 0, 0, 0, 0, 1, pg.pasid, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_CA, 0, 0, 0, 0, 1, pg.pasid ^ 20'h00100, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_UR, 0, 0, 0, 0, 0, 0, 1, pg.vpn));
      add_case(with_tag(r), make_sched(1, ACT_UR, 0, 0, 0, 0, 0, 0, 1, pg.vpn ^ 52'h1));
      add_case(with_tag(r), make_sched(1, ACT_CA, 0, 0, 1, pg.fn, 1, pg.pasid, 1, pg.vpn));
      add_case(with_tag(r), make_sched(1, ACT_CA, 0, 0, 1, pg.fn, 1, pg.pasid, 1, pg.vpn ^ 52'h8000));
      add_case(with_tag(r), make_sched(1, ACT_CA, 0, 0, 1, pg.fn, 1, pg.pasid ^ 20'h1, 1, pg.vpn));
      add_case(with_tag(r), make_sched(1, ACT_HOLD, 0, 25, 1, pg.fn, 0, 0, 1, pg.vpn));
      // the effective PASID of a request without one is the context's default
      r0 = rwx_req(q);
      r0[44] = 0;
      add_case(with_tag(r0), make_sched(1, ACT_CA, 0, 0, 0, 0, 1, ctx_value[pages[q].fn][51:32], 0, 0));
      add_case(with_tag(r0), make_sched(1, ACT_CA, 0, 0, 0, 0, 1, r0[43:24], 0, 0));
      add_case(with_tag(r0), make_sched(1, ACT_STRIP, 4'b0111, 0, 1, pages[q].fn, 1, ctx_value[pages[q].fn][51:32], 0, 0));
      // a UR from the context takes precedence over every action
      r0 = make_req(0, F_OFF, pg.pasid, 1, 1, 1, 0, pg.vpn, rnd());
      add_case(with_tag(r0), make_sched(1, ACT_CA, 0, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r0), make_sched(1, ACT_RACE, 0, 30, 0, 0, 0, 0, 0, 0));
      r0 = make_req(0, F_NOPASID, pg.pasid, 1, 1, 1, 0, pg.vpn, rnd());
      add_case(with_tag(r0), make_sched(1, ACT_HOLD, 0, 50, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r0), make_sched(1, ACT_STRIP, 4'b1111, 0, 1, F_NOPASID, 0, 0, 0, 0));
      r0 = make_req(0, F_NONE, pg.pasid, 1, 1, 1, 0, pg.vpn, rnd());
      add_case(with_tag(r0), make_sched(1, ACT_RACE, 0, 20, 0, 0, 0, 0, 0, 0));
      r0 = make_req(0, F_NONE, pg.pasid, 0, 1, 1, 0, pg.vpn, rnd());
      add_case(with_tag(r0), make_sched(1, ACT_HOLD, 0, 20, 0, 0, 0, 0, 0, 0));
      // a request without a PASID to the function that forbids PASIDs is served
      r0 = make_req(0, F_NOPASID, pg.pasid, 0, 1, 1, 0, vpn_in_set(pg.vpn, pg.set, seed_of(F_NOPASID)), rnd());
      add_case(with_tag(r0), make_sched(1, ACT_STRIP, 4'b0001, 0, 0, 0, 0, 0, 0, 0));
      // misses
      r0 = miss_req(pages[m].fn);
      add_case(with_tag(r0), make_sched(1, ACT_RACE, 0, 20, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r0), make_sched(1, ACT_STRIP, 4'b1111, 0, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r0), make_sched(1, ACT_HOLD, 0, 12, 0, 0, 0, 0, 0, 0));
    endfunction

    task test_inject();
      int p;
      int q;
      int m;
      int busy0;
      logic [31:0] d;
      logic [127:0] r;
      contexts();
      page_pool(40);
      p = rwx_page(F_A, 2);
      q = new_page(F_B, 3, 3, 0, 6'b001111, cycle + 1);
      pages[q].pasid = ctx_value[F_B][51:32];
      pages[q].entry[27:8] = pages[q].pasid;
      fill_entry(pages[q].way, pages[q].set, pages[q].entry, cycle + 1);
      m = rwx_page(F_C, 6);
      wait_fills();
      sch_all('0);
      set_inject(1);
      auto_icpl = 1;
      auto_cc = 1;

      injection_cases(p, q, m);
      run_cases(16);
      injection_cases(p, q, m);
      run_cases(1);
      injection_cases(p, q, m);
      run_cases(0);

      // CONTROL.inject_enable low: no entry applies
      injection_cases(p, q, m);
      begin
        int s;
        s = model.seq_next;
        foreach (cases[k])
          sch_program((s + k) % 256, cases[k].sched);
        set_inject(0);
        foreach (cases[k])
          send(cases[k].req, cycle + 2 + 3 * k);
        wait_idle();
        cases.delete();
        set_inject(1);
      end

      // a race with every ITag busy is dropped and counted; the completion is still held
      auto_icpl = 0;
      wait_itags_free();
      busy0 = ireq_count;
      for (int k = 0; k < 32; k++)
        invalidate(rnd52(), 20'hffffe, 1, 0);
      wait_ireq_xfers(busy0 + 32);
      rd_check(A_ITAG_BUSY, 32'hffff_ffff, '1, "ITAG_BUSY with 32 invalidations outstanding");
      r = rwx_req(p);
      add_case(with_tag(r), make_sched(1, ACT_RACE, 0, 30, 0, 0, 0, 0, 0, 0));
      add_case(with_tag(r), make_sched(1, ACT_RACE, 0, 5, 0, 0, 0, 0, 0, 0));
      run_cases(3);
      check_counters("after dropped races");
      send_icpl(32'hffff_ffff, 1, cycle + 2);
      auto_icpl = 1;
      wait_itags_free();
      check_counters("after the ITags were freed");
      set_inject(0);
      race_sweep();
      order_figures();
    endtask

    // RACES ON EVERY IN-FLIGHT ENTRY
    // Long holds take the entries one at a time. Before each hold, three races run in turn on the lowest free entry:
    // one whose Invalidate Request is transferred long before its release, one whose transfer waits on ireq_ready low
    // until after its release, and one released close to its transfer. Each must leave within the release bound,
    // counted from the later of its release and its transfer. A core reset ends the sweep.
    task race_sweep();
      int n_entries;
      int hold_d;
      int ap;
      int hp;
      int rp[3];
      int early_d;
      int late_d;
      int near_d[5];
      int near_seen[int];
      int left_max[3];
      logic [15:0] tag;
      txn_c x;
      longint t_start;
      bit stuck;
      int swept;
      n_entries = inflight_entries;
      hold_d = 300 * n_entries;     // outlasts the sweep
      if (hold_d > 65535)
        hold_d = 65535;
      early_d = 24;
      late_d = 12;
      near_d = '{11, 12, 13, 14, 15};
      left_max = '{0, 0, 0};
      ctx_value[F_RACE] = make_ctx(1, 1, 1, 1, 11'h2d4, 20'h0aaab);
      ctx_program(F_RACE, ctx_value[F_RACE]);
      for (int k = 0; k < 3; k++)
        rp[k] = map_page(F_RACE, vpn_in_set(rnd52(), fresh_set(k), seed_of(F_RACE)), rnd(), 0, 6'b001111, -1,
                         cycle + 1);
      ap = map_page(F_A, vpn_in_set(rnd52(), fresh_set(3), seed_of(F_A)), rnd(), 0, 6'b001111, -1, cycle + 1);
      hp = map_page(F_HOLD, vpn_in_set(rnd52(), fresh_set(6), seed_of(F_HOLD)), rnd(), 0, 6'b001111, -1, cycle + 1);
      wait_fills();

      // sequence numbers 3 mod 4 hold F_HOLD, the others race F_RACE
      for (int s = 0; s < 256; s += 4)
        sch_program(s, make_sched(1, ACT_RACE, 0, early_d, 1, F_RACE, 0, 0, 0, 0));
      for (int s = 1; s < 256; s += 4)
        sch_program(s, make_sched(1, ACT_RACE, 0, late_d, 1, F_RACE, 0, 0, 0, 0));
      for (int s = 2; s < 256; s += 4)
        sch_program(s, make_sched(1, ACT_RACE, 0, near_d[(s / 4) % 5], 1, F_RACE, 0, 0, 0, 0));
      for (int s = 3; s < 256; s += 4)
        sch_program(s, make_sched(1, ACT_HOLD, 0, hold_d, 1, F_HOLD, 0, 0, 0, 0));
      set_inject(1);
      auto_icpl = 1;
      auto_cc = 1;
      wait_idle();
      wait_itags_free();
      while (model.seq_next % 4 != 0) begin
        tag = next_tag;
        send(page_rwx(ap), cycle + 2);
        wait_completed(tag, x);
      end

      // A completion that never leaves keeps its entry and ITag, which would shift every later race, so the sweep
      // stops there.
      t_start = cycle;
      stuck = 0;
      swept = 0;
      for (int e = 0; e < n_entries && !stuck; e++) begin
        rd_check(A_STATUS, {24'd0, 8'(e)}, 32'h0000_00ff, $sformatf("race sweep %0d: STATUS", e));
        for (int k = 0; k < 3; k++) begin
          int d;
          longint from;
          inv_c u;
          if (k == 1)
            set_ireq_ready(0);
          tag = next_tag;
          send(page_rwx(rp[k]), cycle + 2);
          wait_accepted(tag, x);
          if (x == null)
            continue;
          d = (x.seq % 4 == 0) ? early_d : (x.seq % 4 == 1) ? late_d : near_d[(x.seq / 4) % 5];
          // ireq_ready rises a few cycles after the release
          if (k == 1) begin
            wait_until(x.a + d + 2);
            set_ireq_ready(1);
            set_ireq_ready(-1);
          end
          wait_completed(tag, x, d + 4 * RELEASE_SLACK);
          model.checks += 3;
          if (x.seq % 4 != k) begin
            bench_fail($sformatf("race sweep %0d: race %0d has sequence number %0d", e, k, x.seq));
            continue;
          end
          u = (x.race_inv >= 0) ? model.find_inv(x.race_inv) : null;
          if (u == null || u.t_xfer == NEVER) begin
            bench_fail($sformatf("race sweep %0d: tag %0h (D=%0d) has no race invalidation transferred", e, tag, d));
            continue;
          end
          if (!x.done) begin
            bench_fail($sformatf("race sweep %0d: tag %0h (D=%0d) accepted at %0d, Invalidate Request (ITag %0d) transferred at %0d, no completion by %0d",
                                 e, tag, d, x.a, u.itag, u.t_xfer, cycle));
            stuck = 1;
            break;
          end
          from = x.a + d;
          if (u.t_xfer > from)
            from = u.t_xfer;
          if (x.c <= u.t_xfer || x.c > from + RELEASE_SLACK)
            bench_fail($sformatf("race sweep %0d: tag %0h (D=%0d) accepted at %0d left at %0d, Invalidate Request transferred at %0d, bound %0d",
                                 e, tag, d, x.a, x.c, u.t_xfer, from + RELEASE_SLACK));
          if (x.c - from > left_max[k])
            left_max[k] = x.c - from;
          // each race must meet the case that it stands for
          if (k == 0 && u.t_xfer + 4 >= x.a + d)
            bench_fail($sformatf("race sweep %0d: early race transferred at %0d, release at %0d", e, u.t_xfer, x.a + d));
          if (k == 1 && u.t_xfer <= x.a + d)
            bench_fail($sformatf("race sweep %0d: late race transferred at %0d, release at %0d", e, u.t_xfer, x.a + d));
          if (k == 2) begin
            int offset;
            offset = int'(u.t_xfer - (x.a + d));
            near_seen[offset] = near_seen.exists(offset) ? near_seen[offset] + 1 : 1;
          end
        end
        if (e + 1 < n_entries && !stuck) begin
          tag = next_tag;
          send(page_rwx(hp), cycle + 2);
          wait_accepted(tag, x);
          model.checks++;
          if (x != null && !x.maybe_held)
            bench_fail($sformatf("race sweep %0d: the hold of tag %0h does not hold", e, tag));
        end
        if (!stuck)
          swept++;
      end
      $display("race sweep: %0d of %0d entries in %0d cycles, latest completion after the bound's start %0d, %0d and %0d cycles",
               swept, n_entries, cycle - t_start, left_max[0], left_max[1], left_max[2]);
      foreach (near_seen[o])
        $display("race sweep: near race transferred %0d cycles after its release %0d times", o, near_seen[o]);
      model.checks++;
      if (!stuck && (!near_seen.exists(0) || !near_seen.exists(-1) || !near_seen.exists(1)))
        bench_fail("race sweep: no near race transferred in the cycle of its release and each one beside it");
      if (!stuck)
        wait_itags_free();
      core_reset(2, 0);
      wait_cycles(4);
      rd_check(A_STATUS, 0, 32'h0003_0fff, "STATUS after the reset that ended the race sweep");
    endtask

    // INVALIDATION
    task test_invalidate();
      int ks[24] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 20, 60, 119, 120, 121, 125, 140};
      contexts();
      page_pool(32);
      sch_all(make_sched(1, ACT_HOLD, 0, 120, 1, F_HOLD, 0, 0, 0, 0));
      set_inject(1);
      auto_icpl = 1;
      auto_cc = 1;

      // A: the invalidation waits on ireq_ready; the transfer falls k cycles after the request's acceptance
      foreach (ks[i]) begin
        int p;
        longint nb;
        int k;
        k = ks[i];
        p = rwx_page(k < 18 ? F_A : F_HOLD, i % 8);
        wait_fills();
        wait_idle();
        set_ireq_ready(0);
        invalidate(pages[p].vpn, pages[p].pasid, 1, 0);
        wait_ireq_valid();
        wait_cycles(3);
        nb = cycle + 4;
        send(rwx_req(p), nb);
        // accepted at nb + 1 with treq_ready high; ireq_ready first sampled high at nb + 1 + k
        wait_until(nb + k - 2);
        set_ireq_ready(1);
        set_ireq_ready(-1);
        wait_idle();
        if (model.invs.size())
          $display("invalidate A: ITag transfer %0d cycles after acceptance",
                   model.invs[model.invs.size() - 1].t_xfer - model.by_id[model.next_txn_id - 1].a);
      end

      // B and C: the command is written j cycles after the request is presented, with the completion stalled or not
      for (int stall = 1; stall >= 0; stall--)
        for (int j = -8; j <= 26; j++) begin
          int p;
          longint nb;
          p = rwx_page(F_A, (j + 8) % 8);
          wait_fills();
          wait_idle();
          inv_setup(pages[p].vpn, pages[p].pasid, 1, 0);
          nb = cycle + 24;
          send(rwx_req(p), nb);
          fork
            begin
              if (stall)
                tcpl_stall(nb + 5 + (j & 3), nb + 40);
            end
            begin
              logic [1:0] resp;
              wait_until(nb + j - 2);
              inv_command(resp);
            end
          join
          wait_idle();
        end

      // D: ranges, PASID valid low, several translations held in flight
      begin
        int orders[8] = '{0, 1, 3, 12, 20, 51, 52, 63};
        for (int o = 0; o < 10; o++) begin
          int order;
          bit pv;
          logic [51:0] base;
          logic [19:0] pasid;
          logic [19:0] other;
          int ids[$];
          order = orders[o % 8];
          pv = (o < 8);
          base = rnd52();
          if (order < 52)
            base = (base >> order) << order;
          else
            base = rnd52();
          pasid = rnd();
          other = pasid ^ 20'h40001;
          ids.push_back(map_page(F_HOLD, base, pasid, 0, 6'b001111, -1, cycle + 1));
          if (order > 0 && order < 52)
            ids.push_back(map_page(F_HOLD, base + ((52'd1 << order) - 1), pasid, 0, 6'b001111, -1, cycle + 1));
          if (order < 52) begin
            ids.push_back(map_page(F_HOLD, base + (52'd1 << order), pasid, 0, 6'b001111, -1, cycle + 1));
            ids.push_back(map_page(F_HOLD, base - 1, pasid, 0, 6'b001111, -1, cycle + 1));
          end
          ids.push_back(map_page(F_HOLD, base, other, 0, 6'b001111, -1, cycle + 1));
          ids.push_back(map_page(F_HOLD, base ^ 52'h5_0000_0000, pasid, 1, 6'b001111, -1, cycle + 1));
          ids.push_back(map_page(F_A, base, pasid, 0, 6'b001111, -1, cycle + 1));
          wait_fills();
          wait_idle();
          foreach (ids[k])
            if (ids[k] >= 0)
              send(rwx_req(ids[k]), cycle + 2 + k);
          wait_cycles(12);
          invalidate(base, pasid, pv, order);
          wait_idle();
        end
      end

      // E: overlapping ranges mark under their own ITags; an ITag stays busy while its mark is held
      for (int round = 0; round < 2; round++) begin
        int p;
        int t1;
        int t2;
        int n0;
        logic [51:0] wide;
        p = rwx_page(F_HOLD, 4 + round);
        wait_fills();
        wait_idle();
        auto_icpl = 0;
        n0 = ireq_count;
        send(rwx_req(p), cycle + 2);
        wait_cycles(4);
        wide = (pages[p].vpn >> 4) << 4;
        invalidate(wide, pages[p].pasid, 1, 4);
        invalidate(pages[p].vpn, pages[p].pasid, 1, 0);
        wait_ireq_xfers(n0 + 2);
        t1 = model.uses[model.uses.size() - 2].itag;
        t2 = model.uses[model.uses.size() - 1].itag;
        if (round == 0) begin
          send_icpl((32'd1 << t1) | (32'd1 << t2), 1, cycle + 1);
          wait_cycles(6);
          check_itag_busy("both answered, mark held");
          wait_idle();
          wait_cycles(2 * ITAG_MARGIN);
          check_itag_busy("both answered, mark gone");
        end else begin
          wait_idle();
          send_icpl(32'd1 << t1, 1, cycle + 1);
          wait_cycles(2 * ITAG_MARGIN);
          check_itag_busy("one of two answered");
          send_icpl(32'd1 << t2, 1, cycle + 1);
          wait_cycles(2 * ITAG_MARGIN);
          check_itag_busy("both answered");
        end
        auto_icpl = 1;
      end

      // F: one page under two PASIDs; the second command is queued while the first waits on ireq_ready, and
      // translations of both PASIDs enter flight meanwhile
      begin
        logic [51:0] vpn;
        int pa;
        int pb;
        int n0;
        vpn = rnd52();
        pa = map_page(F_A, vpn, 20'h1a1a1, 0, 6'b001111, -1, cycle + 1);
        pb = map_page(F_A, vpn, 20'h2b2b2, 0, 6'b001111, -1, cycle + 1);
        wait_fills();
        wait_idle();
        n0 = ireq_count;
        set_ireq_ready(0);
        invalidate(vpn, pages[pa].pasid, 1, 0);
        wait_ireq_valid();
        invalidate(vpn, pages[pb].pasid, 1, 0);
        for (int k = 0; k < 8; k++) begin
          send(page_rwx(pa), cycle + 2 + 3 * k);
          send(page_rwx(pb), cycle + 3 + 3 * k);
        end
        wait_cycles(40);
        set_ireq_ready(-1);
        wait_ireq_xfers(n0 + 2);
        wait_idle();
      end

      // G: as F, but hits of both PASIDs enter flight one a cycle while the first invalidation is transferred and
      // the second is allocated and compared right behind it
      for (int round = 0; round < 4; round++) begin
        logic [51:0] vpn;
        int pa;
        int pb;
        int n0;
        longint t0;
        vpn = rnd52();
        pa = map_page(F_A, vpn, 20'h4d4d4 ^ 20'(round), 0, 6'b001111, -1, cycle + 1);
        pb = map_page(F_A, vpn, 20'h5e5e5 ^ 20'(round), 0, 6'b001111, -1, cycle + 1);
        wait_fills();
        wait_idle();
        n0 = ireq_count;
        set_ireq_ready(0);
        invalidate(vpn, pages[pa].pasid, 1, 0);
        wait_ireq_valid();
        invalidate(vpn, pages[pb].pasid, 1, 0);
        t0 = cycle + 2;
        for (int k = 0; k < 48; k++)
          send(page_rwx(((k + round) % 2) ? pb : pa), t0 + k);
        wait_until(t0 + 6 + 2 * round);
        set_ireq_ready(-1);
        wait_ireq_xfers(n0 + 2);
        wait_idle();
        $display("invalidate G: transfers at %0d and %0d, ireq_valid of the second from %0d, hits from %0d to %0d",
                 model.uses[model.uses.size() - 2].t_xfer, model.uses[model.uses.size() - 1].t_xfer,
                 model.uses[model.uses.size() - 1].t_rise, t0 + 1, t0 + 48);
      end

      offered_sweep();
      race_pair();
      check_counters("invalidate");
      set_inject(0);
      entry_sweep();
      late_sweep();
      order_figures();
    endtask

    // OFFERED COMPLETION AND THE COMPARE
    // An undelayed hit X of page P waits on tcpl_ready low from its acceptance to 20 cycles after the command for P.
    // The command's write moves a cycle at a time from 8 cycles before X's acceptance to 14 after, so the compare
    // passes X's lookup, its build cycle and its offer. Hits of P follow X every three cycles.
    task offered_sweep();
      int n_cleared;
      int n_kept;
      int n_early;
      n_cleared = 0;
      n_kept = 0;
      n_early = 0;
      for (int j = -8; j <= 14; j++) begin
        int p;
        longint a;
        longint stall_to;
        logic [15:0] tag_x;
        logic [15:0] tags_y[$];
        txn_c x;
        inv_c u;
        p = rwx_page(F_A, (j + 8) % 8);
        wait_fills();
        wait_idle();
        inv_setup(pages[p].vpn, pages[p].pasid, 1, 0);
        @(posedge cfg_clk);
        a = cycle + 30 + (j & 1);
        stall_to = a + ((j > HIT_LATENCY) ? j : HIT_LATENCY) + 24;
        tag_x = next_tag;
        send(page_rwx(p), a - 1);
        for (int k = 0; k < 12; k++) begin
          tags_y.push_back(next_tag);
          send(page_rwx(p), a + 1 + 3 * k);
        end
        fork
          tcpl_stall(a, stall_to);
          inv_command_at(a + j);
        join
        wait_idle();

        x = model.last_of_tag[int'(tag_x)];
        u = last_command();
        model.checks += 4;
        if (x.a != a || u == null || u.t_cmd != a + j)
          bench_fail($sformatf("offered sweep %0d: X accepted at %0d, command at %0d, planned %0d and %0d", j, x.a,
                               u == null ? -1 : u.t_cmd, a, a + j));
        else begin
          $display("offered sweep: command at X+%0d, X offered at X+%0d with RWX=%b and left at X+%0d, ireq_valid at X+%0d, transfer at X+%0d",
                   j, x.v - a, x.cpl[50:48], x.c - a, u.t_rise - a, u.t_xfer - a);
          if (x.a + 2 > u.t_xfer)
            n_early++;
          else if (x.cpl[50:48] == 3'b000)
            n_cleared++;
          else if (x.cpl[50:48] == 3'b111) begin
            n_kept++;
            // the offered completion stays as it is and holds ireq_valid back
            if (u.t_rise <= x.c || u.t_rise < u.t_cmd + 20)
              bench_fail($sformatf("offered sweep %0d: ireq_valid rose at %0d while tag %0h was offered from %0d to %0d with RWX set",
                                   j, u.t_rise, tag_x, x.v, x.c));
          end else
            bench_fail($sformatf("offered sweep %0d: tag %0h left with RWX=%b", j, tag_x, x.cpl[50:48]));
          if (u.t_cmd > x.v && x.cpl[50:48] != 3'b111)
            bench_fail($sformatf("offered sweep %0d: tag %0h offered at %0d changed by the command written at %0d (RWX=%b)",
                                 j, tag_x, x.v, u.t_cmd, x.cpl[50:48]));
          foreach (tags_y[k]) begin
            txn_c y;
            y = model.last_of_tag[int'(tags_y[k])];
            model.checks++;
            if (y.a + 2 <= u.t_xfer && y.cpl[50:48] != 3'b000)
              bench_fail($sformatf("offered sweep %0d: tag %0h in flight from %0d left at %0d with RWX=%b, ITag %0d of its page written at %0d and transferred at %0d",
                                   j, tags_y[k], y.a + 2, y.c, y.cpl[50:48], u.itag, u.t_cmd, u.t_xfer));
          end
        end
      end
      $display("offered sweep: X cleared %0d times, offered unchanged %0d times, out of range %0d times", n_cleared,
               n_kept, n_early);
      model.checks++;
      if (n_cleared == 0 || n_kept == 0)
        bench_fail("offered sweep: the command never fell both before and after the offer of X");
    endtask

    // TWO RACES BEHIND A SLOW IREQ_READY
    // Consecutive sequence numbers race with D = 16 on two pages while ireq_ready is low for 40 cycles from the first
    // ireq_valid. Each race completion waits for its own invalidation, whose transfers keep the request order.
    // Further hits of the first page come in while its invalidation is presented.
    task race_pair();
      int s;
      int p[2];
      logic [15:0] tags[2];
      txn_c x[2];
      inv_c u[2];
      longint t_first;
      for (int k = 0; k < 2; k++)
        p[k] = rwx_page(F_A, 1 + 4 * k);
      wait_fills();
      wait_idle();
      s = model.seq_next;
      for (int k = 0; k < 2; k++)
        sch_program((s + k) % 256, make_sched(1, ACT_RACE, 0, 16, 0, 0, 0, 0, 0, 0));
      set_ireq_ready(0);
      for (int k = 0; k < 2; k++) begin
        tags[k] = next_tag;
        send(page_rwx(p[k]), cycle + 2 + k);
      end
      wait_ireq_valid();
      t_first = cycle;
      // hits of the first page enter flight while its race invalidation is presented
      for (int k = 0; k < 6; k++)
        send(page_rwx(p[0]), t_first + 2 + 4 * k);
      wait_until(t_first + 37);
      set_ireq_ready(1);
      set_ireq_ready(-1);
      for (int k = 0; k < 2; k++)
        wait_completed(tags[k], x[k]);
      wait_idle();

      for (int k = 0; k < 2; k++) begin
        race_ahead_check(x[k], "race pair");
        u[k] = (x[k].race_inv >= 0) ? model.find_inv(x[k].race_inv) : null;
      end
      model.checks += 4;
      if (u[0] == null || u[1] == null || x[1].a != x[0].a + 1)
        bench_fail($sformatf("race pair: requests accepted at %0d and %0d, race invalidations %0s and %0s", x[0].a, x[1].a,
                             u[0] == null ? "missing" : "seen", u[1] == null ? "missing" : "seen"));
      else begin
        $display("race pair: accepted at %0d and %0d, ireq_valid from %0d, transfers at %0d and %0d, completions at %0d and %0d",
                 x[0].a, x[1].a, t_first, u[0].t_xfer, u[1].t_xfer, x[0].c, x[1].c);
        if (u[0].t_xfer != t_first + 40 || u[1].t_xfer <= u[0].t_xfer)
          bench_fail($sformatf("race pair: Invalidate Requests transferred at %0d and %0d, the first expected at %0d",
                               u[0].t_xfer, u[1].t_xfer, t_first + 40));
        if (u[1].itag != (u[0].itag + 1) % 32)
          bench_fail($sformatf("race pair: ITags %0d and %0d, not in turn", u[0].itag, u[1].itag));
        for (int k = 0; k < 2; k++) begin
          longint from;
          int others;
          from = x[k].a + 16;
          if (u[k].t_xfer > from)
            from = u[k].t_xfer;
          others = (x[1 - k].c > from && x[1 - k].c < x[k].c) ? 1 : 0;
          if (x[k].c > from + RELEASE_SLACK + others)
            bench_fail($sformatf("race pair: tag %0h left at %0d, its bound from %0d is %0d", tags[k], x[k].c, from,
                                 from + RELEASE_SLACK + others));
        end
      end
      for (int k = 0; k < 2; k++)
        sch_program((s + k) % 256, make_sched(1, ACT_HOLD, 0, 120, 1, F_HOLD, 0, 0, 0, 0));
    endtask

    // EVERY IN-FLIGHT ENTRY
    // Long holds fill the table one at a time. Between two holds a request has its Invalidate Request transferred
    // two or three cycles after its acceptance, and two races run back to back. Once the table is full the holds
    // leave in turn, and each time requests are served with a single entry free before a new hold takes it. A core
    // reset ends the sweep with every entry in use and marked.
    task entry_sweep();
      int n_entries;
      int hold_d;
      int hp;
      int ap[4];
      int rp[2];
      int sole;
      logic [31:0] hi;
      logic [15:0] tag;
      txn_c holds[$];
      txn_c x;
      longint t_start;
      n_entries = inflight_entries;
      hold_d = 110 * n_entries;     // outlasts the fill below
      ctx_value[F_RACE] = make_ctx(1, 1, 1, 1, 11'h5b1, 20'h0aaaa);
      ctx_program(F_RACE, ctx_value[F_RACE]);
      hi = rnd();
      for (int k = 0; k < 4; k++)
        ap[k] = map_page(F_A, vpn_in_set({hi, 9'(400 + k), 11'd0}, fresh_set(k), seed_of(F_A)), 20'h3a3a3, 0,
                         6'b001111, -1, cycle + 1);
      for (int k = 0; k < 2; k++)
        rp[k] = map_page(F_RACE, vpn_in_set(rnd52(), fresh_set(4 + k), seed_of(F_RACE)), rnd(), 0, 6'b001111, -1,
                         cycle + 1);
      hp = map_page(F_HOLD, vpn_in_set(rnd52(), fresh_set(6), seed_of(F_HOLD)), rnd(), 0, 6'b001111, -1, cycle + 1);
      wait_fills();

      // sequence numbers 3 mod 4 hold F_HOLD, the others race F_RACE
      for (int s = 0; s < 256; s++)
        if (s % 4 != 3)
          sch_program(s, make_sched(1, ACT_RACE, 0, 2, 1, F_RACE, 0, 0, 0, 0));
      for (int s = 3; s < 256; s += 4)
        sch_program(s, make_sched(1, ACT_HOLD, 0, hold_d, 1, F_HOLD, 0, 0, 0, 0));
      set_inject(1);
      auto_icpl = 1;
      auto_cc = 1;
      wait_idle();
      while (model.seq_next % 4 != 0) begin
        tag = next_tag;
        send(page_rwx(ap[0]), cycle + 2);
        wait_completed(tag, x);
      end

      // fill
      t_start = cycle;
      for (int e = 0; e < n_entries; e++) begin
        int k;
        int a;
        longint nb;
        logic [15:0] race_tags[2];
        inv_c u;
        k = 2 + e % 2;
        a = ap[e % 4];
        set_ireq_ready(0);
        invalidate(pages[a].vpn, pages[a].pasid, 1, 0);
        wait_ireq_valid();
        wait_cycles(3);
        nb = cycle + 4;
        tag = next_tag;
        send(page_rwx(a), nb);
        wait_until(nb + k - 2);
        set_ireq_ready(1);
        set_ireq_ready(-1);
        wait_completed(tag, x);
        u = model.uses[model.uses.size() - 1];
        model.checks += 2;
        if (x.a != nb + 1 || u.t_xfer != x.a + k)
          bench_fail($sformatf("entry sweep %0d: accepted at %0d, Invalidate Request transferred at %0d, planned %0d and %0d",
                               e, x.a, u.t_xfer, nb + 1, nb + 1 + k));
        if (x.cpl[50:48] != 3'b000)
          bench_fail($sformatf("entry sweep %0d: tag %0h in flight from %0d left with RWX=%b after ITag %0d transferred at %0d",
                               e, tag, x.a + 2, x.cpl[50:48], u.itag, u.t_xfer));
        for (int q = 0; q < 2; q++) begin
          race_tags[q] = next_tag;
          send(page_rwx(rp[q]), cycle + 2);
        end
        for (int q = 0; q < 2; q++) begin
          wait_completed(race_tags[q], x);
          race_ahead_check(x, $sformatf("entry sweep %0d", e));
        end
        tag = next_tag;
        send(page_rwx(hp), cycle + 2);
        wait_accepted(tag, x);
        holds.push_back(x);
        model.checks++;
        if (!x.maybe_held)
          bench_fail($sformatf("entry sweep %0d: sequence number %0d does not hold", e, x.seq));
        wait_cycles(4);
      end
      $display("entry sweep: %0d entries filled in %0d cycles", n_entries, cycle - t_start);
      rd_check(A_STATUS, {24'd0, 8'(n_entries)}, 32'h0001_00ff, "STATUS with every entry held");

      // drain
      sole = 0;
      for (int j = 0; j < n_entries; j++) begin
        while (!holds[j].done)
          @(posedge clk);
        do begin
          tag = next_tag;
          send(page_rwx(ap[j % 4]), cycle + 2);
          wait_completed(tag, x, 4 * hold_d);
          model.checks++;
          if (x.v - x.a > LATENCY_BOUND)
            bench_fail($sformatf("entry sweep: tag %0h accepted at %0d with the entry of tag %0h free, tcpl_valid after %0d cycles",
                                 tag, x.a, holds[j].req[15:0], x.v - x.a));
          if (j + 1 == n_entries || holds[j + 1].c > x.c)
            sole++;
        end while (model.seq_next % 4 != 3);
        tag = next_tag;
        send(page_rwx(hp), cycle + 2);
        wait_accepted(tag, x);
        model.checks++;
        if (!x.maybe_held)
          bench_fail($sformatf("entry sweep: sequence number %0d does not hold", x.seq));
      end
      $display("entry sweep: %0d requests served with a single entry free, %0d cycles in all", sole, cycle - t_start);

      // every entry marked when the core reset comes; afterwards each ITag is used again and must free
      begin
        int n0;
        n0 = ireq_count;
        invalidate(pages[hp].vpn, pages[hp].pasid, 1, 0);
        wait_ireq_xfers(n0 + 1);
        wait_cycles(4);
      end
      core_reset(2, 0);
      wait_cycles(4);
      rd_check(A_STATUS, 0, 32'h0003_0fff, "STATUS after the reset that ended the entry sweep");
      rd_check(A_ITAG_BUSY, 0, '1, "ITAG_BUSY after the reset that ended the entry sweep");
      begin
        int n0;
        n0 = ireq_count;
        for (int k = 0; k < 32; k++)
          invalidate({pages[hp].vpn[51:20], 20'(k)}, 20'h0f0f0, 1, 0);
        wait_ireq_xfers(n0 + 32);
        wait_cycles(auto_delay_max + 2 * ITAG_MARGIN);
        check_itag_busy("every ITag used once after the reset that ended the entry sweep");
      end
    endtask

    // No invalidation waiting or presented, with held translations left in flight.
    task wait_presenter_idle(input int limit = 2000);
      int n;
      n = 0;
      while ((treq_q.size() || treq_valid === 1'b1 || model.pending_commands() || model.ireq_now != null) && n < limit) begin
        @(posedge clk);
        n++;
      end
      if (n >= limit)
        bench_fail($sformatf("presenter not idle after %0d cycles", limit));
      wait_cycles(4);
    endtask

    // HITS ENTERING FLIGHT AROUND THE FIRST IREQ_VALID, ON EVERY IN-FLIGHT ENTRY
    // Long holds take the entries one at a time. Before each hold, ten hits of one page enter flight from three
    // cycles before to one cycle after the first ireq_valid of an invalidation of that page, which is transferred
    // in that cycle. Hits under the invalidated PASID and under another PASID alternate. Those in flight by the
    // transfer must leave with R, W and X cleared, and the others unchanged. A core reset ends the sweep.
    task late_sweep();
      int n_entries;
      int hold_d;
      int pm;
      int po;
      int hp;
      int reached;
      logic [51:0] vpn;
      logic [15:0] tag;
      txn_c x;
      longint t_start;
      n_entries = inflight_entries;
      hold_d = 600 * n_entries;     // outlasts the sweep
      if (hold_d > 65535)
        hold_d = 65535;
      contexts(0);
      ctx_program(F_HOLD, ctx_value[F_HOLD]);
      vpn = vpn_in_set(rnd52(), fresh_set(2), seed_of(F_A));
      pm = map_page(F_A, vpn, 20'h1d1d1, 0, 6'b001111, -1, cycle + 1);
      po = map_page(F_A, vpn, 20'h2e2e2, 0, 6'b001111, -1, cycle + 1);
      hp = map_page(F_HOLD, vpn_in_set(rnd52(), fresh_set(6), seed_of(F_HOLD)), 20'h3f3f3, 0, 6'b001111, -1, cycle + 1);
      wait_fills();
      sch_all(make_sched(1, ACT_HOLD, 0, hold_d, 1, F_HOLD, 0, 0, 0, 0));
      set_inject(1);
      auto_icpl = 1;
      auto_cc = 1;
      inv_setup(vpn, pages[pm].pasid, 1, 0);
      wait_idle();
      wait_itags_free();

      t_start = cycle;
      reached = 0;
      for (int e = 0; e < n_entries; e++) begin
        int late[2];
        late = '{0, 0};
        rd_check(A_STATUS, {24'd0, 8'(e)}, 32'h0000_00ff, $sformatf("late sweep %0d: STATUS", e));
        for (int k = 0; k < 10; k++) begin
          bit same;
          longint t;
          longint rel;
          inv_c u;
          same = (k % 2 == 0);
          wait_presenter_idle();
          @(posedge cfg_clk);
          t = cycle + 10;
          tag = next_tag;
          send(page_rwx(same ? pm : po), t + 6 + k / 2);
          inv_command_at(t);
          wait_completed(tag, x);
          wait_presenter_idle();
          u = last_command();
          model.checks += 2;
          if (x == null || u == null || u.t_xfer == NEVER) begin
            bench_fail($sformatf("late sweep %0d: hit or Invalidate Request missing", e));
            continue;
          end
          rel = x.a + 2 - u.t_rise;
          if (rel == -1 && u.t_xfer == u.t_rise)
            late[same ? 0 : 1]++;
          if (same && x.a + 2 <= u.t_xfer && x.c >= u.t_rise && x.cpl[50:48] != 3'b000)
            bench_fail($sformatf("late sweep %0d: tag %0h in flight from %0d left at %0d with RWX=%b, ITag %0d presented at %0d and transferred at %0d",
                                 e, x.req[15:0], x.a + 2, x.c, x.cpl[50:48], u.itag, u.t_rise, u.t_xfer));
          if (!same && x.cpl[50:48] != 3'b111)
            bench_fail($sformatf("late sweep %0d: tag %0h under another PASID in flight from %0d left with RWX=%b, ITag %0d presented at %0d",
                                 e, x.req[15:0], x.a + 2, x.cpl[50:48], u.itag, u.t_rise));
        end
        model.checks++;
        if (late[0] == 0 || late[1] == 0)
          bench_fail($sformatf("late sweep %0d: no hit of each PASID entered flight in the cycle before ireq_valid rose (%0d and %0d)",
                               e, late[0], late[1]));
        else
          reached++;
        if (e + 1 < n_entries) begin
          tag = next_tag;
          send(page_rwx(hp), cycle + 2);
          wait_accepted(tag, x);
          model.checks++;
          if (x != null && !x.maybe_held)
            bench_fail($sformatf("late sweep %0d: the hold of tag %0h does not hold", e, tag));
        end
      end
      $display("late sweep: %0d of %0d entries with hits entering flight the cycle before ireq_valid, %0d cycles",
               reached, n_entries, cycle - t_start);
      wait_itags_free();
      core_reset(2, 0);
      wait_cycles(4);
      rd_check(A_STATUS, 0, 32'h0003_0fff, "STATUS after the reset that ended the late sweep");
    endtask

    // ITAGS
    task issue(input logic [51:0] vpn, input int order = 0);
      int n0;
      n0 = ireq_count;
      invalidate(vpn, 20'hfeeed, 1, order);
      wait_ireq_xfers(n0 + 1);
    endtask

    task test_itag();
      int t;
      int n0;
      int s;
      int p;
      logic [31:0] d;
      logic [1:0] resp;
      contexts(0);
      page_pool(16);
      p = rwx_page(F_A, 1);
      wait_fills();
      auto_icpl = 0;

      // a completion count of 3
      issue(rnd52());
      t = last_itag();
      model.checks++;
      if (t != 0)
        bench_fail($sformatf("first ITag after reset is %0d, expected 0", t));
      send_icpl(32'd1 << t, 3, cycle + 2);
      send_icpl(32'd1 << t, 3, cycle + 6);
      wait_cycles(2 * ITAG_MARGIN);
      check_itag_busy("two of three completions");
      send_icpl(32'd1 << t, 3, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      check_counters("three of three completions");

      // CC of 0 means 8
      issue(rnd52());
      t = last_itag();
      for (int k = 0; k < 7; k++)
        send_icpl(32'd1 << t, 8, cycle + 2 + 3 * k);
      wait_cycles(2 * ITAG_MARGIN + 24);
      check_itag_busy("seven of eight completions");
      send_icpl(32'd1 << t, 8, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      check_itag_busy("eight of eight completions");

      // one completion answering three ITags
      issue(rnd52());
      issue(rnd52());
      issue(rnd52());
      send_icpl(32'h7 << (last_itag() - 2), 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      check_counters("vector of three");

      // a duplicate after the ITag is free, and bits of ITags never issued
      issue(rnd52());
      t = last_itag();
      send_icpl(32'd1 << t, 1, cycle + 2);
      send_icpl(32'd1 << t, 1, cycle + 2 + 3 * ITAG_MARGIN);
      send_icpl(32'h0030_0000, 1, cycle + 4 + 3 * ITAG_MARGIN);
      wait_cycles(6 * ITAG_MARGIN);
      check_counters("duplicate and unexpected");

      // ITags are taken in turn even when lower ones are free, and wrap
      auto_icpl = 1;
      while (last_itag() != 31)
        issue(rnd52());
      issue(rnd52());
      model.checks++;
      if (last_itag() != 0)
        bench_fail($sformatf("ITag after 31 is %0d, expected 0", last_itag()));
      wait_cycles(2 * ITAG_MARGIN);

      // a late completion while the ITag is allocated but not yet issued counts as unexpected
      auto_icpl = 0;
      set_ireq_ready(0);
      invalidate(rnd52(), 20'hfeeed, 1, 0);
      wait_ireq_valid();
      t = ireq_data[4:0];
      send_icpl(32'd1 << t, 1, cycle + 2);
      wait_cycles(8);
      set_ireq_ready(-1);
      wait_cycles(2 * ITAG_MARGIN);
      check_counters("late completion before the issue");
      send_icpl(32'd1 << t, 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      check_counters("completion after the issue");

      // duplicates while a translation holds the mark: the ITag frees when the mark goes
      s = model.seq_next;
      sch_program(s, make_sched(1, ACT_HOLD, 0, 200, 0, 0, 0, 0, 0, 0));
      sch_program((s + 1) % 256, make_sched(1, ACT_RACE, 0, 40, 0, 0, 0, 0, 0, 0));
      set_inject(1);
      send(rwx_req(p), cycle + 2);
      wait_cycles(6);
      n0 = ireq_count;
      invalidate(pages[p].vpn, pages[p].pasid, 1, 0);
      wait_ireq_xfers(n0 + 1);
      t = last_itag();
      send_icpl(32'd1 << t, 1, cycle + 2);
      send_icpl(32'd1 << t, 1, cycle + 8);
      wait_cycles(2 * ITAG_MARGIN);
      check_itag_busy("count met twice, mark held");
      wait_idle();
      wait_cycles(2 * ITAG_MARGIN);
      check_counters("mark gone");

      // a race with ITags free takes the next one ahead of the queue
      send(rwx_req(p), cycle + 2);
      wait_ireq_xfers(ireq_count + 1);
      send_icpl(32'd1 << last_itag(), 1, cycle + 2);
      wait_idle();
      set_inject(0);

      // every ITag busy, then the command queue full
      wait_cycles(2 * ITAG_MARGIN);
      n0 = ireq_count;
      for (int k = 0; k < 32; k++)
        invalidate(rnd52(), 20'hfeeed, 1, 0);
      wait_ireq_xfers(n0 + 32);
      rd_check(A_ITAG_BUSY, 32'hffff_ffff, '1, "ITAG_BUSY with 32 outstanding");
      for (int k = 0; k < 8; k++)
        invalidate(rnd52(), 20'hfeed0 + k, 1, k);
      wait_cycles(8);
      rd_check(A_STATUS, 32'h0000_0800, 32'h0000_0f00, "STATUS queue count with the command queue full");
      invalidate(rnd52(), 20'hdead0, 1, 0, SLVERR);
      invalidate(rnd52(), 20'hdead1, 1, 0, SLVERR);

      // a race with no ITag free is dropped
      s = model.seq_next;
      sch_program(s, make_sched(1, ACT_RACE, 0, 30, 0, 0, 0, 0, 0, 0));
      set_inject(1);
      send(rwx_req(p), cycle + 2);
      wait_cycles(80);
      check_counters("race dropped");
      set_inject(0);

      // free ITags one at a time in a scattered order; each lets one queued command go
      n0 = ireq_count;
      for (int k = 0; k < 8; k++) begin
        int f;
        f = (k * 13 + 5) % 32;
        send_icpl(32'd1 << f, 1, cycle + 2);
        wait_ireq_xfers(n0 + k + 1);
        model.checks++;
        if (last_itag() != f)
          bench_fail($sformatf("queued command took ITag %0d, the only free one is %0d", last_itag(), f));
      end
      rd_check(A_STATUS, 32'h0, 32'h0000_0f00, "STATUS queue count after draining");
      auto_icpl = 1;
      send_icpl(32'hffff_ffff, 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      wait_itags_free();
      check_counters("itag end");
      itag_reuse();
      entry_marks();
      order_figures();
    endtask

    // ITAG REUSE
    task read_counts(output logic [31:0] unexpected, output logic [31:0] retired, output logic [31:0] busy);
      rd(A_UNEXPECTED, unexpected);
      rd(A_RETIRED, retired);
      rd(A_ITAG_BUSY, busy);
    endtask

    task expect_counts(input string what, input logic [31:0] unexpected, input logic [31:0] retired,
                       input int itag, input bit busy);
      logic [31:0] u;
      logic [31:0] r;
      logic [31:0] b;
      read_counts(u, r, b);
      expect_eq(u, unexpected, 32'h0000_ffff, {what, ": UNEXPECTED_COUNT"});
      expect_eq(r, retired, '1, {what, ": RETIRED_COUNT"});
      expect_eq(b, {31'd0, busy} << itag, 32'd1 << itag, $sformatf("%s: ITAG_BUSY bit %0d", what, itag));
    endtask

    // Answers held back or sent twice, and ITags that come round again. Every answer here is sent by the test.
    task itag_reuse();
      int t;
      int s;
      int p;
      int n0;
      logic [31:0] unexpected0;
      logic [31:0] retired0;
      logic [31:0] busy;
      logic [15:0] tag;
      txn_c x;
      longint t_read;
      logic [51:0] vpn;
      vpn = rnd52();
      p = rwx_page(F_A, 6);
      wait_fills();
      auto_icpl = 1;
      auto_cc = 1;
      wait_idle();
      wait_itags_free();
      auto_icpl = 0;

      // count past the target: a race held for 30 cycles, answered twice with CC 1 before its release
      s = model.seq_next;
      sch_program(s, make_sched(1, ACT_RACE, 0, 30, 0, 0, 0, 0, 0, 0));
      set_inject(1);
      read_counts(unexpected0, retired0, busy);
      n0 = ireq_count;
      tag = next_tag;
      send(page_rwx(p), cycle + 2);
      wait_ireq_xfers(n0 + 1);
      t = last_itag();
      send_icpl(32'd1 << t, 1, cycle + 1);
      send_icpl(32'd1 << t, 1, cycle + 3);
      wait_accepted(tag, x);
      wait_cycles(5);
      rd(A_ITAG_BUSY, busy);
      t_read = cycle;
      model.checks += 2;
      if (x.done || icpl_q.size())
        bench_fail($sformatf("count past the target: ITAG_BUSY read at %0d, answers %0s, race completion %0s", cycle,
                             icpl_q.size() ? "still to send" : "in", x.done ? "gone" : "held"));
      if (busy[t] !== 1'b1)
        bench_fail($sformatf("count past the target: ITAG_BUSY %h at %0d, ITag %0d free while the race of tag %0h accepted at %0d still holds its mark",
                             busy, cycle, t, tag, x.a));
      wait_completed(tag, x);
      $display("count past the target: race accepted at %0d, ITag %0d transferred at %0d, ITAG_BUSY read by %0d, completion at %0d",
               x.a, t, model.uses[model.uses.size() - 1].t_xfer, t_read, x.c);
      wait_cycles(ITAG_MARGIN);
      expect_counts("count 2 of target 1, completion gone", unexpected0, retired0 + 1, t, 0);
      check_counters("count past the target");
      sch_program(s, '0);
      set_inject(0);

      // ITag t comes round again after a count past the target, and ITag t + 1 after a plain answer: neither is
      // free before its own answer
      auto_icpl = 1;
      for (int k = 0; k < 31; k++)
        issue(vpn);
      wait_cycles(auto_delay_max + 2 * ITAG_MARGIN);
      auto_icpl = 0;
      read_counts(unexpected0, retired0, busy);
      issue(vpn);
      issue(vpn);
      model.checks++;
      if (last_itag() != (t + 1) % 32)
        bench_fail($sformatf("ITags %0d and %0d taken, expected %0d and %0d", model.uses[model.uses.size() - 2].itag,
                             last_itag(), t, (t + 1) % 32));
      wait_cycles(50);
      expect_counts("answers held 50 cycles after a count past the target", unexpected0, retired0, t, 1);
      expect_counts("answers held 50 cycles after a plain answer", unexpected0, retired0, (t + 1) % 32, 1);
      send_icpl((32'd1 << t) | (32'd1 << ((t + 1) % 32)), 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      expect_counts("both answered", unexpected0, retired0 + 2, t, 0);
      check_counters("target before the first completion");

      // ITag 0: its first use answered, then the same answer again while it is free, while it is allocated and not
      // yet issued, and while its next use waits for its own answer, which it then retires
      auto_icpl = 1;
      while (last_itag() != 31)
        issue(vpn);
      wait_cycles(auto_delay_max + 2 * ITAG_MARGIN);
      auto_icpl = 0;
      issue(vpn);
      model.checks++;
      if (last_itag() != 0)
        bench_fail($sformatf("ITag %0d taken after 31, expected 0", last_itag()));
      read_counts(unexpected0, retired0, busy);
      send_icpl(32'd1, 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      expect_counts("ITag 0 answered", unexpected0, retired0 + 1, 0, 0);
      send_icpl(32'd1, 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      expect_counts("ITag 0 answered again while free", unexpected0 + 1, retired0 + 1, 0, 0);
      auto_icpl = 1;
      for (int k = 0; k < 31; k++)
        issue(vpn);
      wait_cycles(auto_delay_max + 2 * ITAG_MARGIN);
      auto_icpl = 0;
      read_counts(unexpected0, retired0, busy);
      set_ireq_ready(0);
      invalidate(vpn, 20'hfeeed, 1, 0);
      wait_ireq_valid();
      model.checks++;
      if (ireq_data[4:0] !== 5'd0)
        bench_fail($sformatf("ireq presents ITag %0d, expected 0 after 32 more invalidations", ireq_data[4:0]));
      send_icpl(32'd1, 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      expect_counts("old answer while ITag 0 is allocated", unexpected0 + 1, retired0, 0, 1);
      set_ireq_ready(-1);
      wait_ireq_xfers(ireq_count + 1);
      wait_cycles(50);
      expect_counts("ITag 0 issued again, no answer", unexpected0 + 1, retired0, 0, 1);
      // the old answer once more: it counts toward the new use and frees it
      send_icpl(32'd1, 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      expect_counts("old answer after ITag 0 was issued again", unexpected0 + 1, retired0 + 1, 0, 0);
      // the device's own answer to the new use then finds ITag 0 free
      send_icpl(32'd1, 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      expect_counts("own answer after the old one", unexpected0 + 2, retired0 + 1, 0, 0);
      check_counters("ITag 0 used again");

      // held translations that enter flight in every entry while an invalidation of another page is presented never
      // hold its ITag
      s = model.seq_next;
      for (int k = 0; k < inflight_entries; k++)
        sch_program((s + k) % 256, make_sched(1, ACT_HOLD, 0, 400, 0, 0, 0, 0, 0, 0));
      set_inject(1);
      set_ireq_ready(0);
      invalidate(rnd52(), 20'hfeeed, 1, 0);
      wait_ireq_valid();
      for (int k = 0; k < inflight_entries; k++)
        send(any_page_req(random_page()), cycle + 2 + k);
      wait_cycles(inflight_entries + 12);
      set_ireq_ready(-1);
      wait_ireq_xfers(ireq_count + 1);
      t = last_itag();
      send_icpl(32'd1 << t, 1, cycle + 2);
      wait_cycles(2 * ITAG_MARGIN);
      check_itag_busy("every entry held by a translation of another page");
      wait_idle();
      for (int k = 0; k < inflight_entries; k++)
        sch_program((s + k) % 256, '0);
      set_inject(0);
      auto_icpl = 1;
    endtask

    // MARKS ON EVERY ENTRY
    // First one invalidation marks a held translation in every entry. Then, in each round, one translation for every
    // entry waits behind tcpl_ready low and each ITag marks a single one of them. Over the rounds every ITag is carried
    // alone by the first translation of every group of eight.
    task entry_marks();
      int n_entries;
      int groups;
      int tp[$];
      int n0;
      int itag;
      int s;
      logic [31:0] hi;
      logic [31:0] d;
      logic [19:0] pasid;
      logic [19:0] other;
      logic [15:0] tags[$];
      longint t0;
      txn_c x;
      n_entries = inflight_entries;
      groups = (n_entries + 7) / 8;
      pasid = 20'h5a5a5;
      other = 20'h3c3c3;
      hi = rnd();
      ctx_program(F_HOLD, ctx_value[F_HOLD]);
      while (tp.size() < n_entries) begin
        int set;
        set = fresh_set(tp.size() % 8);
        for (int w = 0; w < 4 && tp.size() < n_entries; w++)
          tp.push_back(map_page(F_HOLD, vpn_in_set({hi, 9'(tp.size()), 11'd0}, set, seed_of(F_HOLD)), pasid, 0,
                                6'b001111, w, cycle + 1));
      end
      wait_fills();
      auto_icpl = 1;
      auto_cc = 1;
      wait_idle();
      wait_itags_free();

      // one ITag over every entry
      s = model.seq_next;
      for (int j = 0; j < n_entries; j++)
        sch_program((s + j) % 256, make_sched(1, ACT_HOLD, 0, 400 + 2 * n_entries, 0, 0, 0, 0, 0, 0));
      set_inject(1);
      t0 = cycle + 2;
      for (int j = 0; j < n_entries; j++) begin
        tags.push_back(next_tag);
        send(make_req(next_tag++, F_HOLD, pasid, 1, 1, 1, 0, pages[tp[j]].vpn, rnd()), t0 + j);
      end
      wait_accepted(tags[n_entries - 1], x);
      wait_cycles(4);
      n0 = ireq_count;
      invalidate(rnd52(), 20'h00000, 0, 63);
      wait_ireq_xfers(n0 + 1);
      itag = last_itag();
      wait_cycles(auto_delay_max + 2 * ITAG_MARGIN);
      rd(A_ITAG_BUSY, d);
      model.checks++;
      if (d[itag] !== 1'b1)
        bench_fail($sformatf("ITag %0d free while %0d held translations carry its mark", itag, n_entries));
      foreach (tags[j]) begin
        wait_completed(tags[j], x, 2000);
        model.checks++;
        if (x != null && x.cpl[50:48] != 3'b000)
          bench_fail($sformatf("held translation %0d of %0d (tag %0h) left with RWX=%b under the mark of ITag %0d", j,
                               n_entries, tags[j], x.cpl[50:48], itag));
      end
      set_inject(0);
      wait_cycles(2 * ITAG_MARGIN);
      check_itag_busy("every entry marked, every translation gone");

      // each ITag held by one entry
      for (int r = 0; r < groups; r++) begin
        int first;
        wait_idle();
        wait_itags_free();
        set_tcpl_ready(0);
        tags.delete();
        t0 = cycle + 2;
        for (int j = 0; j < n_entries; j++) begin
          tags.push_back(next_tag);
          send(make_req(next_tag++, F_HOLD, other, 1, 0, 0, 0, pages[tp[j]].vpn, rnd()), t0 + j);
        end
        wait_accepted(tags[n_entries - 1], x);
        wait_cycles(4);
        first = (model.last_itag + 1) % 32;
        n0 = ireq_count;
        for (int k = 0; k < 32; k++) begin
          int i;
          i = (first + k) % 32;
          invalidate(pages[tp[8 * ((i / 8 + r) % groups)]].vpn, other, 1, 0);
        end
        wait_ireq_xfers(n0 + 32);
        for (int k = 0; k < 32; k++) begin
          model.checks++;
          if (model.uses[model.uses.size() - 32 + k].itag != (first + k) % 32)
            bench_fail($sformatf("mark round %0d: invalidation %0d took ITag %0d, expected %0d", r, k,
                                 model.uses[model.uses.size() - 32 + k].itag, (first + k) % 32));
        end
        wait_cycles(auto_delay_max + 2 * ITAG_MARGIN);
        rd(A_ITAG_BUSY, d);
        model.checks++;
        if (d !== 32'hffff_ffff)
          bench_fail($sformatf("mark round %0d: ITAG_BUSY %h while each ITag marks a translation still in flight", r, d));
        set_tcpl_ready(1);
        set_tcpl_ready(-1);
      end
      wait_idle();
      wait_itags_free();
      check_counters("marks on every entry");
    endtask

    // FILL
    task test_fill();
      int bank;
      int s1;
      int s2;
      int ways[4];
      int others[$];
      int target[$];
      longint t_end;
      contexts();
      bank = 5;
      s1 = {3'(bank), 8'h3c};
      s2 = {3'(bank), 8'hc3};
      for (int w = 0; w < 4; w++)
        ways[w] = map_page(F_A, vpn_in_set(rnd52(), s1, seed_of(F_A)), rnd(), w == 3, 6'b111111, w, cycle + 1);
      for (int w = 0; w < 3; w++)
        others.push_back(map_page(F_B, vpn_in_set(rnd52(), s2, seed_of(F_B)), rnd(), 0, rnd(), w, cycle + 1));
      page_pool(24);
      wait_fills();
      wait_idle();

      // steady lookups of one bank; fills of that bank land within the window
      fill_wait_max = 0;
      for (int round = 0; round < 4; round++) begin
        longint t0;
        t0 = cycle + 2;
        for (int i = 0; i < 420; i++) begin
          int idx;
          idx = (i % 3 == 0) ? others[urange(0, others.size() - 1)] : ways[urange(0, 3)];
          send(any_page_req(idx), t0 + i);
        end
        for (int f = 0; f < 8; f++) begin
          longint tv;
          int w;
          w = (f + round) % 4;
          wait_until(t0 + 20 + 48 * f);
          case (f)
            2: begin
              // a lower way takes the same page: the lowest hit wins
              page_t p;
              p = pages[ways[3]];
              if (w != 3) begin
                pt_shadow[w][s1] = p.entry;
                pt_shadow[w][s1][127:80] = {rnd(), rnd()};
                fill_entry(w, s1, pt_shadow[w][s1], cycle + 1);
              end
            end
            3: begin
              // the way goes invalid, then comes back
              pt_shadow[w][s1][0] = 1'b0;
              fill_entry(w, s1, pt_shadow[w][s1], cycle + 1);
            end
            5: begin
              // three fills of the bank queued back to back
              for (int k = 0; k < 3; k++)
                refresh_page(ways[(w + k) % 4], cycle + 1);
              refresh_page(others[0], cycle + 1);
            end
            6: refresh_page(pages.size() - 1, cycle + 1);
            default: begin
              int idx;
              idx = ways[w];
              pages[idx].entry[0] = 1'b1;
              refresh_page(idx, cycle + 1);
            end
          endcase
          tv = cycle;
          wait_fills(400, 0);
          if (cycle - tv > fill_wait_max)
            fill_wait_max = cycle - tv;
        end
        wait_idle();
        for (int w = 0; w < 4; w++) begin
          pages[ways[w]].entry[0] = 1'b1;
          pt_shadow[w][s1] = pages[ways[w]].entry;
          fill_entry(w, s1, pages[ways[w]].entry, cycle + 1);
        end
        wait_fills();
      end
      $display("FIGURE fill_accept_wait_max_cycles %0d", fill_wait_max);

      // every way and bank: one fill of each way while lookups read its bank in every cycle, before and long after
      for (int b = 0; b < 8; b++) begin
        int set;
        int tp[4];
        longint t0;
        set = fresh_set(b);
        for (int w = 0; w < 4; w++)
          tp[w] = map_page(F_C, vpn_in_set(rnd52(), set, seed_of(F_C)), rnd(), 0, 6'b111111, w, cycle + 1);
        wait_fills();
        wait_idle();
        t0 = cycle + 2;
        for (int i = 0; i < 4 * 75; i++)
          send(any_page_req(tp[i % 4]), t0 + i);
        for (int w = 0; w < 4; w++) begin
          wait_until(t0 + 20 + 70 * w);
          refresh_page(tp[w], cycle + 1);
          wait_fills(100, 0);
        end
        wait_idle();
      end

      // the translation rules over a mixed pool
      for (int i = 0; i < 12; i++)
        void'(new_page(F_NOEXEC, i % 8, i % 8, chance(20), rnd(), cycle + 1));
      wait_fills();
      wait_idle();
      begin
        longint t;
        t = cycle + 2;
        for (int i = 0; i < 600; i++) begin
          if (chance(10))
            send(miss_req(pick_fn()), t);
          else
            send(any_page_req(random_page()), t);
          t += chance(70) ? 1 : urange(2, 12);
        end
      end
      wait_idle();
      fill_then_invalidate();
      order_figures();
    endtask

    // INVALIDATION BEHIND A WAITING FILL
    // Lookups read the bank of page P in every cycle, so a fill of P with a new PPN and new permissions waits for the
    // bank. The command for P is written k cycles after the fill's transfer, with requests for P in every cycle
    // around it and in every third cycle otherwise.
    task fill_then_invalidate();
      int bank;
      int p;
      int fillers[3];
      int n_waited;
      int n_after;
      bank = 2;
      p = map_page(F_A, vpn_in_set(rnd52(), fresh_set(bank), seed_of(F_A)), 20'h1f1f1, 0, 6'b001111, 1, cycle + 1);
      for (int k = 0; k < 3; k++)
        fillers[k] = map_page(F_A, vpn_in_set(rnd52(), fresh_set(bank), seed_of(F_A)), rnd(), 0, 6'b000011, 0,
                              cycle + 1);
      wait_fills();
      auto_icpl = 1;
      auto_cc = 1;
      wait_idle();
      inv_setup(pages[p].vpn, pages[p].pasid, 1, 0);
      n_waited = 0;
      n_after = 0;
      for (int k = 1; k <= 8; k++) begin
        longint t0;
        longint tf_plan;
        longint tf;
        longint tw;
        logic [127:0] fresh;
        logic [15:0] tags[$];
        inv_c u;
        wait_idle();
        fresh = pages[p].entry;
        fresh[4:1] = fresh[3] ? 4'b0011 : 4'b1111;
        fresh[127:80] = {rnd(), rnd()};
        @(posedge cfg_clk);
        t0 = cycle + 4 + (k & 1);
        tf_plan = t0 + 40;
        for (int i = 0; i < 120; i++)
          if (i % 3 == 0 || (t0 + i >= tf_plan - 3 && t0 + i <= tf_plan + k)) begin
            tags.push_back(next_tag);
            send(page_rwx(p), t0 + i);
          end else
            send(page_rwx(fillers[i % 3]), t0 + i);
        pages[p].entry = fresh;
        fill_entry(pages[p].way, pages[p].set, fresh, tf_plan - 1);
        tf = -1;
        tw = -1;
        fork
          inv_command_at(tf_plan + k);
          begin
            while (!(fill_valid === 1'b1 && fill_ready === 1'b1))
              @(posedge clk);
            tf = cycle;
            do
              @(posedge clk);
            while (fill_ready !== 1'b1);
            tw = cycle;
          end
        join
        wait_idle();

        u = last_command();
        model.checks += 2;
        if (u == null || tf != tf_plan || u.t_cmd <= tf)
          bench_fail($sformatf("fill then invalidation %0d: fill transferred at %0d (planned %0d), command written at %0d",
                               k, tf, tf_plan, u == null ? -1 : u.t_cmd));
        else begin
          $display("fill then invalidation: fill transferred at F, fill_ready high again at F+%0d, command at F+%0d, ireq_valid at F+%0d, transfer at F+%0d",
                   tw - tf, u.t_cmd - tf, u.t_rise - tf, u.t_xfer - tf);
          if (u.t_cmd < tw)
            n_waited++;
          if (u.t_rise <= tw)
            bench_fail($sformatf("fill then invalidation %0d: ireq_valid at %0d, and the fill accepted at %0d ahead of the command written at %0d waited until %0d",
                                 k, u.t_rise, tf, u.t_cmd, tw));
          foreach (tags[i]) begin
            txn_c y;
            bit fresh_cpl;
            y = model.last_of_tag[int'(tags[i])];
            fresh_cpl = (y.cpl[111:64] == fresh[127:80] && y.cpl[51:48] == fresh[4:1]);
            model.checks++;
            if (y.c > u.t_xfer && y.cpl[50:48] != 3'b000 && !fresh_cpl)
              bench_fail($sformatf("fill then invalidation %0d: tag %0h accepted at %0d left at %0d with the old entry (PPN %h, RWX=%b), ITag %0d transferred at %0d",
                                   k, tags[i], y.a, y.c, y.cpl[111:64], y.cpl[50:48], u.itag, u.t_xfer));
            if (y.a >= u.t_xfer + 2) begin
              n_after++;
              if (!fresh_cpl)
                bench_fail($sformatf("fill then invalidation %0d: tag %0h accepted at %0d, after the transfer at %0d, left without the new entry (PPN %h, permissions %b)",
                                     k, tags[i], y.a, u.t_xfer, y.cpl[111:64], y.cpl[51:48]));
            end
          end
        end
      end
      $display("fill then invalidation: %0d of 8 commands written while the fill waited, %0d lookups after the transfer",
               n_waited, n_after);
      model.checks++;
      if (n_waited == 0 || n_after == 0)
        bench_fail("fill then invalidation: no command was written while the fill waited");
    endtask

    // CONFIGURATION
    task test_config();
      logic [31:0] d;
      logic [1:0] resp;
      bit ok;
      logic [15:0] rw_regs[10] = '{A_CONTROL, A_INV_ADDR_LO, A_INV_ADDR_HI, A_INV_CONTROL, A_CTX_LO, A_CTX_HI,
                                    16'h050, 16'h054, 16'h058, 16'h05C};
      logic [15:0] ro_regs[9] = '{A_ID, A_PARAMS, A_STATUS, A_ITAG_BUSY, A_UNEXPECTED, A_RACE_DROP, A_RETIRED,
                                   A_SEQUENCE, A_STATUS};
      logic [15:0] holes[14] = '{16'h034, 16'h038, 16'h03C, 16'h04C, 16'h064, 16'h068, 16'h07C, 16'h080, 16'h100,
                                 16'h400, 16'h1000, 16'h8000, 16'hFFFC, 16'h0FC};
      int n0;

      // reset values
      rd_check(A_CONTROL, 0, '1, "CONTROL reset value");
      rd_check(A_STATUS, 0, 32'h0003_0fff, "STATUS when idle");
      foreach (rw_regs[k])
        rd_check(rw_regs[k], 0, '1, $sformatf("register %h reset value", rw_regs[k]));
      rd_check(A_ITAG_BUSY, 0, '1, "ITAG_BUSY reset value");
      rd_check(A_UNEXPECTED, 0, '1, "UNEXPECTED_COUNT reset value");
      rd_check(A_RACE_DROP, 0, '1, "RACE_DROP_COUNT reset value");
      rd_check(A_RETIRED, 0, '1, "RETIRED_COUNT reset value");
      rd_check(A_SEQUENCE, 0, '1, "SEQUENCE reset value");
      rd_check(A_INV_COMMAND, 0, '1, "INV_COMMAND reads zero");
      rd_check(A_CTX_COMMAND, 0, '1, "CTX_COMMAND reads zero");
      rd_check(A_SCH_COMMAND, 0, '1, "SCH_COMMAND reads zero");

      // read-write registers, reserved bits and byte strobes
      foreach (rw_regs[k]) begin
        logic [31:0] m;
        m = rw_mask(rw_regs[k]);
        wr(rw_regs[k], 32'hffff_ffff);
        rd_check(rw_regs[k], m, '1, $sformatf("register %h all ones", rw_regs[k]));
        wr(rw_regs[k], 32'h0000_0000, 4'b0101);
        rd_check(rw_regs[k], m & 32'hff00_ff00, '1, $sformatf("register %h after strobes 0101", rw_regs[k]));
        wr(rw_regs[k], 32'h0000_0000, 4'b0000);
        rd_check(rw_regs[k], m & 32'hff00_ff00, '1, $sformatf("register %h after strobes 0000", rw_regs[k]));
        wr(rw_regs[k], 32'h5a3c_96e1, 4'b1010);
        rd_check(rw_regs[k], m & 32'h5a00_9600, '1, $sformatf("register %h after strobes 1010", rw_regs[k]));
        wr(rw_regs[k], 32'h0);
      end

      // read-only registers keep their value
      foreach (ro_regs[k]) begin
        logic [31:0] old_value;
        rd(ro_regs[k], old_value);
        axi_write(ro_regs[k], 32'hdead_beef, 4'hf, resp, ok);
        rd_check(ro_regs[k], old_value, (ro_regs[k] == A_STATUS) ? 32'h0003_0f00 : '1,
                 $sformatf("read-only register %h after a write", ro_regs[k]));
      end

      // addresses outside the map
      foreach (holes[k]) begin
        rd(holes[k], d, SLVERR);
        wr(holes[k], 32'h1234_5678, 4'hf, SLVERR);
      end

      // channel order, late ready, a read beside a write
      axi_write(A_INV_ADDR_HI, 32'h0000_1111, 4'hf, resp, ok, 3, 0, 0);
      axi_write(A_INV_ADDR_HI, 32'h0000_2222, 4'hf, resp, ok, 0, 3, 0);
      axi_write(A_INV_ADDR_HI, 32'h0000_3333, 4'hf, resp, ok, 0, 0, 5);
      model.checks++;
      if (resp !== OKAY)
        bench_fail("write with a late BREADY not answered OKAY");
      reg_mirror[A_INV_ADDR_HI] = 32'h0000_3333;
      rd_check(A_INV_ADDR_HI, 32'h0000_3333, '1, "INV_ADDR_HI after writes in every channel order");
      begin
        logic [1:0] rr;
        axi_read(A_ID, d, rr, ok, 4);
        expect_eq(d, ID_VALUE, '1, "ID read with a late RREADY");
      end
      fork
        wr(A_INV_ADDR_HI, 32'h0000_4444);
        rd_check(A_ID, ID_VALUE, '1, "ID read beside a write");
        rd_check(A_PARAMS, {8'd0, 8'd8, 8'd32, 8'(inflight_entries)}, '1, "PARAMS read beside a write");
      join
      rd_check(A_INV_ADDR_HI, 32'h0000_4444, '1, "INV_ADDR_HI after the write beside reads");

      // command registers
      contexts();
      page_pool(32);
      ctx_readback(F_B, "context of F_B");
      ctx_readback(F_NOEXEC, "context of F_NOEXEC");
      sch_program(7, {32'h0123_4567, 32'h89ab_cdef, 32'h0f1e_2d3c, 32'h4b5a_6978});
      sch_program(9, {32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888});
      sch_readback(7, "schedule entry 7");
      sch_readback(9, "schedule entry 9");
      // a command acts on the whole register whatever the strobes
      wr(A_CTX_LO, ctx_value[F_C][31:0]);
      wr(A_CTX_HI, ctx_value[F_C][63:32]);
      begin
        wop_t op;
        result_t r;
        op = wop(OP_CTX, A_CTX_COMMAND, 32'h8000_0000 | F_D, 4'b0001);
        op.index = F_D;
        op.entry = {64'd0, ctx_value[F_C]};
        post_write(op, r);
      end
      ctx_mem[F_D] = ctx_value[F_C];
      ctx_value[F_D] = ctx_value[F_C];
      wr(A_CTX_LO, 32'h0);
      ctx_readback(F_D, "context written with strobes 0001");
      ctx_value[F_D] = make_ctx(1, 1, 1, 1, 11'h7ff, 20'hd0d04);
      ctx_program(F_D, ctx_value[F_D]);
      n0 = ireq_count;
      auto_icpl = 1;
      inv_setup(rnd52(), 20'h12345, 1, 3);
      inv_command(resp, 0, 4'b0000, 32'hffff_ffff);
      inv_command(resp, 0, 4'b1000, 32'h0);
      wait_ireq_xfers(n0 + 2);
      wait_cycles(40);
      model.checks++;
      if (ireq_count != n0 + 2)
        bench_fail($sformatf("two INV_COMMAND writes gave %0d Invalidate Requests", ireq_count - n0));

      // programming during sustained hits
      sch_all('0);
      set_inject(1);
      begin
        longint t0;
        int s;
        t0 = cycle + 4;
        stream(2400, t0);
        wait_cycles(100);
        // context: the low word changes, the high word stays from the read command
        ctx_readback(F_A, "context of F_A under traffic");
        ctx_value[F_A][3] = 1'b0;
        ctx_value[F_A][2] = 1'b0;
        ctx_program(F_A, ctx_value[F_A], 1, 0);
        ctx_readback(F_A, "context of F_A after a low-word change");
        wait_cycles(50);
        // the high word changes, the low word stays
        ctx_readback(F_B, "context of F_B under traffic");
        ctx_value[F_B][51:32] = ctx_value[F_B][51:32] ^ 20'h00f0f;
        ctx_program(F_B, ctx_value[F_B], 0, 1);
        ctx_readback(F_B, "context of F_B after a high-word change");
        // schedule entries ahead of the traffic; only the first word changes
        s = model.seq_next;
        sch_program((s + 200) % 256, make_sched(1, ACT_STRIP, 4'b0111, 0, 0, 0, 0, 0, 0, 0));
        for (int k = 1; k < 24; k++)
          sch_program((s + 200 + k) % 256, make_sched(1, (k % 3 == 0) ? ACT_CA : ACT_STRIP, k[3:0], 0, 0, 0, 0, 0, 0,
                                                      0), 1);
        sch_readback((s + 210) % 256, "schedule entry under traffic");
        // invalidations under traffic, one request per write
        n0 = ireq_count;
        for (int k = 0; k < 4; k++)
          invalidate(rnd52(), 20'h0beef, 1, 0);
        wait_ireq_xfers(n0 + 4);
        ctx_value[F_A] = make_ctx(1, 1, 1, 1, 11'h123, 20'h0a0a1);
        ctx_program(F_A, ctx_value[F_A]);
        ctx_value[F_B] = make_ctx(1, 1, 1, 1, 11'h4a5, 20'h0b0b2);
        ctx_program(F_B, ctx_value[F_B]);
        sch_all('0);
        wait_idle();
      end
      set_inject(0);
      rd_check(A_SEQUENCE, {24'd0, model.seq_next}, '1, "SEQUENCE after the traffic");
      rd_check(A_STATUS, 0, 32'h0003_0fff, "STATUS idle after the traffic");
      order_figures();
    endtask

    // CORE RESET
    task after_core_reset(input string what, input int probe = -1);
      logic [1:0] resp;
      logic [31:0] d;
      bit ok;
      // the first cycle after the reset ends: a request, a fill, a completion and a write
      if (cycle < core_low_to - 1)
        wait (cycle == core_low_to - 1);
      send(make_req(next_tag++, F_A, rnd(), 1, 0, 0, 0, pages[0].vpn, rnd()), core_low_to);
      refresh_page(random_page(), core_low_to);
      send_icpl(32'h0000_0081, 1, core_low_to);
      @(posedge cfg_clk);
      axi_write(A_INV_ADDR_LO, 32'h1234_5000, 4'hf, resp, ok);
      rd(A_INV_ADDR_LO, d);
      expect_eq(d, resp === OKAY ? 32'h1234_5000 : 32'h0, '1, {what, ": INV_ADDR_LO written just after the reset"});
      reg_mirror[A_INV_ADDR_LO] = d;
      wait_idle();
      wait_cycles(2 * ITAG_MARGIN);
      rd_check(A_SEQUENCE, {24'd0, model.seq_next}, '1, {what, ": SEQUENCE"});
      rd_check(A_CONTROL, 0, '1, {what, ": CONTROL"});
      rd_check(A_CTX_LO, 0, '1, {what, ": CTX_DATA_LO"});
      rd_check(A_SCH_DATA0, 0, '1, {what, ": SCH_DATA0"});
      rd_check(A_INV_CONTROL, 0, '1, {what, ": INV_CONTROL"});
      rd_check(A_STATUS, 0, 32'h0003_0fff, {what, ": STATUS"});
      check_counters(what);
      // contexts again; the page table kept its entries
      contexts();

      // no invalidation in progress
      if (probe >= 0) begin
        logic [127:0] req;
        txn_c x;
        req = page_rwx(probe);
        send(req, cycle + 2);
        wait_completed(req[15:0], x);
        model.checks++;
        if (pages[probe].entry[3:1] == 3'b000)
          bench_fail($sformatf("%s: page %0d grants no R, W or X, so its translation shows nothing", what, probe));
        else if (x != null && x.cpl[50:48] !== pages[probe].entry[3:1])
          bench_fail($sformatf("%s: page %0d translated after the reset with RWX=%b, its entry grants %b, as if the invalidation taken before the reset were still in progress",
                               what, probe, x.cpl[50:48], pages[probe].entry[3:1]));
      end

      stream(60, cycle + 2);
      wait_idle();
      // the command queue starts empty: two invalidations go out as written
      begin
        int n0;
        n0 = ireq_count;
        invalidate(rnd52(), 20'h0c0de, 1, 0);
        invalidate(rnd52(), 20'h0c0df, 1, 5);
        wait_ireq_xfers(n0 + 2);
      end
    endtask

    task test_reset_core();
      logic [31:0] d;
      logic [1:0] resp;
      int bank;
      int p;
      contexts();
      page_pool(40);
      auto_icpl = 1;

      for (int scenario = 0; scenario < 19; scenario++) begin
        string what;
        int offset;
        what = $sformatf("core reset %0d", scenario);
        p = -1;
        wait_idle();
        case (scenario)
          0, 9, 10: begin
            // requests waiting on treq_ready behind a full pipeline; tcpl_ready rises at the
            // first edge after rst_n falls (9), the second (0) or the third, in reset (10)
            offset = (scenario == 9) ? -1 : (scenario == 0) ? 0 : 1;
            set_tcpl_ready(0);
            stream(300, cycle + 2);
            wait_cycles(180);
            fork
              begin
                if (offset < 0)
                  wait_cycles(1);
                core_reset(3, 0);
              end
              begin
                if (offset > 0)
                  wait_cycles(1);
                set_tcpl_ready(1);
              end
            join
            set_tcpl_ready(-1);
          end
          1: begin
            // requests passing one a cycle
            stream(120, cycle + 2);
            wait_cycles(urange(30, 60));
            core_reset(1, 1);
          end
          2: begin
            // completions waiting on tcpl_ready
            set_tcpl_ready(0);
            stream(3, cycle + 2);
            while (tcpl_valid !== 1'b1)
              @(posedge clk);
            wait_cycles(3);
            core_reset(10, 0);
            set_tcpl_ready(-1);
          end
          3, 11, 12: begin
            // an Invalidate Request waiting on ireq_ready, which rises at the first, second or third
            // edge after rst_n falls
            offset = (scenario == 11) ? -1 : (scenario == 3) ? 0 : 1;
            set_ireq_ready(0);
            invalidate(rnd52(), 20'h00123, 1, 0);
            wait_ireq_valid();
            wait_cycles(2);
            fork
              begin
                if (offset < 0)
                  wait_cycles(1);
                core_reset(5, 1);
              end
              begin
                if (offset > 0)
                  wait_cycles(1);
                set_ireq_ready(1);
              end
            join
            set_ireq_ready(-1);
          end
          4: begin
            // a fill waiting for its bank under steady lookups
            bank = pages[0].set[10:8];
            stream(200, cycle + 2, bank, bank);
            wait_cycles(40);
            for (int k = 0; k < 4; k++)
              refresh_page(0, cycle + 1);
            wait (fill_valid === 1'b1 && fill_ready === 1'b1);
            @(posedge clk);
            core_reset(4, 0);
          end
          5: begin
            // Invalidate Completions arriving
            auto_icpl = 0;
            invalidate(rnd52(), 20'h00456, 1, 0);
            wait_ireq_xfers(ireq_count + 1);
            for (int k = 0; k < 8; k++)
              send_icpl(32'd1 << last_itag(), 8, cycle + 2 + k);
            wait_cycles(5);
            core_reset(6, 1);
            auto_icpl = 1;
          end
          6: begin
            // accesses while the core is in reset
            fork
              core_reset(70, 0);
              begin
                wait_cycles(8);
                rd(A_ID, d, SLVERR);
                expect_eq(d, 0, '1, {what, ": ID read in reset returns zero"});
                wr(A_CONTROL, 32'h1, 4'hf, SLVERR);
                rd(A_CONTROL, d, SLVERR);
                expect_eq(d, 0, '1, {what, ": CONTROL read in reset returns zero"});
                wr(A_INV_COMMAND, 32'h0, 4'hf, SLVERR);
              end
            join
          end
          7: begin
            // completions and Invalidate Requests passing
            stream(40, cycle + 2);
            invalidate(rnd52(), 20'h00789, 1, 0);
            wait (tcpl_valid === 1'b1 && tcpl_ready === 1'b1);
            core_reset(2, 0);
          end
          13, 14: begin
            // invalidations waiting in the command queue; the reset ends on either phase of cfg_clk
            set_ireq_ready(0);
            for (int k = 0; k < 3; k++)
              invalidate(rnd52(), 20'h00321 + k, 1, k);
            wait_ireq_valid();
            @(posedge cfg_clk);
            core_reset(scenario == 13 ? 2 : 3, 0);
            set_ireq_ready(-1);
          end
          15: begin
            // reads back to back while the reset ends at every clk cycle of a read: SLVERR reads zero
            for (int off = 0; off < 12; off++)
              fork
                begin
                  @(posedge cfg_clk);
                  core_reset(3 + off, 0);
                end
                begin
                  @(posedge cfg_clk);
                  for (int k = 0; k < 4; k++) begin
                    logic [1:0] r;
                    bit ok;
                    axi_read(A_ID, d, r, ok);
                    model.checks++;
                    if (ok && !(r === SLVERR && d === 32'd0) && !(r === OKAY && d === ID_VALUE))
                      bench_fail($sformatf("%s: ID read at the end of the reset answered %b with %h", what, r, d));
                  end
                end
              join
          end
          16, 17: begin
            // ITag 0 issued after a reset and its answer held across a second reset. Against the host's rule a
            // command is written as the reset ends, takes ITag 0 again and is retired by the old answer (16). By the
            // rule the old answer comes first and is unexpected, and the new use waits for its own (17).
            int n0;
            auto_icpl = 0;
            core_reset(2, 0);
            wait_until(core_low_to + 1);
            n0 = ireq_count;
            invalidate(rnd52(), 20'h0beef, 1, 0);
            wait_ireq_xfers(n0 + 1);
            model.checks++;
            if (last_itag() != 0)
              bench_fail($sformatf("%s: first ITag after the reset is %0d", what, last_itag()));
            wait_cycles(6);
            core_reset(3, 0);
            if (scenario == 16) begin
              // a write that the core still sees in reset is answered SLVERR and dropped
              for (int k = 0; k < 8; k++) begin
                inv_command(resp);
                if (resp !== SLVERR)
                  break;
              end
              model.checks++;
              if (resp !== OKAY)
                bench_fail($sformatf("%s: INV_COMMAND after the reset answered %b", what, resp));
            end else begin
              wait_until(core_low_to + 1);
              send_icpl(32'd1, 1, cycle + 1);
              wait_cycles(2 * ITAG_MARGIN);
              expect_counts({what, ": old answer after the reset"}, 1, 0, 0, 0);
              invalidate(rnd52(), 20'h0beef, 1, 0);
            end
            wait_ireq_xfers(n0 + 2);
            model.checks++;
            if (last_itag() != 0)
              bench_fail($sformatf("%s: ireq presents ITag %0d after the second reset, expected 0", what, last_itag()));
            wait_cycles(50);
            expect_counts({what, ": new use of ITag 0 unanswered"}, scenario == 17, 0, 0, 1);
            send_icpl(32'd1, 1, cycle + 2);
            wait_cycles(2 * ITAG_MARGIN);
            expect_counts({what, ": ITag 0 answered"}, scenario == 17, 1, 0, 0);
            check_counters(what);
            $display("%s: command written %0d cycles after the reset window, ITag 0 retired", what,
                     model.uses[model.uses.size() - 1].t_cmd - core_low_to);
            wr(A_INV_CONTROL, 32'h0);
            auto_icpl = 1;
          end
          18: begin
            // a page invalidated and answered before the reset, translated after it
            int n0;
            p = rwx_page(F_A, 5);
            if (p < 0)
              bench_fail({what, ": no free way for the invalidated page"});
            else begin
              wait_fills();
              n0 = ireq_count;
              invalidate(pages[p].vpn, pages[p].pasid, 1, 0);
              wait_ireq_xfers(n0 + 1);
              wait_idle();
              wait_cycles(2 * ITAG_MARGIN);
              check_itag_busy({what, ": invalidation answered"});
            end
            core_reset(2, 0);
          end
          default: begin
            // idle
            wait_cycles(20);
            core_reset(1, 0);
          end
        endcase
        after_core_reset(what, p);
      end
      order_figures();
    endtask

    // CONFIGURATION RESET
    bit background_on;

    task background_traffic();
      while (background_on) begin
        if (chance(50) && treq_q.size() < 8)
          send(any_page_req(random_page()), cycle + 1);
        if (chance(2))
          refresh_page(random_page(), cycle + 1);
        @(posedge clk);
      end
    endtask

    task test_reset_cfg();
      logic [31:0] d;
      logic [1:0] resp;
      logic [31:0] control_before;
      contexts();
      page_pool(32);
      auto_icpl = 1;
      tcpl_ready_pct = 90;
      wr(A_INV_ADDR_LO, 32'habcd_e000);
      wr(A_CTX_LO, ctx_value[F_B][31:0]);
      wr(A_CTX_HI, ctx_value[F_B][63:32]);
      wr(A_SCH_DATA0, 32'h5555_aaaa);
      background_on = 1;
      fork
        background_traffic();
        begin
          for (int scenario = 0; scenario < 14; scenario++) begin
            int kind;
            int delay;
            bit late;
            string what;
            kind = scenario % 7;
            delay = scenario / 7 + (kind % 3);
            late = scenario[0];
            what = $sformatf("configuration reset %0d", scenario);
            wait_cycles(urange(5, 30));
            rd(A_CONTROL, control_before);
            fork
              begin
                logic [1:0] r;
                bit ok;
                case (kind)
                  0, 1: inv_command(r, 1);
                  2: axi_write(A_CONTROL, 32'h0, 4'hf, r, ok, 0, 0, 8);
                  3: axi_read(A_ITAG_BUSY, d, r, ok, 8);
                  4: axi_read(A_ID, d, r, ok, 0);
                  5: begin
                    // the same context again, its response never taken: taken or not, nothing changes
                    result_t rr;
                    post_write(wop(OP_NO_RESPONSE, A_CTX_COMMAND, 32'h8000_0000 | F_B), rr);
                  end
                  default: ;
                endcase
              end
              begin
                repeat (delay) @(posedge cfg_clk);
                cfg_reset(kind + 1, late);
              end
            join
            // the first cycle after the reset ends
            rd_check(A_ID, ID_VALUE, '1, {what, ": ID read in the first cycle after the reset"});
            rd(A_CONTROL, d);
            model.checks++;
            if (d !== control_before && d !== 32'h0)
              bench_fail($sformatf("%s: CONTROL %h after the reset, was %h", what, d, control_before));
            rd_check(A_INV_ADDR_LO, 32'habcd_e000, '1, {what, ": INV_ADDR_LO kept"});
            rd_check(A_SCH_DATA0, 32'h5555_aaaa, '1, {what, ": SCH_DATA0 kept"});
            rd_check(A_CTX_LO, ctx_value[F_B][31:0], '1, {what, ": CTX_DATA_LO kept"});
            wr(A_CONTROL, 32'h0);
          end
          background_on = 0;
        end
      join
      tcpl_ready_pct = 100;
      wait_idle();
      // the CTX_DATA staging word and the context of F_B are whatever the core took
      ctx_stage_known = 0;
      ctx_program(F_B, ctx_value[F_B]);
      wr(A_INV_ADDR_LO, 32'h0);
      invalidate(rnd52(), 20'h77777, 1, 0);
      wait_ireq_xfers(ireq_count + 1);
      stream(100, cycle + 2);
      wait_idle();
      order_figures();
    endtask

    // BACKPRESSURE
    task test_backpressure();
      logic [31:0] d;
      longint t0;
      longint stall_end;
      int base;
      int n;
      int lat3;
      int lat4;
      contexts();
      page_pool(64);
      auto_icpl = 1;
      wait_idle();

      // a long stall under full-rate traffic
      n = 2600;
      t0 = cycle + 4;
      stream(n, t0);
      stall_end = t0 + 700;
      fork
        tcpl_stall(t0 + 200, stall_end);
        begin
          wait_until(t0 + 420);
          rd(A_STATUS, d);
          expect_eq(d, {15'd0, 1'b1, 8'd0, 8'(inflight_entries)}, 32'h0001_0fff,
                    "STATUS during the stall: every in-flight entry used, the request queue holding requests");
          // slot users during the backlog: a context write and a fill must finish
          ctx_program(F_C, ctx_value[F_C]);
          refresh_page(random_page(), cycle + 1);
          wait_fills(300);
        end
        begin
          wait_until(stall_end + 256);
          model.phase = 3;
        end
      join
      wait_idle();
      model.phase = 0;
      lat3 = model.phase_lat_max.exists(3) ? model.phase_lat_max[3] : -1;
      $display("FIGURE post_stall_latency_max_cycles %0d", lat3);
      model.checks++;
      if (lat3 > LATENCY_BOUND || lat3 < 0)
        bench_fail($sformatf("full-rate hits accepted from 256 cycles after a stall took up to %0d cycles, bound %0d",
                             lat3, LATENCY_BOUND));

      // drained: the bound and the full rate again
      wait_cycles(20);
      base = model.next_txn_id;
      model.phase = 4;
      stream(400, cycle + 2);
      wait_idle();
      model.phase = 0;
      lat4 = model.phase_lat_max.exists(4) ? model.phase_lat_max[4] : -1;
      begin
        longint w0;
        longint w1;
        w0 = model.by_id[base].a;
        w1 = model.by_id[base + 399].a;
        $display("FIGURE drained_latency_max_cycles %0d", lat4);
        model.checks += 2;
        if (w1 - w0 != 399)
          bench_fail($sformatf("after draining, 400 requests took %0d cycles to accept", w1 - w0 + 1));
        if (lat4 > LATENCY_BOUND || !model.phase_quiet.exists(4) || model.phase_quiet[4] != model.phase_count[4])
          bench_fail($sformatf("after draining, latency up to %0d cycles (%0d of %0d with the queue known empty)", lat4,
                               model.phase_quiet.exists(4) ? model.phase_quiet[4] : 0,
                               model.phase_count.exists(4) ? model.phase_count[4] : 0));
      end

      // random tcpl_ready under full-rate traffic, with slot users
      tcpl_ready_pct = 55;
      stream(1200, cycle + 2);
      wait_cycles(300);
      ctx_program(F_D, ctx_value[F_D]);
      sch_program(3, '0);
      wait_cycles(200);
      ctx_program(F_A, ctx_value[F_A]);
      wait_idle();
      tcpl_ready_pct = 100;
      rd_check(A_STATUS, 0, 32'h0003_0fff, "STATUS idle after the backpressure");
    endtask

    // RANDOM MIX
    task test_random();
      int len;
      contexts();
      page_pool(64);
      for (int i = 0; i < 8; i++)
        void'(new_page(F_NOEXEC, i, i, chance(20), rnd(), cycle + 1));
      wait_fills();
      auto_icpl = 1;
      auto_cc = 0;
      auto_delay_max = 60;
      background_on = 1;
      len = 7000;
      fork
        begin
          // requests in bursts
          longint stop;
          stop = cycle + len;
          while (cycle < stop) begin
            int burst;
            burst = urange(1, 40);
            for (int i = 0; i < burst; i++) begin
              int kind;
              kind = urange(0, 99);
              if (kind < 80)
                send(any_page_req(random_page()), cycle + 1 + i);
              else if (kind < 90)
                send(miss_req(pick_fn()), cycle + 1 + i);
              else
                send(special_req((kind < 93) ? F_OFF : (kind < 96) ? F_NOPASID : F_NONE), cycle + 1 + i);
            end
            wait_cycles(burst + urange(0, 30));
            while (treq_q.size() > 64)
              @(posedge clk);
          end
          background_on = 0;
        end
        begin
          // readiness, fills and stray completions
          while (background_on) begin
            if (chance(1))
              tcpl_ready_pct = (urange(0, 3) == 0) ? 100 : (urange(0, 5) == 0) ? 0 : urange(30, 100);
            if (chance(1))
              ireq_ready_pct = (urange(0, 2) == 0) ? 100 : urange(0, 100);
            if (chance(3)) begin
              int idx;
              idx = random_page();
              if (chance(15)) begin
                pages[idx].entry[0] = ~pages[idx].entry[0];
                fill_entry(pages[idx].way, pages[idx].set, pages[idx].entry, cycle + 1);
              end else
                refresh_page(idx, cycle + 1);
            end
            if (chance(1) && chance(20))
              send_icpl(rnd(), urange(1, 8), cycle + 1);
            @(posedge clk);
          end
        end
        begin
          // the bus: schedule clear, then injection, invalidations, context and schedule writes, reads
          logic [31:0] d;
          sch_all('0);
          set_inject(1);
          while (background_on) begin
            int kind;
            kind = urange(0, 11);
            case (kind)
              0, 1, 2: begin
                logic [127:0] v;
                page_t pg;
                pg = pages[random_page()];
                v = make_sched(chance(70), urange(0, 5), rnd(), chance(50) ? urange(0, 40) : urange(0, 250),
                               chance(20), pg.fn, chance(15), pg.pasid, chance(15), pg.vpn);
                sch_program(urange(0, 255), v, chance(50));
              end
              3, 4, 10, 11: begin
                page_t pg;
                pg = pages[random_page()];
                invalidate(pg.vpn, chance(70) ? pg.pasid : rnd(), chance(80), chance(60) ? 0 : urange(0, 63));
              end
              5: begin
                int fn;
                fn = pick_fn();
                ctx_value[fn][3:2] = rnd();
                ctx_program(fn, ctx_value[fn]);
              end
              6: rd(A_STATUS, d);
              7: rd(A_ITAG_BUSY, d);
              8: rd(A_SEQUENCE, d);
              default: wait_cycles(urange(1, 60));
            endcase
          end
          tcpl_ready_pct = 100;
          ireq_ready_pct = 100;
          wait_idle(60000);
          set_inject(0);
        end
      join
      order_figures();
    endtask

    // QUEUE FILL
    // Port levels by cycle: bit 0 treq_valid, 1 treq_ready, 2 tcpl_valid, 3 tcpl_ready, as the edge of that cycle
    // samples them. They are read a quarter cycle after the edge before, where every port already holds that
    // value, so no simulator can order the read against the edge.
    localparam int REQUEST_QUEUE = 64;
    logic [3:0]  port_level[longint];

    task record_ports();
      forever begin
        @(posedge clk);
        #(period_ns * 0.25);
        port_level[cycle + 1] = {tcpl_ready === 1'b1, tcpl_valid === 1'b1, treq_ready === 1'b1, treq_valid === 1'b1};
      end
    endtask

    function bit level(longint t, int b);
      return port_level.exists(t) && port_level[t][b];
    endfunction

    // An undelayed hit of any page but the held one.
    function logic [127:0] plain_hit();
      int idx;
      do
        idx = random_page();
      while (pages[idx].fn == F_HOLD);
      return any_page_req(idx);
    endfunction

    // tcpl_ready at the same level in every cycle of [from, to], as the test planned it
    function bit tcpl_ready_span(longint from, longint to, bit want);
      for (longint t = from; t <= to; t++)
        if (!port_level.exists(t) || level(t, 3) != want)
          return 0;
      return 1;
    endfunction

    // treq_valid high and treq_ready low in every cycle of [from, to]
    function void expect_refused(longint from, longint to, string what);
      model.checks++;
      for (longint t = from; t <= to; t++) begin
        if (!port_level.exists(t) || !level(t, 0)) begin
          bench_fail($sformatf("%s: no request offered in cycle %0d", what, t));
          return;
        end
        if (level(t, 1)) begin
          bench_fail($sformatf("%s: treq_ready high in cycle %0d, low expected from %0d to %0d", what, t, from, to));
          return;
        end
      end
    endfunction

    // Requests first to last accepted in consecutive cycles from t
    function void expect_run(int first, int last, longint t, string what);
      model.checks++;
      for (int id = first; id <= last; id++)
        if (!model.by_id.exists(id) || model.by_id[id].a != t + id - first) begin
          bench_fail($sformatf("%s: request %0d of %0d accepted in cycle %0d, expected %0d", what, id - first + 1,
                               last - first + 1, model.by_id.exists(id) ? model.by_id[id].a : -1, t + id - first));
          return;
        end
    endfunction

    // Every request of the list completed once, in the order of the list
    function void expect_order(int ids[$], string what);
      longint prev;
      prev = EARLY;
      model.checks++;
      foreach (ids[k]) begin
        txn_c x;
        x = model.by_id.exists(ids[k]) ? model.by_id[ids[k]] : null;
        if (x == null || !x.done) begin
          bench_fail($sformatf("%s: request %0d of the list never completed", what, k + 1));
          return;
        end
        if (x.c <= prev) begin
          bench_fail($sformatf("%s: tag %0h (request %0d, accepted %0d) left at %0d, not after the one before it (%0d)",
                               what, x.req[15:0], k + 1, x.a, x.c, prev));
          return;
        end
        prev = x.c;
      end
    endfunction

    // The latency bound for requests first to last: tcpl_valid within LATENCY_BOUND cycles of the acceptance.
    function int expect_bound(int first, int last, string what);
      int worst;
      worst = -1;
      for (int id = first; id <= last; id++) begin
        txn_c x;
        x = model.by_id.exists(id) ? model.by_id[id] : null;
        model.checks++;
        if (x == null || !x.done) begin
          bench_fail($sformatf("%s: request %0d never completed", what, id - first + 1));
          continue;
        end
        if (!tcpl_ready_span(x.a - 1, x.c, 1))
          bench_fail($sformatf("%s: tcpl_ready fell between the acceptance of tag %0h at %0d and its transfer at %0d",
                               what, x.req[15:0], x.a, x.c));
        if (x.v - x.a > worst)
          worst = x.v - x.a;
        if (x.v - x.a > LATENCY_BOUND)
          bench_fail($sformatf("%s: tag %0h accepted %0d after a cycle with the queue empty: tcpl_valid after %0d cycles, bound %0d",
                               what, x.req[15:0], x.a, x.v - x.a, LATENCY_BOUND));
      end
      return worst;
    endfunction

    // Every request from first to last accepted and completed; the figures below need them all
    function bit all_done(int first, int last, string what);
      int n_acc;
      int n_done;
      n_acc = 0;
      n_done = 0;
      for (int id = first; id <= last; id++)
        if (model.by_id.exists(id)) begin
          n_acc++;
          n_done += model.by_id[id].done;
        end
      model.checks++;
      if (n_done != last - first + 1)
        bench_fail($sformatf("%s: of %0d requests %0d accepted and %0d completed", what, last - first + 1, n_acc, n_done));
      return n_done == last - first + 1;
    endfunction

    function void expect_totals(longint acc0, longint cpl0, int n, string what);
      model.checks++;
      if (model.accepted - acc0 != n || model.completed - cpl0 != n)
        bench_fail($sformatf("%s: %0d requests sent, %0d accepted, %0d completions", what, n, model.accepted - acc0,
                             model.completed - cpl0));
    endfunction

    // FULL TABLE, TCPL_READY HIGH
    // E held hits from idle take every entry. With no stall the queue never starts, so the requests behind them
    // wait at the port until a held completion leaves, and every one of them is then covered by the bound.
    task fill_held(input int hold_page, input int delay, output bit complete);
      int e;
      int base;
      longint acc0;
      longint cpl0;
      int n_after;
      longint t0;
      longint c0;
      longint out1;
      int worst;
      logic [31:0] d;
      int ids[$];
      e = inflight_entries;
      wait_idle();
      base = model.next_txn_id;
      acc0 = model.accepted;
      cpl0 = model.completed;
      n_after = 2 * e;
      t0 = cycle + 2;
      for (int i = 0; i < e; i++)
        send(page_rwx(hold_page), t0);
      for (int i = 0; i < n_after; i++)
        send(plain_hit(), t0);
      wait_until(t0 + e + 40);
      rd(A_STATUS, d);
      expect_eq(d, {15'd0, 1'b0, 8'd0, 8'(e)}, 32'h0001_00ff,
                "queue fill (a): STATUS with every entry held and tcpl_ready high");
      wait_idle(2 * delay + 4000);
      complete = all_done(base, base + e + n_after - 1, "queue fill (a)");
      if (!complete)
        return;

      c0 = model.by_id[base].a;
      expect_run(base, base + e - 1, c0, "queue fill (a): held hits from idle");
      out1 = NEVER;
      for (int id = base; id < base + e; id++)
        if (model.by_id[id].c < out1)
          out1 = model.by_id[id].c;
      model.checks++;
      if (!tcpl_ready_span(c0 - 1, model.by_id[base + e + n_after - 1].c, 1))
        bench_fail("queue fill (a): tcpl_ready fell during the run");
      expect_refused(c0 + e, out1 - 1, "queue fill (a): every entry held, no stall");
      for (int id = base + e; id < base + e + n_after; id++)
        ids.push_back(id);
      expect_order(ids, "queue fill (a): undelayed hits behind the holds");
      worst = expect_bound(base + e, base + e + n_after - 1, "queue fill (a)");
      expect_totals(acc0, cpl0, e + n_after, "queue fill (a)");
      $display("queue fill (a): %0d held hits accepted in cycles %0d to %0d, first held completion %0d, next request accepted %0d, STATUS showed the queue empty",
               e, c0, model.by_id[base + e - 1].a, out1, model.by_id[base + e].a);
      $display("queue fill (a): %0d requests behind the holds, latency max %0d (bound %0d)", n_after, worst,
               LATENCY_BOUND);
    endtask

    // FULL TABLE, QUEUE FILLED BY ONE STALL
    // E - 1 held hits and one undelayed hit X take every entry with tcpl_ready high, and the stall on X lets 64
    // requests in. When tcpl_ready rises X leaves, its entry is the only one that turns over, and the queue drains
    // through it while treq_ready stays low. treq_ready rises in the cycle that the last queued completion leaves,
    // since that completion frees the entry for the next request.
    // With at_offer set, tcpl_ready falls in the cycle that X is first offered: the cycle before counts X as
    // leaving, so the first request is taken in that cycle and goes into the queue. Otherwise tcpl_ready is low
    // some cycles before X is offered, the cycle before has no stall and no completion that stays ready to leave,
    // and the first request is taken in the cycle after the offer.
    task fill_behind_holds(input int hold_page, input int delay, input bit at_offer, output bit complete);
      int e;
      int base;
      longint acc0;
      longint cpl0;
      int n_after;
      int last;
      longint t0;
      longint c0;
      longint xa;
      longint xv;
      longint r1;
      longint h;
      longint t_last;
      longint release1;
      int worst;
      string what;
      logic [15:0] tag_x;
      logic [15:0] tag_q;
      logic [31:0] d;
      txn_c x;
      int ids[$];
      e = inflight_entries;
      what = at_offer ? "queue fill (a), stall from the offer" : "queue fill (a), stall before the offer";
      wait_idle();
      base = model.next_txn_id;
      acc0 = model.accepted;
      cpl0 = model.completed;
      n_after = e + 32;
      t0 = cycle + 2;
      for (int i = 0; i < e - 1; i++)
        send(page_rwx(hold_page), t0);
      tag_x = next_tag;
      send(plain_hit(), t0);
      for (int i = 0; i < REQUEST_QUEUE; i++) begin
        tag_q = next_tag;
        send(plain_hit(), t0);
      end
      for (int i = 0; i < n_after; i++)
        send(plain_hit(), t0);
      last = base + e + REQUEST_QUEUE + n_after - 1;
      wait_accepted(tag_x, x);
      if (at_offer)
        wait_until(x.a + HIT_LATENCY - 3);
      set_tcpl_ready(0);
      wait_accepted(tag_q, x);
      wait_cycles(8);
      rd(A_STATUS, d);
      expect_eq(d, {15'd0, 1'b1, 8'd0, 8'(e)}, 32'h0001_00ff, {what, ": STATUS with the queue full behind held entries"});
      set_tcpl_ready(1);
      set_tcpl_ready(-1);
      wait_idle(2 * delay + 4000);
      complete = all_done(base, last, what);
      if (!complete)
        return;

      c0 = model.by_id[base].a;
      xa = c0 + e - 1;
      expect_run(base, base + e - 1, c0, {what, ": held hits and X from idle"});
      xv = model.by_id[base + e - 1].v;
      h = model.by_id[base + e - 1].c;
      r1 = model.by_id[base + e].a;
      t_last = model.by_id[base + e + REQUEST_QUEUE - 1].c;
      release1 = NEVER;
      for (int id = base; id < base + e - 1; id++)
        if (model.by_id[id].a + delay < release1)
          release1 = model.by_id[id].a + delay;
      model.checks++;
      if (xv != xa + HIT_LATENCY)
        bench_fail($sformatf("%s: X accepted %0d with the queue empty offered at %0d, expected %0d", what, xa, xv,
                             xa + HIT_LATENCY));
      model.checks++;
      if (!tcpl_ready_span(c0, xa, 1) || !tcpl_ready_span(at_offer ? xa : xv - 1, xv - 1, at_offer) ||
          !tcpl_ready_span(xv, h - 1, 0) || h <= r1 + REQUEST_QUEUE || !tcpl_ready_span(h, model.by_id[last].c, 1) ||
          release1 <= t_last + 1)
        bench_fail($sformatf("%s: plan broke: X accepted %0d offered %0d, stall to %0d, last queued completion %0d, first release %0d",
                             what, xa, xv, h, t_last, release1));

      // the fill is checked from the first request behind X, wherever it came, so that one miss is not repeated
      expect_refused(xa + 1, xv - 1, {what, ": every entry taken, X not yet offered"});
      model.checks++;
      // the entry count takes in the completion offered in the next cycle whatever tcpl_ready then does
      if (r1 != xv)
        bench_fail($sformatf("%s: first request behind X accepted %0d, expected %0d", what, r1, xv));
      expect_run(base + e, base + e + REQUEST_QUEUE - 1, r1, {what, ": requests behind the stall on X"});
      expect_refused(r1 + REQUEST_QUEUE, t_last - 1, {what, ": queue full, then draining through one entry"});
      model.checks++;
      if (!level(t_last, 1) || model.by_id[base + e + REQUEST_QUEUE].a != t_last)
        bench_fail($sformatf("%s: the request after the queue accepted at %0d, expected %0d with the last queued completion",
                             what, model.by_id[base + e + REQUEST_QUEUE].a, t_last));
      for (int id = base + e - 1; id <= last; id++)
        ids.push_back(id);
      expect_order(ids, {what, ": X, the queued requests and those after them"});
      worst = expect_bound(base + e + REQUEST_QUEUE, last, {what, ", after the drain"});
      expect_totals(acc0, cpl0, last - base + 1, what);
      $display("%s: %0d held hits and X accepted in cycles %0d to %0d, X offered %0d, tcpl_ready low from %0d",
               what, e - 1, c0, model.by_id[base + e - 1].a, xv, at_offer ? xv : xv - 1);
      $display("%s: %0d requests accepted in cycles %0d to %0d, treq_ready low from %0d, tcpl_ready high from %0d",
               what, REQUEST_QUEUE, r1, model.by_id[base + e + REQUEST_QUEUE - 1].a, r1 + REQUEST_QUEUE, h);
      $display("%s: drained through one entry, last queued completion %0d (%0d cycles), next request accepted %0d, first release %0d",
               what, t_last, t_last - h, model.by_id[base + e + REQUEST_QUEUE].a, release1);
      $display("%s: %0d requests after the drain, latency max %0d (bound %0d)", what, n_after, worst, LATENCY_BOUND);
    endtask

    // STALLED COMPLETION PORT
    // From idle with tcpl_ready low, E + 64 requests are accepted in consecutive cycles. After tcpl_ready rises,
    // treq_ready stays low at least while the queue can hold a request (fewer than 64 transfers before the cycle)
    // and while a completion of the first E, all produced long before, is parked behind the output. It must rise
    // by the cycle after the last of them leaves.
    task fill_stalled(output bit complete);
      int e;
      int n_fill;
      int n_after;
      int base;
      longint acc0;
      longint cpl0;
      int last;
      longint t0;
      longint c0;
      longint h;
      longint t64;
      longint first_e;
      longint l;
      longint low_to;
      longint rise;
      int worst;
      logic [15:0] tag_q;
      logic [31:0] d;
      longint out[$];
      int ids[$];
      txn_c x;
      e = inflight_entries;
      n_fill = e + REQUEST_QUEUE;
      n_after = REQUEST_QUEUE;
      wait_idle();
      set_tcpl_ready(0);
      wait_cycles(2);
      base = model.next_txn_id;
      acc0 = model.accepted;
      cpl0 = model.completed;
      t0 = cycle + 2;
      for (int i = 0; i < n_fill; i++) begin
        tag_q = next_tag;
        send(plain_hit(), t0);
      end
      for (int i = 0; i < n_after; i++)
        send(plain_hit(), t0);
      last = base + n_fill + n_after - 1;
      wait_accepted(tag_q, x);
      wait_cycles(24);
      rd(A_STATUS, d);
      expect_eq(d, {15'd0, 1'b1, 8'd0, 8'(e)}, 32'h0001_00ff, "queue fill (b): STATUS with tcpl_ready low");
      wait_cycles(8);
      set_tcpl_ready(1);
      set_tcpl_ready(-1);
      wait_idle(4000);
      complete = all_done(base, last, "queue fill (b)");
      if (!complete)
        return;

      c0 = model.by_id[base].a;
      h = model.by_id[base].c;
      expect_run(base, base + n_fill - 1, c0, "queue fill (b): requests from idle under the stall");
      model.checks++;
      if (model.by_id[base].v != c0 + HIT_LATENCY)
        bench_fail($sformatf("queue fill (b): first hit accepted %0d offered at %0d, expected %0d", c0,
                             model.by_id[base].v, c0 + HIT_LATENCY));
      for (int id = base; id < base + n_fill; id++)
        out.push_back(model.by_id[id].c);
      out.sort();
      t64 = out[REQUEST_QUEUE - 1];
      first_e = out[e - 1];
      l = out[n_fill - 1];
      low_to = (first_e - 1 > t64 + 1) ? first_e - 1 : t64 + 1;
      model.checks++;
      if (!tcpl_ready_span(c0 - 1, h - 1, 0) || h <= c0 + n_fill + 1 || !tcpl_ready_span(h, model.by_id[last].c, 1))
        bench_fail($sformatf("queue fill (b): plan broke: first acceptance %0d, tcpl_ready high from %0d", c0, h));
      expect_refused(c0 + n_fill, low_to, "queue fill (b): queue full, stalled, then draining");
      rise = NEVER;
      for (longint t = low_to + 1; t <= l + 1; t++)
        if (level(t, 1)) begin
          rise = t;
          break;
        end
      model.checks++;
      if (rise == NEVER)
        bench_fail($sformatf("queue fill (b): treq_ready still low in cycle %0d, after the last completion of the fill left at %0d",
                             l + 1, l));
      else if (model.by_id[base + n_fill].a != rise)
        bench_fail($sformatf("queue fill (b): treq_ready high at %0d but the next request accepted at %0d", rise,
                             model.by_id[base + n_fill].a));
      for (int id = base; id <= last; id++)
        ids.push_back(id);
      expect_order(ids, "queue fill (b): every request");
      worst = expect_bound(base + n_fill, last, "queue fill (b) after the drain");
      expect_totals(acc0, cpl0, last - base + 1, "queue fill (b)");
      $display("queue fill (b): %0d requests accepted in cycles %0d to %0d with tcpl_ready low, treq_ready low from %0d",
               n_fill, c0, model.by_id[base + n_fill - 1].a, c0 + n_fill);
      $display("queue fill (b): tcpl_ready high from %0d, 64th transfer %0d, %0dth %0d, treq_ready low to at least %0d, high again %0d, last completion of the fill %0d",
               h, t64, e, first_e, low_to, rise, l);
      $display("queue fill (b): %0d requests after the drain, latency max %0d (bound %0d)", n_after, worst, LATENCY_BOUND);
    endtask

    task test_queue_fill();
      int hold_page;
      int delay;
      bit complete;
      contexts();
      page_pool(32);
      hold_page = rwx_page(F_HOLD, 5);
      wait_fills();
      // The holds must outlast the fill and the drain through one entry in fill_behind_holds.
      delay = 200 + 12 * (inflight_entries + REQUEST_QUEUE);
      sch_all(make_sched(1, ACT_HOLD, 0, delay, 1, F_HOLD, 0, 0, 0, 0));
      set_inject(1);
      fork
        record_ports();
      join_none
      // a run that loses requests stops at once rather than wait out every later phase
      fill_held(hold_page, delay, complete);
      if (complete)
        fill_behind_holds(hold_page, delay, 1, complete);
      if (complete)
        fill_behind_holds(hold_page, delay, 0, complete);
      if (complete)
        fill_stalled(complete);
      order_figures();
    endtask
