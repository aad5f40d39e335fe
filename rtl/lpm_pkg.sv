// Sizes, table formats and shared types of the LPM engine.
package lpm_pkg;

  // SLICE SIZING
  localparam int THREADS        = 18;
  localparam int THREAD_BITS    = $clog2(THREADS);
  localparam int COUNT_BITS     = $clog2(THREADS + 1);
  localparam int NODE_BANKS     = 4;

  // QUEUE DEPTHS
  // At the rated load a call holds its context for about 47 cycles, so 12
  // of the 15 request contexts are busy on average. Eight request entries,
  // two of them kept for the ready loop, let 21 calls run or wait, close
  // to three standard deviations above the mean with random home slices.
  localparam int REQUEST_DEPTH  = 8;
  localparam int REDIRECT_DEPTH = 2;
  localparam int RESPONSE_DEPTH = 4;   // per response lane
  localparam int FORWARD_DEPTH  = 2;   // redirect output queue

  // DESCRIPTOR WORD
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_LPM   = 2'd1;
  localparam logic [1:0] KIND_OUTER = 2'd2;
  localparam logic [1:0] KIND_SLOT  = 2'd3;

  // TABLE ADDRESS MAP
  localparam logic [10:0] RESULT_BASE = 11'h400;
  localparam logic [10:0] DESC_BASE   = 11'h500;

  // CONTEXT STATES
  typedef enum logic [2:0] {
    STATE_IDLE      = 3'd0,
    STATE_DESC      = 3'd1,
    STATE_DESC_WAIT = 3'd2,
    STATE_NODE      = 3'd3,
    STATE_NODE_WAIT = 3'd4,
    STATE_FINISH    = 3'd5
  } thread_state_t;

  // DESCRIPTOR OUTCOMES
  typedef enum logic [1:0] {
    OUTCOME_MISS     = 2'd0,
    OUTCOME_WALK     = 2'd1,
    OUTCOME_SLOT     = 2'd2,
    OUTCOME_REDIRECT = 2'd3
  } desc_outcome_t;

  // CALL AS HELD BY A CONTEXT
  typedef struct packed {
    logic [63:0] key;
    logic [6:0]  plen;
    logic [12:0] tag;
    logic        port;
    logic [2:0]  slot;
    logic        redirected;
  } call_t;

  // NODE READ ISSUE
  typedef struct packed {
    logic [THREAD_BITS-1:0] thread;
    logic [7:0]             word;
    logic [3:0]             chunk;
    logic [2:0]             remain;   // key bits left at this level, 4 for four or more
    logic                   last;     // level 15
  } node_issue_t;

  // NODE STEP RESULT
  typedef struct packed {
    logic       descend;
    logic [9:0] child;
    logic       match;
    logic [7:0] match_addr;
  } step_result_t;

  // DESCRIPTOR READ ISSUE
  typedef struct packed {
    logic [THREAD_BITS-1:0] thread;
    logic [5:0]             addr;
    logic [2:0]             slot;
    logic                   redirected;
    logic                   plen_bad;
    logic                   slot_phase;
  } desc_issue_t;

  // DESCRIPTOR READ RESULT
  typedef struct packed {
    desc_outcome_t outcome;
    logic [9:0]    value;    // root, slot word index or redirect target
  } desc_result_t;

  // FINISHING CALL
  typedef struct packed {
    logic        redirect;
    logic        hit;
    logic [7:0]  result_addr;
    logic [8:0]  target;
    logic [63:0] key;
    logic [6:0]  plen;
    logic [12:0] tag;
    logic        port;
  } finish_t;

  // RESPONSE LANE ENTRY
  typedef struct packed {
    logic [31:0] value;
    logic        hit;
    logic [12:0] tag;
  } response_t;

  // REDIRECT OUTPUT ENTRY
  typedef struct packed {
    logic [63:0] key;
    logic [6:0]  plen;
    logic [2:0]  slice;
    logic [5:0]  desc;
    logic [12:0] tag;
    logic        port;
  } forward_t;

endpackage
