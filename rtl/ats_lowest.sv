// Lowest set bit of a vector and its index, in log depth.
module ats_lowest #(
  parameter int WIDTH         = 96,
  localparam int INDEX_WIDTH  = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   any,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int TREE = 2 ** INDEX_WIDTH;

  // Each step joins pairs of ranges. The lower range wins when it holds a set bit, otherwise the upper one's index
  // gains the step's bit.
  always_comb begin
    logic [TREE-1:0]                  found;
    logic [TREE-1:0][INDEX_WIDTH-1:0] offset;
    found  = TREE'(bits);
    offset = '0;
    for (int step = 0; step < INDEX_WIDTH; step++) begin
      for (int i = 0; i < (TREE >> (step + 1)); i++) begin
        offset[i] = found[2*i] ? offset[2*i] : (offset[2*i+1] | INDEX_WIDTH'(1 << step));
        found[i]  = found[2*i] | found[2*i+1];
      end
    end
    any   = found[0];
    index = offset[0];
  end

endmodule
