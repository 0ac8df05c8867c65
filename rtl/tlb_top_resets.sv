// Reset synchronizers of the top and the registered core reset of its own flops
module tlb_top_resets (
  input  logic clk,
  input  logic clk_reg,
  input  logic rst_n,
  input  logic rst_reg_n,
  input  logic test_mode,

  output logic core_reset_n,
  output logic top_reset_n,
  output logic reg_reset_n,
  output logic port_reset_n
);

  logic register_port_reset_n;
  logic core_in_reg_reset_n;
  logic top_reset_q;

  // core reset for the partitions and the output gates
  tlb_reset_sync u_core_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  // The top registers the core reset once, as each partition does on entry,
  // so its own flops leave reset at the same edge as the partitions.
  always_ff @(posedge clk) begin
    top_reset_q <= core_reset_n;
  end

  assign top_reset_n = top_reset_q;

  // register port reset, and the core reset seen from clk_reg
  tlb_reset_sync u_register_port_sync (
    .clk(clk_reg),
    .rst_async_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_sync_n(register_port_reset_n)
  );

  tlb_reset_sync u_core_in_reg_sync (
    .clk(clk_reg),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_in_reg_reset_n)
  );

  // The register port acknowledges nothing while either domain is in reset.
  assign reg_reset_n = register_port_reset_n & core_in_reg_reset_n;

  // The core side of the handshake also sees the register-port reset, so that
  // it drops its acknowledge even when the pulse is too short for reg_req to
  // be seen low. Otherwise a request raised right after such a pulse would
  // collect the acknowledge and read data of the one before.
  tlb_reset_sync u_register_port_in_core_sync (
    .clk(clk),
    .rst_async_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_sync_n(port_reset_n)
  );

endmodule
