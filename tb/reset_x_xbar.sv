`timescale 1ns/1ps
// Four-state reset check of the crossbar partition on its own
module tlb_xbar_reset_x;

  localparam int CHAINS = 20;
  localparam int PORTS = 8;
  localparam int BANKS = 4;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [PORTS-1:0] port_req_valid;
  logic [PORTS*58-1:0] port_req_data;
  wire [PORTS-1:0] port_req_credit;
  wire [PORTS-1:0] port_rsp_valid;
  wire [PORTS*48-1:0] port_rsp_data;
  logic [PORTS-1:0] port_rsp_credit;
  wire [BANKS-1:0] bank_lookup_valid;
  wire [BANKS*67-1:0] bank_lookup_data;
  logic [BANKS-1:0] bank_result_valid;
  logic [BANKS*68-1:0] bank_result_data;
  wire [BANKS-1:0] bank_fill_valid;
  wire [BANKS*170-1:0] bank_fill_data;
  logic [BANKS-1:0] bank_fill_credit;
  logic [BANKS-1:0] bank_slot_request;
  logic [BANKS-1:0] bank_init_done;
  wire walk_valid;
  wire [47:0] walk_data;
  logic walk_credit;
  logic fill_valid;
  logic [1:0] fill_bank;
  logic [169:0] fill_data;
  wire [BANKS-1:0] fill_credit;
  logic inv_valid;
  logic [11:0] inv_ctx;
  wire inv_done;
  wire init_done;
  wire [2:0] event_hits;
  wire [2:0] event_misses;

  tlb_xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .init_done(init_done),
    .event_hits(event_hits),
    .event_misses(event_misses)
  );

  wire [2*PORTS+3*BANKS+9:0] controls = {port_req_credit, port_rsp_valid, bank_lookup_valid, bank_fill_valid,
                                         fill_credit, walk_valid, inv_done, init_done, event_hits, event_misses};

  bit checking;
  int failures;
  longint cycles;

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

  // The partition registers its reset once on entry, so its outputs are judged from the third
  // edge after rst_n falls.
  always @(posedge clk) begin
    cycles++;
    if (checking && $isunknown(controls)) begin
      failures++;
      if (failures <= 10) begin
        $display("RESET-X unknown control output at %.3f ns: port_req_credit %b port_rsp_valid %b bank_lookup_valid %b bank_fill_valid %b fill_credit %b walk_valid %b inv_done %b init_done %b events %b %b",
                 $realtime, port_req_credit, port_rsp_valid, bank_lookup_valid, bank_fill_valid, fill_credit,
                 walk_valid, inv_done, init_done, event_hits, event_misses);
      end
    end
  end

  // data inputs stay unknown throughout; valids, credits and the banks' init_done are driven
  initial begin
    checking = 1'b0;
    failures = 0;
    cycles = 0;
    rst_n = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    port_req_valid = 'x;
    port_req_data = 'x;
    port_rsp_credit = 'x;
    bank_result_valid = 'x;
    bank_result_data = 'x;
    bank_fill_credit = 'x;
    bank_slot_request = 'x;
    bank_init_done = 'x;
    walk_credit = 1'bx;
    fill_valid = 1'bx;
    fill_bank = 'x;
    fill_data = 'x;
    inv_valid = 1'bx;
    inv_ctx = 'x;

    #3.1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    port_req_valid = '0;
    port_rsp_credit = '0;
    bank_result_valid = '0;
    bank_fill_credit = '0;
    bank_slot_request = '0;
    bank_init_done = '0;
    walk_credit = 1'b0;
    fill_valid = 1'b0;
    inv_valid = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    checking = 1'b1;

    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // the banks finish their tag sweep
    repeat (260) @(posedge clk);
    #0.2;
    bank_init_done = '1;
    wait (init_done === 1'b1 || cycles > 800);
    if (init_done !== 1'b1) begin
      failures++;
      $display("RESET-X init_done is %b 800 cycles after reset", init_done);
    end
    repeat (50) @(posedge clk);

    if (failures == 0) begin
      $display("RESET-X PASS after %0d cycles", cycles);
    end else begin
      $display("RESET-X FAIL %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
