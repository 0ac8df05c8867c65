module tlb_xbar
  import tlb_pkg::*;
#(
  parameter int MMT_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [XBAR_CHAINS-1:0] scan_in,
  output logic [XBAR_CHAINS-1:0] scan_out,

  // request and response stations (north)
  input  logic [NUM_PORTS-1:0] port_req_valid,
  input  logic [NUM_PORTS*$bits(port_req_t)-1:0] port_req_data,
  output logic [NUM_PORTS-1:0] port_req_credit,
  output logic [NUM_PORTS-1:0] port_rsp_valid,
  output logic [NUM_PORTS*$bits(rsp_t)-1:0] port_rsp_data,
  input  logic [NUM_PORTS-1:0] port_rsp_credit,

  // banks (west and east)
  output logic [NUM_BANKS-1:0] bank_lookup_valid,
  output logic [NUM_BANKS*$bits(lookup_t)-1:0] bank_lookup_data,
  input  logic [NUM_BANKS-1:0] bank_result_valid,
  input  logic [NUM_BANKS*$bits(result_t)-1:0] bank_result_data,
  output logic [NUM_BANKS-1:0] bank_fill_valid,
  output logic [NUM_BANKS*$bits(fill_channel_t)-1:0] bank_fill_data,
  input  logic [NUM_BANKS-1:0] bank_fill_credit,
  input  logic [NUM_BANKS-1:0] bank_slot_request,
  input  logic [NUM_BANKS-1:0] bank_init_done,

  // walks, fills, invalidates and events (south)
  output logic walk_valid,
  output logic [$bits(walk_t)-1:0] walk_data,
  input  logic walk_credit,
  input  logic fill_valid,
  input  logic [1:0] fill_bank,
  input  logic [$bits(fill_channel_t)-1:0] fill_data,
  output logic [NUM_BANKS-1:0] fill_credit,
  input  logic inv_valid,
  input  logic [11:0] inv_ctx,
  output logic inv_done,
  output logic init_done,
  output logic [2:0] event_hits,
  output logic [2:0] event_misses
);

  localparam int AGE_CLASSES = 6;

  // reset, registered once on entry
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign scan_out = '0;

  // station inputs
  port_req_t [NUM_PORTS-1:0] port_request;
  logic [NUM_PORTS-1:0] station_credit_q;

  assign port_request = port_req_data;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      station_credit_q <= '0;
    end else begin
      station_credit_q <= port_rsp_credit;
    end
  end

  // bank inputs
  logic [NUM_BANKS-1:0] result_valid_q;
  result_t [NUM_BANKS-1:0] result_q;
  logic [NUM_BANKS-1:0] slot_request_q;
  logic [NUM_BANKS-1:0] bank_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      result_valid_q <= '0;
      slot_request_q <= '0;
      bank_ready_q <= '0;
    end else begin
      result_valid_q <= bank_result_valid;
      slot_request_q <= bank_slot_request;
      bank_ready_q <= bank_init_done;
    end
  end

  // result registers (E7)
  always_ff @(posedge clk) begin
    result_q <= bank_result_data;
  end

  // port queues
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant;
  logic [NUM_PORTS-1:0] port_granted;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pending;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][REQ_CREDITS-1:0] candidate;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][AGE_CLASSES-1:0] age_class;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][NUM_BANKS-1:0] bank_older;
  req_t [NUM_PORTS-1:0][REQ_CREDITS-1:0] entry;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    tlb_xbar_port #(
      .AGE_CLASSES(AGE_CLASSES)
    ) u_port (
      .clk(clk),
      .rst_n(rst_q),
      .scan_en(scan_en),
      .in_valid(port_req_valid[p]),
      .in_request(port_request[p]),
      .grant(grant[p]),
      .granted(port_granted[p]),
      .pending(pending[p]),
      .candidate(candidate[p]),
      .age_class(age_class[p]),
      .bank_older(bank_older[p]),
      .entry(entry[p]),
      .credit(port_req_credit[p])
    );
  end

  // miss-merge table
  logic [NUM_BANKS-1:0] throttle;
  logic [NUM_PORTS-1:0][3:0] park_slot;
  logic [NUM_PORTS-1:0] park_take;
  logic replay_valid;
  logic [1:0] replay_bank;
  lookup_t replay_lookup;
  logic replay_accept;
  logic [NUM_PORTS-1:0] credit_available;
  logic table_walk_valid;
  walk_t table_walk_data;
  logic walk_credit_q;
  logic table_fill_in_valid;
  logic [1:0] table_fill_in_bank;
  logic [$bits(fill_channel_t)-1:0] table_fill_in_data;
  logic table_fill_out_valid;
  logic [1:0] table_fill_out_bank;
  logic [$bits(fill_channel_t)-1:0] table_fill_out_data;
  logic [MMT_ENTRIES-1:0] table_fill_out_blockers;
  logic [MMT_ENTRIES-1:0] table_holding;
  logic [NUM_BANKS-1:0] table_bank_held;
  logic inv_valid_q;
  logic [11:0] inv_ctx_q;
  logic table_inv_done;

  tlb_mmt #(
    .ENTRIES(MMT_ENTRIES)
  ) u_mmt (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .result_valid(result_valid_q),
    .result_data(result_q),
    .throttle(throttle),
    .lookup_valid(bank_lookup_valid),
    .park_slot(park_slot),
    .park_take(park_take),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_lookup(replay_lookup),
    .replay_accept(replay_accept),
    .walk_valid(table_walk_valid),
    .walk_data(table_walk_data),
    .walk_credit(walk_credit_q),
    .fill_in_valid(table_fill_in_valid),
    .fill_in_bank(table_fill_in_bank),
    .fill_in_data(table_fill_in_data),
    .fill_out_valid(table_fill_out_valid),
    .fill_out_bank(table_fill_out_bank),
    .fill_out_data(table_fill_out_data),
    .fill_out_blockers(table_fill_out_blockers),
    .holding(table_holding),
    .bank_held(table_bank_held),
    .inv_valid(inv_valid_q),
    .inv_ctx(inv_ctx_q),
    .inv_done(table_inv_done)
  );

  // replay register
  logic [NUM_PORTS-1:0] replay_port;
  logic [NUM_BANKS-1:0] replay_held_bank;
  logic [$bits(lookup_t)-1:0] replay_held_lookup;
  logic [NUM_BANKS-1:0] replay_issue;

  tlb_xbar_replay u_replay (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_port(replay_lookup.tag.port),
    .replay_lookup(replay_lookup),
    .replay_accept(replay_accept),
    .throttle(throttle[replay_bank]),
    .issued(|replay_issue),
    .held_port(replay_port),
    .held_bank(replay_held_bank),
    .held_lookup(replay_held_lookup)
  );

  // allocator
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pick_first;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] pick_second;
  logic [NUM_BANKS-1:0] bank_done;
  logic [NUM_BANKS-1:0] issue;

  tlb_xbar_alloc #(
    .AGE_CLASSES(AGE_CLASSES)
  ) u_alloc (
    .clk(clk),
    .rst_n(rst_q),
    .pending(pending),
    .age_class(age_class),
    .bank_older(bank_older),
    .credit_available(credit_available),
    .throttle(throttle),
    .bank_ready(bank_ready_q),
    .slot_request(slot_request_q),
    .issued(bank_lookup_valid),
    .replay_port(replay_port),
    .replay_bank(replay_held_bank),
    .grant(grant),
    .port_granted(port_granted),
    .pick_first(pick_first),
    .pick_second(pick_second),
    .bank_done(bank_done),
    .replay_issue(replay_issue),
    .issue(issue)
  );

  assign park_take = port_granted;

  // lookup registers (E2)
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_lookup
    logic [NUM_PORTS-1:0] bank_pick_first;
    logic [NUM_PORTS-1:0] bank_pick_second;
    logic [NUM_PORTS-1:0][REQ_CREDITS-1:0] bank_candidate;

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_pick_first[p] = pick_first[p][b];
        bank_pick_second[p] = pick_second[p][b];
        bank_candidate[p] = candidate[p][b];
      end
    end

    tlb_xbar_lookup u_lookup (
      .clk(clk),
      .rst_n(rst_q),
      .issue(issue[b]),
      .replay_issue(replay_issue[b]),
      .pick_first(bank_pick_first),
      .pick_second(bank_pick_second),
      .first_done(bank_done[b]),
      .replay_lookup(replay_held_lookup),
      .candidate(bank_candidate),
      .entry(entry),
      .park_slot(park_slot),
      .lookup_valid(bank_lookup_valid[b]),
      .lookup_data(bank_lookup_data[b*$bits(lookup_t) +: $bits(lookup_t)])
    );
  end

  // response paths (E8)
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_response
    logic granted;

    assign granted = park_take[p];

    tlb_xbar_response #(
      .PORT(p)
    ) u_response (
      .clk(clk),
      .rst_n(rst_q),
      .scan_en(scan_en),
      .result_valid(result_valid_q),
      .result(result_q),
      .granted(granted),
      .credit_available(credit_available[p]),
      .rsp_valid(port_rsp_valid[p]),
      .rsp_data(port_rsp_data[p*$bits(rsp_t) +: $bits(rsp_t)]),
      .station_credit(station_credit_q[p])
    );
  end

  // fills
  tlb_xbar_fill #(
    .ENTRIES(MMT_ENTRIES)
  ) u_fill (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_bank(fill_bank),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .table_in_valid(table_fill_in_valid),
    .table_in_bank(table_fill_in_bank),
    .table_in_data(table_fill_in_data),
    .table_out_valid(table_fill_out_valid),
    .table_out_bank(table_fill_out_bank),
    .table_out_data(table_fill_out_data),
    .table_out_blockers(table_fill_out_blockers),
    .holding(table_holding),
    .bank_held(table_bank_held),
    .bank_fill_valid(bank_fill_valid),
    .bank_fill_data(bank_fill_data),
    .bank_fill_credit(bank_fill_credit)
  );

  // walks
  logic walk_valid_q;
  walk_t walk_q;
  logic walk_clk;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      walk_valid_q <= 1'b0;
      walk_credit_q <= 1'b0;
    end else begin
      walk_valid_q <= table_walk_valid;
      walk_credit_q <= walk_credit;
    end
  end

  tlb_clock_gate u_walk_gate (
    .clk(clk),
    .enable(table_walk_valid),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_q <= table_walk_data;
  end

  assign walk_valid = walk_valid_q;
  assign walk_data = walk_q;

  // invalidate by context
  logic inv_done_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      inv_valid_q <= 1'b0;
      inv_done_q <= 1'b0;
    end else begin
      inv_valid_q <= inv_valid;
      inv_done_q <= table_inv_done;
    end
  end

  always_ff @(posedge clk) begin
    inv_ctx_q <= inv_ctx;
  end

  assign inv_done = inv_done_q;

  // events and init
  logic [2:0] hits;
  logic [2:0] misses;
  logic [2:0] hits_q;
  logic [2:0] misses_q;
  logic init_done_q;

  always_comb begin
    hits = '0;
    misses = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      hits = hits + 3'(result_valid_q[b] && result_q[b].kind == RES_RESPONSE);
      misses = misses + 3'(result_valid_q[b] && result_q[b].kind == RES_MISS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hits_q <= '0;
      misses_q <= '0;
      init_done_q <= 1'b0;
    end else begin
      hits_q <= hits;
      misses_q <= misses;
      init_done_q <= &bank_ready_q;
    end
  end

  assign event_hits = hits_q;
  assign event_misses = misses_q;
  assign init_done = init_done_q;

endmodule
