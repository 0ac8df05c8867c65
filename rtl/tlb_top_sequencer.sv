// Invalidate-by-context sequencer. A start marks every miss-merge entry of
// the context stale in the crossbar partition (inv_valid, then inv_done), then
// steps through the 256 sets with one set invalidate per bank per step, and
// reports done once every bank has returned the credit of its last set.
module tlb_top_sequencer
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  // register port
  input  logic start,
  input  logic [11:0] start_ctx,
  output logic busy,
  output logic done,
  output logic [11:0] ctx,

  // crossbar partition
  output logic inv_valid,
  output logic [11:0] inv_ctx,
  input  logic inv_done,

  // set invalidates through the fill queues
  output logic step_request,
  output logic [7:0] step_set,
  input  logic step_accept,
  input  logic [NUM_BANKS-1:0] last_set_done
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_MARK,
    SEQ_MARK_WAIT,
    SEQ_SWEEP,
    SEQ_DRAIN
  } state_e;

  state_e state_q;
  logic [11:0] ctx_q;
  logic [7:0] set_q;
  logic inv_valid_q;
  logic done_q;
  logic [NUM_BANKS-1:0] banks_done_q;

  logic [NUM_BANKS-1:0] banks_done;

  assign banks_done = banks_done_q | last_set_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SEQ_IDLE;
      ctx_q <= '0;
      set_q <= '0;
      inv_valid_q <= 1'b0;
      done_q <= 1'b0;
      banks_done_q <= '0;
    end else begin
      inv_valid_q <= 1'b0;
      banks_done_q <= banks_done;
      case (state_q)
        SEQ_IDLE: begin
          if (start) begin
            ctx_q <= start_ctx;
            done_q <= 1'b0;
            banks_done_q <= '0;
            state_q <= SEQ_MARK;
          end
        end
        SEQ_MARK: begin
          if (init_done) begin
            inv_valid_q <= 1'b1;
            state_q <= SEQ_MARK_WAIT;
          end
        end
        SEQ_MARK_WAIT: begin
          if (inv_done) begin
            set_q <= '0;
            state_q <= SEQ_SWEEP;
          end
        end
        SEQ_SWEEP: begin
          if (step_accept) begin
            set_q <= set_q + 1'b1;
            if (set_q == 8'hff) begin
              state_q <= SEQ_DRAIN;
            end
          end
        end
        SEQ_DRAIN: begin
          if (&banks_done) begin
            done_q <= 1'b1;
            state_q <= SEQ_IDLE;
          end
        end
        default: begin
          state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign busy = state_q != SEQ_IDLE;
  assign done = done_q;
  assign ctx = ctx_q;
  assign inv_valid = inv_valid_q;
  assign inv_ctx = ctx_q;
  assign step_request = state_q == SEQ_SWEEP;
  assign step_set = set_q;

endmodule
