`timescale 1ns/1ps
// Four-state reset check: from an all-X start, no handshake output is unknown once reset acts
module gurk_tlb_reset_x;

  localparam int PORTS = 8;
  localparam int CHAINS = 61;

  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [PORTS-1:0] cluster_req_valid;
  wire [PORTS-1:0] cluster_req_ready;
  logic [PORTS*56-1:0] cluster_req_data;
  wire [PORTS-1:0] cluster_rsp_valid;
  logic [PORTS-1:0] cluster_rsp_ready;
  wire [PORTS*48-1:0] cluster_rsp_data;
  wire walker_req_valid;
  logic walker_req_ready;
  wire [47:0] walker_req_data;
  logic walker_fill_valid;
  wire walker_fill_ready;
  logic [167:0] walker_fill_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  gurk_tlb dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cluster_req_valid(cluster_req_valid),
    .cluster_req_ready(cluster_req_ready),
    .cluster_req_data(cluster_req_data),
    .cluster_rsp_valid(cluster_rsp_valid),
    .cluster_rsp_ready(cluster_rsp_ready),
    .cluster_rsp_data(cluster_rsp_data),
    .walker_req_valid(walker_req_valid),
    .walker_req_ready(walker_req_ready),
    .walker_req_data(walker_req_data),
    .walker_fill_valid(walker_fill_valid),
    .walker_fill_ready(walker_fill_ready),
    .walker_fill_data(walker_fill_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  wire [2*PORTS+2:0] controls = {cluster_req_ready, cluster_rsp_valid, walker_req_valid, walker_fill_ready, reg_ack};

  bit checking;
  logic [31:0] status;
  int failures;
  longint cycles;

  // the same periods as the bench, with no common factor
  initial begin
    clk = 1'bx;
    #0.3;
    forever begin
      clk = 1'b0;
      #0.4545;
      clk = 1'b1;
      #0.4545;
    end
  end

  initial begin
    clk_reg = 1'bx;
    #1.7;
    forever begin
      clk_reg = 1'b0;
      #2.5;
      clk_reg = 1'b1;
      #2.5;
    end
  end

  task automatic look(string where);
    if (checking && $isunknown(controls)) begin
      failures++;
      if (failures <= 10) begin
        $display("RESET-X unknown control output at %.3f ns (%s): cluster_req_ready %b cluster_rsp_valid %b walker_req_valid %b walker_fill_ready %b reg_ack %b",
                 $realtime, where, cluster_req_ready, cluster_rsp_valid, walker_req_valid, walker_fill_ready, reg_ack);
      end
    end
  endtask

  always @(posedge clk) begin
    cycles++;
    look("clk rising");
  end

  always @(negedge clk) begin
    look("clk falling");
  end

  always @(posedge clk_reg) begin
    look("clk_reg rising");
  end

  // every input starts unknown; only the handshake inputs are driven once reset is asserted
  initial begin
    checking = 1'b0;
    failures = 0;
    cycles = 0;
    rst_n = 1'bx;
    rst_reg_n = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    cluster_req_valid = 'x;
    cluster_req_data = 'x;
    cluster_rsp_ready = 'x;
    walker_req_ready = 1'bx;
    walker_fill_valid = 1'bx;
    walker_fill_data = 'x;
    reg_req = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    #3.1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    cluster_req_valid = '0;
    cluster_rsp_ready = '1;
    walker_req_ready = 1'b1;
    walker_fill_valid = 1'b0;
    reg_req = 1'b0;
    #0.01;
    checking = 1'b1;
    look("right after reset is asserted");

    #30.3;
    rst_reg_n = 1'b1;
    #3.33;
    rst_n = 1'b1;

    // through the tag sweep and past it, with one register read
    wait (cluster_req_ready === {PORTS{1'b1}} || cycles > 800);
    if (cluster_req_ready !== {PORTS{1'b1}}) begin
      failures++;
      $display("RESET-X cluster_req_ready is %b 800 cycles after reset", cluster_req_ready);
    end
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = 12'h008;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1 || cycles > 1200);
    status = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    repeat (100) @(posedge clk);

    if (failures == 0 && status[0] === 1'b1) begin
      $display("RESET-X PASS after %0d cycles", cycles);
    end else begin
      $display("RESET-X FAIL %0d unknown samples, STATUS read %b", failures, status);
    end
    $finish;
  end

endmodule
