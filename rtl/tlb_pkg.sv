// Gurk-TLB formats and sizes
package tlb_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_BANKS = 4;
  localparam int NUM_SETS = 256;
  localparam int NUM_WAYS = 4;
  localparam int SUBPAGES = 16;

  // credits across the partition boundaries
  localparam int REQ_CREDITS = 4;
  localparam int RSP_CREDITS = 4;
  localparam int WALK_CREDITS = 4;
  localparam int FILL_CREDITS = 2;

  // A request holds a place in its port's response buffer from grant to response, so the
  // buffer bounds a port's requests. It has one place for each of the port's 16 parking words,
  // which keeps hits at one per cycle while up to nine of the port's requests wait for walks.
  localparam int PARK_SLOTS = 16;
  localparam int RSP_BUFFER = PARK_SLOTS;
  localparam int SLOT_WAIT = 4;

  // scan chains on each level
  localparam int BANK_CHAINS = 8;
  localparam int XBAR_CHAINS = 20;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_CHAINS + XBAR_CHAINS + TOP_CHAINS + 1;

  // operation codes
  typedef enum logic [1:0] {
    OP_READ = 2'd0,
    OP_WRITE = 2'd1,
    OP_ATOMIC = 2'd2,
    OP_PREFETCH = 2'd3
  } op_e;

  // response status
  typedef enum logic [1:0] {
    ST_OK = 2'd0,
    ST_PAGE_FAULT = 2'd1,
    ST_PERMISSION_FAULT = 2'd2,
    ST_RESERVED = 2'd3
  } status_e;

  // cluster request, 56 bits
  typedef struct packed {
    logic [9:0] req_id;
    logic [11:0] ctx;
    logic [31:0] vpn;
    logic [1:0] op;
  } req_t;

  // cluster response, 48 bits
  typedef struct packed {
    logic [9:0] req_id;
    logic [1:0] status;
    logic [7:0] kind;
    logic [3:0] attr;
    logic [23:0] pfn;
  } rsp_t;

  // tag word of one way, 32 bits
  typedef struct packed {
    logic valid;
    logic [11:0] ctx;
    logic [17:0] tag;
    logic reserved;
  } tag_way_t;

  // one subpage of a subentry word
  typedef struct packed {
    logic valid;
    logic [4:0] offset;
  } subpage_t;

  // subentry word of one way, 128 bits; subpage 15 is the most significant
  typedef struct packed {
    subpage_t [SUBPAGES-1:0] sub;
    logic [18:0] pbase;
    logic [7:0] kind;
    logic [3:0] attr;
    logic reserved;
  } sub_word_t;

  // walk request to the page walker, 48 bits
  typedef struct packed {
    logic [11:0] ctx;
    logic [27:0] block;
    logic [3:0] subpage;
    logic [1:0] op;
    logic [1:0] reserved;
  } walk_t;

  // fill from the page walker, 168 bits
  typedef struct packed {
    logic [11:0] ctx;
    logic [27:0] block;
    sub_word_t word;
  } fill_t;

  // fill channel commands
  typedef enum logic [1:0] {
    CMD_FILL = 2'd0,
    CMD_FILL_STALE = 2'd1,
    CMD_SET_INVALIDATE = 2'd2,
    CMD_RESERVED = 2'd3
  } fill_cmd_e;

  // fill channel to a bank, 170 bits; a set invalidate carries the set in block[9:2]
  typedef struct packed {
    logic [1:0] cmd;
    fill_t fill;
  } fill_channel_t;

  // where a lookup comes from
  typedef enum logic [1:0] {
    SRC_NEW = 2'd0,
    SRC_REPLAY = 2'd1,
    SRC_RESERVED = 2'd3
  } source_e;

  // crossbar's own lookup tag; slot is the parking word reserved at grant
  typedef struct packed {
    logic [1:0] source;
    logic [2:0] port;
    logic [9:0] req_id;
    logic [3:0] slot;
    logic reserved;
  } lookup_tag_t;

  // lookup to a bank, 67 bits; the bank returns tag unchanged
  typedef struct packed {
    lookup_tag_t tag;
    logic may_fault;
    logic [1:0] op;
    logic [11:0] ctx;
    logic [31:0] vpn;
  } lookup_t;

  // result kinds from a bank
  typedef enum logic [1:0] {
    RES_RESPONSE = 2'd0,
    RES_MISS = 2'd1,
    RES_FILL_DONE = 2'd2,
    RES_RESERVED = 2'd3
  } result_kind_e;

  // result from a bank, 68 bits
  // response: payload = {8'b0, status, kind, attr, pfn}
  // miss: payload = {op, ctx, vpn}
  // fill done: payload = {5'b0, written, ctx, block}
  typedef struct packed {
    lookup_tag_t tag;
    logic [1:0] kind;
    logic [45:0] payload;
  } result_t;

  // request as the top's station passes it to the crossbar partition, with its bank
  typedef struct packed {
    logic [1:0] bank;
    req_t req;
  } port_req_t;

  // address fields
  function automatic logic [27:0] block_of(logic [31:0] vpn);
    return vpn[31:4];
  endfunction

  function automatic logic [3:0] subpage_of(logic [31:0] vpn);
    return vpn[3:0];
  endfunction

  function automatic logic [7:0] set_of(logic [27:0] block);
    return block[9:2];
  endfunction

  function automatic logic [17:0] tag_of(logic [27:0] block);
    return block[27:10];
  endfunction

  // XOR fold of all 14 bit pairs of the block index
  function automatic logic [1:0] bank_of(logic [27:0] block);
    logic [1:0] folded;
    folded = 2'b00;
    for (int pair = 0; pair < 14; pair++) begin
      folded = folded ^ block[2*pair +: 2];
    end
    return folded;
  endfunction

endpackage
