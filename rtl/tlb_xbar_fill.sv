// Fill channel through the crossbar partition, with the banks' fill credits.
// A fill that would be written into a bank and set that a table entry holds waits in the bank's
// output register until the entry lets go. While a bank is held, one of its credits stays here,
// and while a fill waits all of them do, so nothing can arrive behind the waiting fill.
module tlb_xbar_fill
  import tlb_pkg::*;
#(
  parameter int ENTRIES = 16
) (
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
  input  logic [ENTRIES-1:0] table_out_blockers,
  input  logic [ENTRIES-1:0] holding,
  input  logic [NUM_BANKS-1:0] bank_held,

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
  logic [1:0] table_out_cmd;
  logic [NUM_BANKS-1:0] out_valid_q;
  logic [NUM_BANKS-1:0] out_load;
  logic [NUM_BANKS-1:0] waiting_q;
  logic [NUM_BANKS-1:0] waiting_next;
  logic [NUM_BANKS-1:0] release_now;
  logic [NUM_BANKS-1:0][ENTRIES-1:0] blockers_q;
  logic [NUM_BANKS-1:0][ENTRIES-1:0] blockers_left;
  logic blocked;

  assign table_out_cmd = table_out_data[$bits(fill_channel_t)-1 -: 2];
  assign blocked = table_out_cmd == CMD_FILL && |table_out_blockers;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      out_load[b] = table_out_valid && table_out_bank == 2'(b);
      blockers_left[b] = blockers_q[b] & holding;
      release_now[b] = waiting_q[b] && !(|blockers_left[b]);
      waiting_next[b] = out_load[b] ? blocked : waiting_q[b] && !release_now[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      waiting_q <= '0;
    end else begin
      out_valid_q <= (out_load & ~waiting_next) | release_now;
      waiting_q <= waiting_next;
    end
  end

  // entries that the waiting fill waits for, dropped as they let go
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      blockers_q[b] <= out_load[b] ? table_out_blockers : blockers_left[b];
    end
  end

  assign bank_fill_valid = out_valid_q;

`ifndef SYNTHESIS
  // checks start after the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert ((out_load & waiting_q) == '0)
        else $error("fill command behind a waiting fill, banks %b", out_load & waiting_q);
    end
  end
`endif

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

  // Fill credits back to the top. The bank's credit is registered next to its pins first, since
  // the return register sits toward the top's pins on the other sides. The count kept here is
  // brought up to date from flops (the last cycle's credit and return), and the bank's credit
  // only chooses between returning with it or without it, so it reaches the register through
  // one gate.
  logic [NUM_BANKS-1:0] bank_credit_q;
  logic [NUM_BANKS-1:0] credit_q;
  logic [NUM_BANKS-1:0] arrived_q;
  logic [NUM_BANKS-1:0] held_q;
  logic [NUM_BANKS-1:0][1:0] settled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit_q <= '0;
    end else begin
      bank_credit_q <= bank_fill_credit;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    logic [1:0] kept;
    logic [1:0] keep;
    logic return_with;
    logic return_without;

    assign kept = settled_q[b] + 2'(arrived_q[b]) - 2'(credit_q[b]);
    assign keep = waiting_q[b] ? 2'd2 : {1'b0, held_q[b]};
    assign return_with = kept >= keep;
    assign return_without = kept > keep;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[b] <= 1'b0;
        arrived_q[b] <= 1'b0;
        settled_q[b] <= '0;
      end else begin
        credit_q[b] <= bank_credit_q[b] ? return_with : return_without;
        arrived_q[b] <= bank_credit_q[b];
        settled_q[b] <= kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= bank_held;
    end
  end

  assign fill_credit = credit_q;

endmodule
