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

  // occupancy after this edge
  always_comb begin
    if (main_free) begin
      main_valid_next = skid_valid_q | accept;
      skid_valid_next = skid_valid_q & accept;
    end else begin
      main_valid_next = 1'b1;
      skid_valid_next = skid_valid_q | accept;
    end
  end

  // credits
  assign send_next = main_valid_next & (credits_q != '0);
  assign credits_next = credits_q - CREDIT_BITS'(send_next) + CREDIT_BITS'(xbar_credit);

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
