// Miss queue of the miss-merge table
//
// Misses and fill dones from the four result registers are written in arrival order, up to four
// per cycle (bank 0 first within a cycle), and the table takes one per cycle from the head. The
// slots are arranged in four columns, and the arrivals of a cycle are rotated onto consecutive
// columns, so every slot has one write port and loads through its own clock gate. Each bank owns
// a quarter of the slots, and its throttle stops lookups on that bank alone while its own share
// could not hold its lookups in flight, its fill dones still to come, its queued items and two
// more lookups and one fill. Above half full the queue is urgent, and its parking writes go ahead
// of SRAM reads so that it drains one entry per cycle.
module tlb_mmt_queue
  import tlb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [NUM_BANKS-1:0] result_valid,
  input  result_t [NUM_BANKS-1:0] result,
  input  logic [NUM_BANKS-1:0] issued,
  input  logic fill_sent,
  input  logic [1:0] fill_bank,

  output logic head_valid,
  output logic head_done,
  output logic [1:0] head_source,
  output logic [6:0] head_address,
  output logic [9:0] head_req_id,
  output logic [45:0] head_payload,
  input  logic head_take,

  output logic [NUM_BANKS-1:0] throttle,
  output logic urgent
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COLUMNS = NUM_BANKS;
  localparam int ROWS = DEPTH / COLUMNS;
  localparam int WIDTH = 68;

  // arrivals of this cycle, ranked in bank order
  logic [NUM_BANKS-1:0] push;
  logic [NUM_BANKS-1:0] answered;
  logic [NUM_BANKS-1:0][POINTER-1:0] push_slot;
  logic [NUM_BANKS-1:0][WIDTH-1:0] push_word;
  logic [2:0] push_count;
  logic [2:0] response_count;

  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0] count;

  always_comb begin
    push_count = '0;
    response_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      push[b] = result_valid[b]
        && (result[b].kind == RES_MISS || result[b].kind == RES_FILL_DONE);
      answered[b] = result_valid[b] && result[b].kind == RES_RESPONSE;
      push_slot[b] = tail + POINTER'(push_count);
      push_word[b] = {2'(b), result[b].kind == RES_FILL_DONE, result[b].tag.source, result[b].tag.port,
        result[b].tag.slot, result[b].tag.req_id, result[b].payload};
      push_count = push_count + 3'(push[b]);
      response_count = response_count + 3'(answered[b]);
    end
  end

  // slots, one write port each
  logic [ROWS-1:0][COLUMNS-1:0][WIDTH-1:0] slot;

  // Slot loads. The arrivals of a cycle fill the slots from the tail on, so a slot loads when it
  // lies fewer than push_count slots past the tail. The enables are built from the tail and the
  // arrival count alone, not from each arrival's slot, to keep them short ahead of the gates.
  logic [NUM_BANKS-1:0] more_than;
  logic [DEPTH-1:0] slot_load;

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      more_than[k] = push_count > 3'(k);
    end
    for (int s = 0; s < DEPTH; s++) begin
      slot_load[s] = 1'b0;
      for (int k = 0; k < NUM_BANKS; k++) begin
        slot_load[s] = slot_load[s] || (more_than[k] && tail == POINTER'(s - k));
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [WIDTH-1:0] column_word;

    always_comb begin
      column_word = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (push[b] && push_slot[b][1:0] == 2'(c)) begin
          column_word = column_word | push_word[b];
        end
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic slot_clk;
      logic [WIDTH-1:0] word;

      tlb_clock_gate u_gate (
        .clk(clk),
        .enable(slot_load[r * COLUMNS + c]),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= column_word;
      end

      assign slot[r][c] = word;
    end
  end

  // head
  logic [WIDTH-1:0] head_word;
  logic [1:0] head_bank;

  assign head_word = slot[head[POINTER-1:2]][head[1:0]];
  assign head_bank = head_word[67:66];
  assign head_valid = count != '0;
  assign head_done = head_word[65];
  assign head_source = head_word[64:63];
  assign head_address = head_word[62:56];
  assign head_req_id = head_word[55:46];
  assign head_payload = head_word[45:0];

  // pointers
  logic pop;
  logic [POINTER:0] count_next;

  assign pop = head_take && head_valid;
  assign count_next = count + (POINTER+1)'(push_count) - (POINTER+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER'(pop);
      tail <= tail + POINTER'(push_count);
      count <= count_next;
    end
  end

`ifndef SYNTHESIS
  // Nothing stops the arrivals when the queue is full: the throttles leave room for lookups,
  // and fill dones rely on the queue draining faster than the fills' credits come back.
  // checks start after the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (count_next <= (POINTER+1)'(DEPTH))
        else $error("miss queue overflow: %0d items", count_next);
      assert (!pop || bank_of(head_done ? head_word[27:0] : head_word[31:4]) == head_bank)
        else $error("miss queue item of bank %0d holds a block of another bank", head_bank);
    end
  end
`endif

  // Committed slots of each bank: its queued items, its lookups in flight and its fill dones
  // still to come. A miss or fill done that arrives moves from one term to another, so only
  // lookups, fills, responses and pops change the total. Lookups are counted from the lookup
  // registers and pops one cycle late, which leaves two lookups and one fill of the bank
  // uncounted when the allocator reads the throttle.
  localparam int SHARE = DEPTH / NUM_BANKS;
  localparam int MARGIN = 3;

  logic [NUM_BANKS-1:0] popped_q;
  logic [NUM_BANKS-1:0][POINTER:0] committed;
  logic [NUM_BANKS-1:0][POINTER:0] committed_next;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      committed_next[b] = committed[b] + (POINTER+1)'(issued[b])
        + (POINTER+1)'(fill_sent && fill_bank == 2'(b))
        - (POINTER+1)'(answered[b]) - (POINTER+1)'(popped_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_q <= '0;
      committed <= '0;
      throttle <= '0;
      urgent <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        popped_q[b] <= pop && head_bank == 2'(b);
        committed[b] <= committed_next[b];
        throttle[b] <= committed_next[b] > (POINTER+1)'(SHARE - MARGIN);
      end
      urgent <= count > (POINTER+1)'(DEPTH / 2);
    end
  end

endmodule
