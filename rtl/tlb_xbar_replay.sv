// Replay register of the allocator.
// A replay offered by the miss-merge table is taken into this register as soon as it is empty
// and the bank's throttle is low, and it then goes to its bank ahead of new requests. The
// requester still holds the response credit of its first lookup, so a replay needs none. Its
// port and bank are decoded on the way in and cleared when it issues, so the allocator sees a
// held port and bank straight from flops, with no shared valid to fan out.
module tlb_xbar_replay
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // miss-merge table
  input  logic replay_valid,
  input  logic [1:0] replay_bank,
  input  logic [2:0] replay_port,
  input  logic [$bits(lookup_t)-1:0] replay_lookup,
  output logic replay_accept,

  // allocator
  input  logic throttle,
  input  logic issued,
  output logic [NUM_PORTS-1:0] held_port,
  output logic [NUM_BANKS-1:0] held_bank,
  output logic [$bits(lookup_t)-1:0] held_lookup
);

  logic held_valid_q;
  logic [NUM_PORTS-1:0] held_port_q;
  logic [NUM_BANKS-1:0] held_bank_q;
  logic [$bits(lookup_t)-1:0] held_lookup_q;
  logic held_clk;

  assign replay_accept = replay_valid && !held_valid_q && !throttle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_port_q <= '0;
      held_bank_q <= '0;
    end else if (replay_accept) begin
      held_valid_q <= 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        held_port_q[p] <= replay_port == 3'(p);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        held_bank_q[b] <= replay_bank == 2'(b);
      end
    end else if (issued) begin
      held_valid_q <= 1'b0;
      held_port_q <= '0;
      held_bank_q <= '0;
    end
  end

  tlb_clock_gate u_gate (
    .clk(clk),
    .enable(replay_accept),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_lookup_q <= replay_lookup;
  end
  assign held_port = held_port_q;
  assign held_bank = held_bank_q;
  assign held_lookup = held_lookup_q;

endmodule
