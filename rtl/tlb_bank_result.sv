// Bank result stage: status of the lookup in the compare register, the result
// register (E6) and the pseudo-LRU update. The write slot of a fill carries the
// fill done, so it leaves behind every lookup that read the set before it.
module tlb_bank_result
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // compare stage (E5)
  input  logic compare_valid,
  input  logic compare_write,
  input  lookup_t compare_lookup,
  input  logic compare_hit,
  input  logic [1:0] compare_way,
  input  subpage_t compare_entry,
  input  logic [18:0] compare_pbase,
  input  logic [7:0] compare_kind,
  input  logic [3:0] compare_attr,

  // engine's command and write way
  input  logic [1:0] head_command,
  input  logic [11:0] head_ctx,
  input  logic [27:0] head_block,
  input  logic [1:0] capture_way,

  // result register (E6)
  output logic result_valid,
  output logic [$bits(result_t)-1:0] result_data,

  // pseudo-LRU update
  output logic plru_update,
  output logic [7:0] plru_update_set,
  output logic [1:0] plru_update_way
);

  logic present;
  logic allowed;
  logic fault;
  logic [1:0] status;
  logic fill_done;
  logic written;
  logic result_next_valid;
  result_t result_next;
  logic result_clk;

  // status
  assign present = compare_hit && compare_entry.valid;
  assign fault = compare_hit && compare_lookup.may_fault;

  always_comb begin
    case (compare_lookup.op)
      OP_READ: allowed = compare_attr[0];
      OP_WRITE: allowed = compare_attr[1];
      OP_ATOMIC: allowed = compare_attr[2];
      default: allowed = 1'b1;
    endcase
  end

  always_comb begin
    if (!present) begin
      status = ST_PAGE_FAULT;
    end else if (allowed) begin
      status = ST_OK;
    end else begin
      status = ST_PERMISSION_FAULT;
    end
  end

  // result
  assign written = head_command == CMD_FILL;
  assign fill_done = compare_write && (written || head_command == CMD_FILL_STALE);
  assign result_next_valid = compare_valid || fill_done;

  always_comb begin
    result_next.tag = compare_lookup.tag;
    result_next.kind = RES_MISS;
    result_next.payload = {compare_lookup.op, compare_lookup.ctx, compare_lookup.vpn};
    if (!compare_valid) begin
      result_next.tag = '0;
      result_next.kind = RES_FILL_DONE;
      result_next.payload = {5'b0, written, head_ctx, head_block};
    end else if (present) begin
      result_next.kind = RES_RESPONSE;
      result_next.payload = {8'b0, status, compare_kind, compare_attr, 24'b0};
      if (allowed) begin
        result_next.payload[23:0] = {compare_pbase, compare_entry.offset};
      end
    end else if (fault) begin
      result_next.kind = RES_RESPONSE;
      result_next.payload = {8'b0, status, 36'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_next_valid;
    end
  end

  tlb_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_next_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= result_next;
  end

  // pseudo-LRU: hits with a valid subpage (ok or permission fault) and written fills
  assign plru_update = (compare_valid && present) || (compare_write && written);
  assign plru_update_set = compare_valid ? compare_lookup.vpn[13:6] : head_block[9:2];
  assign plru_update_way = compare_valid ? compare_way : capture_way;

endmodule
