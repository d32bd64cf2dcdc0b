`timescale 1ns/1ps

module scan_shift_tb;
  localparam int  CHAINS      = 32;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  SEEN_BITS   = 64;   // cycles shifted beyond the longest chain
  localparam real HALF_PERIOD = 2.5;  // 200 MHz in shift

  // CHAIN TABLE
  // One line a chain: index, flops, 1 if scan_out inverts scan_in.
  int chain_length  [CHAINS];
  bit chain_inverts [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    length;
    int    inverts;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", index, length, inverts) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || length < 1 || length > MAX_LENGTH || inverts > 1)
        $fatal(1, "SCAN FAIL: bad line for chain %0d in %s", index, path);
      seen[index]          = 1;
      chain_length[index]  = length;
      chain_inverts[index] = inverts[0];
    end
    if (!$feof(file)) $fatal(1, "SCAN FAIL: unparsed line in %s", path);
    $fclose(file);
    foreach (seen[chain]) if (!seen[chain]) $fatal(1, "SCAN FAIL: chain %0d missing from %s", chain, path);
    longest = 0;
    foreach (chain_length[chain]) longest = chain_length[chain] > longest ? chain_length[chain] : longest;
  endtask

  // PATTERN
  // Each chain gets its own sequence, so that two crossed or merged chains differ.
  bit pattern [CHAINS][MAX_LENGTH + SEEN_BITS + 1];

  function automatic void make_patterns(int seed);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b) ^ ((chain + 1) * 32'hc2b2_ae35);
      for (int position = 0; position < MAX_LENGTH + SEEN_BITS + 1; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][position] = state[0];
      end
    end
  endfunction

  // DESIGN
  logic              clk;
  logic              cfg_clk;
  logic              rst_n;
  logic              cfg_rst_n;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  ats_agent dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .treq_valid  (1'b0),
    .treq_ready  (),
    .treq_data   ('0),
    .tcpl_valid  (),
    .tcpl_ready  (1'b0),
    .tcpl_data   (),
    .ireq_valid  (),
    .ireq_ready  (1'b0),
    .ireq_data   (),
    .icpl_valid  (1'b0),
    .icpl_ready  (),
    .icpl_data   ('0),
    .fill_valid  (1'b0),
    .fill_ready  (),
    .fill_data   ('0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  ('0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both clocks rise together, as from one tester clock.
  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk     = ~clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // SHIFT
  // Bit m of a chain enters at falling edge m and is captured at the next rising edge. At falling edge m,
  // before the next bit enters, scan_out shows bit m - length, and still the X of power-up before that.
  initial begin
    int seed;
    int cycles;
    int errors;
    bit expected;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    make_patterns(seed);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    scan_in   = 'x;
    errors    = 0;
    cycles    = longest + SEEN_BITS;
    $display("SCAN shift of %0d cycles, longest chain %0d flops", cycles, longest);

    for (int m = 0; m <= cycles; m++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (m < chain_length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (errors < 20)
              $display("SCAN FAIL: chain %0d shows %b at cycle %0d, before its %0d flops are passed",
                       chain, scan_out[chain], m, chain_length[chain]);
            errors++;
          end
        end else begin
          expected = pattern[chain][m - chain_length[chain]] ^ chain_inverts[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("SCAN FAIL: chain %0d shows %b at cycle %0d, expected %b (bit %0d)",
                       chain, scan_out[chain], m, expected, m - chain_length[chain]);
            errors++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][m];
    end

    if (errors) $fatal(1, "SCAN FAIL: %0d mismatches", errors);
    $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0 * HALF_PERIOD * (MAX_LENGTH + SEEN_BITS + 16));
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
