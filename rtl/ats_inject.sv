// Injection scheduler: reads the schedule entry of each request and forms its action.
module ats_inject (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode_i,
  input  logic         inject_enable,

  // ISSUE, CYCLE 1
  input  logic         issue_valid,
  input  logic [7:0]   issue_seq,
  input  logic [7:0]   issue_func,
  input  logic [51:0]  issue_vpn,

  // CONTEXT, CYCLE 2
  input  logic [19:0]  ctx_pasid,

  // ACTION, CYCLE 7
  output logic         act_valid,
  output logic         act_ur,
  output logic         act_ca,
  output logic         act_hold,
  output logic         act_race,
  output logic [3:0]   act_strip,
  output logic [15:0]  act_delay,

  // SCHEDULE ACCESS
  input  logic         sch_req,
  input  logic         sch_write,
  input  logic [7:0]   sch_index,
  input  logic [127:0] sch_wdata,
  output logic         sch_ack,
  output logic [127:0] sch_rdata,
  output logic         sch_slot_req,
  input  logic         sch_slot_gnt
);

  // SCHEDULE ENTRY
  localparam int ENABLE_BIT      = 0;
  localparam int ACTION_LSB      = 1;
  localparam int STRIP_LSB       = 4;
  localparam int DELAY_LSB       = 8;
  localparam int FUNC_LSB        = 24;
  localparam int MATCH_FUNC_BIT  = 32;
  localparam int MATCH_PASID_BIT = 33;
  localparam int MATCH_VPN_BIT   = 34;
  localparam int PASID_LSB       = 44;
  localparam int VPN_LSB         = 64;

  localparam logic [2:0] ACTION_UR     = 3'd1;
  localparam logic [2:0] ACTION_CA     = 3'd2;
  localparam logic [2:0] ACTION_HOLD   = 3'd3;
  localparam logic [2:0] ACTION_STRIP  = 3'd4;
  localparam logic [2:0] ACTION_RACE   = 3'd5;

  localparam int VPN_GROUPS = 13;     // four VPN bits a group

  logic         slot_req_q;
  logic         slot_served_q;        // granted, until sch_req falls
  logic         sch_ack_q;
  logic         slot_take;
  logic         slot_served_next;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] entry;

  logic         request_clk;
  logic         entry_clk;
  logic         match_clk;
  logic         action_clk;
  logic         transport_clk;

  logic         valid1_q;
  logic [7:0]   func1_q;
  logic [51:0]  vpn1_q;

  logic         valid2_q;
  logic         apply2_q;             // enabled, function matched
  logic [2:0]   action2_q;
  logic [3:0]   strip2_q;
  logic [15:0]  delay2_q;
  logic [VPN_GROUPS-1:0] vpn_ok2_q;   // each group equal, or no page match
  logic         match_pasid2_q;
  logic [19:0]  entry_pasid2_q;
  logic [19:0]  ctx_pasid2_q;
  logic         func_ok;
  logic [VPN_GROUPS-1:0] vpn_ok;

  logic         valid3_q;
  logic         apply3_q;             // every enabled match holds
  logic [2:0]   action3_q;
  logic [3:0]   strip3_q;
  logic [15:0]  delay3_q;
  logic         pasid_ok;

  logic         valid4_q;
  logic         ur4_q;
  logic         ca4_q;
  logic         hold4_q;
  logic         race4_q;
  logic [3:0]   strip4_q;
  logic [15:0]  delay4_q;

  logic         valid5_q;
  logic         ur5_q;
  logic         ca5_q;
  logic         hold5_q;
  logic         race5_q;
  logic [3:0]   strip5_q;
  logic [15:0]  delay5_q;

  logic         act_valid_q;
  logic         act_ur_q;
  logic         act_ca_q;
  logic         act_hold_q;
  logic         act_race_q;
  logic [3:0]   act_strip_q;
  logic [15:0]  act_delay_q;

  // CONFIGURATION SLOT
  // The grant comes in cycle 1 of an empty issue slot, so the configuration access has the schedule port to itself
  // in that cycle. sch_req stays high until the cycle after sch_ack, so the slot is asked for only once.
  assign slot_take        = sch_slot_gnt & slot_req_q & ~rst;
  assign slot_served_next = slot_take | (slot_served_q & sch_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_req_q    <= 1'b0;
      slot_served_q <= 1'b0;
      sch_ack_q     <= 1'b0;
    end else begin
      slot_req_q    <= sch_req & ~slot_served_next;
      slot_served_q <= slot_served_next;
      sch_ack_q     <= slot_take;
    end
  end

  // SCHEDULE MEMORY
  assign ram_ce   = issue_valid | slot_take;
  assign ram_we   = slot_take & sch_write;
  assign ram_addr = slot_take ? sch_index : issue_seq;

  ats_sram_256x64 u_sched_lo (
`ifdef ATS_MEMORY_CLOCK_GATES
    .test_enable (test_mode_i),
`endif
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (sch_wdata[63:0]),
    .rd_out  (entry[63:0])
  );

  ats_sram_256x64 u_sched_hi (
`ifdef ATS_MEMORY_CLOCK_GATES
    .test_enable (test_mode_i),
`endif
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (sch_wdata[127:64]),
    .rd_out  (entry[127:64])
  );

  // CLOCK GATES
  // Each data stage is clocked only when a request enters it. The valid bits and the action register run on clk.
  ats_icg u_icg_request (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_mode_i),
    .gated_clk   (request_clk)
  );

  ats_icg u_icg_entry (
    .clk         (clk),
    .enable      (valid1_q),
    .test_enable (test_mode_i),
    .gated_clk   (entry_clk)
  );

  ats_icg u_icg_match (
    .clk         (clk),
    .enable      (valid2_q),
    .test_enable (test_mode_i),
    .gated_clk   (match_clk)
  );

  ats_icg u_icg_action (
    .clk         (clk),
    .enable      (valid3_q),
    .test_enable (test_mode_i),
    .gated_clk   (action_clk)
  );

  ats_icg u_icg_transport (
    .clk         (clk),
    .enable      (valid4_q),
    .test_enable (test_mode_i),
    .gated_clk   (transport_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
    end else begin
      valid1_q <= issue_valid;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
    end
  end

  // CYCLE 1: REQUEST
  always_ff @(posedge request_clk) begin
    func1_q <= issue_func;
    vpn1_q  <= issue_vpn;
  end

  // CYCLE 2: ENTRY, FUNCTION AND PAGE GROUPS
  // inject_enable is sampled in the cycle that the entry is read.
  assign func_ok = ~entry[MATCH_FUNC_BIT] | (entry[FUNC_LSB +: 8] == func1_q);

  always_comb begin
    for (int group = 0; group < VPN_GROUPS; group++) begin
      vpn_ok[group] = ~entry[MATCH_VPN_BIT] | (entry[VPN_LSB + 4*group +: 4] == vpn1_q[4*group +: 4]);
    end
  end

  always_ff @(posedge entry_clk) begin
    apply2_q       <= inject_enable & entry[ENABLE_BIT] & func_ok;
    action2_q      <= entry[ACTION_LSB +: 3];
    strip2_q       <= entry[STRIP_LSB +: 4];
    delay2_q       <= entry[DELAY_LSB +: 16];
    vpn_ok2_q      <= vpn_ok;
    match_pasid2_q <= entry[MATCH_PASID_BIT];
    entry_pasid2_q <= entry[PASID_LSB +: 20];
    ctx_pasid2_q   <= ctx_pasid;
  end

  // CYCLE 3: PASID AND WHOLE MATCH
  assign pasid_ok = ~match_pasid2_q | (entry_pasid2_q == ctx_pasid2_q);

  always_ff @(posedge match_clk) begin
    apply3_q  <= apply2_q & (&vpn_ok2_q) & pasid_ok;
    action3_q <= action2_q;
    strip3_q  <= strip2_q;
    delay3_q  <= delay2_q;
  end

  // CYCLE 4: ACTION DECODE
  always_ff @(posedge action_clk) begin
    ur4_q    <= apply3_q & (action3_q == ACTION_UR);
    ca4_q    <= apply3_q & (action3_q == ACTION_CA);
    hold4_q  <= apply3_q & (action3_q == ACTION_HOLD);
    race4_q  <= apply3_q & (action3_q == ACTION_RACE);
    strip4_q <= (apply3_q & (action3_q == ACTION_STRIP)) ? strip3_q : 4'd0;
    delay4_q <= (apply3_q & ((action3_q == ACTION_HOLD) | (action3_q == ACTION_RACE))) ? delay3_q : 16'd0;
  end

  // CYCLE 5: TRANSPORT
  always_ff @(posedge transport_clk) begin
    ur5_q    <= ur4_q;
    ca5_q    <= ca4_q;
    hold5_q  <= hold4_q;
    race5_q  <= race4_q;
    strip5_q <= strip4_q;
    delay5_q <= delay4_q;
  end

  // CYCLE 6: ACTION REGISTER
  // The action is zero outside its valid cycle.
  always_ff @(posedge clk) begin
    if (rst | ~valid5_q) begin
      act_valid_q <= 1'b0;
      act_ur_q    <= 1'b0;
      act_ca_q    <= 1'b0;
      act_hold_q  <= 1'b0;
      act_race_q  <= 1'b0;
      act_strip_q <= '0;
      act_delay_q <= '0;
    end else begin
      act_valid_q <= 1'b1;
      act_ur_q    <= ur5_q;
      act_ca_q    <= ca5_q;
      act_hold_q  <= hold5_q;
      act_race_q  <= race5_q;
      act_strip_q <= strip5_q;
      act_delay_q <= delay5_q;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue_valid && sch_slot_gnt));

  // OUTPUTS
  assign act_valid = act_valid_q;
  assign act_ur    = act_ur_q;
  assign act_ca    = act_ca_q;
  assign act_hold  = act_hold_q;
  assign act_race  = act_race_q;
  assign act_strip = act_strip_q;
  assign act_delay = act_delay_q;

  assign sch_ack      = sch_ack_q;
  assign sch_rdata    = entry;
  assign sch_slot_req = slot_req_q;

endmodule
