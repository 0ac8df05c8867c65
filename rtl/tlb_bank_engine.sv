// Fill and set-invalidate engine. Commands pass an input register into a
// two-entry queue and are done one at a time, in order: a read slot fetches the set, the merge is
// formed from the captured words, and a write slot writes the tag SRAM and
// one subentry SRAM together. The command leaves the queue, and its credit
// and fill done go out, when the write's slot reaches the result register.
module tlb_bank_engine
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // fill channel
  input  logic fill_valid,
  input  fill_channel_t fill_data,

  // pipeline state
  input  logic in_valid,
  input  logic compare_write,

  // captured read
  input  logic [127:0] capture_tags,
  input  sub_word_t capture_word,
  input  logic capture_hit,
  input  logic [1:0] capture_way,
  input  logic [NUM_WAYS-1:0] capture_ctx_match,

  // SRAM access in this cycle
  output logic engine_read_go,
  output logic engine_write_go,
  output logic [7:0] engine_set,
  output logic [11:0] engine_ctx,
  output logic [17:0] engine_tag,
  output logic engine_tag_write,
  output logic [127:0] engine_tag_data,
  output logic [NUM_WAYS-1:0] engine_way_write,
  output logic [127:0] engine_way_data,

  // head command, for the fill done
  output logic [1:0] head_command,
  output logic [11:0] head_ctx,
  output logic [27:0] head_block,

  output logic slot_request,
  output logic fill_credit
);

  typedef enum logic [1:0] {
    START = 2'd0,
    READ_BUSY = 2'd1,
    WRITE_WAIT = 2'd2,
    WRITE_BUSY = 2'd3
  } state_e;

  localparam int COUNT_BITS = $clog2(FILL_CREDITS + 1);

  state_e state;
  state_e state_next;
  logic channel_valid;
  fill_channel_t channel_data;
  fill_channel_t [FILL_CREDITS-1:0] queue;
  logic [FILL_CREDITS-1:0] entry_clk;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] position;
  logic pending;
  logic pop;
  fill_channel_t head;
  logic head_reads;
  logic read_request;
  logic write_request;

  // Channel input register. It loads every cycle, so the queue's clock gates
  // are enabled from flops and not from the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel_data <= fill_data;
  end

  // Command queue. Entry 0 is the head and the others move down when it
  // leaves, so the head's fields come straight from flops into the merge and
  // the SRAM address.
  assign pending = count != '0;
  assign pop = state == WRITE_BUSY && compare_write;
  assign position = count - COUNT_BITS'(pop);

  for (genvar e = 0; e < FILL_CREDITS; e++) begin : g_entry
    logic take;
    logic shift;
    fill_channel_t entry;

    assign take = channel_valid && position == COUNT_BITS'(e);

    if (e == FILL_CREDITS - 1) begin : g_last
      assign shift = 1'b0;
    end else begin : g_inner
      assign shift = pop && COUNT_BITS'(e + 1) < count;
    end

    tlb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(take || shift),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    if (e == FILL_CREDITS - 1) begin : g_load_last
      always_ff @(posedge entry_clk[e]) begin
        entry <= channel_data;
      end
    end else begin : g_load_inner
      always_ff @(posedge entry_clk[e]) begin
        entry <= position == COUNT_BITS'(e) ? channel_data : queue[e + 1];
      end
    end

    assign queue[e] = entry;
  end

  assign head = queue[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(channel_valid) - COUNT_BITS'(pop);
    end
  end

  // slots: the engine uses every cycle whose input register holds no lookup
  assign head_reads = head.cmd == CMD_FILL || head.cmd == CMD_SET_INVALIDATE;
  assign read_request = state == START && pending && head_reads;
  assign write_request = state == WRITE_WAIT || (state == START && pending && !head_reads);
  assign engine_read_go = read_request && !in_valid;
  assign engine_write_go = write_request && !in_valid;

  always_comb begin
    state_next = state;
    case (state)
      START: begin
        if (engine_read_go) begin
          state_next = READ_BUSY;
        end else if (engine_write_go) begin
          state_next = WRITE_BUSY;
        end
      end
      READ_BUSY: begin
        state_next = WRITE_WAIT;
      end
      WRITE_WAIT: begin
        if (engine_write_go) begin
          state_next = WRITE_BUSY;
        end
      end
      WRITE_BUSY: begin
        if (pop) begin
          state_next = START;
        end
      end
      default: begin
        state_next = START;
      end
    endcase
  end

  // The request stays up from a command's arrival until its write is issued,
  // and on through the write when a second command waits, so the crossbar
  // partition keeps leaving slots for the read after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= START;
      slot_request <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      state <= state_next;
      slot_request <= pending && !(state == WRITE_BUSY && count == COUNT_BITS'(1));
      fill_credit <= pop;
    end
  end

  // command fields
  assign engine_set = head.fill.block[9:2];
  assign engine_ctx = head.fill.ctx;
  assign engine_tag = head.fill.block[27:10];
  assign head_command = head.cmd;
  assign head_ctx = head.fill.ctx;
  assign head_block = head.fill.block;

  // fill merge and set invalidate
  sub_word_t fill_word;
  tag_way_t [NUM_WAYS-1:0] stored_tags;
  tag_way_t new_tag;
  logic is_fill;
  logic is_invalidate;
  logic fill_any_valid;
  logic same_attributes;
  sub_word_t merged_word;

  logic unused_reserved;

  assign unused_reserved = capture_word.reserved;
  assign fill_word = head.fill.word;
  assign stored_tags = capture_tags;
  assign is_fill = head.cmd == CMD_FILL;
  assign is_invalidate = head.cmd == CMD_SET_INVALIDATE;

  always_comb begin
    fill_any_valid = 1'b0;
    for (int s = 0; s < SUBPAGES; s++) begin
      fill_any_valid = fill_any_valid || fill_word.sub[s].valid;
    end
  end

  assign same_attributes = capture_word.pbase == fill_word.pbase
    && capture_word.kind == fill_word.kind
    && capture_word.attr == fill_word.attr;

  // Subpages that the fill leaves invalid keep the stored ones, but only for
  // a held block with the same pbase, kind and attr. Otherwise the fill's
  // word replaces the entry, because one word has only one pbase.
  always_comb begin
    merged_word = fill_word;
    for (int s = 0; s < SUBPAGES; s++) begin
      if (capture_hit && same_attributes && !fill_word.sub[s].valid) begin
        merged_word.sub[s] = capture_word.sub[s];
      end
    end
  end

  assign engine_way_data = merged_word;

  // A held block gets its subentry word only when the fill maps a subpage; a
  // new block always gets one, so that its walk fault can be answered.
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way_write
    assign engine_way_write[w] = is_fill
      && capture_way == 2'(w)
      && (!capture_hit || fill_any_valid);
  end

  // tag word: new way for a block not held, valid bits cleared for a set invalidate
  assign new_tag.valid = 1'b1;
  assign new_tag.ctx = head.fill.ctx;
  assign new_tag.tag = head.fill.block[27:10];
  assign new_tag.reserved = 1'b0;
  assign engine_tag_write = (is_fill && !capture_hit) || is_invalidate;

  always_comb begin
    tag_way_t [NUM_WAYS-1:0] tags;
    tags = stored_tags;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (is_fill && capture_way == 2'(w)) begin
        tags[w] = new_tag;
      end
      if (is_invalidate && capture_ctx_match[w]) begin
        tags[w].valid = 1'b0;
      end
    end
    engine_tag_data = tags;
  end

endmodule
