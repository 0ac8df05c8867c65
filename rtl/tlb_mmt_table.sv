// Entries of the miss-merge table
//
// Each entry holds one missing {ctx, block}, the subpage and op of its walk, the head of its
// list of parked requesters, and the count of its replays in flight. One comparator per entry
// matches a key against every live entry. The processing stage, the readout, the walk sender and
// the invalidate marking change entries through one-hot events, and a draining entry walks
// again or is freed once its last replay is back. A passing fill is stale when an entry of its
// context whose walk is out is marked stale. A fill that passes while the walker holds the walk
// of its {ctx, block} is that entry's answer, and from then until the entry leaves draining the
// entry holds its bank and set against every other fill.
module tlb_mmt_table
  import tlb_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // match, and the stale check of a passing fill
  input  logic [39:0] compare_key,
  output logic [ENTRIES-1:0] match,
  input  logic [11:0] fill_ctx,
  output logic fill_stale,

  // answer and set hold of a passing fill
  input  logic fill_valid,
  input  logic [39:0] fill_key,
  input  logic [1:0] fill_bank,
  output logic [ENTRIES-1:0] answer,
  output logic [ENTRIES-1:0] fill_blockers,
  output logic [ENTRIES-1:0] holding,
  output logic [NUM_BANKS-1:0] bank_held,

  // entry view
  output logic [ENTRIES-1:0][2:0] state,
  output logic [ENTRIES-1:0][39:0] key,
  output logic [ENTRIES-1:0][3:0] walk_subpage,
  output logic [ENTRIES-1:0][1:0] walk_op,
  output logic [ENTRIES-1:0][6:0] head,
  output logic [ENTRIES-1:0] rearm,
  output logic [ENTRIES-1:0] written,
  output logic [ENTRIES-1:0] inflight_full,

  // processing stage
  input  logic [ENTRIES-1:0] allocate,
  input  logic [ENTRIES-1:0] link,
  input  logic [39:0] link_key,
  input  logic [6:0] link_address,
  input  logic [3:0] link_subpage,
  input  logic [1:0] link_op,
  input  logic [ENTRIES-1:0] replay_miss,
  input  logic [ENTRIES-1:0] fill_done,
  input  logic fill_written,

  // readout
  input  logic [ENTRIES-1:0] readout_start,
  input  logic [ENTRIES-1:0] readout_end,
  input  logic [ENTRIES-1:0] replay_issued,
  input  logic [ENTRIES-1:0] replay_answered,

  // walks and invalidate marking
  input  logic [ENTRIES-1:0] walk_sent,
  input  logic [ENTRIES-1:0] walk_taken,
  input  logic mark_valid,
  input  logic [11:0] mark_ctx
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WALK_PENDING = 3'd1;
  localparam logic [2:0] WALK_SENT = 3'd2;
  localparam logic [2:0] READ_PENDING = 3'd3;
  localparam logic [2:0] READING = 3'd4;
  localparam logic [2:0] DRAINING = 3'd5;
  localparam logic [2:0] WALKING = 3'd6;
  localparam logic [2:0] ANSWERED = 3'd7;

  logic [ENTRIES-1:0] stale;
  logic [ENTRIES-1:0] stale_walk;
  logic [ENTRIES-1:0][NUM_BANKS-1:0] in_bank;

  assign fill_stale = |stale_walk;

  always_comb begin
    bank_held = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      bank_held = bank_held | (holding[e] ? in_bank[e] : '0);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [2:0] inflight;
    logic [2:0] inflight_next;
    logic [39:0] stored_key;
    logic [1:0] stored_bank;
    logic reading;
    logic settle;
    logic first_rearm;
    logic key_clk;
    logic walk_out;
    logic awaits_answer;

    assign match[e] = state[e] != FREE && key[e] == compare_key;
    assign walk_out = state[e] == WALK_SENT || state[e] == WALKING || state[e] == ANSWERED;
    assign stale_walk[e] = walk_out && stale[e] && key[e][39:28] == fill_ctx;

    // A credit that comes back in the cycle of the fill already counts, because the top returns
    // it together with the first fill handed over after the take.
    assign awaits_answer = state[e] == WALKING || (state[e] == WALK_SENT && walk_taken[e]);
    assign answer[e] = fill_valid && awaits_answer && key[e] == fill_key;

    // set hold, from the answer until the entry walks again or is freed
    assign holding[e] = state[e] == ANSWERED || state[e] == READ_PENDING || state[e] == READING
      || state[e] == DRAINING;
    assign in_bank[e] = NUM_BANKS'(1) << stored_bank;
    assign fill_blockers[e] = holding[e] && in_bank[e][fill_bank]
      && key[e][9:2] == fill_key[9:2];
    assign inflight_full[e] = inflight == 3'd7;

    assign reading = state[e] == READING || state[e] == DRAINING;
    assign first_rearm = link[e] && reading && !rearm[e];
    assign settle = state[e] == DRAINING && inflight == 3'd0 && !link[e];
    assign inflight_next = inflight + 3'(replay_issued[e]) - 3'(replay_answered[e])
      - 3'(replay_miss[e]);

    // key, loaded only when the entry is taken
    tlb_clock_gate u_key_gate (
      .clk(clk),
      .enable(allocate[e]),
      .test_enable(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      stored_key <= link_key;
      stored_bank <= bank_of(link_key[27:0]);
    end

    assign key[e] = stored_key;

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= FREE;
      end else if (allocate[e]) begin
        state[e] <= WALK_PENDING;
      end else if (walk_sent[e]) begin
        state[e] <= WALK_SENT;
      end else if (answer[e]) begin
        state[e] <= ANSWERED;
      end else if (walk_taken[e]) begin
        state[e] <= WALKING;
      end else if (fill_done[e]) begin
        state[e] <= READ_PENDING;
      end else if (readout_start[e]) begin
        state[e] <= READING;
      end else if (readout_end[e]) begin
        state[e] <= DRAINING;
      end else if (settle) begin
        state[e] <= rearm[e] ? WALK_PENDING : FREE;
      end
    end

    // re-arm mark and the subpage of the next walk
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rearm[e] <= 1'b0;
      end else if (allocate[e] || readout_start[e] || settle) begin
        rearm[e] <= 1'b0;
      end else if (first_rearm) begin
        rearm[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[e] || first_rearm) begin
        walk_subpage[e] <= link_subpage;
        walk_op[e] <= link_op;
      end
    end

    // list head; a late link in the cycle of the readout start goes with the readout
    always_ff @(posedge clk) begin
      if (link[e]) begin
        head[e] <= link_address;
      end
    end

    // stale mark; a walk that leaves in the marking cycle reads the new page table
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale[e] <= 1'b0;
      end else if (allocate[e] || walk_sent[e]) begin
        stale[e] <= 1'b0;
      end else if (mark_valid && state[e] != FREE && key[e][39:28] == mark_ctx) begin
        stale[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_done[e]) begin
        written[e] <= fill_written;
      end
    end

`ifndef SYNTHESIS
    // checks start after the first reset
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end else if (reset_seen) begin
        assert (!walk_taken[e] || state[e] == WALK_SENT)
          else $error("walk credit for entry %0d in state %0d", e, state[e]);
      end
    end
`endif

    // replays in flight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight <= '0;
      end else if (allocate[e]) begin
        inflight <= '0;
      end else begin
        inflight <= inflight_next;
      end
    end
  end

endmodule
