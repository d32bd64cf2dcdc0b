// Completion builder: forms each completion, parks it in the hold buffer when it must wait, and drives tcpl.
module ats_complete #(
  parameter int INFLIGHT_ENTRIES = 64,
  localparam int INDEX_WIDTH     = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode_i,

  input  logic [16:0]                 cycle_count,

  // REQUEST, CYCLE 2
  input  logic                        req_valid,
  input  logic [INDEX_WIDTH-1:0]      req_index,
  input  logic [51:0]                 req_vpn,
  input  logic [19:0]                 req_pasid,
  input  logic [15:0]                 req_tag,
  input  logic [7:0]                  req_func,
  input  logic                        req_pasid_present,
  input  logic                        req_priv,
  input  logic                        req_exec,
  input  logic                        req_no_write,
  input  logic [7:0]                  req_seq,
  input  logic [16:0]                 req_stamp,
  input  logic                        req_ctx_ur,
  input  logic                        req_priv_allowed,
  input  logic                        req_exec_allowed,

  // LOOKUP RESULT, CYCLE 7
  input  logic                        res_valid,
  input  logic                        res_hit,
  input  logic [127:0]                res_entry,

  // ACTION, CYCLE 7
  input  logic                        act_valid,
  input  logic                        act_ur,
  input  logic                        act_ca,
  input  logic                        act_hold,
  input  logic                        act_race,
  input  logic [3:0]                  act_strip,
  input  logic [15:0]                 act_delay,

  // IN-FLIGHT STATE
  input  logic [INFLIGHT_ENTRIES-1:0] entry_clear,         // match or mark: R, W and X must be cleared
  input  logic [INFLIGHT_ENTRIES-1:0] entry_match,         // match with the invalidation being compared
  output logic                        free_valid,
  output logic [INFLIGHT_ENTRIES-1:0] free_onehot,

  // RACE INVALIDATION
  output logic                        race_valid,
  output logic [INDEX_WIDTH-1:0]      race_index,
  output logic [51:0]                 race_vpn,
  output logic [19:0]                 race_pasid,
  input  logic                        race_taken,
  input  logic                        race_done_valid,
  input  logic [INDEX_WIDTH-1:0]      race_done_index,

  // INVALIDATION CHECK
  output logic                        cpl_block,

  // INTAKE FORECAST
  output logic                        cpl_xfer,
  output logic                        cpl_offer_stay,
  output logic                        cpl_offer_move,
  output logic                        cpl_pause,
  output logic                        cpl_stall,

  // RELEASE SLOT
  output logic                        rel_slot_req,
  input  logic                        rel_slot_gnt,

  // TRANSLATION COMPLETION
  output logic                        tcpl_valid,
  input  logic                        tcpl_ready,
  output logic [127:0]                tcpl_data
);

  localparam int E = INFLIGHT_ENTRIES;

  // COMPLETION FIELDS
  localparam int R_BIT = 48;
  localparam int W_BIT = 49;
  localparam int X_BIT = 50;

  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;

  // REQUEST RECORD, CYCLES 3 TO 7
  typedef struct packed {
    logic [INDEX_WIDTH-1:0] index;
    logic [51:0]            vpn;
    logic [19:0]            pasid;
    logic [15:0]            tag;
    logic [7:0]             func;
    logic                   pasid_present;
    logic                   priv;
    logic                   exec;
    logic                   no_write;
    logic [7:0]             seq;
    logic [16:0]            stamp;
    logic [16:0]            age;                 // cycles since acceptance, in cycle 2
    logic                   ctx_ur;
    logic                   priv_allowed;
    logic                   exec_allowed;
  } record_t;

  localparam int RECORD_WIDTH = $bits(record_t);

  record_t                      record2;
  logic [5:0]                   chain_valid;
  logic [5:0][RECORD_WIDTH-1:0] chain_data;
  record_t                      record7;
  logic                         valid7;

  assign record2.index         = req_index;
  assign record2.vpn           = req_vpn;
  assign record2.pasid         = req_pasid;
  assign record2.tag           = req_tag;
  assign record2.func          = req_func;
  assign record2.pasid_present = req_pasid_present;
  assign record2.priv          = req_priv;
  assign record2.exec          = req_exec;
  assign record2.no_write      = req_no_write;
  assign record2.seq           = req_seq;
  assign record2.stamp         = req_stamp;
  assign record2.age           = cycle_count - req_stamp;
  assign record2.ctx_ur        = req_ctx_ur;
  assign record2.priv_allowed  = req_priv_allowed;
  assign record2.exec_allowed  = req_exec_allowed;

  assign chain_valid[0] = req_valid;
  assign chain_data[0]  = record2;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    ats_stage #(
      .WIDTH (RECORD_WIDTH)
    ) u_stage (
      .clk         (clk),
      .rst         (rst),
      .test_mode_i (test_mode_i),
      .in_valid    (chain_valid[s]),
      .in_data     (chain_data[s]),
      .out_valid   (chain_valid[s+1]),
      .out_data    (chain_data[s+1])
    );
  end

  assign valid7  = chain_valid[5];
  assign record7 = record_t'(chain_data[5]);

  // CYCLE 7: RESULT AND ACTION
  // A context UR takes precedence over every action. UR and CA keep only tag, function, PASID, PASID present,
  // status and sequence number.
  logic         fail7;
  logic         hit7;
  logic [2:0]   status7;
  logic [111:0] cpl7;
  logic         delayed7;
  logic         race7;
  logic [17:0]  age7;
  logic         due_direct7;
  logic         due_park7;
  logic [16:0]  release7;

  assign fail7   = record7.ctx_ur | act_ur | act_ca;
  assign hit7    = ~fail7 & res_hit;
  assign status7 = (record7.ctx_ur | act_ur) ? STATUS_UR : (act_ca ? STATUS_CA : STATUS_SC);

  assign cpl7[15:0]   = record7.tag;
  assign cpl7[23:16]  = record7.func;
  assign cpl7[43:24]  = record7.pasid;
  assign cpl7[44]     = record7.pasid_present;
  assign cpl7[47:45]  = status7;
  assign cpl7[R_BIT]  = hit7 & res_entry[1] & ~act_strip[0];
  assign cpl7[W_BIT]  = hit7 & res_entry[2] & ~record7.no_write & ~act_strip[1];
  assign cpl7[X_BIT]  = hit7 & res_entry[3] & record7.exec & record7.exec_allowed & ~act_strip[2];
  assign cpl7[51]     = hit7 & res_entry[4] & record7.priv & record7.priv_allowed & ~act_strip[3];
  assign cpl7[52]     = hit7 & res_entry[5];
  assign cpl7[53]     = hit7 & res_entry[6];
  assign cpl7[54]     = hit7 & res_entry[7];
  assign cpl7[55]     = hit7;
  assign cpl7[63:56]  = record7.seq;
  assign cpl7[111:64] = hit7 ? res_entry[127:80] : 48'd0;

  // RELEASE TIME
  // A completion may be offered from cycle stamp + D on. Built in cycle 8 it is offered in cycle 9; parked, it is
  // read from the hold buffer one cycle before it is built again, so its due bit rises at stamp + D - 2. The age
  // is taken in cycle 2, five cycles before this stage.
  assign delayed7    = ~record7.ctx_ur & (act_hold | act_race);
  assign race7       = ~record7.ctx_ur & act_race;
  assign age7        = {1'b0, record7.age} + 18'd5;
  assign due_direct7 = (age7 + 18'd2) >= {2'b00, act_delay};
  assign due_park7   = (age7 + 18'd4) >= {2'b00, act_delay};
  assign release7    = record7.stamp + {1'b0, act_delay} - 17'd3;

  // CYCLE 8 REGISTER
  logic                   build_clk;
  logic                   valid8_q;
  logic [111:0]           cpl8_q;
  logic [INDEX_WIDTH-1:0] index8_q;
  logic [E-1:0]           onehot8_q;
  logic                   delayed8_q;
  logic                   race_wait8_q;
  logic                   due_direct8_q;
  logic                   due_park8_q;
  logic [16:0]            release8_q;

  ats_icg u_icg_build (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (test_mode_i),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge build_clk) begin
    cpl8_q        <= cpl7;
    index8_q      <= record7.index;
    onehot8_q     <= E'(1) << record7.index;
    delayed8_q    <= delayed7;
    race_wait8_q  <= race7 & race_taken;
    due_direct8_q <= due_direct7;
    due_park8_q   <= due_park7;
    release8_q    <= release7;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_q <= 1'b0;
    end else begin
      valid8_q <= valid7;
    end
  end

  // OUTPUT PAIR STATE
  // Two output registers take turns. The one that select points at is offered, and a new completion goes to the
  // other, so tcpl_ready steers only a few flops.
  logic               out_valid_q [2];
  logic [111:0]       out_data    [2];
  logic [E-1:0]       out_onehot  [2];
  logic               out_rwx     [2];
  logic               select_q;
  logic               xfer_q;
  logic               offered;
  logic               xfer;
  logic [1:0]         occupancy;
  logic               out_room;

  assign offered   = offer_q;
  assign xfer      = offered & tcpl_ready & ~rst;
  assign occupancy = 2'(out_valid_q[0]) + 2'(out_valid_q[1]);
  assign out_room  = occupancy != 2'd2;

  // BUILD, CYCLE 8
  // The completion goes straight to the output when it is due, the output has room, and no parked completion
  // without a delay waits ahead of it. A delayed completion waits for its race invalidation as well.
  logic         clear8;
  logic [111:0] cpl8_cleared;
  logic         direct;
  logic         park;
  logic         park_delayed;
  logic         park_ordered;

  logic [INDEX_WIDTH-1:0] fifo_q[E];
  logic [INDEX_WIDTH-1:0] fifo_head_q;
  logic [INDEX_WIDTH-1:0] fifo_tail_q;
  logic [INDEX_WIDTH:0]   fifo_count_q;
  logic                   fifo_busy;

  assign fifo_busy  = fifo_count_q != '0;
  assign clear8     = |(onehot8_q & entry_clear);

  always_comb begin
    cpl8_cleared = cpl8_q;
    if (clear8) begin
      cpl8_cleared[X_BIT:R_BIT] = 3'b000;
    end
  end

  assign direct       = valid8_q & (~delayed8_q | (due_direct8_q & ~race_wait8_q)) & ~fifo_busy & out_room;
  assign park         = valid8_q & ~direct;
  assign park_delayed = park & delayed8_q;
  assign park_ordered = park & ~delayed8_q;

  // RELEASE CANDIDATE
  // The candidate is chosen one cycle ahead and read from the hold buffer: the head of the ordered queue first,
  // else a due entry in release order. It is released when the build cycle leaves the output free.
  logic                   cand_valid_q;
  logic                   cand_fifo_q;
  logic [E-1:0]           cand_onehot_q;
  logic                   release_now;
  logic                   release_fifo;
  logic                   release_delayed;

  logic [E-1:0]           parked_q;
  logic [E-1:0]           due_q;
  logic [E-1:0]           race_wait_q;
  logic [E-1:0]           due_ready;
  logic [E-1:0]           due_pick;
  logic                   cand_valid_next;
  logic                   cand_fifo_next;
  logic [INDEX_WIDTH-1:0] cand_index_next;
  logic [INDEX_WIDTH-1:0] due_index;
  logic [INDEX_WIDTH:0]   fifo_left;
  logic [INDEX_WIDTH-1:0] fifo_head_next;

  assign release_now     = cand_valid_q & ~direct & out_room;
  assign release_fifo    = release_now & cand_fifo_q;
  assign release_delayed = release_now & ~cand_fifo_q;

  // A race invalidation transferred in this cycle releases its completion at once.
  logic [E-1:0] race_done_onehot;

  assign race_done_onehot = race_done_valid ? (E'(1) << race_done_index) : '0;
  assign due_ready        = parked_q & due_q & ~(race_wait_q & ~race_done_onehot);

  // RELEASE ORDER
  // Entries that become ready in the same cycle form a group, and groups are served in the order they formed,
  // lowest entry first within a group. Only the head group and the one after it are kept as masks, so a group is
  // matched by its number when it moves up to second place.
  localparam int GROUP_WIDTH = INDEX_WIDTH + 1;         // more numbers than entries, so groups never alias

  logic                   order_clk;
  logic [E-1:0]           member_q;                    // ready and not yet released
  logic [E-1:0]           head_q;                      // members of the oldest group
  logic [E-1:0]           second_q;                    // members of the group after it
  logic                   head_any_q;
  logic                   head_one_q;
  logic                   second_any_q;
  logic [GROUP_WIDTH-1:0] head_group_q;
  logic [GROUP_WIDTH-1:0] tail_group_q;                // number for the next group to form
  logic [GROUP_WIDTH-1:0] group_q[E];

  logic [E-1:0]           released;
  logic [E-1:0]           joining;
  logic                   any_joining;
  logic                   head_moves;
  logic [E-1:0]           member_next;
  logic [E-1:0]           third_members;
  logic [E-1:0]           head_next;
  logic [E-1:0]           second_next;
  logic                   tail_is_head;
  logic                   tail_is_second;
  logic                   tail_is_third;

  assign released    = release_delayed ? cand_onehot_q : '0;
  assign joining     = due_ready & ~member_q;
  assign any_joining = |joining;
  assign head_moves  = head_any_q & release_delayed & head_one_q;

  // The next candidate is found for both outcomes of this cycle's release, and the release selects one, so the
  // output's late room signal reaches only the index multiplexer in front of the hold buffer's read address.
  logic [E-1:0]           pick_stay;                   // the candidate stays
  logic [E-1:0]           pick_moved;                  // the candidate leaves this cycle
  logic                   stay_any;
  logic                   moved_any;
  logic [INDEX_WIDTH-1:0] stay_index;
  logic [INDEX_WIDTH-1:0] moved_index;

  assign pick_stay  = head_any_q ? head_q : joining;
  assign pick_moved = ~head_one_q ? (head_q & ~cand_onehot_q) : (second_any_q ? second_q : joining);
  assign due_pick   = release_delayed ? pick_moved : pick_stay;

  ats_lowest #(
    .WIDTH (E)
  ) u_lowest_stay (
    .bits  (pick_stay),
    .any   (stay_any),
    .index (stay_index)
  );

  ats_lowest #(
    .WIDTH (E)
  ) u_lowest_moved (
    .bits  (pick_moved),
    .any   (moved_any),
    .index (moved_index)
  );

  assign member_next    = (member_q | joining) & ~released;
  assign tail_is_head   = tail_group_q == head_group_q;
  assign tail_is_second = tail_group_q == head_group_q + GROUP_WIDTH'(1);
  assign tail_is_third  = tail_group_q == head_group_q + GROUP_WIDTH'(2);

  for (genvar e = 0; e < E; e++) begin : g_third
    assign third_members[e] = member_q[e] & (group_q[e] == head_group_q + GROUP_WIDTH'(2));
  end

  always_comb begin
    if (head_moves) begin
      head_next   = second_q | (tail_is_second ? joining : '0);
      second_next = third_members | (tail_is_third ? joining : '0);
    end else begin
      head_next   = (head_q & ~released) | (tail_is_head ? joining : '0);
      second_next = second_q | (tail_is_second ? joining : '0);
    end
  end

  // Head group size, as a tree
  localparam int TREE = 2 ** $clog2(E);

  logic head_next_any;
  logic head_next_two;

  always_comb begin
    logic [TREE-1:0] any_level;
    logic [TREE-1:0] two_level;
    any_level = TREE'(head_next);
    two_level = '0;
    for (int width = TREE / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two_level[i] = two_level[2*i] | two_level[2*i+1] | (any_level[2*i] & any_level[2*i+1]);
        any_level[i] = any_level[2*i] | any_level[2*i+1];
      end
    end
    head_next_any = any_level[0];
    head_next_two = two_level[0];
  end

  ats_icg u_icg_order (
    .clk         (clk),
    .enable      (rst | any_joining | release_delayed),
    .test_enable (test_mode_i),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (rst) begin
      member_q     <= '0;
      head_q       <= '0;
      second_q     <= '0;
      head_any_q   <= 1'b0;
      head_one_q   <= 1'b0;
      second_any_q <= 1'b0;
      head_group_q <= '0;
      tail_group_q <= '0;
    end else begin
      member_q     <= member_next;
      head_q       <= head_next;
      second_q     <= second_next;
      head_any_q   <= head_next_any;
      head_one_q   <= head_next_any & ~head_next_two;
      second_any_q <= |second_next;
      head_group_q <= head_group_q + GROUP_WIDTH'(head_moves);
      tail_group_q <= tail_group_q + GROUP_WIDTH'(any_joining);
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_group
    always_ff @(posedge order_clk) begin
      if (joining[e]) begin
        group_q[e] <= tail_group_q;
      end
    end
  end

  assign due_index = release_delayed ? moved_index : stay_index;

  assign fifo_head_next = (fifo_head_q == INDEX_WIDTH'(E - 1)) ? '0 : fifo_head_q + INDEX_WIDTH'(1);
  assign fifo_left      = fifo_count_q - (INDEX_WIDTH + 1)'(release_fifo);

  always_comb begin
    cand_fifo_next  = fifo_left != '0;
    cand_valid_next = cand_fifo_next | (release_delayed ? moved_any : stay_any);
    cand_index_next = due_index;
    if (cand_fifo_next) begin
      cand_index_next = release_fifo ? fifo_q[fifo_head_next] : fifo_q[fifo_head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid_q <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    cand_fifo_q   <= cand_fifo_next;
    cand_onehot_q <= E'(1) << cand_index_next;
  end

  // ORDERED QUEUE
  // Completions without a delay that find the output busy keep their order through this queue of entry indices.
  logic [INDEX_WIDTH-1:0] fifo_tail_next;

  assign fifo_tail_next = (fifo_tail_q == INDEX_WIDTH'(E - 1)) ? '0 : fifo_tail_q + INDEX_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      if (release_fifo) begin
        fifo_head_q <= fifo_head_next;
      end
      if (park_ordered) begin
        fifo_tail_q <= fifo_tail_next;
      end
      fifo_count_q <= fifo_count_q + (INDEX_WIDTH + 1)'(park_ordered) - (INDEX_WIDTH + 1)'(release_fifo);
    end
  end

  always_ff @(posedge clk) begin
    if (park_ordered) begin
      fifo_q[fifo_tail_q] <= index8_q;
    end
  end

  // DELAYED ENTRIES
  logic [16:0] release_time[E];

  for (genvar e = 0; e < E; e++) begin : g_slot
    logic        slot_clk;
    logic        slot_park;
    logic        slot_release;
    logic [16:0] release_q;

    assign slot_park    = park_delayed & onehot8_q[e];
    assign slot_release = release_delayed & cand_onehot_q[e];

    ats_icg u_icg_slot (
      .clk         (clk),
      .enable      (slot_park),
      .test_enable (test_mode_i),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      release_q <= release8_q;
    end

    assign release_time[e] = release_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        parked_q[e]    <= 1'b0;
        due_q[e]       <= 1'b0;
        race_wait_q[e] <= 1'b0;
      end else if (slot_park) begin
        parked_q[e]    <= 1'b1;
        due_q[e]       <= due_park8_q;
        race_wait_q[e] <= race_wait8_q;
      end else begin
        if (slot_release) begin
          parked_q[e] <= 1'b0;
        end
        due_q[e] <= (due_q[e] | (parked_q[e] & (cycle_count == release_time[e]))) & ~slot_release;
        if (race_done_onehot[e]) begin
          race_wait_q[e] <= 1'b0;
        end
      end
    end
  end

  // HOLD BUFFER
  // Slot s holds the completion of in-flight entry s.
  logic [127:0] hold_wdata;
  logic [127:0] hold_rdata;
  logic [6:0]   hold_waddr;
  logic [6:0]   hold_raddr;

  assign hold_wdata = {16'd0, cpl8_cleared};
  assign hold_waddr = 7'(index8_q);
  assign hold_raddr = 7'(cand_index_next);

  ats_regfile_128x64 u_hold_lo (
`ifdef ATS_MEMORY_CLOCK_GATES
    .test_enable (test_mode_i),
`endif
    .wclk      (clk),
    .wen_in    (park),
    .waddr_in  (hold_waddr),
    .wdata_in  (hold_wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (cand_valid_next),
    .raddr_in  (hold_raddr),
    .rdata_out (hold_rdata[63:0])
  );

  ats_regfile_128x64 u_hold_hi (
`ifdef ATS_MEMORY_CLOCK_GATES
    .test_enable (test_mode_i),
`endif
    .wclk      (clk),
    .wen_in    (park),
    .waddr_in  (hold_waddr),
    .wdata_in  (hold_wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (cand_valid_next),
    .raddr_in  (hold_raddr),
    .rdata_out (hold_rdata[127:64])
  );

  // RELEASED COMPLETION
  // A parked completion is checked against the marks again on its way out.
  logic         clear_release;
  logic [111:0] release_cleared;

  assign clear_release = |(cand_onehot_q & entry_clear);

  always_comb begin
    release_cleared = hold_rdata[111:0];
    if (clear_release) begin
      release_cleared[X_BIT:R_BIT] = 3'b000;
    end
  end

  // OUTPUT PAIR
  logic         load;
  logic [111:0] load_data;
  logic [E-1:0] load_onehot;
  logic         load_target;

  assign load        = direct | release_now;
  assign load_data   = direct ? cpl8_cleared : release_cleared;
  assign load_onehot = direct ? onehot8_q : cand_onehot_q;
  assign load_target = (occupancy == 2'd0) ? select_q : ~select_q;

  logic [1:0] out_valid_next;

  for (genvar r = 0; r < 2; r++) begin : g_out
    logic         out_clk;
    logic         out_load;
    logic         out_clear;
    logic [111:0] data_q;
    logic [E-1:0] onehot_q;
    logic         rwx_q;

    assign out_load = load & (load_target == 1'(r));

    // A completion that waits behind the offered one is not on the port yet, so its R, W and X can still be cleared
    // when its entry's match shows after it was loaded.
    assign out_clear = out_valid_q[r] & (select_q != 1'(r)) & rwx_q & (|(onehot_q & entry_clear));

    ats_icg u_icg_out (
      .clk         (clk),
      .enable      (out_load | out_clear),
      .test_enable (test_mode_i),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (out_load) begin
        data_q   <= load_data;
        onehot_q <= load_onehot;
        rwx_q    <= |load_data[X_BIT:R_BIT];
      end else if (out_clear) begin
        data_q[X_BIT:R_BIT] <= 3'b000;
        rwx_q               <= 1'b0;
      end
    end

    assign out_data[r]   = data_q;
    assign out_onehot[r] = onehot_q;
    assign out_rwx[r]    = rwx_q;

    always_comb begin
      out_valid_next[r] = out_valid_q[r];
      if (out_load) begin
        out_valid_next[r] = 1'b1;
      end else if (xfer && select_q == 1'(r)) begin
        out_valid_next[r] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid_q[r] <= 1'b0;
      end else begin
        out_valid_q[r] <= out_valid_next[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
      xfer_q   <= 1'b0;
    end else begin
      select_q <= select_q ^ xfer;
      xfer_q   <= xfer;
    end
  end

  // OUTPUT SELECT
  // Each group of 8 data bits has its own pair of one-hot select flops, so every output bit is one gate behind
  // flops and needs no buffer tree.
  localparam int OUT_GROUPS = 14;

  logic [OUT_GROUPS-1:0] pick_a_q;
  logic [OUT_GROUPS-1:0] pick_b_q;
  logic                  select_next;
  logic                  offer_q;

  assign select_next = select_q ^ xfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_a_q <= '1;
      pick_b_q <= '0;
      offer_q  <= 1'b0;
    end else begin
      pick_a_q <= {OUT_GROUPS{~select_next}};
      pick_b_q <= {OUT_GROUPS{select_next}};
      offer_q  <= out_valid_next[select_next];
    end
  end

  for (genvar g = 0; g < OUT_GROUPS; g++) begin : g_out_mux
    assign tcpl_data[8*g +: 8] = (out_data[0][8*g +: 8] & {8{pick_a_q[g]}}) | (out_data[1][8*g +: 8] & {8{pick_b_q[g]}});
  end

  assign tcpl_data[127:112] = '0;
  assign tcpl_valid         = offer_q & ~rst;

  // ENTRY RETURN
  // The entry of a completion is returned in the cycle after its transfer, when select already points past it.
  assign free_valid  = xfer_q;
  assign free_onehot = xfer_q ? (select_q ? out_onehot[0] : out_onehot[1]) : '0;

  // INVALIDATION CHECK
  // ireq_valid may not rise while an output register holds a completion with R, W or X of a matching entry.
  logic [E-1:0] out_live;
  logic         block_q;

  assign out_live = ((out_valid_q[0] & out_rwx[0]) ? out_onehot[0] : '0)
                  | ((out_valid_q[1] & out_rwx[1]) ? out_onehot[1] : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_q <= 1'b0;
    end else begin
      block_q <= |(out_live & entry_match);
    end
  end

  assign cpl_block = block_q;

  // RACE INVALIDATION
  // The race goes to the ITag tracker in cycle 7, so its invalidation can be transferred ahead of a short delay.
  assign race_valid = valid7 & race7;
  assign race_index = record7.index;
  assign race_vpn   = record7.vpn;
  assign race_pasid = record7.pasid;

  // INTAKE FORECAST
  assign cpl_xfer       = xfer;
  assign cpl_offer_stay = (occupancy != 2'd0) | load;
  assign cpl_offer_move = (occupancy == 2'd2) | load;
  assign cpl_pause      = fifo_busy | ~out_room;
  assign cpl_stall      = offered & ~tcpl_ready;

  // RELEASE SLOT
  // A due delayed completion that has found no free output cycle for four cycles asks for an empty slot, which
  // reaches the build stage seven cycles after its grant. Requests go on while more completions wait than slots
  // were granted in the last eight cycles, so releases that fall due together each get a slot. A release into a
  // free cycle that no slot made restarts the count only when no other completion waits, and otherwise keeps it,
  // so a queue of releases served by sparse free cycles still asks.
  logic [2:0] starve_q;
  logic [6:0] grant_history_q;
  logic       rel_req_q;
  logic       delayed_waiting;
  logic       others_waiting;
  logic [3:0] recent_grants;
  logic [INDEX_WIDTH:0] waiting_count;

  assign delayed_waiting = |due_ready;
  assign others_waiting  = |(due_ready & ~released);

  always_comb begin
    recent_grants = 4'(rel_slot_gnt);
    for (int i = 0; i < 7; i++) begin
      recent_grants = recent_grants + 4'(grant_history_q[i]);
    end
  end

  always_comb begin
    logic [TREE-1:0][INDEX_WIDTH:0] count_level;
    for (int i = 0; i < TREE; i++) begin
      count_level[i] = (i < E) ? (INDEX_WIDTH + 1)'(member_q[i]) : '0;
    end
    for (int width = TREE / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        count_level[i] = count_level[2*i] + count_level[2*i+1];
      end
    end
    waiting_count = count_level[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      starve_q        <= '0;
      grant_history_q <= '0;
      rel_req_q       <= 1'b0;
    end else begin
      if ((release_delayed && !grant_history_q[6] && !others_waiting) || !delayed_waiting) begin
        starve_q <= '0;
      end else if (release_delayed && !grant_history_q[6]) begin
        starve_q <= starve_q;
      end else if (starve_q != 3'd7) begin
        starve_q <= starve_q + 3'd1;
      end
      grant_history_q <= {grant_history_q[5:0], rel_slot_gnt};
      rel_req_q       <= delayed_waiting & (starve_q >= 3'd4) & (waiting_count > (INDEX_WIDTH + 1)'(recent_grants));
    end
  end

  assign rel_slot_req = rel_req_q;

  // UNUSED INPUT BITS
  logic unused_bits;

  assign unused_bits = ^{res_entry[79:8], res_entry[0], hold_rdata[127:112], res_valid, act_valid};

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(load && occupancy == 2'd2));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park_ordered && fifo_count_q == (INDEX_WIDTH + 1)'(E)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(valid7 && !(res_valid && act_valid)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (member_q & ~due_ready) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ((head_q | second_q) & ~member_q) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (|(due_ready & ~released)) |-> (|due_pick));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) release_delayed |-> (|(cand_onehot_q & head_q)));

endmodule
