`timescale 1ns/1ps
// Four-state reset check of the bank partition on its own
module tlb_bank_reset_x;

  localparam int CHAINS = 8;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic lookup_valid;
  logic [66:0] lookup_data;
  wire result_valid;
  wire [67:0] result_data;
  logic fill_valid;
  logic [169:0] fill_data;
  wire fill_credit;
  wire slot_request;
  wire init_done;

  tlb_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lookup_valid(lookup_valid),
    .lookup_data(lookup_data),
    .result_valid(result_valid),
    .result_data(result_data),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .slot_request(slot_request),
    .init_done(init_done)
  );

  wire [3:0] controls = {result_valid, fill_credit, slot_request, init_done};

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
        $display("RESET-X unknown control output at %.3f ns: result_valid %b fill_credit %b slot_request %b init_done %b",
                 $realtime, result_valid, fill_credit, slot_request, init_done);
      end
    end
  end

  // data inputs stay unknown throughout; only valids and the reset are driven
  initial begin
    checking = 1'b0;
    failures = 0;
    cycles = 0;
    rst_n = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    lookup_valid = 1'bx;
    lookup_data = 'x;
    fill_valid = 1'bx;
    fill_data = 'x;

    #3.1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    lookup_valid = 1'b0;
    fill_valid = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    checking = 1'b1;

    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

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
