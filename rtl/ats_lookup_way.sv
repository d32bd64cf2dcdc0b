// One way of the page table: bank controls, bank select, tag compare and way result.
module ats_lookup_way (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode_i,

  // HASH STAGE
  input  logic                lookup_valid,
  input  logic [10:0]         lookup_set,

  // TAG IN THE READ STAGE
  input  logic [51:0]         tag_vpn,
  input  logic [19:0]         tag_pasid,

  // FILL
  input  logic                fill_load,     // transfer of a fill to this way
  input  logic [127:0]        fill_entry,
  input  logic [10:0]         fill_set,
  input  logic                fill_pending,  // the held fill belongs to this way

  // BANKS
  output logic [7:0]          bank_ce,
  output logic [7:0]          bank_we,
  output logic [7:0][7:0]     bank_addr,
  output logic [127:0]        bank_wd,
  input  logic [7:0][127:0]   bank_rd,

  // COMPARE AND TRANSPORT
  input  logic                lower_match,   // a lower-numbered way hits
  output logic                match,
  output logic [127:0]        result         // entry of the selected way, else zero
);

  // ADDRESS REGISTERS
  // The bank is decoded before the register, so each bank reads from its own flop in the address stage. Bits 0 to
  // 3 of the read enables and row copy 0 serve the north banks, the rest the south banks.
  logic [7:0]      read_enable_q;
  logic [1:0][7:0] address_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= '0;
    end else begin
      read_enable_q <= lookup_valid ? 8'b1 << lookup_set[10:8] : 8'b0;
    end
  end

  always_ff @(posedge clk) begin
    address_row_q <= {2{lookup_set[7:0]}};
  end

  // FILL HOLDING REGISTER
  // The bank of the fill is held one-hot, so the write enables need no decoder.
  logic         fill_clk;
  logic [127:0] fill_entry_q;
  logic [7:0]   fill_bank_q;
  logic [7:0]   fill_row_q;

  ats_icg u_icg_fill (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (test_mode_i),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry_q <= fill_entry;
    fill_bank_q  <= 8'b1 << fill_set[10:8];
    fill_row_q   <= fill_set[7:0];
  end

  // BANK CONTROLS
  // The held fill writes its bank in any cycle in which the lookup reads another bank.
  logic [7:0] bank_write;

  for (genvar b = 0; b < 8; b++) begin : g_control
    localparam int ROW = b / 4;

    assign bank_write[b] = fill_pending && fill_bank_q[b] && !read_enable_q[b];
    assign bank_ce[b]    = read_enable_q[b] || bank_write[b];
    assign bank_we[b]    = bank_write[b];
    assign bank_addr[b]  = read_enable_q[b] ? address_row_q[ROW] : fill_row_q;
  end

  assign bank_wd = fill_entry_q;

  // BANK SELECT
  logic [7:0]   select_q;
  logic         read_valid_q;
  logic [127:0] north_data;
  logic [127:0] south_data;

  always_ff @(posedge clk) begin
    select_q <= read_enable_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= |read_enable_q;
    end
  end

  always_comb begin
    north_data = '0;
    south_data = '0;
    for (int i = 0; i < 4; i++) begin
      north_data = north_data | (bank_rd[i] & {128{select_q[i]}});
      south_data = south_data | (bank_rd[i + 4] & {128{select_q[i + 4]}});
    end
  end

  // READ REGISTER
  logic         read_clk;
  logic [127:0] entry_q;
  logic [51:0]  vpn_q;
  logic [19:0]  pasid_q;
  logic         compare_valid_q;

  ats_icg u_icg_read (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (test_mode_i),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    entry_q <= north_data | south_data;
    vpn_q   <= tag_vpn;
    pasid_q <= tag_pasid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= read_valid_q;
    end
  end

  // TAG COMPARE
  logic        entry_valid;
  logic        entry_global;
  logic [19:0] entry_pasid;
  logic [51:0] entry_vpn;

  assign entry_valid  = entry_q[0];
  assign entry_global = entry_q[5];
  assign entry_pasid  = entry_q[27:8];
  assign entry_vpn    = entry_q[79:28];

  assign match = compare_valid_q && entry_valid && entry_vpn == vpn_q && (entry_global || entry_pasid == pasid_q);

  // WAY RESULT
  // The entry and a one-hot way select are registered here. The select is applied in the transport stage, which
  // keeps its fan-out of 128 out of the compare stage.
  logic         result_clk;
  logic [127:0] result_entry_q;
  logic         result_select_q;

  ats_icg u_icg_result (
    .clk         (clk),
    .enable      (compare_valid_q),
    .test_enable (test_mode_i),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_entry_q <= entry_q;
  end

  always_ff @(posedge clk) begin
    result_select_q <= match && !lower_match;
  end

  assign result = result_entry_q & {128{result_select_q}};

endmodule
