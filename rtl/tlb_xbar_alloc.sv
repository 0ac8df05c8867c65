// Allocator between the port queues and the four lookup registers (E1 to E2).
// A replay in the replay register goes first on its bank. For new requests each bank
// picks the oldest candidate of the eligible ports and each port keeps the pick of its oldest
// entry, then the banks still free pick again among the ports that got nothing. Ports compare by
// age class and equal classes go to the lower port number.
module tlb_xbar_alloc
  import tlb_pkg::*;
#(
  parameter int AGE_CLASSES = 6
) (
  input  logic clk,
  input  logic rst_n,

  // port queues
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pending,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][AGE_CLASSES-1:0] age_class,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][NUM_BANKS-1:0] bank_older,

  // eligibility
  input  logic [NUM_PORTS-1:0] credit_available,
  input  logic [NUM_BANKS-1:0] throttle,
  input  logic [NUM_BANKS-1:0] bank_ready,
  input  logic [NUM_BANKS-1:0] slot_request,
  input  logic [NUM_BANKS-1:0] issued,

  // replay register, port and bank one-hot while a replay is held
  input  logic [NUM_PORTS-1:0] replay_port,
  input  logic [NUM_BANKS-1:0] replay_bank,

  // decisions for the lookup registers
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant,
  output logic [NUM_PORTS-1:0] port_granted,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pick_first,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pick_second,
  output logic [NUM_BANKS-1:0] bank_done,
  output logic [NUM_BANKS-1:0] replay_issue,
  output logic [NUM_BANKS-1:0] issue
);

  localparam int BUSY_BITS = $clog2(SLOT_WAIT);

  // Slot holes for the banks' read-modify-write engines. busy counts the cycles in a row in which
  // the bank was seen asking and still got a lookup. It is kept from the lookup register's valid
  // and last cycle's request, so the late decisions of this cycle do not feed it.
  logic [NUM_BANKS-1:0][BUSY_BITS-1:0] busy_q;
  logic [NUM_BANKS-1:0] asked_q;
  logic [NUM_BANKS-1:0][BUSY_BITS-1:0] busy;
  logic [NUM_BANKS-1:0] bank_open;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      busy[b] = (asked_q[b] && issued[b]) ? busy_q[b] + 1'b1 : '0;
      bank_open[b] = bank_ready[b] && !(slot_request[b] && busy[b] == BUSY_BITS'(SLOT_WAIT - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      asked_q <= '0;
    end else begin
      busy_q <= busy;
      asked_q <= slot_request;
    end
  end

  // the held replay goes when its bank is open
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      replay_issue[b] = replay_bank[b] && bank_open[b] && !throttle[b];
    end
  end

  // Eligible requests. A held replay holds its port and its bank for the cycle, whether it goes
  // or not, which keeps the replay's own decision off this path.
  logic [NUM_PORTS-1:0] port_eligible;
  logic [NUM_BANKS-1:0] bank_eligible;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] request;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_eligible[p] = credit_available[p] && !replay_port[p];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_eligible[b] = bank_open[b] && !throttle[b] && !replay_bank[b];
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request[p][b] = pending[p][b] && port_eligible[p] && bank_eligible[b];
      end
    end
  end

  // beats[b][p][q]: at bank b the candidate of port p goes before that of port q
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] beats;

  always_comb begin
    beats = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int q = p + 1; q < NUM_PORTS; q++) begin
          beats[b][p][q] = &(age_class[p][b] | ~age_class[q][b]);
          beats[b][q][p] = !beats[b][p][q];
        end
      end
    end
  end

  // first pass
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] accept_first;
  logic [NUM_PORTS-1:0] port_done;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        pick_first[p][b] = request[p][b];
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q != p) begin
            pick_first[p][b] = pick_first[p][b] && (!request[q][b] || beats[b][p][q]);
          end
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        accept_first[p][b] = pick_first[p][b];
        for (int c = 0; c < NUM_BANKS; c++) begin
          if (c != b) begin
            accept_first[p][b] = accept_first[p][b] && (!pick_first[p][c] || bank_older[p][b][c]);
          end
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_done[p] = |pick_first[p];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_done[b] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_done[b] = bank_done[b] || accept_first[p][b];
      end
    end
  end

  // Second pass over what is left. Each bank picks among the ports that got nothing, and the
  // banks taken in the first pass are masked after the pick, which keeps the first acceptance
  // off the pick's inputs. A port that was picked in the first pass drops out of every
  // comparison in the last gate, so the comparisons themselves start from the requests.
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] passes;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pick_any;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] accept_second;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int q = 0; q < NUM_PORTS; q++) begin
          passes[b][p][q] = !request[q][b] || beats[b][p][q];
        end
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        pick_any[p][b] = request[p][b] && !port_done[p];
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q != p) begin
            pick_any[p][b] = pick_any[p][b] && (passes[b][p][q] || port_done[q]);
          end
        end
        pick_second[p][b] = pick_any[p][b] && !bank_done[b];
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        accept_second[p][b] = pick_second[p][b];
        for (int c = 0; c < NUM_BANKS; c++) begin
          if (c != b) begin
            accept_second[p][b] = accept_second[p][b] && (!pick_second[p][c] || bank_older[p][b][c]);
          end
        end
      end
    end
  end

  // A port with any pick accepts exactly one, so whether it was granted is known from the picks
  // alone, ahead of the acceptances.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_granted[p] = port_done[p] || (|pick_second[p]);
    end
  end

  // The lookup register takes its data from the first-pass pick when that pick was accepted and
  // from the second-pass pick otherwise. A second pick that is declined leaves the lookup
  // invalid, so the data need not wait for the second acceptance.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant[p][b] = accept_first[p][b] || accept_second[p][b];
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue[b] = replay_issue[b];
      for (int p = 0; p < NUM_PORTS; p++) begin
        issue[b] = issue[b] || grant[p][b];
      end
    end
  end

endmodule
