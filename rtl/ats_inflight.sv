// In-flight table: one entry per translation in flight, with its invalidation match and ITag marks.
module ats_inflight #(
  parameter int INFLIGHT_ENTRIES = 64,
  localparam int INDEX_WIDTH     = $clog2(INFLIGHT_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode_i,

  // ALLOCATION, CYCLE 2
  input  logic                        alloc_valid,
  input  logic [INDEX_WIDTH-1:0]      alloc_index,
  input  logic [51:0]                 alloc_vpn,
  input  logic [19:0]                 alloc_pasid,          // effective PASID

  // ENTRY RETURN
  input  logic [INFLIGHT_ENTRIES-1:0] free_onehot,

  // INVALIDATION
  input  logic                        inv_load,
  input  logic [19:0]                 inv_pasid,
  input  logic                        inv_pasid_valid,
  input  logic [51:0]                 inv_base,
  input  logic [51:0]                 inv_mask,             // ones over the page bits that the range ignores
  input  logic                        inv_end,              // cycle after the ireq transfer
  input  logic                        mark_valid,           // ireq_valid
  input  logic [4:0]                  mark_itag,

  // ENTRY STATE
  output logic [INFLIGHT_ENTRIES-1:0] entry_clear,
  output logic [INFLIGHT_ENTRIES-1:0] entry_match,
  output logic [31:0]                 mark_any
);

  localparam int E      = INFLIGHT_ENTRIES;
  localparam int GROUPS = (E + 7) / 8;

  // INVALIDATION REGISTER
  // The invalidation stays live from its load to the cycle after its ireq transfer, in which it no longer matches
  // a translation on its way in.
  logic        central_active_q;
  logic [19:0] central_pasid_q;
  logic        central_pasid_valid_q;
  logic [51:0] central_base_q;
  logic [51:0] central_mask_q;
  logic        central_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      central_active_q <= 1'b0;
    end else if (inv_load) begin
      central_active_q <= 1'b1;
    end else if (inv_end) begin
      central_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_load) begin
      central_pasid_q       <= inv_pasid;
      central_pasid_valid_q <= inv_pasid_valid;
      central_base_q        <= inv_base;
      central_mask_q        <= inv_mask;
    end
  end

  assign central_live = central_active_q & ~inv_end;

  // COMPARE ON THE WAY IN
  // The effective PASID comes late from the context memory, so the compare of a new translation is registered
  // and takes effect in the cycle after its allocation, together with a mark that ireq_valid asked for in the
  // allocation cycle. From then on the entry's own compare holds the same result.
  logic                   alloc_match;
  logic                   late_valid_q;
  logic [INDEX_WIDTH-1:0] late_index_q;
  logic                   late_match_q;
  logic                   late_mark_q;
  logic [4:0]             late_itag_q;

  assign alloc_match = central_live
                     & (~central_pasid_valid_q | (alloc_pasid == central_pasid_q))
                     & (((alloc_vpn ^ central_base_q) & ~central_mask_q) == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid_q <= 1'b0;
    end else begin
      late_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_index_q <= alloc_index;
    late_match_q <= alloc_match;
    late_mark_q  <= alloc_match & mark_valid;
    late_itag_q  <= mark_itag;
  end

  // GROUP COPIES
  // Each group of eight entries compares against its own copy of the invalidation register.
  logic [GROUPS-1:0]       group_active_q;
  logic [GROUPS-1:0][19:0] group_pasid_q;
  logic [GROUPS-1:0]       group_pasid_valid_q;
  logic [GROUPS-1:0][51:0] group_base_q;
  logic [GROUPS-1:0][51:0] group_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_active_q <= '0;
    end else begin
      group_active_q <= {GROUPS{central_live}};
    end
  end

  always_ff @(posedge clk) begin
    group_pasid_q       <= {GROUPS{central_pasid_q}};
    group_pasid_valid_q <= {GROUPS{central_pasid_valid_q}};
    group_base_q        <= {GROUPS{central_base_q}};
    group_mask_q        <= {GROUPS{central_mask_q}};
  end

  // ENTRIES
  logic [31:0]             mark_onehot;
  logic [31:0]             late_onehot;
  logic [E-1:0]            match_q;
  logic [E-1:0]            clear_q;
  logic [E-1:0][31:0]      marks;

  assign mark_onehot = 32'd1 << mark_itag;
  assign late_onehot = 32'd1 << late_itag_q;

  for (genvar e = 0; e < E; e++) begin : g_entry
    localparam int G = e / 8;

    logic        slot_alloc;
    logic        slot_late;
    logic        slot_free;
    logic        request_clk;
    logic        mark_clk;
    logic        valid_q;
    logic [51:0] vpn_q;
    logic [19:0] pasid_q;
    logic [31:0] mark_q;
    logic        hit;
    logic        match_next;
    logic        mark_set;
    logic [31:0] mark_next;

    assign slot_alloc = alloc_valid & (alloc_index == INDEX_WIDTH'(e));
    assign slot_late  = late_valid_q & (late_index_q == INDEX_WIDTH'(e));
    assign slot_free  = free_onehot[e];

    // REQUEST
    ats_icg u_icg_request (
      .clk         (clk),
      .enable      (slot_alloc),
      .test_enable (test_mode_i),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      vpn_q   <= alloc_vpn;
      pasid_q <= alloc_pasid;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (slot_alloc) begin
        valid_q <= 1'b1;
      end else if (slot_free) begin
        valid_q <= 1'b0;
      end
    end

    // MATCH
    assign hit = valid_q
               & group_active_q[G]
               & (~group_pasid_valid_q[G] | (pasid_q == group_pasid_q[G]))
               & (((vpn_q ^ group_base_q[G]) & ~group_mask_q[G]) == '0);

    always_comb begin
      match_next = hit;
      if (slot_alloc || slot_free) begin
        match_next = 1'b0;
      end
    end

    // MARKS
    // Every matching translation takes the mark of the ITag in each cycle that ireq_valid is high.
    assign mark_set = (mark_valid & (slot_late ? late_match_q : match_q[e])) | (slot_late & late_mark_q);

    always_comb begin
      mark_next = mark_q;
      if (mark_valid && (slot_late ? late_match_q : match_q[e])) begin
        mark_next = mark_next | mark_onehot;
      end
      if (slot_late && late_mark_q) begin
        mark_next = mark_next | late_onehot;
      end
      if (slot_free) begin
        mark_next = '0;
      end
    end

    // The marks of an entry are cleared when it is returned, so an allocation finds them clear.
    ats_icg u_icg_mark (
      .clk         (clk),
      .enable      (rst | slot_free | mark_set),
      .test_enable (test_mode_i),
      .gated_clk   (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      if (rst) begin
        mark_q <= '0;
      end else begin
        mark_q <= mark_next;
      end
    end

    // The clear bit follows the match and the marks without waiting for the new mark vector.
    always_ff @(posedge clk) begin
      if (rst) begin
        match_q[e] <= 1'b0;
        clear_q[e] <= 1'b0;
      end else begin
        match_q[e] <= match_next;
        clear_q[e] <= ~(slot_alloc | slot_free) & (hit | (|mark_q) | mark_set);
      end
    end

    assign marks[e] = mark_q;
  end

  // MARK REDUCTION
  // The OR of the marks of each ITag is registered once per group of eight entries and once over the groups.
  logic [GROUPS-1:0][31:0] group_marks;
  logic [GROUPS-1:0][31:0] group_marks_q;
  logic [31:0]             all_marks;
  logic [31:0]             mark_any_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_marks[g] = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * g + k < E) begin
          group_marks[g] = group_marks[g] | marks[8 * g + k];
        end
      end
    end
  end

  always_comb begin
    all_marks = '0;
    for (int g = 0; g < GROUPS; g++) begin
      all_marks = all_marks | group_marks_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_marks_q <= '0;
      mark_any_q    <= '0;
    end else begin
      group_marks_q <= group_marks;
      mark_any_q    <= all_marks;
    end
  end

  assign entry_clear = clear_q;
  assign entry_match = match_q;
  assign mark_any    = mark_any_q;

endmodule
