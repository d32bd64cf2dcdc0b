// Pipeline register stage whose data flops are clock gated by the valid bit.
module ats_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode_i,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             data_clk;
  logic             valid_q;
  logic [WIDTH-1:0] data_q;

  ats_icg u_icg (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode_i),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
