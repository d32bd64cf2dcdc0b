// Fill port control of the page table: holding register state, write slot and issue-slot request.
module ats_lookup_fill (
  input  logic       clk,
  input  logic       rst,

  // FILL PORT
  input  logic       fill_valid,
  output logic       fill_ready,
  input  logic [1:0] fill_way,
  input  logic [2:0] fill_bank,

  // BANK READ IN THE ADDRESS STAGE
  input  logic       lookup_valid,
  input  logic [2:0] lookup_bank,

  // WAYS
  output logic [3:0] fill_load,
  output logic [3:0] fill_pending,

  // ISSUE SLOT
  output logic       fill_slot_req,
  input  logic       fill_slot_gnt,
  output logic       fill_waiting
);

  logic [3:0] pending_q;
  logic [2:0] bank_q;
  logic       ready_q;
  logic [1:0] wait_q;
  logic       granted_q;
  logic       request_q;

  logic       accept;
  logic       held;
  logic       blocked;
  logic       written;
  logic       granted;

  // HANDSHAKE
  // The ready flop is masked by the core reset, so no fill is taken in the first reset cycle.
  assign fill_ready = ready_q && !rst;
  assign accept     = fill_valid && fill_ready;

  for (genvar w = 0; w < 4; w++) begin : g_load
    assign fill_load[w] = accept && fill_way == 2'(w);
  end

  // WRITE SLOT
  // The held fill is written in every cycle in which the address stage does not read its bank.
  assign held    = |pending_q;
  assign blocked = lookup_valid && lookup_bank == bank_q;
  assign written = held && !blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else if (accept) begin
      pending_q <= fill_load;
    end else if (written) begin
      pending_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bank_q <= fill_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= !(accept || (held && blocked));
    end
  end

  // ISSUE-SLOT REQUEST
  // The request rises after four blocked cycles and falls at the grant. The granted slot leaves the banks idle
  // two cycles later, which writes the fill for certain.
  assign granted = granted_q || (request_q && fill_slot_gnt);

  always_ff @(posedge clk) begin
    if (accept) begin
      wait_q <= 2'd0;
    end else if (held && blocked && wait_q != 2'd3) begin
      wait_q <= wait_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      granted_q <= 1'b0;
    end else begin
      granted_q <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= held && blocked && wait_q == 2'd3 && !granted;
    end
  end

  assign fill_pending  = pending_q;
  assign fill_slot_req = request_q;
  assign fill_waiting  = held;

endmodule
