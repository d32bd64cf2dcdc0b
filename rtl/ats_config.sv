// Configuration block: AXI4-Lite slave on cfg_clk and the core registers on clk.
module ats_config #(
  parameter int INFLIGHT_ENTRIES = 64
) (
  input  logic         cfg_clk,
  input  logic         clk,
  input  logic         cfg_rst,
  input  logic         core_rst,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // CONTROL
  output logic         inject_enable,

  // INVALIDATION COMMAND
  output logic         inv_cmd_valid,
  output logic [51:0]  inv_cmd_vpn,
  output logic [19:0]  inv_cmd_pasid,
  output logic         inv_cmd_pasid_valid,
  output logic [5:0]   inv_cmd_order,
  input  logic         inv_cmd_full,

  // CONTEXT TABLE ACCESS
  output logic         ctx_req,
  output logic         ctx_write,
  output logic [7:0]   ctx_index,
  output logic [63:0]  ctx_wdata,
  input  logic         ctx_ack,
  input  logic [63:0]  ctx_rdata,

  // SCHEDULE ACCESS
  output logic         sch_req,
  output logic         sch_write,
  output logic [7:0]   sch_index,
  output logic [127:0] sch_wdata,
  input  logic         sch_ack,
  input  logic [127:0] sch_rdata,

  // STATUS
  input  logic [7:0]   inflight_count,
  input  logic [3:0]   cmdq_count,
  input  logic         queue_nonempty,
  input  logic         fill_waiting,
  input  logic [31:0]  itag_busy,
  input  logic [7:0]   sequence_number,
  input  logic [5:0]   unexpected_inc,
  input  logic         race_drop_inc,
  input  logic [5:0]   retired_inc
);

  logic        cmd_phase;
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [3:0]  cmd_wstrb;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        core_busy;

  // SLAVE
  ats_config_slave u_slave (
    .cfg_clk     (cfg_clk),
    .cfg_rst     (cfg_rst),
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
    .cmd_phase   (cmd_phase),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_wstrb   (cmd_wstrb),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .rsp_rdata   (rsp_rdata),
    .core_busy   (core_busy)
  );

  // CORE REGISTERS
  ats_config_regs #(
    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
  ) u_regs (
    .clk                 (clk),
    .core_rst            (core_rst),
    .cmd_phase           (cmd_phase),
    .cmd_valid           (cmd_valid),
    .cmd_write           (cmd_write),
    .cmd_addr            (cmd_addr),
    .cmd_wdata           (cmd_wdata),
    .cmd_wstrb           (cmd_wstrb),
    .rsp_valid           (rsp_valid),
    .rsp_error           (rsp_error),
    .rsp_rdata           (rsp_rdata),
    .core_busy           (core_busy),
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

endmodule
