// Lookup register toward one bank (E2)
module tlb_xbar_lookup
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // allocator
  input  logic issue,
  input  logic replay_issue,
  input  logic [NUM_PORTS-1:0] pick_first,
  input  logic [NUM_PORTS-1:0] pick_second,
  input  logic first_done,

  // sources
  input  logic [$bits(lookup_t)-1:0] replay_lookup,
  input  logic [NUM_PORTS-1:0][REQ_CREDITS-1:0] candidate,
  input  req_t [NUM_PORTS-1:0][REQ_CREDITS-1:0] entry,
  input  logic [NUM_PORTS-1:0][3:0] park_slot,

  // toward the bank
  output logic lookup_valid,
  output logic [$bits(lookup_t)-1:0] lookup_data
);

  // Each port's candidate for this bank is chosen by the queue's registered candidate, early in
  // the cycle. The ports' picks come later and select among those lanes, once for each pass. At
  // most one of the replay, the accepted first pick and the second pick is there, so the three
  // are merged by a plain OR, and the late second pick goes through one AND-OR only.
  lookup_t from_replay;
  lookup_t from_first;
  lookup_t from_second;
  lookup_t next_lookup;
  req_t [NUM_PORTS-1:0] lane;

  assign from_replay = replay_issue ? lookup_t'(replay_lookup) : '0;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      lane[p] = '0;
      for (int s = 0; s < REQ_CREDITS; s++) begin
        if (candidate[p][s]) begin
          lane[p] = lane[p] | entry[p][s];
        end
      end
    end
  end

  function automatic lookup_t from_ports(logic [NUM_PORTS-1:0] pick);
    lookup_t chosen;
    chosen = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (pick[p]) begin
        chosen.tag.port = chosen.tag.port | 3'(p);
        chosen.tag.slot = chosen.tag.slot | park_slot[p];
        chosen.tag.req_id = chosen.tag.req_id | lane[p].req_id;
        chosen.op = chosen.op | lane[p].op;
        chosen.ctx = chosen.ctx | lane[p].ctx;
        chosen.vpn = chosen.vpn | lane[p].vpn;
      end
    end
    chosen.tag.source = SRC_NEW;
    return chosen;
  endfunction

  assign from_first = from_ports(pick_first);
  assign from_second = from_ports(pick_second);

  assign next_lookup = from_replay | (first_done ? from_first : '0) | from_second;

  logic valid_q;
  lookup_t lookup_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    lookup_q <= next_lookup;
  end

  assign lookup_valid = valid_q;
  assign lookup_data = lookup_q;

endmodule
