// Register port, clk_reg side. The core's acknowledge is synchronized into
// clk_reg, the read data is taken into reg_rdata while it stands, and reg_ack
// rises one edge later. reg_ack falls after the core has seen reg_req low.
module tlb_top_reg_port (
  input  logic clk_reg,
  input  logic rst_n,
  input  logic reset_gate_n,
  input  logic scan_en,

  input  logic reg_req,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // core side, clk domain
  input  logic core_ack,
  input  logic [31:0] core_rdata
);

  logic acknowledged;
  logic loaded_q;
  logic ack_q;
  logic [31:0] rdata_q;

  logic load;
  logic rdata_clk;

  tlb_sync u_ack_sync (
    .clk(clk_reg),
    .rst_n(rst_n),
    .d(core_ack),
    .q(acknowledged)
  );

  assign load = acknowledged & reg_req & !loaded_q;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      loaded_q <= acknowledged & (loaded_q | reg_req);
      ack_q <= acknowledged & loaded_q;
    end
  end

  // The core holds its read data while its acknowledge is high.
  tlb_clock_gate u_rdata_gate (
    .clk(clk_reg),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= core_rdata;
  end

  assign reg_ack = ack_q & reset_gate_n;
  assign reg_rdata = rdata_q;

endmodule
