`timescale 1ns/1ps
// Bench page table, fill builder and random numbers
package tlb_ref_table_pkg;
  import tlb_pkg::*;

  // one 64 KB page as the page table holds it
  typedef struct packed {
    logic valid;
    logic [23:0] pfn;
    logic [7:0] kind;
    logic [3:0] attr;
  } page_t;

  function automatic int unsigned mix32(int unsigned a, int unsigned b);
    int unsigned h;
    h = a ^ (b * 32'h9E3779B1);
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // xorshift generator, so that every simulator gives the same run
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Pages are a hash of {ctx, block, subpage} and a per-block version, so the table needs
  // no storage except for remapped blocks and the pages a directed test sets by hand.
  class page_table;
    int unsigned seed;
    int unmapped_percent;
    int split_percent;
    int restricted_percent;
    int unsigned version[bit [39:0]];
    int unsigned context_version[bit [11:0]];
    page_t fixed[bit [43:0]];

    function new(int unsigned seed);
      this.seed = seed;
      unmapped_percent = 0;
      split_percent = 0;
      restricted_percent = 0;
    endfunction

    function int unsigned block_hash(logic [11:0] ctx, logic [27:0] block);
      bit [39:0] key;
      int unsigned step;
      key = {ctx, block};
      step = version.exists(key) ? version[key] : 0;
      if (context_version.exists(ctx)) begin
        step = step + (context_version[ctx] << 16);
      end
      return mix32(mix32(mix32(seed, {20'd0, ctx}), {4'd0, block}), step + 1);
    endfunction

    function page_t page(logic [11:0] ctx, logic [27:0] block, int subpage);
      page_t result;
      int unsigned block_bits;
      int unsigned page_bits;
      logic [18:0] pbase;
      logic [3:0] attr;
      bit [43:0] fixed_key;

      fixed_key = {ctx, block, subpage[3:0]};
      if (fixed.exists(fixed_key)) begin
        return fixed[fixed_key];
      end

      block_bits = block_hash(ctx, block);
      page_bits = mix32(block_bits, subpage + 1);
      pbase = block_bits[18:0];
      attr = 4'b1111;
      if (mix32(block_bits, 101) % 100 < restricted_percent) begin
        attr = mix32(block_bits, 102) % 16;
      end
      if (mix32(page_bits, 103) % 100 < split_percent) begin
        pbase = pbase ^ 19'h2D5A3;
        if (mix32(block_bits, 104) % 100 < restricted_percent) begin
          attr = mix32(block_bits, 105) % 16;
        end
      end

      result.valid = (page_bits % 100) >= unmapped_percent;
      result.pfn = {pbase, page_bits[12:8]};
      result.kind = block_bits[26:19];
      result.attr = attr;
      return result;
    endfunction

    // new pages for every subpage of the block
    function void remap(logic [11:0] ctx, logic [27:0] block);
      bit [39:0] key;
      key = {ctx, block};
      version[key] = (version.exists(key) ? version[key] : 0) + 1;
      for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
        fixed.delete({ctx, block, subpage[3:0]});
      end
    endfunction

    // new pages for every block of a context, as software does before an invalidate
    function void remap_context(logic [11:0] ctx);
      bit [43:0] stale[$];
      context_version[ctx] = (context_version.exists(ctx) ? context_version[ctx] : 0) + 1;
      foreach (fixed[key]) begin
        if (key[43:32] == ctx) begin
          stale.push_back(key);
        end
      end
      foreach (stale[index]) begin
        fixed.delete(stale[index]);
      end
    endfunction

    function void set_page(logic [11:0] ctx, logic [27:0] block, int subpage, page_t value);
      fixed[{ctx, block, subpage[3:0]}] = value;
    endfunction

    function bit same_region(page_t a, page_t b);
      return a.valid && b.valid && a.pfn[23:5] == b.pfn[23:5] && a.kind == b.kind && a.attr == b.attr;
    endfunction

    // Answer to a walk. Each other subpage of the walked page's region is added with
    // partial_percent, so fills are partial. A walk of an unmapped subpage gives no valid
    // subpage, or with mixed_percent the pages of another mapped region of the block.
    function fill_t walk_answer(logic [11:0] ctx, logic [27:0] block, int walked,
                                int partial_percent, int mixed_percent, bench_random random);
      fill_t fill;
      page_t head;
      page_t other;
      int anchor;

      fill = '0;
      fill.ctx = ctx;
      fill.block = block;
      fill.word.reserved = random.below(2);
      head = page(ctx, block, walked);

      if (head.valid) begin
        fill.word.pbase = head.pfn[23:5];
        fill.word.kind = head.kind;
        fill.word.attr = head.attr;
        fill.word.sub[walked] = {1'b1, head.pfn[4:0]};
        for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
          other = page(ctx, block, subpage);
          if (subpage != walked && same_region(head, other) && random.chance(partial_percent)) begin
            fill.word.sub[subpage] = {1'b1, other.pfn[4:0]};
          end
        end
        return fill;
      end

      fill.word.pbase = random.next();
      fill.word.kind = random.next();
      fill.word.attr = random.next();
      if (!random.chance(mixed_percent)) begin
        return fill;
      end

      anchor = -1;
      for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
        if (anchor < 0 && page(ctx, block, subpage).valid) begin
          anchor = subpage;
        end
      end
      if (anchor < 0) begin
        return fill;
      end
      head = page(ctx, block, anchor);
      fill.word.pbase = head.pfn[23:5];
      fill.word.kind = head.kind;
      fill.word.attr = head.attr;
      for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
        other = page(ctx, block, subpage);
        if (same_region(head, other) && (subpage == anchor || random.chance(partial_percent))) begin
          fill.word.sub[subpage] = {1'b1, other.pfn[4:0]};
        end
      end
      return fill;
    endfunction

    // every page of the region of one subpage, for fills that no walk asked for
    function fill_t region_fill(logic [11:0] ctx, logic [27:0] block, int subpage);
      fill_t fill;
      page_t head;
      page_t other;

      fill = '0;
      fill.ctx = ctx;
      fill.block = block;
      head = page(ctx, block, subpage);
      fill.word.pbase = head.pfn[23:5];
      fill.word.kind = head.kind;
      fill.word.attr = head.attr;
      for (int index = 0; index < SUBPAGES; index++) begin
        other = page(ctx, block, index);
        if (same_region(head, other)) begin
          fill.word.sub[index] = {1'b1, other.pfn[4:0]};
        end
      end
      return fill;
    endfunction

    // true when one fill of the subpage's region would map every mapped page of the block
    function bit single_region(logic [11:0] ctx, logic [27:0] block);
      page_t head;
      page_t other;
      head = page(ctx, block, 0);
      for (int subpage = 0; subpage < SUBPAGES; subpage++) begin
        other = page(ctx, block, subpage);
        if (!other.valid || !same_region(head, other)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage
