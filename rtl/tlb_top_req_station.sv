// Request station of one cluster port. A two-entry skid buffer with a
// registered ready takes one request per cycle from the cluster, adds its bank
// and sends it to the crossbar partition from the output register, spending
// one of REQ_CREDITS credits per request. The credit loop through the crossbar
// partition is four cycles, so the port sustains one request per cycle.
module tlb_top_req_station
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_gate_n,
  input  logic scan_en,
  input  logic init_done,

  // cluster side
  input  logic cluster_valid,
  output logic cluster_ready,
  input  logic [$bits(req_t)-1:0] cluster_data,

  // crossbar partition side
  output logic xbar_valid,
  output logic [$bits(port_req_t)-1:0] xbar_data,
  input  logic xbar_credit
);

  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);

  req_t incoming;
  port_req_t routed;

  logic ready_q;
  logic main_valid_q;
  logic skid_valid_q;
  logic send_q;
  logic [CREDIT_BITS-1:0] credits_q;
  port_req_t main_q;
  port_req_t skid_q;

  logic accept;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;
  logic send_next;
  logic [CREDIT_BITS-1:0] credits_next;

  // next state with and without a request taken this cycle
  (* keep *) logic [CREDIT_BITS+2:0] state_taken;
  (* keep *) logic [CREDIT_BITS+2:0] state_idle;
  port_req_t main_next;
  logic main_clk;
  logic skid_clk;

  // bank ahead of the register
  assign incoming = req_t'(cluster_data);
  assign routed.bank = bank_of(block_of(incoming.vpn));
  assign routed.req = incoming;

  assign cluster_ready = ready_q & reset_gate_n;
  assign accept = cluster_valid & cluster_ready;

  // The output register frees when it is empty or its request goes out now.
  assign main_free = !main_valid_q | send_q;

  // Occupancy and credits after this edge, for both values of accept. The
  // cluster's valid comes late from the pin, so it only selects between the
  // two precomputed states; the kept nets stop synthesis from folding it back
  // into the credit arithmetic.
  function automatic logic [CREDIT_BITS+2:0] next_state(input logic taken);
    logic main_valid;
    logic skid_valid;
    logic send;
    logic [CREDIT_BITS-1:0] credits;
    if (main_free) begin
      main_valid = skid_valid_q | taken;
      skid_valid = skid_valid_q & taken;
    end else begin
      main_valid = 1'b1;
      skid_valid = skid_valid_q | taken;
    end
    send = main_valid & (credits_q != '0);
    credits = credits_q - CREDIT_BITS'(send) + CREDIT_BITS'(xbar_credit);
    return {main_valid, skid_valid, send, credits};
  endfunction

  assign state_taken = next_state(1'b1);
  assign state_idle = next_state(1'b0);
  assign {main_valid_next, skid_valid_next, send_next, credits_next} = accept ? state_taken : state_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      send_q <= 1'b0;
      credits_q <= CREDIT_BITS'(REQ_CREDITS);
    end else begin
      ready_q <= init_done & !skid_valid_next;
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
      send_q <= send_next;
      credits_q <= credits_next;
    end
  end

  // Both data registers load whenever they are free, so their clock enables
  // come from flops only. The valid bits decide what the contents mean.
  assign main_load = main_free;
  assign skid_load = !skid_valid_q | main_free;
  assign main_next = skid_valid_q ? skid_q : routed;

  tlb_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  tlb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= main_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= routed;
  end

  assign xbar_valid = send_q;
  assign xbar_data = main_q;

endmodule
