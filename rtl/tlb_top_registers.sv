// Registers and event counters, core side of the register port. reg_req is
// synchronized into clk, and once it is seen the held address, write flag and
// data are captured and the access is done in the next cycle. The acknowledge
// stays high until reg_req is seen low, and the read data stays in its
// register until the next access, so the clk_reg side can take it under the
// acknowledge.
module tlb_top_registers (
  input  logic clk,
  input  logic rst_n,
  input  logic port_reset_n,
  input  logic scan_en,

  // register port pins, clk_reg domain
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [11:0] reg_wdata,

  // toward the clk_reg side
  output logic ack,
  output logic [31:0] rdata,

  // events
  input  logic [2:0] event_hits,
  input  logic [2:0] event_misses,
  input  logic walk_taken,
  input  logic fill_taken,

  // status and invalidate sequencer
  input  logic init_done,
  input  logic inv_busy,
  input  logic inv_done,
  input  logic [11:0] inv_ctx,
  output logic inv_start,
  output logic [11:0] inv_start_ctx
);

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_INV_CTX = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HITS = 12'h010;
  localparam logic [11:0] ADDR_MISSES = 12'h014;
  localparam logic [11:0] ADDR_WALKS = 12'h018;
  localparam logic [11:0] ADDR_FILLS = 12'h01C;

  logic handshake_reset_n;
  logic request;
  logic access_q;
  logic ack_q;
  logic write_q;
  logic [11:0] address_q;
  logic [11:0] wdata_q;
  logic [31:0] rdata_q;
  logic enable_q;
  logic [2:0] hits_q;
  logic [2:0] misses_q;
  logic walk_q;
  logic fill_q;
  logic [31:0] hit_count_q;
  logic [31:0] miss_count_q;
  logic [31:0] walk_count_q;
  logic [31:0] fill_count_q;

  logic capture;
  logic write_control;
  logic clear;
  logic [31:0] read_value;
  logic command_clk;
  logic rdata_clk;

  // handshake
  assign handshake_reset_n = rst_n & port_reset_n;

  tlb_sync u_request_sync (
    .clk(clk),
    .rst_n(handshake_reset_n),
    .d(reg_req),
    .q(request)
  );

  assign capture = request & !access_q & !ack_q;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      access_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      access_q <= capture;
      ack_q <= access_q | (ack_q & request);
    end
  end

  assign ack = ack_q;

  // The requester holds address, write flag and data while reg_req is high,
  // so they are stable when the synchronized request captures them.
  tlb_clock_gate u_command_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= reg_write;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // writes
  assign write_control = access_q & write_q & (address_q == ADDR_CONTROL);
  assign clear = write_control & wdata_q[1];
  assign inv_start = access_q & write_q & (address_q == ADDR_INV_CTX);
  assign inv_start_ctx = wdata_q[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else if (write_control) begin
      enable_q <= wdata_q[0];
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits_q <= '0;
      misses_q <= '0;
      walk_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      hits_q <= event_hits;
      misses_q <= event_misses;
      walk_q <= walk_taken;
      fill_q <= fill_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hit_count_q <= '0;
      miss_count_q <= '0;
      walk_count_q <= '0;
      fill_count_q <= '0;
    end else if (enable_q) begin
      hit_count_q <= hit_count_q + 32'(hits_q);
      miss_count_q <= miss_count_q + 32'(misses_q);
      walk_count_q <= walk_count_q + 32'(walk_q);
      fill_count_q <= fill_count_q + 32'(fill_q);
    end
  end

  // reads
  always_comb begin
    case (address_q)
      ADDR_CONTROL: read_value = {31'b0, enable_q};
      ADDR_INV_CTX: read_value = {20'b0, inv_ctx};
      ADDR_STATUS: read_value = {29'b0, inv_done, inv_busy, init_done};
      ADDR_HITS: read_value = hit_count_q;
      ADDR_MISSES: read_value = miss_count_q;
      ADDR_WALKS: read_value = walk_count_q;
      ADDR_FILLS: read_value = fill_count_q;
      default: read_value = '0;
    endcase
  end

  tlb_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(access_q),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  assign rdata = rdata_q;

endmodule
