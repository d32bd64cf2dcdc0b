`timescale 1ns/1ps

module scan_capture_tb;
  localparam int  CHAINS      = 32;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  OUTPUTS     = 302;  // output bits of the block without scan_out
  localparam int  LOAD_CYCLES = 3;    // also fill both reset synchronizers
  localparam real HALF_PERIOD = 2.5;  // 200 MHz, the shift rate

  // The layout run loads the chains, captures and unloads them. The reference run puts the same state on
  // the synthesized netlist's flops without scan and dumps what one capture edge makes of it.
  capture_hooks hooks ();

  // INPUTS
  // Every data and handshake input gets a random value from the seed, held from the start to the end.
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic         treq_valid;
  logic [127:0] treq_data;
  logic         tcpl_ready;
  logic         ireq_ready;
  logic         icpl_valid;
  logic [63:0]  icpl_data;
  logic         fill_valid;
  logic [255:0] fill_data;
  logic         axi_awvalid;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [15:0]  axi_araddr;
  logic         axi_rready;

  function automatic void random_inputs(int seed);
    bit [31:0]  state;
    bit [525:0] bits;
    state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    for (int position = 0; position < $bits(bits); position++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bits[position] = state[0];
    end
    {treq_valid, treq_data, tcpl_ready, ireq_ready, icpl_valid, icpl_data, fill_valid, fill_data,
     axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid, axi_araddr,
     axi_rready} = bits;
  endfunction

  // DESIGN
  wire          treq_ready;
  wire          tcpl_valid;
  wire [127:0]  tcpl_data;
  wire          ireq_valid;
  wire [127:0]  ireq_data;
  wire          icpl_ready;
  wire          fill_ready;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  wire [31:0]   scan_out;
  wire [OUTPUTS-1:0] outputs = {treq_ready, tcpl_valid, tcpl_data, ireq_valid, ireq_data, icpl_ready, fill_ready,
                                axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
                                axi_rresp};

  ats_agent dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .treq_valid  (treq_valid),
    .treq_ready  (treq_ready),
    .treq_data   (treq_data),
    .tcpl_valid  (tcpl_valid),
    .tcpl_ready  (tcpl_ready),
    .tcpl_data   (tcpl_data),
    .ireq_valid  (ireq_valid),
    .ireq_ready  (ireq_ready),
    .ireq_data   (ireq_data),
    .icpl_valid  (icpl_valid),
    .icpl_ready  (icpl_ready),
    .icpl_data   (icpl_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both clocks rise together, as from one tester clock, so the capture edge is common to both domains.
  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk     = ~clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // MODES
  // test_mode is high through load and unload, so the clock gates pass every shift edge and the reset pins,
  // held inactive, drive the logic. The capture edge takes +test_mode (1 by default: every clock gate open,
  // resets from the pins; 0: the func mode, with the gates' enables and the synchronized resets) and
  // +reset=1 asserts both reset pins for it.
  string              role;
  int                 seed;
  int                 cycles;
  bit                 capture_test_mode;
  bit                 capture_reset;
  logic [CHAINS-1:0]  shift_in [MAX_LENGTH];
  logic [CHAINS-1:0]  expected [MAX_LENGTH];
  logic [OUTPUTS-1:0] expected_outputs [1];

  function automatic string file_argument(string name);
    string path;
    if (!$value$plusargs({name, "=%s"}, path)) $fatal(1, "CAPTURE FAIL: no +%s=FILE", name);
    return path;
  endfunction

  task automatic enter_capture();
    scan_en   = 1'b0;
    scan_in   = '0;
    test_mode = capture_test_mode;
    rst_n     = !capture_reset;
    cfg_rst_n = !capture_reset;
    hooks.force_macros();
  endtask

  task automatic leave_capture();
    scan_en   = 1'b1;
    test_mode = 1'b1;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    hooks.release_macros();
  endtask

  initial begin
    int value;
    if (!$value$plusargs("role=%s", role)) role = "layout";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_LENGTH)
      $fatal(1, "CAPTURE FAIL: no +cycles=N up to %0d", MAX_LENGTH);
    capture_test_mode = $value$plusargs("test_mode=%d", value) ? value[0] : 1'b1;
    capture_reset     = $value$plusargs("reset=%d", value) ? value[0] : 1'b0;
    random_inputs(seed);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    if (role == "reference") reference();
    else if (role == "layout") layout();
    else $fatal(1, "CAPTURE FAIL: unknown +role=%s", role);
    $finish;
  end

  // REFERENCE
  // Each chained flop is loaded with its state while the synchronizers fill. Its QN stays held through the
  // capture edge, so that no flop output moves at that edge, and once released shows what the flop took.
  task automatic reference();
    int                 file;
    logic [OUTPUTS-1:0] sampled;
    file = $fopen(file_argument("dump"), "w");
    if (file == 0) $fatal(1, "REFERENCE FAIL: cannot write the dump");
    hooks.force_state();
    repeat (LOAD_CYCLES) @(posedge clk);
    @(negedge clk);
    hooks.release_flop_inputs();
    enter_capture();
    #(HALF_PERIOD / 2);
    sampled = outputs;
    @(posedge clk);
    @(negedge clk);
    hooks.release_state();
    leave_capture();
    #(HALF_PERIOD / 2);
    hooks.dump_state(file);
    $fwrite(file, "%b\n", sampled);
    $fclose(file);
    $display("REFERENCE PASS: %0d flops captured with test_mode %b, reset %b", hooks.FLOPS, capture_test_mode,
             capture_reset);
  endtask

  // LAYOUT
  // Bit m of the load enters at falling edge m. After the capture edge, falling edge k shows at scan_out the
  // flop k places from the chain's end.
  task automatic layout();
    int errors;
    int compared;
    $readmemb(file_argument("shift_in"), shift_in, 0, cycles - 1);
    $readmemb(file_argument("expected"), expected, 0, cycles - 1);
    $readmemb(file_argument("outputs"), expected_outputs);

    // A short or missing file leaves unknown rows, which would compare nothing.
    for (int m = 0; m < cycles; m++)
      if ($isunknown(shift_in[m])) $fatal(1, "CAPTURE FAIL: load row %0d unknown", m);
    if ($isunknown(expected[0]) || $countones(~(expected[cycles - 1] ^ expected[cycles - 1])) == 0 ||
        $isunknown(expected_outputs[0]))
      $fatal(1, "CAPTURE FAIL: expected rows incomplete");
    errors   = 0;
    compared = 0;
    $display("CAPTURE load of %0d cycles, capture with test_mode %b, reset %b", cycles, capture_test_mode,
             capture_reset);

    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      scan_in = shift_in[m];
    end

    @(negedge clk);
    enter_capture();
    #(HALF_PERIOD / 2);
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (outputs[bit_index] !== expected_outputs[0][bit_index]) begin
        if (errors < 20)
          $display("CAPTURE FAIL: output bit %0d is %b before the capture edge, expected %b", bit_index,
                   outputs[bit_index], expected_outputs[0][bit_index]);
        errors++;
      end
    end

    @(posedge clk);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (k == 0) leave_capture();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(expected[k][chain])) continue;
        compared++;
        if (scan_out[chain] !== expected[k][chain]) begin
          if (errors < 20)
            $display("CAPTURE FAIL: chain %0d shows %b after %0d shifts, expected %b", chain, scan_out[chain], k,
                     expected[k][chain]);
          errors++;
        end
      end
    end

    if (errors) $fatal(1, "CAPTURE FAIL: %0d mismatches of %0d flops and %0d outputs", errors, compared, OUTPUTS);
    $display("CAPTURE PASS: %0d chains, %0d flops and %0d outputs after one capture edge", CHAINS, compared,
             OUTPUTS);
  endtask

  // WATCHDOG
  initial begin
    #(2.0 * HALF_PERIOD * (2 * MAX_LENGTH + 16));
    $fatal(1, "CAPTURE FAIL: watchdog");
  end

endmodule
