// Walk sender, one walk per cycle while a walk credit is left, for the waiting entries in turn.
// The entries of the walks out are kept in sending order, and each returned credit marks the
// oldest of them taken by the walker.
module tlb_mmt_walk
  import tlb_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [ENTRIES-1:0] pending,
  input  logic [ENTRIES-1:0][39:0] key,
  input  logic [ENTRIES-1:0][3:0] walk_subpage,
  input  logic [ENTRIES-1:0][1:0] walk_op,
  output logic [ENTRIES-1:0] sent,
  output logic [ENTRIES-1:0] taken,

  output logic walk_valid,
  output walk_t walk_data,
  input  logic walk_credit
);

  localparam int INDEX = $clog2(ENTRIES);
  localparam int POINTER = $clog2(WALK_CREDITS);

  logic [2:0] credits;
  logic [ENTRIES-1:0] first;
  logic send;
  walk_t chosen;

  // The first waiting entry after the last one sent, so that low entries that keep walking
  // cannot hold back a higher one
  logic [ENTRIES-1:0] after_last;
  logic [ENTRIES-1:0] later_pending;
  logic [ENTRIES-1:0] candidates;

  assign later_pending = pending & after_last;
  assign candidates = |later_pending ? later_pending : pending;

  always_comb begin
    first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (candidates[e]) begin
        first = '0;
        first[e] = 1'b1;
      end
    end
  end

  assign send = |pending && credits != '0;
  assign sent = send ? first : '0;

  always_comb begin
    chosen = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first[e]) begin
        chosen.ctx = chosen.ctx | key[e][39:28];
        chosen.block = chosen.block | key[e][27:0];
        chosen.subpage = chosen.subpage | walk_subpage[e];
        chosen.op = chosen.op | walk_op[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (send) begin
      after_last <= ~(first | (first - 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(WALK_CREDITS);
      walk_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(send) + 3'(walk_credit);
      walk_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      walk_data <= chosen;
    end
  end

  // entries of the walks out, oldest first
  logic [WALK_CREDITS-1:0][INDEX-1:0] order;
  logic [POINTER-1:0] order_read;
  logic [POINTER-1:0] order_write;
  logic [INDEX-1:0] first_index;

  always_comb begin
    first_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first[e]) begin
        first_index = first_index | INDEX'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= '0;
      order_write <= '0;
    end else begin
      order_read <= order_read + POINTER'(walk_credit);
      order_write <= order_write + POINTER'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      order[order_write] <= first_index;
    end
  end

  always_comb begin
    taken = '0;
    if (walk_credit) begin
      taken[order[order_read]] = 1'b1;
    end
  end

endmodule
