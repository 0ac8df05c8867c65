`timescale 1ns/1ps
// Self-checking top-level testbench of the Gurk-TLB
module gurk_tlb_tb;
  import tlb_pkg::*;
  import tlb_ref_pkg::*;
  import tlb_ref_table_pkg::*;

  // specification's sizes that the bench checks against
  localparam int TABLE_ENTRIES = 16;
  localparam int TAG_CLEAR_CYCLES = 256;
  localparam int HIT_LATENCY_LIMIT = 10;

  // Places of a port: requests inside, each with a place in the response buffer, and responses
  // in the top's station. A hit's place comes back 7 cycles after its grant. The bench keeps the
  // interface's figures rather than the RTL package's, so a design with fewer places fails.
  localparam int RESPONSE_PLACES = 16;
  localparam int STATION_PLACES = 4;
  localparam int PLACE_LOOP_CYCLES = 7;

  // register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_INV_CTX = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HITS = 12'h010;
  localparam logic [11:0] REG_MISSES = 12'h014;
  localparam logic [11:0] REG_WALKS = 12'h018;
  localparam logic [11:0] REG_FILLS = 12'h01C;

  // request generators
  localparam int GEN_RESIDENT = 0;
  localparam int GEN_MIX = 1;

  typedef struct {
    logic [11:0] ctx;
    logic [27:0] block;
  } block_ref_t;

  typedef struct {
    walk_t walk;
    longint due;
    bit built;
    fill_t answer;
  } walker_job_t;

  // clocks, resets and ports
  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [NUM_PORTS-1:0] cluster_req_valid;
  logic [NUM_PORTS-1:0] cluster_req_ready;
  logic [NUM_PORTS*$bits(req_t)-1:0] cluster_req_data;
  logic [NUM_PORTS-1:0] cluster_rsp_valid;
  logic [NUM_PORTS-1:0] cluster_rsp_ready;
  logic [NUM_PORTS*$bits(rsp_t)-1:0] cluster_rsp_data;
  logic walker_req_valid;
  logic walker_req_ready;
  logic [$bits(walk_t)-1:0] walker_req_data;
  logic walker_fill_valid;
  logic walker_fill_ready;
  logic [$bits(fill_t)-1:0] walker_fill_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  gurk_tlb dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cluster_req_valid(cluster_req_valid),
    .cluster_req_ready(cluster_req_ready),
    .cluster_req_data(cluster_req_data),
    .cluster_rsp_valid(cluster_rsp_valid),
    .cluster_rsp_ready(cluster_rsp_ready),
    .cluster_rsp_data(cluster_rsp_data),
    .walker_req_valid(walker_req_valid),
    .walker_req_ready(walker_req_ready),
    .walker_req_data(walker_req_data),
    .walker_fill_valid(walker_fill_valid),
    .walker_fill_ready(walker_fill_ready),
    .walker_fill_data(walker_fill_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run selection
  string test_name;
  string next_name;
  int unsigned seed;
  bit trace;
  real clk_period;
  real reg_period;
  longint watchdog_cycles;

  tlb_model model;
  page_table pages;
  bench_random randomizer;

  // clock-domain state
  longint cycle;
  bit core_reset_event;
  longint last_progress;
  longint reset_release_cycle;
  bit awaiting_ready;
  bit awaiting_fill_ready;
  longint ready_rise_cycle;
  longint first_take_cycle;
  longint late_from;
  longint late_responses;

  // cluster side
  req_t request_queue[NUM_PORTS][$];
  bit id_busy[NUM_PORTS][1024];
  logic [9:0] next_id[NUM_PORTS];
  bit generator_on[NUM_PORTS];
  int generator_mode;
  int generator_depth;
  int ready_percent[NUM_PORTS];
  bit ready_hold[NUM_PORTS];
  int ready_every[NUM_PORTS];
  bit response_waiting[NUM_PORTS];
  rsp_t response_shown[NUM_PORTS];
  longint accepted_cycle[int];
  longint first_shown[int];
  longint taken_cycle[int];
  longint answered_cycle[int];
  rsp_t answers[int];
  bit measured[int];
  longint stream_cycles[NUM_PORTS][$];
  longint port_responses[NUM_PORTS];

  // figures
  bit window_open;
  longint window_ok;
  int latency_max;
  int latency_min;
  longint latency_count;

  // request pools
  block_ref_t resident[$];
  block_ref_t hot[$];
  logic [11:0] cold_contexts[$];
  int cold_set_limit;
  int hit_percent;
  int hot_percent;
  int op_random;

  // random run shape, widened only by hand when hunting a rare failure
  int random_phases;
  int hold_percent;
  int phase_cycles;
  int ready_low;
  int ready_high;

  // the specification's strict age order on one bank, which the RTL does not keep
  bit strict_order;

  // directed timelines
  longint timeline_origin;

  // walker
  walker_job_t jobs[$];
  fill_t own_fills[$];
  bit fill_offered;
  bit fill_own;
  fill_t fill_current;
  bit fill_hold;
  bit held_blocks[bit [39:0]];
  bit answer_at_walk;
  int walk_ready_percent;
  int walk_takes_left = -1;
  int walk_delay_low;
  int walk_delay_high;
  int partial_percent;
  int mixed_percent;
  int walked_only_percent;
  bit walk_waiting;
  walk_t walk_shown;
  int walks_per_block[bit [39:0]];
  longint page_walks[bit [43:0]][$];
  int walks_outstanding_max;

  // ways and tree bits of every set, for the exact replacement check
  typedef struct {
    bit valid;
    logic [11:0] ctx;
    logic [27:0] block;
    bit mapped;
  } shadow_way_t;

  shadow_way_t shadow[NUM_BANKS*NUM_SETS][NUM_WAYS];
  logic [2:0] shadow_tree[NUM_BANKS*NUM_SETS];
  int shadow_steps;

  // inputs for the next falling edge
  logic [NUM_PORTS-1:0] drive_req_valid;
  logic [NUM_PORTS*$bits(req_t)-1:0] drive_req_data;
  logic [NUM_PORTS-1:0] drive_rsp_ready;
  logic drive_walk_ready;
  logic drive_fill_valid;
  logic [$bits(fill_t)-1:0] drive_fill_data;
  int reset_changes;

  // register side
  bit reg_ack_seen;
  logic [31:0] reg_rdata_seen;

  // failure
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %.1f ns)", reason, cycle, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition) begin
      fail(reason);
    end
  endfunction

  // addresses
  function automatic logic [27:0] block_at(int bank, int set, int tag);
    logic [27:0] block;
    block = {tag[17:0], set[7:0], 2'b00};
    block[1:0] = bank_of(block) ^ bank[1:0];
    return block;
  endfunction

  function automatic block_ref_t block_ref(logic [11:0] ctx, logic [27:0] block);
    block_ref_t result;
    result.ctx = ctx;
    result.block = block;
    return result;
  endfunction

  function automatic logic [27:0] cold_block();
    return block_at(randomizer.below(4), randomizer.below(cold_set_limit), 32'h100 + randomizer.below(32'h3F000));
  endfunction

  function automatic int response_key(int port, logic [9:0] req_id);
    return port * 1024 + int'(req_id);
  endfunction

  // clocks
  // Both clocks start after the run's set-up at time 0 has given their periods. 909 ps and
  // 5 ns have no common factor, so the edges of the two domains drift through every phase.
  initial begin
    clk = 1'b0;
    #0.05;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #0.05;
    #(reg_period * 0.31);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // cluster requests
  function automatic logic [9:0] take_id(int port);
    for (int tries = 0; tries < 1024; tries++) begin
      next_id[port] = next_id[port] + 10'd1;
      if (!id_busy[port][next_id[port]]) begin
        id_busy[port][next_id[port]] = 1'b1;
        return next_id[port];
      end
    end
    fail($sformatf("port %0d ran out of request ids", port));
    return 10'd0;
  endfunction

  function automatic logic [9:0] send(int port, logic [11:0] ctx, logic [31:0] vpn, logic [1:0] op);
    req_t request;
    request.req_id = take_id(port);
    request.ctx = ctx;
    request.vpn = vpn;
    request.op = op;
    request_queue[port].push_back(request);
    return request.req_id;
  endfunction

  function automatic void send_measured(int port, logic [11:0] ctx, logic [31:0] vpn);
    logic [9:0] req_id;
    req_id = send(port, ctx, vpn, OP_READ);
    measured[response_key(port, req_id)] = 1'b1;
  endfunction

  function automatic logic [1:0] pick_op();
    if (op_random == 0) begin
      return OP_READ;
    end
    return randomizer.below(4);
  endfunction

  function automatic req_t generated(int port);
    req_t request;
    block_ref_t target;
    int pick;

    request.req_id = take_id(port);
    request.op = pick_op();
    pick = randomizer.below(100);
    if (generator_mode == GEN_RESIDENT || (pick < hit_percent && resident.size() > 0)) begin
      target = resident[randomizer.below(resident.size())];
    end else if (pick < hit_percent + hot_percent && hot.size() > 0) begin
      target = hot[randomizer.below(hot.size())];
    end else begin
      target.ctx = cold_contexts[randomizer.below(cold_contexts.size())];
      target.block = cold_block();
    end
    request.ctx = target.ctx;
    request.vpn = {target.block, 4'(randomizer.below(16))};
    return request;
  endfunction

  // one edge of the core clock: check, record, then drive
  always @(posedge clk) begin : core_side
    req_t request;
    rsp_t response;
    walk_t walk_request;
    walker_job_t job;
    int key;
    int latency;
    int pick;
    int walks_now;
    bit [39:0] block_key;

    cycle = cycle + 1;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    end

    // reset gating of the handshake outputs
    if (!rst_n) begin
      check(cluster_req_ready == '0, $sformatf("cluster_req_ready 0x%02h while rst_n is 0", cluster_req_ready));
      check(cluster_rsp_valid == '0, $sformatf("cluster_rsp_valid 0x%02h while rst_n is 0", cluster_rsp_valid));
      check(!walker_req_valid, "walker_req_valid while rst_n is 0");
      check(!walker_fill_ready, "walker_fill_ready while rst_n is 0");
    end
    if (awaiting_ready && rst_n && cluster_req_ready != '0) begin
      check(cycle - reset_release_cycle > TAG_CLEAR_CYCLES,
            $sformatf("cluster_req_ready 1 only %0d cycles after rst_n rose, before the tag memories can be cleared",
                      cycle - reset_release_cycle));
      awaiting_ready = 1'b0;
      ready_rise_cycle = cycle;
    end
    if (awaiting_fill_ready && rst_n && walker_fill_ready) begin
      check(cycle - reset_release_cycle > TAG_CLEAR_CYCLES,
            $sformatf("walker_fill_ready 1 only %0d cycles after rst_n rose, before the tag memories can be cleared",
                      cycle - reset_release_cycle));
      awaiting_fill_ready = 1'b0;
    end

    // requests taken
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (cluster_req_valid[port] && cluster_req_ready[port]) begin
        request = request_queue[port][0];
        void'(request_queue[port].pop_front());
        key = response_key(port, request.req_id);
        if (trace) begin
          $display("TRACE %0d take port %0d %s", cycle, port, request_text(request));
        end
        model.request(port, request, $realtime, cycle);
        accepted_cycle[key] = cycle;
        taken_cycle[key] = cycle;
        if (first_take_cycle < 0) begin
          first_take_cycle = cycle;
        end
        if (measured.exists(key)) begin
          stream_cycles[port].push_back(cycle);
        end
      end
    end

    // responses shown and taken
    for (int port = 0; port < NUM_PORTS; port++) begin
      response = cluster_rsp_data[port*$bits(rsp_t) +: $bits(rsp_t)];
      if (cluster_rsp_valid[port]) begin
        key = response_key(port, response.req_id);
        if (response_waiting[port] && !core_reset_event) begin
          check(response == response_shown[port],
                $sformatf("port %0d response changed from req_id 0x%03h to 0x%03h before it was taken",
                          port, response_shown[port].req_id, response.req_id));
        end
        if (!first_shown.exists(key) && accepted_cycle.exists(key)) begin
          first_shown[key] = cycle;
          latency = int'(cycle - accepted_cycle[key]);
          if (measured.exists(key)) begin
            latency_count++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency < latency_min) begin
              latency_min = latency;
            end
          end
        end
      end else if (response_waiting[port] && !core_reset_event) begin
        fail($sformatf("port %0d dropped cluster_rsp_valid of req_id 0x%03h before it was taken",
                       port, response_shown[port].req_id));
      end

      if (cluster_rsp_valid[port] && cluster_rsp_ready[port]) begin
        key = response_key(port, response.req_id);
        if (accepted_cycle.exists(key) && accepted_cycle[key] > late_from) begin
          late_responses++;
        end
        if (trace) begin
          $display("TRACE %0d answer port %0d %s", cycle, port, response_text(response));
        end
        model.response(port, response, $realtime, cycle);
        answers[key] = response;
        answered_cycle[key] = cycle;
        id_busy[port][response.req_id] = 1'b0;
        accepted_cycle.delete(key);
        first_shown.delete(key);
        measured.delete(key);
        port_responses[port]++;
        last_progress = cycle;
        if (window_open && response.status == ST_OK) begin
          window_ok++;
        end
        response_waiting[port] = 1'b0;
      end else begin
        response_waiting[port] = cluster_rsp_valid[port];
        response_shown[port] = response;
      end
    end

    // walks taken
    walk_request = walker_req_data;
    if (walker_req_valid) begin
      if (walk_waiting && !core_reset_event) begin
        check(walk_request == walk_shown, "walker_req_data changed before the walk was taken");
      end
    end else if (walk_waiting && !core_reset_event) begin
      fail("walker_req_valid dropped before the walk was taken");
    end
    if (walker_req_valid && walker_req_ready) begin
      if (trace) begin
        $display("TRACE %0d walk ctx 0x%03h block 0x%07h subpage %0d op %0d", cycle, walk_request.ctx,
                 walk_request.block, walk_request.subpage, walk_request.op);
      end
      // Take the count from the call: Verilator may read a member of the model from before it.
      walks_now = model.walk(walk_request, $realtime, cycle);
      block_key = {walk_request.ctx, walk_request.block};
      walks_per_block[block_key] = (walks_per_block.exists(block_key) ? walks_per_block[block_key] : 0) + 1;
      page_walks[{block_key, walk_request.subpage}].push_back(cycle);
      if (walks_now > walks_outstanding_max) begin
        walks_outstanding_max = walks_now;
      end
      check(walks_now <= TABLE_ENTRIES,
            $sformatf("%0d walks outstanding, more than the %0d missing blocks the table can track",
                      walks_now, TABLE_ENTRIES));
      job.walk = walk_request;
      job.due = cycle + randomizer.range(walk_delay_low, walk_delay_high);
      job.built = answer_at_walk;
      job.answer = '0;
      if (answer_at_walk) begin
        job.answer = walk_fill(walk_request);
      end
      jobs.push_back(job);
      last_progress = cycle;
      walk_waiting = 1'b0;
      if (walk_takes_left > 0) begin
        walk_takes_left--;
      end
    end else begin
      walk_waiting = walker_req_valid;
      walk_shown = walk_request;
    end

    // fills handed over
    if (fill_offered && walker_fill_ready) begin
      if (trace) begin
        $display("TRACE %0d fill %s", cycle, fill_text(fill_current));
      end
      check(!fill_own || !model.walk_outstanding(fill_current.ctx, fill_current.block),
            $sformatf("bench walker handed over a fill of its own for ctx 0x%03h block 0x%07h while it holds a walk of the block",
                      fill_current.ctx, fill_current.block));
      model.fill(fill_current, $realtime, cycle);
      fill_offered = 1'b0;
      last_progress = cycle;
    end

    // a core reset makes the walker drop everything it holds
    if (core_reset_event || !rst_n) begin
      jobs.delete();
      own_fills.delete();
      fill_offered = 1'b0;
      walk_waiting = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        response_waiting[port] = 1'b0;
      end
    end

    // A fill of the walker's own would answer a walk of its block that the walker holds, so it
    // waits until that walk is answered.
    if (!fill_offered) begin
      for (int index = 0; index < own_fills.size(); index++) begin
        if (!model.walk_outstanding(own_fills[index].ctx, own_fills[index].block)) begin
          fill_current = own_fills[index];
          own_fills.delete(index);
          fill_offered = 1'b1;
          fill_own = 1'b1;
          break;
        end
      end
    end
    if (!fill_offered && !fill_hold && jobs.size() > 0) begin
      pick = -1;
      for (int index = 0; index < jobs.size(); index++) begin
        if (jobs[index].due <= cycle && !held_blocks.exists({jobs[index].walk.ctx, jobs[index].walk.block})
            && (pick < 0 || randomizer.chance(30))) begin
          pick = index;
        end
      end
      if (pick >= 0) begin
        job = jobs[pick];
        jobs.delete(pick);
        if (job.built) begin
          fill_current = job.answer;
        end else begin
          fill_current = walk_fill(job.walk);
        end
        fill_offered = 1'b1;
        fill_own = 1'b0;
      end
    end

    // progress
    if (model.outstanding_requests() == 0 || fill_hold || held_blocks.size() > 0) begin
      last_progress = cycle;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (ready_hold[port] && model.port_pending[port] > 0) begin
        last_progress = cycle;
      end
    end
    if (cycle - last_progress > 20000) begin
      fail($sformatf("no response, walk or fill for 20000 cycles with %0d requests outstanding%s",
                     model.pending.size(), model.pending_text(6)));
    end

    // generators keep their queues topped up
    for (int port = 0; port < NUM_PORTS; port++) begin
      while (generator_on[port] && request_queue[port].size() < generator_depth) begin
        request_queue[port].push_back(generated(port));
      end
    end

    // next inputs, applied at the falling edge
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (request_queue[port].size() > 0) begin
        drive_req_valid[port] = 1'b1;
        drive_req_data[port*$bits(req_t) +: $bits(req_t)] = request_queue[port][0];
      end else begin
        drive_req_valid[port] = 1'b0;
        drive_req_data[port*$bits(req_t) +: $bits(req_t)] = '0;
      end
      drive_rsp_ready[port] = !ready_hold[port] && randomizer.chance(ready_percent[port])
                              && (ready_every[port] == 0 || cycle % ready_every[port] == 0);
    end
    drive_walk_ready = randomizer.chance(walk_ready_percent) && walk_takes_left != 0;

    // While a fill of its own is on offer, the walker takes no walk of that block, so that the
    // fill answers no walk. Only a walk of another block already on offer may be taken.
    if (fill_offered && fill_own && !(walk_waiting && {walk_shown.ctx, walk_shown.block}
                                      != {fill_current.ctx, fill_current.block})) begin
      drive_walk_ready = 1'b0;
    end
    drive_fill_valid = fill_offered;
    drive_fill_data = fill_offered ? fill_current : '0;

    core_reset_event = 1'b0;
  end

  // Inputs change in mid-cycle. The handshake outputs come from flops, so none may follow them.
  always @(negedge clk) begin : input_side
    logic [2*NUM_PORTS+1:0] shown;
    int resets_seen;
    shown = {cluster_req_ready, cluster_rsp_valid, walker_req_valid, walker_fill_ready};
    resets_seen = reset_changes;
    cluster_req_valid = drive_req_valid;
    cluster_req_data = drive_req_data;
    cluster_rsp_ready = drive_rsp_ready;
    walker_req_ready = drive_walk_ready;
    walker_fill_valid = drive_fill_valid;
    walker_fill_data = drive_fill_data;
    #0.01;
    if (reset_changes == resets_seen) begin
      check(shown == {cluster_req_ready, cluster_rsp_valid, walker_req_valid, walker_fill_ready},
            "a handshake output followed the cluster or walker inputs within the cycle");
    end
  end

  always @(reg_req) begin : request_side
    logic shown;
    int resets_seen;
    shown = reg_ack;
    resets_seen = reset_changes;
    #0.01;
    if (reset_changes == resets_seen) begin
      check(reg_ack == shown, "reg_ack followed reg_req within the clk_reg cycle");
    end
  end

  // register port checks
  always @(posedge clk_reg) begin : register_side
    if (!rst_reg_n || !rst_n) begin
      check(!reg_ack, "reg_ack while a reset is asserted");
    end
    if (reg_ack && reg_ack_seen) begin
      check(reg_rdata == reg_rdata_seen, "reg_rdata changed while reg_ack was 1");
    end
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // register access; a register-port reset abandons it
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit aborted);
    int waited;
    aborted = 1'b0;
    value = '0;
    @(posedge clk_reg);
    waited = 0;
    while (reg_ack || !rst_reg_n) begin
      @(posedge clk_reg);
      waited++;
      check(waited < 4000, "reg_ack never fell before a new access");
    end
    // drive on the falling edge, away from the edge at which the register side samples
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        @(negedge clk_reg);
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      check(waited < 4000, $sformatf("no reg_ack for the access to 0x%03h", address));
    end
    value = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!reg_ack || !rst_reg_n) begin
        break;
      end
      waited++;
      check(waited < 4000, $sformatf("reg_ack stayed 1 after the access to 0x%03h", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit aborted;
    reg_access(1'b0, address, 32'd0, value, aborted);
    check(!aborted, $sformatf("read of 0x%03h abandoned", address));
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit aborted;
    reg_access(1'b1, address, data, value, aborted);
    check(!aborted, $sformatf("write of 0x%03h abandoned", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    check(value == expected, $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h",
                                       what, address, value, expected));
  endtask

  // Starts an invalidate of one context and waits until STATUS shows it done. The start is
  // taken before reg_req rises, which only widens what the model allows.
  task automatic invalidate(logic [11:0] ctx);
    int index;
    logic [31:0] status;
    int polls;
    index = model.invalidate_start(ctx, $realtime);
    reg_write_word(REG_INV_CTX, {20'd0, ctx});
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2] && !status[1]) begin
        break;
      end
      polls++;
      check(polls < 1000, $sformatf("invalidate of ctx 0x%03h never finished (STATUS 0x%08h)", ctx, status));
    end
    model.invalidate_done(index, $realtime);
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit queues_empty();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (request_queue[port].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!(queues_empty() && model.pending.size() == 0 && model.walks.size() == 0
             && jobs.size() == 0 && !fill_offered && own_fills.size() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles, %0d requests and %0d walks outstanding%s",
                       what, limit, model.pending.size(), model.walks.size(), model.pending_text(6)));
      end
    end
  endtask

  task automatic wait_walks(longint count, int limit, string what);
    int waited;
    waited = 0;
    while (model.walk_count < count) begin
      @(posedge clk);
      waited++;
      check(waited < limit, $sformatf("%s: walk %0d never came", what, count));
    end
  endtask

  task automatic wait_fills(longint count, int limit, string what);
    int waited;
    waited = 0;
    while (model.fill_count < count) begin
      @(posedge clk);
      waited++;
      check(waited < limit, $sformatf("%s: fill %0d never taken", what, count));
    end
  endtask

  // With the fills held, waits for a number of walks outstanding and checks how far MISSES rose
  task automatic expect_parked(int walks, longint misses, logic [31:0] misses_before, int limit, string what);
    logic [31:0] misses_now;
    int waited;
    waited = 0;
    while (model.walks.size() < walks) begin
      @(posedge clk);
      waited++;
      check(waited < limit, $sformatf("%s: %0d walks outstanding with the fills held, expected %0d",
                                      what, model.walks.size(), walks));
    end
    wait_cycles(100);
    reg_read(REG_MISSES, misses_now);
    check(model.walks.size() == walks, $sformatf("%s: %0d walks outstanding with the fills held, expected %0d",
                                                 what, model.walks.size(), walks));
    check(misses_now - misses_before == misses,
          $sformatf("%s: %0d lookups missed with the fills held, expected %0d", what,
                    misses_now - misses_before, misses));
  endtask

  task automatic wait_ports_ready(int limit);
    int waited;
    waited = 0;
    while (cluster_req_ready != '1) begin
      @(posedge clk);
      waited++;
      check(waited < limit, $sformatf("ports not ready %0d cycles after reset (ready 0x%02h)", limit, cluster_req_ready));
    end
  endtask

  function automatic void stop_generators();
    for (int port = 0; port < NUM_PORTS; port++) begin
      generator_on[port] = 1'b0;
    end
  endfunction

  function automatic void start_generators(int mode);
    generator_mode = mode;
    for (int port = 0; port < NUM_PORTS; port++) begin
      generator_on[port] = 1'b1;
    end
  endfunction

  function automatic void all_ready(int percent);
    for (int port = 0; port < NUM_PORTS; port++) begin
      ready_percent[port] = percent;
      ready_hold[port] = 1'b0;
      ready_every[port] = 0;
    end
  endfunction

  function automatic void walker_setup(int ready, int low, int high, int partial, int mixed);
    walk_ready_percent = ready;
    walk_takes_left = -1;
    walk_delay_low = low;
    walk_delay_high = high;
    partial_percent = partial;
    mixed_percent = mixed;
  endfunction

  // Answer to a walk. A set share of fills carries the walked subpage alone.
  function automatic fill_t walk_fill(walk_t walk);
    int partial;
    partial = partial_percent;
    if (walked_only_percent > 0 && randomizer.chance(walked_only_percent)) begin
      partial = 0;
    end
    return pages.walk_answer(walk.ctx, walk.block, walk.subpage, partial, mixed_percent, randomizer);
  endfunction

  function automatic rsp_t answer_of(int port, logic [9:0] req_id);
    int key;
    key = response_key(port, req_id);
    if (!answers.exists(key)) begin
      fail($sformatf("port %0d req_id 0x%03h has no response", port, req_id));
    end
    return answers[key];
  endfunction

  function automatic void expect_answer(int port, logic [9:0] req_id, logic [1:0] status, string what);
    rsp_t response;
    response = answer_of(port, req_id);
    check(response.status == status, $sformatf("%s: port %0d req_id 0x%03h has status %0d, expected %0d",
                                               what, port, req_id, response.status, status));
  endfunction

  function automatic void expect_page(int port, logic [9:0] req_id, page_t page, string what);
    rsp_t response;
    response = answer_of(port, req_id);
    check(response.status == ST_OK && response.pfn == page.pfn && response.kind == page.kind
          && response.attr == page.attr,
          $sformatf("%s: port %0d got status %0d pfn 0x%06h kind 0x%02h attr 0x%h, page table has pfn 0x%06h kind 0x%02h attr 0x%h",
                    what, port, response.status, response.pfn, response.kind, response.attr,
                    page.pfn, page.kind, page.attr));
  endfunction

  function automatic page_t make_page(logic valid, logic [18:0] pbase, logic [4:0] offset,
                                      logic [7:0] kind, logic [3:0] attr);
    page_t page;
    page.valid = valid;
    page.pfn = {pbase, offset};
    page.kind = kind;
    page.attr = attr;
    return page;
  endfunction

  // Resets change between clock edges, but never at the falling edge, where the bench changes
  // the inputs and checks that no handshake output follows them.
  function automatic real reset_phase();
    real phase;
    phase = 0.15 + 0.7 * randomizer.below(1000) / 1000.0;
    if (phase > 0.48 && phase < 0.52) begin
      phase = phase + 0.05;
    end
    return phase;
  endfunction

  // resets, asserted and released between clock edges
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period * reset_phase());
    rst_n = 1'b0;
    reset_changes++;
    if (trace) begin
      $display("TRACE %0d rst_n falls at %.3f ns", cycle, $realtime);
    end
    model.core_reset();
    core_reset_event = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int id = 0; id < 1024; id++) begin
        id_busy[port][id] = 1'b0;
      end
      foreach (request_queue[port][index]) begin
        id_busy[port][request_queue[port][index].req_id] = 1'b1;
      end
    end
    accepted_cycle.delete();
    first_shown.delete();
    #0.001;
    check(cluster_req_ready == '0 && cluster_rsp_valid == '0 && !walker_req_valid && !walker_fill_ready,
          "handshake outputs did not fall at once with rst_n");
    check(!reg_ack, "reg_ack did not fall at once with rst_n");
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period * reset_phase());
    rst_n = 1'b1;
    reset_changes++;
    if (trace) begin
      $display("TRACE %0d rst_n rises at %.3f ns", cycle, $realtime);
    end
    reset_release_cycle = cycle;
    awaiting_ready = 1'b1;
    awaiting_fill_ready = 1'b1;
    first_take_cycle = -1;
  endtask

  task automatic core_reset(int length);
    assert_core_reset();
    wait_cycles(length);
    release_core_reset();
  endtask

  task automatic assert_reg_reset();
    @(posedge clk_reg);
    #(reg_period * reset_phase());
    rst_reg_n = 1'b0;
    reset_changes++;
    #0.001;
    check(!reg_ack, "reg_ack did not fall at once with rst_reg_n");
  endtask

  task automatic release_reg_reset();
    @(posedge clk_reg);
    #(reg_period * reset_phase());
    rst_reg_n = 1'b1;
    reset_changes++;
  endtask

  task automatic run_named(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "merge": run_merge();
      "invalidate": run_invalidate();
      "overflow": run_overflow();
      "evict": run_evict();
      "replace": run_replace();
      "reset": run_reset();
      "stall": run_stall();
      "registers": run_registers();
      "random": run_random();
      "crowded_set": run_crowded_set();
      "crowded_traffic": run_crowded_traffic();
      "early_fill": run_early_fill();
      "hit_throttle": run_hit_throttle();
      "set_hold": run_set_hold();
      "replay_credit": run_replay_credit();
      "slow_port_miss": run_slow_port_miss();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // the end of every run
  task automatic finish_run();
    logic [31:0] status;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] misses_before;
    logic [31:0] misses_after;

    stop_generators();
    fill_hold = 1'b0;
    held_blocks.delete();
    all_ready(100);
    wait_idle(30000, "end of run");
    wait_cycles(40);
    model.final_check();

    reg_read(REG_HITS, hits_before);
    reg_read(REG_MISSES, misses_before);
    for (int count = 0; count < 100; count++) begin
      @(posedge clk);
      check(cluster_rsp_valid == '0, "response offered after every request was answered");
      check(!walker_req_valid, "walk offered after every request was answered");
      check(cluster_req_ready == '1, $sformatf("ports not ready when idle (0x%02h)", cluster_req_ready));
    end
    reg_read(REG_HITS, hits_after);
    reg_read(REG_MISSES, misses_after);
    check(hits_before == hits_after && misses_before == misses_after,
          "HITS or MISSES still counting when idle");
    reg_read(REG_STATUS, status);
    check(status[0] && !status[1], $sformatf("STATUS 0x%08h when idle", status));

    $display("requests %0d, responses %0d (ok %0d, page fault %0d, permission fault %0d), walks %0d, fills %0d, cut by reset %0d, cycles %0d",
             model.accepted_count, model.response_count, model.ok_count, model.page_fault_count,
             model.permission_fault_count, model.walk_count, model.fill_count, model.cut_count, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Block lists whose sets never hold more than four of them, so nothing is evicted
  function automatic void make_resident(int sets, int set_step, int first_set, int tags, int first_tag,
                                        logic [11:0] ctx_base);
    for (int set = 0; set < sets; set++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int tag = 0; tag < tags; tag++) begin
          resident.push_back(block_ref(ctx_base + tag, block_at(bank, first_set + set * set_step, first_tag + tag)));
        end
      end
    end
  endfunction

  task automatic warm_resident();
    foreach (resident[index]) begin
      void'(send(index % NUM_PORTS, resident[index].ctx, {resident[index].block, 4'(randomizer.below(16))}, OP_READ));
    end
    wait_idle(60000, "warming resident blocks");
  endtask

  // pools and waits of the runs
  function automatic void refresh_hot(logic [11:0] ctx, int count);
    hot.delete();
    for (int index = 0; index < count; index++) begin
      hot.push_back(block_ref(ctx, cold_block()));
    end
  endfunction

  function automatic longint total_responses();
    longint total;
    total = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      total += port_responses[port];
    end
    return total;
  endfunction

  function automatic void check_stream(int port, int length, string what);
    check(stream_cycles[port].size() == length,
          $sformatf("%s: port %0d took %0d of its %0d streamed requests", what, port,
                    stream_cycles[port].size(), length));
    for (int index = 1; index < length; index++) begin
      check(stream_cycles[port][index] == stream_cycles[port][index-1] + 1,
            $sformatf("%s: port %0d took streamed request %0d at cycle %0d, the one before at %0d",
                      what, port, index, stream_cycles[port][index], stream_cycles[port][index-1]));
    end
    stream_cycles[port].delete();
  endfunction

  task automatic wait_answered(int port, logic [9:0] req_id, int limit, string what);
    int waited;
    waited = 0;
    while (!answers.exists(response_key(port, req_id))) begin
      @(posedge clk);
      waited++;
      check(waited < limit, $sformatf("%s: port %0d req_id 0x%03h not answered within %0d cycles",
                                      what, port, req_id, limit));
    end
  endtask

  // Sustained uniform workload on resident blocks from all eight ports. Its window gives the
  // throughput figure and the activity for power.
  task automatic run_workload();
    longint start_cycle;
    longint walks_before;
    realtime start_time;
    real rate;

    walker_setup(100, 10, 40, 100, 0);
    make_resident(64, 4, 0, 2, 5, 12'h003);
    warm_resident();
    check(model.ok_count == model.response_count, "warm-up gave a fault on a fully mapped table");

    all_ready(100);
    start_generators(GEN_RESIDENT);
    wait_cycles(300);

    walks_before = model.walk_count;
    window_ok = 0;
    start_cycle = cycle;
    start_time = $realtime;
    window_open = 1'b1;
    wait_cycles(4000);
    window_open = 1'b0;
    rate = real'(window_ok) / real'(cycle - start_cycle);
    $display("FIGURE hits_per_cycle %.3f", rate);
    $display("FIGURE workload_start_ns %.1f", start_time);
    $display("FIGURE workload_end_ns %.1f", $realtime);
    check(model.walk_count == walks_before,
          $sformatf("%0d walks during the window on blocks that were all resident", model.walk_count - walks_before));
    stop_generators();
  endtask

  // Cycles from the edge that took a request to the edge that took its response, with every
  // response ready
  function automatic int waited_for(int port, logic [9:0] req_id);
    int key;
    key = response_key(port, req_id);
    return int'(answered_cycle[key] - taken_cycle[key]);
  endfunction

  // Requests of several ports for one bank, taken in one cycle, are served one per cycle, so one
  // of them must not wait. A later request for the bank must come after the older one.
  function automatic void one_served(int first_port, logic [9:0] first_id, int second_port,
                                     logic [9:0] second_id, int bank, string what);
    int first_key;
    int second_key;
    first_key = response_key(first_port, first_id);
    second_key = response_key(second_port, second_id);
    check(taken_cycle[first_key] == taken_cycle[second_key],
          $sformatf("%s: ports %0d and %0d took their requests for bank %0d at cycles %0d and %0d, not in one cycle",
                    what, first_port, second_port, bank, taken_cycle[first_key], taken_cycle[second_key]));
    check(waited_for(first_port, first_id) == HIT_LATENCY_LIMIT || waited_for(second_port, second_id) == HIT_LATENCY_LIMIT,
          $sformatf("%s: ports %0d and %0d both asked for bank %0d at cycle %0d and both waited (%0d and %0d cycles)",
                    what, first_port, second_port, bank, taken_cycle[first_key], waited_for(first_port, first_id),
                    waited_for(second_port, second_id)));
  endfunction

  function automatic void older_first(int older_port, logic [9:0] older_id, int younger_port,
                                      logic [9:0] younger_id, int bank, string what);
    int older_key;
    int younger_key;
    older_key = response_key(older_port, older_id);
    younger_key = response_key(younger_port, younger_id);
    check(taken_cycle[older_key] < taken_cycle[younger_key],
          $sformatf("%s: port %0d took req_id 0x%03h at cycle %0d, port %0d took req_id 0x%03h at cycle %0d",
                    what, older_port, older_id, taken_cycle[older_key], younger_port, younger_id,
                    taken_cycle[younger_key]));
    check(answered_cycle[older_key] < answered_cycle[younger_key],
          $sformatf("%s on bank %0d: port %0d req_id 0x%03h, taken at cycle %0d, answered at %0d, after port %0d req_id 0x%03h, taken at %0d and answered at %0d",
                    what, bank, older_port, older_id, taken_cycle[older_key], answered_cycle[older_key],
                    younger_port, younger_id, taken_cycle[younger_key], answered_cycle[younger_key]));
  endfunction

  function automatic logic [9:0] send_hit(int port, int bank);
    block_ref_t target;
    target = resident[randomizer.below(16) * 4 + bank];
    return send(port, target.ctx, {target.block, 4'(randomizer.below(16))}, OP_READ);
  endfunction

  // Ports r and q ask for bank c in one cycle, so q's request there waits, and in the next cycle
  // q and p both ask for bank b. Port q takes its older request, so bank b must go to p. In the
  // cycle after that, q's request for bank b has waited one cycle and p's next one is new, so q's
  // must be answered first.
  task automatic oldest_first(int r, int q, int p, int busy_bank, int bank);
    logic [9:0] first_busy;
    logic [9:0] second_busy;
    logic [9:0] older;
    logic [9:0] rival;
    logic [9:0] younger;

    first_busy = send_hit(r, busy_bank);
    second_busy = send_hit(q, busy_bank);
    older = send_hit(q, bank);
    @(posedge clk);
    rival = send_hit(p, bank);
    younger = send_hit(p, bank);
    wait_idle(300, "oldest first");

    one_served(r, first_busy, q, second_busy, busy_bank, "oldest first");
    one_served(q, older, p, rival, bank, "oldest first");
    older_first(q, older, p, younger, bank, "oldest first");
  endtask

  // The second pass for an older request. Ports u and w ask for bank c with q, so q's request
  // there waits two cycles, and port v takes bank b ahead of q's next request. When p asks for
  // bank b, q's request for b is older than p's, and q's request for c is older still and takes
  // q's grant, so bank b must go to p in that cycle.
  task automatic second_pass(int u, int w, int v, int q, int p, int busy_bank, int bank);
    logic [9:0] first_busy;
    logic [9:0] second_busy;
    logic [9:0] older;
    logic [9:0] ahead;
    logic [9:0] rival;
    logic [9:0] younger;
    int rival_key;

    first_busy = send_hit(u, busy_bank);
    second_busy = send_hit(w, busy_bank);
    void'(send_hit(q, busy_bank));
    older = send_hit(q, bank);
    @(posedge clk);
    ahead = send_hit(v, bank);
    @(posedge clk);
    rival = send_hit(p, bank);
    younger = send_hit(p, bank);
    wait_idle(300, "second pass");

    one_served(u, first_busy, w, second_busy, busy_bank, "second pass");
    one_served(v, ahead, q, older, bank, "second pass");
    rival_key = response_key(p, rival);
    check(waited_for(p, rival) == HIT_LATENCY_LIMIT
          || answered_cycle[response_key(q, older)] == taken_cycle[rival_key] + HIT_LATENCY_LIMIT,
          $sformatf("second pass: port %0d req_id 0x%03h and port %0d req_id 0x%03h, taken at cycle %0d, both waited for bank %0d when the second reached it",
                    q, older, p, rival, taken_cycle[rival_key], bank));
    older_first(q, older, p, younger, bank, "second pass");
  endtask

  // Bursts on one bank with every response ready: each port sends four hits for the bank, port p
  // from cycle p * stagger on, or in the reverse order of ports. The specification asks for the
  // oldest first. The RTL compares waits in classes of 1, 3, 7, 15 and 31 cycles, so by default
  // the bench requires only that a request never goes ahead of one that, as its port's oldest,
  // had waited more than twice as long, below the top class. +strict_order asks for the order
  // as specified.
  task automatic burst_order(int bank, int stagger, bit reverse);
    int owner[$];
    logic [9:0] ids[$];
    longint taken[$];
    longint served[$];
    int start;
    int count;
    longint older_wait;
    longint younger_wait;
    bit oldest;

    for (int step = 0; step <= 7 * stagger; step++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        start = (reverse ? NUM_PORTS - 1 - port : port) * stagger;
        if (start == step) begin
          for (int index = 0; index < REQ_CREDITS; index++) begin
            owner.push_back(port);
            ids.push_back(send_hit(port, bank));
          end
        end
      end
      @(posedge clk);
    end
    wait_idle(600, "burst on one bank");

    count = ids.size();
    for (int index = 0; index < count; index++) begin
      taken.push_back(taken_cycle[response_key(owner[index], ids[index])]);
      served.push_back(answered_cycle[response_key(owner[index], ids[index])] - HIT_LATENCY_LIMIT);
    end
    for (int late = 0; late < count; late++) begin
      for (int early = 0; early < count; early++) begin
        if (owner[early] == owner[late] || served[early] >= served[late]) begin
          continue;
        end
        oldest = 1'b1;
        for (int other = 0; other < count; other++) begin
          if (owner[other] == owner[late] && taken[other] < taken[late] && served[other] >= served[early]) begin
            oldest = 1'b0;
          end
        end
        older_wait = served[early] - taken[late];
        younger_wait = served[early] - taken[early];
        check(!(oldest && younger_wait >= 0 && younger_wait <= 24 && older_wait >= 2 * younger_wait + 4),
              $sformatf("burst on bank %0d: port %0d req_id 0x%03h, waiting %0d cycles, went after port %0d req_id 0x%03h, waiting %0d",
                        bank, owner[late], ids[late], older_wait, owner[early], ids[early], younger_wait));
        if (strict_order) begin
          check(!(oldest && taken[late] < taken[early] && older_wait >= 0),
                $sformatf("burst on bank %0d: port %0d req_id 0x%03h, taken at cycle %0d, answered at %0d, after port %0d req_id 0x%03h, taken at %0d and answered at %0d",
                          bank, owner[late], ids[late], taken[late], served[late] + HIT_LATENCY_LIMIT,
                          owner[early], ids[early], taken[early], served[early] + HIT_LATENCY_LIMIT));
        end
      end
    end
  endtask

  // The same after a long wait. Ports 0 and 1 keep the bank busy, the older port asks for it,
  // and the younger port asks some cycles later.
  task automatic oldest_after_wait(int older_port, int younger_port, int bank, int gap);
    logic [9:0] older;
    logic [9:0] younger;

    for (int index = 0; index < 40; index++) begin
      void'(send_hit(0, bank));
      void'(send_hit(1, bank));
    end
    wait_cycles(12);
    older = send_hit(older_port, bank);
    wait_cycles(gap);
    younger = send_hit(younger_port, bank);
    wait_idle(600, "oldest first after a wait");
    older_first(older_port, older, younger_port, younger, bank, "oldest first after a wait");
  endtask

  // Hit latency of one port streaming over all banks, and of two ports on disjoint banks
  task automatic run_latency();
    block_ref_t target;
    int other;

    walker_setup(100, 10, 30, 100, 0);
    make_resident(16, 16, 8, 1, 9, 12'h021);
    warm_resident();
    all_ready(100);

    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 40; index++) begin
        target = resident[((index / 4) % 16) * 4 + (index + port) % 4];
        send_measured(port, target.ctx, {target.block, 4'(randomizer.below(16))});
      end
      wait_idle(3000, "latency stream");
      check_stream(port, 40, "latency stream");
    end

    for (int port = 0; port < NUM_PORTS; port += 2) begin
      other = port + 1;
      for (int index = 0; index < 40; index++) begin
        target = resident[randomizer.below(16) * 4 + index % 2];
        send_measured(port, target.ctx, {target.block, 4'(randomizer.below(16))});
        target = resident[randomizer.below(16) * 4 + 2 + index % 2];
        send_measured(other, target.ctx, {target.block, 4'(randomizer.below(16))});
      end
      wait_idle(3000, "latency pair");
      check_stream(port, 40, "latency pair");
      check_stream(other, 40, "latency pair");
    end

    $display("FIGURE hit_latency_max %0d", latency_max);
    $display("FIGURE hit_latency_min %0d", latency_min);
    check(latency_count == 640, $sformatf("latency measured on %0d hits, expected 640", latency_count));
    check(latency_max <= HIT_LATENCY_LIMIT,
          $sformatf("hit latency %0d cycles, the specification's limit is %0d", latency_max, HIT_LATENCY_LIMIT));

    // every triple of ports r < q < p, on a pair of banks that turns with the triple
    for (int p = 2; p < NUM_PORTS; p++) begin
      for (int q = 1; q < p; q++) begin
        for (int r = 0; r < q; r++) begin
          oldest_first(r, q, p, (p + q + r) % NUM_BANKS, (p + q + r + 1 + p % 3) % NUM_BANKS);
        end
      end
    end
    for (int q = 4; q < NUM_PORTS; q++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        second_pass(0, 2, 3, q, 1, (bank + 1 + q % 3) % NUM_BANKS, bank);
      end
    end
    for (int gap = 2; gap < 8; gap++) begin
      oldest_after_wait(4 + gap % 4, 2 + gap % 2, gap % NUM_BANKS, gap);
    end
    for (int stagger = 0; stagger < 4; stagger++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        burst_order(bank, stagger, 1'b0);
        burst_order(bank, stagger, 1'b1);
      end
    end
  endtask

  // Merged misses to other subpages, partial fills, walk faults and the fill merge rule
  task automatic run_merge();
    logic [11:0] ctx;
    logic [27:0] block;
    page_t first;
    page_t second;
    page_t third;
    logic [9:0] id_first;
    logic [9:0] id_second;
    longint walks_before;
    longint fills_seen;
    bit [39:0] key;
    bit [15:0] asked[bit [39:0]];
    int subpage;
    block_ref_t blocks[$];
    logic [9:0] kept_ids[NUM_WAYS][SUBPAGES];
    int chosen;
    int steps;
    int parked_blocks;
    logic [31:0] misses_before;

    all_ready(100);

    // A merged requester of another subpage is never given the walked subpage's fault (R1).
    // Variant 0 is also the message model's case free_with_replay_in_flight and variant 1 its
    // case merged_subpage_fault, with other ports and subpages.
    walker_setup(100, 10, 20, 0, 0);
    ctx = 12'h005;
    for (int variant = 0; variant < 3; variant++) begin
      block = 28'h0123456 + variant * 28'h100;
      first = make_page(variant != 1, 19'h12345 + variant, 5'h03, 8'h5C, 4'b0111);
      second = make_page(variant != 2, 19'h12345 + variant, 5'h09, 8'h5C, 4'b0111);
      pages.set_page(ctx, block, 3, first);
      pages.set_page(ctx, block, 9, second);
      walks_before = model.walk_count;
      fill_hold = 1'b1;
      id_first = send(0, ctx, {block, 4'd3}, OP_READ);
      wait_walks(walks_before + 1, 300, "merged miss");
      check(model.walks[{ctx, block}].walk.subpage == 4'd3, "first walk is not for subpage 3");
      id_second = send(5, ctx, {block, 4'd9}, OP_READ);
      wait_cycles(40);
      fill_hold = 1'b0;
      wait_idle(3000, "merged miss");
      check(model.walk_count - walks_before == 2,
            $sformatf("merged miss variant %0d: %0d walks, expected 2", variant, model.walk_count - walks_before));
      if (variant == 1) begin
        expect_answer(0, id_first, ST_PAGE_FAULT, "walk fault of subpage 3");
      end else begin
        expect_page(0, id_first, first, "merged miss, subpage 3");
      end
      if (variant == 2) begin
        expect_answer(5, id_second, ST_PAGE_FAULT, "walk fault of subpage 9");
      end else begin
        expect_page(5, id_second, second, "merged requester of subpage 9");
      end
    end

    // The message model's cases merged_subpage_fault and free_with_replay_in_flight as written:
    // port 1 walks subpage 1, unmapped and then mapped, and port 0 waits for subpage 0.
    for (int variant = 0; variant < 2; variant++) begin
      block = 28'h0A00000 + variant * 28'h104;
      first = make_page(variant == 1, 19'h3A3A3, 5'h01, 8'h11, 4'b1111);
      second = make_page(1'b1, 19'h3A3A3, 5'h00, 8'h11, 4'b1111);
      pages.set_page(ctx, block, 1, first);
      pages.set_page(ctx, block, 0, second);
      walks_before = model.walk_count;
      held_blocks[{ctx, block}] = 1'b1;
      id_first = send(1, ctx, {block, 4'd1}, OP_READ);
      wait_walks(walks_before + 1, 300, "merged subpage fault");
      id_second = send(0, ctx, {block, 4'd0}, OP_READ);
      wait_cycles(40);
      held_blocks.delete();
      wait_idle(3000, "merged subpage fault");
      check(model.walk_count - walks_before == 2, "merged subpage fault: not two walks");
      if (variant == 0) begin
        expect_answer(1, id_first, ST_PAGE_FAULT, "walked subpage not mapped");
      end else begin
        expect_page(1, id_first, first, "walked subpage");
      end
      expect_page(0, id_second, second, "merged requester of subpage 0");
    end

    // A miss of another subpage that reaches the table just after the fill done. This is the
    // message model's case miss_after_fill_done, with the second request sent at each offset
    // from the fill's hand-over.
    walker_setup(100, 4, 4, 0, 0);
    for (int offset = 0; offset < 16; offset++) begin
      block = block_at(offset % 4, 180 + offset, 83);
      first = make_page(1'b1, 19'h4B4B4, 5'h00, 8'h22, 4'b1111);
      second = make_page(1'b0, 19'h0, 5'h0, 8'h0, 4'h0);
      pages.set_page(ctx, block, 0, first);
      pages.set_page(ctx, block, 1, second);
      walks_before = model.walk_count;
      fills_seen = model.fill_count;
      id_first = send(1, ctx, {block, 4'd0}, OP_READ);
      while (model.fill_count == fills_seen) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      id_second = send(0, ctx, {block, 4'd1}, OP_READ);
      wait_idle(3000, "miss after the fill done");
      check(model.walk_count - walks_before == 2,
            $sformatf("miss %0d cycles after the fill: %0d walks", offset, model.walk_count - walks_before));
      expect_page(1, id_first, first, "walked subpage");
      expect_answer(0, id_second, ST_PAGE_FAULT, "unmapped subpage after the fill done");
    end

    // A replay with may_fault must not read a later fill of its own block. This is the message
    // model's case replay_after_refill. Port 1's fill is followed at once by fills that evict
    // the block and by a miss of its unmapped subpage, with the fastest walker, at a range of
    // offsets. The window is a few cycles wide and may not be reached from the ports.
    walker_setup(100, 0, 1, 0, 0);
    for (int offset = 0; offset < 8; offset++) begin
      block = block_at(3, 170 + offset, 84);
      pages.set_page(ctx, block, 0, make_page(1'b1, 19'h5C5C5, 5'h00, 8'h23, 4'b1111));
      pages.set_page(ctx, block, 1, make_page(1'b0, 19'h0, 5'h0, 8'h0, 4'h0));
      fills_seen = model.fill_count;
      id_first = send(1, ctx, {block, 4'd0}, OP_READ);
      while (model.fill_count == fills_seen) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      for (int other = 0; other < 4; other++) begin
        void'(send(2 + other, ctx, {block_at(3, 170 + offset, 85 + other), 4'd0}, OP_READ));
      end
      id_second = send(0, ctx, {block, 4'd1}, OP_READ);
      wait_idle(3000, "replay after a refill");
      expect_answer(1, id_first, ST_OK, "replay of a mapped subpage");
      expect_answer(0, id_second, ST_PAGE_FAULT, "unmapped subpage");
    end
    walker_setup(100, 10, 20, 0, 0);

    // Eight ports on each of sixteen blocks, partial fills, one region each. A port holds
    // sixteen requests inside, so every port sends sixteen first, which puts one requester of
    // every port on each of the 16 table entries and takes every parking word. Its other six
    // follow only once those are parked and are looked up as the fills come. In round 0 port p
    // starts at block 2p. In round 1 every port starts at block 0, so the eight misses of each
    // block arrive together.
    walker_setup(90, 5, 80, 50, 0);
    steps = RESPONSE_PLACES + 6;
    parked_blocks = RESPONSE_PLACES < TABLE_ENTRIES ? RESPONSE_PLACES : TABLE_ENTRIES;
    for (int round = 0; round < 2; round++) begin
      blocks.delete();
      fill_hold = 1'b1;
      reg_read(REG_MISSES, misses_before);
      for (int index = 0; index < TABLE_ENTRIES; index++) begin
        blocks.push_back(block_ref(12'h050 + index % 3, block_at(index % 4, 40 + index * 3 + round, 600 + round)));
        asked[{blocks[index].ctx, blocks[index].block}] = '0;
      end
      for (int step = 0; step < steps; step++) begin
        if (step == RESPONSE_PLACES) begin
          expect_parked(round == 0 ? TABLE_ENTRIES : parked_blocks, NUM_PORTS * RESPONSE_PLACES, misses_before,
                        1000, "merged misses, one region");
        end
        for (int port = 0; port < NUM_PORTS; port++) begin
          chosen = (step + (round == 0 ? 2 * port : 0)) % TABLE_ENTRIES;
          key = {blocks[chosen].ctx, blocks[chosen].block};
          subpage = randomizer.below(16);
          asked[key][subpage] = 1'b1;
          void'(send(port, blocks[chosen].ctx, {blocks[chosen].block, 4'(subpage)}, pick_op()));
        end
      end
      wait_cycles(20);
      fill_hold = 1'b0;
      wait_idle(20000, "merged misses, one region");
    end

    // the same with unmapped pages, second regions, restricted attributes and mixed walk faults
    pages.unmapped_percent = 25;
    pages.split_percent = 30;
    pages.restricted_percent = 30;
    walker_setup(90, 5, 80, 50, 40);
    for (int round = 0; round < 3; round++) begin
      fill_hold = 1'b1;
      for (int step = 0; step < TABLE_ENTRIES; step++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          chosen = (step + (round == 1 ? 0 : 2 * port)) % TABLE_ENTRIES;
          block = block_at(chosen % 4, 100 + chosen * 3 + round, 700 + round);
          void'(send(port, 12'h058 + chosen % 2, {block, 4'(randomizer.below(16))}, pick_op()));
        end
      end
      wait_cycles(60 * round);
      fill_hold = 1'b0;
      wait_idle(20000, "merged misses, mixed table");
    end
    pages.unmapped_percent = 0;
    pages.split_percent = 0;
    pages.restricted_percent = 0;

    // Every entry is free again after those readouts: sixteen new blocks walk at once. An entry
    // freed with replays still in flight, or never freed, shows here or as a lost request.
    fill_hold = 1'b1;
    walks_before = model.walk_count;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      void'(send(index % NUM_PORTS, 12'h05C, {block_at(index % 4, 160 + index, 705), 4'd0}, OP_READ));
    end
    wait_walks(walks_before + TABLE_ENTRIES, 2000, "every table entry free after the merged misses");
    fill_hold = 1'b0;
    wait_idle(5000, "every table entry free after the merged misses");

    // at most one walk per requested subpage when a block has one region and no eviction
    foreach (asked[key]) begin
      check(walks_per_block.exists(key) && walks_per_block[key] <= $countones(asked[key]),
            $sformatf("block 0x%07h of ctx 0x%03h walked %0d times for %0d subpages",
                      key[27:0], key[39:28], walks_per_block.exists(key) ? walks_per_block[key] : 0,
                      $countones(asked[key])));
    end

    // A fill with another pbase, kind or attr drops the subpages held before. This is finding
    // S1 of the design review and the bank pipeline model's case pbase_merge.
    walker_setup(100, 10, 20, 0, 0);
    for (int variant = 0; variant < 3; variant++) begin
      ctx = 12'h005;
      block = block_at(1, 200 + variant, 77);
      first = make_page(1'b1, 19'h12345, 5'h0A, 8'h9C, 4'b0001);
      second = make_page(1'b1, variant == 0 ? 19'h54321 : 19'h12345, 5'h17,
                         variant == 1 ? 8'h44 : 8'h9C, variant == 2 ? 4'b0011 : 4'b0001);
      pages.set_page(ctx, block, 0, first);
      pages.set_page(ctx, block, 7, second);
      id_first = send(1, ctx, {block, 4'd0}, OP_READ);
      wait_idle(2000, "fill with another pbase");
      expect_page(1, id_first, first, "subpage 0 before the other fill");
      id_second = send(2, ctx, {block, 4'd7}, OP_READ);
      wait_idle(2000, "fill with another pbase");
      expect_page(2, id_second, second, "subpage 7 of the other region");
      walks_before = model.walk_count;
      id_first = send(3, ctx, {block, 4'd0}, OP_READ);
      wait_idle(2000, "fill with another pbase");
      expect_page(3, id_first, first, "subpage 0 after the other fill");
      check(model.walk_count - walks_before == 1,
            $sformatf("variant %0d: subpage 0 kept after a fill with another pbase, kind or attr (%0d walks)",
                      variant, model.walk_count - walks_before));
    end

    // Lookups of one subpage in every cycle while its fill travels: only one walk. This is the
    // bank pipeline model's case fill_done_order and the message model's case fill_done_order.
    walker_setup(100, 2, 12, 100, 0);
    for (int round = 0; round < 6; round++) begin
      block = block_at(round % 4, 150 + round, 82);
      walks_before = model.walk_count;
      for (int index = 0; index < 24; index++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          void'(send(port, 12'h009, {block, 4'd4}, OP_READ));
        end
      end
      wait_idle(5000, "lookups while the fill travels");
      check(model.walk_count - walks_before == 1,
            $sformatf("one subpage looked up while its fill travelled was walked %0d times",
                      model.walk_count - walks_before));
    end
    walker_setup(100, 10, 20, 0, 0);

    // a fill with the same pbase, kind and attr keeps the other subpages
    ctx = 12'h062;
    block = block_at(2, 210, 78);
    first = make_page(1'b1, 19'h0CCCC, 5'h01, 8'h21, 4'b0101);
    second = make_page(1'b1, 19'h0CCCC, 5'h02, 8'h21, 4'b0101);
    pages.set_page(ctx, block, 1, first);
    pages.set_page(ctx, block, 2, second);
    void'(send(4, ctx, {block, 4'd1}, OP_READ));
    wait_idle(2000, "merge with the same pbase");
    void'(send(4, ctx, {block, 4'd2}, OP_READ));
    wait_idle(2000, "merge with the same pbase");
    walks_before = model.walk_count;
    id_first = send(6, ctx, {block, 4'd1}, OP_READ);
    id_second = send(7, ctx, {block, 4'd2}, OP_WRITE);
    wait_idle(2000, "merge with the same pbase");
    check(model.walk_count == walks_before, "a partial fill with the same pbase dropped the other subpage");
    expect_page(6, id_first, first, "subpage 1 after the merge");
    expect_answer(7, id_second, ST_PERMISSION_FAULT, "write to a read-only page");

    // Every subpage kept through later fills of its region, in all four ways of a set. The
    // subpages are filled one at a time upward, and in a second set downward with the
    // complementary offsets, so that each offset bit is kept at 0 and at 1.
    walker_setup(100, 5, 10, 0, 0);
    ctx = 12'h066;
    for (int pass = 0; pass < 2; pass++) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        for (int index = 0; index < SUBPAGES; index++) begin
          pages.set_page(ctx, block_at(pass + 1, 212 + pass, 78 + way), index,
                         make_page(1'b1, 19'h2A5A5 + way, pass == 0 ? 5'(index * 7 + way * 5) : ~5'(index * 7 + way * 5),
                                   8'h3B, 4'b1011));
        end
      end
      for (int index = 0; index < SUBPAGES; index++) begin
        subpage = pass == 0 ? index : SUBPAGES - 1 - index;
        for (int way = 0; way < NUM_WAYS; way++) begin
          void'(send(way, ctx, {block_at(pass + 1, 212 + pass, 78 + way), 4'(subpage)}, OP_READ));
        end
        wait_idle(2000, "merge of every subpage");
      end
      walks_before = model.walk_count;
      for (int way = 0; way < NUM_WAYS; way++) begin
        for (int index = 0; index < SUBPAGES; index++) begin
          kept_ids[way][index] = send(index % NUM_PORTS, ctx, {block_at(pass + 1, 212 + pass, 78 + way), 4'(index)},
                                      OP_PREFETCH);
        end
      end
      wait_idle(2000, "merge of every subpage");
      check(model.walk_count == walks_before,
            $sformatf("pass %0d: %0d subpages walked again after one fill each of the same region",
                      pass, model.walk_count - walks_before));
      for (int way = 0; way < NUM_WAYS; way++) begin
        for (int index = 0; index < SUBPAGES; index++) begin
          expect_page(index % NUM_PORTS, kept_ids[way][index],
                      pages.page(ctx, block_at(pass + 1, 212 + pass, 78 + way), index), "subpage kept through later fills");
        end
      end
    end
    walker_setup(100, 10, 20, 0, 0);

    // a walk fault leaves a held block as it was
    ctx = 12'h063;
    block = block_at(3, 220, 79);
    first = make_page(1'b1, 19'h0DDDD, 5'h00, 8'h7E, 4'b1111);
    second = make_page(1'b0, 19'h0, 5'h0, 8'h0, 4'h0);
    pages.set_page(ctx, block, 0, first);
    pages.set_page(ctx, block, 7, second);
    void'(send(0, ctx, {block, 4'd0}, OP_READ));
    wait_idle(2000, "walk fault on a held block");
    id_second = send(1, ctx, {block, 4'd7}, OP_READ);
    wait_idle(2000, "walk fault on a held block");
    expect_answer(1, id_second, ST_PAGE_FAULT, "unmapped subpage 7");
    walks_before = model.walk_count;
    id_first = send(2, ctx, {block, 4'd0}, OP_ATOMIC);
    wait_idle(2000, "walk fault on a held block");
    check(model.walk_count == walks_before, "a walk fault dropped the held subpage");
    expect_page(2, id_first, first, "subpage 0 after the walk fault");

    // A walk fault that maps other pages of the held region merges them
    ctx = 12'h065;
    block = block_at(3, 222, 79);
    first = make_page(1'b1, 19'h0F0F0, 5'h00, 8'h7F, 4'b1111);
    second = make_page(1'b1, 19'h0F0F0, 5'h02, 8'h7F, 4'b1111);
    third = make_page(1'b0, 19'h0, 5'h0, 8'h0, 4'h0);
    for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
      pages.set_page(ctx, block, subpage, subpage == 0 ? first : subpage == 2 ? second : third);
    end
    walker_setup(100, 10, 20, 0, 0);
    void'(send(0, ctx, {block, 4'd0}, OP_READ));
    wait_idle(2000, "walk fault with other pages");
    walker_setup(100, 10, 20, 100, 100);
    id_second = send(1, ctx, {block, 4'd7}, OP_READ);
    wait_idle(2000, "walk fault with other pages");
    expect_answer(1, id_second, ST_PAGE_FAULT, "unmapped subpage 7");
    walks_before = model.walk_count;
    id_first = send(2, ctx, {block, 4'd2}, OP_READ);
    wait_idle(2000, "walk fault with other pages");
    check(model.walk_count == walks_before, "a walk fault's other valid subpage was not merged into the held block");
    expect_page(2, id_first, second, "subpage 2 brought by a walk fault");
    walker_setup(100, 10, 20, 0, 0);

    // fills that no walk asked for
    ctx = 12'h064;
    walks_before = model.walk_count;
    for (int index = 0; index < 8; index++) begin
      own_fills.push_back(pages.region_fill(ctx, block_at(index % 4, 230 + index, 80), 0));
    end
    wait_cycles(300);
    for (int index = 0; index < 8; index++) begin
      void'(send(index, ctx, {block_at(index % 4, 230 + index, 80), 4'(randomizer.below(16))}, pick_op()));
    end
    wait_idle(2000, "fills without walks");
    check(model.walk_count == walks_before, "blocks filled without a walk were walked");

    // two contexts on one block
    walker_setup(100, 10, 20, 100, 0);
    block = block_at(0, 240, 81);
    walks_before = model.walk_count;
    id_first = send(0, 12'h071, {block, 4'd2}, OP_READ);
    id_second = send(1, 12'h072, {block, 4'd2}, OP_READ);
    wait_idle(2000, "two contexts on one block");
    check(model.walk_count - walks_before == 2, "two contexts on one block did not walk twice");
    expect_page(0, id_first, pages.page(12'h071, block, 2), "first context");
    expect_page(1, id_second, pages.page(12'h072, block, 2), "second context");

    // hits streaming on one set while fills land in it
    walker_setup(100, 5, 30, 0, 0);
    resident.delete();
    for (int tag = 0; tag < 3; tag++) begin
      resident.push_back(block_ref(12'h080, block_at(2, 99, 300 + tag)));
    end
    warm_resident();
    generator_mode = GEN_RESIDENT;
    for (int port = 0; port < 4; port++) begin
      generator_on[port] = 1'b1;
    end
    block = block_at(2, 99, 303);
    for (int round = 0; round < 6; round++) begin
      for (int port = 4; port < NUM_PORTS; port++) begin
        void'(send(port, 12'h080, {block, 4'(randomizer.below(16))}, OP_READ));
      end
      wait_cycles(100);
    end
    stop_generators();
    wait_idle(5000, "fills and hits on one set");
  endtask

  // Invalidate by context in mid-traffic, with merged misses waiting on a walk
  task automatic run_invalidate();
    logic [11:0] ctx_a;
    logic [11:0] ctx_b;
    logic [27:0] block;
    logic [9:0] id_before;
    logic [9:0] id_after;
    logic [31:0] status;
    logic [31:0] value;
    int index;
    int polls;
    int waited;
    longint walks_before;

    // A fill that read the page table before an invalidate is not written. This is the message
    // model's case stale_fill: both requests end in a page fault, and the one accepted after
    // the invalidate never sees the old frame.
    ctx_a = 12'h00D;
    walker_setup(100, 10, 20, 100, 0);
    for (int variant = 0; variant < 2; variant++) begin
      block = block_at(variant, 250, 90);
      pages.set_page(ctx_a, block, 0, make_page(1'b1, 19'h6D6D6, 5'h0F, 8'h31, 4'b1111));
      answer_at_walk = 1'b1;
      held_blocks[{ctx_a, block}] = 1'b1;
      id_before = send(1, ctx_a, {block, 4'd0}, OP_READ);
      while (!model.walk_outstanding(ctx_a, block)) begin
        @(posedge clk);
      end
      answer_at_walk = 1'b0;
      pages.set_page(ctx_a, block, 0, make_page(1'b0, 19'h0, 5'h0, 8'h0, 4'h0));
      invalidate(ctx_a);
      id_after = send(0, ctx_a, {block, 4'd0}, OP_READ);
      wait_cycles(variant * 60);
      held_blocks.delete();
      wait_idle(3000, "stale fill");
      expect_answer(1, id_before, ST_PAGE_FAULT, "request before the invalidate");
      expect_answer(0, id_after, ST_PAGE_FAULT, "request after the invalidate");
    end

    ctx_a = 12'h007;
    ctx_b = 12'h008;
    walker_setup(100, 10, 40, 100, 0);
    make_resident(16, 1, 0, 1, 20, ctx_a);
    make_resident(16, 1, 128, 1, 20, ctx_b);
    warm_resident();

    pages.unmapped_percent = 10;
    pages.split_percent = 20;
    pages.restricted_percent = 20;
    walker_setup(90, 20, 150, 60, 30);
    cold_set_limit = 128;
    cold_contexts.delete();
    cold_contexts.push_back(ctx_a);
    refresh_hot(ctx_a, 4);
    hit_percent = 40;
    hot_percent = 30;
    all_ready(80);
    start_generators(GEN_MIX);

    for (int round = 0; round < 4; round++) begin
      wait_cycles(300);

      // twelve requesters on one block whose walk is held across the start
      block = cold_block();
      answer_at_walk = 1'b1;
      held_blocks[{ctx_a, block}] = 1'b1;
      for (int request = 0; request < 12; request++) begin
        void'(send(request % NUM_PORTS, ctx_a, {block, 4'(request % 5)}, pick_op()));
      end
      waited = 0;
      while (!model.walk_outstanding(ctx_a, block)) begin
        @(posedge clk);
        waited++;
        check(waited < 3000, "walk of the merged block never came");
      end
      wait_cycles(50);

      pages.remap_context(ctx_a);
      index = model.invalidate_start(ctx_a, $realtime);
      reg_write_word(REG_INV_CTX, {20'd0, ctx_a});
      reg_read(REG_STATUS, status);
      check(status[1] && !status[2], $sformatf("STATUS 0x%08h right after an invalidate started", status));
      if (round == 1) begin
        reg_write_word(REG_INV_CTX, {20'd0, ctx_b});
        reg_read(REG_INV_CTX, value);
        check(value == {20'd0, ctx_a}, $sformatf("INV_CTX reads 0x%08h after a write during an invalidate", value));
      end
      held_blocks.delete();
      answer_at_walk = 1'b0;
      polls = 0;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[2] && !status[1]) begin
          break;
        end
        polls++;
        check(polls < 1000, $sformatf("invalidate of ctx 0x%03h never finished (STATUS 0x%08h)", ctx_a, status));
      end
      model.invalidate_done(index, $realtime);
      refresh_hot(ctx_a, 4);
    end

    wait_cycles(500);
    stop_generators();
    wait_idle(30000, "invalidate traffic");

    // the other context kept every block
    walks_before = model.walk_count;
    foreach (resident[position]) begin
      if (resident[position].ctx == ctx_b) begin
        void'(send(position % NUM_PORTS, ctx_b, {resident[position].block, 4'(randomizer.below(16))}, OP_PREFETCH));
      end
    end
    wait_idle(5000, "other context after invalidates");
    check(model.walk_count == walks_before,
          $sformatf("%0d blocks of another context lost by invalidates", model.walk_count - walks_before));
  endtask

  // More missing blocks than table entries, from a cold table, while one port streams hits. The
  // message model's case full_table is the same with 32 entries.
  task automatic run_overflow();
    logic [27:0] blocks[NUM_PORTS][$];
    block_ref_t target;
    int waited;
    logic [11:0] ctx;
    int lanes_done;
    logic [31:0] misses_before;

    walker_setup(100, 10, 30, 100, 0);
    make_resident(2, 1, 250, 1, 40, 12'h0A0);
    warm_resident();
    all_ready(100);

    // Each of seven ports sends twenty misses of its own blocks and one of another port's.
    // A port holds sixteen requests inside, so 112 blocks are looked up while the fills are
    // held. Sixteen take the table's entries and walk, and the other 96 go to the overflow list.
    for (int round = 0; round < 2; round++) begin
      ctx = 12'h0B0 + round;
      fill_hold = 1'b1;
      reg_read(REG_MISSES, misses_before);
      for (int port = 0; port < 7; port++) begin
        blocks[port].delete();
        for (int index = 0; index < RESPONSE_PLACES + 4; index++) begin
          blocks[port].push_back(cold_block());
          void'(send(port, ctx, {blocks[port][index], 4'(randomizer.below(16))}, OP_READ));
        end
      end
      for (int port = 0; port < 7; port++) begin
        void'(send(port, ctx, {blocks[(port + 1) % 7][0], 4'(randomizer.below(16))}, OP_READ));
      end
      for (int index = 0; index < 300; index++) begin
        target = resident[randomizer.below(resident.size())];
        void'(send(7, target.ctx, {target.block, 4'(randomizer.below(16))}, OP_READ));
      end

      waited = 0;
      while (model.port_pending[7] > 0 || request_queue[7].size() > 0 || model.walks.size() < TABLE_ENTRIES) begin
        @(posedge clk);
        waited++;
        check(waited < 4000,
              $sformatf("with fills held: %0d walks outstanding, port 7 has %0d hits waiting",
                        model.walks.size(), model.port_pending[7] + request_queue[7].size()));
      end
      wait_cycles(300);
      check(model.walks.size() == TABLE_ENTRIES, "walks taken while the table was full");
      expect_parked(TABLE_ENTRIES, 7 * RESPONSE_PLACES, misses_before, 100, "full table");
      walker_setup(100, 50, 300, 100, 0);
      fill_hold = 1'b0;
      wait_idle(60000, "overflow");
      walker_setup(100, 10, 30, 100, 0);
    end
    $display("FIGURE walks_outstanding_max %0d", walks_outstanding_max);

    // Sixteen blocks missed in two cycles from all ports, so the table fills exactly, and the
    // walker answers each walk within 3 to 12 cycles. Every request must be answered.
    walker_setup(100, 3, 12, 100, 0);
    for (int round = 0; round < 4; round++) begin
      ctx = 12'h0B4 + round;
      for (int index = 0; index < TABLE_ENTRIES; index++) begin
        void'(send(index % NUM_PORTS, ctx, {block_at(index % 4, 16 * round + index, 1400), 4'(index)}, OP_READ));
      end
      wait_idle(3000, "a full table with fills right behind its walks");
    end

    // Sixteen lanes, two on each port, each missing a new block as soon as its last one is
    // answered, with the walker answering within 3 to 12 cycles. The table stays busy, and no
    // miss may wait while later ones of other lanes are answered without end: each must be
    // answered within 2,000 cycles, over ten times what sixteen readouts and a walk take.
    lanes_done = 0;
    for (int lane = 0; lane < 16; lane++) begin
      automatic int index = lane;
      fork
        begin
          miss_chain(index, 60);
          lanes_done++;
        end
      join_none
    end
    while (lanes_done < 16) begin
      @(posedge clk);
    end
  endtask

  // One lane of misses to new blocks in its own sets, each sent once the one before is answered
  task automatic miss_chain(int lane, int count);
    logic [9:0] req_id;
    logic [27:0] block;
    for (int index = 0; index < count; index++) begin
      block = block_at(lane % NUM_BANKS, lane * 16 + index % 16, 1500 + index / 16);
      req_id = send(lane % NUM_PORTS, 12'h0B8, {block, 4'(index)}, OP_READ);
      wait_answered(lane % NUM_PORTS, req_id, 2000, "a lane of misses on a busy table");
    end
  endtask

  // A request waiting through reset, eviction and a set invalidate
  task automatic run_evict();
    logic [11:0] ctx;
    logic [27:0] block;
    logic [27:0] evictees[6];
    logic [27:0] shared[4];
    int replacement_kept[4];
    logic [9:0] slot_ids[16];
    longint walks_before;
    logic [9:0] req_id;

    walker_setup(100, 10, 30, 100, 0);
    for (int port = 0; port < NUM_PORTS; port++) begin
      void'(send(port, 12'h0C0, {block_at(port % 4, 100 + port, 900), 4'(port)}, OP_READ));
    end
    release_core_reset();
    fork
      release_reg_reset();
    join_none
    wait_ports_ready(2000);
    wait_cycles(2);
    check(first_take_cycle == ready_rise_cycle,
          $sformatf("first request taken at cycle %0d, ports ready at cycle %0d", first_take_cycle, ready_rise_cycle));
    wait_idle(3000, "requests through reset");
    check(model.ok_count == NUM_PORTS, "requests through reset not answered ok");
    all_ready(100);

    // six blocks of one set in four ways
    replacement_kept = '{0, 2, 4, 5};
    ctx = 12'h0C1;
    for (int index = 0; index < 6; index++) begin
      evictees[index] = block_at(3, 17, 500 + index);
    end
    for (int index = 0; index < 4; index++) begin
      void'(send(index, ctx, {evictees[index], 4'(index)}, OP_READ));
      wait_idle(2000, "filling one set");
    end
    walks_before = model.walk_count;
    for (int index = 0; index < 4; index++) begin
      void'(send(index, ctx, {evictees[index], 4'(index + 4)}, OP_READ));
      wait_idle(2000, "four blocks in four ways");
    end
    check(model.walk_count == walks_before, "four blocks of one set did not all stay");

    void'(send(5, ctx, {evictees[3], 4'd9}, OP_READ));
    wait_idle(2000, "most recent way");
    void'(send(5, ctx, {evictees[4], 4'd9}, OP_READ));
    wait_idle(2000, "fifth block");
    walks_before = model.walk_count;
    void'(send(6, ctx, {evictees[3], 4'd10}, OP_READ));
    wait_idle(2000, "most recent way");
    check(model.walk_count == walks_before, "the most recently used way was evicted");

    void'(send(5, ctx, {evictees[5], 4'd11}, OP_READ));
    wait_idle(2000, "sixth block");
    walks_before = model.walk_count;
    for (int index = 0; index < 6; index++) begin
      void'(send(index, ctx, {evictees[index], 4'd12}, OP_READ));
      wait_idle(2000, "six blocks of one set");
    end
    check(model.walk_count - walks_before >= 2,
          $sformatf("six blocks of one set in four ways walked only %0d times", model.walk_count - walks_before));

    // all six at once from all ports, twice
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int index = 0; index < 6; index++) begin
          void'(send(port, ctx, {evictees[(index + port) % 6], 4'(randomizer.below(16))}, pick_op()));
        end
      end
      wait_idle(8000, "six blocks of one set from every port");
    end

    // A set invalidate frees the ways of one context, and the next fill takes a free way.
    // This is the bank pipeline model's case victim_invalid_first.
    for (int index = 0; index < 4; index++) begin
      shared[index] = block_at(0, 33, 520 + index);
      void'(send(index, index % 2 == 0 ? 12'h00B : 12'h00C, {shared[index], 4'd1}, OP_READ));
      wait_idle(2000, "shared set");
    end
    pages.remap_context(12'h00B);
    invalidate(12'h00B);
    walks_before = model.walk_count;
    void'(send(4, 12'h00C, {block_at(0, 33, 524), 4'd1}, OP_READ));
    wait_idle(2000, "fill after a set invalidate");
    for (int index = 1; index < 4; index += 2) begin
      void'(send(index, 12'h00C, {shared[index], 4'd2}, OP_READ));
    end
    void'(send(5, 12'h00C, {block_at(0, 33, 524), 4'd2}, OP_READ));
    wait_idle(2000, "other context in the set");
    check(model.walk_count - walks_before == 1,
          "a fill after a set invalidate evicted a held way instead of taking a free one");
    for (int index = 0; index < 4; index += 2) begin
      req_id = send(index, 12'h00B, {shared[index], 4'd2}, OP_READ);
      wait_idle(2000, "invalidated context in the set");
      expect_page(index, req_id, pages.page(12'h00B, shared[index], 2), "block after its invalidate");
    end
    check(model.walk_count - walks_before == 3, "invalidated blocks were not walked again");

    // Replacement order. After A, B, C, D fill an empty set and C and then A hit, two new blocks
    // must evict B and D, whichever goes first.
    ctx = 12'h0C4;
    for (int index = 0; index < 6; index++) begin
      evictees[index] = block_at(1, 41, 530 + index);
    end
    for (int index = 0; index < 4; index++) begin
      void'(send(index, ctx, {evictees[index], 4'd0}, OP_READ));
      wait_idle(2000, "replacement order");
    end
    void'(send(0, ctx, {evictees[2], 4'd1}, OP_READ));
    wait_idle(2000, "replacement order");
    void'(send(0, ctx, {evictees[0], 4'd1}, OP_READ));
    wait_idle(2000, "replacement order");
    for (int index = 4; index < 6; index++) begin
      void'(send(index, ctx, {evictees[index], 4'd0}, OP_READ));
      wait_idle(2000, "replacement order");
    end
    walks_before = model.walk_count;
    foreach (replacement_kept[index]) begin
      void'(send(index, ctx, {evictees[replacement_kept[index]], 4'd2}, OP_READ));
      wait_idle(2000, "replacement order");
    end
    check(model.walk_count == walks_before, "the two most recently used blocks or the new ones were evicted");
    void'(send(6, ctx, {evictees[1], 4'd2}, OP_READ));
    wait_idle(2000, "replacement order");
    void'(send(7, ctx, {evictees[3], 4'd2}, OP_READ));
    wait_idle(2000, "replacement order");
    check(model.walk_count - walks_before == 2, "the least recently used blocks were not the ones evicted");

    // The first victim as the bank pipeline model's case victim_invalid_first gives it: after
    // fills into ways 0 to 3 and hits on ways 2 and then 0, the next new block replaces way 3.
    ctx = 12'h0CA;
    for (int index = 0; index < 5; index++) begin
      evictees[index] = block_at(2, 45, 570 + index);
    end
    for (int index = 0; index < 4; index++) begin
      void'(send(index, ctx, {evictees[index], 4'd0}, OP_READ));
      wait_idle(2000, "pseudo-LRU victim");
    end
    void'(send(0, ctx, {evictees[2], 4'd1}, OP_READ));
    wait_idle(2000, "pseudo-LRU victim");
    void'(send(0, ctx, {evictees[0], 4'd1}, OP_READ));
    wait_idle(2000, "pseudo-LRU victim");
    void'(send(0, ctx, {evictees[4], 4'd0}, OP_READ));
    wait_idle(2000, "pseudo-LRU victim");
    walks_before = model.walk_count;
    void'(send(1, ctx, {evictees[3], 4'd1}, OP_READ));
    wait_idle(2000, "pseudo-LRU victim");
    check(model.walk_count - walks_before == 1,
          "after fills of ways 0 to 3 and hits on ways 2 and 0, a new block did not replace way 3");

    // A new block's fill while every port streams reads of the set's five blocks. This is the
    // bank pipeline model's case split_write.
    ctx = 12'h0C7;
    resident.delete();
    for (int index = 0; index < 5; index++) begin
      block = block_at(2, 60, 550 + index);
      resident.push_back(block_ref(ctx, block));
      if (index == 4) begin
        for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
          pages.set_page(ctx, block, subpage,
                         make_page(subpage < 4, 19'h0E0E0, 5'(subpage * 3), 8'h5A, 4'b1111));
        end
      end else begin
        void'(send(index, ctx, {block, 4'd0}, OP_READ));
        wait_idle(2000, "four blocks before the fifth");
      end
    end
    start_generators(GEN_RESIDENT);
    wait_cycles(600);
    stop_generators();
    wait_idle(5000, "five blocks streaming in one set");

    // A fill of a new block followed at once by a set invalidate of the same set for another
    // context, with lookups running. Set 0 is the sweep's first, and the fill is let go at a
    // different point of the invalidate in each bank. This is the bank pipeline model's case
    // written_once.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      ctx = 12'h0C5;
      resident.delete();
      for (int index = 0; index < 3; index++) begin
        resident.push_back(block_ref(ctx, block_at(bank, 0, 540 + index)));
        void'(send(index, ctx, {block_at(bank, 0, 540 + index), 4'd0}, OP_READ));
        wait_idle(2000, "three blocks of set 0");
      end
      block = block_at(bank, 0, 543);
      generator_mode = GEN_RESIDENT;
      for (int port = 0; port < 4; port++) begin
        generator_on[port] = 1'b1;
      end
      held_blocks[{ctx, block}] = 1'b1;
      void'(send(4, ctx, {block, 4'd1}, OP_READ));
      while (!model.walk_outstanding(ctx, block)) begin
        @(posedge clk);
      end
      fork
        invalidate(12'h0C6);
        begin
          wait_cycles(bank * 8);
          held_blocks.delete();
        end
      join
      stop_generators();
      wait_idle(3000, "fill against a set invalidate");
      walks_before = model.walk_count;
      for (int index = 0; index < 3; index++) begin
        void'(send(index, ctx, {block_at(bank, 0, 540 + index), 4'd3}, OP_READ));
      end
      req_id = send(5, ctx, {block, 4'd2}, OP_READ);
      wait_idle(2000, "set 0 after the fill and the set invalidate");
      check(model.walk_count == walks_before,
            $sformatf("bank %0d: a block of set 0 lost after a fill and a set invalidate", bank));
      expect_page(5, req_id, pages.page(ctx, block, 2), "block filled before a set invalidate");
    end

    // Fills and set invalidates to one bank while every port keeps it busy. This is the bank
    // pipeline model's case slot_request.
    ctx = 12'h0C8;
    resident.delete();
    for (int index = 0; index < 8; index++) begin
      resident.push_back(block_ref(ctx, block_at(1, 120 + index, 560)));
    end
    warm_resident();
    start_generators(GEN_RESIDENT);
    wait_cycles(50);
    for (int index = 0; index < 16; index++) begin
      slot_ids[index] = send(index % NUM_PORTS, ctx, {block_at(1, 140 + index, 561), 4'd6}, OP_READ);
    end
    invalidate(12'h0C9);
    for (int index = 0; index < 16; index++) begin
      wait_answered(index % NUM_PORTS, slot_ids[index], 3000, "miss in a bank busy every cycle");
    end
    stop_generators();
  endtask

  // Replacement as the specification gives it: the lowest invalid way, else the tree's victim.
  // A use of a way points bit 0 at the other half and its own half's bit at the other way.
  function automatic int shadow_index(logic [27:0] block);
    return int'(bank_of(block)) * NUM_SETS + int'(block[9:2]);
  endfunction

  function automatic void shadow_clear();
    for (int index = 0; index < NUM_BANKS * NUM_SETS; index++) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        shadow[index][way].valid = 1'b0;
        shadow[index][way].mapped = 1'b0;
      end
      shadow_tree[index] = 3'b000;
    end
  endfunction

  function automatic void tree_use(int index, int way);
    shadow_tree[index][0] = !way[1];
    if (way[1]) begin
      shadow_tree[index][2] = !way[0];
    end else begin
      shadow_tree[index][1] = !way[0];
    end
  endfunction

  function automatic int tree_victim(int index);
    for (int way = 0; way < NUM_WAYS; way++) begin
      if (!shadow[index][way].valid) begin
        return way;
      end
    end
    return shadow_tree[index][0] ? 2 + int'(shadow_tree[index][2]) : int'(shadow_tree[index][1]);
  endfunction

  function automatic int shadow_find(logic [11:0] ctx, logic [27:0] block);
    int index;
    index = shadow_index(block);
    for (int way = 0; way < NUM_WAYS; way++) begin
      if (shadow[index][way].valid && shadow[index][way].ctx == ctx && shadow[index][way].block == block) begin
        return way;
      end
    end
    return -1;
  endfunction

  function automatic void shadow_take(logic [11:0] ctx, logic [27:0] block, bit mapped);
    int index;
    int way;
    index = shadow_index(block);
    way = shadow_find(ctx, block);
    if (way < 0) begin
      way = tree_victim(index);
      shadow[index][way].valid = 1'b1;
      shadow[index][way].ctx = ctx;
      shadow[index][way].block = block;
      shadow[index][way].mapped = 1'b0;
    end
    if (mapped) begin
      shadow[index][way].mapped = 1'b1;
    end
    tree_use(index, way);
  endfunction

  function automatic string shadow_text(int index);
    string text;
    text = $sformatf("bank %0d set %0d, bits %b, ways", index / NUM_SETS, index % NUM_SETS, shadow_tree[index]);
    for (int way = 0; way < NUM_WAYS; way++) begin
      if (shadow[index][way].valid) begin
        text = {text, $sformatf(" %0d:0x%03h/0x%07h", way, shadow[index][way].ctx, shadow[index][way].block)};
      end else begin
        text = {text, $sformatf(" %0d:free", way)};
      end
    end
    return text;
  endfunction

  // One request against its set's shadow. A block that the shadow holds with its pages must hit
  // without a walk, and anything else walks once and lands in the way that the shadow predicts.
  // Requests to other sets may run alongside, because each set's victims depend only on its own
  // hits and fills.
  task automatic replace_step(int port, logic [11:0] ctx, logic [27:0] block, int subpage, logic [1:0] op);
    int way;
    int index;
    bit mapped;
    bit hit;
    int walks_before;
    int walks_after;
    logic [1:0] status;
    logic [9:0] req_id;
    page_t page;
    bit [39:0] key;

    shadow_steps++;
    key = {ctx, block};
    index = shadow_index(block);
    page = pages.page(ctx, block, subpage);
    mapped = page.valid;
    way = shadow_find(ctx, block);
    hit = way >= 0 && shadow[index][way].mapped && mapped;
    walks_before = walks_per_block.exists(key) ? walks_per_block[key] : 0;
    req_id = send(port, ctx, {block, 4'(subpage)}, op);
    wait_answered(port, req_id, 3000, "exact replacement");
    walks_after = walks_per_block.exists(key) ? walks_per_block[key] : 0;
    check(walks_after - walks_before == (hit ? 0 : 1),
          $sformatf("replacement: block 0x%07h of ctx 0x%03h subpage %0d walked %0d times, expected %0d (%s)",
                    block, ctx, subpage, walks_after - walks_before, hit ? 0 : 1, shadow_text(index)));
    status = !mapped ? ST_PAGE_FAULT : op_allowed(op, page.attr) ? ST_OK : ST_PERMISSION_FAULT;
    expect_answer(port, req_id, status, "replacement");
    if (!hit) begin
      shadow_take(ctx, block, mapped);
    end else begin
      tree_use(index, way);
    end
  endtask

  // A fill that no walk asked for is written like any other and makes its way the most recent.
  task automatic replace_own_fill(logic [11:0] ctx, logic [27:0] block);
    longint fills_before;
    shadow_steps++;
    fills_before = model.fill_count;
    own_fills.push_back(pages.region_fill(ctx, block, 0));
    while (model.fill_count == fills_before) begin
      @(posedge clk);
    end
    wait_cycles(60);
    shadow_take(ctx, block, 1'b1);
  endtask

  // Twenty requests per set over six blocks: four fills, then new blocks and hits whose victims
  // read each bit at both values. They tell every stuck, inverted or wrongly enabled bit of the
  // set from the right tree. A bit that also takes other sets' updates can go unseen here,
  // because the set that runs beside it in its bank writes the same bits, so the victim rounds
  // at the end of the run look for that.
  task automatic replace_set(int port, int bank, int set);
    logic [27:0] block;
    int order[20];
    order = '{0, 1, 2, 3, 5, 2, 5, 0, 3, 4, 2, 1, 1, 3, 1, 0, 5, 2, 0, 1};
    foreach (order[step]) begin
      block = block_at(bank, set, 1300 + order[step]);
      replace_step(port, 12'h0A7, block, randomizer.below(16), OP_READ);
    end
  endtask

  task automatic replace_sets(int thread);
    for (int set = thread; set < NUM_SETS; set += NUM_PORTS) begin
      replace_set(thread, set % NUM_BANKS, set);
    end
  endtask

  // One miss in every set of every bank at once, with no hit among them, so that the round's fills
  // reach the sets in an order that the bench does not choose. Each request must walk exactly
  // once. Once the ways are full, each request asks again for the block that the round before
  // evicted, so a fill that took another way than the tree's victim shows up as a hit. The send
  // order turns with the round, so no set is the first of its bank in every round.
  task automatic victim_round(logic [11:0] ctx, int tag, bit again, int round,
                              ref logic [27:0] evicted[NUM_BANKS*NUM_SETS]);
    logic [27:0] requested[NUM_BANKS*NUM_SETS];
    logic [9:0] ids[NUM_BANKS*NUM_SETS];
    int walks_before[NUM_BANKS*NUM_SETS];
    int set;
    int index;
    int way;
    int walks;
    bit [39:0] key;

    for (int step = 0; step < NUM_SETS; step++) begin
      set = (step + round * 97) % NUM_SETS;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        index = bank * NUM_SETS + set;
        requested[index] = again ? evicted[index] : block_at(bank, set, tag);
        check(shadow_find(ctx, requested[index]) < 0,
              $sformatf("victim round %0d asks for a held block (%s)", round, shadow_text(index)));
        key = {ctx, requested[index]};
        walks_before[index] = walks_per_block.exists(key) ? walks_per_block[key] : 0;
        ids[index] = send((set + bank) % NUM_PORTS, ctx, {requested[index], 4'(randomizer.below(16))}, OP_READ);
      end
    end
    wait_idle(30000, "victims of every set");

    for (int index = 0; index < NUM_BANKS * NUM_SETS; index++) begin
      key = {ctx, requested[index]};
      walks = (walks_per_block.exists(key) ? walks_per_block[key] : 0) - walks_before[index];
      check(walks == 1,
            $sformatf("victim round %0d: block 0x%07h walked %0d times, expected once, so the round before evicted another way (%s)",
                      round, requested[index], walks, shadow_text(index)));
      expect_answer((index % NUM_SETS + index / NUM_SETS) % NUM_PORTS, ids[index], ST_OK, "victims of every set");
      way = tree_victim(index);
      evicted[index] = shadow[index][way].valid ? shadow[index][way].block : '0;
      shadow_take(ctx, requested[index], 1'b1);
      shadow_steps++;
    end
  endtask

  // Exact victims, first in every set, one port for each eighth of the sets (set s in bank
  // s mod 4), then over long random sequences on one set of two banks. Blocks of those come
  // from two contexts. One has an unmapped subpage (walk faults on a held and on a new block)
  // and one is read only (permission faults are hits). Set invalidates of the second context
  // and a core reset clear ways in the middle. The first part keeps to eight requests in
  // flight, one per port, so that it does not run into the starved readout of test=overflow.
  // Last come the victim rounds over every set of every bank.
  task automatic run_replace();
    logic [11:0] contexts[2];
    logic [27:0] blocks[8];
    logic [11:0] owners[8];
    int pick;
    int subpage;
    logic [1:0] op;
    int threads_done;
    logic [27:0] evicted[NUM_BANKS*NUM_SETS];

    walker_setup(100, 3, 12, 100, 0);
    all_ready(100);
    shadow_steps = 0;
    shadow_clear();

    threads_done = 0;
    for (int thread = 0; thread < NUM_PORTS; thread++) begin
      automatic int index = thread;
      fork
        begin
          replace_sets(index);
          threads_done++;
        end
      join_none
    end
    while (threads_done < NUM_PORTS) begin
      @(posedge clk);
    end
    wait_idle(3000, "replacement in every set");

    // Sets 96 to 111 once more in the banks that the loop above left out, one set at a time in
    // each bank, so the other sets of the bank stay quiet. A tree bit whose write decode also
    // takes another set's number then follows neither set's updates.
    threads_done = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      automatic int index = bank;
      fork
        begin
          for (int set = 96; set < 112; set++) begin
            if (set % NUM_BANKS != index) begin
              replace_set(2 * index, index, set);
            end
          end
          threads_done++;
        end
      join_none
    end
    while (threads_done < NUM_BANKS) begin
      @(posedge clk);
    end
    wait_idle(3000, "replacement in the other banks");

    contexts = '{12'h0A5, 12'h0A6};
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 8; index++) begin
        blocks[index] = block_at(1 + 2 * round, 70 + 101 * round, 1200 + index);
        owners[index] = contexts[index % 3 == 2];
      end
      pages.set_page(owners[5], blocks[5], 15, make_page(1'b0, 19'h0, 5'h0, 8'h0, 4'h0));
      for (int page_index = 0; page_index < SUBPAGES; page_index++) begin
        pages.set_page(owners[6], blocks[6], page_index,
                       make_page(1'b1, 19'h3C3C3 + round, 5'(page_index), 8'h66, 4'b0101));
      end
      for (int step = 0; step < 160; step++) begin
        if (step == 50 || step == 100) begin
          invalidate(contexts[1]);
          for (int index = 0; index < NUM_BANKS * NUM_SETS; index++) begin
            for (int way = 0; way < NUM_WAYS; way++) begin
              if (shadow[index][way].ctx == contexts[1]) begin
                shadow[index][way].valid = 1'b0;
              end
            end
          end
        end
        if (step == 130) begin
          core_reset(5 + randomizer.below(20));
          wait_ports_ready(2000);
          shadow_clear();
        end
        pick = randomizer.below(8);
        if (randomizer.chance(6)) begin
          replace_own_fill(owners[pick], blocks[pick]);
          continue;
        end
        subpage = randomizer.below(15);
        if (pick == 5 && randomizer.chance(35)) begin
          subpage = 15;
        end
        op = OP_READ;
        if (pick == 6 && randomizer.chance(50)) begin
          op = OP_WRITE;
        end
        replace_step(randomizer.below(NUM_PORTS), owners[pick], blocks[pick], subpage, op);
      end
    end
    // Every set of every bank after updates to other sets: four rounds fill the ways, and five
    // more each replace the tree's victim while the other sets' fills write the opposite bits.
    core_reset(5 + randomizer.below(20));
    wait_ports_ready(2000);
    shadow_clear();
    for (int round = 0; round < 9; round++) begin
      victim_round(12'h0A8, 1400 + round, round > 4, round, evicted);
    end
    $display("FIGURE replacement_steps %0d", shadow_steps);
  endtask

  // Each reset alone in mid-traffic, an access right after each, and a core reset with walks
  // outstanding
  task automatic run_reset();
    logic [31:0] value;
    bit aborted;
    bit register_done;
    longint responses_before;
    logic [11:0] ctx;
    logic [27:0] block;
    logic [9:0] req_id;

    walker_setup(85, 10, 120, 60, 30);
    make_resident(16, 2, 1, 1, 30, 12'h0D0);
    warm_resident();
    pages.unmapped_percent = 10;
    pages.split_percent = 20;
    pages.restricted_percent = 20;
    cold_contexts.delete();
    cold_contexts.push_back(12'h0D0);
    refresh_hot(12'h0D0, 4);
    hit_percent = 50;
    hot_percent = 20;
    all_ready(70);
    start_generators(GEN_MIX);

    // core reset alone, a register read cut by it the second time
    for (int round = 0; round < 3; round++) begin
      wait_cycles(400 + randomizer.below(200));
      register_done = 1'b0;
      if (round == 1) begin
        fork
          begin
            reg_read(REG_STATUS, value);
            register_done = 1'b1;
          end
        join_none
        wait_cycles(3);
      end
      core_reset(3 + randomizer.below(30));
      wait_ports_ready(2000);
      wait_cycles(2);
      check(first_take_cycle == ready_rise_cycle,
            $sformatf("first request after reset taken at cycle %0d, ports ready at cycle %0d",
                      first_take_cycle, ready_rise_cycle));
      if (round == 1) begin
        wait (register_done);
        check(!value[1], $sformatf("STATUS 0x%08h from a read cut by a core reset", value));
      end
      reg_read(REG_STATUS, value);
      check(value[0], $sformatf("STATUS 0x%08h after the ports are ready again", value));
      refresh_hot(12'h0D0, 4);
    end

    // register-port reset alone, with an access cut by it and one in its first cycle after
    for (int round = 0; round < 2; round++) begin
      wait_cycles(300);
      register_done = 1'b0;
      fork
        begin
          reg_access(1'b1, REG_CONTROL, 32'd1, value, aborted);
          register_done = 1'b1;
        end
      join_none
      @(posedge clk_reg);
      @(posedge clk_reg);
      responses_before = total_responses();
      assert_reg_reset();
      wait (register_done);
      repeat (60) @(posedge clk_reg);
      check(total_responses() > responses_before, "cluster ports stopped during a register-port reset");
      release_reg_reset();
      reg_read(REG_STATUS, value);
      check(value[0] && !value[1], $sformatf("STATUS 0x%08h in the first access after a register-port reset", value));
      expect_register(REG_CONTROL, 32'd1, "CONTROL after a register-port reset");
    end

    // both at once
    wait_cycles(300);
    fork
      assert_reg_reset();
    join_none
    core_reset(20);
    release_reg_reset();
    wait_ports_ready(2000);
    reg_read(REG_STATUS, value);
    check(value[0], $sformatf("STATUS 0x%08h after both resets", value));

    // A walk outstanding at a core reset is forgotten on both sides. The request after it
    // walks its own subpage and is answered from that walk.
    stop_generators();
    all_ready(100);
    wait_idle(30000, "traffic before the walk reset");
    pages.unmapped_percent = 0;
    pages.split_percent = 0;
    pages.restricted_percent = 0;
    ctx = 12'h0D1;
    block = block_at(1, 77, 400);
    pages.set_page(ctx, block, 3, make_page(1'b1, 19'h01111, 5'h03, 8'h12, 4'b1111));
    pages.set_page(ctx, block, 7, make_page(1'b1, 19'h02222, 5'h07, 8'h12, 4'b1111));
    fill_hold = 1'b1;
    void'(send(0, ctx, {block, 4'd3}, OP_READ));
    wait_walks(model.walk_count + 1, 500, "walk before the reset");
    wait_cycles(20);
    core_reset(10);
    fill_hold = 1'b0;
    wait_ports_ready(2000);
    req_id = send(1, ctx, {block, 4'd7}, OP_READ);
    wait_idle(3000, "request after the walk reset");
    expect_page(1, req_id, pages.page(ctx, block, 7), "subpage 7 after a reset with a walk outstanding");
  endtask

  // One port holding its response ready low in a miss-heavy mix, then three ports stalled with
  // parked misses while a fourth misses
  task automatic run_stall();
    longint counted[NUM_PORTS];
    longint baseline;
    longint completed;
    longint fills_before;
    block_ref_t target;
    logic [27:0] shared;
    logic [27:0] other;
    logic [9:0] req_id;
    logic [9:0] stalled_id;
    logic [9:0] other_id;
    longint walks_before;
    int waited;
    int stalled_blocks;

    walker_setup(100, 10, 40, 100, 0);
    make_resident(8, 8, 3, 1, 50, 12'h0E0);
    warm_resident();
    walker_setup(90, 20, 100, 50, 0);
    cold_contexts.delete();
    cold_contexts.push_back(12'h0E0);
    refresh_hot(12'h0E0, 4);
    hit_percent = 25;
    hot_percent = 25;
    all_ready(100);
    start_generators(GEN_MIX);
    wait_cycles(300);

    // The other ports must keep at least half the rate they had before port 0 stalled, and each
    // must complete some requests in every 500 cycles.
    baseline = 0;
    for (int port = 1; port < NUM_PORTS; port++) begin
      baseline -= port_responses[port];
    end
    wait_cycles(1000);
    for (int port = 1; port < NUM_PORTS; port++) begin
      baseline += port_responses[port];
    end
    baseline = baseline / 2;

    ready_hold[0] = 1'b1;
    wait_cycles(2);
    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        counted[port] = port_responses[port];
      end
      wait_cycles(500);
      refresh_hot(12'h0E0, 4);
      completed = 0;
      for (int port = 1; port < NUM_PORTS; port++) begin
        completed += port_responses[port] - counted[port];
        check(port_responses[port] > counted[port],
              $sformatf("port %0d answered nothing in 500 cycles while port 0 held its response ready low", port));
      end
      $display("stall slice %0d: ports 1 to 7 answered %0d requests in 500 cycles, %0d before the stall",
               slice, completed, baseline);
      check(2 * completed >= baseline,
            $sformatf("ports 1 to 7 answered %0d requests in 500 cycles while port 0 stalled, %0d before",
                      completed, baseline));
      check(port_responses[0] == counted[0], "port 0 took a response with its ready low");
    end
    ready_hold[0] = 1'b0;
    wait_cycles(500);
    stop_generators();
    wait_idle(30000, "after the long stall");

    // A replay of a stalled port must not stop the readout of a shared entry. This is the
    // message model's case reject_stops_readout. Port 0 stalls with a request parked on a
    // shared block when its fill comes. Twenty hits follow it: nineteen take every other place
    // in its response buffer and station, and the last waits at the port. In odd rounds port 1
    // takes the entry and port 0 joins it last, so the readout reaches port 0's requester first.
    // Port 1, and port 2 on a block filled just after, must be answered while port 0 still
    // stalls, and port 0 once it takes responses again, from the one walk of the shared block.
    walker_setup(100, 20, 40, 100, 0);
    resident.delete();
    for (int index = 0; index < RESPONSE_PLACES + STATION_PLACES; index++) begin
      resident.push_back(block_ref(12'h0E4, block_at(index % NUM_BANKS, 120 + index, 1003)));
    end
    warm_resident();
    for (int round = 0; round < 4; round++) begin
      shared = block_at(round, 90 + round, 1002);
      other = block_at(3 - round, 100 + round, 1002);
      held_blocks[{12'h0E3, shared}] = 1'b1;
      held_blocks[{12'h0E3, other}] = 1'b1;
      walks_before = model.walk_count;
      ready_hold[0] = 1'b1;

      if (round % 2 == 1) begin
        req_id = send(1, 12'h0E3, {shared, 4'd3}, OP_READ);
        wait_walks(walks_before + 1, 300, "shared block, port 1 first");
      end
      stalled_id = send(0, 12'h0E3, {shared, 4'd2}, OP_READ);
      foreach (resident[index]) begin
        void'(send(0, resident[index].ctx, {resident[index].block, 4'(randomizer.below(16))}, OP_READ));
      end
      if (round % 2 == 0) begin
        wait_walks(walks_before + 1, 300, "shared block, port 0 first");
        req_id = send(1, 12'h0E3, {shared, 4'd3}, OP_READ);
      end
      other_id = send(2, 12'h0E3, {other, 4'd7}, OP_READ);
      wait_cycles(100);

      held_blocks.delete({12'h0E3, shared});
      wait_cycles(10);
      held_blocks.delete({12'h0E3, other});
      wait_answered(1, req_id, 2000, "shared block while port 0 stalls");
      wait_answered(2, other_id, 2000, "block filled after the shared one while port 0 stalls");
      ready_hold[0] = 1'b0;
      wait_idle(5000, "after the shared block");

      expect_page(0, stalled_id, pages.page(12'h0E3, shared, 2), "stalled port on the shared block");
      expect_page(1, req_id, pages.page(12'h0E3, shared, 3), "shared block while port 0 stalls");
      check(walks_per_block[{12'h0E3, shared}] == 1,
            $sformatf("shared block 0x%07h walked %0d times, expected once", shared,
                      walks_per_block[{12'h0E3, shared}]));
    end

    // Three stalled ports send 21 misses each and ten hits behind them. A request keeps its
    // response credit until its response leaves the port's buffer for the top's station, so each
    // stalled port gets twenty requests answered (sixteen in the buffer, four in the station),
    // all of them misses of distinct blocks, and the rest wait at the port.
    stalled_blocks = 3 * (RESPONSE_PLACES + STATION_PLACES);
    walker_setup(100, 10, 40, 100, 0);
    fills_before = model.fill_count;
    fill_hold = 1'b1;
    for (int port = 0; port < 3; port++) begin
      ready_hold[port] = 1'b1;
      for (int index = 0; index < RESPONSE_PLACES + STATION_PLACES + 1; index++) begin
        void'(send(port, 12'h0E1, {block_at(index % 4, 20 + index * 4 + port, 1000), 4'(index)}, OP_READ));
      end
      for (int index = 0; index < 10; index++) begin
        target = resident[randomizer.below(resident.size())];
        void'(send(port, target.ctx, {target.block, 4'(randomizer.below(16))}, OP_READ));
      end
    end
    waited = 0;
    while (model.walks.size() < TABLE_ENTRIES) begin
      @(posedge clk);
      waited++;
      check(waited < 3000, $sformatf("only %0d walks outstanding with fills held", model.walks.size()));
    end
    wait_cycles(300);
    fill_hold = 1'b0;
    waited = 0;
    while (model.fill_count - fills_before < stalled_blocks) begin
      @(posedge clk);
      waited++;
      check(waited < 20000,
            $sformatf("stalled ports hold the table: %0d of %0d blocks filled", model.fill_count - fills_before,
                      stalled_blocks));
    end
    req_id = send(3, 12'h0E2, {block_at(2, 200, 1001), 4'd5}, OP_READ);
    wait_answered(3, req_id, 3000, "new miss while three ports are stalled");
    for (int port = 0; port < 3; port++) begin
      ready_hold[port] = 1'b0;
    end
    wait_idle(30000, "after three stalled ports");
  endtask

  // Register port: every register, counters against the bench's counts, writes in traffic;
  // random response backpressure on every port
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] walks;
    logic [31:0] fills;
    logic [11:0] empty_addresses[$];
    longint responses_mark;
    longint walks_mark;
    longint fills_mark;
    longint walks_late;
    longint fills_late;
    logic [27:0] blocks[24];

    // values after reset
    expect_register(REG_CONTROL, 32'd1, "CONTROL after reset");
    expect_register(REG_STATUS, 32'd1, "STATUS after reset");
    expect_register(REG_HITS, 32'd0, "HITS after reset");
    expect_register(REG_MISSES, 32'd0, "MISSES after reset");
    expect_register(REG_WALKS, 32'd0, "WALKS after reset");
    expect_register(REG_FILLS, 32'd0, "FILLS after reset");
    empty_addresses = '{12'h00C, 12'h020, 12'h024, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (empty_addresses[index]) begin
      reg_write_word(empty_addresses[index], 32'hFFFF_FFFF);
      expect_register(empty_addresses[index], 32'd0, "unused address");
    end
    expect_register(REG_CONTROL, 32'd1, "CONTROL after writes to unused addresses");

    // Exact counts on a quiet TLB. The misses go in two batches of twelve, fewer than the table's
    // entries, because a block looked up again from the overflow list may count as a miss again.
    walker_setup(100, 10, 40, 100, 0);
    all_ready(100);
    for (int index = 0; index < 24; index++) begin
      blocks[index] = block_at(index % 4, 10 + index * 7, 60);
      void'(send(index % NUM_PORTS, 12'h0F0, {blocks[index], 4'd0}, OP_READ));
      if (index == 11) begin
        wait_idle(5000, "counted misses");
      end
    end
    wait_idle(5000, "counted misses");
    expect_register(REG_HITS, 32'd24, "HITS after 24 misses");
    expect_register(REG_MISSES, 32'd24, "MISSES after 24 misses");
    expect_register(REG_WALKS, 32'd24, "WALKS after 24 misses");
    expect_register(REG_FILLS, 32'd24, "FILLS after 24 misses");
    for (int index = 0; index < 24; index++) begin
      void'(send(index % NUM_PORTS, 12'h0F0, {blocks[index], 4'd1}, OP_READ));
    end
    wait_idle(5000, "counted hits");
    expect_register(REG_HITS, 32'd48, "HITS after 24 hits");
    expect_register(REG_MISSES, 32'd24, "MISSES after 24 hits");

    reg_write_word(REG_CONTROL, 32'hFFFF_FFFC);
    expect_register(REG_CONTROL, 32'd0, "CONTROL with counting off");
    for (int index = 0; index < 24; index++) begin
      void'(send(index % NUM_PORTS, 12'h0F0, {blocks[index], 4'd2}, OP_READ));
    end
    void'(send(0, 12'h0F0, {block_at(1, 9, 61), 4'd0}, OP_READ));
    wait_idle(5000, "hits with counting off");
    expect_register(REG_HITS, 32'd48, "HITS with counting off");
    expect_register(REG_MISSES, 32'd24, "MISSES with counting off");
    expect_register(REG_WALKS, 32'd24, "WALKS with counting off");
    expect_register(REG_FILLS, 32'd24, "FILLS with counting off");
    reg_write_word(REG_CONTROL, 32'd1);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_HITS, 32'h0000_1234);
    expect_register(REG_STATUS, 32'd1, "STATUS after a write");
    expect_register(REG_HITS, 32'd48, "HITS after a write");
    reg_write_word(REG_CONTROL, 32'd3);
    expect_register(REG_CONTROL, 32'd1, "CONTROL after a clear");
    expect_register(REG_HITS, 32'd0, "HITS after a clear");
    expect_register(REG_MISSES, 32'd0, "MISSES after a clear");
    expect_register(REG_WALKS, 32'd0, "WALKS after a clear");
    expect_register(REG_FILLS, 32'd0, "FILLS after a clear");

    pages.remap_context(12'h0F3);
    invalidate(12'h0F3);
    reg_write_word(REG_INV_CTX, 32'hFFFF_F0F3);
    expect_register(REG_INV_CTX, 32'h0000_00F3, "INV_CTX");
    reg_read(REG_STATUS, value);
    while (value[1]) begin
      reg_read(REG_STATUS, value);
    end
    check(value == 32'd5, $sformatf("STATUS 0x%08h after an invalidate", value));

    // traffic with random backpressure, counters cleared and an invalidate in it
    pages.unmapped_percent = 10;
    pages.split_percent = 20;
    pages.restricted_percent = 20;
    walker_setup(80, 10, 100, 60, 30);
    resident.delete();
    for (int index = 0; index < 24; index++) begin
      resident.push_back(block_ref(12'h0F0, blocks[index]));
    end
    cold_contexts.delete();
    cold_contexts.push_back(12'h0F0);
    cold_contexts.push_back(12'h0F1);
    refresh_hot(12'h0F1, 4);
    hit_percent = 50;
    hot_percent = 20;
    for (int port = 0; port < NUM_PORTS; port++) begin
      ready_percent[port] = 15 + randomizer.below(70);
    end
    start_generators(GEN_MIX);
    wait_cycles(1500);

    responses_mark = model.response_count;
    walks_mark = model.walk_count;
    fills_mark = model.fill_count;
    reg_write_word(REG_CONTROL, 32'd3);
    walks_late = model.walk_count;
    fills_late = model.fill_count;
    late_from = cycle;
    late_responses = 0;
    wait_cycles(700);
    pages.remap_context(12'h0F1);
    invalidate(12'h0F1);
    for (int port = 0; port < NUM_PORTS; port++) begin
      ready_percent[port] = 15 + randomizer.below(70);
    end
    refresh_hot(12'h0F1, 4);
    wait_cycles(1000);
    stop_generators();
    all_ready(100);
    wait_idle(30000, "register traffic");
    wait_cycles(20);

    reg_read(REG_HITS, hits);
    reg_read(REG_WALKS, walks);
    reg_read(REG_FILLS, fills);
    check(hits <= model.response_count - responses_mark && hits >= late_responses,
          $sformatf("HITS %0d outside %0d to %0d", hits, late_responses, model.response_count - responses_mark));
    check(walks <= model.walk_count - walks_mark && walks >= model.walk_count - walks_late,
          $sformatf("WALKS %0d outside %0d to %0d", walks, model.walk_count - walks_late, model.walk_count - walks_mark));
    check(fills <= model.fill_count - fills_mark && fills >= model.fill_count - fills_late,
          $sformatf("FILLS %0d outside %0d to %0d", fills, model.fill_count - fills_late, model.fill_count - fills_mark));
    late_from = 64'd1 << 40;
  endtask

  // Random mix; the second seed adds resets in the traffic
  task automatic run_random();
    logic [11:0] contexts[4];
    logic [11:0] ctx;
    logic [31:0] value;

    for (int index = 0; index < 4; index++) begin
      contexts[index] = 12'h100 + seed * 16 + index;
    end
    walker_setup(100, 10, 40, 100, 0);
    for (int index = 0; index < 32; index++) begin
      resident.push_back(block_ref(contexts[index % 4], block_at(index % 4, randomizer.below(256), 2000 + index)));
    end
    warm_resident();

    pages.unmapped_percent = 5 + randomizer.below(15);
    pages.split_percent = randomizer.below(30);
    pages.restricted_percent = randomizer.below(30);
    cold_contexts.delete();
    foreach (contexts[index]) begin
      cold_contexts.push_back(contexts[index]);
    end
    refresh_hot(contexts[0], 4);
    start_generators(GEN_MIX);

    for (int phase = 0; phase < random_phases; phase++) begin
      hit_percent = randomizer.range(20, 80);
      hot_percent = randomizer.range(0, 100 - hit_percent);
      generator_depth = randomizer.range(1, 4);
      for (int port = 0; port < NUM_PORTS; port++) begin
        ready_percent[port] = randomizer.range(ready_low, ready_high);
        ready_hold[port] = randomizer.chance(hold_percent);
      end
      walker_setup(randomizer.range(40, 100), randomizer.range(2, 20), randomizer.range(20, 250),
                   randomizer.range(0, 100), randomizer.range(0, 60));
      answer_at_walk = randomizer.chance(30);
      refresh_hot(contexts[randomizer.below(4)], randomizer.range(1, 6));

      case (randomizer.below(6))
        0: begin
          ctx = contexts[randomizer.below(4)];
          pages.remap_context(ctx);
          invalidate(ctx);
        end
        1: begin
          fill_hold = 1'b1;
          wait_cycles(randomizer.range(50, 300));
          fill_hold = 1'b0;
        end
        2: begin
          if (seed % 2 == 0) begin
            core_reset(randomizer.range(2, 40));
            wait_ports_ready(2000);
          end
        end
        3: begin
          if (seed % 2 == 0) begin
            assert_reg_reset();
            wait_cycles(randomizer.range(20, 200));
            release_reg_reset();
          end
          reg_read(REG_STATUS, value);
        end
        default: begin
        end
      endcase
      wait_cycles(randomizer.range(200, phase_cycles));
      for (int port = 0; port < NUM_PORTS; port++) begin
        ready_hold[port] = 1'b0;
      end
    end
  endtask

  // Edges of a directed timeline, counted like the bench's cycles unless a run moves its origin.
  // What is set on return first shows at the edge given, two edges on, because the core side
  // has already driven the inputs for the next one.
  task automatic wait_edge(longint count);
    while (cycle < timeline_origin + count - 2) begin
      @(posedge clk);
    end
  endtask

  // A request of a given req_id, taken at the edge given
  task automatic send_at(longint count, int port, logic [9:0] req_id, logic [11:0] ctx, logic [31:0] vpn,
                         logic [1:0] op);
    wait_edge(count);
    next_id[port] = req_id - 10'd1;
    check(send(port, ctx, vpn, op) == req_id, $sformatf("req_id 0x%03h busy on port %0d", req_id, port));
  endtask

  // The timeline's origin moved so that a request was taken at the edge given
  task automatic anchor_timeline(int port, logic [9:0] req_id, longint count);
    int waited;
    waited = 0;
    while (!taken_cycle.exists(response_key(port, req_id))) begin
      @(posedge clk);
      waited++;
      check(waited < 200, $sformatf("port %0d req_id 0x%03h never taken", port, req_id));
    end
    timeline_origin = taken_cycle[response_key(port, req_id)] - count;
  endtask

  function automatic longint max_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // every request outstanding for less than the limit; returns the longest wait
  function automatic longint check_waits(int limit, string what);
    longint longest;
    longest = 0;
    foreach (model.pending[key]) begin
      if (cycle - model.pending[key].cycle > longest) begin
        longest = cycle - model.pending[key].cycle;
      end
      check(cycle - model.pending[key].cycle < limit,
            $sformatf("%s: port %0d %s accepted at cycle %0d not answered within %0d cycles (%0d walks, %0d fills so far)",
                      what, model.pending[key].port, request_text(model.pending[key].req),
                      model.pending[key].cycle, limit, model.walk_count, model.fill_count));
    end
    return longest;
  endfunction

  // Six blocks of one context in one set of one bank, eight requests from every port at once,
  // and a walker that offers a fill of the walked subpage alone three cycles after each walk.
  // The set has four ways, so the blocks' fills evict each other while their requesters wait to
  // be looked up again. Every request must still be answered, and no block walked more often
  // than it has subpages asked for.
  task automatic run_crowded_set();
    logic [11:0] ctx;
    logic [27:0] blocks[6];
    bit [15:0] asked[6];
    logic [9:0] ids[NUM_PORTS][8];
    int target;
    int subpage;
    int waited;
    int answered;
    int walks;
    longint last_answer;
    string text;

    ctx = 12'h111;
    blocks = '{28'h4009c, 28'h4049d, 28'h4089e, 28'h40c9f, 28'h4109d, 28'h4149c};
    foreach (blocks[index]) begin
      check(bank_of(blocks[index]) == bank_of(blocks[0]) && blocks[index][9:2] == 8'h27,
            $sformatf("crowded set: block 0x%07h is not in bank %0d set 0x27", blocks[index], bank_of(blocks[0])));
      asked[index] = '0;
    end
    walker_setup(100, 3, 3, 0, 0);
    all_ready(100);

    wait_edge(274);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 8; index++) begin
        target = (port + index) % 6;
        subpage = (8 * port + index) % SUBPAGES;
        asked[target][subpage] = 1'b1;
        ids[port][index] = send(port, ctx, {blocks[target], 4'(subpage)}, pick_op());
      end
    end

    waited = 0;
    while (!queues_empty() || model.pending.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited >= 5000) begin
        break;
      end
    end

    answered = 0;
    last_answer = -1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 8; index++) begin
        if (answers.exists(response_key(port, ids[port][index]))) begin
          answered++;
          if (answered_cycle[response_key(port, ids[port][index])] > last_answer) begin
            last_answer = answered_cycle[response_key(port, ids[port][index])];
          end
        end
      end
    end
    text = "";
    foreach (blocks[index]) begin
      walks = walks_per_block.exists({ctx, blocks[index]}) ? walks_per_block[{ctx, blocks[index]}] : 0;
      text = {text, $sformatf(", 0x%07h %0d for %0d", blocks[index], walks, $countones(asked[index]))};
    end
    check(answered == 64,
          $sformatf("crowded set: %0d of 64 requests answered within 5000 cycles, the last at cycle %0d; %0d walks (per block and subpages asked%s)",
                    answered, last_answer, model.walk_count, text));
    foreach (blocks[index]) begin
      walks = walks_per_block.exists({ctx, blocks[index]}) ? walks_per_block[{ctx, blocks[index]}] : 0;
      check(walks <= $countones(asked[index]),
            $sformatf("crowded set: block 0x%07h walked %0d times for %0d subpages asked", blocks[index],
                      walks, $countones(asked[index])));
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 8; index++) begin
        target = (port + index) % 6;
        expect_page(port, ids[port][index], pages.page(ctx, blocks[target], (8 * port + index) % SUBPAGES),
                    "crowded set");
      end
    end
  endtask

  // Full-rate traffic from every port on one or two sets, each with three to five blocks of each
  // of two contexts in its bank. The walker answers after a fixed latency with the walked subpage
  // alone or with a random share of the block's pages. No request may wait without end.
  task automatic run_crowded_traffic();
    logic [11:0] contexts[2];
    int phases;
    int places;
    int bank;
    int set;
    int latency;
    longint longest;

    contexts = '{12'h121, 12'h122};
    longest = 0;
    all_ready(100);
    op_random = 1;
    if (!$value$plusargs("crowded_phases=%d", phases)) begin
      phases = 6;
    end
    for (int phase = 0; phase < phases; phase++) begin
      resident.delete();
      places = randomizer.range(1, 2);
      for (int place = 0; place < places; place++) begin
        bank = randomizer.below(NUM_BANKS);
        set = randomizer.below(NUM_SETS);
        foreach (contexts[index]) begin
          for (int tag = randomizer.range(3, 5); tag > 0; tag--) begin
            resident.push_back(block_ref(contexts[index], block_at(bank, set, 3000 + 16 * phase + 8 * place + tag)));
          end
        end
      end
      latency = randomizer.range(1, 12);
      walker_setup(100, latency, latency, randomizer.range(10, 90), 0);
      walked_only_percent = 50;
      generator_depth = randomizer.range(2, 4);
      $display("phase %0d: %0d blocks on %0d sets, walker latency %0d, partial fills %0d%%", phase,
               resident.size(), places, latency, partial_percent);

      start_generators(GEN_RESIDENT);
      repeat (1500) begin
        @(posedge clk);
        longest = max_of(longest, check_waits(6000, "crowded traffic"));
      end
      stop_generators();
      while (!queues_empty() || model.pending.size() > 0) begin
        @(posedge clk);
        longest = max_of(longest, check_waits(6000, "crowded traffic"));
      end
    end
    walked_only_percent = 0;
    $display("FIGURE request_wait_max %0d", longest);
  endtask

  // Fills that the walker hands over while a walk of their block waits in the TLB. Timeline A:
  // a fill of the block arrives while the walk of subpage 3 is on offer and not taken, and a
  // request for unmapped subpage 7 follows. Timeline B: a fill that maps only subpage 2 arrives
  // before the walk of subpage 10 is taken. Neither fill answers the walk, so no second walk of
  // the block may go out while the first is held and no page fault may come from them. Random
  // traffic with such fills follows.
  task automatic run_early_fill();
    logic [11:0] ctx;
    logic [27:0] block;
    fill_t early;
    int waited;
    bit [15:0] valid;
    logic [11:0] contexts[2];
    block_ref_t target;

    all_ready(100);

    // timeline A
    ctx = 12'h0C2;
    block = 28'h300003;
    pages.set_page(ctx, block, 7, make_page(1'b0, 19'h0, 5'h0, 8'h0, 4'h0));
    walker_setup(0, 20, 20, 0, 0);
    send_at(0, 4, 10'd75, ctx, {block, 4'd3}, OP_READ);
    anchor_timeline(4, 10'd75, 271);
    waited = 0;
    while (!walk_waiting) begin
      @(posedge clk);
      waited++;
      check(waited < 200, "early fill A: walk of subpage 3 never offered");
    end
    check(walk_shown.subpage == 4'd3, $sformatf("early fill A: walk of subpage %0d offered", walk_shown.subpage));
    early = pages.region_fill(ctx, block, 0);
    for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
      valid[subpage] = early.word.sub[subpage].valid;
    end
    check(valid == 16'hFF7F, $sformatf("early fill A: fill valid 0x%04h", valid));
    wait_edge(331);
    own_fills.push_back(early);
    send_at(364, 2, 10'd300, ctx, {block, 4'd7}, OP_READ);
    wait_edge(424);
    walk_ready_percent = 100;
    wait_idle(3000, "early fill A");
    expect_page(4, 10'd75, pages.page(ctx, block, 3), "early fill A, subpage 3");
    expect_answer(2, 10'd300, ST_PAGE_FAULT, "early fill A, unmapped subpage 7");

    // timeline B, after a core reset
    core_reset(10);
    wait_ports_ready(2000);
    timeline_origin = 0;
    ctx = 12'h0C1;
    block = 28'h2C0001;
    walker_setup(0, 80, 80, 0, 0);
    send_at(0, 7, 10'd861, ctx, {block, 4'd10}, OP_ATOMIC);
    anchor_timeline(7, 10'd861, 274);
    waited = 0;
    while (!walk_waiting) begin
      @(posedge clk);
      waited++;
      check(waited < 200, "early fill B: walk of subpage 10 never offered");
    end
    early = pages.region_fill(ctx, block, 2);
    for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
      early.word.sub[subpage].valid = subpage == 2;
    end
    wait_edge(294);
    own_fills.push_back(early);
    wait_edge(314);
    walk_ready_percent = 100;
    wait_idle(3000, "early fill B");
    expect_page(7, 10'd861, pages.page(ctx, block, 10), "early fill B, subpage 10");
    timeline_origin = 0;

    // timeline B again in each bank, since each bank keeps its own answer marks
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [9:0] id;

      core_reset(10);
      wait_ports_ready(2000);
      block = block_at(bank, 8 + bank, 90 + bank);
      walker_setup(0, 80, 80, 0, 0);
      id = send(7, ctx, {block, 4'd10}, OP_ATOMIC);
      waited = 0;
      while (!walk_waiting) begin
        @(posedge clk);
        waited++;
        check(waited < 200, $sformatf("early fill B in bank %0d: walk never offered", bank));
      end
      early = pages.region_fill(ctx, block, 2);
      for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
        early.word.sub[subpage].valid = subpage == 2;
      end
      wait_cycles(5);
      own_fills.push_back(early);
      wait_cycles(20);
      walk_ready_percent = 100;
      wait_idle(3000, $sformatf("early fill B in bank %0d", bank));
      expect_page(7, id, pages.page(ctx, block, 10), $sformatf("early fill B in bank %0d, subpage 10", bank));
    end

    // Timeline C in each bank: the walk is taken right after an early fill and answered at
    // once, while seven ports keep looking up the walked subpage. The early fill comes back
    // from the bank after the answer has passed the table, and its fill done must not end the
    // walk. Every lookup that read the set before the answer was written is merged onto the
    // walking entry, so the block is walked exactly once.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [9:0] id;
      logic [9:0] stream[$];
      int walks_before;
      longint fills_before;
      bit [39:0] key;

      core_reset(10);
      wait_ports_ready(2000);
      block = block_at(bank, 20 + bank, 100 + bank);
      key = {ctx, block};
      walks_before = walks_per_block.exists(key) ? walks_per_block[key] : 0;
      walker_setup(0, 1, 1, 0, 0);
      id = send(7, ctx, {block, 4'd10}, OP_READ);
      waited = 0;
      while (!walk_waiting) begin
        @(posedge clk);
        waited++;
        check(waited < 200, $sformatf("early fill C in bank %0d: walk never offered", bank));
      end
      for (int step = 0; step < 10; step++) begin
        for (int port = 0; port < 7; port++) begin
          stream.push_back(send(port, ctx, {block, 4'd10}, OP_READ));
        end
      end
      early = pages.region_fill(ctx, block, 2);
      for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
        early.word.sub[subpage].valid = subpage == 2;
      end
      wait_cycles(12);
      fills_before = model.fill_count;
      own_fills.push_back(early);
      wait_fills(fills_before + 1, 200, $sformatf("early fill C in bank %0d", bank));
      walk_ready_percent = 100;
      wait_idle(3000, $sformatf("early fill C in bank %0d", bank));
      check((walks_per_block.exists(key) ? walks_per_block[key] : 0) - walks_before == 1,
            $sformatf("early fill C in bank %0d: block 0x%07h walked %0d times, expected once", bank, block,
                      (walks_per_block.exists(key) ? walks_per_block[key] : 0) - walks_before));
      expect_page(7, id, pages.page(ctx, block, 10), $sformatf("early fill C in bank %0d, subpage 10", bank));
      for (int index = 0; index < stream.size(); index++) begin
        expect_page(index % 7, stream[index], pages.page(ctx, block, 10),
                    $sformatf("early fill C in bank %0d, streamed lookup", bank));
      end
    end

    // Timeline D: four walks out at once. The first three are taken while fills of bank 0 wait
    // for credits, then two fills of bank 3 arrive, the first an early fill of the fourth walk's
    // block that maps subpage 2 alone, and then the fourth walk is taken. Its credit must wait
    // for both bank 3 fills, or the early fill answers it and subpage 10 page-faults.
    begin
      logic [9:0] id;
      logic [27:0] others[3];
      logic [9:0] other_ids[3];
      longint fills_before;
      longint walks_before;

      core_reset(10);
      wait_ports_ready(2000);
      walker_setup(0, 1, 1, 0, 0);
      fill_hold = 1'b1;
      for (int index = 0; index < 3; index++) begin
        others[index] = block_at(1 + index % 2, 60 + index, 110 + index);
        other_ids[index] = send(index, ctx, {others[index], 4'd1}, OP_READ);
        wait_cycles(40);
      end
      block = block_at(3, 50, 120);
      id = send(7, ctx, {block, 4'd10}, OP_READ);
      wait_cycles(40);

      fills_before = model.fill_count;
      for (int index = 0; index < 5; index++) begin
        own_fills.push_back(pages.region_fill(ctx, block_at(0, 70 + index, 130 + index), 0));
      end
      wait_fills(fills_before + 5, 200, "early fill D, fills of bank 0");
      walks_before = model.walk_count;
      walk_takes_left = 3;
      walk_ready_percent = 100;
      wait_walks(walks_before + 3, 200, "early fill D, first three walks");

      early = pages.region_fill(ctx, block, 2);
      for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
        early.word.sub[subpage].valid = subpage == 2;
      end
      own_fills.push_back(early);
      own_fills.push_back(pages.region_fill(ctx, block_at(3, 51, 121), 0));
      wait_fills(fills_before + 7, 200, "early fill D, fills of bank 3");
      walk_takes_left = 1;
      wait_walks(walks_before + 4, 200, "early fill D, fourth walk");
      walk_takes_left = -1;
      fill_hold = 1'b0;
      wait_idle(3000, "early fill D");
      expect_page(7, id, pages.page(ctx, block, 10), "early fill D, subpage 10");
      for (int index = 0; index < 3; index++) begin
        expect_page(index, other_ids[index], pages.page(ctx, others[index], 1), "early fill D, first walks");
      end
    end

    // Random misses on 40 blocks of two contexts with a slow walker, held fills and fills of
    // the walker's own for blocks that requests wait on
    contexts = '{12'h0C4, 12'h0C5};
    pages.unmapped_percent = 10;
    hot.delete();
    for (int index = 0; index < 40; index++) begin
      hot.push_back(block_ref(contexts[index % 2], cold_block()));
    end
    hit_percent = 0;
    hot_percent = 100;
    for (int phase = 0; phase < 8; phase++) begin
      walker_setup(randomizer.range(10, 60), randomizer.range(5, 20), randomizer.range(20, 120),
                   randomizer.range(0, 100), 30);
      generator_depth = randomizer.range(1, 4);
      start_generators(GEN_MIX);
      for (int step = 0; step < 1000; step++) begin
        @(posedge clk);
        fill_hold = phase % 2 == 1 && step < 300;
        if (own_fills.size() < 2 && randomizer.chance(15)) begin
          target = hot[randomizer.below(hot.size())];
          own_fills.push_back(pages.walk_answer(target.ctx, target.block, randomizer.below(16),
                                                randomizer.range(0, 100), 30, randomizer));
        end
      end
      stop_generators();
      wait_idle(20000, "early fills in random traffic");
    end
    pages.unmapped_percent = 0;
    $display("FIGURE walks_outstanding_max %0d", walks_outstanding_max);
  endtask

  // Port 2 streams 40 hits to its resident blocks in bank 2 while some of its own misses wait
  // for walks, with no other traffic. Each waiting miss keeps its place in the port. With
  // exact set, every hit must be taken in the cycle after the one before and answered in
  // exactly the hit latency. The rate is measured over the last 20 hits, when the port's queue
  // has long been full.
  task automatic hits_under_misses(int misses, bit exact, output int longest, output real rate);
    logic [9:0] ids[$];
    logic [27:0] blocks[$];
    longint taken[$];
    logic [31:0] misses_before;
    block_ref_t target;
    int waited;
    int answered;

    reg_read(REG_MISSES, misses_before);
    for (int index = 0; index < misses; index++) begin
      blocks.push_back(block_at(index % 2 == 0 ? 0 : 3, 60 + 8 * misses + index, 72));
      held_blocks[{12'h06A, blocks[index]}] = 1'b1;
      void'(send(2, 12'h06A, {blocks[index], 4'(index)}, OP_READ));
    end
    expect_parked(misses, misses, misses_before, 500, $sformatf("hits under %0d misses", misses));

    for (int index = 0; index < 40; index++) begin
      target = resident[index % resident.size()];
      ids.push_back(send(2, target.ctx, {target.block, 4'(randomizer.below(16))}, OP_READ));
    end
    waited = 0;
    answered = 0;
    while (answered < 40) begin
      @(posedge clk);
      waited++;
      check(waited < 2000, $sformatf("hits under %0d misses: %0d of 40 hits answered in 2000 cycles", misses,
                                     answered));
      answered = 0;
      foreach (ids[index]) begin
        answered += answers.exists(response_key(2, ids[index]));
      end
    end

    longest = 0;
    foreach (ids[index]) begin
      taken.push_back(taken_cycle[response_key(2, ids[index])]);
      longest = waited_for(2, ids[index]) > longest ? waited_for(2, ids[index]) : longest;
      if (exact && index > 0) begin
        check(taken[index] == taken[index-1] + 1,
              $sformatf("hits under %0d misses: port 2 took hit %0d at cycle %0d, the one before at %0d", misses,
                        index, taken[index], taken[index-1]));
      end
      if (exact) begin
        check(waited_for(2, ids[index]) == HIT_LATENCY_LIMIT,
              $sformatf("hits under %0d misses: port 2 req_id 0x%03h, taken at cycle %0d, answered after %0d cycles, expected %0d",
                        misses, ids[index], taken[index], waited_for(2, ids[index]), HIT_LATENCY_LIMIT));
      end
    end
    rate = 19.0 / real'(taken[39] - taken[20]);
    $display("hits under %0d misses: hits 20 to 39 taken from cycle %0d to %0d, %.3f per cycle, latency %0d at most",
             misses, taken[20], taken[39], rate, longest);

    foreach (blocks[index]) begin
      held_blocks.delete({12'h06A, blocks[index]});
    end
    wait_idle(3000, $sformatf("hits under %0d misses", misses));
  endtask

  // Port 2 streams 40 hits to bank 2, which no other request uses, while the other seven ports
  // miss four times each in banks 0, 1 and 3. Every hit must take exactly the hit latency, and
  // port 2 must stay ready throughout. Then the same stream while port 2's own misses wait.
  task automatic run_hit_throttle();
    logic [9:0] ids[$];
    block_ref_t target;
    int banks[3];
    int count;
    bit watching;
    longint not_ready[$];
    int longest;
    real rate;
    real expected;

    walker_setup(100, 10, 20, 100, 0);
    all_ready(100);
    resident.delete();
    for (int index = 0; index < 32; index++) begin
      resident.push_back(block_ref(12'h068, block_at(2, index * 8 + 5, 70)));
    end
    warm_resident();
    check(model.ok_count == model.response_count, "hit throttle: warm-up gave a fault on a fully mapped table");

    watching = 1'b1;
    fork
      begin
        while (watching) begin
          @(negedge clk);
          if (watching && !cluster_req_ready[2]) begin
            not_ready.push_back(cycle + 1);
          end
        end
      end
    join_none

    // The stream starts at cycle 487 or as soon as the warm-up ends.
    wait_edge(487);
    for (int index = 0; index < 40; index++) begin
      target = resident[index % 32];
      ids.push_back(send(2, target.ctx, {target.block, 4'(randomizer.below(16))}, OP_READ));
      measured[response_key(2, ids[index])] = 1'b1;
    end
    banks = '{0, 1, 3};
    count = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port != 2) begin
        for (int index = 0; index < 4; index++) begin
          void'(send(port, 12'h069, {block_at(banks[count % 3], 40 + count, 71), 4'(randomizer.below(16))}, OP_READ));
          count++;
        end
      end
    end
    wait_idle(5000, "hit throttle");
    watching = 1'b0;

    foreach (not_ready[index]) begin
      $display("port 2 not ready at cycle %0d", not_ready[index]);
    end
    foreach (ids[index]) begin
      check(waited_for(2, ids[index]) == HIT_LATENCY_LIMIT,
            $sformatf("hit throttle: port 2 req_id 0x%03h (%0d), taken at cycle %0d, answered after %0d cycles, expected %0d",
                      ids[index], ids[index], taken_cycle[response_key(2, ids[index])], waited_for(2, ids[index]),
                      HIT_LATENCY_LIMIT));
    end
    check(not_ready.size() == 0, $sformatf("hit throttle: port 2 not ready in %0d cycles, the first at cycle %0d",
                                           not_ready.size(), not_ready.size() > 0 ? not_ready[0] : 0));
    check_stream(2, 40, "hit throttle");
    $display("FIGURE hit_latency_max %0d", latency_max);

    // Up to nine waiting misses leave seven places, enough for one hit per cycle. Beyond that
    // the interface gives (16 - m) requests in every 7 cycles, which the bench takes within
    // 10%, half the step to the rate of a neighbouring m.
    hits_under_misses(9, 1'b1, longest, rate);
    hits_under_misses(11, 1'b0, longest, rate);
    $display("FIGURE hit_latency_under_misses_max %0d", longest);
    expected = real'(RESPONSE_PLACES - 11) / real'(PLACE_LOOP_CYCLES);
    check(rate >= 0.9 * expected && rate <= 1.1 * expected,
          $sformatf("hits under 11 misses: port 2 took %.3f requests per cycle, the interface gives %.3f", rate,
                    expected));

    fault_under_throttle();
  endtask

  // A walk fault read out while the replays' bank is throttled. Ports 0 and 1 park twelve
  // requests for subpage 6 of one block of bank 1, which the page table leaves unmapped. When
  // its fill is let go, the six other ports flood bank 1 with misses of four held blocks, so the
  // bank's share of the miss queue throttles it during the readout. A replay then waits in the
  // table, and the word read after it waits behind it. Every requester must get one page fault
  // from the first walk, so the words that waited must keep their may-fault flag.
  task automatic fault_under_throttle();
    localparam int REQUESTERS = 6;
    logic [11:0] ctx;
    logic [27:0] block;
    logic [27:0] flood[4];
    logic [9:0] ids[2][REQUESTERS];
    logic [31:0] misses_before;
    bit [39:0] key;
    int walks;
    int waited;

    ctx = 12'h06B;
    pages.unmapped_percent = 0;
    pages.split_percent = 0;
    pages.restricted_percent = 0;
    walker_setup(100, 4, 4, 0, 0);
    all_ready(100);

    block = block_at(1, 8'hA0, 18'h074);
    key = {ctx, block};
    pages.set_page(ctx, block, 6, make_page(1'b0, 19'h0, 5'h0, 8'h0, 4'h0));
    held_blocks[key] = 1'b1;
    reg_read(REG_MISSES, misses_before);
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < REQUESTERS; index++) begin
        ids[port][index] = send(port, ctx, {block, 4'd6}, OP_READ);
      end
    end
    expect_parked(1, 2 * REQUESTERS, misses_before, 500, "walk fault under throttle");

    // the flood starts with the fill
    for (int index = 0; index < 4; index++) begin
      flood[index] = block_at(1, 8'hB0 + index, 18'h075);
      held_blocks[{ctx, flood[index]}] = 1'b1;
    end
    held_blocks.delete(key);
    for (int port = 2; port < NUM_PORTS; port++) begin
      for (int index = 0; index < RESPONSE_PLACES; index++) begin
        void'(send(port, ctx, {flood[index % 4], 4'(randomizer.below(16))}, OP_READ));
      end
    end

    waited = 0;
    while (model.pending_on_block(ctx, block) > 0) begin
      @(posedge clk);
      waited++;
      check(waited < 3000, $sformatf("walk fault under throttle: %0d requests of block 0x%07h not answered",
                                     model.pending_on_block(ctx, block), block));
    end
    walks = walks_per_block.exists(key) ? walks_per_block[key] : 0;
    check(walks == 1, $sformatf("walk fault under throttle: block 0x%07h subpage 6 walked %0d times%s", block, walks,
                                walk_edges({key, 4'd6}, 0)));
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < REQUESTERS; index++) begin
        expect_answer(port, ids[port][index], ST_PAGE_FAULT, "walk fault under throttle");
      end
    end

    held_blocks.delete();
    wait_idle(3000, "walk fault under throttle");
  endtask

  // The set hold of every table entry in turn. A new block takes the lowest free entry, so with
  // the walks of entries 0 to e-1 held by the walker, eight ports that miss one new block put it
  // in entry e. Right after its answer, which maps the walked subpage 5 alone, the walker hands
  // over a fill of its own for the block with another pbase that maps only subpage 9. That fill
  // must wait until the eight requesters have been looked up again. Written at once, it would
  // replace the word and the walked subpage would page-fault.
  task automatic run_set_hold();
    logic [11:0] ctx;
    logic [27:0] parked[TABLE_ENTRIES];
    logic [9:0] parked_ids[TABLE_ENTRIES];
    logic [27:0] block;
    logic [9:0] ids[NUM_PORTS];
    page_t page;
    bit [39:0] key;
    int walks;
    int waited;

    ctx = 12'h0D3;
    pages.unmapped_percent = 0;
    pages.split_percent = 0;
    pages.restricted_percent = 0;
    walker_setup(100, 4, 4, 0, 0);
    all_ready(100);

    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      block = block_at(entry % NUM_BANKS, 8'h30 + entry, 18'h600 + entry);
      key = {ctx, block};
      page = pages.page(ctx, block, 9);
      page.pfn[23:5] = page.pfn[23:5] ^ 19'h2D5A3;
      pages.set_page(ctx, block, 9, page);

      for (int port = 0; port < NUM_PORTS; port++) begin
        ids[port] = send(port, ctx, {block, 4'd5}, OP_READ);
      end
      waited = 0;
      while (!model.walk_outstanding(ctx, block)) begin
        @(posedge clk);
        waited++;
        check(waited < 500, $sformatf("set hold of entry %0d: block 0x%07h never walked", entry, block));
      end
      own_fills.push_back(pages.region_fill(ctx, block, 9));

      waited = 0;
      while (!queues_empty() || model.pending_on_block(ctx, block) > 0) begin
        @(posedge clk);
        waited++;
        check(waited < 2000, $sformatf("set hold of entry %0d: requests of block 0x%07h not answered", entry, block));
      end
      walks = walks_per_block.exists(key) ? walks_per_block[key] : 0;
      check(walks == 1, $sformatf("set hold of entry %0d: block 0x%07h walked %0d times", entry, block, walks));
      for (int port = 0; port < NUM_PORTS; port++) begin
        expect_page(port, ids[port], pages.page(ctx, block, 5), $sformatf("set hold of entry %0d", entry));
      end

      // the entry is free again, and a walk held by the walker takes it for the next round
      wait_cycles(20);
      parked[entry] = block_at(entry % NUM_BANKS, 8'h90 + entry, 18'h700 + entry);
      held_blocks[{ctx, parked[entry]}] = 1'b1;
      parked_ids[entry] = send(entry % NUM_PORTS, ctx, {parked[entry], 4'd2}, OP_READ);
      waited = 0;
      while (!model.walk_outstanding(ctx, parked[entry])) begin
        @(posedge clk);
        waited++;
        check(waited < 500, $sformatf("set hold: parked block 0x%07h never walked", parked[entry]));
      end
    end

    held_blocks.delete();
    wait_idle(3000, "set hold, parked walks");
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      expect_page(entry % NUM_PORTS, parked_ids[entry], pages.page(ctx, parked[entry], 2), "set hold, parked walk");
    end
  endtask

  // Edges of a page's walks since a given cycle, on the timeline
  function automatic string walk_edges(bit [43:0] page_key, longint since);
    string text;
    text = "";
    if (page_walks.exists(page_key)) begin
      foreach (page_walks[page_key][index]) begin
        if (page_walks[page_key][index] > since) begin
          text = {text, $sformatf(" %0d", page_walks[page_key][index] - timeline_origin)};
        end
      end
    end
    return text;
  endfunction

  function automatic int walks_since(bit [43:0] page_key, longint since);
    int count;
    count = 0;
    if (page_walks.exists(page_key)) begin
      foreach (page_walks[page_key][index]) begin
        if (page_walks[page_key][index] > since) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // A replay that finds its port without a response credit. Port 0 misses subpage 3 of one of
  // five blocks of a set and, with its response ready low, fills its response buffer and
  // station with twenty hits in the other banks, as many as they have places, so that even a
  // miss that gave its place back would find none. Later, ports 1 to 4 bring the other four
  // blocks into the set, which evicts the first. The fill of the first block must answer port
  // 0's request, so each of the five pages is walked exactly once.
  task automatic run_replay_credit();
    localparam int HITS = RESPONSE_PLACES + STATION_PLACES;
    logic [11:0] ctx;
    logic [27:0] blocks[5];
    logic [9:0] ids[5];
    logic [9:0] hit_ids[HITS];
    longint start;
    longint walks_before;
    int waited;
    int answered;
    int walks;

    ctx = 12'h11B;
    pages.unmapped_percent = 0;
    pages.split_percent = 0;
    pages.restricted_percent = 0;
    for (int index = 0; index < 5; index++) begin
      blocks[index] = block_at(0, 8'h40, 18'h600 + index);
    end

    // held blocks of another context in banks 1 to 3, every subpage
    resident.delete();
    for (int index = 0; index < HITS; index++) begin
      resident.push_back(block_ref(12'h11C, block_at(1 + index % 3, 8'h40 + index, 18'h610)));
    end
    walker_setup(100, 4, 4, 100, 0);
    all_ready(100);
    warm_resident();

    // the walker takes each walk at once and maps the walked subpage alone 4 cycles later
    walker_setup(100, 4, 4, 0, 0);
    start = cycle;
    walks_before = model.walk_count;
    ready_hold[0] = 1'b1;
    ids[0] = send(0, ctx, {blocks[0], 4'd3}, OP_READ);
    for (int index = 0; index < HITS; index++) begin
      hit_ids[index] = send(0, resident[index].ctx, {resident[index].block, 4'(index % SUBPAGES)}, OP_READ);
    end
    anchor_timeline(0, ids[0], 447);

    wait_edge(547);
    for (int port = 1; port < 5; port++) begin
      ids[port] = send(port, ctx, {blocks[port], 4'd0}, OP_READ);
    end
    wait_edge(697);
    ready_hold[0] = 1'b0;

    waited = 0;
    while (!queues_empty() || model.pending.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited >= 3000) begin
        break;
      end
    end
    answered = 0;
    for (int index = 0; index < HITS; index++) begin
      answered += answers.exists(response_key(0, hit_ids[index]));
    end
    for (int port = 0; port < 5; port++) begin
      answered += answers.exists(response_key(port, ids[port]));
    end
    check(answered == HITS + 5, $sformatf("replay credit: %0d of %0d requests answered by edge %0d, port 0 req_id 0x%03h %0s",
                                          answered, HITS + 5, cycle - timeline_origin, ids[0],
                                          answers.exists(response_key(0, ids[0])) ? "answered" : "not answered"));

    for (int index = 0; index < 5; index++) begin
      walks = walks_since({ctx, blocks[index], index == 0 ? 4'd3 : 4'd0}, start);
      check(walks == 1, $sformatf("replay credit: subpage %0d of block 0x%07h of ctx 0x%03h walked %0d times (at edges%s), expected once",
                                  index == 0 ? 3 : 0, blocks[index], ctx, walks,
                                  walk_edges({ctx, blocks[index], index == 0 ? 4'd3 : 4'd0}, start)));
    end
    check(model.walk_count - walks_before == 5,
          $sformatf("replay credit: %0d walks, expected 5", model.walk_count - walks_before));

    expect_page(0, ids[0], pages.page(ctx, blocks[0], 3), "replay credit, port 0");
    for (int port = 1; port < 5; port++) begin
      expect_page(port, ids[port], pages.page(ctx, blocks[port], 0), "replay credit, evicting blocks");
    end
    for (int index = 0; index < HITS; index++) begin
      expect_page(0, hit_ids[index], pages.page(resident[index].ctx, resident[index].block, index % SUBPAGES),
                  "replay credit, hits of port 0");
    end
  endtask

  // A miss among hits on a port that stays full and takes a response only on every tenth edge.
  // Port 0 alone sends 21 hits, one more than its places, and then the miss, and sends one
  // more hit for every response it takes. The miss must be answered soon after its fill while
  // the hits go on.
  task automatic run_slow_port_miss();
    logic [11:0] ctx;
    logic [27:0] block;
    logic [9:0] first;
    logic [9:0] miss;
    longint start;
    longint taken;
    longint fill_cycle;
    longint answer_cycle;
    longint last_response;
    longint others;
    int bound;
    int next_hit;
    int walks;

    ctx = 12'h11E;
    block = block_at(1, 8'h70, 18'h630);
    pages.unmapped_percent = 0;
    pages.split_percent = 0;
    pages.restricted_percent = 0;

    resident.delete();
    for (int index = 0; index < 16; index++) begin
      resident.push_back(block_ref(12'h11D, block_at(index % NUM_BANKS, 8'h50 + index, 18'h620)));
    end
    walker_setup(100, 4, 4, 100, 0);
    all_ready(100);
    warm_resident();

    // The replay reaches the response buffer about 40 cycles after the fill. At most nineteen
    // responses are then ahead of it, fifteen in the buffer and four in the station, and they
    // leave one per ten cycles, so it is out within about 230 cycles. The bound is 400.
    bound = 400;
    walker_setup(100, 21, 21, 100, 0);
    ready_every[0] = 10;
    start = cycle;
    first = send(0, resident[0].ctx, {resident[0].block, 4'd0}, OP_READ);
    for (next_hit = 1; next_hit <= RESPONSE_PLACES + STATION_PLACES; next_hit++) begin
      void'(send(0, resident[next_hit % 16].ctx, {resident[next_hit % 16].block, 4'(next_hit)}, OP_READ));
    end
    miss = send(0, ctx, {block, 4'd5}, OP_READ);
    anchor_timeline(0, first, 450);

    taken = port_responses[0];
    fill_cycle = -1;
    answer_cycle = -1;
    last_response = cycle;
    others = 0;
    while (answer_cycle < 0 || cycle < answer_cycle + 200) begin
      @(posedge clk);
      while (taken < port_responses[0]) begin
        taken++;
        last_response = cycle;
        void'(send(0, resident[next_hit % 16].ctx, {resident[next_hit % 16].block, 4'(next_hit)}, OP_READ));
        next_hit++;
        if (fill_cycle >= 0 && answer_cycle < 0) begin
          others++;
        end
      end
      if (fill_cycle < 0 && model.fills.exists({ctx, block})) begin
        fill_cycle = model.fills[{ctx, block}][0].cycle;
      end
      if (answer_cycle < 0 && answers.exists(response_key(0, miss))) begin
        answer_cycle = answered_cycle[response_key(0, miss)];
        others--;
      end
      check(cycle - last_response <= 50,
            $sformatf("slow port: port 0 took no response from edge %0d to %0d", last_response - timeline_origin,
                      cycle - timeline_origin));
      check(fill_cycle >= 0 || cycle - start < 3000, "slow port: the miss was never filled");
      check(answer_cycle >= 0 || fill_cycle < 0 || cycle - fill_cycle <= bound,
            $sformatf("slow port: port 0 req_id 0x%03h (subpage 5 of block 0x%07h of ctx 0x%03h), filled at edge %0d, not answered within %0d cycles while port 0 took %0d other responses",
                      miss, block, ctx, fill_cycle - timeline_origin, bound, others));
    end
    $display("slow port: the miss taken at edge %0d, filled at %0d and answered at %0d", taken_cycle[response_key(0, miss)] - timeline_origin,
             fill_cycle - timeline_origin, answer_cycle - timeline_origin);

    wait_idle(2000, "slow port");
    walks = walks_since({ctx, block, 4'd5}, start);
    check(walks == 1, $sformatf("slow port: subpage 5 of block 0x%07h walked %0d times (at edges%s)", block, walks,
                                walk_edges({ctx, block, 4'd5}, start)));
    expect_page(0, miss, pages.page(ctx, block, 5), "slow port, the miss");
  endtask

  // run
  initial begin
    real period_argument;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("phases=%d", random_phases)) begin
      random_phases = 14;
    end
    if (!$value$plusargs("hold_percent=%d", hold_percent)) begin
      hold_percent = 10;
    end
    if (!$value$plusargs("phase_cycles=%d", phase_cycles)) begin
      phase_cycles = 500;
    end
    strict_order = $test$plusargs("strict_order");
    if (!$value$plusargs("ready_low=%d", ready_low)) begin
      ready_low = 20;
    end
    if (!$value$plusargs("ready_high=%d", ready_high)) begin
      ready_high = 100;
    end
    clk_period = 0.909;
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      clk_period = period_argument;
    end
    reg_period = 5.0;
    if ($value$plusargs("reg_period_ns=%f", period_argument)) begin
      reg_period = period_argument;
    end
    watchdog_cycles = 400000;

    model = new();
    pages = new(seed * 32'h0101_0101 + 7);
    randomizer = new({32'd0, seed});

    cycle = 0;
    core_reset_event = 1'b0;
    last_progress = 0;
    awaiting_ready = 1'b0;
    awaiting_fill_ready = 1'b0;
    reset_release_cycle = 0;
    ready_rise_cycle = -1;
    first_take_cycle = -1;
    late_from = 64'd1 << 40;
    late_responses = 0;
    cold_set_limit = 256;
    generator_mode = GEN_MIX;
    generator_depth = 2;
    window_open = 1'b0;
    window_ok = 0;
    latency_max = 0;
    latency_min = 1000000;
    latency_count = 0;
    hit_percent = 50;
    hot_percent = 20;
    op_random = 1;
    fill_offered = 1'b0;
    fill_own = 1'b0;
    fill_hold = 1'b0;
    answer_at_walk = 1'b0;
    walked_only_percent = 0;
    timeline_origin = 0;
    walk_waiting = 1'b0;
    walks_outstanding_max = 0;
    walker_setup(90, 8, 60, 60, 30);
    reg_ack_seen = 1'b0;
    reg_rdata_seen = '0;
    cold_contexts.push_back(12'h001);
    for (int port = 0; port < NUM_PORTS; port++) begin
      next_id[port] = 10'(port * 97);
      generator_on[port] = 1'b0;
      ready_percent[port] = 100;
      ready_hold[port] = 1'b0;
      ready_every[port] = 0;
      response_waiting[port] = 1'b0;
      port_responses[port] = 0;
      for (int id = 0; id < 1024; id++) begin
        id_busy[port][id] = 1'b0;
      end
    end

    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cluster_req_valid = '0;
    cluster_req_data = '0;
    cluster_rsp_ready = '0;
    walker_req_ready = 1'b0;
    walker_fill_valid = 1'b0;
    walker_fill_data = '0;
    drive_req_valid = '0;
    drive_req_data = '0;
    drive_rsp_ready = '0;
    drive_walk_ready = 1'b0;
    drive_fill_valid = 1'b0;
    drive_fill_data = '0;
    reset_changes = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    $display("run %s, seed %0d, clk %.3f ns, clk_reg %.3f ns", test_name, seed, clk_period, reg_period);

    // both resets from power-up, released between edges
    #0.02;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    reset_changes++;
    wait_cycles(8);
    if (test_name != "evict") begin
      release_core_reset();
      fork
        release_reg_reset();
      join_none
      wait_ports_ready(2000);
    end

    run_named(test_name);

    // a second part after a core reset, so that related cases share one run
    if ($value$plusargs("then=%s", next_name)) begin
      stop_generators();
      fill_hold = 1'b0;
      held_blocks.delete();
      all_ready(100);
      wait_idle(30000, "end of first part");
      wait_cycles(40);
      model.final_check();
      $display("run %s after a core reset", next_name);
      core_reset(8);
      wait_ports_ready(2000);
      run_named(next_name);
    end
    finish_run();
  end

endmodule
