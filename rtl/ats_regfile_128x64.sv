// Wrapper of one 128x64 register file macro.
module ats_regfile_128x64 (
  input  logic        wclk,
`ifdef ATS_MEMORY_CLOCK_GATES
  input  logic        test_enable,
`endif
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // Memory clock gates (ATS_MEMORY_CLOCK_GATES defined, the low-power revision). The register file writes
  // only on a wclk edge with wen_in high and reads only on an rclk edge with ren_in high, holding rdata_out
  // otherwise, so each clock passes only its own port's edges: the gated memory returns what the ungated one
  // would. test_enable opens both gates in test, as for the register gates. The assertions state the gates'
  // purpose: no edge reaches a port without an access or the test enable.
`ifdef ATS_MEMORY_CLOCK_GATES
  logic ram_wclk;
  logic ram_rclk;

  ats_icg u_icg_write (
    .clk         (wclk),
    .enable      (wen_in),
    .test_enable (test_enable),
    .gated_clk   (ram_wclk)
  );

  ats_icg u_icg_read (
    .clk         (rclk),
    .enable      (ren_in),
    .test_enable (test_enable),
    .gated_clk   (ram_rclk)
  );

  assert property (@(posedge ram_wclk) wen_in || test_enable);
  assert property (@(posedge ram_rclk) ren_in || test_enable);
`endif

  fakeregfile_128x64 u_ram (
`ifdef ATS_MEMORY_CLOCK_GATES
    .wclk      (ram_wclk),
`else
    .wclk      (wclk),
`endif
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
`ifdef ATS_MEMORY_CLOCK_GATES
    .rclk      (ram_rclk),
`else
    .rclk      (rclk),
`endif
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out)
  );

endmodule
