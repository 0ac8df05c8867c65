// Bank compare stage. The tag and context of all four ways are compared with
// the lookup's, or with the engine's command in the cycle after an engine
// read, and the matching way's subentry word is selected. Lookups keep their
// subpage and attributes in the compare register (E5); the engine keeps the
// whole tag word, the matching word and its write way until its write.
module tlb_bank_compare
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // SRAM read data, valid in the cycle after a read
  input  logic [127:0] tag_read_data,
  input  logic [NUM_WAYS-1:0][127:0] way_read_data,

  // read stage (E4)
  input  logic read_valid,
  input  logic read_engine,
  input  logic read_write,
  input  lookup_t read_lookup,

  // engine's command and the set's pseudo-LRU victim
  input  logic [11:0] engine_ctx,
  input  logic [17:0] engine_tag,
  input  logic [1:0] plru_victim,

  // compare stage (E5)
  output logic compare_valid,
  output logic compare_write,
  output lookup_t compare_lookup,
  output logic compare_hit,
  output logic [1:0] compare_way,
  output subpage_t compare_entry,
  output logic [18:0] compare_pbase,
  output logic [7:0] compare_kind,
  output logic [3:0] compare_attr,

  // engine capture
  output logic [127:0] capture_tags,
  output sub_word_t capture_word,
  output logic capture_hit,
  output logic [1:0] capture_way,
  output logic [NUM_WAYS-1:0] capture_ctx_match
);

  logic [11:0] key_ctx;
  logic [17:0] key_tag;
  logic [3:0] subpage;
  tag_way_t [NUM_WAYS-1:0] tag_way;
  logic [NUM_WAYS-1:0] ctx_match;
  logic [NUM_WAYS-1:0] way_hit;
  logic hit;
  logic [1:0] hit_way;
  sub_word_t selected_word;
  subpage_t selected_entry;
  logic [1:0] victim;
  logic compare_clk;
  logic capture_clk;

  // compare key
  assign key_ctx = read_engine ? engine_ctx : read_lookup.ctx;
  assign key_tag = read_engine ? engine_tag : read_lookup.vpn[31:14];
  assign subpage = read_lookup.vpn[3:0];

  // tag and context of each way
  assign tag_way = tag_read_data;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_match
    assign ctx_match[w] = tag_way[w].valid && tag_way[w].ctx == key_ctx;
    assign way_hit[w] = ctx_match[w] && tag_way[w].tag == key_tag;
  end

  assign hit = |way_hit;
  assign hit_way[0] = way_hit[1] || way_hit[3];
  assign hit_way[1] = way_hit[2] || way_hit[3];

  // Way select as AND-OR: at most one way matches, because a fill that finds
  // its block writes that way and never a second one.
  always_comb begin
    selected_word = '0;
    selected_entry = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      sub_word_t word;
      word = way_read_data[w];
      if (way_hit[w]) begin
        selected_word = selected_word | word;
        selected_entry = selected_entry | word.sub[subpage];
      end
    end
  end

  // victim: the lowest invalid way, else the pseudo-LRU choice
  always_comb begin
    victim = plru_victim;
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (!tag_way[w].valid) begin
        victim = 2'(w);
      end
    end
  end

  // compare stage (E5)
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_write <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_write <= read_write;
    end
  end

  tlb_clock_gate u_compare_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_lookup <= read_lookup;
    compare_hit <= hit;
    compare_way <= hit_way;
    compare_entry <= selected_entry;
    compare_pbase <= selected_word.pbase;
    compare_kind <= selected_word.kind;
    compare_attr <= selected_word.attr;
  end

  // engine capture, held until the engine's write
  tlb_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_engine),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_tags <= tag_read_data;
    capture_word <= selected_word;
    capture_hit <= hit;
    capture_way <= hit ? hit_way : victim;
    capture_ctx_match <= ctx_match;
  end

endmodule
