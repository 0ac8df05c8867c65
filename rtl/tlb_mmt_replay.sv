// Readout and overflow list of the miss-merge table
//
// The readout takes the whole list of one filled entry and reads it word by word, and every word
// is offered to the allocator as a replay from one register. The requester still holds its
// response credit, so the allocator takes every replay. The overflow list is a stack that is
// taken in whole batches, so no word waits behind more than one batch of later words. The entry
// of every replay in flight is kept in order, since all replays return at one latency.
module tlb_mmt_replay
  import tlb_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,

  // entry view
  input  logic [ENTRIES-1:0] read_pending,
  input  logic [ENTRIES-1:0][6:0] head,
  input  logic [ENTRIES-1:0][3:0] walk_subpage,
  input  logic [ENTRIES-1:0] written,
  input  logic [ENTRIES-1:0] inflight_full,
  input  logic any_free,

  // entry events
  output logic [ENTRIES-1:0] readout_start,
  output logic [ENTRIES-1:0] readout_end,
  output logic [ENTRIES-1:0] replay_issued,
  output logic [ENTRIES-1:0] replay_answered,

  // bank results
  input  logic [NUM_BANKS-1:0] result_valid,
  input  result_t [NUM_BANKS-1:0] result,

  // overflow list
  input  logic overflow_push,
  input  logic [6:0] overflow_push_address,
  output logic [6:0] overflow_head,
  output logic overflow_head_valid,
  output logic overflow_idle,
  input  logic overflow_held,
  output logic overflow_valid,
  output logic [6:0] overflow_address,
  output req_t overflow_request,
  input  logic overflow_take,

  // replays
  output logic replay_valid,
  output logic [1:0] replay_bank,
  output lookup_t replay_lookup,
  input  logic replay_accept,

  // parking SRAM
  output logic read_request,
  output logic [6:0] read_address,
  input  logic read_grant,
  input  logic [63:0] read_data
);

  localparam int INDEX = $clog2(ENTRIES);
  localparam int FIFO_DEPTH = 8;

  // readout engine
  logic active;
  logic [ENTRIES-1:0] entry;
  logic [6:0] pointer;
  logic [3:0] walked;
  logic fill_written;
  logic fetched_last;
  logic [ENTRIES-1:0] first_pending;
  logic start;
  logic starting;
  logic finish;
  logic [6:0] entry_head;
  logic [3:0] start_walked;
  logic start_written;
  logic entry_full;

  // Entries are served round robin, from the one after the last entry read out. Taking the
  // lowest pending entry let busy low entries hold back a higher one without end.
  logic [ENTRIES-1:0] after_last;
  logic [ENTRIES-1:0] later_pending;
  logic [ENTRIES-1:0] candidates;

  assign later_pending = read_pending & after_last;
  assign candidates = |later_pending ? later_pending : read_pending;

  always_comb begin
    first_pending = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (candidates[e]) begin
        first_pending = '0;
        first_pending[e] = 1'b1;
      end
    end
  end

  always_comb begin
    entry_head = '0;
    start_walked = '0;
    start_written = 1'b0;
    entry_full = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_pending[e]) begin
        start_walked = start_walked | walk_subpage[e];
        start_written = start_written | written[e];
      end
      if (entry[e]) begin
        entry_head = entry_head | head[e];
        entry_full = entry_full | inflight_full[e];
      end
    end
  end

  assign start = !active && |read_pending;
  assign readout_start = start ? first_pending : '0;

  // words in the read, fetch and replay stages
  logic read_busy;
  logic read_overflow;
  logic [6:0] read_at;
  logic fetch_valid;
  logic fetch_overflow;
  logic [6:0] fetch_address;
  logic fetch_late;
  req_t fetched;
  logic held_valid;
  logic fetch_to_replay;
  logic fetch_leaving;

  assign finish = active && fetched_last && !(read_busy && !read_overflow)
    && !(fetch_valid && !fetch_overflow) && !held_valid;
  assign readout_end = finish ? entry : '0;

  // The list head is taken one cycle after the start, so that a requester linked late in the
  // start cycle is read out with the others.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (start) begin
      after_last <= ~(first_pending | (first_pending - 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry <= first_pending;
      walked <= start_walked;
      fill_written <= start_written;
    end
  end

  // overflow list
  logic overflow_batch_valid;
  logic [6:0] overflow_batch;

  assign overflow_idle = !overflow_head_valid && !overflow_batch_valid
    && !(read_busy && read_overflow) && !(fetch_valid && fetch_overflow) && !overflow_held;

  // one read at a time, into an empty or emptying fetch register
  logic read_open;
  logic want_readout;
  logic want_overflow;

  // an overflow word leaves the fetch register only when the compare stage takes it, which
  // depends on this cycle's SRAM grant, so it holds back the next read until then
  assign read_open = !read_busy && (!fetch_valid || fetch_to_replay);
  assign want_readout = active && !starting && !fetched_last;
  assign want_overflow = overflow_batch_valid && any_free && !overflow_held
    && !(fetch_valid && fetch_overflow);
  assign read_request = read_open && (want_readout || want_overflow);
  assign read_address = want_readout ? pointer : overflow_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_overflow <= !want_readout;
      read_at <= read_address;
    end
  end

  // list pointers follow the word that comes back; a word that points to itself is the last
  logic [6:0] read_next;
  logic read_last;

  assign read_next = read_data[62:56];
  assign read_last = read_next == read_at;

  always_ff @(posedge clk) begin
    if (starting) begin
      pointer <= entry_head;
    end else if (read_busy && !read_overflow) begin
      pointer <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_last <= 1'b0;
    end else if (start) begin
      fetched_last <= 1'b0;
    end else if (read_busy && !read_overflow) begin
      fetched_last <= read_last;
    end
  end

  // overflow list head and batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_head_valid <= 1'b0;
      overflow_batch_valid <= 1'b0;
    end else begin
      if (overflow_push) begin
        overflow_head_valid <= 1'b1;
      end else if (!overflow_batch_valid) begin
        overflow_head_valid <= 1'b0;
      end

      if (read_busy && read_overflow) begin
        overflow_batch_valid <= !read_last;
      end else if (!overflow_batch_valid && !overflow_push) begin
        overflow_batch_valid <= overflow_head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_push) begin
      overflow_head <= overflow_push_address;
    end

    if (read_busy && read_overflow) begin
      overflow_batch <= read_next;
    end else if (!overflow_batch_valid && !overflow_push) begin
      overflow_batch <= overflow_head;
    end
  end

  // fetch register
  assign fetch_to_replay = fetch_valid && !fetch_overflow && !held_valid && !entry_full;
  assign fetch_leaving = fetch_to_replay || (fetch_valid && fetch_overflow && overflow_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (read_busy) begin
      fetch_valid <= 1'b1;
    end else if (fetch_leaving) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_busy) begin
      fetch_overflow <= read_overflow;
      fetch_address <= read_at;
      fetch_late <= read_data[63];
      fetched <= read_data[55:0];
    end
  end

  assign overflow_valid = fetch_valid && fetch_overflow;
  assign overflow_address = fetch_address;
  assign overflow_request = fetched;

  // replay register
  lookup_t offered;
  logic may_fault;

  assign may_fault = fill_written && !fetch_late && fetched.vpn[3:0] == walked;

  always_comb begin
    offered.tag.source = SRC_REPLAY;
    offered.tag.port = fetch_address[6:4];
    offered.tag.req_id = fetched.req_id;
    offered.tag.slot = fetch_address[3:0];
    offered.tag.reserved = 1'b0;
    offered.may_fault = may_fault;
    offered.op = fetched.op;
    offered.ctx = fetched.ctx;
    offered.vpn = fetched.vpn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (fetch_to_replay) begin
      held_valid <= 1'b1;
    end else if (replay_accept) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_to_replay) begin
      replay_lookup <= offered;
      replay_bank <= bank_of(fetched.vpn[31:4]);
    end
  end

  assign replay_valid = held_valid;

  // entries of the replays in flight, in issue order
  logic [FIFO_DEPTH-1:0][INDEX-1:0] fifo;
  logic [$clog2(FIFO_DEPTH)-1:0] fifo_read;
  logic [$clog2(FIFO_DEPTH)-1:0] fifo_write;
  logic push;
  logic pop;
  logic answered;
  logic [INDEX-1:0] entry_index;

  always_comb begin
    entry_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry[e]) begin
        entry_index = entry_index | INDEX'(e);
      end
    end
  end

  assign push = replay_accept;
  assign replay_issued = push ? entry : '0;

  always_comb begin
    pop = 1'b0;
    answered = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (result_valid[b] && result[b].tag.source == SRC_REPLAY
          && result[b].kind != RES_FILL_DONE) begin
        pop = 1'b1;
        answered = answered || result[b].kind == RES_RESPONSE;
      end
    end

    replay_answered = '0;
    if (pop && answered) begin
      replay_answered[fifo[fifo_read]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
    end else begin
      fifo_read <= fifo_read + $clog2(FIFO_DEPTH)'(pop);
      fifo_write <= fifo_write + $clog2(FIFO_DEPTH)'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= entry_index;
    end
  end

endmodule
