package art_pkg;

  // sizes
  localparam int CONTEXTS = 64;
  localparam int CTX_BITS = 6;
  localparam int BANKS = 8;
  localparam int ROW_BITS = 8;
  localparam int ONCHIP_BITS = 11;
  localparam int LINE_BITS = 29;
  localparam int FETCH_ENTRIES = 4;
  localparam int BUF_BITS = 2;
  localparam int COUNT_BITS = 16;

  // child pointer kinds
  localparam logic [2:0] KIND_EMPTY = 3'd0;
  localparam logic [2:0] KIND_LEAF = 3'd1;
  localparam logic [2:0] KIND_NODE4 = 3'd2;
  localparam logic [2:0] KIND_NODE16 = 3'd3;
  localparam logic [2:0] KIND_NODE48 = 3'd4;
  localparam logic [2:0] KIND_NODE256 = 3'd5;

  // result status
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_FAULT = 2'd2;
  localparam logic [1:0] STATUS_BUS_ERROR = 2'd3;

  // what a context does on its next turn through a lane
  localparam logic [1:0] PASS_READ = 2'd0;
  localparam logic [1:0] PASS_FETCH = 2'd1;
  localparam logic [1:0] PASS_RESULT = 2'd2;
  localparam logic [1:0] PASS_OFFCHIP = 2'd3;

  // node phases
  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_INDEX = 2'd1;
  localparam logic [1:0] PHASE_POINTER = 2'd2;

  typedef struct packed {
    logic [2:0] kind;
    logic [LINE_BITS-1:0] line;
  } pointer_t;

  // one context, exactly one 256-bit word of the context store
  typedef struct packed {
    logic [39:0] spare;
    logic [1:0] pass;
    logic [1:0] status;
    logic [7:0] select;
    logic [1:0] phase;
    logic [4:0] depth;
    logic [LINE_BITS-1:0] line;
    pointer_t node;
    logic [7:0] tag;
    logic [127:0] key;
  } context_t;

  typedef struct packed {
    logic [17:0] onchip_base;
    logic [LINE_BITS-1:0] offchip_low;
    logic [LINE_BITS-1:0] offchip_high;
    logic [5:0] axi_high;
  } region_t;

  localparam logic [1:0] REGION_ONCHIP = 2'd0;
  localparam logic [1:0] REGION_OFFCHIP = 2'd1;
  localparam logic [1:0] REGION_NONE = 2'd2;

  function automatic logic [1:0] region_of(input logic [LINE_BITS-1:0] line, input region_t region);
    if (line[LINE_BITS-1:ONCHIP_BITS] == region.onchip_base)
      return REGION_ONCHIP;
    if (line >= region.offchip_low && line <= region.offchip_high)
      return REGION_OFFCHIP;
    return REGION_NONE;
  endfunction

  function automatic logic [7:0] key_byte(input logic [127:0] key, input logic [3:0] index);
    return key[127 - 8 * index -: 8];
  endfunction

endpackage
