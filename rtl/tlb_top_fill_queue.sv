// Two-entry fill queue of one bank, head always in the first slot
module tlb_top_fill_queue
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  fill_channel_t push_data,
  input  logic pop,

  output logic not_empty,
  output logic has_space,
  output logic space_next,
  output fill_channel_t head
);

  logic [1:0] count_q;
  fill_channel_t head_q;
  fill_channel_t tail_q;

  logic [1:0] count_next;
  logic shift;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign not_empty = count_q != 2'd0;
  assign has_space = count_q != 2'd2;
  assign head = head_q;

  assign count_next = count_q + 2'(push) - 2'(pop);

  // Room after this edge, not counting a pop in this cycle, so that the
  // arbiter stays out of the path to the walker's ready flop.
  assign space_next = count_q == 2'd0 | (count_q == 2'd1 & !push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_next;
    end
  end

  // slot moves
  assign shift = pop & (count_q == 2'd2);
  assign head_load = shift | (push & (count_q == 2'd0 | (count_q == 2'd1 & pop)));
  assign tail_load = push & ((count_q == 2'd1 & !pop) | (count_q == 2'd2 & pop));

  tlb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  tlb_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= shift ? tail_q : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= push_data;
  end

endmodule
