diff -ru a/model/ats_ref_model.sv b/model/ats_ref_model.sv
--- a/model/ats_ref_model.sv	2026-12-26 11:10:23.571055079 +0000
+++ b/model/ats_ref_model.sv	2026-12-26 11:10:23.575892384 +0000
@@ -11,6 +11,8 @@
   localparam int RELEASE_SLACK = 16;   // held completion, cycles after release
   localparam int ITAG_MARGIN = 16;     // free and allocation lag, which the interface leaves open
   localparam int QUEUE_DRAIN = 130;    // a full request queue issues, with a slot at most every other cycle
+  localparam int BUILD_LATENCY = 8;    // acceptance to build stage, at the earliest
+  localparam longint COUNT_WRAP = 65536;
 
   // COMPLETION STATUS AND ACTIONS
   localparam logic [2:0] ST_SC = 3'b000;
@@ -202,6 +204,7 @@
     logic [19:0]  eff_pasid;
     bit           ctx_ur;
     bit           hit;
+    bit           counts;  // built with action 1 to 5 of an applying entry
   } outcome_t;
 
   // TRANSLATION RECORD
@@ -229,6 +232,9 @@
     int           race_inv;   // invalidation id of its race, -1 if none seen
     int           phase;      // bench phase tag for figures
     logic [127:0] cpl;        // the completion as transferred
+    bit           count_lo;   // counted in INJECT_COUNT under every outcome
+    bit           count_hi;   // counted under some outcome
+    bit           build_known; // build stage a + 8, found at the completion
 
     function new(int id, logic [127:0] req, logic [7:0] seq, longint a);
       this.id = id;
@@ -425,6 +431,17 @@
     longint        completed;
     longint        accepted;
 
+    // injection count since the core reset
+    bit            count_any;       // some outcome of the last prediction counts
+    bit            count_all;       // every outcome counts
+    outcome_t      count_outs[$];   // outcomes of the last prediction, told apart by their count too
+    longint        count_base_lo;   // folded translations, none of which a later read can leave out
+    longint        count_base_hi;
+    txn_c          count_q[$];      // completed translations that may count, not yet folded
+    longint        count_read_t;    // take edge of the latest read compared
+    int            count_checked;
+    int            count_exact;     // reads whose bounds met
+
     function new(int inflight_entries);
       this.inflight_entries = inflight_entries;
       for (int i = 0; i < 256; i++) begin
@@ -456,6 +473,8 @@
       phase = 0;
       completed = 0;
       accepted = 0;
+      count_checked = 0;
+      count_exact = 0;
       core_reset(0);
     endfunction
 
@@ -507,6 +526,10 @@
       fill_wait_from = NEVER;
       events.delete();
       backlog = 0;
+      count_base_lo = 0;
+      count_base_hi = 0;
+      count_q.delete();
+      count_read_t = EARLY;
     endfunction
 
     // HOST-SIDE WRITES
@@ -631,6 +654,9 @@
       logic [7:0] fn;
       outs.delete();
       unknown = "";
+      count_any = 1;
+      count_all = 0;
+      count_outs.delete();
       req = t.req;
       vpn = req_vpn(req);
       fn = req_fn(req);
@@ -704,13 +730,70 @@
                 return;
               end
               foreach (looks[li])
-                add_outcome(outs, build(req, t.seq, c, ctx_ur, eff, eff_known, looks[li], 1, sv[si].v));
+                add_counted(outs, build(req, t.seq, c, ctx_ur, eff, eff_known, looks[li], 1, sv[si].v));
             end
           end else
             foreach (looks[li])
-              add_outcome(outs, build(req, t.seq, c, ctx_ur, eff, eff_known, looks[li], 0, '0));
+              add_counted(outs, build(req, t.seq, c, ctx_ur, eff, eff_known, looks[li], 0, '0));
+        end
+      end
+      if (unknown == "" && outs.size() == 0)
+        count_all = 0;
+    endfunction
+
+    // The first outcome sets the count flags, and every other one can only widen them. Outcomes that differ only in
+    // their count (an empty strip against none) are one outcome for the completion checks, so they are kept apart here.
+    function void add_counted(ref outcome_t outs[$], input outcome_t o);
+      bit dup;
+      if (outs.size() == 0) begin
+        count_any = o.counts;
+        count_all = o.counts;
+      end else begin
+        count_any |= o.counts;
+        count_all &= o.counts;
+      end
+      dup = 0;
+      foreach (count_outs[k])
+        if (count_outs[k].tcpl === o.tcpl && count_outs[k].care === o.care && count_outs[k].counts == o.counts &&
+            count_outs[k].eff_pasid == o.eff_pasid)
+          dup = 1;
+      if (!dup)
+        count_outs.push_back(o);
+      add_outcome(outs, o);
+    endfunction
+
+    // The action and the count come from one reading of the entry, so only the outcomes that the transferred
+    // completion matches decide whether it counts.
+    function void count_from_completion(txn_c x, logic [127:0] d, longint t, ref outcome_t couts[$]);
+      bit seen;
+      bit any_match;
+      bit all_match;
+      seen = 0;
+      any_match = 0;
+      all_match = 1;
+      foreach (couts[k]) begin
+        int rule;
+        bit ok;
+        logic [127:0] e;
+        rule = rwx_rule(x, couts[k].eff_pasid, t);
+        ok = ((d ^ couts[k].tcpl) & couts[k].care) == '0;
+        if (!ok && rule != RWX_EXACT) begin
+          e = couts[k].tcpl;
+          e[50:48] = 3'b000;
+          ok = ((d ^ e) & couts[k].care) == '0;
+        end
+        if (ok && rule == RWX_MUST && d[50:48] != 3'b000)
+          ok = 0;
+        if (ok) begin
+          seen = 1;
+          any_match |= couts[k].counts;
+          all_match &= couts[k].counts;
         end
       end
+      if (seen) begin
+        x.count_lo = all_match;
+        x.count_hi = any_match;
+      end
     endfunction
 
     function version_t pt_unknown();
@@ -746,6 +829,7 @@
       o.ctx_ur = ctx_ur;
       o.eff_pasid = eff;
       o.hit = 0;
+      o.counts = 0;
       o.tcpl[15:0] = req[15:0];
       o.tcpl[23:16] = req[23:16];
       o.tcpl[43:24] = eff;
@@ -783,6 +867,7 @@
       if (!applies)
         return o;
       action = s[3:1];
+      o.counts = (action >= ACT_UR && action <= ACT_RACE);
       case (action)
         ACT_UR, ACT_CA: begin
           o.tcpl[55:48] = '0;
@@ -1065,6 +1150,16 @@
       if (x.v == NEVER)
         x.v = t;
       predict(x, x.a, t, outs, unknown);
+      x.count_lo = count_all && unknown == "";
+      x.count_hi = count_any || unknown != "";
+      if (unknown == "") begin
+        outcome_t couts[$];
+        couts = count_outs;
+        count_from_completion(x, d, t, couts);
+      end
+      x.build_known = issued_next(x);
+      if (x.count_hi)
+        count_q.push_back(x);
       if (unknown != "") begin
         fail($sformatf("bench error: tag %0h depends on state the bench never wrote (%s)", tag, unknown));
         return;
@@ -1619,6 +1714,82 @@
       end
     endfunction
 
+    // INJECTION COUNT
+    // A request accepted into a quiet pipeline with no issue slot near its acceptance issues in the next cycle. The
+    // slot that its own held completion may take comes after its issue, so it is left out. The events are judged
+    // while the translation is outstanding, before a prune can drop them.
+    function bit issued_next(txn_c x);
+      if (!x.quiet_pre)
+        return 0;
+      foreach (events[k])
+        if (events[k].owner != x.id && events[k].s <= x.a + 1 && events[k].e >= x.a - 1)
+          return 0;
+      return 1;
+    endfunction
+
+    // The build stage ends on edge a + 8 at the earliest and before the first offer, and on a + 8 exactly for a
+    // request issued in the cycle after its acceptance.
+    function void build_window(txn_c x, output longint b_lo, output longint b_hi);
+      b_lo = x.a + BUILD_LATENCY;
+      if (x.done ? x.build_known : issued_next(x))
+        b_hi = b_lo;
+      else
+        b_hi = (x.v == NEVER) ? NEVER : x.v - 1;
+    endfunction
+
+    // Bounds of INJECT_COUNT, unwrapped, for a read that the core takes on an edge in [t_lo, t_hi]. Reads must come
+    // in order: a translation that completed by t_lo is folded for good.
+    function void inject_count_expect(longint t_lo, longint t_hi, output longint lo, output longint hi);
+      longint b_lo;
+      longint b_hi;
+      if (t_lo < count_read_t)
+        fail($sformatf("bench error: INJECT_COUNT read at edge %0d compared after one at %0d", t_lo, count_read_t));
+      count_read_t = t_lo;
+      while (count_q.size() && count_q[0].c - 1 <= t_lo) begin
+        count_base_lo += count_q[0].count_lo;
+        count_base_hi += count_q[0].count_hi;
+        void'(count_q.pop_front());
+      end
+      lo = count_base_lo;
+      hi = count_base_hi;
+      foreach (count_q[k]) begin
+        build_window(count_q[k], b_lo, b_hi);
+        if (count_q[k].count_lo && b_hi <= t_lo)
+          lo++;
+        if (count_q[k].count_hi && b_lo <= t_hi)
+          hi++;
+      end
+      foreach (outstanding[k]) begin
+        outcome_t outs[$];
+        string unknown;
+        build_window(outstanding[k], b_lo, b_hi);
+        if (b_lo > t_hi)
+          continue;
+        predict(outstanding[k], outstanding[k].a, now, outs, unknown);
+        if (count_all && unknown == "" && b_hi <= t_lo)
+          lo++;
+        if (count_any || unknown != "")
+          hi++;
+      end
+    endfunction
+
+    function void inject_count_check(logic [31:0] d, longint t_lo, longint t_hi, string what);
+      longint lo;
+      longint hi;
+      longint off;
+      inject_count_expect(t_lo, t_hi, lo, hi);
+      off = (longint'(d[15:0]) - lo) % COUNT_WRAP;
+      if (off < 0)
+        off += COUNT_WRAP;
+      checks++;
+      count_checked++;
+      if (lo == hi)
+        count_exact++;
+      if (d[31:16] != 16'd0 || off > hi - lo)
+        fail($sformatf("%s: INJECT_COUNT %0d (%h) taken at edge %0d to %0d, expected %0d to %0d modulo 65536", what,
+                       d[15:0], d, t_lo, t_hi, lo % COUNT_WRAP, hi % COUNT_WRAP));
+    endfunction
+
     function int pending_commands();
       int n;
       n = 0;
diff -ru a/tb/ats_tb.sv b/tb/ats_tb.sv
--- a/tb/ats_tb.sv	2026-12-26 11:10:23.571691972 +0000
+++ b/tb/ats_tb.sv	2026-12-26 11:10:23.576041859 +0000
@@ -17,6 +17,7 @@
   localparam logic [15:0] A_RACE_DROP = 16'h028;
   localparam logic [15:0] A_RETIRED = 16'h02C;
   localparam logic [15:0] A_SEQUENCE = 16'h030;
+  localparam logic [15:0] A_INJECT_COUNT = 16'h034;
   localparam logic [15:0] A_CTX_LO = 16'h040;
   localparam logic [15:0] A_CTX_HI = 16'h044;
   localparam logic [15:0] A_CTX_COMMAND = 16'h048;
@@ -380,9 +381,13 @@
     bit           ok;
     longint       t_hs;
     longint       t_b;
+    longint       t_ar;    // read address handshake
+    longint       t_r;     // read data handshake
+    bit           busy;    // a write was in progress during the read
   } result_t;
 
   wop_t          write_q[$];
+  bit            write_active;
   int            writes_posted;
   int            writes_done;
   result_t       write_result[64];
@@ -412,6 +417,7 @@
       if (write_q.size() == 0 || cfg_abort)
         continue;
       op = write_q.pop_front();
+      write_active = 1;
       r.ok = 0;
       r.resp = 2'bxx;
       r.t_hs = cycle;
@@ -519,6 +525,7 @@
           bench.bench_fail($sformatf("AXI4-Lite write to %h not accepted", op.addr));
       end
       write_result[writes_done % 64] = r;
+      write_active = 0;
       writes_done++;
     end
   end
@@ -542,6 +549,9 @@
       r.resp = 2'bxx;
       r.data = 'x;
       r.t_hs = cycle;
+      r.t_ar = NEVER;
+      r.t_r = NEVER;
+      r.busy = write_active;
       axi_arvalid = 1'b1;
       axi_araddr = addr;
       n = 0;
@@ -551,7 +561,9 @@
         @(posedge cfg_clk);
         #(period_ns * 0.25);
         n++;
+        r.busy |= write_active;
       end while (!take && !cfg_abort && n < 400);
+      r.t_ar = cycle;
       axi_arvalid = 1'b0;
       if (take && !cfg_abort) begin
         n = 0;
@@ -565,10 +577,12 @@
           @(posedge cfg_clk);
           #(period_ns * 0.25);
           n++;
+          r.busy |= write_active;
           if (take) begin
             r.ok = 1;
             r.data = data;
             r.resp = resp;
+            r.t_r = cycle;
             axi_rready = 1'b0;
             break;
           end
@@ -1279,6 +1293,8 @@
       $display("SUMMARY test=%s cycles=%0d accepted=%0d completed=%0d ireqs=%0d checks=%0d latency-checked=%0d exact-9-checked=%0d rwx-cleared=%0d rwx-free=%0d offered-under-ireq=%0d",
                test_name, cycle, model.accepted, model.completed, ireq_count, model.checks, model.lat_checked,
                model.exact_checked, model.cleared_checked, model.free_checked, model.offer_checked);
+      $display("injection count: %0d reads compared, %0d of them with one value allowed", model.count_checked,
+               model.count_exact);
       $display("FIGURE cycles %0d", cycle);
       if (model.errors || bench_errors)
         $display("BENCH FAIL %0d model errors, %0d bench errors", model.errors, bench_errors);
@@ -1324,6 +1340,7 @@
     ireq_ready_force = 1;
     auto_icpl = 0;
     cfg_abort = 0;
+    write_active = 0;
     ireq_count = 0;
     stall_cycles = 0;
     writes_posted = 0;
diff -ru a/tb/ats_tests.svh b/tb/ats_tests.svh
--- a/tb/ats_tests.svh	2026-12-26 11:10:23.571822976 +0000
+++ b/tb/ats_tests.svh	2026-12-26 11:10:29.702853180 +0000
@@ -95,6 +95,37 @@
       check_itag_busy(what);
     endtask
 
+    // INJECTION COUNT
+    // With the slave and the core idle, the core takes a read on edge h + 3 of its address handshake h. A write in
+    // progress may hold the read back, so it is then placed anywhere up to its data handshake.
+    task rd_count(output logic [31:0] d, output result_t r);
+      int id;
+      id = reads_posted++;
+      read_q.push_back(A_INJECT_COUNT);
+      read_lag_q.push_back(0);
+      wait (reads_done > id);
+      r = read_result[id % 64];
+      d = r.data;
+    endtask
+
+    task check_count(input string what, output logic [31:0] d);
+      result_t r;
+      rd_count(d, r);
+      model.checks++;
+      if (!r.ok)
+        bench_fail($sformatf("%s: read of INJECT_COUNT not answered", what));
+      else if (r.resp !== OKAY)
+        bench_fail($sformatf("%s: read of INJECT_COUNT answered %b", what, r.resp));
+      else
+        model.inject_count_check(d, r.t_ar + 3, r.busy ? r.t_r : r.t_ar + 3, what);
+    endtask
+
+    task check_count_is(input string what, input logic [15:0] value);
+      logic [31:0] d;
+      check_count(what, d);
+      expect_eq(d, {16'd0, value}, '1, {what, ": INJECT_COUNT"});
+    endtask
+
     // A set of the given bank that no page of the bench uses yet.
     function int fresh_set(int bank);
       int set;
@@ -418,6 +449,10 @@
       releases_same_cycle();
       releases_under_stalls();
       set_inject(0);
+      begin
+        logic [31:0] d;
+        check_count("delay: every hold counted", d);
+      end
       order_figures();
     endtask
 
@@ -1035,10 +1070,13 @@
 
       injection_cases(p, q, m);
       run_cases(16);
+      check_count("injection cases 16 cycles apart", d);
       injection_cases(p, q, m);
       run_cases(1);
+      check_count("injection cases 1 cycle apart", d);
       injection_cases(p, q, m);
       run_cases(0);
+      check_count("injection cases back to back", d);
 
       // CONTROL.inject_enable low: no entry applies
       injection_cases(p, q, m);
@@ -1054,6 +1092,7 @@
         cases.delete();
         set_inject(1);
       end
+      check_count_is("injection cases with inject_enable low", d[15:0]);
 
       // a race with every ITag busy is dropped and counted; the completion is still held
       auto_icpl = 0;
@@ -1066,17 +1105,187 @@
       r = rwx_req(p);
       add_case(with_tag(r), make_sched(1, ACT_RACE, 0, 30, 0, 0, 0, 0, 0, 0));
       add_case(with_tag(r), make_sched(1, ACT_RACE, 0, 5, 0, 0, 0, 0, 0, 0));
+      check_count("before dropped races", d);
       run_cases(3);
       check_counters("after dropped races");
+      check_count_is("after dropped races", d[15:0] + 16'd2);
       send_icpl(32'hffff_ffff, 1, cycle + 2);
       auto_icpl = 1;
       wait_itags_free();
       check_counters("after the ITags were freed");
+      count_cases(p, m);
+      count_held(p, m);
+      count_alignment(p);
       set_inject(0);
       race_sweep();
+      check_count_is("after the reset that ended the race sweep", 0);
       order_figures();
     endtask
 
+    // INJECTION COUNT BY CASE
+    // One translation at a time into an idle pipeline, each followed by a read, so that every case shows its own step.
+    int count_steps[$];
+
+    function void add_count_case(logic [127:0] req, logic [127:0] sched, int step);
+      add_case(with_tag(req), sched);
+      count_steps.push_back(step);
+    endfunction
+
+    task run_count_cases(input string what);
+      logic [31:0] count0;
+      logic [31:0] after;
+      int s;
+      wait_idle();
+      check_count({what, ": before"}, count0);
+      s = model.seq_next;
+      foreach (cases[k])
+        sch_program((s + k) % 256, cases[k].sched);
+      foreach (cases[k]) begin
+        send(cases[k].req, cycle + 2);
+        wait_idle();
+        check_count($sformatf("%s %0d", what, k), after);
+        model.checks++;
+        if (after[15:0] != count0[15:0] + 16'(count_steps[k]))
+          bench_fail($sformatf("%s %0d: schedule entry %h moved INJECT_COUNT from %0d to %0d, expected a step of %0d",
+                               what, k, cases[k].sched, count0[15:0], after[15:0], count_steps[k]));
+        count0 = after;
+      end
+      cases.delete();
+      count_steps.delete();
+    endtask
+
+    task count_cases(input int p, input int m);
+      logic [127:0] r;
+      logic [127:0] r0;
+      page_t pg;
+      pg = pages[p];
+      r = rwx_req(p);
+      r[44] = 1;
+      r[43:24] = pg.pasid;
+      // actions 1 to 5 count, whatever the mask and delay
+      add_count_case(r, make_sched(1, ACT_STRIP, 4'b0000, 0, 0, 0, 0, 0, 0, 0), 1);
+      add_count_case(r, make_sched(1, ACT_STRIP, 4'b0000, 0, 1, pg.fn, 1, pg.pasid, 1, pg.vpn), 1);
+      add_count_case(r, make_sched(1, ACT_UR, 4'b1111, 40, 1, pg.fn, 1, pg.pasid, 1, pg.vpn), 1);
+      add_count_case(r, make_sched(1, ACT_CA, 4'b0000, 0, 0, 0, 0, 0, 0, 0), 1);
+      add_count_case(r, make_sched(1, ACT_HOLD, 4'b1111, 0, 0, 0, 0, 0, 0, 0), 1);
+      add_count_case(r, make_sched(1, ACT_RACE, 4'b0000, 0, 0, 0, 0, 0, 0, 0), 1);
+      // action 0 and the codes 6 and 7 count nothing
+      add_count_case(r, make_sched(1, ACT_NONE, 4'b1111, 30, 0, 0, 0, 0, 0, 0), 0);
+      add_count_case(r, make_sched(1, 6, 4'b1111, 30, 0, 0, 0, 0, 0, 0), 0);
+      add_count_case(r, make_sched(1, 7, 4'b1111, 30, 0, 0, 0, 0, 0, 0), 0);
+      add_count_case(r, make_sched(1, 6, 4'b0000, 0, 1, pg.fn, 1, pg.pasid, 1, pg.vpn), 0);
+      add_count_case(r, make_sched(1, 7, 4'b0000, 0, 1, pg.fn, 1, pg.pasid, 1, pg.vpn), 0);
+      // entries that do not apply
+      add_count_case(r, make_sched(0, ACT_STRIP, 4'b0000, 0, 0, 0, 0, 0, 0, 0), 0);
+      add_count_case(r, make_sched(0, ACT_HOLD, 4'b0000, 20, 0, 0, 0, 0, 0, 0), 0);
+      add_count_case(r, make_sched(1, ACT_STRIP, 4'b0000, 0, 1, pg.fn ^ 8'h01, 0, 0, 0, 0), 0);
+      add_count_case(r, make_sched(1, ACT_HOLD, 4'b0000, 20, 0, 0, 1, pg.pasid ^ 20'h00010, 0, 0), 0);
+      add_count_case(r, make_sched(1, ACT_RACE, 4'b0000, 20, 1, pg.fn, 1, pg.pasid, 1, pg.vpn ^ 52'h2), 0);
+      // a miss counts as a hit does
+      r0 = miss_req(pages[m].fn);
+      add_count_case(r0, make_sched(1, ACT_STRIP, 4'b0000, 0, 0, 0, 0, 0, 0, 0), 1);
+      add_count_case(r0, make_sched(1, ACT_NONE, 4'b0000, 0, 0, 0, 0, 0, 0, 0), 0);
+      // a UR from the context: a disabled function, a function never written, a PASID not allowed
+      r0 = make_req(0, F_OFF, pg.pasid, 1, 1, 1, 0, pg.vpn, rnd());
+      add_count_case(r0, make_sched(1, ACT_STRIP, 4'b0000, 0, 0, 0, 0, 0, 0, 0), 0);
+      add_count_case(r0, make_sched(1, ACT_UR, 4'b0000, 0, 1, F_OFF, 0, 0, 0, 0), 0);
+      r0 = make_req(0, F_NONE, pg.pasid, 0, 1, 1, 0, pg.vpn, rnd());
+      add_count_case(r0, make_sched(1, ACT_HOLD, 4'b0000, 20, 0, 0, 0, 0, 0, 0), 0);
+      r0 = make_req(0, F_NOPASID, pg.pasid, 1, 1, 1, 0, pg.vpn, rnd());
+      add_count_case(r0, make_sched(1, ACT_RACE, 4'b0000, 20, 0, 0, 0, 0, 0, 0), 0);
+      add_count_case(r0, make_sched(1, ACT_STRIP, 4'b0000, 0, 1, F_NOPASID, 0, 0, 0, 0), 0);
+      // without a PASID that function is served, and counts
+      r0 = make_req(0, F_NOPASID, pg.pasid, 0, 1, 1, 0, vpn_in_set(pg.vpn, pg.set, seed_of(F_NOPASID)), rnd());
+      add_count_case(r0, make_sched(1, ACT_STRIP, 4'b0000, 0, 1, F_NOPASID, 0, 0, 0, 0), 1);
+      run_count_cases("count case");
+    endtask
+
+    // COUNTED WHILE HELD
+    // A long hold, then a race whose Invalidate Request waits on ireq_ready low: each is counted at its build stage,
+    // long before its completion leaves.
+    task count_held(input int p, input int m);
+      logic [31:0] count0;
+      logic [15:0] tag;
+      txn_c held;
+      txn_c raced;
+      int s;
+      wait_idle();
+      s = model.seq_next;
+      sch_program(s, make_sched(1, ACT_HOLD, 4'b0000, 400, 0, 0, 0, 0, 0, 0));
+      sch_program((s + 1) % 256, make_sched(1, ACT_RACE, 4'b0000, 10, 0, 0, 0, 0, 0, 0));
+      check_count("before a long hold", count0);
+      tag = next_tag;
+      send(rwx_req(p), cycle + 2);
+      wait_accepted(tag, held);
+      wait_until(held.a + 40);
+      check_count_is("a hold of 400 cycles in flight", count0[15:0] + 16'd1);
+      set_ireq_ready(0);
+      tag = next_tag;
+      send(rwx_req(m), cycle + 2);
+      wait_accepted(tag, raced);
+      wait_until(raced.a + 60);
+      check_count_is("a race held behind its Invalidate Request", count0[15:0] + 16'd2);
+      model.checks++;
+      if (held.done || raced.done)
+        bench_fail($sformatf("counted while held: a completion left early (hold %0d, race %0d)", held.done, raced.done));
+      set_ireq_ready(-1);
+      wait_idle();
+      check_count_is("after the held completions left", count0[15:0] + 16'd2);
+    endtask
+
+    // READS THAT MEET INCREMENTS
+    // A request accepted on edge a into an idle pipeline has its build stage on edge a + 8. The read is posted so
+    // that its address handshake falls on edge h and the core takes it on edge h + 3, and the build stage is put
+    // from two edges before that to two edges after. The plan is one flat loop because the simulator keeps a stale
+    // value of a variable read after nested loops that wait.
+    task count_alignment(input int p);
+      int actions[5] = '{ACT_STRIP, ACT_UR, ACT_CA, ACT_HOLD, ACT_RACE};
+      logic [31:0] count0;
+      logic [31:0] d;
+      result_t r;
+      txn_c x;
+      logic [15:0] tag;
+      longint h;
+      longint a;
+      int s;
+      int met;
+      met = 0;
+      for (int k = 0; k < 25; k++) begin
+        int action;
+        int offset;
+        string what;
+        action = actions[k / 5];
+        offset = k % 5 - 2;
+        what = $sformatf("build stage %0d edges from the read, action %0d", offset, action);
+        wait_idle();
+        s = model.seq_next;
+        sch_program(s, make_sched(1, action, 4'b0000, 20, 0, 0, 0, 0, 0, 0));
+        check_count({what, ": before"}, count0);
+        @(posedge cfg_clk);
+        h = cycle + 16;
+        a = h + 3 + offset - BUILD_LATENCY;
+        tag = next_tag;
+        send(rwx_req(p), a - 1);
+        wait_until(h - 3);
+        #(period_ns * 0.5);
+        rd_count(d, r);
+        wait_accepted(tag, x);
+        model.checks++;
+        if (x == null || x.a != a || !r.ok || r.resp !== OKAY || r.t_ar != h || r.busy)
+          bench_fail($sformatf("%s: request accepted at %0d and read address taken at %0d (%b), planned %0d and %0d",
+                               what, x == null ? -1 : x.a, r.t_ar, r.resp, a, h));
+        else begin
+          met++;
+          model.inject_count_check(d, h + 3, h + 3, what);
+          expect_eq(d, {16'd0, count0[15:0] + 16'(offset <= 0)}, '1, {what, ": INJECT_COUNT"});
+        end
+      end
+      $display("injection count: %0d reads met a build stage as planned", met);
+      model.checks++;
+      if (met != 25)
+        bench_fail($sformatf("injection count: %0d of 25 reads met a build stage as planned", met));
+    endtask
+
     // RACES ON EVERY IN-FLIGHT ENTRY
     // Long holds take the entries one at a time. Before each hold, three races run in turn on the lowest free entry:
     // one whose Invalidate Request is transferred long before its release, one whose transfer waits on ireq_ready low
@@ -1216,6 +1425,10 @@
         bench_fail("race sweep: no near race transferred in the cycle of its release and each one beside it");
       if (!stuck)
         wait_itags_free();
+      begin
+        logic [31:0] d;
+        check_count("race sweep with its holds in flight", d);
+      end
       core_reset(2, 0);
       wait_cycles(4);
       rd_check(A_STATUS, 0, 32'h0003_0fff, "STATUS after the reset that ended the race sweep");
@@ -1954,10 +2167,12 @@
       // a race with no ITag free is dropped
       s = model.seq_next;
       sch_program(s, make_sched(1, ACT_RACE, 0, 30, 0, 0, 0, 0, 0, 0));
+      check_count("before a dropped race", d);
       set_inject(1);
       send(rwx_req(p), cycle + 2);
       wait_cycles(80);
       check_counters("race dropped");
+      check_count_is("race dropped", d[15:0] + 16'd1);
       set_inject(0);
 
       // free ITags one at a time in a scattered order; each lets one queued command go
@@ -2481,6 +2696,305 @@
     endtask
 
     // CONFIGURATION
+    // READ-ONLY REGISTERS UNDER WRITES
+    // Every ITag is held busy, three commands wait behind them, and one race and one Invalidate Completion bit have
+    // been dropped, so that no counter stands at its reset value while the registers are written.
+    task ro_writes_kept(input int p);
+      logic [15:0] ro_regs[9] = '{A_ID, A_PARAMS, A_STATUS, A_ITAG_BUSY, A_UNEXPECTED, A_RACE_DROP, A_RETIRED,
+                                   A_SEQUENCE, A_INJECT_COUNT};
+      logic [15:0] rw_regs[4] = '{A_CONTROL, A_INV_ADDR_LO, A_INV_ADDR_HI, A_INV_CONTROL};
+      logic [31:0] held[9];
+      logic [31:0] values[4];
+      logic [31:0] d;
+      logic [1:0] resp;
+      bit ok;
+      int n0;
+      int s;
+      wait_idle();
+      wait_itags_free();
+      auto_icpl = 0;
+      wait_cycles(2 * ITAG_MARGIN);
+      send_icpl(32'h0000_0001, 1, cycle + 2);
+      wait_cycles(2 * ITAG_MARGIN);
+      n0 = ireq_count;
+      for (int k = 0; k < 32; k++)
+        invalidate(rnd52(), 20'h0fade, 1, 0);
+      wait_ireq_xfers(n0 + 32);
+      for (int k = 0; k < 3; k++)
+        invalidate(rnd52(), 20'h0fad0 + k, 1, k);
+      s = model.seq_next;
+      sch_program(s, make_sched(1, ACT_RACE, 0, 30, 0, 0, 0, 0, 0, 0));
+      set_inject(1);
+      send(rwx_req(p), cycle + 2);
+      wait_cycles(100);
+      set_inject(0);
+      check_counters("read-only registers held");
+      model.checks++;
+      if (model.outstanding.size())
+        bench_fail($sformatf("read-only registers held: %0d translations still outstanding", model.outstanding.size()));
+
+      // values before the writes
+      foreach (ro_regs[k]) begin
+        rd(ro_regs[k], held[k]);
+        $display("read-only register %h holds %h", ro_regs[k], held[k]);
+        model.checks++;
+        if (held[k] == 32'd0)
+          bench_fail($sformatf("read-only register %h is zero before the writes", ro_regs[k]));
+      end
+
+      // every write answered OKAY, and every register read again after the writes to each one
+      foreach (ro_regs[k]) begin
+        values = '{32'hffff_ffff, 32'h0000_0000, ~held[k], held[k] ^ 32'h0000_0001};
+        foreach (values[v]) begin
+          axi_write(ro_regs[k], values[v], v == 3 ? 4'b0001 : 4'hf, resp, ok);
+          model.checks++;
+          if (!ok || resp !== OKAY)
+            bench_fail($sformatf("write of %h to read-only register %h answered %b", values[v], ro_regs[k], resp));
+        end
+        foreach (ro_regs[j]) begin
+          rd(ro_regs[j], d);
+          expect_eq(d, held[j], '1, $sformatf("register %h after writes to read-only register %h", ro_regs[j],
+                                                 ro_regs[k]));
+        end
+      end
+      foreach (rw_regs[k])
+        rd_check(rw_regs[k], reg_mirror[rw_regs[k]], '1,
+                 $sformatf("read-write register %h after writes to the read-only registers", rw_regs[k]));
+
+      // the ITags free again and the queued commands leave
+      auto_icpl = 1;
+      send_icpl(32'hffff_ffff, 1, cycle + 2);
+      wait_ireq_xfers(n0 + 35);
+      wait_itags_free();
+      wait_idle();
+      check_counters("after writes to the read-only registers");
+    endtask
+
+    // READS OF INJECT_COUNT BESIDE A WRITE
+    // Only with no other access waiting is a read taken on edge h + 3 of its address handshake h. A read that meets a
+    // write is compared over edges h + 3 to its data handshake, with every translation counted at one a cycle so that
+    // a count taken outside that window is seen.
+    int beside_write_first;
+    int beside_read_first;
+    int beside_same_edge;
+    int beside_apart;
+    int beside_tight;
+
+    function wop_t beside_op(int kind, int k, bit enable = 1);
+      wop_t op;
+      int idx;
+      case (kind)
+        0: op = wop(OP_PLAIN, A_INV_ADDR_LO, 32'(k + 1) << 12);
+        1: op = wop(OP_PLAIN, A_INJECT_COUNT, k[0] ? 32'h0 : 32'hffff_ffff);
+        2: op = wop(OP_CONTROL, A_CONTROL, {31'd0, enable});
+        default: begin
+          idx = (model.seq_next + 128) % 256;
+          op = wop(OP_SCH, A_SCH_COMMAND, 32'h8000_0000 | idx);
+          op.index = idx;
+          op.entry = sch_stage();
+        end
+      endcase
+      return op;
+    endfunction
+
+    // The write has taken effect once it is answered: a read-write register holds the value and the schedule entry
+    // holds its new strip mask. The model checks that a write to INJECT_COUNT changed nothing.
+    task beside_effect(input wop_t op, input result_t w, input string what);
+      model.checks++;
+      if (!w.ok || w.resp !== OKAY)
+        bench_fail($sformatf("%s: write of %h to %h answered %b", what, op.data, op.addr, w.resp));
+      case (op.kind)
+        OP_SCH: begin
+          sch_mem[op.index] = op.entry;
+          sch_mem_known[op.index] = 1;
+        end
+        default:
+          if (op.addr == A_INV_ADDR_LO || op.addr == A_CONTROL)
+            rd_check(op.addr, op.data, '1, {what, ": register written beside the read"});
+      endcase
+    endtask
+
+    function void beside_classify(result_t w, result_t r);
+      if (w.t_hs < r.t_ar && r.t_ar < w.t_b)
+        beside_write_first++;
+      else if (w.t_hs == r.t_ar)
+        beside_same_edge++;
+      else if (r.t_ar < w.t_hs && w.t_hs < r.t_r)
+        beside_read_first++;
+      else
+        beside_apart++;
+    endfunction
+
+    task beside_pair(input wop_t op, input int lead, output result_t w, output result_t r, output logic [31:0] d);
+      fork
+        begin
+          if (lead < 0)
+            repeat (-lead) @(posedge cfg_clk);
+          post_write(op, w);
+        end
+        begin
+          if (lead > 0)
+            repeat (lead) @(posedge cfg_clk);
+          rd_count(d, r);
+        end
+      join
+    endtask
+
+    // A read posted for address handshake h and a write posted for its handshake on h - 2 * lead.
+    task beside_planned(input wop_t op, input longint h, input int lead, output result_t w, output result_t r,
+                        output logic [31:0] d);
+      fork
+        begin
+          wait_until(h - 2 * lead - 3);
+          #(period_ns * 0.5);
+          post_write(op, w);
+        end
+        begin
+          wait_until(h - 3);
+          #(period_ns * 0.5);
+          rd_count(d, r);
+        end
+      join
+    endtask
+
+    task beside_read(input wop_t op, input int lead, input string what);
+      result_t w;
+      result_t r;
+      logic [31:0] d;
+      beside_pair(op, lead, w, r, d);
+      model.checks++;
+      if (!r.ok || r.resp !== OKAY)
+        bench_fail($sformatf("%s: read of INJECT_COUNT answered %b", what, r.resp));
+      else
+        model.inject_count_check(d, r.t_ar + 3, r.busy ? r.t_r : r.t_ar + 3, what);
+      beside_classify(w, r);
+      beside_effect(op, w, what);
+    endtask
+
+    task count_beside_writes(input int p);
+      logic [31:0] d;
+      logic [31:0] count0;
+      result_t w;
+      result_t r;
+      wop_t op;
+      string what;
+      logic [127:0] entry;
+      int written[$];
+      beside_write_first = 0;
+      beside_read_first = 0;
+      beside_same_edge = 0;
+      beside_apart = 0;
+      beside_tight = 0;
+      sch_all(make_sched(1, ACT_STRIP, 4'b0000, 0, 0, 0, 0, 0, 0, 0));
+      set_inject(1);
+      wait_idle();
+      check_count("beside writes: before the traffic", d);
+
+      // full-rate counted traffic; the read starts from three bus cycles before the write to four after it
+      stream(2000, cycle + 2);
+      wait_cycles(40);
+      for (int k = 0; k < 32; k++) begin
+        int kind;
+        int lead;
+        kind = k % 4;
+        lead = k / 4 - 3;
+        what = $sformatf("beside writes: read posted %0d bus cycles after a write to %h", lead, beside_op(kind, k).addr);
+        if (kind == 3) begin
+          entry = make_sched(1, ACT_STRIP, 4'(k / 4), 0, 0, 0, 0, 0, 0, 0);
+          wr(A_SCH_DATA0, entry[31:0]);
+        end
+        op = beside_op(kind, k);
+        if (kind == 3)
+          written.push_back(op.index);
+        beside_read(op, lead, what);
+      end
+      while (treq_q.size())
+        wait_cycles(50);
+      wait_idle();
+      foreach (written[k])
+        sch_readback(written[k], "beside writes: schedule entry");
+
+      // Tight reads in an idle pipeline: one translation is built on edge h + 3 and must be counted, and one on the
+      // edge after the data handshake and must not be, so exactly one value is right.
+      for (int k = 0; k < 9; k++) begin
+        int kind;
+        int lead;
+        int dr;
+        longint h;
+        logic [15:0] tag0;
+        logic [15:0] tag1;
+        txn_c x0;
+        txn_c x1;
+        kind = k % 3;
+        lead = k / 3 - 1;
+        what = $sformatf("beside writes, tight: read handshake %0d bus cycles after a write to %h", lead,
+                         beside_op(kind, k).addr);
+        wait_idle();
+        check_count({what, ": before"}, count0);
+
+        // the same plan without translations gives the data handshake
+        @(posedge cfg_clk);
+        h = cycle + 16;
+        op = beside_op(kind, k);
+        beside_planned(op, h, lead, w, r, d);
+        beside_effect(op, w, {what, ", plan"});
+        dr = int'(r.t_r - r.t_ar);
+        model.checks++;
+        if (r.t_ar != h || w.t_hs != h - 2 * lead || !r.busy)
+          bench_fail($sformatf("%s: plan read at %0d and write at %0d (busy %b), planned %0d and %0d", what, r.t_ar,
+                               w.t_hs, r.busy, h, h - 2 * lead));
+        check_count({what, ": plan"}, count0);
+
+        @(posedge cfg_clk);
+        h = cycle + 24;
+        tag0 = next_tag;
+        send(rwx_req(p), h + 3 - BUILD_LATENCY - 1);
+        tag1 = next_tag;
+        send(rwx_req(p), h + dr + 1 - BUILD_LATENCY - 1);
+        op = beside_op(kind, k + 1);
+        beside_planned(op, h, lead, w, r, d);
+        wait_accepted(tag0, x0);
+        wait_accepted(tag1, x1);
+        model.checks++;
+        if (x0 == null || x1 == null || x0.a != h + 3 - BUILD_LATENCY || x1.a != h + dr + 1 - BUILD_LATENCY ||
+            r.t_ar != h || r.t_r != h + dr || w.t_hs != h - 2 * lead || !r.ok || r.resp !== OKAY)
+          bench_fail($sformatf("%s: accepted at %0d and %0d, read at %0d to %0d (%b), write at %0d; planned %0d, %0d, %0d to %0d, %0d",
+                               what, x0 == null ? -1 : x0.a, x1 == null ? -1 : x1.a, r.t_ar, r.t_r, r.resp, w.t_hs,
+                               h + 3 - BUILD_LATENCY, h + dr + 1 - BUILD_LATENCY, h, h + dr, h - 2 * lead));
+        else begin
+          beside_tight++;
+          beside_classify(w, r);
+          model.inject_count_check(d, h + 3, h + dr, what);
+          expect_eq(d, {16'd0, count0[15:0] + 16'd1}, '1, {what, ": INJECT_COUNT"});
+        end
+        beside_effect(op, w, what);
+      end
+
+      // Writes of 0 to CONTROL beside a read, each set again 20 cycles after its response. These come last because
+      // every translation that may read the entry during such a write widens the model's bounds for good. The
+      // translations accepted between a write and the next must not count.
+      stream(400, cycle + 2);
+      wait_cycles(40);
+      for (int k = 0; k < 4; k++) begin
+        beside_read(beside_op(2, k, 0), k - 1,
+                    $sformatf("beside writes: read posted %0d bus cycles after a write of 0 to CONTROL", k - 1));
+        wait_cycles(20);
+        set_inject(1);
+        wait_cycles(40);
+      end
+      while (treq_q.size())
+        wait_cycles(50);
+      wait_idle();
+      check_count("beside writes: after inject_enable was cleared four times", d);
+      set_inject(0);
+      $display("injection count: %0d reads beside a write (%0d with the write first, %0d on the same edge, %0d with the read first, %0d apart), %0d of them tight",
+               beside_write_first + beside_same_edge + beside_read_first + beside_apart, beside_write_first,
+               beside_same_edge, beside_read_first, beside_apart, beside_tight);
+      model.checks++;
+      if (beside_write_first < 4 || beside_read_first < 4 || beside_same_edge < 2 || beside_tight != 9)
+        bench_fail("beside writes: a read order was not reached, or a tight read missed its plan");
+    endtask
+
     task test_config();
       logic [31:0] d;
       logic [1:0] resp;
@@ -2489,8 +3003,8 @@
                                     16'h050, 16'h054, 16'h058, 16'h05C};
       logic [15:0] ro_regs[9] = '{A_ID, A_PARAMS, A_STATUS, A_ITAG_BUSY, A_UNEXPECTED, A_RACE_DROP, A_RETIRED,
                                    A_SEQUENCE, A_STATUS};
-      logic [15:0] holes[14] = '{16'h034, 16'h038, 16'h03C, 16'h04C, 16'h064, 16'h068, 16'h07C, 16'h080, 16'h100,
-                                 16'h400, 16'h1000, 16'h8000, 16'hFFFC, 16'h0FC};
+      logic [15:0] holes[16] = '{16'h035, 16'h036, 16'h037, 16'h038, 16'h03C, 16'h04C, 16'h064, 16'h068, 16'h07C,
+                                 16'h080, 16'h100, 16'h400, 16'h1000, 16'h8000, 16'hFFFC, 16'h0FC};
       int n0;
 
       // reset values
@@ -2503,6 +3017,7 @@
       rd_check(A_RACE_DROP, 0, '1, "RACE_DROP_COUNT reset value");
       rd_check(A_RETIRED, 0, '1, "RETIRED_COUNT reset value");
       rd_check(A_SEQUENCE, 0, '1, "SEQUENCE reset value");
+      check_count_is("INJECT_COUNT reset value", 0);
       rd_check(A_INV_COMMAND, 0, '1, "INV_COMMAND reads zero");
       rd_check(A_CTX_COMMAND, 0, '1, "CTX_COMMAND reads zero");
       rd_check(A_SCH_COMMAND, 0, '1, "SCH_COMMAND reads zero");
@@ -2531,6 +3046,9 @@
                  $sformatf("read-only register %h after a write", ro_regs[k]));
       end
 
+      wr(A_INJECT_COUNT, 32'hdead_beef);
+      check_count_is("INJECT_COUNT after a write", 0);
+
       // addresses outside the map
       foreach (holes[k]) begin
         rd(holes[k], d, SLVERR);
@@ -2623,6 +3141,7 @@
           sch_program((s + 200 + k) % 256, make_sched(1, (k % 3 == 0) ? ACT_CA : ACT_STRIP, k[3:0], 0, 0, 0, 0, 0, 0,
                                                       0), 1);
         sch_readback((s + 210) % 256, "schedule entry under traffic");
+        check_count("INJECT_COUNT under traffic", d);
         // invalidations under traffic, one request per write
         n0 = ireq_count;
         for (int k = 0; k < 4; k++)
@@ -2638,9 +3157,96 @@
       set_inject(0);
       rd_check(A_SEQUENCE, {24'd0, model.seq_next}, '1, "SEQUENCE after the traffic");
       rd_check(A_STATUS, 0, 32'h0003_0fff, "STATUS idle after the traffic");
+
+      // INJECT_COUNT keeps its value through writes
+      check_count("INJECT_COUNT after the traffic", d);
+      model.checks++;
+      if (d[15:0] == 16'd0)
+        bench_fail("INJECT_COUNT counted nothing in the traffic");
+      wr(A_INJECT_COUNT, 32'h0);
+      wr(A_INJECT_COUNT, 32'hffff_ffff, 4'b0011);
+      check_count_is("INJECT_COUNT after writes", d[15:0]);
+
+      // read-only registers and INJECT_COUNT beside writes, with a page that grants every permission
+      begin
+        int p;
+        p = rwx_page(F_A, 2);
+        wait_fills();
+        ro_writes_kept(p);
+        count_beside_writes(p);
+      end
       order_figures();
     endtask
 
+    // READS AT THE EDGE WHERE A CORE RESET TAKES EFFECT
+    // rst_n falls just after edge c, so the core is in reset from edge c + 2, the second edge after the fall. A read
+    // whose address handshake is on edge h is taken on edge T = h + 3 with the bus and the core idle. It is answered
+    // SLVERR with zero when the core is in reset in the cycle after T, that is when c + 2 <= T, and OKAY with the
+    // count otherwise. The offset is c + 2 - T, so offsets of 0 and below give SLVERR and 1 and above give OKAY.
+    task count_reset_edge();
+      logic [31:0] count0;
+      logic [31:0] d;
+      result_t r;
+      longint h;
+      longint c;
+      int swept;
+      swept = 0;
+      for (int k = 0; k < 9; k++) begin
+        int offset;
+        bit late;
+        string what;
+        offset = (k < 7) ? k - 3 : k - 7;
+        late = (k >= 7);
+        what = $sformatf("core reset in effect %0d edges after the read is taken", offset);
+        if (late)
+          what = {what, ", late fall"};
+        wait_idle();
+        contexts(0);
+        set_inject(1);
+        stream(3 + k, cycle + 2);
+        wait_idle();
+        check_count({what, ": before"}, count0);
+        model.checks++;
+        if (count0 == 32'd0)
+          bench_fail({what, ": nothing counted before the reset"});
+
+        @(posedge cfg_clk);
+        h = cycle + 16;
+        c = h + 3 + offset - 2;
+        fork
+          begin
+            wait_until(h - 3);
+            #(period_ns * 0.5);
+            rd_count(d, r);
+          end
+          begin
+            wait_until(c - 1);
+            #(period_ns * 0.5);
+            core_reset(20, late);
+          end
+        join
+        model.checks++;
+        if (r.t_ar != h || core_flush_at != c + 2 || r.busy || !r.ok)
+          bench_fail($sformatf("%s: read address taken at %0d, reset in effect at %0d; planned %0d and %0d", what,
+                               r.t_ar, core_flush_at, h, c + 2));
+        else begin
+          swept++;
+          if (offset <= 0) begin
+            if (r.resp !== SLVERR || d !== 32'd0)
+              bench_fail($sformatf("%s: INJECT_COUNT answered %b with %h, expected SLVERR with zero", what, r.resp, d));
+          end else if (r.resp !== OKAY || d !== count0)
+            bench_fail($sformatf("%s: INJECT_COUNT answered %b with %h, expected OKAY with %h", what, r.resp, d,
+                                 count0));
+        end
+        wait (cycle > core_low_to + 2);
+        check_count_is({what, ": after the reset"}, 0);
+      end
+      $display("injection count: %0d reads met a core reset as planned", swept);
+      model.checks++;
+      if (swept != 9)
+        bench_fail($sformatf("injection count: %0d of 9 reads met a core reset as planned", swept));
+    endtask
+
     // CORE RESET
     task after_core_reset(input string what, input int probe = -1);
       logic [1:0] resp;
@@ -2705,7 +3311,7 @@
       page_pool(40);
       auto_icpl = 1;
 
-      for (int scenario = 0; scenario < 19; scenario++) begin
+      for (int scenario = 0; scenario < 20; scenario++) begin
         string what;
         int offset;
         what = $sformatf("core reset %0d", scenario);
@@ -2911,6 +3517,44 @@
             end
             core_reset(2, 0);
           end
+          19: begin
+            // A reset in mid-traffic clears INJECT_COUNT. Reads in reset answer SLVERR with zero, and the first read
+            // after it returns 0.
+            logic [31:0] c;
+            result_t rr;
+            bit answered;
+            sch_all(make_sched(1, ACT_STRIP, 4'b0000, 0, 0, 0, 0, 0, 0, 0));
+            set_inject(1);
+            stream(300, cycle + 2);
+            wait_cycles(150);
+            check_count({what, ": INJECT_COUNT in mid-traffic"}, c);
+            model.checks++;
+            if (c[15:0] < 16'd100)
+              bench_fail($sformatf("%s: INJECT_COUNT %0d after 150 cycles of counted traffic", what, c[15:0]));
+            fork
+              core_reset(40, 0);
+              begin
+                wait_cycles(8);
+                answered = 0;
+                for (int k = 0; k < 40 && !answered; k++) begin
+                  rd_count(c, rr);
+                  model.checks++;
+                  if (rr.ok && rr.resp === OKAY) begin
+                    answered = 1;
+                    if (k == 0)
+                      bench_fail($sformatf("%s: INJECT_COUNT read in reset answered OKAY", what));
+                    if (c !== 32'd0)
+                      bench_fail($sformatf("%s: first INJECT_COUNT read after the reset returned %h", what, c));
+                    model.inject_count_check(c, rr.t_ar + 3, rr.t_ar + 3, {what, ": first read after the reset"});
+                  end else if (!rr.ok || rr.resp !== SLVERR || c !== 32'd0)
+                    bench_fail($sformatf("%s: INJECT_COUNT read in reset answered %b with %h, expected SLVERR with zero",
+                                         what, rr.resp, c));
+                end
+                if (!answered)
+                  bench_fail($sformatf("%s: no INJECT_COUNT read answered OKAY after the reset", what));
+              end
+            join
+          end
           default: begin
             // idle
             wait_cycles(20);
@@ -2919,6 +3563,14 @@
         endcase
         after_core_reset(what, p);
       end
+
+      // counting starts again from zero
+      set_inject(1);
+      stream(25, cycle + 2);
+      wait_idle();
+      check_count_is("core reset: counted after the last reset", 25);
+      count_reset_edge();
+      set_inject(0);
       order_figures();
     endtask
 
@@ -3008,9 +3660,61 @@
       wait_ireq_xfers(ireq_count + 1);
       stream(100, cycle + 2);
       wait_idle();
+      count_cfg_reset();
       order_figures();
     endtask
 
+    // INJECTION COUNT ACROSS CONFIGURATION RESETS
+    // Every translation counts and completes unchanged. The core keeps counting while the configuration domain is in
+    // reset, and the count wraps on the way.
+    task count_cfg_reset();
+      logic [31:0] d;
+      longint t_fall;
+      int base;
+      sch_all(make_sched(1, ACT_STRIP, 4'b0000, 0, 0, 0, 0, 0, 0, 0));
+      set_inject(1);
+      check_count_is("configuration reset: INJECT_COUNT before any count", 0);
+      stream(40, cycle + 2);
+      wait_idle();
+      check_count_is("configuration reset: INJECT_COUNT before the reset", 40);
+
+      // translations built and completed while the configuration domain is held in reset
+      base = model.next_txn_id;
+      fork
+        cfg_reset(40, 0);
+        begin
+          wait (cfg_rst_n === 1'b0);
+          t_fall = cycle;
+          wait_cycles(6);
+          stream(20, cycle + 2);
+        end
+      join
+      model.checks++;
+      if (model.next_txn_id != base + 20 || !model.by_id[base + 19].done || model.by_id[base].a < t_fall)
+        bench_fail("configuration reset: the 20 translations did not all pass while the domain was in reset");
+      check_count_is("configuration reset: first read after the reset", 60);
+
+      // the wrap, with configuration resets in the traffic; reads of INJECT_COUNT take no issue slot, so every request
+      // is accepted in the cycle after the one before
+      base = model.next_txn_id;
+      stream(65536 + 200 - 60, cycle + 2);
+      for (int k = 0; k < 8; k++) begin
+        wait_cycles(7600);
+        check_count($sformatf("wrap: read %0d in the traffic", k), d);
+        cfg_reset(2 + k % 3, k[0]);
+        check_count($sformatf("wrap: first read after configuration reset %0d in the traffic", k), d);
+      end
+      while (treq_q.size())
+        wait_cycles(100);
+      wait_idle();
+      model.checks++;
+      if (model.by_id[base + 65675].a - model.by_id[base].a != 65675)
+        bench_fail($sformatf("wrap: 65,676 requests took %0d cycles to accept",
+                             model.by_id[base + 65675].a - model.by_id[base].a + 1));
+      check_count_is("wrap: INJECT_COUNT after 65,736 translations", 200);
+      set_inject(0);
+    endtask
+
     // BACKPRESSURE
     task test_backpressure();
       logic [31:0] d;
@@ -3181,6 +3885,7 @@
               6: rd(A_STATUS, d);
               7: rd(A_ITAG_BUSY, d);
               8: rd(A_SEQUENCE, d);
+              9: check_count("random: INJECT_COUNT in the traffic", d);
               default: wait_cycles(urange(1, 60));
             endcase
           end
@@ -3188,6 +3893,7 @@
           ireq_ready_pct = 100;
           wait_idle(60000);
           set_inject(0);
+          check_count("random: INJECT_COUNT at the end", d);
         end
       join
       order_figures();
