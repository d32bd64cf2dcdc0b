// Intake: port register, request queue, context table, issue slots and in-flight entry allocation.
module ats_intake #(
  parameter int INFLIGHT_ENTRIES = 64,
  localparam int INDEX_WIDTH     = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode_i,

  // TRANSLATION REQUEST
  input  logic                        treq_valid,
  output logic                        treq_ready,
  input  logic [127:0]                treq_data,

  // CYCLE COUNTER
  output logic [16:0]                 cycle_count,

  // ISSUE, CYCLE 1
  output logic                        issue_valid,
  output logic [7:0]                  issue_seq,
  output logic [7:0]                  issue_func,
  output logic [51:0]                 issue_vpn,

  // REQUEST, CYCLE 2
  output logic                        req_valid,
  output logic [INDEX_WIDTH-1:0]      req_index,
  output logic [51:0]                 req_vpn,
  output logic [19:0]                 req_pasid,           // effective PASID
  output logic [10:0]                 req_seed,
  output logic [15:0]                 req_tag,
  output logic [7:0]                  req_func,
  output logic                        req_pasid_present,
  output logic                        req_priv,
  output logic                        req_exec,
  output logic                        req_no_write,
  output logic [7:0]                  req_seq,
  output logic [16:0]                 req_stamp,           // cycle of acceptance
  output logic                        req_ctx_ur,
  output logic                        req_priv_allowed,
  output logic                        req_exec_allowed,

  // ENTRY RETURN
  input  logic                        free_valid,
  input  logic [INFLIGHT_ENTRIES-1:0] free_onehot,

  // OUTPUT FORECAST
  input  logic                        cpl_xfer,            // tcpl transfer in this cycle
  input  logic                        cpl_offer_stay,      // a completion is offered next cycle if none leaves now
  input  logic                        cpl_offer_move,      // a completion is offered next cycle if one leaves now
  input  logic                        cpl_pause,           // parked completions wait for the output
  input  logic                        cpl_stall,           // a completion is offered and tcpl_ready is low

  // ISSUE SLOTS
  input  logic                        fill_slot_req,
  output logic                        fill_slot_gnt,
  input  logic                        rel_slot_req,
  output logic                        rel_slot_gnt,
  input  logic                        sch_slot_req,
  output logic                        sch_slot_gnt,

  // CONTEXT TABLE ACCESS
  input  logic                        ctx_req,
  input  logic                        ctx_write,
  input  logic [7:0]                  ctx_index,
  input  logic [63:0]                 ctx_wdata,
  output logic                        ctx_ack,
  output logic [63:0]                 ctx_rdata,

  // STATUS
  output logic [7:0]                  inflight_count,
  output logic                        queue_nonempty,
  output logic [7:0]                  sequence_number
);

  localparam int E = INFLIGHT_ENTRIES;

  // REQUEST RECORD
  // One request as it is held in the port register and the queue.
  typedef struct packed {
    logic [16:0] stamp;
    logic [7:0]  seq;
    logic [51:0] vpn;
    logic        no_write;
    logic        exec;
    logic        priv;
    logic        pasid_present;
    logic [19:0] pasid;
    logic [7:0]  func;
    logic [15:0] tag;
  } request_t;

  localparam int RECORD_WIDTH = $bits(request_t);

  // CYCLE COUNTER
  // The upper half counts on the carry of the lower half, which keeps the increment short.
  logic [8:0] cycle_lo_q;
  logic [7:0] cycle_hi_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_lo_q <= '0;
      cycle_hi_q <= '0;
    end else begin
      cycle_lo_q <= cycle_lo_q + 9'd1;
      if (&cycle_lo_q) begin
        cycle_hi_q <= cycle_hi_q + 8'd1;
      end
    end
  end

  assign cycle_count = {cycle_hi_q, cycle_lo_q};

  // ACCEPT
  logic       ready_q;
  logic       accept;
  logic [7:0] seq_q;

  assign treq_ready = ready_q & ~rst;
  assign accept     = treq_valid & treq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_q <= '0;
    end else if (accept) begin
      seq_q <= seq_q + 8'd1;
    end
  end

  // PORT REGISTER
  // The register loads in every cycle with treq_ready high, so the late treq_valid reaches only the valid flop.
  logic     port_clk;
  logic     port_valid_q;
  logic     port_hold;
  request_t port_q;

  ats_icg u_icg_port (
    .clk         (clk),
    .enable      (treq_ready),
    .test_enable (test_mode_i),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_q.stamp         <= cycle_count;
    port_q.seq           <= seq_q;
    port_q.vpn           <= treq_data[115:64];
    port_q.no_write      <= treq_data[47];
    port_q.exec          <= treq_data[46];
    port_q.priv          <= treq_data[45];
    port_q.pasid_present <= treq_data[44];
    port_q.pasid         <= treq_data[43:24];
    port_q.func          <= treq_data[23:16];
    port_q.tag           <= treq_data[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept | port_hold;
    end
  end

  // ENTRY ALLOCATION
  // Idle entries are taken first, the lowest first, from the busy flops alone. A returned entry is taken in the
  // cycle of its return only when no entry is idle, which keeps the hold rate at E/D without putting the completion
  // builder's output select in front of the search.
  logic [E-1:0]           busy_q;
  logic [E-1:0]           idle;
  logic                   any_idle;
  logic [INDEX_WIDTH-1:0] free_index;
  logic [E-1:0]           alloc_onehot;
  logic [INDEX_WIDTH-1:0] alloc_index;
  logic                   any_available;
  logic [7:0]             used_q;

  assign idle          = ~busy_q;
  assign any_idle      = |idle;
  assign any_available = any_idle | free_valid;

  always_comb begin
    free_index = '0;
    for (int e = 0; e < E; e++) begin
      if (free_onehot[e]) begin
        free_index = free_index | INDEX_WIDTH'(e);
      end
    end
  end

  // Lowest idle entry in log depth: a prefix OR of the idle flags in log2(E) steps marks each entry with an idle
  // entry below it, and the first idle entry is the idle one that is not so marked. Its index is an OR tree over
  // the one-hot.
  logic [E-1:0]           idle_below;
  logic [E-1:0]           idle_first;
  logic [INDEX_WIDTH-1:0] idle_first_index;

  always_comb begin
    idle_below = idle << 1;
    for (int step = 1; step < E; step = step * 2) begin
      idle_below = idle_below | (idle_below << step);
    end
  end

  assign idle_first = idle & ~idle_below;

  always_comb begin
    for (int b = 0; b < INDEX_WIDTH; b++) begin
      logic [E-1:0] with_bit;
      for (int e = 0; e < E; e++) begin
        with_bit[e] = ((e >> b) & 1) != 0;
      end
      idle_first_index[b] = |(idle_first & with_bit);
    end
  end

  assign alloc_index  = any_idle ? idle_first_index : free_index;
  assign alloc_onehot = any_idle ? idle_first : free_onehot;

  // ISSUE SLOT STATE
  logic slot_q;
  logic fill_gnt_q;
  logic rel_gnt_q;
  logic sch_gnt_q;
  logic ctx_gnt_q;
  logic ctx_ack_q;

  // REQUEST QUEUE
  // A queued request is read one cycle ahead into the regfile output, and only an entry written in an earlier
  // cycle is read, so no read meets a write to the same word.
  logic [6:0]   queue_count_q;
  logic [5:0]   head_q;
  logic [5:0]   tail_q;
  logic         head_ready_q;
  logic         queue_busy;
  logic         enqueue;
  logic         dequeue;
  logic [5:0]   head_next;
  logic [6:0]   queue_count_next;
  logic [127:0] queue_wdata;
  logic [127:0] queue_rdata;
  request_t     queue_head;

  assign queue_busy  = queue_count_q != '0;
  assign queue_wdata = {(128 - RECORD_WIDTH)'(0), port_q};
  assign queue_head  = request_t'(queue_rdata[RECORD_WIDTH-1:0]);

  ats_regfile_64x64 u_queue_lo (
`ifdef ATS_MEMORY_CLOCK_GATES
    .test_enable (test_mode_i),
`endif
    .wclk      (clk),
    .wen_in    (enqueue),
    .waddr_in  (tail_q),
    .wdata_in  (queue_wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (queue_busy | port_valid_q),
    .raddr_in  (head_next),
    .rdata_out (queue_rdata[63:0])
  );

  ats_regfile_64x64 u_queue_hi (
`ifdef ATS_MEMORY_CLOCK_GATES
    .test_enable (test_mode_i),
`endif
    .wclk      (clk),
    .wen_in    (enqueue),
    .waddr_in  (tail_q),
    .wdata_in  (queue_wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (queue_busy | port_valid_q),
    .raddr_in  (head_next),
    .rdata_out (queue_rdata[127:64])
  );

  // ISSUE
  // Requests leave the queue in order, and the port register bypasses it while it is empty. A granted slot holds
  // every request back for its cycle.
  logic     issue;
  request_t issue_request;

  assign issue_request = queue_busy ? queue_head : port_q;
  assign issue         = ~slot_q & any_available & (queue_busy ? head_ready_q : port_valid_q);
  assign dequeue       = issue & queue_busy;
  assign port_hold     = port_valid_q & slot_q & ~queue_busy;
  assign enqueue       = port_valid_q & ~port_hold & (queue_busy | ~issue);

  assign head_next        = head_q + 6'(dequeue);
  assign queue_count_next = queue_count_q + 7'(enqueue) - 7'(dequeue);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= '0;
      head_q        <= '0;
      tail_q        <= '0;
      head_ready_q  <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      head_q        <= head_next;
      tail_q        <= tail_q + 6'(enqueue);
      head_ready_q  <= (queue_count_q - 7'(dequeue)) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      used_q <= '0;
    end else begin
      busy_q <= (busy_q & ~free_onehot) | (issue ? alloc_onehot : '0);
      used_q <= used_q + 8'(issue) - 8'(free_valid);
    end
  end

  assign issue_valid = issue;
  assign issue_seq   = issue_request.seq;
  assign issue_func  = issue_request.func;
  assign issue_vpn   = issue_request.vpn;

  // CONTEXT TABLE
  // Configuration accesses use the table in the first cycle of their empty slot.
  logic [255:0] ctx_valid_q;
  logic [63:0]  ctx_entry;
  logic         ctx_ce;
  logic         ctx_we;
  logic [7:0]   ctx_addr;

  assign ctx_ce   = issue | ctx_gnt_q;
  assign ctx_we   = ctx_gnt_q & ctx_write;
  assign ctx_addr = ctx_gnt_q ? ctx_index : issue_request.func;

  ats_sram_256x64 u_context (
`ifdef ATS_MEMORY_CLOCK_GATES
    .test_enable (test_mode_i),
`endif
    .clk     (clk),
    .ce_in   (ctx_ce),
    .we_in   (ctx_we),
    .addr_in (ctx_addr),
    .wd_in   (ctx_wdata),
    .rd_out  (ctx_entry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid_q <= '0;
    end else if (ctx_we) begin
      ctx_valid_q[ctx_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_ack_q <= 1'b0;
    end else begin
      ctx_ack_q <= ctx_gnt_q;
    end
  end

  assign ctx_ack   = ctx_ack_q;
  assign ctx_rdata = ctx_entry;

  // CYCLE 2 REGISTER
  logic                   stage2_clk;
  logic                   stage2_valid_q;
  request_t               stage2_q;
  logic [INDEX_WIDTH-1:0] stage2_index_q;
  logic                   stage2_ctx_valid_q;

  ats_icg u_icg_stage2 (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode_i),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_q           <= issue_request;
    stage2_index_q     <= alloc_index;
    stage2_ctx_valid_q <= queue_busy ? ctx_valid_q[queue_head.func] : ctx_valid_q[port_q.func];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= issue;
    end
  end

  // CONTEXT CHECKS
  // A function without a valid, enabled entry, or a PASID where none is allowed, is answered UR. The memory word
  // of a function without a valid entry is never used: its default PASID and seed read as zero.
  logic [63:0] ctx_used;

  assign ctx_used = stage2_ctx_valid_q ? ctx_entry : '0;

  assign req_valid         = stage2_valid_q;
  assign req_index         = stage2_index_q;
  assign req_vpn           = stage2_q.vpn;
  assign req_pasid         = stage2_q.pasid_present ? stage2_q.pasid : ctx_used[51:32];
  assign req_seed          = ctx_used[26:16];
  assign req_tag           = stage2_q.tag;
  assign req_func          = stage2_q.func;
  assign req_pasid_present = stage2_q.pasid_present;
  assign req_priv          = stage2_q.priv;
  assign req_exec          = stage2_q.exec;
  assign req_no_write      = stage2_q.no_write;
  assign req_seq           = stage2_q.seq;
  assign req_stamp         = stage2_q.stamp;
  assign req_ctx_ur        = ~ctx_used[0] | (stage2_q.pasid_present & ~ctx_used[1]);
  assign req_priv_allowed  = ctx_used[2];
  assign req_exec_allowed  = ctx_used[3];

  // SLOT ARBITER
  // A slot is never granted in two cycles running. The fill comes first, then the configuration accesses, which
  // ask once for each command, and releases take the rest, since a queue of waiting releases can ask for as long as
  // the output is stalled.
  logic ctx_eligible;
  logic slot_next;
  logic fill_gnt_next;
  logic rel_gnt_next;
  logic sch_gnt_next;
  logic ctx_gnt_next;

  assign ctx_eligible  = ctx_req & ~ctx_gnt_q & ~ctx_ack_q;
  assign fill_gnt_next = ~slot_q & fill_slot_req;
  assign sch_gnt_next  = ~slot_q & ~fill_slot_req & sch_slot_req;
  assign ctx_gnt_next  = ~slot_q & ~fill_slot_req & ~sch_slot_req & ctx_eligible;
  assign rel_gnt_next  = ~slot_q & ~fill_slot_req & ~sch_slot_req & ~ctx_eligible & rel_slot_req;
  assign slot_next     = fill_gnt_next | rel_gnt_next | sch_gnt_next | ctx_gnt_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q     <= 1'b0;
      fill_gnt_q <= 1'b0;
      rel_gnt_q  <= 1'b0;
      sch_gnt_q  <= 1'b0;
      ctx_gnt_q  <= 1'b0;
    end else begin
      slot_q     <= slot_next;
      fill_gnt_q <= fill_gnt_next;
      rel_gnt_q  <= rel_gnt_next;
      sch_gnt_q  <= sch_gnt_next;
      ctx_gnt_q  <= ctx_gnt_next;
    end
  end

  assign fill_slot_gnt = fill_gnt_q;
  assign rel_slot_gnt  = rel_gnt_q;
  assign sch_slot_gnt  = sch_gnt_q;

  // ENTRY CREDIT
  // slack counts the entries that no accepted request has claimed. treq_ready rises only when a request taken
  // in the next cycle finds its entry by the cycle after, counting the completion that leaves next cycle while
  // tcpl_ready stays high.
  logic signed [8:0] slack_q;
  logic signed [8:0] slack_base;
  logic signed [8:0] slack_stay;
  logic signed [8:0] slack_move;
  logic              credit_idle_stay;
  logic              credit_idle_move;
  logic              credit_taken_stay;
  logic              credit_taken_move;

  assign slack_base = slack_q + $signed({8'd0, free_valid});
  assign slack_stay = slack_base + $signed({8'd0, cpl_offer_stay});
  assign slack_move = slack_base + $signed({8'd0, cpl_offer_move});

  assign credit_idle_stay  = slack_stay >= 9'sd1;
  assign credit_idle_move  = slack_move >= 9'sd0;
  assign credit_taken_stay = slack_stay >= 9'sd2;
  assign credit_taken_move = slack_move >= 9'sd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slack_q <= 9'(E);
    end else begin
      slack_q <= slack_base - $signed({8'd0, accept});
    end
  end

  // QUEUE ROOM
  // unissued counts the accepted requests that have not issued, the one in the port register included. It must
  // stay at 64 or below, so treq_ready falls in the cycle after it reaches 64.
  logic [6:0] unissued;
  logic       room_idle;
  logic       room_taken;

  assign unissued   = queue_count_q + 7'(port_valid_q);
  assign room_idle  = issue ? (unissued <= 7'd64) : (unissued <= 7'd63);
  assign room_taken = issue ? (unissued <= 7'd63) : (unissued <= 7'd62);

  // TREQ_READY
  // With the queue empty, a request is taken while tcpl_ready holds an offered completion, or else only with an
  // entry for it and no parked completions draining. While requests wait in the queue, requests are taken for as
  // long as the stall or the lack of a free entry lasts. After that the queue drains before the next request is
  // taken, so requests taken later meet the latency bound. A granted slot lowers treq_ready for its cycle.
  logic drain_q;
  logic no_entry;
  logic queue_empty_next;
  logic stall_idle;
  logic stall_taken;
  logic open_idle_stay;
  logic open_idle_move;
  logic open_taken_stay;
  logic open_taken_move;
  logic admit;

  assign no_entry         = ~any_available;
  assign queue_empty_next = queue_count_next == '0;

  assign stall_idle      = queue_empty_next | (~drain_q & room_idle);
  assign stall_taken     = queue_empty_next | (~drain_q & room_taken);
  assign open_idle_stay  = queue_empty_next ? (credit_idle_stay & ~cpl_pause) : (~drain_q & no_entry & room_idle);
  assign open_idle_move  = queue_empty_next ? (credit_idle_move & ~cpl_pause) : (~drain_q & no_entry & room_idle);
  assign open_taken_stay = queue_empty_next ? (credit_taken_stay & ~cpl_pause) : (~drain_q & no_entry & room_taken);
  assign open_taken_move = queue_empty_next ? (credit_taken_move & ~cpl_pause) : (~drain_q & no_entry & room_taken);

  // The late treq_valid and tcpl_ready only select. cpl_xfer and cpl_stall are never high together.
  always_comb begin
    case ({accept, cpl_xfer})
      2'b00:   admit = cpl_stall ? stall_idle : open_idle_stay;
      2'b01:   admit = open_idle_move;
      2'b10:   admit = cpl_stall ? stall_taken : open_taken_stay;
      default: admit = open_taken_move;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      ready_q <= ~slot_next & admit;
      drain_q <= ~queue_empty_next & (drain_q | ~(cpl_stall | no_entry));
    end
  end

  // STATUS
  assign inflight_count  = used_q;
  assign queue_nonempty  = queue_busy;
  assign sequence_number = seq_q;

  // UNUSED INPUT BITS
  logic unused_bits;

  assign unused_bits = ^{treq_data[127:116], treq_data[63:48], queue_rdata[127:RECORD_WIDTH], ctx_used[63:52],
                        ctx_used[31:27], ctx_used[15:4]};

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(enqueue && queue_count_q == 7'd64));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count_q <= 7'd64 && unissued <= 7'd64);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cpl_xfer && cpl_stall));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue && (busy_q[alloc_index] && !free_onehot[alloc_index])));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !any_idle || ((idle_first & idle) == idle_first && (idle & (idle_first - E'(1))) == '0
                                 && idle_first == (E'(1) << idle_first_index)));

endmodule
