`timescale 1ns/1ps

module ats_tb;
  import ats_ref_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] A_ID = 16'h000;
  localparam logic [15:0] A_PARAMS = 16'h004;
  localparam logic [15:0] A_CONTROL = 16'h008;
  localparam logic [15:0] A_STATUS = 16'h00C;
  localparam logic [15:0] A_INV_ADDR_LO = 16'h010;
  localparam logic [15:0] A_INV_ADDR_HI = 16'h014;
  localparam logic [15:0] A_INV_CONTROL = 16'h018;
  localparam logic [15:0] A_INV_COMMAND = 16'h01C;
  localparam logic [15:0] A_ITAG_BUSY = 16'h020;
  localparam logic [15:0] A_UNEXPECTED = 16'h024;
  localparam logic [15:0] A_RACE_DROP = 16'h028;
  localparam logic [15:0] A_RETIRED = 16'h02C;
  localparam logic [15:0] A_SEQUENCE = 16'h030;
  localparam logic [15:0] A_CTX_LO = 16'h040;
  localparam logic [15:0] A_CTX_HI = 16'h044;
  localparam logic [15:0] A_CTX_COMMAND = 16'h048;
  localparam logic [15:0] A_SCH_DATA0 = 16'h050;
  localparam logic [15:0] A_SCH_COMMAND = 16'h060;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4154_5301;

  // FUNCTIONS USED BY THE TESTS
  localparam int F_A = 8'h11;
  localparam int F_B = 8'h22;
  localparam int F_C = 8'h33;
  localparam int F_D = 8'h44;
  localparam int F_NOEXEC = 8'h55;    // privileged and execute not allowed
  localparam int F_NOPASID = 8'h66;   // PASID not allowed
  localparam int F_OFF = 8'h77;       // written, disabled
  localparam int F_NONE = 8'h88;      // never written
  localparam int F_HOLD = 8'h99;      // matched by hold entries
  localparam int F_RACE = 8'hAA;      // matched by race entries

  // CLOCKS AND RESETS
  real           period_ns;
  real           t_high;
  real           t_low;
  logic          clk;
  logic          cfg_clk;
  logic          rst_n;
  logic          cfg_rst_n;
  longint        cycle;        // index of the latest clk rising edge
  longint        cfg_cycle;    // index of the latest cfg_clk rising edge
  longint        watchdog_cycles;

  initial begin
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    t_high = $floor(period_ns * 500.0) / 1000.0;
    t_low = period_ns - t_high;
    clk = 0;
    cfg_clk = 0;
    cycle = 0;
    cfg_cycle = 0;
    forever begin
      #(t_low);
      cycle++;
      if (!cfg_clk)
        cfg_cycle++;
      clk = 1;
      cfg_clk = ~cfg_clk;
      #(t_high);
      clk = 0;
    end
  end

  // DUT
  logic          treq_valid;
  logic          treq_ready;
  logic [127:0]  treq_data;
  logic          tcpl_valid;
  logic          tcpl_ready;
  logic [127:0]  tcpl_data;
  logic          ireq_valid;
  logic          ireq_ready;
  logic [127:0]  ireq_data;
  logic          icpl_valid;
  logic          icpl_ready;
  logic [63:0]   icpl_data;
  logic          fill_valid;
  logic          fill_ready;
  logic [255:0]  fill_data;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [15:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [15:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          test_mode;
  logic          scan_en;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;

  ats_agent dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .treq_valid  (treq_valid),
    .treq_ready  (treq_ready),
    .treq_data   (treq_data),
    .tcpl_valid  (tcpl_valid),
    .tcpl_ready  (tcpl_ready),
    .tcpl_data   (tcpl_data),
    .ireq_valid  (ireq_valid),
    .ireq_ready  (ireq_ready),
    .ireq_data   (ireq_data),
    .icpl_valid  (icpl_valid),
    .icpl_ready  (icpl_ready),
    .icpl_data   (icpl_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RANDOM NUMBERS
  // Private generators keep the stimulus the same in every simulator; the processes that run at
  // every clock edge have their own, so that their order against the tests does not matter.
  longint unsigned rng_state;
  longint unsigned rng_port;
  longint unsigned rng_resp;

  // MODEL AND RESULT
  typedef class bench_c;
  bench_c        bench;
  ats_ref_model  model;
  int            bench_errors;
  string         test_name;
  int            inflight_entries;

  // STIMULUS QUEUES
  typedef struct {
    logic [255:0] data;
    longint       not_before;
  } item_t;

  item_t         treq_q[$];
  item_t         fill_q[$];
  item_t         icpl_q[$];
  int            tcpl_ready_pct;
  int            ireq_ready_pct;
  bit            tcpl_ready_manual;
  bit            ireq_ready_manual;
  bit            tcpl_ready_force;
  bit            ireq_ready_force;
  logic [15:0]   next_tag;

  always @(posedge clk) begin : treq_driver
    if (treq_valid === 1'b1 && treq_ready === 1'b1)
      void'(treq_q.pop_front());
    if (treq_q.size() && treq_q[0].not_before <= cycle) begin
      treq_valid <= 1'b1;
      treq_data <= treq_q[0].data[127:0];
    end else
      treq_valid <= 1'b0;
  end

  always @(posedge clk) begin : fill_driver
    if (fill_valid === 1'b1 && fill_ready === 1'b1)
      void'(fill_q.pop_front());
    if (fill_q.size() && fill_q[0].not_before <= cycle) begin
      fill_valid <= 1'b1;
      fill_data <= fill_q[0].data;
    end else
      fill_valid <= 1'b0;
  end

  always @(posedge clk) begin : icpl_driver
    if (icpl_valid === 1'b1 && icpl_ready === 1'b1)
      void'(icpl_q.pop_front());
    if (icpl_q.size() && icpl_q[0].not_before <= cycle) begin
      icpl_valid <= 1'b1;
      icpl_data <= icpl_q[0].data[63:0];
    end else
      icpl_valid <= 1'b0;
  end

  always @(posedge clk) begin : ready_driver
    if (tcpl_ready_manual)
      tcpl_ready <= tcpl_ready_force;
    else
      tcpl_ready <= (tcpl_ready_pct >= 100) || bench.port_chance(tcpl_ready_pct);
    if (ireq_ready_manual)
      ireq_ready <= ireq_ready_force;
    else
      ireq_ready <= (ireq_ready_pct >= 100) || bench.port_chance(ireq_ready_pct);
  end

  // INVALIDATE COMPLETION RESPONDER
  bit            auto_icpl;
  int            auto_cc;         // 0: random count
  int            auto_delay_max;

  // RESET WINDOWS
  // Sampled edges at which the outputs of a domain must be low.
  longint        core_low_from;
  longint        core_low_to;
  longint        core_flush_at;
  longint        cfg_low_from;
  longint        cfg_low_to;
  logic          core_sva_off;
  logic          cfg_sva_off;
  logic          sva_on;
  bit            cfg_abort;

  // MONITOR
  int            ireq_count;
  int            stall_cycles;

  longint        trace_from;
  longint        trace_to;

  always @(posedge clk) begin : monitor
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d rst_n=%b treq %b%b %h | tcpl %b%b %h | ireq %b%b %h | icpl %b%b %h | fill %b%b set=%0d way=%0d",
               cycle, rst_n, treq_valid, treq_ready, treq_data, tcpl_valid, tcpl_ready, tcpl_data, ireq_valid,
               ireq_ready, ireq_data, icpl_valid, icpl_ready, icpl_data, fill_valid, fill_ready, fill_data[138:128],
               fill_data[140:139]);
    if (cycle >= 3) begin
      // the core domain in and out of reset
      if (cycle >= core_low_from && cycle <= core_low_to) begin
        if (treq_ready !== 1'b0 || icpl_ready !== 1'b0 || fill_ready !== 1'b0 || tcpl_valid !== 1'b0 ||
            ireq_valid !== 1'b0)
          bench.bench_fail($sformatf("core in reset (edges %0d to %0d): treq_ready=%b icpl_ready=%b fill_ready=%b tcpl_valid=%b ireq_valid=%b",
                               core_low_from, core_low_to, treq_ready, icpl_ready, fill_ready, tcpl_valid,
                               ireq_valid));
      end else if (cycle > core_low_to) begin
        if (icpl_ready !== 1'b1)
          bench.bench_fail($sformatf("icpl_ready=%b outside reset", icpl_ready));
      end
      if (cycle == core_low_to + 1)
        core_sva_off <= 1'b0;
      if (treq_valid === 1'b1 && treq_ready !== 1'b1)
        stall_cycles++;

      model.sample(cycle, treq_valid, treq_ready, treq_data, tcpl_valid, tcpl_ready, tcpl_data, ireq_valid,
                   ireq_ready, ireq_data, icpl_valid, icpl_ready, icpl_data, fill_valid, fill_ready, fill_data);
      if (ireq_valid === 1'b1 && ireq_ready === 1'b1) begin
        ireq_count++;
        if (auto_icpl)
          bench.respond(ireq_data[4:0]);
      end
      if (cycle == core_flush_at) begin
        model.core_reset(cycle);
        bench.mirrors_core_reset();
      end
    end
  end

  always @(posedge cfg_clk) begin : cfg_monitor
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d cfg_rst_n=%b aw %b%b %h w %b%b %h/%b b %b%b %b ar %b%b %h r %b%b %h/%b", cycle, cfg_rst_n,
               axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb, axi_bvalid,
               axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata,
               axi_rresp);
    if (cfg_cycle >= 3) begin
      if (cfg_cycle >= cfg_low_from && cfg_cycle <= cfg_low_to) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_arready !== 1'b0 ||
            axi_rvalid !== 1'b0)
          bench.bench_fail($sformatf("configuration in reset (cfg edges %0d to %0d): awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                               cfg_low_from, cfg_low_to, axi_awready, axi_wready, axi_bvalid, axi_arready,
                               axi_rvalid));
      end
      if (cfg_cycle == cfg_low_to + 1)
        cfg_sva_off <= 1'b0;
    end
  end

  // PORT ASSERTIONS
  a_tcpl_stable: assert property (@(posedge clk) disable iff (!sva_on || core_sva_off)
      (tcpl_valid && !tcpl_ready) |=> (tcpl_valid && $stable(tcpl_data)))
    else $error("tcpl_valid fell or tcpl_data changed before the transfer");
  a_ireq_stable: assert property (@(posedge clk) disable iff (!sva_on || core_sva_off)
      (ireq_valid && !ireq_ready) |=> (ireq_valid && $stable(ireq_data)))
    else $error("ireq_valid fell or ireq_data changed before the transfer");
  a_treq_stable: assert property (@(posedge clk) disable iff (!sva_on)
      (treq_valid && !treq_ready) |=> (treq_valid && $stable(treq_data)))
    else $error("bench: treq_valid fell or treq_data changed before the transfer");
  a_fill_stable: assert property (@(posedge clk) disable iff (!sva_on)
      (fill_valid && !fill_ready) |=> (fill_valid && $stable(fill_data)))
    else $error("bench: fill_valid fell or fill_data changed before the transfer");
  a_icpl_stable: assert property (@(posedge clk) disable iff (!sva_on)
      (icpl_valid && !icpl_ready) |=> (icpl_valid && $stable(icpl_data)))
    else $error("bench: icpl_valid fell or icpl_data changed before the transfer");
  a_b_stable: assert property (@(posedge cfg_clk) disable iff (!sva_on || cfg_sva_off)
      (axi_bvalid && !axi_bready) |=> (axi_bvalid && $stable(axi_bresp)))
    else $error("BVALID fell or BRESP changed before the transfer");
  a_r_stable: assert property (@(posedge cfg_clk) disable iff (!sva_on || cfg_sva_off)
      (axi_rvalid && !axi_rready) |=> (axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp)))
    else $error("RVALID fell or RDATA/RRESP changed before the transfer");
  a_aw_stable: assert property (@(posedge cfg_clk) disable iff (!sva_on || cfg_sva_off)
      (axi_awvalid && !axi_awready) |=> (axi_awvalid && $stable(axi_awaddr)))
    else $error("bench: AWVALID fell before the transfer");
  a_w_stable: assert property (@(posedge cfg_clk) disable iff (!sva_on || cfg_sva_off)
      (axi_wvalid && !axi_wready) |=> (axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb)))
    else $error("bench: WVALID fell before the transfer");
  a_ar_stable: assert property (@(posedge cfg_clk) disable iff (!sva_on || cfg_sva_off)
      (axi_arvalid && !axi_arready) |=> (axi_arvalid && $stable(axi_araddr)))
    else $error("bench: ARVALID fell before the transfer");

  // REGISTER MIRRORS
  // Values of the read-write registers and of the memories behind the command registers.
  logic [31:0]   reg_mirror[int];
  logic [63:0]   ctx_mem[256];
  bit            ctx_mem_known[256];
  bit            ctx_valid[256];
  logic [127:0]  sch_mem[256];
  bit            sch_mem_known[256];
  bit            ctx_stage_known;
  bit            sch_stage_known;

  // AXI4-LITE MASTER
  // One write process and one read process own the bus; tests post operations to them and wait.
  // Keeping the handshakes in one place keeps the compiled bench small. They drive the bus a quarter
  // cycle after each cfg_clk edge and read it a quarter cycle before the next, never at an edge, so
  // that no simulator can order a bench assignment against the sampling edge.
  localparam int OP_PLAIN = 0;
  localparam int OP_CONTROL = 1;
  localparam int OP_CTX = 2;
  localparam int OP_SCH = 3;
  localparam int OP_TABLE = 4;     // a read command of the context table or the schedule
  localparam int OP_INV = 5;
  localparam int OP_NO_RESPONSE = 6;

  typedef struct {
    int           kind;
    logic [15:0]  addr;
    logic [31:0]  data;
    logic [3:0]   strb;
    int           aw_lag;
    int           w_lag;
    int           b_lag;
    int           index;
    logic [127:0] entry;
    bit           optional;
  } wop_t;

  typedef struct {
    logic [1:0]   resp;
    logic [31:0]  data;
    bit           ok;
    longint       t_hs;
    longint       t_b;
  } result_t;

  wop_t          write_q[$];
  int            writes_posted;
  int            writes_done;
  result_t       write_result[64];
  logic [15:0]   read_q[$];
  int            read_lag_q[$];
  int            reads_posted;
  int            reads_done;
  result_t       read_result[64];

  initial begin : axi_write_server
    wop_t op;
    result_t r;
    inv_c inv;
    longint t_aw;
    longint t_w;
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_seen;
    bit b_take;
    logic [1:0] resp;
    int n;
    forever begin
      @(posedge cfg_clk);
      #(period_ns * 0.25);
      if (write_q.size() == 0 || cfg_abort)
        continue;
      op = write_q.pop_front();
      r.ok = 0;
      r.resp = 2'bxx;
      r.t_hs = cycle;
      r.t_b = NEVER;
      // address and data channels
      aw_done = 0;
      w_done = 0;
      n = 0;
      while (!(aw_done && w_done) && !cfg_abort && n < 400) begin
        if (!aw_done && n == op.aw_lag) begin
          axi_awvalid = 1'b1;
          axi_awaddr = op.addr;
        end
        if (!w_done && n == op.w_lag) begin
          axi_wvalid = 1'b1;
          axi_wdata = op.data;
          axi_wstrb = op.strb;
        end
        #(period_ns * 1.5);
        aw_take = (axi_awvalid === 1'b1 && axi_awready === 1'b1);
        w_take = (axi_wvalid === 1'b1 && axi_wready === 1'b1);
        @(posedge cfg_clk);
        #(period_ns * 0.25);
        n++;
        if (aw_take) begin
          aw_done = 1;
          t_aw = cycle;
          axi_awvalid = 1'b0;
        end
        if (w_take) begin
          w_done = 1;
          t_w = cycle;
          axi_wvalid = 1'b0;
        end
      end
      if (aw_done && w_done) begin
        r.t_hs = (t_aw > t_w) ? t_aw : t_w;
        case (op.kind)
          OP_CONTROL: model.control_write(r.t_hs, op.data);
          OP_CTX: begin
            model.table_access_begin(r.t_hs);
            model.ctx_write(r.t_hs, op.index, op.entry[63:0]);
          end
          OP_SCH: begin
            model.table_access_begin(r.t_hs);
            model.sch_write(r.t_hs, op.index, op.entry);
          end
          OP_TABLE, OP_NO_RESPONSE: model.table_access_begin(r.t_hs);
          OP_INV: inv = model.inv_command(r.t_hs, reg_mirror[A_INV_ADDR_LO], reg_mirror[A_INV_ADDR_HI],
                                          reg_mirror[A_INV_CONTROL], op.optional);
          default: ;
        endcase
        // response channel
        n = 0;
        while (op.kind != OP_NO_RESPONSE && !cfg_abort && n < 400) begin
          if (n == op.b_lag)
            axi_bready = 1'b1;
          #(period_ns * 1.5);
          b_seen = (axi_bvalid === 1'b1);
          b_take = b_seen && (axi_bready === 1'b1);
          resp = axi_bresp;
          @(posedge cfg_clk);
          #(period_ns * 0.25);
          n++;
          if (b_seen && r.t_b == NEVER)
            r.t_b = cycle;
          if (b_take) begin
            r.ok = 1;
            r.resp = resp;
            axi_bready = 1'b0;
            break;
          end
        end
        while (op.kind == OP_NO_RESPONSE && !cfg_abort && n < 40) begin
          @(posedge cfg_clk);
          n++;
        end
        if (!r.ok && !cfg_abort && op.kind != OP_NO_RESPONSE)
          bench.bench_fail($sformatf("AXI4-Lite write of %h to %h got no response", op.data, op.addr));
        case (op.kind)
          OP_CONTROL: model.control_done(r.ok && r.resp === OKAY ? r.t_b : NEVER);
          OP_CTX: begin
            model.ctx_done(op.index, r.ok && r.resp === OKAY ? r.t_b : NEVER);
            model.table_access_end(r.ok ? r.t_b : cycle + 40);
          end
          OP_SCH: begin
            model.sch_done(op.index, r.ok && r.resp === OKAY ? r.t_b : NEVER);
            model.table_access_end(r.ok ? r.t_b : cycle + 40);
          end
          OP_TABLE, OP_NO_RESPONSE: model.table_access_end(r.ok ? r.t_b : cycle + 40);
          OP_INV: begin
            if (r.ok && r.resp === SLVERR)
              model.inv_command_dropped(inv);
            else if (!r.ok)
              inv.optional = 1;
          end
          default: ;
        endcase
        if (r.ok && r.resp === OKAY)
          bench.mirror_write(op.addr, op.data, op.strb);
      end else begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        if (!cfg_abort)
          bench.bench_fail($sformatf("AXI4-Lite write to %h not accepted", op.addr));
      end
      write_result[writes_done % 64] = r;
      writes_done++;
    end
  end

  initial begin : axi_read_server
    logic [15:0] addr;
    int lag;
    result_t r;
    bit take;
    logic [31:0] data;
    logic [1:0] resp;
    int n;
    forever begin
      @(posedge cfg_clk);
      #(period_ns * 0.25);
      if (read_q.size() == 0 || cfg_abort)
        continue;
      addr = read_q.pop_front();
      lag = read_lag_q.pop_front();
      r.ok = 0;
      r.resp = 2'bxx;
      r.data = 'x;
      r.t_hs = cycle;
      axi_arvalid = 1'b1;
      axi_araddr = addr;
      n = 0;
      do begin
        #(period_ns * 1.5);
        take = (axi_arvalid === 1'b1 && axi_arready === 1'b1);
        @(posedge cfg_clk);
        #(period_ns * 0.25);
        n++;
      end while (!take && !cfg_abort && n < 400);
      axi_arvalid = 1'b0;
      if (take && !cfg_abort) begin
        n = 0;
        while (!cfg_abort && n < 400) begin
          if (n == lag)
            axi_rready = 1'b1;
          #(period_ns * 1.5);
          take = (axi_rvalid === 1'b1 && axi_rready === 1'b1);
          data = axi_rdata;
          resp = axi_rresp;
          @(posedge cfg_clk);
          #(period_ns * 0.25);
          n++;
          if (take) begin
            r.ok = 1;
            r.data = data;
            r.resp = resp;
            axi_rready = 1'b0;
            break;
          end
        end
      end
      if (!r.ok && !cfg_abort)
        bench.bench_fail($sformatf("AXI4-Lite read of %h got no response", addr));
      read_result[reads_done % 64] = r;
      reads_done++;
    end
  end

  // PAGE TABLE
  typedef struct {
    int           fn;
    int           set;
    int           way;
    logic [51:0]  vpn;
    logic [19:0]  pasid;
    bit           is_global;
    logic [127:0] entry;
  } page_t;

  logic [127:0]  pt_shadow[4][2048];
  bit            pt_known[4][2048];
  page_t         pages[$];
  logic [63:0]   ctx_value[256];

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("CHECK FAIL cycle %0d: watchdog, the test did not finish", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end

  // BENCH
  class bench_c;
    // RANDOM NUMBERS
    function longint unsigned step(longint unsigned x);
      x ^= x >> 12;
      x ^= x << 25;
      x ^= x >> 27;
      return x;
    endfunction

    function int unsigned rnd();
      rng_state = step(rng_state);
      return 32'((rng_state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function bit port_chance(int pct);
      rng_port = step(rng_port);
      return (32'((rng_port * 64'h2545_f491_4f6c_dd1d) >> 32) % 100) < pct;
    endfunction

    function int resp_range(int lo, int hi);
      rng_resp = step(rng_resp);
      return lo + int'(32'((rng_resp * 64'h2545_f491_4f6c_dd1d) >> 32) % (hi - lo + 1));
    endfunction

    function int urange(int lo, int hi);
      return lo + int'(rnd() % (hi - lo + 1));
    endfunction

    function bit chance(int pct);
      return (rnd() % 100) < pct;
    endfunction

    function logic [51:0] rnd52();
      return {rnd(), rnd()};
    endfunction

    // RESULT
    function void bench_fail(string msg);
      bench_errors++;
      if (bench_errors <= 40)
        $display("CHECK FAIL cycle %0d: %s", cycle, msg);
      else if (bench_errors == 41)
        $display("CHECK FAIL cycle %0d: further bench failures not printed", cycle);
    endfunction

    function void expect_eq(logic [31:0] got, logic [31:0] exp, logic [31:0] care, string what);
      model.checks++;
      if (((got ^ exp) & care) !== 32'd0)
        bench_fail($sformatf("%s: read %h, expected %h (mask %h)", what, got, exp, care));
    endfunction

    // STIMULUS
    function void send(logic [127:0] req, longint not_before);
      item_t it;
      it.data = {128'd0, req};
      it.not_before = not_before;
      treq_q.push_back(it);
    endfunction

    function void send_icpl(logic [31:0] vector, int cc, longint not_before, bit junk = 1);
      item_t it;
      it.data = '0;
      it.data[31:0] = vector;
      it.data[34:32] = (cc == 8) ? 3'd0 : cc[2:0];
      it.data[63:35] = junk ? {rnd(), rnd()} : {resp_range(0, 65535), resp_range(0, 65535)};
      it.not_before = not_before;
      icpl_q.push_back(it);
    endfunction

    // INVALIDATE COMPLETION RESPONDER
    function void respond(int itag);
      int cc;
      cc = auto_cc ? auto_cc : resp_range(1, 8);
      for (int k = 0; k < cc; k++)
        send_icpl(32'd1 << itag, cc, cycle + resp_range(2, auto_delay_max) + k, 0);
    endfunction

    // REGISTER MIRRORS
    function logic [31:0] rw_mask(logic [15:0] addr);
      case (addr)
        A_CONTROL: return 32'h0000_0001;
        A_INV_ADDR_LO: return 32'hffff_f000;
        A_INV_ADDR_HI: return 32'hffff_ffff;
        A_INV_CONTROL: return 32'h3f1f_ffff;
        A_CTX_LO, A_CTX_HI: return 32'hffff_ffff;
        16'h050, 16'h054, 16'h058, 16'h05C: return 32'hffff_ffff;
        default: return 32'h0;
      endcase
    endfunction

    function void mirror_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [31:0] m;
      m = rw_mask(addr);
      if (m == 0)
        return;
      for (int b = 0; b < 4; b++)
        if (strb[b])
          reg_mirror[addr][8*b +: 8] = data[8*b +: 8] & m[8*b +: 8];
    endfunction

    function void mirrors_core_reset();
      foreach (reg_mirror[a])
        reg_mirror[a] = 32'd0;
      for (int i = 0; i < 256; i++)
        ctx_valid[i] = 0;
      ctx_stage_known = 1;
      sch_stage_known = 1;
    endfunction

    function logic [127:0] sch_stage();
      return {reg_mirror[16'h05C], reg_mirror[16'h058], reg_mirror[16'h054], reg_mirror[16'h050]};
    endfunction

    // AXI4-LITE OPERATIONS
    function wop_t wop(int kind, logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
      wop_t op;
      op.kind = kind;
      op.addr = addr;
      op.data = data;
      op.strb = strb;
      op.aw_lag = 0;
      op.w_lag = 0;
      op.b_lag = 0;
      op.index = 0;
      op.entry = '0;
      op.optional = 0;
      return op;
    endfunction

    task post_write(input wop_t op, output result_t r);
      int id;
      id = writes_posted++;
      write_q.push_back(op);
      wait (writes_done > id);
      r = write_result[id % 64];
    endtask

    task axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp, output bit ok, input int aw_lag = 0, input int w_lag = 0,
                             input int b_lag = 0);
      wop_t op;
      result_t r;
      op = wop(OP_PLAIN, addr, data, strb);
      op.aw_lag = aw_lag;
      op.w_lag = w_lag;
      op.b_lag = b_lag;
      post_write(op, r);
      resp = r.resp;
      ok = r.ok;
    endtask

    task axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            output bit ok, input int r_lag = 0);
      int id;
      id = reads_posted++;
      read_q.push_back(addr);
      read_lag_q.push_back(r_lag);
      wait (reads_done > id);
      data = read_result[id % 64].data;
      resp = read_result[id % 64].resp;
      ok = read_result[id % 64].ok;
    endtask

    // REGISTER ACCESS WITH CHECKS
    task wr(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                      input logic [1:0] want = OKAY);
      logic [1:0] resp;
      bit ok;
      axi_write(addr, data, strb, resp, ok);
      model.checks++;
      if (ok && resp !== want)
        bench_fail($sformatf("write %h to %h answered %b, expected %b", data, addr, resp, want));
    endtask

    task rd(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
      logic [1:0] resp;
      bit ok;
      axi_read(addr, data, resp, ok);
      model.checks++;
      if (ok && resp !== want)
        bench_fail($sformatf("read of %h answered %b, expected %b", addr, resp, want));
    endtask

    task rd_check(input logic [15:0] addr, input logic [31:0] exp, input logic [31:0] care,
                            input string what);
      logic [31:0] d;
      rd(addr, d);
      expect_eq(d, exp, care, what);
    endtask

    // CONTROL
    // CONTROL.inject_enable
    task set_inject(input bit on);
      result_t r;
      post_write(wop(OP_CONTROL, A_CONTROL, {31'd0, on}), r);
      model.checks++;
      if (r.resp !== OKAY)
        bench_fail($sformatf("CONTROL write answered %b", r.resp));
    endtask

    // CONTEXT ENTRY
    task ctx_program(input int fn, input logic [63:0] v, input bit lo_only = 0, input bit hi_only = 0);
      result_t r;
      wop_t op;
      if (!hi_only && (!ctx_stage_known || reg_mirror[A_CTX_LO] !== v[31:0]))
        wr(A_CTX_LO, v[31:0]);
      if (!lo_only && (!ctx_stage_known || reg_mirror[A_CTX_HI] !== v[63:32]))
        wr(A_CTX_HI, v[63:32]);
      ctx_stage_known = 1;
      op = wop(OP_CTX, A_CTX_COMMAND, 32'h8000_0000 | fn);
      op.index = fn;
      op.entry = {64'd0, reg_mirror[A_CTX_HI], reg_mirror[A_CTX_LO]};
      post_write(op, r);
      model.checks++;
      if (r.resp !== OKAY)
        bench_fail($sformatf("CTX_COMMAND write of function %0h answered %b", fn, r.resp));
      ctx_mem[fn] = op.entry[63:0];
      ctx_mem_known[fn] = 1;
      ctx_valid[fn] = 1;
      ctx_value[fn] = op.entry[63:0];
    endtask

    task ctx_readback(input int fn, input string what);
      result_t r;
      post_write(wop(OP_TABLE, A_CTX_COMMAND, fn), r);
      if (r.resp !== OKAY)
        bench_fail($sformatf("CTX_COMMAND read of function %0h answered %b", fn, r.resp));
      if (ctx_mem_known[fn]) begin
        reg_mirror[A_CTX_LO] = ctx_mem[fn][31:0];
        reg_mirror[A_CTX_HI] = ctx_mem[fn][63:32];
        rd_check(A_CTX_LO, ctx_mem[fn][31:0], '1, {what, " CTX_DATA_LO after read command"});
        rd_check(A_CTX_HI, ctx_mem[fn][63:32], '1, {what, " CTX_DATA_HI after read command"});
      end else
        ctx_stage_known = 0;
    endtask

    // SCHEDULE ENTRY
    task sch_program(input int idx, input logic [127:0] v, input bit data0_only = 0);
      result_t r;
      wop_t op;
      for (int w = 0; w < 4; w++)
        if (!sch_stage_known || reg_mirror[A_SCH_DATA0 + 4 * w] !== v[32*w +: 32])
          if (w == 0 || !data0_only)
            wr(A_SCH_DATA0 + 4 * w, v[32*w +: 32]);
      sch_stage_known = 1;
      op = wop(OP_SCH, A_SCH_COMMAND, 32'h8000_0000 | idx);
      op.index = idx;
      op.entry = sch_stage();
      post_write(op, r);
      model.checks++;
      if (r.resp !== OKAY)
        bench_fail($sformatf("SCH_COMMAND write of entry %0d answered %b", idx, r.resp));
      sch_mem[idx] = op.entry;
      sch_mem_known[idx] = 1;
    endtask

    task sch_readback(input int idx, input string what);
      result_t r;
      post_write(wop(OP_TABLE, A_SCH_COMMAND, idx), r);
      if (r.resp !== OKAY)
        bench_fail($sformatf("SCH_COMMAND read of entry %0d answered %b", idx, r.resp));
      if (sch_mem_known[idx]) begin
        for (int w = 0; w < 4; w++) begin
          reg_mirror[A_SCH_DATA0 + 4 * w] = sch_mem[idx][32*w +: 32];
          rd_check(A_SCH_DATA0 + 4 * w, sch_mem[idx][32*w +: 32], '1,
                   $sformatf("%s SCH_DATA%0d after read command", what, w));
        end
      end else
        sch_stage_known = 0;
    endtask

    // Every entry gets the same value (used with CONTROL.inject_enable set).
    task sch_all(input logic [127:0] v);
      for (int i = 0; i < 256; i++)
        sch_program(i, v);
    endtask

    // INVALIDATION COMMAND
    task inv_setup(input logic [51:0] vpn, input logic [19:0] pasid, input bit pv, input int order);
      logic [31:0] lo;
      logic [31:0] hi;
      logic [31:0] ctl;
      lo = {vpn[19:0], 12'd0};
      hi = vpn[51:20];
      ctl = {2'b00, order[5:0], 3'b000, pv, pasid};
      if (reg_mirror[A_INV_ADDR_LO] !== lo)
        wr(A_INV_ADDR_LO, lo);
      if (reg_mirror[A_INV_ADDR_HI] !== hi)
        wr(A_INV_ADDR_HI, hi);
      if (reg_mirror[A_INV_CONTROL] !== ctl)
        wr(A_INV_CONTROL, ctl);
    endtask

    task inv_command(output logic [1:0] resp, input bit optional = 0, input logic [3:0] strb = 4'hf,
                               input logic [31:0] data = 32'h0);
      result_t r;
      wop_t op;
      op = wop(OP_INV, A_INV_COMMAND, data, strb);
      op.optional = optional;
      post_write(op, r);
      resp = r.resp;
    endtask

    task invalidate(input logic [51:0] vpn, input logic [19:0] pasid, input bit pv, input int order,
                              input logic [1:0] want = OKAY);
      logic [1:0] resp;
      inv_setup(vpn, pasid, pv, order);
      inv_command(resp);
      model.checks++;
      if (resp !== want)
        bench_fail($sformatf("INV_COMMAND answered %b, expected %b", resp, want));
    endtask

    // PAGE TABLE
    function logic [10:0] seed_of(int fn);
      return ctx_value[fn][26:16];
    endfunction

    function void fill_entry(int way, int set, logic [127:0] entry, longint not_before);
      item_t it;
      it.data = '0;
      it.data[127:0] = entry;
      it.data[138:128] = set[10:0];
      it.data[140:139] = way[1:0];
      it.data[255:141] = {rnd(), rnd(), rnd(), rnd()};
      it.not_before = not_before;
      fill_q.push_back(it);
      pt_shadow[way][set] = entry;
      pt_known[way][set] = 1;
    endfunction

    // Every way of a set that a lookup can read must have been written.
    function void init_set(int set, longint not_before);
      for (int w = 0; w < 4; w++)
        if (!pt_known[w][set])
          fill_entry(w, set, make_entry(0, rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd52(),
                                        {rnd(), rnd()}), not_before);
    endfunction

    function int free_way(int set);
      for (int w = 0; w < 4; w++)
        if (!pt_shadow[w][set][0])
          return w;
      return -1;
    endfunction

    // A valid entry for function fn; the permissions come from perms (R, W, X, Priv, N, U).
    function int map_page(int fn, logic [51:0] vpn, logic [19:0] pasid, bit is_global, logic [5:0] perms,
                                    int way, longint not_before);
      page_t p;
      p.fn = fn;
      p.vpn = vpn;
      p.set = set_of(vpn, seed_of(fn));
      p.pasid = pasid;
      p.is_global = is_global;
      init_set(p.set, not_before);
      if (way < 0)
        way = free_way(p.set);
      if (way < 0)
        return -1;
      p.way = way;
      p.entry = make_entry(1, perms[0], perms[1], perms[2], perms[3], is_global, perms[4], perms[5], pasid, vpn,
                           {rnd(), rnd()});
      fill_entry(way, p.set, p.entry, not_before);
      pages.push_back(p);
      return pages.size() - 1;
    endfunction

    // A page for fn whose set has its bank inside [bank_lo, bank_hi].
    function int new_page(int fn, int bank_lo, int bank_hi, bit is_global, logic [5:0] perms,
                                    longint not_before);
      logic [10:0] set;
      logic [51:0] vpn;
      logic [19:0] pasid;
      int n;
      n = 0;
      do begin
        set = {urange(bank_lo, bank_hi), rnd()};
        set[7:0] = rnd();
        vpn = vpn_in_set(rnd52(), set, seed_of(fn));
        n++;
      end while (free_way(set) < 0 && n < 100);
      pasid = chance(40) ? ctx_value[fn][51:32] : rnd();
      return map_page(fn, vpn, pasid, is_global, perms, -1, not_before);
    endfunction

    // Rewrite a page's permissions, flags and PPN; it still hits.
    function void refresh_page(int idx, longint not_before);
      page_t p;
      p = pages[idx];
      p.entry[4:1] = rnd();
      p.entry[7:6] = rnd();
      p.entry[127:80] = {rnd(), rnd()};
      pages[idx] = p;
      fill_entry(p.way, p.set, p.entry, not_before);
    endfunction

    // REQUESTS
    function logic [127:0] page_req(int idx, bit exec, bit priv, bit nw);
      page_t p;
      bit pv;
      logic [19:0] pasid;
      p = pages[idx];
      pv = 1;
      pasid = p.is_global ? rnd() : p.pasid;
      if (p.pasid == ctx_value[p.fn][51:32] && chance(50))
        pv = 0;
      if (p.is_global && chance(30))
        pv = 0;
      if (!pv)
        pasid = rnd();
      return make_req(next_tag++, p.fn, pasid, pv, priv, exec, nw, p.vpn, rnd());
    endfunction

    function logic [127:0] any_page_req(int idx);
      return page_req(idx, chance(60), chance(60), chance(30));
    endfunction

    // A request that maps into a written set of fn and hits nothing there.
    function logic [127:0] miss_req(int fn);
      logic [51:0] vpn;
      page_t p;
      p = pages[urange(0, pages.size() - 1)];
      vpn = vpn_in_set(rnd52(), p.set, seed_of(fn));
      for (int w = 0; w < 4; w++)
        if (!pt_known[w][p.set])
          vpn = vpn_in_set(rnd52(), pages[0].set, seed_of(pages[0].fn));
      return make_req(next_tag++, fn, rnd(), 1, rnd(), rnd(), rnd(), vpn, rnd());
    endfunction

    // READY LEVELS
    // Tests never drive a DUT input at a clock edge: a level set here goes out at the second edge
    // after the call and is sampled at the third (mode 0 low, 1 high, -1 back to the random driver).
    task set_tcpl_ready(input int mode);
      @(posedge clk);
      #(period_ns * 0.25);
      tcpl_ready_manual = (mode >= 0);
      tcpl_ready_force = (mode == 1);
    endtask

    task set_ireq_ready(input int mode);
      @(posedge clk);
      #(period_ns * 0.25);
      ireq_ready_manual = (mode >= 0);
      ireq_ready_force = (mode == 1);
    endtask

    // WAITING
    task wait_cycles(input int n);
      repeat (n) @(posedge clk);
    endtask

    task wait_until(input longint t);
      while (cycle < t)
        @(posedge clk);
    endtask

    // With settle set, also wait until a lookup must see the last fill.
    task wait_fills(input int limit = 4000, input bit settle = 1);
      int n;
      n = 0;
      while ((fill_q.size() || fill_valid === 1'b1) && n < limit) begin
        @(posedge clk);
        n++;
      end
      if (n >= limit)
        bench_fail($sformatf("fill port accepted nothing for %0d cycles (%0d fills waiting)", limit, fill_q.size()));
      if (settle)
        wait_cycles(FILL_WINDOW + 2);
    endtask

    task wait_idle(input int limit = 20000);
      int n;
      n = 0;
      while ((treq_q.size() || fill_q.size() || icpl_q.size() || treq_valid === 1'b1 || !model.idle()) &&
             n < limit) begin
        @(posedge clk);
        n++;
      end
      if (n >= limit)
        bench_fail($sformatf("not idle after %0d cycles: %0d requests to send, %0d translations outstanding, %0d commands waiting",
                             limit, treq_q.size(), model.outstanding.size(), model.pending_commands()));
      wait_cycles(8);
    endtask

    // Let every ITag free: answers go out for whatever the responder still holds.
    task wait_itags_free(input int limit = 4000);
      logic [31:0] busy;
      int n;
      n = 0;
      do begin
        wait_cycles(40);
        rd(A_ITAG_BUSY, busy);
        n += 40;
      end while (busy !== 32'd0 && n < limit);
      if (busy !== 32'd0)
        bench_fail($sformatf("ITAG_BUSY still %h after %0d cycles", busy, limit));
    endtask

    // CORE RESET
    task core_reset(input int hold_cycles, input bit late);
      @(posedge clk);
      #(late ? period_ns * 0.75 : period_ns * 0.25);
      rst_n = 1'b0;
      core_sva_off <= 1'b1;
      core_low_from = cycle + 3;
      core_low_to = NEVER;
      core_flush_at = cycle + 2;
      repeat (hold_cycles) @(posedge clk);
      #(late ? period_ns * 0.75 : period_ns * 0.25);
      rst_n = 1'b1;
      core_low_to = cycle + 2;
    endtask

    // CONFIGURATION RESET
    // The bus master shares this reset: it drops its requests at once.
    task cfg_reset(input int hold_cycles, input bit late);
      @(posedge cfg_clk);
      #(late ? period_ns * 1.5 : period_ns * 0.5);
      cfg_rst_n = 1'b0;
      cfg_sva_off <= 1'b1;
      cfg_abort = 1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      cfg_low_from = cfg_cycle + 3;
      cfg_low_to = NEVER;
      repeat (hold_cycles) @(posedge cfg_clk);
      #(late ? period_ns * 1.5 : period_ns * 0.5);
      cfg_rst_n = 1'b1;
      cfg_low_to = cfg_cycle + 2;
      wait (cfg_cycle == cfg_low_to - 1);
      cfg_abort = 0;
    endtask

    // START
    task start();
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      treq_valid <= 1'b0;
      treq_data <= '0;
      tcpl_ready <= 1'b1;
      ireq_ready <= 1'b1;
      icpl_valid <= 1'b0;
      icpl_data <= '0;
      fill_valid <= 1'b0;
      fill_data <= '0;
      axi_awvalid = 1'b0;
      axi_awaddr = '0;
      axi_wvalid = 1'b0;
      axi_wdata = '0;
      axi_wstrb = '0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_araddr = '0;
      axi_rready = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      tcpl_ready_pct = 100;
      ireq_ready_pct = 100;
      core_low_from = 3;
      core_low_to = NEVER;
      core_flush_at = -1;
      cfg_low_from = 3;
      cfg_low_to = NEVER;
      core_sva_off <= 1'b1;
      cfg_sva_off <= 1'b1;
      sva_on = 1'b0;
      auto_cc = 1;
      auto_delay_max = 20;
      next_tag = 16'h0100;
      for (int i = 0; i < 256; i++) begin
        ctx_value[i] = '0;
        ctx_mem_known[i] = 0;
        sch_mem_known[i] = 0;
      end
      foreach (reg_mirror[a])
        reg_mirror[a] = '0;
      for (int a = 'h008; a <= 'h05C; a += 4)
        if (rw_mask(a) != 0)
          reg_mirror[a] = '0;
      ctx_stage_known = 1;
      sch_stage_known = 1;
      repeat (6) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      core_low_to = cycle + 2;
      cfg_low_to = cfg_cycle + 2;
      wait (cycle == core_low_to + 2);
      sva_on = 1'b1;
    endtask

    // COMMON SET-UP
    task read_params();
      logic [31:0] d;
      rd_check(A_ID, ID_VALUE, '1, "ID");
      rd(A_PARAMS, d);
      inflight_entries = d[7:0];
      model.inflight_entries = inflight_entries;
      expect_eq(d, {8'd0, 8'd8, 8'd32, 8'd0}, 32'hffff_ff00, "PARAMS ITags and queue depth");
      if (inflight_entries < 16 || inflight_entries > 96)
        bench_fail($sformatf("PARAMS gives %0d in-flight entries, outside 16 to 96", inflight_entries));
      $display("PARAMS: %0d in-flight entries", inflight_entries);
    endtask

    task contexts(input bit all = 1);
      ctx_value[F_A] = make_ctx(1, 1, 1, 1, 11'h123, 20'h0a0a1);
      ctx_value[F_B] = make_ctx(1, 1, 1, 1, 11'h4a5, 20'h0b0b2);
      ctx_value[F_C] = make_ctx(1, 1, 1, 1, 11'h000, 20'h0c0c3);
      ctx_value[F_D] = make_ctx(1, 1, 1, 1, 11'h7ff, 20'hd0d04);
      ctx_value[F_NOEXEC] = make_ctx(1, 1, 0, 0, 11'h2c3, 20'h05555);
      ctx_value[F_NOPASID] = make_ctx(1, 0, 1, 1, 11'h111, 20'h06666);
      ctx_value[F_OFF] = make_ctx(0, 1, 1, 1, 11'h222, 20'h07777);
      ctx_value[F_HOLD] = make_ctx(1, 1, 1, 1, 11'h3a7, 20'h09999);
      ctx_program(F_A, ctx_value[F_A]);
      ctx_program(F_B, ctx_value[F_B]);
      ctx_program(F_C, ctx_value[F_C]);
      ctx_program(F_D, ctx_value[F_D]);
      if (all) begin
        ctx_program(F_NOEXEC, ctx_value[F_NOEXEC]);
        ctx_program(F_NOPASID, ctx_value[F_NOPASID]);
        ctx_program(F_OFF, ctx_value[F_OFF]);
        ctx_program(F_HOLD, ctx_value[F_HOLD]);
      end
    endtask

    function int pick_fn();
      case (urange(0, 3))
        0: return F_A;
        1: return F_B;
        2: return F_C;
        default: return F_D;
      endcase
    endfunction

    // A pool of pages over every bank.
    task page_pool(input int n);
      for (int i = 0; i < n; i++)
        void'(new_page(pick_fn(), i % 8, i % 8, chance(15), rnd(), cycle + 1));
      wait_fills();
    endtask

    // FINISH
    task finish();
      logic [31:0] d;
      longint lo;
      longint hi;
      wait_idle();
      wait_cycles(4 * ITAG_MARGIN);
      if (!model.ireq_pending && model.cmd_q.size() == 0) begin
        rd(A_UNEXPECTED, d);
        if (d[15:0] < model.unexpected_lo[15:0] || d[15:0] > model.unexpected_hi[15:0])
          bench_fail($sformatf("UNEXPECTED_COUNT %0d, expected %0d to %0d", d[15:0], model.unexpected_lo,
                               model.unexpected_hi));
        rd(A_RACE_DROP, d);
        if (d[15:0] < model.race_drop_lo || d[15:0] > model.race_drop_hi)
          bench_fail($sformatf("RACE_DROP_COUNT %0d, expected %0d to %0d", d[15:0], model.race_drop_lo,
                               model.race_drop_hi));
        model.retired_expect(cycle - 8, cycle + 8, lo, hi);
        rd(A_RETIRED, d);
        if (d < lo || d > hi)
          bench_fail($sformatf("RETIRED_COUNT %0d, expected %0d to %0d", d, lo, hi));
        check_itag_busy("at the end");
      end
      if (model.outstanding.size())
        bench_fail($sformatf("%0d translations never completed", model.outstanding.size()));
      $display("SUMMARY test=%s cycles=%0d accepted=%0d completed=%0d ireqs=%0d checks=%0d latency-checked=%0d exact-9-checked=%0d rwx-cleared=%0d rwx-free=%0d offered-under-ireq=%0d",
               test_name, cycle, model.accepted, model.completed, ireq_count, model.checks, model.lat_checked,
               model.exact_checked, model.cleared_checked, model.free_checked, model.offer_checked);
      $display("FIGURE cycles %0d", cycle);
      if (model.errors || bench_errors)
        $display("BENCH FAIL %0d model errors, %0d bench errors", model.errors, bench_errors);
      else
        $display("BENCH PASS");
      $finish;
    endtask

    // RUN
    task run();
      start();
      read_params();
      case (test_name)
        "workload": test_workload();
        "delay": test_delay();
        "inject": test_inject();
        "invalidate": test_invalidate();
        "itag": test_itag();
        "fill": test_fill();
        "config": test_config();
        "reset_core": test_reset_core();
        "reset_cfg": test_reset_cfg();
        "backpressure": begin
          test_backpressure();
          test_queue_fill();
        end
        "random": test_random();
        default: bench_fail($sformatf("unknown test %s", test_name));
      endcase
      finish();
    endtask

    `include "ats_tests.svh"
  endclass

  initial begin : main
    int unsigned seed;
    // Netlist runs start every variable at random or all ones: clear what the bench reads.
    bench_errors = 0;
    tcpl_ready_manual = 0;
    ireq_ready_manual = 0;
    tcpl_ready_force = 1;
    ireq_ready_force = 1;
    auto_icpl = 0;
    cfg_abort = 0;
    ireq_count = 0;
    stall_cycles = 0;
    writes_posted = 0;
    writes_done = 0;
    reads_posted = 0;
    reads_done = 0;
    inflight_entries = 64;
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 2048; i++) begin
        pt_known[w][i] = 0;
        pt_shadow[w][i] = '0;
      end
    for (int i = 0; i < 256; i++) begin
      ctx_valid[i] = 0;
      ctx_mem[i] = '0;
      sch_mem[i] = '0;
    end
    watchdog_cycles = 200000;
    trace_from = NEVER;
    trace_to = EARLY;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    rng_port = rng_state ^ 64'h0123_4567_89ab_cdef;
    rng_resp = rng_state ^ 64'hfedc_ba98_7654_3210;
    model = new(64);
    bench = new;
    void'(bench.rnd());
    bench.run();
  end

endmodule
