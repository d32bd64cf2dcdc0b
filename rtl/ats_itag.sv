// ITag tracker: invalidation command queue, ITag allocation, Invalidate Requests and their completions.
module ats_itag #(
  parameter int INFLIGHT_ENTRIES = 64,
  localparam int INDEX_WIDTH     = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode_i,

  // INVALIDATION COMMAND
  input  logic                   inv_cmd_valid,
  input  logic [51:0]            inv_cmd_vpn,
  input  logic [19:0]            inv_cmd_pasid,
  input  logic                   inv_cmd_pasid_valid,
  input  logic [5:0]             inv_cmd_order,
  output logic                   inv_cmd_full,
  output logic [3:0]             cmdq_count,
  input  logic                   fill_waiting,      // a table fill is held, not yet written

  // RACE INVALIDATION
  input  logic                   race_valid,
  input  logic [INDEX_WIDTH-1:0] race_index,
  input  logic [51:0]            race_vpn,
  input  logic [19:0]            race_pasid,
  output logic                   race_taken,
  output logic                   race_done_valid,
  output logic [INDEX_WIDTH-1:0] race_done_index,

  // IN-FLIGHT TABLE
  output logic                   inv_load,
  output logic [19:0]            inv_pasid,
  output logic                   inv_pasid_valid,
  output logic [51:0]            inv_base,
  output logic [51:0]            inv_mask,
  output logic                   inv_end,
  output logic                   mark_valid,
  output logic [4:0]             mark_itag,
  input  logic [31:0]            mark_any,
  input  logic                   cpl_block,

  // INVALIDATE REQUEST
  output logic                   ireq_valid,
  input  logic                   ireq_ready,
  output logic [127:0]           ireq_data,

  // INVALIDATE COMPLETION
  input  logic                   icpl_valid,
  output logic                   icpl_ready,
  input  logic [63:0]            icpl_data,

  // STATUS
  output logic [31:0]            itag_busy,
  output logic [5:0]             unexpected_inc,
  output logic                   race_drop_inc,
  output logic [5:0]             retired_inc
);

  localparam logic [1:0] ITAG_FREE      = 2'd0;
  localparam logic [1:0] ITAG_ALLOCATED = 2'd1;
  localparam logic [1:0] ITAG_ISSUED    = 2'd2;

  // INVALIDATION RECORDS
  typedef struct packed {
    logic [51:0] vpn;
    logic [19:0] pasid;
    logic        pasid_valid;
    logic [5:0]  order;
  } command_t;

  typedef struct packed {
    logic [4:0]             itag;
    logic [INDEX_WIDTH-1:0] index;               // in-flight entry of the held translation
    logic [51:0]            vpn;
    logic [19:0]            pasid;
  } race_t;

  // COMMAND QUEUE
  logic [3:0] cmd_count_q;
  logic [2:0] cmd_head_q;
  logic [2:0] cmd_tail_q;
  command_t   cmd_q[8];
  command_t   cmd_head;
  command_t   cmd_new;
  logic       cmd_pop;

  assign cmd_new.vpn         = inv_cmd_vpn;
  assign cmd_new.pasid       = inv_cmd_pasid;
  assign cmd_new.pasid_valid = inv_cmd_pasid_valid;
  assign cmd_new.order       = inv_cmd_order;

  for (genvar k = 0; k < 8; k++) begin : g_cmd
    logic     cmd_clk;
    command_t entry_q;

    ats_icg u_icg_cmd (
      .clk         (clk),
      .enable      (inv_cmd_valid & (cmd_tail_q == 3'(k))),
      .test_enable (test_mode_i),
      .gated_clk   (cmd_clk)
    );

    always_ff @(posedge cmd_clk) begin
      entry_q <= cmd_new;
    end

    assign cmd_q[k] = entry_q;
  end

  assign cmd_head = cmd_q[cmd_head_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_count_q <= '0;
      cmd_head_q  <= '0;
      cmd_tail_q  <= '0;
    end else begin
      cmd_count_q <= cmd_count_q + 4'(inv_cmd_valid) - 4'(cmd_pop);
      cmd_head_q  <= cmd_head_q + 3'(cmd_pop);
      cmd_tail_q  <= cmd_tail_q + 3'(inv_cmd_valid);
    end
  end

  assign inv_cmd_full = cmd_count_q == 4'd8;
  assign cmdq_count   = cmd_count_q;

  // ITAG STATE
  logic [31:0][1:0] state_q;
  logic [31:0][3:0] count_q;
  logic [31:0][3:0] target_q;
  logic [31:0]      settled_q;
  logic [4:0]       last_q;
  logic [31:0]      free_vec;
  logic [31:0]      issued_vec;

  for (genvar i = 0; i < 32; i++) begin : g_vec
    assign free_vec[i]   = state_q[i] == ITAG_FREE;
    assign issued_vec[i] = state_q[i] == ITAG_ISSUED;
  end

  // ALLOCATION IN TURN
  // The search starts at the ITag after the last one allocated and wraps. A race takes its ITag on arrival, ahead
  // of the command queue, whose head takes one only when it can be presented at once.
  logic [63:0] free_twice;
  logic [31:0] free_rotated;
  logic [4:0]  free_offset;
  logic [4:0]  next_itag;
  logic        any_free;
  logic        race_alloc;
  logic        cmd_alloc;
  logic        alloc;
  logic        present_idle;

  // PENDING RACES
  // Races that find the presenter busy wait here in allocation order. There are never more of them than ITags.
  logic [5:0] pend_count_q;
  logic [4:0] pend_head_q;
  logic [4:0] pend_tail_q;
  race_t      pend_q[32];
  race_t      race_new;
  logic       pend_busy;
  logic       pend_push;
  logic       pend_pop;

  assign free_twice   = {free_vec, free_vec} >> (6'(last_q) + 6'd1);
  assign free_rotated = free_twice[31:0];

  always_comb begin
    free_offset = '0;
    for (int k = 31; k >= 0; k--) begin
      if (free_rotated[k]) begin
        free_offset = 5'(k);
      end
    end
  end

  assign next_itag  = last_q + 5'd1 + free_offset;
  assign any_free   = |free_vec;
  assign pend_busy  = pend_count_q != '0;
  assign race_alloc = race_valid & any_free;
  // A command waits while a fill is held, so that a fill accepted before the command is in the table before any
  // translation is compared with the invalidation.
  assign cmd_alloc  = ~race_valid & any_free & (cmd_count_q != '0) & present_idle & ~pend_busy & ~fill_waiting;
  assign alloc      = race_alloc | cmd_alloc;
  assign cmd_pop    = cmd_alloc;
  assign race_taken = race_alloc;

  assign race_new.itag  = next_itag;
  assign race_new.index = race_index;
  assign race_new.vpn   = race_vpn;
  assign race_new.pasid = race_pasid;

  assign pend_push = race_alloc & (pend_busy | ~present_idle);
  assign pend_pop  = present_idle & pend_busy;

  for (genvar k = 0; k < 32; k++) begin : g_pend
    logic  pend_clk;
    race_t entry_q;

    ats_icg u_icg_pend (
      .clk         (clk),
      .enable      (pend_push & (pend_tail_q == 5'(k))),
      .test_enable (test_mode_i),
      .gated_clk   (pend_clk)
    );

    always_ff @(posedge pend_clk) begin
      entry_q <= race_new;
    end

    assign pend_q[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_count_q <= '0;
      pend_head_q  <= '0;
      pend_tail_q  <= '0;
    end else begin
      pend_count_q <= pend_count_q + 6'(pend_push) - 6'(pend_pop);
      pend_head_q  <= pend_head_q + 5'(pend_pop);
      pend_tail_q  <= pend_tail_q + 5'(pend_push);
    end
  end

  // NEXT INVALIDATION
  // The oldest waiting race first, then a race of this cycle, then the head of the command queue.
  logic                   start;
  logic [4:0]             start_itag;
  logic                   start_race;
  logic [INDEX_WIDTH-1:0] start_index;
  command_t               start_command;
  race_t                  race_start;

  assign race_start = pend_busy ? pend_q[pend_head_q] : race_new;
  assign start      = present_idle & (pend_busy | alloc);

  always_comb begin
    start_itag                = next_itag;
    start_race                = 1'b0;
    start_index               = race_start.index;
    start_command             = cmd_head;
    if (pend_busy || race_valid) begin
      start_itag                = race_start.itag;
      start_race                = 1'b1;
      start_command.vpn         = race_start.vpn;
      start_command.pasid       = race_start.pasid;
      start_command.pasid_valid = 1'b1;
      start_command.order       = '0;
    end
  end

  // PRESENTER
  // One invalidation at a time: it is registered, loaded into the in-flight table in the next cycle, compared
  // while the match bits and the check of the output registers settle, and then presented on ireq until its
  // transfer.
  typedef enum logic [1:0] {
    PRESENT_IDLE,
    PRESENT_WAIT,
    PRESENT_CHECK,
    PRESENT_OFFER
  } present_t;

  present_t               present_q;
  logic [1:0]             wait_q;
  logic                   ireq_valid_q;
  logic                   xfer;
  logic                   xfer_q;
  logic                   cur_clk;
  logic [4:0]             cur_itag_q;
  logic                   cur_race_q;
  logic [INDEX_WIDTH-1:0] cur_index_q;
  logic [19:0]            cur_pasid_q;
  logic                   cur_pasid_valid_q;
  logic [5:0]             cur_order_q;
  logic [51:0]            cur_base_q;
  logic [51:0]            cur_mask_q;
  logic                   load_q;
  logic [51:0]            start_mask;
  logic [51:0]            start_base;

  assign present_idle = present_q == PRESENT_IDLE;

  // Orders of 52 and above cover every page.
  always_comb begin
    for (int b = 0; b < 52; b++) begin
      start_mask[b] = (6'(b) < start_command.order) | (start_command.order >= 6'd52);
    end
  end

  assign start_base = start_command.vpn & ~start_mask;

  // The presented invalidation is loaded in every idle cycle, which keeps the late start decision off the clock
  // gate. It is read only while an invalidation is presented.
  ats_icg u_icg_cur (
    .clk         (clk),
    .enable      (present_idle),
    .test_enable (test_mode_i),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_itag_q        <= start_itag;
    cur_race_q        <= start_race;
    cur_index_q       <= start_index;
    cur_pasid_q       <= start_command.pasid;
    cur_pasid_valid_q <= start_command.pasid_valid;
    cur_order_q       <= start_command.order;
    cur_base_q        <= start_base;
    cur_mask_q        <= start_mask;
  end

  assign xfer = ireq_valid_q & ireq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      present_q    <= PRESENT_IDLE;
      wait_q       <= '0;
      load_q       <= 1'b0;
      ireq_valid_q <= 1'b0;
      xfer_q       <= 1'b0;
    end else begin
      load_q <= start;
      xfer_q <= xfer;
      case (present_q)
        PRESENT_IDLE: begin
          if (start) begin
            present_q <= PRESENT_WAIT;
            wait_q    <= 2'd3;
          end
        end
        PRESENT_WAIT: begin
          if (wait_q == '0) begin
            present_q <= PRESENT_CHECK;
          end
          wait_q <= wait_q - 2'd1;
        end
        PRESENT_CHECK: begin
          if (!cpl_block) begin
            present_q    <= PRESENT_OFFER;
            ireq_valid_q <= 1'b1;
          end
        end
        default: begin
          if (xfer) begin
            ireq_valid_q <= 1'b0;
          end
          if (xfer_q) begin
            present_q <= PRESENT_IDLE;
          end
        end
      endcase
    end
  end

  assign ireq_valid = ireq_valid_q & ~rst;
  assign ireq_data  = {12'd0, cur_base_q, 29'd0, cur_order_q, cur_pasid_valid_q, cur_pasid_q, 3'd0, cur_itag_q};

  assign inv_load        = load_q;
  assign inv_pasid       = cur_pasid_q;
  assign inv_pasid_valid = cur_pasid_valid_q;
  assign inv_base        = cur_base_q;
  assign inv_mask        = cur_mask_q;
  assign inv_end         = xfer_q;
  assign mark_valid      = ireq_valid_q;
  assign mark_itag       = cur_itag_q;

  assign race_done_valid = xfer_q & cur_race_q;
  assign race_done_index = cur_index_q;

  // SETTLING
  // The mark reduction lags the marks by two cycles, and the last marks are set in the cycle after the transfer
  // for a translation allocated in the transfer cycle, so an issued ITag trusts the reduction from the fourth
  // cycle after its transfer on.
  logic [1:0] settle_q;
  logic [4:0] settle_itag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], xfer_q};
    end
  end

  always_ff @(posedge clk) begin
    if (xfer_q) begin
      settle_itag_q <= cur_itag_q;
    end
  end

  // INVALIDATE COMPLETION
  // icpl_ready is high outside reset. The completion is captured at the port and counted in the next cycle.
  logic        icpl_valid_q;
  logic        icpl_clk;
  logic [31:0] icpl_vector_q;
  logic [2:0]  icpl_count_q;
  logic [31:0] answered;
  logic [31:0] unexpected;
  logic [3:0]  completion_target;

  assign icpl_ready = ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      icpl_valid_q <= 1'b0;
    end else begin
      icpl_valid_q <= icpl_valid;
    end
  end

  ats_icg u_icg_icpl (
    .clk         (clk),
    .enable      (icpl_valid),
    .test_enable (test_mode_i),
    .gated_clk   (icpl_clk)
  );

  always_ff @(posedge icpl_clk) begin
    icpl_vector_q <= icpl_data[31:0];
    icpl_count_q  <= icpl_data[34:32];
  end

  assign answered          = icpl_valid_q ? (icpl_vector_q & issued_vec) : '0;
  assign unexpected        = icpl_valid_q ? (icpl_vector_q & ~issued_vec) : '0;
  assign completion_target = (icpl_count_q == 3'd0) ? 4'd8 : {1'b0, icpl_count_q};

  // RETIREMENT
  // An issued ITag is freed when its count, with the completion of this cycle, has reached its target and the
  // settled reduction shows no mark.
  logic [31:0]      retire;
  logic [31:0][3:0] count_next;
  logic [31:0][3:0] target_next;

  for (genvar i = 0; i < 32; i++) begin : g_retire
    assign count_next[i]  = (answered[i] && count_q[i] != 4'd15) ? count_q[i] + 4'd1 : count_q[i];
    assign target_next[i] = answered[i] ? completion_target : target_q[i];
    assign retire[i]      = issued_vec[i] & settled_q[i] & (target_next[i] != '0) &
                            (count_next[i] >= target_next[i]) & ~mark_any[i];
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q   <= '0;
      count_q   <= '0;
      target_q  <= '0;
      settled_q <= '0;
      last_q    <= 5'd31;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (retire[i]) begin
          state_q[i] <= ITAG_FREE;
        end else if (xfer_q && cur_itag_q == 5'(i)) begin
          state_q[i] <= ITAG_ISSUED;
        end else if (alloc && next_itag == 5'(i)) begin
          state_q[i] <= ITAG_ALLOCATED;
        end
        if (alloc && next_itag == 5'(i)) begin
          count_q[i]   <= '0;
          target_q[i]  <= '0;
          settled_q[i] <= 1'b0;
        end else begin
          count_q[i]  <= count_next[i];
          target_q[i] <= target_next[i];
          if (settle_q[1] && settle_itag_q == 5'(i)) begin
            settled_q[i] <= 1'b1;
          end
        end
      end
      if (alloc) begin
        last_q <= next_itag;
      end
    end
  end

  // COUNTERS
  logic [5:0] unexpected_sum;
  logic [5:0] retired_sum;
  logic [5:0] unexpected_inc_q;
  logic [5:0] retired_inc_q;
  logic       race_drop_q;

  always_comb begin
    unexpected_sum = '0;
    retired_sum    = '0;
    for (int i = 0; i < 32; i++) begin
      unexpected_sum = unexpected_sum + 6'(unexpected[i]);
      retired_sum    = retired_sum + 6'(retire[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unexpected_inc_q <= '0;
      retired_inc_q    <= '0;
      race_drop_q      <= 1'b0;
    end else begin
      unexpected_inc_q <= unexpected_sum;
      retired_inc_q    <= retired_sum;
      race_drop_q      <= race_valid & ~any_free;
    end
  end

  assign itag_busy      = ~free_vec;
  assign unexpected_inc = unexpected_inc_q;
  assign retired_inc    = retired_inc_q;
  assign race_drop_inc  = race_drop_q;

  // UNUSED INPUT BITS
  logic unused_bits;

  assign unused_bits = ^{icpl_data[63:35], free_twice[63:32]};

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pend_push && pend_count_q == 6'd32));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(inv_cmd_valid && cmd_count_q == 4'd8));

endmodule
