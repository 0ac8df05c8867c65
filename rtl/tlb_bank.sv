// Bank partition: 256 sets of four sectored ways in five SRAMs. Every cycle
// one lookup goes through input register, SRAM read, compare and result
// register at a fixed latency. Fills and set invalidates are merged into the
// SRAMs by a read-modify-write engine in cycles that carry no lookup, and the
// reset sweep clears the tag SRAM before init_done rises.
module tlb_bank
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // lookups from the crossbar partition
  input  logic lookup_valid,
  input  logic [$bits(lookup_t)-1:0] lookup_data,

  // results to the crossbar partition
  output logic result_valid,
  output logic [$bits(result_t)-1:0] result_data,

  // fills and set invalidates
  input  logic fill_valid,
  input  logic [$bits(fill_channel_t)-1:0] fill_data,
  output logic fill_credit,

  // engine wants an empty lookup slot
  output logic slot_request,

  // tag sweep after reset finished
  output logic init_done
);

  // reset, registered once on entry
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // chains are stitched by the flow
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // input register and SRAM port
  logic in_valid;
  logic sweep_active;
  logic [7:0] sweep_set;
  logic [7:0] sram_address;
  logic tag_enable;
  logic tag_write;
  logic [127:0] tag_write_data;
  logic [127:0] tag_read_data;
  logic [NUM_WAYS-1:0] way_enable;
  logic [NUM_WAYS-1:0] way_write;
  logic [127:0] way_write_data;
  logic [NUM_WAYS-1:0][127:0] way_read_data;

  // read stage (E4)
  logic read_valid;
  logic read_engine;
  logic read_write;
  lookup_t read_lookup;

  // compare stage (E5) and engine capture
  logic compare_valid;
  logic compare_write;
  lookup_t compare_lookup;
  logic compare_hit;
  logic [1:0] compare_way;
  subpage_t compare_entry;
  logic [18:0] compare_pbase;
  logic [7:0] compare_kind;
  logic [3:0] compare_attr;
  logic [127:0] capture_tags;
  sub_word_t capture_word;
  logic capture_hit;
  logic [1:0] capture_way;
  logic [NUM_WAYS-1:0] capture_ctx_match;

  // engine
  logic engine_read_go;
  logic engine_write_go;
  logic [7:0] engine_set;
  logic [11:0] engine_ctx;
  logic [17:0] engine_tag;
  logic engine_tag_write;
  logic [127:0] engine_tag_data;
  logic [NUM_WAYS-1:0] engine_way_write;
  logic [127:0] engine_way_data;
  logic [1:0] head_command;
  logic [11:0] head_ctx;
  logic [27:0] head_block;

  // pseudo-LRU
  logic plru_update;
  logic [7:0] plru_update_set;
  logic [1:0] plru_update_way;
  logic [1:0] plru_victim;

  tlb_bank_input u_input (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_data(lookup_data),
    .engine_read_go(engine_read_go),
    .engine_write_go(engine_write_go),
    .engine_set(engine_set),
    .engine_tag_write(engine_tag_write),
    .engine_tag_data(engine_tag_data),
    .engine_way_write(engine_way_write),
    .engine_way_data(engine_way_data),
    .in_valid(in_valid),
    .sweep_active(sweep_active),
    .sweep_set(sweep_set),
    .init_done(init_done),
    .sram_address(sram_address),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .tag_write_data(tag_write_data),
    .way_enable(way_enable),
    .way_write(way_write),
    .way_write_data(way_write_data),
    .read_valid(read_valid),
    .read_engine(read_engine),
    .read_write(read_write),
    .read_lookup(read_lookup)
  );

  // tag SRAM: four 32-bit tag words per set
  tlb_sram_256x128 u_tag_sram (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(sram_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data)
  );

  // subentry SRAMs, one per way
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    tlb_sram_256x128 u_way_sram (
      .clk(clk),
      .enable(way_enable[w]),
      .write(way_write[w]),
      .address(sram_address),
      .write_data(way_write_data),
      .read_data(way_read_data[w])
    );
  end

  tlb_bank_compare u_compare (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .tag_read_data(tag_read_data),
    .way_read_data(way_read_data),
    .read_valid(read_valid),
    .read_engine(read_engine),
    .read_write(read_write),
    .read_lookup(read_lookup),
    .engine_ctx(engine_ctx),
    .engine_tag(engine_tag),
    .plru_victim(plru_victim),
    .compare_valid(compare_valid),
    .compare_write(compare_write),
    .compare_lookup(compare_lookup),
    .compare_hit(compare_hit),
    .compare_way(compare_way),
    .compare_entry(compare_entry),
    .compare_pbase(compare_pbase),
    .compare_kind(compare_kind),
    .compare_attr(compare_attr),
    .capture_tags(capture_tags),
    .capture_word(capture_word),
    .capture_hit(capture_hit),
    .capture_way(capture_way),
    .capture_ctx_match(capture_ctx_match)
  );

  tlb_bank_result u_result (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .compare_valid(compare_valid),
    .compare_write(compare_write),
    .compare_lookup(compare_lookup),
    .compare_hit(compare_hit),
    .compare_way(compare_way),
    .compare_entry(compare_entry),
    .compare_pbase(compare_pbase),
    .compare_kind(compare_kind),
    .compare_attr(compare_attr),
    .head_command(head_command),
    .head_ctx(head_ctx),
    .head_block(head_block),
    .capture_way(capture_way),
    .result_valid(result_valid),
    .result_data(result_data),
    .plru_update(plru_update),
    .plru_update_set(plru_update_set),
    .plru_update_way(plru_update_way)
  );

  tlb_bank_engine u_engine (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .in_valid(in_valid),
    .compare_write(compare_write),
    .capture_tags(capture_tags),
    .capture_word(capture_word),
    .capture_hit(capture_hit),
    .capture_way(capture_way),
    .capture_ctx_match(capture_ctx_match),
    .engine_read_go(engine_read_go),
    .engine_write_go(engine_write_go),
    .engine_set(engine_set),
    .engine_ctx(engine_ctx),
    .engine_tag(engine_tag),
    .engine_tag_write(engine_tag_write),
    .engine_tag_data(engine_tag_data),
    .engine_way_write(engine_way_write),
    .engine_way_data(engine_way_data),
    .head_command(head_command),
    .head_ctx(head_ctx),
    .head_block(head_block),
    .slot_request(slot_request),
    .fill_credit(fill_credit)
  );

  tlb_bank_plru u_plru (
    .clk(clk),
    .update(plru_update),
    .update_set(plru_update_set),
    .update_way(plru_update_way),
    .clear(sweep_active),
    .clear_set(sweep_set),
    .read_set(engine_set),
    .victim(plru_victim)
  );

endmodule
