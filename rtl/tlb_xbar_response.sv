// Response path of one port.
// A response for the port in the result registers (E7) goes straight to the response register
// (E8) when the buffer is empty and the station has room, and into the buffer otherwise. The
// port's response credits bound its requests to the buffer's size: one is taken at grant and
// comes back only when the request's response leaves toward the station. A lookup that misses
// keeps its credit, so every replay of the requester finds a place in the buffer.
module tlb_xbar_response
  import tlb_pkg::*;
#(
  parameter int PORT = 0,
  parameter int BUFFER = RSP_BUFFER
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // result registers
  input  logic [NUM_BANKS-1:0] result_valid,
  input  result_t [NUM_BANKS-1:0] result,

  // a new request of this port was granted in this cycle
  input  logic granted,
  output logic credit_available,

  // station
  output logic rsp_valid,
  output rsp_t rsp_data,
  input  logic station_credit
);

  localparam int COUNT_BITS = $clog2(BUFFER + 1);
  localparam int STATION_BITS = $clog2(RSP_CREDITS + 1);

  // results for this port
  logic [NUM_BANKS-1:0] is_response;
  logic arriving;
  rsp_t arriving_data;

  always_comb begin
    arriving_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      is_response[b] = result_valid[b] && result[b].kind == RES_RESPONSE && result[b].tag.port == 3'(PORT);
      if (is_response[b]) begin
        arriving_data = arriving_data | {result[b].tag.req_id, result[b].payload[37:0]};
      end
    end
    arriving = |is_response;
  end

  // buffer pointers and station credits
  logic [BUFFER-1:0] write_q;
  logic [BUFFER-1:0] read_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [STATION_BITS-1:0] station_q;
  logic empty;
  logic station_open;
  logic send;
  logic push;
  logic pop;

  // A credit from the station counts in the cycle it arrives, which keeps the loop through the
  // station at four cycles for four credits.
  assign empty = count_q == '0;
  assign station_open = station_q != '0 || station_credit;
  assign send = station_open && (!empty || arriving);
  assign push = arriving && (!empty || !station_open);
  assign pop = station_open && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1;
      read_q <= 1;
      count_q <= '0;
      station_q <= STATION_BITS'(RSP_CREDITS);
    end else begin
      if (push) begin
        write_q <= {write_q[BUFFER-2:0], write_q[BUFFER-1]};
      end
      if (pop) begin
        read_q <= {read_q[BUFFER-2:0], read_q[BUFFER-1]};
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
      station_q <= station_q + STATION_BITS'(station_credit) - STATION_BITS'(send);
    end
  end

  // buffer entries
  rsp_t [BUFFER-1:0] buffer_q;
  rsp_t head;

  // The entry at the write pointer is free, so it takes every response for the port, pushed or
  // not. That keeps the station credit, a late partition input, off the clock gates' enables.
  for (genvar i = 0; i < BUFFER; i++) begin : g_buffer
    logic buffer_clk;

    tlb_clock_gate u_gate (
      .clk(clk),
      .enable(arriving && write_q[i]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    rsp_t data_q;

    always_ff @(posedge buffer_clk) begin
      data_q <= arriving_data;
    end

    assign buffer_q[i] = data_q;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < BUFFER; i++) begin
      if (read_q[i]) begin
        head = head | buffer_q[i];
      end
    end
  end

  // response register (E8)
  logic rsp_valid_q;
  rsp_t rsp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= send;
    end
  end

  // The response register loads whenever there is a response, sent or not, for the same reason.
  // Its data only count while rsp_valid is asserted.
  logic rsp_clk;
  logic rsp_load;

  assign rsp_load = arriving || !empty;

  tlb_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(rsp_load),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_q <= empty ? arriving_data : head;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_q;

  // Response credits. The grant of a new request arrives late in the cycle, so both outcomes,
  // reset included, are prepared and the grant only chooses.
  logic [COUNT_BITS-1:0] credit_q;
  logic credit_available_q;
  logic [COUNT_BITS-1:0] credit_returned;
  logic [COUNT_BITS-1:0] credit_kept;
  logic [COUNT_BITS-1:0] credit_taken;
  logic available_kept;
  logic available_taken;

  assign credit_returned = credit_q + COUNT_BITS'(send);
  assign credit_kept = rst_n ? credit_returned : COUNT_BITS'(BUFFER);
  assign credit_taken = rst_n ? credit_returned - 1'b1 : COUNT_BITS'(BUFFER);
  assign available_kept = !rst_n || credit_returned != '0;
  assign available_taken = !rst_n || credit_returned > COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    credit_q <= granted ? credit_taken : credit_kept;
    credit_available_q <= granted ? available_taken : available_kept;
  end

  assign credit_available = credit_available_q;

`ifndef SYNTHESIS
  // every response has a credit, so the buffer never overflows
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(push && !pop && count_q == COUNT_BITS'(BUFFER)))
      else $error("port %0d response buffer overflow", PORT);
    end
  end
`endif

endmodule
