// Answer marks of the fills passed to each bank, put on their fill dones in the same order
module tlb_mmt_answer
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // fills and stale fills as they pass the table
  input  logic fill_valid,
  input  logic [1:0] fill_bank,
  input  logic fill_answer,

  // bank results, with the mark in bit 41 of each fill done
  input  logic [NUM_BANKS-1:0] result_valid,
  input  result_t [NUM_BANKS-1:0] result,
  output result_t [NUM_BANKS-1:0] result_marked
);

  // A bank holds at most FILL_CREDITS commands, and its credit comes back in the cycle of the
  // fill done, so FILL_CREDITS marks per bank are enough.
  localparam int POINTER = $clog2(FILL_CREDITS);

  // The mark is written one cycle after its fill passes the table, from registers, since the
  // fill key's compare against every entry takes most of the cycle. A fill done comes back
  // several cycles after its fill leaves the crossbar partition's output register, so the mark
  // is always written before it is read (checked below).
  logic pass_valid_q;
  logic [1:0] pass_bank_q;
  logic pass_answer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid_q <= 1'b0;
    end else begin
      pass_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_bank_q <= fill_bank;
    pass_answer_q <= fill_answer;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [FILL_CREDITS-1:0] mark;
    logic [POINTER-1:0] read_q;
    logic [POINTER-1:0] write_q;
    logic push;
    logic pop;

    assign push = pass_valid_q && pass_bank_q == 2'(b);
    assign pop = result_valid[b] && result[b].kind == RES_FILL_DONE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_q <= '0;
        write_q <= '0;
      end else begin
        read_q <= read_q + POINTER'(pop);
        write_q <= write_q + POINTER'(push);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        mark[write_q] <= pass_answer_q;
      end
    end

`ifndef SYNTHESIS
    // checks start after the first reset: a fill done reads only a mark already written
    bit reset_seen = 1'b0;
    int unsigned written = 0;

    always @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
        written <= 0;
      end else if (reset_seen) begin
        assert (!pop || written != 0)
          else $error("fill done of bank %0d before its answer mark was written", b);
        written <= written + 32'(push) - 32'(pop);
      end
    end
`endif

    always_comb begin
      result_marked[b] = result[b];
      if (pop) begin
        result_marked[b].payload[41] = mark[read_q];
      end
    end
  end

endmodule
