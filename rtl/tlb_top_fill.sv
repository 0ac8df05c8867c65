// Fill steering. Walker fills pass an input register into one queue per bank,
// and a round-robin arbiter sends queue heads to the crossbar partition while
// the bank holds one of its FILL_CREDITS credits. The invalidate sequencer
// pushes one set invalidate into every queue per step, behind the fills that
// are already queued, and learns from the returned credits when each bank has
// finished its last set. A walk's credit goes back only once every fill taken at
// or before the walker took the walk has been sent, and no later fill is sent
// ahead of it, so the table can tell which fill answers the walk.
module tlb_top_fill
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_gate_n,
  input  logic scan_en,
  input  logic init_done,

  // walker fills
  input  logic walker_fill_valid,
  output logic walker_fill_ready,
  input  logic [$bits(fill_t)-1:0] walker_fill_data,
  output logic fill_taken,

  // set invalidate steps from the sequencer
  input  logic step_request,
  input  logic [11:0] step_ctx,
  input  logic [7:0] step_set,
  output logic step_accept,
  output logic [NUM_BANKS-1:0] last_set_done,

  // crossbar partition
  output logic fill_valid,
  output logic [1:0] fill_bank,
  output logic [$bits(fill_channel_t)-1:0] fill_data,
  input  logic [NUM_BANKS-1:0] fill_credit,

  // walks taken by the walker, and their credits toward the crossbar partition
  input  logic walk_taken,
  output logic walk_credit
);

  localparam int CREDIT_BITS = $clog2(FILL_CREDITS + 1);
  localparam int TAKES = WALK_CREDITS;

  typedef struct packed {
    logic [1:0] bank;
    fill_channel_t command;
  } granted_t;

  fill_t incoming;
  logic [1:0] input_bank;

  logic ready_q;
  logic input_valid_q;
  fill_t input_q;
  logic sequencer_first_q;
  logic taken_q;

  logic accept;
  logic fill_move;
  logic all_space;
  logic step_go;
  logic step_blocked;
  logic input_valid_next;
  logic input_space_next;
  logic sequencer_first_next;
  logic input_clk;

  fill_channel_t push_data;
  fill_channel_t selected;
  fill_channel_t command_out;
  logic [NUM_BANKS-1:0] push;
  logic [NUM_BANKS-1:0] not_empty;
  logic [NUM_BANKS-1:0] has_space;
  logic [NUM_BANKS-1:0] space_next;
  fill_channel_t head [NUM_BANKS];
  logic [NUM_BANKS-1:0] last_set_head;

  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] grant;
  logic grant_any;
  logic [1:0] grant_bank;
  logic [1:0] last_q;
  logic [CREDIT_BITS-1:0] credits_q [NUM_BANKS];
  logic [CREDIT_BITS-1:0] credits_next [NUM_BANKS];
  granted_t granted;
  granted_t output_q;
  logic output_valid_q;
  logic output_clk;

  logic [NUM_BANKS-1:0] draining_q;
  logic [CREDIT_BITS-1:0] drain_count_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] last_done_q;

  logic [NUM_BANKS-1:0][1:0] queued_q;
  logic [NUM_BANKS-1:0] fill_push;
  logic [NUM_BANKS-1:0] fill_sent;
  logic [NUM_BANKS-1:0][1:0] arriving_older;
  logic [TAKES-1:0] take_valid_q;
  logic [TAKES-1:0][NUM_BANKS-1:0][1:0] older_q;
  logic [TAKES-1:0][NUM_BANKS-1:0][1:0] older_sent;
  logic [TAKES-1:0] take_valid_shifted;
  logic [TAKES-1:0][NUM_BANKS-1:0][1:0] older_shifted;
  logic [TAKES-1:0] take_valid_next;
  logic [TAKES-1:0][NUM_BANKS-1:0][1:0] older_next;
  logic [TAKES-1:0] take_slot;
  logic take_release;
  logic gate_valid;
  logic [NUM_BANKS-1:0][1:0] gate_older;
  logic [NUM_BANKS-1:0] order_open;
  logic walk_credit_q;

  // input register, and the bank of the fill it holds
  assign incoming = fill_t'(walker_fill_data);
  assign input_bank = bank_of(input_q.block);

  assign walker_fill_ready = ready_q & reset_gate_n;
  assign accept = walker_fill_valid & walker_fill_ready;

  // A fill moves to its queue when there is room, unless a set invalidate
  // step has waited behind a fill before and now goes first.
  assign fill_move = input_valid_q & has_space[input_bank] & !sequencer_first_q;
  assign all_space = &has_space;
  assign step_go = step_request & all_space & !fill_move;
  assign step_blocked = step_request & all_space & fill_move;
  assign step_accept = step_go;

  assign sequencer_first_next = step_request & !step_go & (sequencer_first_q | step_blocked);
  assign input_valid_next = accept | (input_valid_q & !fill_move);
  assign input_space_next = accept ? &space_next : space_next[input_bank];

  // Ready promises that whatever the input register holds after this edge
  // moves at the next one, so a fill accepted then always finds room. The
  // bank of a fill accepted in this cycle is not known until it is in the
  // register, so ready then needs room in every queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      input_valid_q <= 1'b0;
      sequencer_first_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      ready_q <= init_done & !sequencer_first_next & (!input_valid_next | input_space_next);
      input_valid_q <= input_valid_next;
      sequencer_first_q <= sequencer_first_next;
      taken_q <= accept;
    end
  end

  assign fill_taken = taken_q;

  tlb_clock_gate u_input_gate (
    .clk(clk),
    .enable(ready_q),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_q <= incoming;
  end

  // A set invalidate differs from a fill only in its command, context and set
  // bits, so only those are selected here. Its other bits are whatever the
  // input register holds, and they are cleared on the way out. This keeps the
  // load on step_go small.
  always_comb begin
    push_data.fill = input_q;
    push_data.cmd = step_go ? CMD_SET_INVALIDATE : CMD_FILL;
    push_data.fill.ctx = step_go ? step_ctx : input_q.ctx;
    push_data.fill.block[9:2] = step_go ? step_set : input_q.block[9:2];
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    fill_channel_t queue_head;

    assign push[b] = step_go | (fill_move & input_bank == 2'(b));
    assign head[b] = queue_head;
    assign last_set_head[b] = queue_head.cmd == CMD_SET_INVALIDATE && queue_head.fill.block[9:2] == 8'hff;

    tlb_top_fill_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push[b]),
      .push_data(push_data),
      .pop(grant[b]),
      .not_empty(not_empty[b]),
      .has_space(has_space[b]),
      .space_next(space_next[b]),
      .head(queue_head)
    );
  end

  // round-robin arbiter, starting after the last grant
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      eligible[b] = init_done & not_empty[b] & (credits_q[b] != '0) & order_open[b];
    end
    grant = '0;
    grant_bank = last_q;
    for (int offset = NUM_BANKS; offset >= 1; offset--) begin
      if (eligible[2'(last_q + 2'(offset))]) begin
        grant_bank = 2'(last_q + 2'(offset));
      end
    end
    grant_any = |eligible;
    grant[grant_bank] = grant_any;
  end

  assign selected = head[grant_bank];

  always_comb begin
    command_out = selected;
    if (selected.cmd == CMD_SET_INVALIDATE) begin
      command_out.fill.block[27:10] = '0;
      command_out.fill.block[1:0] = '0;
      command_out.fill.word = '0;
    end
  end

  assign granted.bank = grant_bank;
  assign granted.command = command_out;

  // credits
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credits_next[b] = credits_q[b] - CREDIT_BITS'(grant[b]) + CREDIT_BITS'(fill_credit[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 2'(NUM_BANKS - 1);
      output_valid_q <= 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credits_q[b] <= CREDIT_BITS'(FILL_CREDITS);
      end
    end else begin
      if (grant_any) begin
        last_q <= grant_bank;
      end
      output_valid_q <= grant_any;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credits_q[b] <= credits_next[b];
      end
    end
  end

  // output register
  tlb_clock_gate u_output_gate (
    .clk(clk),
    .enable(grant_any),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= granted;
  end

  assign fill_valid = output_valid_q;
  assign fill_bank = output_q.bank;
  assign fill_data = output_q.command;

  // Last set of a sweep. Each bank returns credits in command order, so when
  // the set 255 invalidate is sent we count the commands still out up to and
  // including it, and the bank has finished that set when as many credits
  // have come back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_q <= '0;
      last_done_q <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        drain_count_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        last_done_q[b] <= 1'b0;
        if (grant[b] && last_set_head[b]) begin
          draining_q[b] <= 1'b1;
          drain_count_q[b] <= CREDIT_BITS'(FILL_CREDITS) - credits_next[b];
        end else if (draining_q[b] && fill_credit[b]) begin
          drain_count_q[b] <= drain_count_q[b] - 1'b1;
          if (drain_count_q[b] == CREDIT_BITS'(1)) begin
            draining_q[b] <= 1'b0;
            last_done_q[b] <= 1'b1;
          end
        end
      end
    end
  end

  assign last_set_done = last_done_q;

  // Walk credits. Each take notes how many fills of each bank are older than
  // it (in the queues or the input register), and those counts fall as the
  // fills are sent. The oldest take returns its credit once all are zero, one
  // cycle after the last older fill is sent, so its fill passes the table a
  // cycle ahead of the credit. Until then only older fills are sent, and a
  // fill sent in the cycle of the credit passes the table together with it.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      fill_push[b] = fill_move & input_bank == 2'(b);
      fill_sent[b] = grant[b] & head[b].cmd == CMD_FILL;
      arriving_older[b] = queued_q[b] + 2'(input_valid_q & input_bank == 2'(b)) - 2'(fill_sent[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        queued_q[b] <= queued_q[b] + 2'(fill_push[b]) - 2'(fill_sent[b]);
      end
    end
  end

  // the take that is not released in this cycle decides which fills may go
  assign take_release = take_valid_q[0] & older_q[0] == '0;
  assign gate_valid = take_release ? take_valid_q[1] : take_valid_q[0];
  assign gate_older = take_release ? older_q[1] : older_q[0];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      order_open[b] = !gate_valid | gate_older[b] != '0;
    end
  end

  // takes, oldest first, shifted down on release
  always_comb begin
    for (int t = 0; t < TAKES; t++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        older_sent[t][b] = older_q[t][b] - 2'(fill_sent[b] & older_q[t][b] != '0);
      end
    end

    if (take_release) begin
      take_valid_shifted = take_valid_q >> 1;
      older_shifted = older_sent >> (NUM_BANKS * 2);
    end else begin
      take_valid_shifted = take_valid_q;
      older_shifted = older_sent;
    end

    // a new take goes into the lowest free slot
    take_slot = walk_taken ? (take_valid_shifted + 1'b1) & ~take_valid_shifted : '0;

    for (int t = 0; t < TAKES; t++) begin
      take_valid_next[t] = take_valid_shifted[t] | take_slot[t];
      older_next[t] = take_slot[t] ? arriving_older : older_shifted[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid_q <= '0;
      older_q <= '0;
      walk_credit_q <= 1'b0;
    end else begin
      take_valid_q <= take_valid_next;
      older_q <= older_next;
      walk_credit_q <= take_release;
    end
  end

  assign walk_credit = walk_credit_q;

`ifndef SYNTHESIS
  // The credit of a take leaves after exactly the fills taken at or before the take.
  int unsigned fills_accepted;
  int unsigned fills_sent;
  int unsigned take_fills [$];
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fills_accepted <= 0;
      fills_sent <= 0;
      take_fills.delete();
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (walk_taken) begin
        take_fills.push_back(fills_accepted);
      end
      if (take_release) begin
        assert (take_fills.size() != 0 && take_fills[0] == fills_sent)
          else $error("walk credit after %0d fills, expected after %0d", fills_sent, take_fills[0]);
        void'(take_fills.pop_front());
      end
      fills_accepted <= fills_accepted + 32'(accept);
      fills_sent <= fills_sent + 32'($countones(fill_sent));
    end
  end
`endif

endmodule
