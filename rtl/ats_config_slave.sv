// AXI4-Lite slave of the configuration registers, in the cfg_clk domain.
module ats_config_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // COMMAND TO THE CORE
  output logic        cmd_phase,      // toggles on every cfg_clk edge
  output logic        cmd_valid,      // high for one cfg_clk cycle per command
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [3:0]  cmd_wstrb,

  // REPLY FROM THE CORE
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  input  logic        core_busy
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        awready_q;             // low while a write address is held
  logic        wready_q;              // low while write data is held
  logic        arready_q;             // low while a read address is held
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [15:0] write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strb_q;
  logic [15:0] read_addr_q;
  logic        phase_q;
  logic        cmd_valid_q;
  logic        pending_q;             // a command waits for its reply
  logic        pending_write_q;
  logic        last_write_q;          // the last command issued was a write

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        write_ready;
  logic        read_ready;
  logic        core_idle;
  logic        issue_write;
  logic        issue_read;
  logic        reply;

  // HANDSHAKES
  assign aw_fire = axi_awvalid & awready_q;
  assign w_fire  = axi_wvalid & wready_q;
  assign ar_fire = axi_arvalid & arready_q;
  assign b_fire  = bvalid_q & axi_bready;
  assign r_fire  = rvalid_q & axi_rready;

  // COMMAND ISSUE
  // A write is ready once address and data are both held, and until its reply. The core must be idle and
  // show no reply, so a reply that is still owed to a command from before a configuration reset is never taken
  // for a new one.
  assign write_ready = ~awready_q & ~wready_q & ~bvalid_q;
  assign read_ready  = ~arready_q & ~rvalid_q;
  assign core_idle   = ~core_busy & ~rsp_valid;
  assign issue_write = ~pending_q & core_idle & write_ready & (~read_ready | ~last_write_q);
  assign issue_read  = ~pending_q & core_idle & read_ready & ~issue_write;
  assign reply       = pending_q & rsp_valid;

  // PHASE
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // WRITE CHANNELS
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      bvalid_q  <= 1'b0;
      bresp_q   <= RESP_OKAY;
    end else begin
      if (aw_fire) begin
        awready_q <= 1'b0;
      end else if (b_fire) begin
        awready_q <= 1'b1;
      end

      if (w_fire) begin
        wready_q <= 1'b0;
      end else if (b_fire) begin
        wready_q <= 1'b1;
      end

      if (reply & pending_write_q) begin
        bvalid_q <= 1'b1;
        bresp_q  <= rsp_error ? RESP_SLVERR : RESP_OKAY;
      end else if (b_fire) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      write_addr_q <= axi_awaddr;
    end
    if (w_fire) begin
      write_data_q <= axi_wdata;
      write_strb_q <= axi_wstrb;
    end
  end

  // READ CHANNELS
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
      rdata_q   <= '0;
      rresp_q   <= RESP_OKAY;
    end else begin
      if (ar_fire) begin
        arready_q <= 1'b0;
      end else if (r_fire) begin
        arready_q <= 1'b1;
      end

      if (reply & ~pending_write_q) begin
        rvalid_q <= 1'b1;
        rdata_q  <= rsp_rdata;
        rresp_q  <= rsp_error ? RESP_SLVERR : RESP_OKAY;
      end else if (r_fire) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_fire) begin
      read_addr_q <= axi_araddr;
    end
  end

  // COMMAND STATE
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cmd_valid_q     <= 1'b0;
      pending_q       <= 1'b0;
      pending_write_q <= 1'b0;
      last_write_q    <= 1'b0;
    end else begin
      cmd_valid_q <= issue_write | issue_read;

      if (issue_write | issue_read) begin
        pending_q       <= 1'b1;
        pending_write_q <= issue_write;
        last_write_q    <= issue_write;
      end else if (reply) begin
        pending_q <= 1'b0;
      end
    end
  end

  // OUTPUTS
  // The held address and data stay stable from the issue to the reply, so the command fields need no flops of
  // their own.
  assign cmd_phase = phase_q;
  assign cmd_valid = cmd_valid_q;
  assign cmd_write = pending_write_q;
  assign cmd_addr  = pending_write_q ? write_addr_q : read_addr_q;
  assign cmd_wdata = write_data_q;
  assign cmd_wstrb = write_strb_q;

  assign axi_awready = awready_q & ~cfg_rst;
  assign axi_wready  = wready_q & ~cfg_rst;
  assign axi_bvalid  = bvalid_q & ~cfg_rst;
  assign axi_bresp   = bresp_q;
  assign axi_arready = arready_q & ~cfg_rst;
  assign axi_rvalid  = rvalid_q & ~cfg_rst;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

endmodule
