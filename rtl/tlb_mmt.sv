// Miss-merge table of the crossbar partition
//
// Misses and fill dones from the banks queue in arrival order and are taken one per cycle: a
// miss is merged onto the entry of its {ctx, block}, re-arms an entry whose fill has come, takes
// a free entry and walks, or goes to the overflow list when the table is full. On a fill done
// the entry's requesters are read out of the parking SRAM and replayed through the banks. The
// SRAM has one port, and parking writes and reads take turns.
module tlb_mmt
  import tlb_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // bank results, registered in the crossbar partition
  input  logic [NUM_BANKS-1:0] result_valid,
  input  logic [NUM_BANKS*$bits(result_t)-1:0] result_data,

  // a bank's share of the miss queue near full: no new lookups on that bank
  output logic [NUM_BANKS-1:0] throttle,
  input  logic [NUM_BANKS-1:0] lookup_valid,

  // parking words, reserved at grant
  output logic [NUM_PORTS*4-1:0] park_slot,
  input  logic [NUM_PORTS-1:0] park_take,

  // replays toward the allocator
  output logic replay_valid,
  output logic [1:0] replay_bank,
  output logic [$bits(lookup_t)-1:0] replay_lookup,
  input  logic replay_accept,

  // walks
  output logic walk_valid,
  output logic [$bits(walk_t)-1:0] walk_data,
  input  logic walk_credit,

  // fills toward the banks
  input  logic fill_in_valid,
  input  logic [1:0] fill_in_bank,
  input  logic [$bits(fill_channel_t)-1:0] fill_in_data,
  output logic fill_out_valid,
  output logic [1:0] fill_out_bank,
  output logic [$bits(fill_channel_t)-1:0] fill_out_data,
  output logic [ENTRIES-1:0] fill_out_blockers,
  output logic [ENTRIES-1:0] holding,
  output logic [NUM_BANKS-1:0] bank_held,

  // invalidate by context
  input  logic inv_valid,
  input  logic [11:0] inv_ctx,
  output logic inv_done
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WALK_PENDING = 3'd1;
  localparam logic [2:0] READ_PENDING = 3'd3;

  result_t [NUM_BANKS-1:0] result;
  result_t [NUM_BANKS-1:0] result_marked;
  fill_channel_t fill_in;

  assign result = result_data;
  assign fill_in = fill_in_data;

  // miss queue
  logic fill_sent;
  logic queue_valid;
  logic queue_done;
  logic [1:0] queue_source;
  logic [6:0] queue_address;
  logic [9:0] queue_req_id;
  logic [45:0] queue_payload;
  logic queue_take;
  logic urgent;

  tlb_mmt_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result(result_marked),
    .issued(lookup_valid),
    .fill_sent(fill_sent),
    .fill_bank(fill_in_bank),
    .head_valid(queue_valid),
    .head_done(queue_done),
    .head_source(queue_source),
    .head_address(queue_address),
    .head_req_id(queue_req_id),
    .head_payload(queue_payload),
    .head_take(queue_take),
    .throttle(throttle),
    .urgent(urgent)
  );

  // parking words
  logic [NUM_BANKS-1:0] response_back;
  lookup_tag_t [NUM_BANKS-1:0] result_tag;
  logic [NUM_PORTS-1:0][3:0] park_slot_word;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      response_back[b] = result_valid[b] && result[b].kind == RES_RESPONSE;
      result_tag[b] = result[b].tag;
    end
  end

  tlb_mmt_park u_park (
    .clk(clk),
    .rst_n(rst_n),
    .take(park_take),
    .release_valid(response_back),
    .release_tag(result_tag),
    .slot(park_slot_word)
  );

  assign park_slot = park_slot_word;

  // entries
  logic [39:0] compare_key;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0][2:0] state;
  logic [ENTRIES-1:0][39:0] key;
  logic [ENTRIES-1:0][3:0] walk_subpage;
  logic [ENTRIES-1:0][1:0] walk_op;
  logic [ENTRIES-1:0][6:0] head;
  logic [ENTRIES-1:0] rearm;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] inflight_full;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] link;
  logic [39:0] link_key;
  logic [6:0] link_address;
  logic [3:0] link_subpage;
  logic [1:0] link_op;
  logic [ENTRIES-1:0] replay_miss;
  logic [ENTRIES-1:0] fill_done;
  logic fill_written;
  logic [ENTRIES-1:0] readout_start;
  logic [ENTRIES-1:0] readout_end;
  logic [ENTRIES-1:0] replay_issued;
  logic [ENTRIES-1:0] replay_answered;
  logic [ENTRIES-1:0] walk_sent;
  logic [ENTRIES-1:0] walk_pending;
  logic [ENTRIES-1:0] read_pending;
  logic any_free;
  logic stale_fill_match;
  logic [ENTRIES-1:0] answer;
  logic [ENTRIES-1:0] walk_taken;

  always_comb begin
    any_free = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      walk_pending[e] = state[e] == WALK_PENDING;
      read_pending[e] = state[e] == READ_PENDING;
      any_free = any_free || state[e] == FREE;
    end
  end

  tlb_mmt_table #(
    .ENTRIES(ENTRIES)
  ) u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .compare_key(compare_key),
    .match(match),
    .fill_ctx(fill_in.fill.ctx),
    .fill_stale(stale_fill_match),
    .fill_valid(fill_sent),
    .fill_key({fill_in.fill.ctx, fill_in.fill.block}),
    .fill_bank(fill_in_bank),
    .answer(answer),
    .fill_blockers(fill_out_blockers),
    .holding(holding),
    .bank_held(bank_held),
    .state(state),
    .key(key),
    .walk_subpage(walk_subpage),
    .walk_op(walk_op),
    .head(head),
    .rearm(rearm),
    .written(written),
    .inflight_full(inflight_full),
    .allocate(allocate),
    .link(link),
    .link_key(link_key),
    .link_address(link_address),
    .link_subpage(link_subpage),
    .link_op(link_op),
    .replay_miss(replay_miss),
    .fill_done(fill_done),
    .fill_written(fill_written),
    .readout_start(readout_start),
    .readout_end(readout_end),
    .replay_issued(replay_issued),
    .replay_answered(replay_answered),
    .walk_sent(walk_sent),
    .walk_taken(walk_taken),
    .mark_valid(inv_valid),
    .mark_ctx(inv_ctx)
  );

  // A fill is dropped when a walking entry of its context is marked stale. A fill of another
  // block of that context is then dropped as well, which costs its requesters one more walk
  // in the few hundred cycles after an invalidate and saves a second set of key comparators.
  fill_channel_t fill_out;
  logic fill_stale;

  assign fill_stale = fill_in_valid && fill_in.cmd == CMD_FILL && stale_fill_match;
  assign fill_sent = fill_in_valid && (fill_in.cmd == CMD_FILL || fill_in.cmd == CMD_FILL_STALE);

  always_comb begin
    fill_out = fill_in;
    if (fill_stale) begin
      fill_out.cmd = CMD_FILL_STALE;
    end
  end

  assign fill_out_valid = fill_in_valid;
  assign fill_out_bank = fill_in_bank;
  assign fill_out_data = fill_out;

  // answer marks, carried to the fill dones
  tlb_mmt_answer u_answer (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_sent),
    .fill_bank(fill_in_bank),
    .fill_answer(|answer),
    .result_valid(result_valid),
    .result(result),
    .result_marked(result_marked)
  );

  // invalidate marking takes one cycle, so a fill checked before it leaves ahead of inv_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_done <= 1'b0;
    end else begin
      inv_done <= inv_valid;
    end
  end

  // processing
  logic overflow_valid;
  logic [6:0] overflow_address;
  req_t overflow_request;
  logic overflow_take;
  logic overflow_idle;
  logic overflow_held;
  logic overflow_push;
  logic [6:0] overflow_head;
  logic overflow_head_valid;
  logic write_request;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic write_grant;

  tlb_mmt_process #(
    .ENTRIES(ENTRIES)
  ) u_process (
    .clk(clk),
    .rst_n(rst_n),
    .queue_valid(queue_valid),
    .queue_done(queue_done),
    .queue_source(queue_source),
    .queue_address(queue_address),
    .queue_req_id(queue_req_id),
    .queue_payload(queue_payload),
    .queue_take(queue_take),
    .overflow_valid(overflow_valid),
    .overflow_address(overflow_address),
    .overflow_request(overflow_request),
    .overflow_take(overflow_take),
    .overflow_empty(overflow_idle),
    .overflow_held(overflow_held),
    .compare_key(compare_key),
    .match(match),
    .state(state),
    .head(head),
    .rearm(rearm),
    .allocate(allocate),
    .link(link),
    .link_key(link_key),
    .link_address(link_address),
    .link_subpage(link_subpage),
    .link_op(link_op),
    .replay_miss(replay_miss),
    .fill_done(fill_done),
    .fill_written(fill_written),
    .overflow_push(overflow_push),
    .overflow_head(overflow_head),
    .overflow_head_valid(overflow_head_valid),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_grant(write_grant)
  );

  // readout and overflow
  logic read_request;
  logic [6:0] read_address;
  logic read_grant;
  logic [63:0] read_data;
  lookup_t replay_word;

  tlb_mmt_replay #(
    .ENTRIES(ENTRIES)
  ) u_replay (
    .clk(clk),
    .rst_n(rst_n),
    .read_pending(read_pending),
    .head(head),
    .walk_subpage(walk_subpage),
    .written(written),
    .inflight_full(inflight_full),
    .any_free(any_free),
    .readout_start(readout_start),
    .readout_end(readout_end),
    .replay_issued(replay_issued),
    .replay_answered(replay_answered),
    .result_valid(result_valid),
    .result(result),
    .overflow_push(overflow_push),
    .overflow_push_address(write_address),
    .overflow_head(overflow_head),
    .overflow_head_valid(overflow_head_valid),
    .overflow_idle(overflow_idle),
    .overflow_held(overflow_held),
    .overflow_valid(overflow_valid),
    .overflow_address(overflow_address),
    .overflow_request(overflow_request),
    .overflow_take(overflow_take),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_lookup(replay_word),
    .replay_accept(replay_accept),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .read_data(read_data)
  );

  assign replay_lookup = replay_word;

  // walks
  walk_t walk_word;

  tlb_mmt_walk #(
    .ENTRIES(ENTRIES)
  ) u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .pending(walk_pending),
    .key(key),
    .walk_subpage(walk_subpage),
    .walk_op(walk_op),
    .sent(walk_sent),
    .taken(walk_taken),
    .walk_valid(walk_valid),
    .walk_data(walk_word),
    .walk_credit(walk_credit)
  );

  assign walk_data = walk_word;

  // parking SRAM: writes and reads take turns
  logic read_turn;
  logic sram_enable;
  logic sram_write;
  logic [6:0] sram_address;
  logic [63:0] sram_write_data;

  assign write_grant = write_request && (!read_request || !read_turn || urgent);
  assign read_grant = read_request && !write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
    end else if (write_grant) begin
      read_turn <= 1'b1;
    end else if (read_grant) begin
      read_turn <= 1'b0;
    end
  end

  assign sram_enable = write_grant || read_grant;
  assign sram_write = write_grant;
  assign sram_address = write_grant ? write_address : read_address;
  assign sram_write_data = write_data;

  tlb_sram_128x64 u_parking (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(read_data)
  );

endmodule
