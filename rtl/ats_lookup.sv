// Lookup unit: hashed four-way page table in 32 SRAM banks, with its fill port.
module ats_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode_i,

  // HASH STAGE
  input  logic         hash_valid,
  input  logic [51:0]  hash_vpn,
  input  logic [19:0]  hash_pasid,   // effective PASID
  input  logic [10:0]  hash_seed,

  // RESULT
  output logic         res_valid,
  output logic         res_hit,
  output logic [127:0] res_entry,    // zero on a miss

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,    // bits 255:141 reserved

  // ISSUE SLOT
  output logic         fill_slot_req,
  input  logic         fill_slot_gnt,
  output logic         fill_waiting
);

  // HASH
  // The seed comes from the context memory late in the cycle, so it joins in the last XOR.
  logic [10:0] vpn_fold;
  logic [10:0] hash_set;

  assign vpn_fold = hash_vpn[10:0] ^ hash_vpn[21:11] ^ hash_vpn[32:22] ^ hash_vpn[43:33] ^ {3'b000, hash_vpn[51:44]};
  assign hash_set = vpn_fold ^ hash_seed;

  // VALID PIPELINE
  logic       address_valid_q;
  logic [2:0] address_bank_q;   // bank read in the address stage, for the fill
  logic       read_valid_q;
  logic       compare_valid_q;
  logic       result_valid_q;
  logic       res_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid_q <= 1'b0;
      read_valid_q    <= 1'b0;
      compare_valid_q <= 1'b0;
      result_valid_q  <= 1'b0;
      res_valid_q     <= 1'b0;
    end else begin
      address_valid_q <= hash_valid;
      read_valid_q    <= address_valid_q;
      compare_valid_q <= read_valid_q;
      result_valid_q  <= compare_valid_q;
      res_valid_q     <= result_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    address_bank_q <= hash_set[10:8];
  end

  // TAG PIPELINE
  logic        address_tag_clk;
  logic        read_tag_clk;
  logic [51:0] address_vpn_q;
  logic [19:0] address_pasid_q;
  logic [51:0] read_vpn_q;
  logic [19:0] read_pasid_q;

  ats_icg u_icg_address_tag (
    .clk         (clk),
    .enable      (hash_valid),
    .test_enable (test_mode_i),
    .gated_clk   (address_tag_clk)
  );

  always_ff @(posedge address_tag_clk) begin
    address_vpn_q   <= hash_vpn;
    address_pasid_q <= hash_pasid;
  end

  ats_icg u_icg_read_tag (
    .clk         (clk),
    .enable      (address_valid_q),
    .test_enable (test_mode_i),
    .gated_clk   (read_tag_clk)
  );

  always_ff @(posedge read_tag_clk) begin
    read_vpn_q   <= address_vpn_q;
    read_pasid_q <= address_pasid_q;
  end

  // FILL CONTROL
  logic [3:0] fill_load;
  logic [3:0] fill_pending;

  ats_lookup_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_way      (fill_data[140:139]),
    .fill_bank     (fill_data[138:136]),
    .lookup_valid  (address_valid_q),
    .lookup_bank   (address_bank_q),
    .fill_load     (fill_load),
    .fill_pending  (fill_pending),
    .fill_slot_req (fill_slot_req),
    .fill_slot_gnt (fill_slot_gnt),
    .fill_waiting  (fill_waiting)
  );

  // WAYS AND BANKS
  logic [3:0]        way_match;
  logic [3:0]        lower_match;
  logic [3:0][127:0] way_result;

  assign lower_match[0] = 1'b0;
  assign lower_match[1] = way_match[0];
  assign lower_match[2] = |way_match[1:0];
  assign lower_match[3] = |way_match[2:0];

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [7:0]        bank_ce;
    logic [7:0]        bank_we;
    logic [7:0][7:0]   bank_addr;
    logic [127:0]      bank_wd;
    logic [7:0][127:0] bank_rd;

    ats_lookup_way u_way (
      .clk          (clk),
      .rst          (rst),
      .test_mode_i  (test_mode_i),
      .lookup_valid (hash_valid),
      .lookup_set   (hash_set),
      .tag_vpn      (read_vpn_q),
      .tag_pasid    (read_pasid_q),
      .fill_load    (fill_load[w]),
      .fill_entry   (fill_data[127:0]),
      .fill_set     (fill_data[138:128]),
      .fill_pending (fill_pending[w]),
      .bank_ce      (bank_ce),
      .bank_we      (bank_we),
      .bank_addr    (bank_addr),
      .bank_wd      (bank_wd),
      .bank_rd      (bank_rd),
      .lower_match  (lower_match[w]),
      .match        (way_match[w]),
      .result       (way_result[w])
    );

    for (genvar b = 0; b < 8; b++) begin : g_bank
      ats_sram_256x128 u_bank (
`ifdef ATS_MEMORY_CLOCK_GATES
        .test_enable (test_mode_i),
`endif
        .clk     (clk),
        .ce_in   (bank_ce[b]),
        .we_in   (bank_we[b]),
        .addr_in (bank_addr[b]),
        .wd_in   (bank_wd),
        .rd_out  (bank_rd[b])
      );
    end
  end

  // TRANSPORT AND RESULT
  logic         result_hit_q;
  logic         res_hit_q;
  logic         res_clk;
  logic [127:0] res_entry_q;

  always_ff @(posedge clk) begin
    result_hit_q <= |way_match;
    res_hit_q    <= result_hit_q;
  end

  ats_icg u_icg_res (
    .clk         (clk),
    .enable      (result_valid_q),
    .test_enable (test_mode_i),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_entry_q <= way_result[0] | way_result[1] | way_result[2] | way_result[3];
  end

  assign res_valid = res_valid_q;
  assign res_hit   = res_hit_q;
  assign res_entry = res_entry_q;

endmodule
