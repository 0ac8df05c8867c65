module tlb_bank
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // lookups from the crossbar partition
  input  logic lookup_valid,
  input  logic [$bits(lookup_t)-1:0] lookup_data,

  // results to the crossbar partition
  output logic result_valid,
  output logic [$bits(result_t)-1:0] result_data,

  // fills and set invalidates
  input  logic fill_valid,
  input  logic [$bits(fill_channel_t)-1:0] fill_data,
  output logic fill_credit,

  // engine wants an empty lookup slot
  output logic slot_request,

  // tag sweep after reset finished
  output logic init_done
);

endmodule
