// Bank input register, SRAM port select and read stage register. A lookup in
// the input register owns the SRAMs in its cycle; the engine gets every cycle
// without one. After reset the sweep writes a zero tag word to every set, one
// per cycle, and then raises init_done.
module tlb_bank_input
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // lookup port
  input  logic lookup_valid,
  input  lookup_t lookup_data,

  // engine access in this cycle
  input  logic engine_read_go,
  input  logic engine_write_go,
  input  logic [7:0] engine_set,
  input  logic engine_tag_write,
  input  logic [127:0] engine_tag_data,
  input  logic [NUM_WAYS-1:0] engine_way_write,
  input  logic [127:0] engine_way_data,

  // input register and reset sweep
  output logic in_valid,
  output logic sweep_active,
  output logic [7:0] sweep_set,
  output logic init_done,

  // SRAM port, shared address for all five
  output logic [7:0] sram_address,
  output logic tag_enable,
  output logic tag_write,
  output logic [127:0] tag_write_data,
  output logic [NUM_WAYS-1:0] way_enable,
  output logic [NUM_WAYS-1:0] way_write,
  output logic [127:0] way_write_data,

  // read stage (E4)
  output logic read_valid,
  output logic read_engine,
  output logic read_write,
  output lookup_t read_lookup
);

  lookup_t in_lookup;
  logic engine_tag_go;
  logic read_clk;

  // input register (E3)
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_lookup <= lookup_data;
  end

  // Reset sweep. init_done has a flop of its own, so the port is not loaded
  // by the sweep's fanout.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      init_done <= 1'b0;
      sweep_set <= 8'd0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hff) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // SRAM port
  assign engine_tag_go = engine_write_go && engine_tag_write;

  always_comb begin
    if (in_valid) begin
      sram_address = in_lookup.vpn[13:6];
    end else if (sweep_active) begin
      sram_address = sweep_set;
    end else begin
      sram_address = engine_set;
    end
  end

  assign tag_enable = in_valid || engine_read_go || engine_tag_go || sweep_active;
  assign tag_write = engine_tag_go || sweep_active;
  assign tag_write_data = sweep_active ? '0 : engine_tag_data;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign way_write[w] = engine_write_go && engine_way_write[w];
    assign way_enable[w] = in_valid || engine_read_go || way_write[w];
  end

  assign way_write_data = engine_way_data;

  // read stage (E4)
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_engine <= 1'b0;
      read_write <= 1'b0;
    end else begin
      read_valid <= in_valid;
      read_engine <= engine_read_go;
      read_write <= engine_write_go;
    end
  end

  tlb_clock_gate u_read_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_lookup <= in_lookup;
  end

endmodule
