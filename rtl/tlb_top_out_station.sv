// Credited output station, used for each cluster response port and for the
// walk requests. The crossbar partition sends only with a credit, so ENTRIES
// words (the output register and ENTRIES-1 slots behind it) always suffice.
// A word that leaves toward the outside returns its credit from a flop.
module tlb_top_out_station #(
  parameter int WIDTH = 48,
  parameter int ENTRIES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_gate_n,
  input  logic scan_en,

  // from the crossbar partition
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic credit,

  // outside port
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLOTS = ENTRIES - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] slot [SLOTS];
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0] count_q;
  logic credit_q;

  logic pop;
  logic head_free;
  logic queue_empty;
  logic queue_full;
  logic queue_pop;
  logic queue_push;
  logic head_valid_next;
  logic [WIDTH-1:0] head_next;
  logic head_clk;
  logic [SLOTS-1:0] slot_clk;

  assign out_valid = head_valid_q & reset_gate_n;
  assign out_data = head_q;
  assign credit = credit_q;

  assign pop = out_valid & out_ready;
  assign head_free = !head_valid_q | pop;
  assign queue_empty = count_q == '0;
  assign queue_full = count_q == COUNT_BITS'(SLOTS);

  // An arriving word bypasses the slots when the output register frees and
  // nothing waits in front of it.
  assign queue_pop = head_free & !queue_empty;
  assign queue_push = in_valid & !(head_free & queue_empty);
  assign head_valid_next = !head_free | !queue_empty | in_valid;
  assign head_next = queue_empty ? in_data : slot[read_q];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      if (queue_pop) begin
        read_q <= (read_q == POINTER_BITS'(SLOTS - 1)) ? '0 : read_q + 1'b1;
      end
      if (queue_push) begin
        write_q <= (write_q == POINTER_BITS'(SLOTS - 1)) ? '0 : write_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
      credit_q <= pop;
    end
  end

  // output register
  tlb_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  // The free slot at the write pointer takes the input in every cycle, so
  // its clock enable does not wait for in_valid. The credits keep the slots
  // from being full when a word arrives.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    tlb_clock_gate u_slot_gate (
      .clk(clk),
      .enable(!queue_full && write_q == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(slot_clk[i])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge slot_clk[i]) begin
      word_q <= in_data;
    end

    assign slot[i] = word_q;
  end

endmodule
