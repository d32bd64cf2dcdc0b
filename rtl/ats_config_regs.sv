// Configuration registers and counters of the core, in the clk domain.
module ats_config_regs #(
  parameter int INFLIGHT_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         core_rst,

  // COMMAND FROM THE SLAVE
  input  logic         cmd_phase,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  input  logic [3:0]   cmd_wstrb,

  // REPLY TO THE SLAVE
  output logic         rsp_valid,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,
  output logic         core_busy,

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

  // REGISTER MAP
  localparam logic [4:0] ADDR_ID          = 5'h00;
  localparam logic [4:0] ADDR_PARAMS      = 5'h01;
  localparam logic [4:0] ADDR_CONTROL     = 5'h02;
  localparam logic [4:0] ADDR_STATUS      = 5'h03;
  localparam logic [4:0] ADDR_INV_ADDR_LO = 5'h04;
  localparam logic [4:0] ADDR_INV_ADDR_HI = 5'h05;
  localparam logic [4:0] ADDR_INV_CONTROL = 5'h06;
  localparam logic [4:0] ADDR_INV_COMMAND = 5'h07;
  localparam logic [4:0] ADDR_ITAG_BUSY   = 5'h08;
  localparam logic [4:0] ADDR_UNEXPECTED  = 5'h09;
  localparam logic [4:0] ADDR_RACE_DROP   = 5'h0A;
  localparam logic [4:0] ADDR_RETIRED     = 5'h0B;
  localparam logic [4:0] ADDR_SEQUENCE    = 5'h0C;
  localparam logic [4:0] ADDR_CTX_DATA_LO = 5'h10;
  localparam logic [4:0] ADDR_CTX_DATA_HI = 5'h11;
  localparam logic [4:0] ADDR_CTX_COMMAND = 5'h12;
  localparam logic [4:0] ADDR_SCH_DATA0   = 5'h14;
  localparam logic [4:0] ADDR_SCH_DATA1   = 5'h15;
  localparam logic [4:0] ADDR_SCH_DATA2   = 5'h16;
  localparam logic [4:0] ADDR_SCH_DATA3   = 5'h17;
  localparam logic [4:0] ADDR_SCH_COMMAND = 5'h18;

  // One select bit for each register
  localparam int SEL_ID          = 0;
  localparam int SEL_PARAMS      = 1;
  localparam int SEL_CONTROL     = 2;
  localparam int SEL_STATUS      = 3;
  localparam int SEL_INV_ADDR_LO = 4;
  localparam int SEL_INV_ADDR_HI = 5;
  localparam int SEL_INV_CONTROL = 6;
  localparam int SEL_INV_COMMAND = 7;
  localparam int SEL_ITAG_BUSY   = 8;
  localparam int SEL_UNEXPECTED  = 9;
  localparam int SEL_RACE_DROP   = 10;
  localparam int SEL_RETIRED     = 11;
  localparam int SEL_SEQUENCE    = 12;
  localparam int SEL_CTX_DATA_LO = 13;
  localparam int SEL_CTX_DATA_HI = 14;
  localparam int SEL_CTX_COMMAND = 15;
  localparam int SEL_SCH_DATA0   = 16;
  localparam int SEL_SCH_DATA1   = 17;
  localparam int SEL_SCH_DATA2   = 18;
  localparam int SEL_SCH_DATA3   = 19;
  localparam int SEL_SCH_COMMAND = 20;
  localparam int SELECTS         = 21;

  localparam logic [31:0] ID_VALUE     = 32'h4154_5301;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd8, 8'd32, 8'(INFLIGHT_ENTRIES)};

  logic               phase_seen_q;   // cmd_phase one clk edge late
  logic               taken_q;        // the cycle after a command is taken
  logic [SELECTS-1:0] select_q;
  logic               write_q;
  logic [31:0]        wdata_q;
  logic [3:0]         wstrb_q;
  logic               rsp_valid_q;
  logic               rsp_error_q;
  logic [31:0]        rsp_rdata_q;
  logic               inv_push_q;     // the INV_COMMAND push cycle
  logic               control_q;
  logic [31:12]       inv_addr_lo_q;
  logic [31:0]        inv_addr_hi_q;
  logic [19:0]        inv_pasid_q;
  logic               inv_pasid_valid_q;
  logic [5:0]         inv_order_q;
  logic [63:0]        ctx_data_q;
  logic               ctx_req_q;
  logic               ctx_write_q;
  logic [7:0]         ctx_index_q;
  logic [127:0]       sch_data_q;
  logic               sch_req_q;
  logic               sch_write_q;
  logic [7:0]         sch_index_q;
  logic [7:0]         inflight_count_q;
  logic [3:0]         cmdq_count_q;
  logic               queue_nonempty_q;
  logic               fill_waiting_q;
  logic [31:0]        itag_busy_q;
  logic [7:0]         sequence_q;
  logic [5:0]         unexpected_inc_q;
  logic               race_drop_inc_q;
  logic [5:0]         retired_inc_q;
  logic [15:0]        unexpected_count_q;
  logic [15:0]        race_drop_count_q;
  logic [31:0]        retired_count_q;

  logic               take;
  logic               cfg_edge_next;
  logic [SELECTS-1:0] select;
  logic [31:0]        read_value;
  logic               mapped;
  logic               write_enable;
  logic [31:0]        byte_mask;
  logic               start_inv;
  logic               start_ctx;
  logic               start_sch;
  logic               take_reply;
  logic               inv_reply;
  logic               ctx_reply;
  logic               sch_reply;
  logic               reply;
  logic               reply_error;

  // PHASE
  // cfg_clk rises with every other clk edge. In the clk cycle right after a cfg_clk edge the slave's phase differs
  // from the copy, so a command is taken exactly once, and the edge that ends the other cycle is a cfg_clk edge.
  always_ff @(posedge clk) begin
    phase_seen_q <= cmd_phase;
  end

  assign take          = cmd_valid & (cmd_phase ^ phase_seen_q);
  assign cfg_edge_next = ~(cmd_phase ^ phase_seen_q);

  // DECODE
  // A command is decoded into one select bit a register as it is taken, and acts one clk cycle later.
  always_comb begin
    select = '0;
    if ((cmd_addr[15:7] == '0) && (cmd_addr[1:0] == '0)) begin
      case (cmd_addr[6:2])
        ADDR_ID:          select[SEL_ID] = 1'b1;
        ADDR_PARAMS:      select[SEL_PARAMS] = 1'b1;
        ADDR_CONTROL:     select[SEL_CONTROL] = 1'b1;
        ADDR_STATUS:      select[SEL_STATUS] = 1'b1;
        ADDR_INV_ADDR_LO: select[SEL_INV_ADDR_LO] = 1'b1;
        ADDR_INV_ADDR_HI: select[SEL_INV_ADDR_HI] = 1'b1;
        ADDR_INV_CONTROL: select[SEL_INV_CONTROL] = 1'b1;
        ADDR_INV_COMMAND: select[SEL_INV_COMMAND] = 1'b1;
        ADDR_ITAG_BUSY:   select[SEL_ITAG_BUSY] = 1'b1;
        ADDR_UNEXPECTED:  select[SEL_UNEXPECTED] = 1'b1;
        ADDR_RACE_DROP:   select[SEL_RACE_DROP] = 1'b1;
        ADDR_RETIRED:     select[SEL_RETIRED] = 1'b1;
        ADDR_SEQUENCE:    select[SEL_SEQUENCE] = 1'b1;
        ADDR_CTX_DATA_LO: select[SEL_CTX_DATA_LO] = 1'b1;
        ADDR_CTX_DATA_HI: select[SEL_CTX_DATA_HI] = 1'b1;
        ADDR_CTX_COMMAND: select[SEL_CTX_COMMAND] = 1'b1;
        ADDR_SCH_DATA0:   select[SEL_SCH_DATA0] = 1'b1;
        ADDR_SCH_DATA1:   select[SEL_SCH_DATA1] = 1'b1;
        ADDR_SCH_DATA2:   select[SEL_SCH_DATA2] = 1'b1;
        ADDR_SCH_DATA3:   select[SEL_SCH_DATA3] = 1'b1;
        ADDR_SCH_COMMAND: select[SEL_SCH_COMMAND] = 1'b1;
        default:          select = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    taken_q <= take;
    if (take) begin
      select_q <= select;
      write_q  <= cmd_write;
      wdata_q  <= cmd_wdata;
      wstrb_q  <= cmd_wstrb;
    end
  end

  // READ DATA
  // Write-only and unmapped addresses select nothing, so they read zero.
  always_comb begin
    read_value = '0;
    if (select_q[SEL_ID]) begin
      read_value |= ID_VALUE;
    end
    if (select_q[SEL_PARAMS]) begin
      read_value |= PARAMS_VALUE;
    end
    if (select_q[SEL_CONTROL]) begin
      read_value |= {31'd0, control_q};
    end
    if (select_q[SEL_STATUS]) begin
      read_value |= {14'd0, fill_waiting_q, queue_nonempty_q, 4'd0, cmdq_count_q, inflight_count_q};
    end
    if (select_q[SEL_INV_ADDR_LO]) begin
      read_value |= {inv_addr_lo_q, 12'd0};
    end
    if (select_q[SEL_INV_ADDR_HI]) begin
      read_value |= inv_addr_hi_q;
    end
    if (select_q[SEL_INV_CONTROL]) begin
      read_value |= {2'd0, inv_order_q, 3'd0, inv_pasid_valid_q, inv_pasid_q};
    end
    if (select_q[SEL_ITAG_BUSY]) begin
      read_value |= itag_busy_q;
    end
    if (select_q[SEL_UNEXPECTED]) begin
      read_value |= {16'd0, unexpected_count_q};
    end
    if (select_q[SEL_RACE_DROP]) begin
      read_value |= {16'd0, race_drop_count_q};
    end
    if (select_q[SEL_RETIRED]) begin
      read_value |= retired_count_q;
    end
    if (select_q[SEL_SEQUENCE]) begin
      read_value |= {24'd0, sequence_q};
    end
    if (select_q[SEL_CTX_DATA_LO]) begin
      read_value |= ctx_data_q[31:0];
    end
    if (select_q[SEL_CTX_DATA_HI]) begin
      read_value |= ctx_data_q[63:32];
    end
    if (select_q[SEL_SCH_DATA0]) begin
      read_value |= sch_data_q[31:0];
    end
    if (select_q[SEL_SCH_DATA1]) begin
      read_value |= sch_data_q[63:32];
    end
    if (select_q[SEL_SCH_DATA2]) begin
      read_value |= sch_data_q[95:64];
    end
    if (select_q[SEL_SCH_DATA3]) begin
      read_value |= sch_data_q[127:96];
    end
  end

  // EXECUTE
  // A command in core reset or to an unmapped address is answered with SLVERR and has no effect. A write to a
  // read-only register is answered OKAY and changes nothing.
  assign mapped       = |select_q;
  assign write_enable = taken_q & write_q & ~core_rst;
  assign byte_mask    = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};
  assign start_inv    = write_enable & select_q[SEL_INV_COMMAND];
  assign start_ctx    = write_enable & select_q[SEL_CTX_COMMAND];
  assign start_sch    = write_enable & select_q[SEL_SCH_COMMAND];

  // REPLY
  // A reply is held until the next cfg_clk edge has sampled it. A core reset ends an access that waits for the
  // core with SLVERR, so no command is left without a reply.
  assign take_reply  = taken_q & ~start_inv & ~start_ctx & ~start_sch;
  assign inv_reply   = inv_push_q;
  assign ctx_reply   = ctx_req_q & (ctx_ack | core_rst);
  assign sch_reply   = sch_req_q & (sch_ack | core_rst);
  assign reply       = take_reply | inv_reply | ctx_reply | sch_reply;
  assign reply_error = core_rst | (take_reply & ~mapped) | (inv_reply & inv_cmd_full);

  always_ff @(posedge clk) begin
    if (reply) begin
      rsp_valid_q <= 1'b1;
    end else if (cfg_edge_next) begin
      rsp_valid_q <= 1'b0;
    end
    if (reply) begin
      rsp_error_q <= reply_error;
    end
    if (taken_q) begin
      rsp_rdata_q <= core_rst ? '0 : read_value;
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      inv_push_q  <= 1'b0;
      ctx_req_q   <= 1'b0;
      ctx_write_q <= 1'b0;
      ctx_index_q <= '0;
      sch_req_q   <= 1'b0;
      sch_write_q <= 1'b0;
      sch_index_q <= '0;
    end else begin
      inv_push_q <= start_inv;

      if (start_ctx) begin
        ctx_req_q   <= 1'b1;
        ctx_write_q <= wdata_q[31];
        ctx_index_q <= wdata_q[7:0];
      end else if (ctx_ack) begin
        ctx_req_q <= 1'b0;
      end

      if (start_sch) begin
        sch_req_q   <= 1'b1;
        sch_write_q <= wdata_q[31];
        sch_index_q <= wdata_q[7:0];
      end else if (sch_ack) begin
        sch_req_q <= 1'b0;
      end
    end
  end

  // READ-WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      control_q         <= 1'b0;
      inv_addr_lo_q     <= '0;
      inv_addr_hi_q     <= '0;
      inv_pasid_q       <= '0;
      inv_pasid_valid_q <= 1'b0;
      inv_order_q       <= '0;
    end else if (write_enable) begin
      if (select_q[SEL_CONTROL] & wstrb_q[0]) begin
        control_q <= wdata_q[0];
      end
      if (select_q[SEL_INV_ADDR_LO]) begin
        inv_addr_lo_q <= (inv_addr_lo_q & ~byte_mask[31:12]) | (wdata_q[31:12] & byte_mask[31:12]);
      end
      if (select_q[SEL_INV_ADDR_HI]) begin
        inv_addr_hi_q <= (inv_addr_hi_q & ~byte_mask) | (wdata_q & byte_mask);
      end
      if (select_q[SEL_INV_CONTROL]) begin
        inv_pasid_q <= (inv_pasid_q & ~byte_mask[19:0]) | (wdata_q[19:0] & byte_mask[19:0]);
        if (wstrb_q[2]) begin
          inv_pasid_valid_q <= wdata_q[20];
        end
        if (wstrb_q[3]) begin
          inv_order_q <= wdata_q[29:24];
        end
      end
    end
  end

  // STAGING WORDS
  // A read of the context table or the schedule loads the whole staging word when the access is acknowledged.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctx_data_q <= '0;
      sch_data_q <= '0;
    end else begin
      if (ctx_req_q & ctx_ack & ~ctx_write_q) begin
        ctx_data_q <= ctx_rdata;
      end else if (write_enable & select_q[SEL_CTX_DATA_LO]) begin
        ctx_data_q[31:0] <= (ctx_data_q[31:0] & ~byte_mask) | (wdata_q & byte_mask);
      end else if (write_enable & select_q[SEL_CTX_DATA_HI]) begin
        ctx_data_q[63:32] <= (ctx_data_q[63:32] & ~byte_mask) | (wdata_q & byte_mask);
      end

      if (sch_req_q & sch_ack & ~sch_write_q) begin
        sch_data_q <= sch_rdata;
      end else if (write_enable & select_q[SEL_SCH_DATA0]) begin
        sch_data_q[31:0] <= (sch_data_q[31:0] & ~byte_mask) | (wdata_q & byte_mask);
      end else if (write_enable & select_q[SEL_SCH_DATA1]) begin
        sch_data_q[63:32] <= (sch_data_q[63:32] & ~byte_mask) | (wdata_q & byte_mask);
      end else if (write_enable & select_q[SEL_SCH_DATA2]) begin
        sch_data_q[95:64] <= (sch_data_q[95:64] & ~byte_mask) | (wdata_q & byte_mask);
      end else if (write_enable & select_q[SEL_SCH_DATA3]) begin
        sch_data_q[127:96] <= (sch_data_q[127:96] & ~byte_mask) | (wdata_q & byte_mask);
      end
    end
  end

  // STATUS AND COUNTERS
  // Status and counter increments are registered where they enter, to keep the paths from the other units short.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      inflight_count_q   <= '0;
      cmdq_count_q       <= '0;
      queue_nonempty_q   <= 1'b0;
      fill_waiting_q     <= 1'b0;
      itag_busy_q        <= '0;
      sequence_q         <= '0;
      unexpected_inc_q   <= '0;
      race_drop_inc_q    <= 1'b0;
      retired_inc_q      <= '0;
      unexpected_count_q <= '0;
      race_drop_count_q  <= '0;
      retired_count_q    <= '0;
    end else begin
      inflight_count_q   <= inflight_count;
      cmdq_count_q       <= cmdq_count;
      queue_nonempty_q   <= queue_nonempty;
      fill_waiting_q     <= fill_waiting;
      itag_busy_q        <= itag_busy;
      sequence_q         <= sequence_number;
      unexpected_inc_q   <= unexpected_inc;
      race_drop_inc_q    <= race_drop_inc;
      retired_inc_q      <= retired_inc;
      unexpected_count_q <= unexpected_count_q + 16'(unexpected_inc_q);
      race_drop_count_q  <= race_drop_count_q + 16'(race_drop_inc_q);
      retired_count_q    <= retired_count_q + 32'(retired_inc_q);
    end
  end

  // CHECKS
  // The slave waits for an idle core before it issues, even after a configuration reset alone.
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(take && core_busy));

  // OUTPUTS
  assign rsp_valid = rsp_valid_q;
  assign rsp_error = rsp_error_q;
  assign rsp_rdata = rsp_rdata_q;
  assign core_busy = taken_q | inv_push_q | ctx_req_q | sch_req_q;

  assign inject_enable       = control_q;
  assign inv_cmd_valid       = inv_push_q & ~inv_cmd_full;
  assign inv_cmd_vpn         = {inv_addr_hi_q, inv_addr_lo_q};
  assign inv_cmd_pasid       = inv_pasid_q;
  assign inv_cmd_pasid_valid = inv_pasid_valid_q;
  assign inv_cmd_order       = inv_order_q;

  assign ctx_req   = ctx_req_q;
  assign ctx_write = ctx_write_q;
  assign ctx_index = ctx_index_q;
  assign ctx_wdata = ctx_data_q;

  assign sch_req   = sch_req_q;
  assign sch_write = sch_write_q;
  assign sch_index = sch_index_q;
  assign sch_wdata = sch_data_q;

endmodule
