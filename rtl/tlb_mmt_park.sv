// Free parking words of each port, offered to the allocator from registers
//
// A port holds at most as many requests as it has response credits, one for each of its words,
// so every grant finds a free word and the allocator does not check for one. Each port owns
// PARK_SLOTS (16) words of the SRAM.
module tlb_mmt_park
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_PORTS-1:0] take,
  input  logic [NUM_BANKS-1:0] release_valid,
  input  lookup_tag_t [NUM_BANKS-1:0] release_tag,

  output logic [NUM_PORTS-1:0][3:0] slot
);

  logic [NUM_PORTS-1:0][PARK_SLOTS-1:0] free;
  logic [NUM_PORTS-1:0][PARK_SLOTS-1:0] kept;
  logic [NUM_PORTS-1:0][PARK_SLOTS-1:0] taken;
  logic [NUM_PORTS-1:0][3:0] kept_slot;
  logic [NUM_PORTS-1:0][3:0] taken_slot;

  // The grant arrives late in the cycle, so the next offer is prepared for both outcomes and
  // the grant only chooses between them.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      kept[p] = free[p];
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (release_valid[b] && release_tag[b].port == 3'(p)) begin
          kept[p][release_tag[b].slot] = 1'b1;
        end
      end
      taken[p] = kept[p];
      taken[p][slot[p]] = 1'b0;

      // lowest free word
      kept_slot[p] = '0;
      taken_slot[p] = '0;
      for (int s = PARK_SLOTS - 1; s >= 0; s--) begin
        if (kept[p][s]) begin
          kept_slot[p] = 4'(s);
        end
        if (taken[p][s]) begin
          taken_slot[p] = 4'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      slot <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        free[p] <= take[p] ? taken[p] : kept[p];
        slot[p] <= take[p] ? taken_slot[p] : kept_slot[p];
      end
    end
  end

`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert (!take[p] || free[p][slot[p]])
          else $error("port %0d granted without a free parking word", p);
      end
    end
  end
`endif

endmodule
