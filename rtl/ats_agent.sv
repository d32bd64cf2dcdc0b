// ATS translation agent: one emulated PCIe translation agent of the exerciser.
module ats_agent #(
  parameter int INFLIGHT_ENTRIES = 96,
  parameter int SCAN_CHAINS      = 32
) (
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,

  // TRANSLATION REQUEST
  input  logic                   treq_valid,
  output logic                   treq_ready,
  input  logic [127:0]           treq_data,

  // TRANSLATION COMPLETION
  output logic                   tcpl_valid,
  input  logic                   tcpl_ready,
  output logic [127:0]           tcpl_data,

  // INVALIDATE REQUEST
  output logic                   ireq_valid,
  input  logic                   ireq_ready,
  output logic [127:0]           ireq_data,

  // INVALIDATE COMPLETION
  input  logic                   icpl_valid,
  output logic                   icpl_ready,
  input  logic [63:0]            icpl_data,

  // PAGE TABLE FILL
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [255:0]           fill_data,

  // AXI4-LITE CONFIGURATION
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [15:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [15:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // SCAN
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int E           = INFLIGHT_ENTRIES;
  localparam int INDEX_WIDTH = $clog2(INFLIGHT_ENTRIES);

  // RESET SYNCHRONIZERS
  // Both edges of each reset pass two flops of its own domain. In scan shift the reset pins drive the logic.
  logic core_sync_n;
  logic cfg_sync_n;
  logic core_rst;
  logic cfg_rst;

  ats_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  ats_sync u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_sync_n)
  );

  assign core_rst = test_mode ? ~rst_n : ~core_sync_n;
  assign cfg_rst  = test_mode ? ~cfg_rst_n : ~cfg_sync_n;

  // INTAKE
  logic                   intake_treq_ready;
  logic [16:0]            cycle_count;
  logic                   issue_valid;
  logic [7:0]             issue_seq;
  logic [7:0]             issue_func;
  logic [51:0]            issue_vpn;
  logic                   req_valid;
  logic [INDEX_WIDTH-1:0] req_index;
  logic [51:0]            req_vpn;
  logic [19:0]            req_pasid;
  logic [10:0]            req_seed;
  logic [15:0]            req_tag;
  logic [7:0]             req_func;
  logic                   req_pasid_present;
  logic                   req_priv;
  logic                   req_exec;
  logic                   req_no_write;
  logic [7:0]             req_seq;
  logic [16:0]            req_stamp;
  logic                   req_ctx_ur;
  logic                   req_priv_allowed;
  logic                   req_exec_allowed;
  logic                   free_valid;
  logic [E-1:0]           free_onehot;
  logic                   cpl_xfer;
  logic                   cpl_offer_stay;
  logic                   cpl_offer_move;
  logic                   cpl_pause;
  logic                   cpl_stall;
  logic                   fill_slot_req;
  logic                   fill_slot_gnt;
  logic                   rel_slot_req;
  logic                   rel_slot_gnt;
  logic                   sch_slot_req;
  logic                   sch_slot_gnt;
  logic                   ctx_req;
  logic                   ctx_write;
  logic [7:0]             ctx_index;
  logic [63:0]            ctx_wdata;
  logic                   ctx_ack;
  logic [63:0]            ctx_rdata;
  logic [7:0]             inflight_count;
  logic                   queue_nonempty;
  logic [7:0]             sequence_number;

  ats_intake #(
    .INFLIGHT_ENTRIES (E)
  ) u_intake (
    .clk               (clk),
    .rst               (core_rst),
    .test_mode_i       (test_mode),
    .treq_valid        (treq_valid),
    .treq_ready        (intake_treq_ready),
    .treq_data         (treq_data),
    .cycle_count       (cycle_count),
    .issue_valid       (issue_valid),
    .issue_seq         (issue_seq),
    .issue_func        (issue_func),
    .issue_vpn         (issue_vpn),
    .req_valid         (req_valid),
    .req_index         (req_index),
    .req_vpn           (req_vpn),
    .req_pasid         (req_pasid),
    .req_seed          (req_seed),
    .req_tag           (req_tag),
    .req_func          (req_func),
    .req_pasid_present (req_pasid_present),
    .req_priv          (req_priv),
    .req_exec          (req_exec),
    .req_no_write      (req_no_write),
    .req_seq           (req_seq),
    .req_stamp         (req_stamp),
    .req_ctx_ur        (req_ctx_ur),
    .req_priv_allowed  (req_priv_allowed),
    .req_exec_allowed  (req_exec_allowed),
    .free_valid        (free_valid),
    .free_onehot       (free_onehot),
    .cpl_xfer          (cpl_xfer),
    .cpl_offer_stay    (cpl_offer_stay),
    .cpl_offer_move    (cpl_offer_move),
    .cpl_pause         (cpl_pause),
    .cpl_stall         (cpl_stall),
    .fill_slot_req     (fill_slot_req),
    .fill_slot_gnt     (fill_slot_gnt),
    .rel_slot_req      (rel_slot_req),
    .rel_slot_gnt      (rel_slot_gnt),
    .sch_slot_req      (sch_slot_req),
    .sch_slot_gnt      (sch_slot_gnt),
    .ctx_req           (ctx_req),
    .ctx_write         (ctx_write),
    .ctx_index         (ctx_index),
    .ctx_wdata         (ctx_wdata),
    .ctx_ack           (ctx_ack),
    .ctx_rdata         (ctx_rdata),
    .inflight_count    (inflight_count),
    .queue_nonempty    (queue_nonempty),
    .sequence_number   (sequence_number)
  );

  // LOOKUP
  logic         res_valid;
  logic         res_hit;
  logic [127:0] res_entry;
  logic         lookup_fill_ready;
  logic         fill_waiting;

  ats_lookup u_lookup (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode_i   (test_mode),
    .hash_valid    (req_valid),
    .hash_vpn      (req_vpn),
    .hash_pasid    (req_pasid),
    .hash_seed     (req_seed),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_entry     (res_entry),
    .fill_valid    (fill_valid),
    .fill_ready    (lookup_fill_ready),
    .fill_data     (fill_data),
    .fill_slot_req (fill_slot_req),
    .fill_slot_gnt (fill_slot_gnt),
    .fill_waiting  (fill_waiting)
  );

  // INJECTION
  logic         inject_enable;
  logic         act_valid;
  logic         act_ur;
  logic         act_ca;
  logic         act_hold;
  logic         act_race;
  logic [3:0]   act_strip;
  logic [15:0]  act_delay;
  logic         sch_req;
  logic         sch_write;
  logic [7:0]   sch_index;
  logic [127:0] sch_wdata;
  logic         sch_ack;
  logic [127:0] sch_rdata;

  ats_inject u_inject (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode_i   (test_mode),
    .inject_enable (inject_enable),
    .issue_valid   (issue_valid),
    .issue_seq     (issue_seq),
    .issue_func    (issue_func),
    .issue_vpn     (issue_vpn),
    .ctx_pasid     (req_pasid),
    .act_valid     (act_valid),
    .act_ur        (act_ur),
    .act_ca        (act_ca),
    .act_hold      (act_hold),
    .act_race      (act_race),
    .act_strip     (act_strip),
    .act_delay     (act_delay),
    .sch_req       (sch_req),
    .sch_write     (sch_write),
    .sch_index     (sch_index),
    .sch_wdata     (sch_wdata),
    .sch_ack       (sch_ack),
    .sch_rdata     (sch_rdata),
    .sch_slot_req  (sch_slot_req),
    .sch_slot_gnt  (sch_slot_gnt)
  );

  // IN-FLIGHT TABLE
  logic         inv_load;
  logic [19:0]  inv_pasid;
  logic         inv_pasid_valid;
  logic [51:0]  inv_base;
  logic [51:0]  inv_mask;
  logic         inv_end;
  logic         mark_valid;
  logic [4:0]   mark_itag;
  logic [E-1:0] entry_clear;
  logic [E-1:0] entry_match;
  logic [31:0]  mark_any;

  ats_inflight #(
    .INFLIGHT_ENTRIES (E)
  ) u_inflight (
    .clk             (clk),
    .rst             (core_rst),
    .test_mode_i     (test_mode),
    .alloc_valid     (req_valid),
    .alloc_index     (req_index),
    .alloc_vpn       (req_vpn),
    .alloc_pasid     (req_pasid),
    .free_onehot     (free_onehot),
    .inv_load        (inv_load),
    .inv_pasid       (inv_pasid),
    .inv_pasid_valid (inv_pasid_valid),
    .inv_base        (inv_base),
    .inv_mask        (inv_mask),
    .inv_end         (inv_end),
    .mark_valid      (mark_valid),
    .mark_itag       (mark_itag),
    .entry_clear     (entry_clear),
    .entry_match     (entry_match),
    .mark_any        (mark_any)
  );

  // ITAG TRACKER
  logic                   inv_cmd_valid;
  logic [51:0]            inv_cmd_vpn;
  logic [19:0]            inv_cmd_pasid;
  logic                   inv_cmd_pasid_valid;
  logic [5:0]             inv_cmd_order;
  logic                   inv_cmd_full;
  logic [3:0]             cmdq_count;
  logic                   race_valid;
  logic [INDEX_WIDTH-1:0] race_index;
  logic [51:0]            race_vpn;
  logic [19:0]            race_pasid;
  logic                   race_taken;
  logic                   race_done_valid;
  logic [INDEX_WIDTH-1:0] race_done_index;
  logic                   cpl_block;
  logic                   itag_ireq_valid;
  logic                   itag_icpl_ready;
  logic [31:0]            itag_busy;
  logic [5:0]             unexpected_inc;
  logic                   race_drop_inc;
  logic [5:0]             retired_inc;

  ats_itag #(
    .INFLIGHT_ENTRIES (E)
  ) u_itag (
    .clk                 (clk),
    .rst                 (core_rst),
    .test_mode_i         (test_mode),
    .inv_cmd_valid       (inv_cmd_valid),
    .inv_cmd_vpn         (inv_cmd_vpn),
    .inv_cmd_pasid       (inv_cmd_pasid),
    .inv_cmd_pasid_valid (inv_cmd_pasid_valid),
    .inv_cmd_order       (inv_cmd_order),
    .inv_cmd_full        (inv_cmd_full),
    .cmdq_count          (cmdq_count),
    .fill_waiting        (fill_waiting),
    .race_valid          (race_valid),
    .race_index          (race_index),
    .race_vpn            (race_vpn),
    .race_pasid          (race_pasid),
    .race_taken          (race_taken),
    .race_done_valid     (race_done_valid),
    .race_done_index     (race_done_index),
    .inv_load            (inv_load),
    .inv_pasid           (inv_pasid),
    .inv_pasid_valid     (inv_pasid_valid),
    .inv_base            (inv_base),
    .inv_mask            (inv_mask),
    .inv_end             (inv_end),
    .mark_valid          (mark_valid),
    .mark_itag           (mark_itag),
    .mark_any            (mark_any),
    .cpl_block           (cpl_block),
    .ireq_valid          (itag_ireq_valid),
    .ireq_ready          (ireq_ready),
    .ireq_data           (ireq_data),
    .icpl_valid          (icpl_valid),
    .icpl_ready          (itag_icpl_ready),
    .icpl_data           (icpl_data),
    .itag_busy           (itag_busy),
    .unexpected_inc      (unexpected_inc),
    .race_drop_inc       (race_drop_inc),
    .retired_inc         (retired_inc)
  );

  // COMPLETION BUILDER
  logic complete_tcpl_valid;

  ats_complete #(
    .INFLIGHT_ENTRIES (E)
  ) u_complete (
    .clk               (clk),
    .rst               (core_rst),
    .test_mode_i       (test_mode),
    .cycle_count       (cycle_count),
    .req_valid         (req_valid),
    .req_index         (req_index),
    .req_vpn           (req_vpn),
    .req_pasid         (req_pasid),
    .req_tag           (req_tag),
    .req_func          (req_func),
    .req_pasid_present (req_pasid_present),
    .req_priv          (req_priv),
    .req_exec          (req_exec),
    .req_no_write      (req_no_write),
    .req_seq           (req_seq),
    .req_stamp         (req_stamp),
    .req_ctx_ur        (req_ctx_ur),
    .req_priv_allowed  (req_priv_allowed),
    .req_exec_allowed  (req_exec_allowed),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_entry         (res_entry),
    .act_valid         (act_valid),
    .act_ur            (act_ur),
    .act_ca            (act_ca),
    .act_hold          (act_hold),
    .act_race          (act_race),
    .act_strip         (act_strip),
    .act_delay         (act_delay),
    .entry_clear       (entry_clear),
    .entry_match       (entry_match),
    .free_valid        (free_valid),
    .free_onehot       (free_onehot),
    .race_valid        (race_valid),
    .race_index        (race_index),
    .race_vpn          (race_vpn),
    .race_pasid        (race_pasid),
    .race_taken        (race_taken),
    .race_done_valid   (race_done_valid),
    .race_done_index   (race_done_index),
    .cpl_block         (cpl_block),
    .cpl_xfer          (cpl_xfer),
    .cpl_offer_stay    (cpl_offer_stay),
    .cpl_offer_move    (cpl_offer_move),
    .cpl_pause         (cpl_pause),
    .cpl_stall         (cpl_stall),
    .rel_slot_req      (rel_slot_req),
    .rel_slot_gnt      (rel_slot_gnt),
    .tcpl_valid        (complete_tcpl_valid),
    .tcpl_ready        (tcpl_ready),
    .tcpl_data         (tcpl_data)
  );

  // CONFIGURATION
  ats_config #(
    .INFLIGHT_ENTRIES (E)
  ) u_config (
    .cfg_clk             (cfg_clk),
    .clk                 (clk),
    .cfg_rst             (cfg_rst),
    .core_rst            (core_rst),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .inject_enable       (inject_enable),
    .inv_cmd_valid       (inv_cmd_valid),
    .inv_cmd_vpn         (inv_cmd_vpn),
    .inv_cmd_pasid       (inv_cmd_pasid),
    .inv_cmd_pasid_valid (inv_cmd_pasid_valid),
    .inv_cmd_order       (inv_cmd_order),
    .inv_cmd_full        (inv_cmd_full),
    .ctx_req             (ctx_req),
    .ctx_write           (ctx_write),
    .ctx_index           (ctx_index),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack),
    .ctx_rdata           (ctx_rdata),
    .sch_req             (sch_req),
    .sch_write           (sch_write),
    .sch_index           (sch_index),
    .sch_wdata           (sch_wdata),
    .sch_ack             (sch_ack),
    .sch_rdata           (sch_rdata),
    .inflight_count      (inflight_count),
    .cmdq_count          (cmdq_count),
    .queue_nonempty      (queue_nonempty),
    .fill_waiting        (fill_waiting),
    .itag_busy           (itag_busy),
    .sequence_number     (sequence_number),
    .unexpected_inc      (unexpected_inc),
    .race_drop_inc       (race_drop_inc),
    .retired_inc         (retired_inc)
  );

  // READY AND VALID OUTPUTS
  // Each unit gates its own with core_rst, so each is low from the first edge at which the synchronized reset
  // is asserted. The AXI4-Lite slave gates its own with cfg_rst.
  assign treq_ready = intake_treq_ready;
  assign tcpl_valid = complete_tcpl_valid;
  assign ireq_valid = itag_ireq_valid;
  assign icpl_ready = itag_icpl_ready;
  assign fill_ready = lookup_fill_ready;

  // SCAN
  // The chains are stitched after placement, so the outputs are tied low here.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = '0;

endmodule
