// Gurk-TLB top level. The top holds the request and response stations of the
// eight cluster ports, the walker interface with per-bank fill queues, the
// invalidate-by-context sequencer, the register port and the reset
// synchronizers, around one crossbar partition and four banks.
module gurk_tlb
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // cluster L1 TLB ports
  input  logic [NUM_PORTS-1:0] cluster_req_valid,
  output logic [NUM_PORTS-1:0] cluster_req_ready,
  input  logic [NUM_PORTS*$bits(req_t)-1:0] cluster_req_data,
  output logic [NUM_PORTS-1:0] cluster_rsp_valid,
  input  logic [NUM_PORTS-1:0] cluster_rsp_ready,
  output logic [NUM_PORTS*$bits(rsp_t)-1:0] cluster_rsp_data,

  // page walker
  output logic walker_req_valid,
  input  logic walker_req_ready,
  output logic [$bits(walk_t)-1:0] walker_req_data,
  input  logic walker_fill_valid,
  output logic walker_fill_ready,
  input  logic [$bits(fill_t)-1:0] walker_fill_data,

  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata
);

  localparam int REQ_BITS = $bits(req_t);
  localparam int PORT_REQ_BITS = $bits(port_req_t);
  localparam int RSP_BITS = $bits(rsp_t);
  localparam int LOOKUP_BITS = $bits(lookup_t);
  localparam int RESULT_BITS = $bits(result_t);
  localparam int FILL_BITS = $bits(fill_channel_t);
  localparam int TOP_CHAIN_FIRST = NUM_BANKS * BANK_CHAINS + XBAR_CHAINS;

  logic core_reset_n;
  logic top_reset_n;
  logic reg_reset_n;
  logic port_reset_n;
  logic walker_gate_n;
  logic init_done_q;

  // crossbar partition, north
  logic [NUM_PORTS-1:0] port_req_valid;
  logic [NUM_PORTS*PORT_REQ_BITS-1:0] port_req_data;
  logic [NUM_PORTS-1:0] port_req_credit;
  logic [NUM_PORTS-1:0] port_rsp_valid;
  logic [NUM_PORTS*RSP_BITS-1:0] port_rsp_data;
  logic [NUM_PORTS-1:0] port_rsp_credit;

  // crossbar partition, banks
  logic [NUM_BANKS-1:0] bank_lookup_valid;
  logic [NUM_BANKS*LOOKUP_BITS-1:0] bank_lookup_data;
  logic [NUM_BANKS-1:0] bank_result_valid;
  logic [NUM_BANKS*RESULT_BITS-1:0] bank_result_data;
  logic [NUM_BANKS-1:0] bank_fill_valid;
  logic [NUM_BANKS*FILL_BITS-1:0] bank_fill_data;
  logic [NUM_BANKS-1:0] bank_fill_credit;
  logic [NUM_BANKS-1:0] bank_slot_request;
  logic [NUM_BANKS-1:0] bank_init_done;

  // crossbar partition, south
  logic walk_valid;
  logic [$bits(walk_t)-1:0] walk_data;
  logic walk_credit;
  logic fill_valid;
  logic [1:0] fill_bank;
  logic [FILL_BITS-1:0] fill_data;
  logic [NUM_BANKS-1:0] fill_credit;
  logic inv_valid;
  logic [11:0] inv_ctx;
  logic inv_done;
  logic xbar_init_done;
  logic [2:0] event_hits;
  logic [2:0] event_misses;

  // top internals
  logic walk_taken;
  logic fill_taken;
  logic step_request;
  logic [7:0] step_set;
  logic step_accept;
  logic [NUM_BANKS-1:0] last_set_done;
  logic sequence_start;
  logic [11:0] sequence_start_ctx;
  logic sequence_busy;
  logic sequence_done;
  logic [11:0] sequence_ctx;
  logic core_ack;
  logic [31:0] core_rdata;

  // resets
  tlb_top_resets u_resets (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .top_reset_n(top_reset_n),
    .reg_reset_n(reg_reset_n),
    .port_reset_n(port_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= xbar_init_done;
    end
  end

  // cluster stations
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic port_gate_n;

    // Each port gates its outputs from a synchronizer of its own, placed
    // with its stations under the pins. One shared synchronizer would drive
    // all sixteen gates from the south region across the die.
    tlb_reset_sync u_gate_sync (
      .clk(clk),
      .rst_async_n(rst_n),
      .test_mode(test_mode),
      .rst_sync_n(port_gate_n)
    );

    tlb_top_req_station u_req_station (
      .clk(clk),
      .rst_n(top_reset_n),
      .reset_gate_n(port_gate_n),
      .scan_en(scan_en),
      .init_done(init_done_q),
      .cluster_valid(cluster_req_valid[p]),
      .cluster_ready(cluster_req_ready[p]),
      .cluster_data(cluster_req_data[p*REQ_BITS +: REQ_BITS]),
      .xbar_valid(port_req_valid[p]),
      .xbar_data(port_req_data[p*PORT_REQ_BITS +: PORT_REQ_BITS]),
      .xbar_credit(port_req_credit[p])
    );

    tlb_top_out_station #(
      .WIDTH(RSP_BITS),
      .ENTRIES(RSP_CREDITS)
    ) u_rsp_station (
      .clk(clk),
      .rst_n(top_reset_n),
      .reset_gate_n(port_gate_n),
      .scan_en(scan_en),
      .in_valid(port_rsp_valid[p]),
      .in_data(port_rsp_data[p*RSP_BITS +: RSP_BITS]),
      .credit(port_rsp_credit[p]),
      .out_valid(cluster_rsp_valid[p]),
      .out_ready(cluster_rsp_ready[p]),
      .out_data(cluster_rsp_data[p*RSP_BITS +: RSP_BITS])
    );
  end

  // walker port reset gate, next to the walker pins
  tlb_reset_sync u_walker_gate_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(walker_gate_n)
  );

  // walk requests
  tlb_top_out_station #(
    .WIDTH($bits(walk_t)),
    .ENTRIES(WALK_CREDITS)
  ) u_walk_station (
    .clk(clk),
    .rst_n(top_reset_n),
    .reset_gate_n(walker_gate_n),
    .scan_en(scan_en),
    .in_valid(walk_valid),
    .in_data(walk_data),
    .credit(walk_taken),
    .out_valid(walker_req_valid),
    .out_ready(walker_req_ready),
    .out_data(walker_req_data)
  );

  // fills and set invalidates
  tlb_top_fill u_fill (
    .clk(clk),
    .rst_n(top_reset_n),
    .reset_gate_n(walker_gate_n),
    .scan_en(scan_en),
    .init_done(init_done_q),
    .walker_fill_valid(walker_fill_valid),
    .walker_fill_ready(walker_fill_ready),
    .walker_fill_data(walker_fill_data),
    .fill_taken(fill_taken),
    .step_request(step_request),
    .step_ctx(sequence_ctx),
    .step_set(step_set),
    .step_accept(step_accept),
    .last_set_done(last_set_done),
    .fill_valid(fill_valid),
    .fill_bank(fill_bank),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .walk_taken(walk_taken),
    .walk_credit(walk_credit)
  );

  tlb_top_sequencer u_sequencer (
    .clk(clk),
    .rst_n(top_reset_n),
    .init_done(init_done_q),
    .start(sequence_start),
    .start_ctx(sequence_start_ctx),
    .busy(sequence_busy),
    .done(sequence_done),
    .ctx(sequence_ctx),
    .inv_valid(inv_valid),
    .inv_ctx(inv_ctx),
    .inv_done(inv_done),
    .step_request(step_request),
    .step_set(step_set),
    .step_accept(step_accept),
    .last_set_done(last_set_done)
  );

  // register port
  tlb_top_registers u_registers (
    .clk(clk),
    .rst_n(top_reset_n),
    .port_reset_n(port_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[11:0]),
    .ack(core_ack),
    .rdata(core_rdata),
    .event_hits(event_hits),
    .event_misses(event_misses),
    .walk_taken(walk_taken),
    .fill_taken(fill_taken),
    .init_done(init_done_q),
    .inv_busy(sequence_busy),
    .inv_done(sequence_done),
    .inv_ctx(sequence_ctx),
    .inv_start(sequence_start),
    .inv_start_ctx(sequence_start_ctx)
  );

  tlb_top_reg_port u_reg_port (
    .clk_reg(clk_reg),
    .rst_n(reg_reset_n),
    .reset_gate_n(reg_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  // crossbar partition
  tlb_xbar u_xbar (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[NUM_BANKS*BANK_CHAINS +: XBAR_CHAINS]),
    .scan_out(scan_out[NUM_BANKS*BANK_CHAINS +: XBAR_CHAINS]),
    .port_req_valid(port_req_valid),
    .port_req_data(port_req_data),
    .port_req_credit(port_req_credit),
    .port_rsp_valid(port_rsp_valid),
    .port_rsp_data(port_rsp_data),
    .port_rsp_credit(port_rsp_credit),
    .bank_lookup_valid(bank_lookup_valid),
    .bank_lookup_data(bank_lookup_data),
    .bank_result_valid(bank_result_valid),
    .bank_result_data(bank_result_data),
    .bank_fill_valid(bank_fill_valid),
    .bank_fill_data(bank_fill_data),
    .bank_fill_credit(bank_fill_credit),
    .bank_slot_request(bank_slot_request),
    .bank_init_done(bank_init_done),
    .walk_valid(walk_valid),
    .walk_data(walk_data),
    .walk_credit(walk_credit),
    .fill_valid(fill_valid),
    .fill_bank(fill_bank),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .inv_valid(inv_valid),
    .inv_ctx(inv_ctx),
    .inv_done(inv_done),
    .init_done(xbar_init_done),
    .event_hits(event_hits),
    .event_misses(event_misses)
  );

  // banks
  tlb_bank u_bank0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid(bank_lookup_valid[0]),
    .lookup_data(bank_lookup_data[0*LOOKUP_BITS +: LOOKUP_BITS]),
    .result_valid(bank_result_valid[0]),
    .result_data(bank_result_data[0*RESULT_BITS +: RESULT_BITS]),
    .fill_valid(bank_fill_valid[0]),
    .fill_data(bank_fill_data[0*FILL_BITS +: FILL_BITS]),
    .fill_credit(bank_fill_credit[0]),
    .slot_request(bank_slot_request[0]),
    .init_done(bank_init_done[0])
  );

  tlb_bank u_bank1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid(bank_lookup_valid[1]),
    .lookup_data(bank_lookup_data[1*LOOKUP_BITS +: LOOKUP_BITS]),
    .result_valid(bank_result_valid[1]),
    .result_data(bank_result_data[1*RESULT_BITS +: RESULT_BITS]),
    .fill_valid(bank_fill_valid[1]),
    .fill_data(bank_fill_data[1*FILL_BITS +: FILL_BITS]),
    .fill_credit(bank_fill_credit[1]),
    .slot_request(bank_slot_request[1]),
    .init_done(bank_init_done[1])
  );

  tlb_bank u_bank2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid(bank_lookup_valid[2]),
    .lookup_data(bank_lookup_data[2*LOOKUP_BITS +: LOOKUP_BITS]),
    .result_valid(bank_result_valid[2]),
    .result_data(bank_result_data[2*RESULT_BITS +: RESULT_BITS]),
    .fill_valid(bank_fill_valid[2]),
    .fill_data(bank_fill_data[2*FILL_BITS +: FILL_BITS]),
    .fill_credit(bank_fill_credit[2]),
    .slot_request(bank_slot_request[2]),
    .init_done(bank_init_done[2])
  );

  tlb_bank u_bank3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid(bank_lookup_valid[3]),
    .lookup_data(bank_lookup_data[3*LOOKUP_BITS +: LOOKUP_BITS]),
    .result_valid(bank_result_valid[3]),
    .result_data(bank_result_data[3*RESULT_BITS +: RESULT_BITS]),
    .fill_valid(bank_fill_valid[3]),
    .fill_data(bank_fill_data[3*FILL_BITS +: FILL_BITS]),
    .fill_credit(bank_fill_credit[3]),
    .slot_request(bank_slot_request[3]),
    .init_done(bank_init_done[3])
  );

  // The top's own chains are stitched by the flow, which replaces these ties.
  assign scan_out[TOP_CHAIN_FIRST +: TOP_CHAINS + 1] = '0;

endmodule
