// Port queue of one cluster port.
// At E1 the request's data are written straight into a free entry, and its valid and bank into
// the arrival register, so nothing but flops stands behind the port's pins. In the same cycle
// the arrival joins the entries already held, as the youngest, and can issue. For every bank the
// queue keeps in registers its oldest held entry and that entry's age class, so the allocator
// starts from flops; the arrival is merged in by one gate.
module tlb_xbar_port
  import tlb_pkg::*;
#(
  parameter int AGE_CLASSES = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request from the station
  input  logic in_valid,
  input  port_req_t in_request,

  // bank whose lookup took this port's entry (at most one), and whether there is one
  input  logic [NUM_BANKS-1:0] grant,
  input  logic granted,

  // toward the allocator and the lookup registers
  output logic [NUM_BANKS-1:0] pending,
  output logic [NUM_BANKS-1:0][REQ_CREDITS-1:0] candidate,
  output logic [NUM_BANKS-1:0][AGE_CLASSES-1:0] age_class,
  output logic [NUM_BANKS-1:0][NUM_BANKS-1:0] bank_older,
  output req_t [REQ_CREDITS-1:0] entry,

  // request credit back to the station
  output logic credit
);

  localparam int DEPTH = REQ_CREDITS;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int WAIT_BITS = AGE_CLASSES;

  function automatic int pair_index(int first, int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // arrival register (E1)
  logic arrival_q;
  logic [1:0] arrival_bank_q;
  logic [DEPTH-1:0] arrival_slot_q;

  // held entries, the arrival not yet among them
  logic [DEPTH-1:0][NUM_BANKS-1:0] bank_q;
  logic [DEPTH-1:0][WAIT_BITS-1:0] wait_q;
  logic [PAIRS-1:0] order_q;
  logic [DEPTH-1:0] free_q;
  logic [NUM_BANKS-1:0][DEPTH-1:0] candidate_q;
  logic [NUM_BANKS-1:0] pending_q;
  logic [NUM_BANKS-1:0][AGE_CLASSES-1:0] class_q;
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= 1'b0;
    end else begin
      arrival_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_bank_q <= in_request.bank;
    arrival_slot_q <= free_q;
  end

  // arrival by bank
  logic [NUM_BANKS-1:0] arriving;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      arriving[b] = arrival_q && arrival_bank_q == 2'(b);
    end
  end

  // ahead[s][t]: held entry s arrived before held entry t
  logic [DEPTH-1:0][DEPTH-1:0] ahead;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int t = 0; t < DEPTH; t++) begin
        if (s < t) begin
          ahead[s][t] = order_q[pair_index(s, t)];
        end else if (s > t) begin
          ahead[s][t] = !order_q[pair_index(t, s)];
        end else begin
          ahead[s][t] = 1'b0;
        end
      end
    end
  end

  // Candidates as the allocator sees them: the oldest held entry, or else the arrival
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      pending[b] = pending_q[b] || arriving[b];
      candidate[b] = pending_q[b] ? candidate_q[b] : (arriving[b] ? arrival_slot_q : '0);
    end
  end

  // The arrival has waited nothing, and class_q is zero for a bank with no held entry.
  assign age_class = class_q;

  // Age order between the candidates of two banks. ahead_of[c][s] says held entry s arrived
  // before the held candidate for bank c. An arrival is younger than every held entry.
  logic [NUM_BANKS-1:0][DEPTH-1:0] ahead_of;

  always_comb begin
    for (int c = 0; c < NUM_BANKS; c++) begin
      for (int s = 0; s < DEPTH; s++) begin
        ahead_of[c][s] = 1'b0;
        for (int t = 0; t < DEPTH; t++) begin
          if (t != s) begin
            ahead_of[c][s] = ahead_of[c][s] || (candidate_q[c][t] && ahead[s][t]);
          end
        end
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_BANKS; c++) begin
        bank_older[b][c] = 1'b0;
        if (b != c) begin
          for (int s = 0; s < DEPTH; s++) begin
            bank_older[b][c] = bank_older[b][c] || (candidate_q[b][s] && ahead_of[c][s]);
          end
          if (!pending_q[c]) begin
            bank_older[b][c] = pending_q[b];
          end
        end
      end
    end
  end

  // second is the held entry that takes over when the held candidate leaves
  logic [NUM_BANKS-1:0][DEPTH-1:0] second;
  logic [NUM_BANKS-1:0] has_second;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      has_second[b] = 1'b0;
      for (int s = 0; s < DEPTH; s++) begin
        second[b][s] = bank_q[s][b] && !candidate_q[b][s];
        for (int t = 0; t < DEPTH; t++) begin
          if (t != s) begin
            second[b][s] = second[b][s] && (!bank_q[t][b] || candidate_q[b][t] || ahead[s][t]);
          end
        end
        has_second[b] = has_second[b] || second[b][s];
      end
    end
  end

  // age class after one more cycle, thermometer of waits of 1, 2, 4, 8, ... cycles
  logic [DEPTH-1:0][AGE_CLASSES-1:0] next_class;
  logic [AGE_CLASSES-1:0] arrival_class;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int l = 0; l < AGE_CLASSES; l++) begin
        next_class[s][l] = wait_q[s] >= WAIT_BITS'((1 << l) - 1);
      end
    end
  end

  assign arrival_class = AGE_CLASSES'(1);

  // Next held state. Every choice below comes from registers, with the reset folded in, and the
  // late grant only selects in front of the flop. A grant takes the allocator's candidate, so
  // for a bank without held entries it takes the arrival.
  logic [DEPTH-1:0][NUM_BANKS-1:0] bank_kept;
  logic [NUM_BANKS-1:0][DEPTH-1:0] candidate_kept;
  logic [NUM_BANKS-1:0][DEPTH-1:0] candidate_moved;
  logic [NUM_BANKS-1:0] pending_kept;
  logic [NUM_BANKS-1:0] pending_moved;
  logic [NUM_BANKS-1:0][AGE_CLASSES-1:0] class_kept;
  logic [NUM_BANKS-1:0][AGE_CLASSES-1:0] class_moved;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_kept[s][b] = rst_n && (bank_q[s][b] || (arriving[b] && arrival_slot_q[s]));
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      candidate_kept[b] = '0;
      candidate_moved[b] = '0;
      class_kept[b] = '0;
      class_moved[b] = '0;
      if (rst_n) begin
        candidate_kept[b] = candidate[b];
        if (pending_q[b]) begin
          candidate_moved[b] = has_second[b] ? second[b] : (arriving[b] ? arrival_slot_q : '0);
        end
        for (int s = 0; s < DEPTH; s++) begin
          if (candidate_q[b][s]) begin
            class_kept[b] = class_kept[b] | next_class[s];
          end
          if (second[b][s]) begin
            class_moved[b] = class_moved[b] | next_class[s];
          end
        end
        if (!pending_q[b] && arriving[b]) begin
          class_kept[b] = arrival_class;
        end
        if (pending_q[b] && !has_second[b] && arriving[b]) begin
          class_moved[b] = arrival_class;
        end
        if (!pending_q[b]) begin
          class_moved[b] = '0;
        end
      end
      pending_kept[b] = rst_n && pending[b];
      pending_moved[b] = rst_n && pending_q[b] && (has_second[b] || arriving[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_q[s][b] <= bank_kept[s][b] && !(grant[b] && candidate[b][s]);
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      candidate_q[b] <= grant[b] ? candidate_moved[b] : candidate_kept[b];
      pending_q[b] <= grant[b] ? pending_moved[b] : pending_kept[b];
      class_q[b] <= grant[b] ? class_moved[b] : class_kept[b];
    end
  end

  // waiting time, saturating; the arrival has waited one cycle at the next edge
  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (arrival_q && arrival_slot_q[s]) begin
        wait_q[s] <= WAIT_BITS'(1);
      end else if (!(&wait_q[s])) begin
        wait_q[s] <= wait_q[s] + 1'b1;
      end
    end
  end

  // the arrival is younger than every held entry
  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int t = s + 1; t < DEPTH; t++) begin
        if (arrival_q && arrival_slot_q[s]) begin
          order_q[pair_index(s, t)] <= 1'b0;
        end else if (arrival_q && arrival_slot_q[t]) begin
          order_q[pair_index(s, t)] <= 1'b1;
        end
      end
    end
  end

  // Next free entry. It is chosen from the entries empty now and apart from the current one,
  // which the next request may fill at this edge. The request credits guarantee that when no
  // such entry exists, no request arrives at this edge and the next, so keeping the current
  // one is safe. An entry freed by this cycle's grant is not needed.
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] other_free;
  logic any_other;

  always_comb begin
    other_free = '0;
    any_other = 1'b0;
    for (int s = DEPTH - 1; s >= 0; s--) begin
      occupied[s] = (|bank_q[s]) || (arrival_q && arrival_slot_q[s]);
      if (!occupied[s] && !free_q[s]) begin
        other_free = '0;
        other_free[s] = 1'b1;
        any_other = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 1;
    end else if (any_other) begin
      free_q <= other_free;
    end
  end

  // request credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= granted;
    end
  end

  assign credit = credit_q;

  // Entry data. The free entry takes the port's data at every edge, so its clock enable comes
  // from flops only, and the arrival register says whether they were a request. An occupied
  // entry never loads, even while it is still the free one.
  req_t [DEPTH-1:0] entry_q;

  for (genvar s = 0; s < DEPTH; s++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    req_t data_q;

    assign entry_load = free_q[s] && !occupied[s];

    tlb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_request.req;
    end

    assign entry_q[s] = data_q;
  end

  assign entry = entry_q;

endmodule
