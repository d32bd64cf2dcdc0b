`timescale 1ns/1ps

module reset_x_tb;
  localparam real CLK_PERIOD   = 0.851;
  localparam int  RESET_CYCLES = 16;   // clk cycles with both resets low
  localparam int  SYNC_CYCLES  = 3;    // edges until a reset edge has passed its synchronizer and acted
  localparam int  AFTER_CYCLES = 400;  // clk cycles checked after the release

  // CLOCKS
  // cfg_clk is clk divided by two, rising with every other rising edge of clk.
  logic clk;
  logic cfg_clk;

  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // DESIGN
  // Inputs are idle: no valid, data low, and the sinks ready as +ready gives (1 by default).
  logic         rst_n;
  logic         cfg_rst_n;
  logic         sink_ready;
  wire          treq_ready;
  wire          tcpl_valid;
  wire          ireq_valid;
  wire          icpl_ready;
  wire          fill_ready;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [1:0]   axi_rresp;
  wire  [31:0]  scan_out;

  ats_agent dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .treq_valid  (1'b0),
    .treq_ready  (treq_ready),
    .treq_data   ('0),
    .tcpl_valid  (tcpl_valid),
    .tcpl_ready  (sink_ready),
    .tcpl_data   (),
    .ireq_valid  (ireq_valid),
    .ireq_ready  (sink_ready),
    .ireq_data   (),
    .icpl_valid  (1'b0),
    .icpl_ready  (icpl_ready),
    .icpl_data   ('0),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_data   ('0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (sink_ready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  ('0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (sink_ready),
    .axi_rdata   (),
    .axi_rresp   (axi_rresp),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 12;
  localparam string NAMES [CONTROLS] = '{
    "treq_ready", "tcpl_valid", "ireq_valid", "icpl_ready", "fill_ready", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"
  };

  function automatic bit control_unknown(int index);
    case (index)
      0:  return $isunknown(treq_ready);
      1:  return $isunknown(tcpl_valid);
      2:  return $isunknown(ireq_valid);
      3:  return $isunknown(icpl_ready);
      4:  return $isunknown(fill_ready);
      5:  return $isunknown(axi_awready);
      6:  return $isunknown(axi_wready);
      7:  return $isunknown(axi_bvalid);
      8:  return $isunknown(axi_bresp);
      9:  return $isunknown(axi_arready);
      10: return $isunknown(axi_rvalid);
      11: return $isunknown(axi_rresp);
      default: return 1'b1;
    endcase
  endfunction

  // RESET AND CHECK
  // Outputs are sampled at every falling edge of clk, which is also mid-cycle for cfg_clk. The check starts
  // once the synchronized resets have acted and runs through the release and AFTER_CYCLES beyond it.
  int cycle;
  int errors;
  int unknown_at_start;
  int first_bad [CONTROLS];

  initial begin
    int ready;

    if (!$value$plusargs("ready=%d", ready)) ready = 1;
    sink_ready = ready[0];
    rst_n      = 1'b0;
    cfg_rst_n  = 1'b0;
    errors     = 0;
    foreach (first_bad[index]) first_bad[index] = -1;

    // The RTL's assertions are disabled by the synchronized resets, which are X until the synchronizers
    // have filled, so they are switched on only from then.
    $assertoff(0, dut);

    // Both resets rise between clock edges, as asynchronous inputs do.
    repeat (RESET_CYCLES) @(negedge clk);
    #(CLK_PERIOD / 4);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle == 2 * SYNC_CYCLES) $asserton(0, dut);

    // Before the synchronizers fill, some outputs must still be X, or the run did not start from X.
    if (cycle == 1) begin
      for (int index = 0; index < CONTROLS; index++) unknown_at_start += control_unknown(index);
      $display("RESET %0d of %0d control outputs unknown at the first falling edge", unknown_at_start, CONTROLS);
      if (unknown_at_start == 0)
        $fatal(1, "RESET FAIL: no output is unknown at the start, so the run is not four-state from X");
    end
    if (cycle > 2 * SYNC_CYCLES) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (control_unknown(index)) begin
          if (first_bad[index] < 0) begin
            first_bad[index] = cycle;
            $display("RESET FAIL: %s is unknown at clk cycle %0d (reset released after cycle %0d)",
                     NAMES[index], cycle, RESET_CYCLES);
          end
          errors++;
        end
      end
    end
    if (cycle == RESET_CYCLES + AFTER_CYCLES) begin
      if (errors) $fatal(1, "RESET FAIL: %0d unknown samples", errors);
      $display("RESET PASS: %0d control outputs known from clk cycle %0d to %0d (+ready=%0d)",
               CONTROLS, 2 * SYNC_CYCLES + 1, cycle, sink_ready);
      $finish;
    end
  end

endmodule
