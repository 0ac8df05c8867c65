`timescale 1ns/1ps
// Transaction-level reference model of the Gurk-TLB ports
package tlb_ref_pkg;
  import tlb_pkg::*;

  typedef bit [39:0] block_key_t;

  typedef struct {
    req_t req;
    int port;
    realtime accepted;
    longint cycle;
    int epoch;
    realtime oldest_walk;
  } pending_t;

  typedef struct {
    fill_t fill;
    int walked;
    realtime walk_taken;
    realtime handed;
    longint cycle;
    int epoch;
  } fill_record_t;

  typedef struct {
    walk_t walk;
    realtime taken;
    longint cycle;
  } walk_record_t;

  typedef struct {
    logic [11:0] ctx;
    realtime started;
    realtime done;
  } invalidate_t;

  function automatic bit op_allowed(logic [1:0] op, logic [3:0] attr);
    case (op)
      OP_READ: return attr[0];
      OP_WRITE: return attr[1];
      OP_ATOMIC: return attr[2];
      default: return 1'b1;
    endcase
  endfunction

  function automatic string request_text(req_t req);
    return $sformatf("req_id 0x%03h ctx 0x%03h block 0x%07h subpage %0d op %0d",
                     req.req_id, req.ctx, req.vpn[31:4], req.vpn[3:0], req.op);
  endfunction

  function automatic string response_text(rsp_t rsp);
    return $sformatf("req_id 0x%03h status %0d kind 0x%02h attr 0x%h pfn 0x%06h",
                     rsp.req_id, rsp.status, rsp.kind, rsp.attr, rsp.pfn);
  endfunction

  function automatic string fill_text(fill_t fill);
    string text;
    text = $sformatf("ctx 0x%03h block 0x%07h pbase 0x%05h kind 0x%02h attr 0x%h valid ",
                     fill.ctx, fill.block, fill.word.pbase, fill.word.kind, fill.word.attr);
    for (int subpage = SUBPAGES - 1; subpage >= 0; subpage--) begin
      text = {text, fill.word.sub[subpage].valid ? "1" : "0"};
    end
    return text;
  endfunction

  // The model keeps what the ports have shown: requests in flight, walks the walker holds,
  // every fill handed over since the last core reset, and the invalidates. A response is
  // legal when one fill that the request may still see explains it.
  class tlb_model;
    pending_t pending[int];
    walk_record_t walks[block_key_t];
    fill_record_t fills[block_key_t][$];
    bit [5:0] orphans[block_key_t][$];
    realtime last_walk[block_key_t];
    invalidate_t invalidates[$];
    int epoch;

    longint accepted_count;
    longint response_count;
    longint ok_count;
    longint page_fault_count;
    longint permission_fault_count;
    longint walk_count;
    longint fill_count;
    longint cut_count;
    int port_pending[NUM_PORTS];

    function new();
      epoch = 0;
      accepted_count = 0;
      response_count = 0;
      ok_count = 0;
      page_fault_count = 0;
      permission_fault_count = 0;
      walk_count = 0;
      fill_count = 0;
      cut_count = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        port_pending[port] = 0;
      end
    endfunction

    function void fail(string reason);
      $display("BENCH FAIL %s (at %.1f ns)", reason, $realtime);
      $error("%s", reason);
      $finish;
    endfunction

    function int key_of(int port, logic [9:0] req_id);
      return port * 1024 + int'(req_id);
    endfunction

    function bit busy_id(int port, logic [9:0] req_id);
      return pending.exists(key_of(port, req_id));
    endfunction

    function int pending_on_block(logic [11:0] ctx, logic [27:0] block);
      int count;
      count = 0;
      foreach (pending[key]) begin
        if (pending[key].req.ctx == ctx && pending[key].req.vpn[31:4] == block) begin
          count++;
        end
      end
      return count;
    endfunction

    // cluster port took a request
    function void request(int port, req_t req, realtime now, longint cycle);
      pending_t entry;
      int key;

      key = key_of(port, req.req_id);
      if (pending.exists(key)) begin
        fail($sformatf("bench reused req_id 0x%03h on port %0d", req.req_id, port));
      end
      entry.req = req;
      entry.port = port;
      entry.accepted = now;
      entry.cycle = cycle;
      entry.epoch = epoch;
      entry.oldest_walk = -1.0;
      foreach (invalidates[index]) begin
        if (invalidates[index].ctx == req.ctx && invalidates[index].done >= 0.0
            && invalidates[index].done < now && invalidates[index].started > entry.oldest_walk) begin
          entry.oldest_walk = invalidates[index].started;
        end
      end
      pending[key] = entry;
      port_pending[port]++;
      accepted_count++;
    endfunction

    function bit visible(fill_record_t record, pending_t entry);
      return record.epoch == entry.epoch && record.walk_taken > entry.oldest_walk;
    endfunction

    function string candidates(pending_t entry);
      block_key_t key;
      string text;
      string mark;
      fill_record_t history[$];
      key = {entry.req.ctx, entry.req.vpn[31:4]};
      text = "";
      if (!fills.exists(key)) begin
        return " no fill of this block since the last core reset";
      end
      history = fills[key];
      foreach (history[index]) begin
        mark = visible(history[index], entry) ? "" : ", not visible to it";
        text = {text, $sformatf("; fill at cycle %0d for walked subpage %0d%s: %s", history[index].cycle,
                                history[index].walked, mark, fill_text(history[index].fill))};
      end
      return text;
    endfunction

    // cluster port handed over a response
    function void response(int port, rsp_t rsp, realtime now, longint cycle);
      pending_t entry;
      block_key_t key;
      int subpage;
      int request_key;
      bit legal;
      bit allowed;
      fill_record_t record;
      fill_record_t history[$];

      request_key = key_of(port, rsp.req_id);
      if (!pending.exists(request_key)) begin
        fail($sformatf("port %0d cycle %0d: response %s has no request outstanding",
                       port, cycle, response_text(rsp)));
      end
      entry = pending[request_key];
      key = {entry.req.ctx, entry.req.vpn[31:4]};
      subpage = entry.req.vpn[3:0];
      legal = 1'b0;

      if (fills.exists(key)) begin
        history = fills[key];
        foreach (history[index]) begin
          record = history[index];
          if (visible(record, entry)) begin
            if (rsp.status == ST_PAGE_FAULT) begin
              if (record.walked == subpage && !record.fill.word.sub[subpage].valid
                  && rsp.kind == 8'd0 && rsp.attr == 4'd0 && rsp.pfn == 24'd0) begin
                legal = 1'b1;
              end
            end else if (record.fill.word.sub[subpage].valid) begin
              allowed = op_allowed(entry.req.op, record.fill.word.attr);
              if (allowed && rsp.status == ST_OK && rsp.kind == record.fill.word.kind
                  && rsp.attr == record.fill.word.attr
                  && rsp.pfn == {record.fill.word.pbase, record.fill.word.sub[subpage].offset}) begin
                legal = 1'b1;
              end
              if (!allowed && rsp.status == ST_PERMISSION_FAULT && rsp.kind == record.fill.word.kind
                  && rsp.attr == record.fill.word.attr && rsp.pfn == 24'd0) begin
                legal = 1'b1;
              end
            end
          end
        end
      end

      if (!legal) begin
        fail($sformatf("port %0d cycle %0d: response %s to request %s accepted at cycle %0d is not legal%s",
                       port, cycle, response_text(rsp), request_text(entry.req), entry.cycle,
                       candidates(entry)));
      end

      if (orphaned(entry)) begin
        orphans[key].push_back({entry.req.vpn[3:0], entry.req.op});
      end
      pending.delete(request_key);
      port_pending[port]--;
      response_count++;
      case (rsp.status)
        ST_OK: ok_count++;
        ST_PAGE_FAULT: page_fault_count++;
        default: permission_fault_count++;
      endcase
    endfunction

    // A request can be answered from a fill that the walker sent on its own while the walk it
    // caused still waits in the TLB. That walk reaches the walker after the answer. It can only
    // be waiting when the walker has taken no walk of the block, and answered none, since the
    // fill was handed over.
    function bit orphaned(pending_t entry);
      block_key_t key;
      realtime latest;
      bit own;
      key = {entry.req.ctx, entry.req.vpn[31:4]};
      latest = last_walk.exists(key) ? last_walk[key] : -1.0;
      own = 1'b0;
      if (fills.exists(key)) begin
        foreach (fills[key][index]) begin
          if (fills[key][index].epoch == entry.epoch && fills[key][index].walked >= 0
              && fills[key][index].handed > latest) begin
            latest = fills[key][index].handed;
          end
        end
        foreach (fills[key][index]) begin
          if (fills[key][index].epoch == entry.epoch && fills[key][index].walked < 0
              && fills[key][index].handed >= entry.accepted && fills[key][index].handed > latest) begin
            own = 1'b1;
          end
        end
      end
      return own;
    endfunction

    // walker took a walk request; returns the number of walks now outstanding
    function int walk(walk_t request, realtime now, longint cycle);
      block_key_t key;
      walk_record_t record;
      bit cause;

      key = {request.ctx, request.block};
      if (request.reserved != 2'd0) begin
        fail($sformatf("cycle %0d: walk for ctx 0x%03h block 0x%07h has reserved bits %b",
                       cycle, request.ctx, request.block, request.reserved));
      end
      if (walks.exists(key)) begin
        fail($sformatf("cycle %0d: second walk for ctx 0x%03h block 0x%07h (subpage %0d) while the walk taken at cycle %0d is outstanding",
                       cycle, request.ctx, request.block, request.subpage, walks[key].cycle));
      end
      cause = 1'b0;
      foreach (pending[index]) begin
        if (pending[index].req.ctx == request.ctx && pending[index].req.vpn == {request.block, request.subpage}
            && pending[index].req.op == request.op) begin
          cause = 1'b1;
        end
      end
      if (orphans.exists(key)) begin
        foreach (orphans[key][index]) begin
          if (orphans[key][index] == {request.subpage, request.op}) begin
            cause = 1'b1;
          end
        end
        orphans.delete(key);
      end
      if (!cause) begin
        fail($sformatf("cycle %0d: walk for ctx 0x%03h block 0x%07h subpage %0d op %0d matches no request outstanding",
                       cycle, request.ctx, request.block, request.subpage, request.op));
      end
      record.walk = request;
      record.taken = now;
      record.cycle = cycle;
      walks[key] = record;
      last_walk[key] = now;
      walk_count++;
      return walks.size();
    endfunction

    function int outstanding_requests();
      return pending.size();
    endfunction

    function bit walk_outstanding(logic [11:0] ctx, logic [27:0] block);
      return walks.exists({ctx, block});
    endfunction

    // walker handed over a fill; one that answers no walk is the walker's own
    function void fill(fill_t data, realtime now, longint cycle);
      block_key_t key;
      fill_record_t record;

      key = {data.ctx, data.block};
      record.fill = data;
      record.handed = now;
      record.cycle = cycle;
      record.epoch = epoch;
      if (walks.exists(key)) begin
        record.walked = walks[key].walk.subpage;
        record.walk_taken = walks[key].taken;
        walks.delete(key);
      end else begin
        record.walked = -1;
        record.walk_taken = now;
      end
      fills[key].push_back(record);
      fill_count++;
    endfunction

    // rst_n asserted: nothing before it is answered or seen again
    function void core_reset();
      cut_count += pending.size();
      pending.delete();
      walks.delete();
      fills.delete();
      orphans.delete();
      last_walk.delete();
      invalidates.delete();
      epoch++;
      for (int port = 0; port < NUM_PORTS; port++) begin
        port_pending[port] = 0;
      end
    endfunction

    function int invalidate_start(logic [11:0] ctx, realtime now);
      invalidate_t record;
      record.ctx = ctx;
      record.started = now;
      record.done = -1.0;
      invalidates.push_back(record);
      return invalidates.size() - 1;
    endfunction

    function void invalidate_done(int index, realtime now);
      if (index >= 0 && index < invalidates.size()) begin
        invalidates[index].done = now;
      end
    endfunction

    function string pending_text(int limit);
      string text;
      int count;
      text = "";
      count = 0;
      foreach (pending[key]) begin
        if (count < limit) begin
          text = {text, $sformatf("; port %0d %s accepted at cycle %0d", pending[key].port,
                                  request_text(pending[key].req), pending[key].cycle)};
        end
        count++;
      end
      return text;
    endfunction

    function void final_check();
      if (pending.size() != 0) begin
        fail($sformatf("%0d accepted requests never answered%s", pending.size(), pending_text(8)));
      end
      if (walks.size() != 0) begin
        fail($sformatf("%0d walks never answered", walks.size()));
      end
    endfunction
  endclass

endpackage
