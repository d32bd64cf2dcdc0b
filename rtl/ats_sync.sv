// Two-stage synchronizer of one signal into the domain of clk.
module ats_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // STAGES
  // Both stages are plain flops, so a reset passes through on both edges.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
