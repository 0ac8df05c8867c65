// Fill channel through the crossbar partition, with the banks' fill credits
module tlb_xbar_fill
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // from the top
  input  logic fill_valid,
  input  logic [1:0] fill_bank,
  input  logic [$bits(fill_channel_t)-1:0] fill_data,
  output logic [NUM_BANKS-1:0] fill_credit,

  // through the miss-merge table, which marks stale fills
  output logic table_in_valid,
  output logic [1:0] table_in_bank,
  output logic [$bits(fill_channel_t)-1:0] table_in_data,
  input  logic table_out_valid,
  input  logic [1:0] table_out_bank,
  input  logic [$bits(fill_channel_t)-1:0] table_out_data,

  // toward the banks
  output logic [NUM_BANKS-1:0] bank_fill_valid,
  output logic [NUM_BANKS-1:0][$bits(fill_channel_t)-1:0] bank_fill_data,
  input  logic [NUM_BANKS-1:0] bank_fill_credit
);

  // input register
  logic in_valid_q;
  logic [1:0] in_bank_q;
  logic [$bits(fill_channel_t)-1:0] in_data_q;
  logic in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_bank_q <= fill_bank;
  end

  tlb_clock_gate u_in_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= fill_data;
  end

  assign table_in_valid = in_valid_q;
  assign table_in_bank = in_bank_q;
  assign table_in_data = in_data_q;

  // Output registers, one for each bank next to its pins. Each loads only with a command for
  // its own bank.
  logic [NUM_BANKS-1:0] out_valid_q;
  logic [NUM_BANKS-1:0] out_load;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      out_load[b] = table_out_valid && table_out_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= out_load;
    end
  end

  assign bank_fill_valid = out_valid_q;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_out
    logic out_clk;
    logic [$bits(fill_channel_t)-1:0] data_q;

    tlb_clock_gate u_gate (
      .clk(clk),
      .enable(out_load[b]),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      data_q <= table_out_data;
    end

    assign bank_fill_data[b] = data_q;
  end

  // fill credits back to the top
  logic [NUM_BANKS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= bank_fill_credit;
    end
  end

  assign fill_credit = credit_q;

endmodule
