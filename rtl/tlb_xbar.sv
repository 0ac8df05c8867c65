module tlb_xbar
  import tlb_pkg::*;
#(
  parameter int MMT_ENTRIES = 32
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

endmodule
