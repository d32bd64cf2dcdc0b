// Wrapper of one 256x64 single-port SRAM macro.
module ats_sram_256x64 (
  input  logic        clk,
`ifdef ATS_MEMORY_CLOCK_GATES
  input  logic        test_enable,
`endif
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Memory clock gate (ATS_MEMORY_CLOCK_GATES defined, the low-power revision). The memory acts only on an
  // edge with ce_in high, and holds its contents and rd_out on any other, so its clock passes only those
  // edges: the gated memory returns what the ungated one would. test_enable opens the gate in test, as for
  // the register gates. The assertion states the gate's purpose: no edge reaches the memory without an
  // access or the test enable.
`ifdef ATS_MEMORY_CLOCK_GATES
  logic ram_clk;

  ats_icg u_icg (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  assert property (@(posedge ram_clk) ce_in || test_enable);
`endif

  fakeram_256x64 u_ram (
`ifdef ATS_MEMORY_CLOCK_GATES
    .clk     (ram_clk),
`else
    .clk     (clk),
`endif
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
