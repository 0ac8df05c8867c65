// Processing stages of the miss-merge table
//
// One miss or fill done per cycle moves from the compare stage, where every entry is matched on
// {ctx, block}, to the decision stage, which merges, re-arms, allocates or parks the requester on
// the overflow list and writes its parking word. A miss that follows one with the same key takes
// the entry that the earlier one allocates in the same cycle.
module tlb_mmt_process
  import tlb_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,

  // miss queue head
  input  logic queue_valid,
  input  logic queue_done,
  input  logic [1:0] queue_source,
  input  logic [6:0] queue_address,
  input  logic [9:0] queue_req_id,
  input  logic [45:0] queue_payload,
  output logic queue_take,

  // requester read back from the overflow list
  input  logic overflow_valid,
  input  logic [6:0] overflow_address,
  input  req_t overflow_request,
  output logic overflow_take,
  input  logic overflow_empty,
  output logic overflow_held,

  // comparators
  output logic [39:0] compare_key,
  input  logic [ENTRIES-1:0] match,

  // entry view
  input  logic [ENTRIES-1:0][2:0] state,
  input  logic [ENTRIES-1:0][6:0] head,
  input  logic [ENTRIES-1:0] rearm,

  // entry events
  output logic [ENTRIES-1:0] allocate,
  output logic [ENTRIES-1:0] link,
  output logic [39:0] link_key,
  output logic [6:0] link_address,
  output logic [3:0] link_subpage,
  output logic [1:0] link_op,
  output logic [ENTRIES-1:0] replay_miss,
  output logic [ENTRIES-1:0] fill_done,
  output logic fill_written,

  // overflow list
  output logic overflow_push,
  input  logic [6:0] overflow_head,
  input  logic overflow_head_valid,

  // parking word write
  output logic write_request,
  output logic [6:0] write_address,
  output logic [63:0] write_data,
  input  logic write_grant
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WALK_PENDING = 3'd1;
  localparam logic [2:0] WALK_SENT = 3'd2;
  localparam logic [2:0] READ_PENDING = 3'd3;
  localparam logic [2:0] WALKING = 3'd6;
  localparam logic [2:0] ANSWERED = 3'd7;

  typedef struct packed {
    logic done;
    logic answer;
    logic overflow;
    logic [1:0] source;
    logic [6:0] address;
    logic written;
    req_t request;
  } item_t;

  // compare stage
  logic c1_valid;
  item_t c1;
  logic [39:0] c1_key;
  item_t arriving;
  logic arriving_valid;
  logic c1_load;
  logic c1_advance;

  // decision stage
  logic c2_valid;
  item_t c2;
  logic [ENTRIES-1:0] c2_match;
  logic [39:0] c2_key;
  logic c2_act;

  assign c1_key = {c1.request.ctx, c1.request.vpn[31:4]};
  assign c2_key = {c2.request.ctx, c2.request.vpn[31:4]};
  assign compare_key = c1_key;

  // the overflow list goes ahead of the queue
  always_comb begin
    arriving = '0;
    arriving_valid = overflow_valid || queue_valid;
    if (overflow_valid) begin
      arriving.overflow = 1'b1;
      arriving.source = SRC_NEW;
      arriving.address = overflow_address;
      arriving.request = overflow_request;
    end else if (queue_done) begin
      arriving.done = 1'b1;
      arriving.answer = queue_payload[41];
      arriving.written = queue_payload[40];
      arriving.request.ctx = queue_payload[39:28];
      arriving.request.vpn = {queue_payload[27:0], 4'b0};
    end else begin
      arriving.source = queue_source;
      arriving.address = queue_address;
      arriving.request.req_id = queue_req_id;
      arriving.request.op = queue_payload[45:44];
      arriving.request.ctx = queue_payload[43:32];
      arriving.request.vpn = queue_payload[31:0];
    end
  end

  assign c1_advance = c1_valid && (!c2_valid || c2_act);
  assign c1_load = !c1_valid || c1_advance;
  assign overflow_take = c1_load && overflow_valid;
  assign queue_take = c1_load && !overflow_valid && queue_valid;
  assign overflow_held = (c1_valid && c1.overflow) || (c2_valid && c2.overflow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else if (c1_load) begin
      c1_valid <= arriving_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_load) begin
      c1 <= arriving;
    end
  end

  // decision
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] target;
  logic matched;
  logic [2:0] matched_state;
  logic [6:0] matched_head;
  logic matched_rearm;
  logic matched_list;
  logic take_entry;
  logic to_overflow;
  logic late;
  logic [6:0] next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      live[e] = state[e] != FREE;
      free[e] = state[e] == FREE;
    end
    hit = c2_match & live;
    matched = |hit;

    first_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end

    matched_state = '0;
    matched_head = '0;
    matched_rearm = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (hit[e]) begin
        matched_state = matched_state | state[e];
        matched_head = matched_head | head[e];
        matched_rearm = matched_rearm | rearm[e];
      end
    end
  end

  // a reading or draining entry has a list only once it is re-armed
  assign matched_list = matched_state == WALK_PENDING || matched_state == WALK_SENT
    || matched_state == WALKING || matched_state == ANSWERED || matched_state == READ_PENDING
    || matched_rearm;
  assign take_entry = !c2.done && !matched && |free && (c2.overflow || overflow_empty);
  assign to_overflow = !c2.done && !matched && !take_entry;
  assign target = matched ? hit : first_free;
  assign late = matched && matched_state == READ_PENDING;

  always_comb begin
    if (matched && matched_list) begin
      next = matched_head;
    end else if (to_overflow && overflow_head_valid) begin
      next = overflow_head;
    end else begin
      next = c2.address;
    end
  end

  assign write_request = c2_valid && !c2.done;
  assign write_address = c2.address;
  assign write_data = {late, next, c2.request};
  assign c2_act = c2_valid && (c2.done || write_grant);

  assign allocate = c2_act && take_entry ? first_free : '0;
  assign link = c2_act && !c2.done && !to_overflow ? target : '0;
  assign replay_miss = c2_act && !c2.done && c2.source == SRC_REPLAY ? hit : '0;
  // only the fill done of the entry's own answer ends its walk
  assign fill_done = c2_act && c2.done && c2.answer ? hit & {ENTRIES{matched_state == ANSWERED}}
    : '0;
  assign fill_written = c2.written;
  assign overflow_push = c2_act && to_overflow;
  assign link_key = c2_key;
  assign link_address = c2.address;
  assign link_subpage = c2.request.vpn[3:0];
  assign link_op = c2.request.op;

  // a miss behind one that takes an entry for the same key sees that entry
  logic [ENTRIES-1:0] match_in;

  assign match_in = match | (c1_key == c2_key ? allocate : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else if (c1_advance) begin
      c2_valid <= 1'b1;
    end else if (c2_act) begin
      c2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_advance) begin
      c2 <= c1;
      c2_match <= match_in;
    end
  end

`ifndef SYNTHESIS
  // Checks start after the first reset, since flops and the partition's reset pipeline hold any
  // value before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(c2_act && c2.done && c2.answer) || matched_state == ANSWERED)
        else $error("answered fill done of %h finds no answered entry", c2_key);
    end
  end
`endif

endmodule
