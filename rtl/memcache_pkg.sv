// ============================================================================
// memcache_pkg.sv : shared types of the memory-cache slice
// ============================================================================

package memcache_pkg;

  // Operations inside the slice
  typedef enum logic [3:0] {
    OP_READ       = 4'd0,
    OP_READ_INS   = 4'd1,
    OP_WRITE      = 4'd2,
    OP_LL         = 4'd3,
    OP_SC         = 4'd4,
    OP_SC_FAIL    = 4'd5,
    OP_ERROR_LINE = 4'd6,
    OP_ERROR_ACK  = 4'd7,
    OP_CLEANUP    = 4'd8,
    OP_REFILL     = 4'd9
  } op_t;

  // Coherence message kinds
  localparam logic [1:0] KIND_UPDATE     = 2'd0;
  localparam logic [1:0] KIND_INVALIDATE = 2'd1;
  localparam logic [1:0] KIND_BROADCAST  = 2'd2;

  // Answer status
  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_SC_FAIL = 2'd1;
  localparam logic [1:0] STATUS_ERROR   = 2'd2;

  // Request as steered to a bank; LL carries its key in data[63:32]
  typedef struct packed {
    op_t         op;
    logic [33:0] line;
    logic [2:0]  word;
    logic        half;
    logic [63:0] data;
    logic [7:0]  be;
    logic [7:0]  srcid;
    logic [3:0]  tid;
  } request_t;

  // Directory entry of one way, tag in the low bits
  typedef struct packed {
    logic [31:0] pointers;
    logic [8:0]  count;
    logic        code;
    logic        dirty;
    logic        valid;
    logic [19:0] tag;
  } directory_t;

  // Allocation of a transaction-table entry by a bank
  typedef struct packed {
    logic [2:0]  entry;
    logic        miss;
    logic [33:0] line;
    logic [2:0]  way;
    logic [33:0] victim_line;
    logic        victim_dirty;
    logic [8:0]  acks;
    logic        coh_valid;
    logic [1:0]  coh_kind;
    logic [2:0]  coh_count;
    logic [31:0] pointers;
    logic [36:0] coh_addr;
    logic [63:0] coh_data;
    logic [7:0]  coh_be;
    logic [7:0]  srcid;
    logic [3:0]  tid;
  } alloc_t;

  // Pending coherence work of one entry
  typedef struct packed {
    logic [2:0]  entry;
    logic [1:0]  kind;
    logic [2:0]  count;
    logic [31:0] pointers;
    logic [36:0] addr;
    logic [63:0] data;
    logic [7:0]  be;
  } coherence_job_t;

  // Beat of the bank response FIFO (line read or victim)
  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         error;
    logic         victim;
    logic [2:0]   entry;
    logic [7:0]   srcid;
    logic [3:0]   tid;
  } beat_t;

  // Answer on the acknowledgment channel
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  srcid;
    logic [3:0]  tid;
    logic [1:0]  status;
  } answer_t;

endpackage
