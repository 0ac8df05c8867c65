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

endmodule
