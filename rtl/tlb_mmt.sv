module tlb_mmt
  import tlb_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // bank results, registered in the crossbar partition
  input  logic [NUM_BANKS-1:0] result_valid,
  input  logic [NUM_BANKS*$bits(result_t)-1:0] result_data,

  // miss queue near full: no new lookups
  output logic throttle,

  // parking words, reserved at grant
  output logic [NUM_PORTS-1:0] park_available,
  output logic [NUM_PORTS*4-1:0] park_slot,
  input  logic [NUM_PORTS-1:0] park_take,

  // replays and retries toward the allocator
  output logic replay_valid,
  output logic [1:0] replay_bank,
  output logic [$bits(lookup_t)-1:0] replay_lookup,
  input  logic replay_accept,
  input  logic replay_reject,
  input  logic [NUM_PORTS-1:0] port_credit_available,

  // walks
  output logic walk_valid,
  output logic [$bits(walk_t)-1:0] walk_data,
  input  logic walk_credit,

  // fills toward the banks
  input  logic fill_in_valid,
  input  logic [1:0] fill_in_bank,
  input  logic [$bits(fill_channel_t)-1:0] fill_in_data,
  output logic fill_out_valid,
  output logic [1:0] fill_out_bank,
  output logic [$bits(fill_channel_t)-1:0] fill_out_data,

  // invalidate by context
  input  logic inv_valid,
  input  logic [11:0] inv_ctx,
  output logic inv_done
);

endmodule
