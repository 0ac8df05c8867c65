// Tree pseudo-LRU, three bits per set in flops. Bit 0 points at the half that
// holds the victim (0 for ways 0 and 1), bits 1 and 2 at the way within each
// half. The reset sweep clears the bits one set per cycle, so they need no reset.
module tlb_bank_plru
  import tlb_pkg::*;
(
  input  logic clk,

  // a hit or a written fill makes its way most recently used
  input  logic update,
  input  logic [7:0] update_set,
  input  logic [1:0] update_way,

  // reset sweep
  input  logic clear,
  input  logic [7:0] clear_set,

  // victim of the engine's set
  input  logic [7:0] read_set,
  output logic [1:0] victim
);

  logic [NUM_SETS-1:0][2:0] bits;
  logic [7:0] write_set;
  logic [2:0] write_enable;
  logic [2:0] write_bits;
  logic [2:0] read_bits;

  // point away from the way just used
  always_comb begin
    write_set = update_set;
    write_enable = {update_way[1], !update_way[1], 1'b1} & {3{update}};
    write_bits = {!update_way[0], !update_way[0], !update_way[1]};
    if (clear) begin
      write_set = clear_set;
      write_enable = 3'b111;
      write_bits = 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int b = 0; b < 3; b++) begin
        if (write_enable[b] && write_set == 8'(s)) begin
          bits[s][b] <= write_bits[b];
        end
      end
    end
  end

  assign read_bits = bits[read_set];
  assign victim = read_bits[0] ? {1'b1, read_bits[2]} : {1'b0, read_bits[1]};

endmodule
