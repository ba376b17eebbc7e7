// ============================================================================
// bank.sv : tag, directory and data pipeline of one bank
// ============================================================================

module bank
  import memcache_pkg::*;
#(
  parameter int BANKS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  request_t     req,

  input  logic         cleanup_valid,
  output logic         cleanup_ready,
  input  logic [33:0]  cleanup_line,
  input  logic [7:0]   cleanup_srcid,

  input  logic         token_valid,
  input  logic [2:0]   token_entry,
  output logic         token_take,

  output logic         alloc_valid,
  output alloc_t       alloc,
  input  logic         alloc_take,
  input  logic [7:0]   retire,

  input  logic         refill_valid,
  input  logic [2:0]   refill_entry,
  input  logic [33:0]  refill_line,
  input  logic [2:0]   refill_way,
  input  logic [255:0] refill_beat,
  output logic         refill_accept,
  output logic         refill_done,
  output logic [2:0]   refill_done_entry,

  output logic         cleanup_ack,
  output logic [2:0]   cleanup_ack_entry,

  output logic         beat_valid,
  output beat_t        beat,
  input  logic         beat_pop,

  output logic         answer_valid,
  output answer_t      answer,
  input  logic         answer_pop,

  output logic         event_read_hit,
  output logic         event_read_miss,
  output logic         event_write,
  output logic         sweep_done
);

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SET_BITS  = 8 - BANK_BITS;
  localparam int GROUPS    = 4 / BANKS;
  localparam int MACROS    = 4 * GROUPS;
  localparam int DEPTH     = 4;

  // FIFO sizes and credit widths
  localparam int FIFO_BEATS         = 6;
  localparam int ANSWERS            = 3;
  localparam int BEAT_BITS          = $clog2(FIFO_BEATS);
  localparam int ANSWER_BITS        = $clog2(ANSWERS);
  localparam int LINE_CREDIT_BITS   = $clog2(FIFO_BEATS + 1);
  localparam int ANSWER_CREDIT_BITS = $clog2(ANSWERS + 1);

  typedef enum logic [2:0] {
    DATA_NONE,
    DATA_READ,
    DATA_VICTIM,
    DATA_MERGE,
    DATA_LL,
    DATA_REFILL,
    DATA_ERROR
  } data_kind_t;

  typedef struct packed {
    logic       valid;
    logic       inflight;
    logic       missed;
    logic       any;
    logic       need_token;
    logic       need_cleanup;
    logic [7:0] mask;
    request_t   req;
  } slot_t;

  typedef struct packed {
    logic        miss;
    logic [33:0] line;
    logic [2:0]  way;
    logic        victim_valid;
    logic [19:0] victim_tag;
    logic        line_broadcast;
    logic        victim_invalidate;
  } copy_t;

  function automatic logic uses_tags(input op_t op);
    return op inside {OP_READ, OP_READ_INS, OP_WRITE, OP_LL, OP_SC, OP_CLEANUP, OP_REFILL};
  endfunction

  function automatic logic needs_line(input op_t op);
    return op inside {OP_READ, OP_READ_INS, OP_WRITE, OP_LL, OP_SC, OP_ERROR_LINE};
  endfunction

  function automatic logic needs_answer(input op_t op);
    return op inside {OP_WRITE, OP_LL, OP_SC, OP_SC_FAIL, OP_ERROR_ACK};
  endfunction

  // Pointer slots are written by constant index under a compare. A variable
  // offset here becomes a part-select starting below bit 0 in the netlist as
  // written out, and the simulator reads that one from bit 0 instead. The
  // count never wraps, because a read that finds it at 511 parks instead.
  function automatic directory_t add_sharer(input directory_t entry, input logic [7:0] srcid,
                                            input logic code);
    directory_t result;
    result = entry;
    for (int i = 0; i < 4; i++) begin
      if (entry.count == 9'(i)) begin
        result.pointers[i*8 +: 8] = srcid;
      end
    end
    result.count = entry.count + 9'd1;
    if (entry.count >= 9'd4 || code) begin
      result.code = 1'b1;
    end
    return result;
  endfunction

  // Removes the pointer naming the source by moving the last pointer into its
  // slot. In pointer mode a cleanup that no pointer names is left without
  // effect, because only a stale cleanup after a core reset can be one.
  function automatic directory_t remove_sharer(input directory_t entry, input logic [7:0] srcid);
    directory_t result;
    logic [1:0] last;
    logic [1:0] index;
    logic [7:0] moved;
    logic       named;
    result = entry;
    last   = entry.count[1:0] - 2'd1;
    moved  = entry.pointers[last*8 +: 8];
    index  = last;
    named  = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (i < entry.count && entry.pointers[i*8 +: 8] == srcid) begin
        index = 2'(i);
        named = 1'b1;
      end
    end
    if (entry.count != 9'd0 && (named || entry.code)) begin
      if (!entry.code) begin
        for (int i = 0; i < 4; i++) begin
          if (index == 2'(i)) begin
            result.pointers[i*8 +: 8] = moved;
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (last == 2'(i)) begin
            result.pointers[i*8 +: 8] = 8'd0;
          end
        end
      end
      result.count = entry.count - 9'd1;
      if (entry.count == 9'd1) begin
        result.code     = 1'b0;
        result.pointers = 32'd0;
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Tag sweep after reset
  // --------------------------------------------------------------------------

  logic [5:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_row  <= 6'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  request_t   queue_data [2];
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign req_ready  = queue_count != 2'd2;
  assign queue_push = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (queue_count == 2'd2) begin
        queue_data[0] <= queue_data[1];
      end else if (queue_push) begin
        queue_data[0] <= req;
      end
    end else if (queue_push) begin
      if (queue_count == 2'd0) begin
        queue_data[0] <= req;
      end else begin
        queue_data[1] <= req;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cleanup register
  // --------------------------------------------------------------------------

  logic     cleanup_held;
  request_t cleanup_req;
  logic     cleanup_pop;

  assign cleanup_ready = !cleanup_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      cleanup_held <= 1'b0;
    end else if (cleanup_valid && cleanup_ready) begin
      cleanup_held <= 1'b1;
    end else if (cleanup_pop) begin
      cleanup_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cleanup_valid && cleanup_ready) begin
      cleanup_req       <= '0;
      cleanup_req.op    <= OP_CLEANUP;
      cleanup_req.line  <= cleanup_line;
      cleanup_req.srcid <= cleanup_srcid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // B1
  logic                b1_valid;
  request_t            b1_req;
  logic                b1_tag_read;
  logic                b1_bypass;
  logic [7:0]          b1_take_new;
  logic                b1_replay;
  logic [1:0]          b1_slot;
  logic                b1_missed;
  logic [2:0]          b1_refill_entry;
  logic [2:0]          b1_refill_way;
  logic                b1_line_reserved;
  logic                b1_answer_reserved;

  // B2
  logic                b2_valid;
  request_t            b2_req;
  logic                b2_tag_live;
  directory_t          b2_row [8];
  logic                b2_hit;
  logic [2:0]          b2_way;
  logic [7:0]          b2_hits;
  logic [7:0]          b2_sharers;
  logic [7:0]          b2_saturated;
  logic [7:0]          b2_code;
  logic [2:0]          b2_victim_way;
  logic [7:0]          b2_busy;
  logic                b2_cleanup_ack;
  logic [2:0]          b2_cleanup_entry;
  logic                b2_cleanup_drop;
  logic [7:0]          b2_live_ways;
  logic [7:0]          b2_set_entries;
  logic                b2_same_line_parked;
  logic [DEPTH-1:0]    b2_parked_lines;
  logic                b2_replay;
  logic [1:0]          b2_slot;
  logic                b2_missed;
  logic [2:0]          b2_refill_entry;
  logic                b2_line_reserved;
  logic                b2_answer_reserved;

  // B3
  logic                b3_tag_write;
  directory_t          b3_entry;
  logic [2:0]          b3_way;
  logic [5:0]          b3_row;
  logic                b3_group;
  data_kind_t          b3_kind;
  logic [$clog2(MACROS)-1:0] b3_macro;
  logic [6:0]          b3_address;
  logic                b3_beat;
  logic [1:0]          b3_word;
  logic                b3_half;
  logic [63:0]         b3_data;
  logic [7:0]          b3_be;
  logic [31:0]         b3_key;
  logic                b3_answer;
  logic [1:0]          b3_status;
  logic [7:0]          b3_srcid;
  logic [3:0]          b3_tid;
  logic [2:0]          b3_entry_id;

  // B4
  logic                b4_fifo;
  logic                b4_zero;
  logic                b4_victim;
  logic [$clog2(MACROS)-1:0] b4_macro;
  logic [7:0]          b4_srcid;
  logic [3:0]          b4_tid;
  logic [2:0]          b4_entry_id;

  logic [SET_BITS-1:0] b2_set;
  assign b2_set = b2_req.line[7:BANK_BITS];

  // --------------------------------------------------------------------------
  // Transaction copy, wait buffer and credits
  // --------------------------------------------------------------------------

  logic [7:0]  copy_live;
  copy_t       copy [8];
  slot_t       slots [DEPTH];
  logic [LINE_CREDIT_BITS-1:0]   line_credits;
  logic [ANSWER_CREDIT_BITS-1:0] answer_credits;

  // The lookup in B2 may still park into the buffer at this edge
  logic        wait_full;
  assign wait_full = slots[DEPTH-1].valid || (slots[DEPTH-2].valid && b2_valid && !b2_replay);

  function automatic logic credit_ok(input op_t op, input logic [LINE_CREDIT_BITS-1:0] lines,
                                     input logic [ANSWER_CREDIT_BITS-1:0] answers);
    return (!needs_line(op) || lines >= LINE_CREDIT_BITS'(2)) &&
           (!needs_answer(op) || answers != '0);
  endfunction

  // Replay choice, oldest eligible first. It is registered: a slot can change
  // under it only through B2 one cycle before, and that cycle's lookup keeps
  // B0 from issuing.
  logic [DEPTH-1:0] older_same;
  logic [DEPTH-1:0] eligible;
  logic             replay_any;
  logic [1:0]       replay_slot;
  logic             replay_any_next;
  logic [1:0]       replay_slot_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      older_same[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (slots[j].valid && slots[j].req.line == slots[i].req.line) begin
          older_same[i] = 1'b1;
        end
      end
      eligible[i] = slots[i].valid && !slots[i].inflight && slots[i].mask == 8'd0 &&
                    (!slots[i].need_token || token_valid) && !slots[i].need_cleanup &&
                    !older_same[i] &&
                    credit_ok(slots[i].req.op, line_credits, answer_credits);
    end
    replay_any_next  = |eligible;
    replay_slot_next = 2'd0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        replay_slot_next = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_any  <= 1'b0;
      replay_slot <= 2'd0;
    end else begin
      replay_any  <= replay_any_next;
      replay_slot <= replay_slot_next;
    end
  end

  // --------------------------------------------------------------------------
  // B0 issue
  // --------------------------------------------------------------------------

  logic     issue_d1;
  logic     issue_d2;
  logic     issue_d3;
  logic     slot_ok;
  logic     sel_refill;
  logic     sel_replay;
  logic     sel_cleanup;
  logic     sel_queue;
  logic     issue;
  request_t refill_req;
  request_t b0_req;
  logic     b0_tag_read;
  logic     b0_line_reserve;
  logic     b0_answer_reserve;
  logic     line_back;
  logic [SET_BITS-1:0] b0_set;

  // A bank reads its tags at most every second edge and never at the edge
  // where the lookup three cycles ahead writes them back.
  assign slot_ok = sweep_done && !issue_d1 && !issue_d3;

  assign sel_refill  = slot_ok && refill_valid;
  assign sel_replay  = slot_ok && !refill_valid && replay_any;
  assign sel_cleanup = slot_ok && !refill_valid && !replay_any && cleanup_held;
  // A write, LL or SC that hit in B2 reads no victim, so the queue may take
  // its two beats in this cycle, one edge before the counter gets them back.
  assign line_back = b2_valid && b2_line_reserved && b2_hit &&
                     (b2_req.op inside {OP_WRITE, OP_LL, OP_SC});

  assign sel_queue   = slot_ok && !refill_valid && !replay_any && !cleanup_held && !wait_full &&
                       queue_count != 2'd0 &&
                       credit_ok(queue_data[0].op, line_back ? LINE_CREDIT_BITS'(2) : line_credits,
                                 answer_credits);
  assign issue       = sel_refill || sel_replay || sel_cleanup || sel_queue;
  assign queue_pop   = sel_queue;
  assign cleanup_pop = sel_cleanup;

  always_comb begin
    refill_req      = '0;
    refill_req.op   = OP_REFILL;
    refill_req.line = refill_line;
  end

  always_comb begin
    if (sel_refill) begin
      b0_req = refill_req;
    end else if (sel_replay) begin
      b0_req = slots[replay_slot].req;
    end else if (sel_cleanup) begin
      b0_req = cleanup_req;
    end else begin
      b0_req = queue_data[0];
    end
  end

  assign b0_set            = b0_req.line[7:BANK_BITS];
  assign b0_tag_read       = issue && uses_tags(b0_req.op);
  assign b0_line_reserve   = (sel_replay || sel_queue) && needs_line(b0_req.op);
  assign b0_answer_reserve = (sel_replay || sel_queue) && needs_answer(b0_req.op);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_d1      <= 1'b0;
      issue_d2      <= 1'b0;
      issue_d3      <= 1'b0;
      b1_valid      <= 1'b0;
      refill_accept <= 1'b0;
    end else begin
      issue_d1      <= issue;
      issue_d2      <= issue_d1;
      issue_d3      <= issue_d2;
      b1_valid      <= issue;
      refill_accept <= sel_refill;
    end
  end

  // Slot index moves down when the lookup in B2 leaves an older slot
  logic       b2_remove;
  logic [1:0] b2_remove_slot;

  always_ff @(posedge clk) begin
    b1_req             <= b0_req;
    b1_tag_read        <= b0_tag_read;
    b1_replay          <= sel_replay;
    b1_slot            <= (b2_remove && b2_remove_slot < replay_slot) ? replay_slot - 2'd1 : replay_slot;
    b1_missed          <= sel_replay && slots[replay_slot].missed;
    b1_refill_entry    <= refill_entry;
    b1_refill_way      <= refill_way;
    b1_line_reserved   <= b0_line_reserve;
    b1_answer_reserved <= b0_answer_reserve;
    // The same-set bypass select is a registered set match with the lookup
    // in B2, whose row is written back one edge after this read.
    b1_bypass          <= b0_tag_read && b2_valid && b2_tag_live && b0_set == b2_set;
    for (int i = 0; i < 8; i++) begin
      b1_take_new[i] <= b0_tag_read && b2_valid && b2_tag_live && b0_set == b2_set && b2_way == 3'(i);
    end
  end

  // --------------------------------------------------------------------------
  // Tag macros
  // --------------------------------------------------------------------------

  logic [255:0] tag_rdata [GROUPS*2];
  logic [255:0] pending_half [2];

  // Row of the lookup in B3 with its new entry in place
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        pending_half[h][k*64 +: 64] = (b3_way == 3'(h*4 + k)) ? b3_entry : b2_row[h*4 + k];
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_tag_group
    for (genvar h = 0; h < 2; h++) begin : g_tag_half
      logic         ce;
      logic         we;
      logic [5:0]   addr;
      logic [255:0] wdata;
      logic         write_here;

      assign write_here = b3_tag_write && b3_group == 1'(g) && b3_way[2] == 1'(h);
      assign ce    = !sweep_done || write_here || (b0_tag_read && ((GROUPS > 1) && b0_req.line[7]) == 1'(g));
      assign we    = !sweep_done || write_here;
      assign addr  = !sweep_done ? sweep_row : (b3_tag_write ? b3_row : b0_req.line[BANK_BITS +: 6]);
      assign wdata = !sweep_done ? 256'd0 : pending_half[h];

      tag_sram u_tag (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (tag_rdata[g*2 + h])
      );
    end
  end

  // --------------------------------------------------------------------------
  // B1 compare
  // --------------------------------------------------------------------------

  directory_t b1_row [8];
  logic [7:0] b1_hits;
  logic       b1_hit;
  logic [2:0] b1_hit_way;
  logic       b1_group;

  assign b1_group = ((GROUPS > 1) && b1_req.line[7]);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      directory_t stored;
      stored = tag_rdata[32'(b1_group)*2 + i/4][(i%4)*64 +: 64];
      if (b1_take_new[i]) begin
        b1_row[i] = b3_entry;
      end else if (b1_bypass) begin
        b1_row[i] = b2_row[i];
      end else begin
        b1_row[i] = stored;
      end
      b1_hits[i] = b1_tag_read && b1_row[i].valid && b1_row[i].tag == b1_req.line[27:8];
    end
    b1_hit     = |b1_hits;
    b1_hit_way = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (b1_hits[i]) begin
        b1_hit_way = 3'(i);
      end
    end
  end

  // Busy lines, cleanup actions and ways named by live entries
  logic [7:0] b1_busy;
  logic [7:0] b1_ack;
  logic [7:0] b1_drop;
  logic [7:0] b1_set_entries;
  logic [7:0] b1_live_ways;
  logic       b1_same_line_parked;
  logic [DEPTH-1:0] b1_parked_lines;
  logic [2:0] b1_ack_entry;

  always_comb begin
    b1_live_ways = 8'd0;
    b1_ack_entry = 3'd0;
    for (int e = 0; e < 8; e++) begin
      logic same_set;
      logic line_match;
      logic victim_match;
      same_set          = copy_live[e] && copy[e].line[7:0] == b1_req.line[7:0];
      line_match        = copy_live[e] && copy[e].line == b1_req.line;
      victim_match      = same_set && copy[e].victim_valid && copy[e].victim_tag == b1_req.line[27:8];
      b1_busy[e]        = (line_match || victim_match) && b1_req.op != OP_REFILL;
      b1_ack[e]         = (line_match && copy[e].line_broadcast) ||
                          (victim_match && copy[e].victim_invalidate);
      b1_drop[e]        = victim_match || (line_match && copy[e].miss);
      b1_set_entries[e] = same_set;
      if (same_set) begin
        b1_live_ways[copy[e].way] = 1'b1;
      end
      if (b1_ack[e]) begin
        b1_ack_entry = 3'(e);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      b1_parked_lines[i] = slots[i].valid && slots[i].req.line == b1_req.line;
    end
    b1_same_line_parked = |b1_parked_lines;
  end

  // Victim: an invalid way, else one without sharers, else the fewest, never a
  // way named by a live entry. Counts of four and more rank alike, so that
  // the choice is a priority over six class masks in parallel with the compare.
  logic [2:0] b1_victim_way;
  logic [7:0] class_ways [6];
  logic [7:0] victim_ways;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      class_ways[c] = 8'd0;
    end
    for (int i = 0; i < 8; i++) begin
      if (!b1_live_ways[i]) begin
        if (!b1_row[i].valid) begin
          class_ways[0][i] = 1'b1;
        end else if (b1_row[i].count >= 9'd4) begin
          class_ways[5][i] = 1'b1;
        end else begin
          class_ways[1 + 32'(b1_row[i].count[1:0])][i] = 1'b1;
        end
      end
    end
    victim_ways = class_ways[5];
    for (int c = 4; c >= 0; c--) begin
      if (class_ways[c] != 8'd0) begin
        victim_ways = class_ways[c];
      end
    end
    b1_victim_way = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (victim_ways[i]) begin
        b1_victim_way = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  // Held until the next lookup reaches B1, because B3 writes back this row
  always_ff @(posedge clk) begin
    if (b1_valid) begin
      b2_req              <= b1_req;
      b2_tag_live         <= b1_tag_read;
      b2_row              <= b1_row;
      b2_hit              <= b1_hit;
      b2_way              <= (b1_req.op == OP_REFILL) ? b1_refill_way : b1_hit_way;
      b2_hits             <= b1_hits;
      b2_victim_way       <= b1_victim_way;
      for (int i = 0; i < 8; i++) begin
        b2_sharers[i]   <= b1_row[i].count != 9'd0;
        b2_saturated[i] <= b1_row[i].count == 9'h1ff;
        b2_code[i]      <= b1_row[i].code;
      end
      b2_busy             <= b1_busy & ~retire;
      b2_cleanup_ack      <= |b1_ack;
      b2_cleanup_entry    <= b1_ack_entry;
      b2_cleanup_drop     <= |b1_drop;
      b2_live_ways        <= b1_live_ways;
      b2_set_entries      <= b1_set_entries & ~retire;
      b2_same_line_parked <= b1_same_line_parked && !b1_replay;
      b2_parked_lines     <= b1_parked_lines;
      b2_replay           <= b1_replay;
      b2_slot             <= b1_slot;
      b2_missed           <= b1_missed;
      b2_refill_entry     <= b1_refill_entry;
      b2_line_reserved    <= b1_line_reserved;
      b2_answer_reserved  <= b1_answer_reserved;
    end
  end

  // --------------------------------------------------------------------------
  // B2 directory update
  // --------------------------------------------------------------------------

  directory_t hit_entry;
  directory_t victim_entry;
  directory_t new_entry;
  logic [2:0] victim_way;
  logic       hit_code;
  logic [33:0] victim_line;
  logic       hit_sharers;
  logic       hit_saturated;
  logic       blocked;
  logic       is_request;
  logic       do_read;
  logic       do_ll;
  logic       do_write;
  logic       do_alloc_write;
  logic       do_alloc_miss;
  logic       do_cleanup;
  logic       do_cleanup_ack;
  logic       do_park;
  logic [7:0] park_mask;
  logic       park_any;
  logic       park_token;
  logic       park_cleanup;
  logic       park_missed;
  logic       answer_now;
  logic [1:0] answer_status;
  logic       victim_read;
  logic       used_line;
  logic       used_answer;


  // Decisions use one-hot selects of per-way flags registered in B1, so that
  // the data macros' address and enables stay shallow.
  assign victim_way    = b2_victim_way;
  assign hit_entry     = b2_row[b2_way];
  assign victim_entry  = b2_row[victim_way];
  assign victim_line   = {b2_req.line[33:28], victim_entry.tag, b2_req.line[7:0]};
  assign hit_sharers   = |(b2_hits & b2_sharers);
  assign hit_code      = |(b2_hits & b2_code);
  assign hit_saturated = |(b2_hits & b2_saturated);
  assign is_request    = b2_req.op inside {OP_READ, OP_READ_INS, OP_WRITE, OP_LL, OP_SC};
  assign blocked       = (|b2_busy) || b2_same_line_parked;

  always_comb begin
    do_read        = 1'b0;
    do_ll          = 1'b0;
    do_write       = 1'b0;
    do_alloc_write = 1'b0;
    do_alloc_miss  = 1'b0;
    do_cleanup     = 1'b0;
    do_cleanup_ack = 1'b0;
    do_park        = 1'b0;
    park_mask      = b2_busy;
    park_any       = 1'b0;
    park_token     = 1'b0;
    park_cleanup   = 1'b0;
    park_missed    = b2_missed;
    answer_now     = 1'b0;
    answer_status  = STATUS_DONE;

    if (b2_valid) begin
      // A cleanup never waits, because a parked cleanup would hold up the
      // acknowledgments behind it. It answers a pending invalidation of its
      // line, is dropped for a line being fetched or a victim without one,
      // and else updates the row at once.
      if (b2_req.op == OP_CLEANUP) begin
        if (b2_cleanup_ack) begin
          do_cleanup_ack = 1'b1;
        end else if (b2_hit && !b2_cleanup_drop) begin
          do_cleanup = 1'b1;
        end
      end else if (is_request) begin
        if (blocked) begin
          do_park = 1'b1;
        end else if (b2_hit) begin
          // A read that would take the count past 511 waits for a cleanup of
          // its line, because a lost count would leave a copy without updates.
          if (b2_req.op inside {OP_READ, OP_READ_INS} && hit_saturated) begin
            do_park      = 1'b1;
            park_mask    = 8'd0;
            park_cleanup = 1'b1;
          end else if (b2_req.op inside {OP_READ, OP_READ_INS}) begin
            do_read = 1'b1;
          end else if (b2_req.op == OP_LL) begin
            do_ll      = 1'b1;
            answer_now = 1'b1;
          end else if (!hit_sharers) begin
            do_write   = 1'b1;
            answer_now = 1'b1;
          end else if (token_valid) begin
            do_write       = 1'b1;
            do_alloc_write = 1'b1;
          end else begin
            do_park    = 1'b1;
            park_mask  = 8'd0;
            park_token = 1'b1;
          end
        end else if (&b2_live_ways) begin
          do_park   = 1'b1;
          park_mask = b2_set_entries;
          park_any  = 1'b1;
        end else if (!token_valid) begin
          do_park    = 1'b1;
          park_mask  = 8'd0;
          park_token = 1'b1;
        end else begin
          do_alloc_miss = 1'b1;
          do_park       = 1'b1;
          park_mask     = 8'd1 << token_entry;
          park_missed   = 1'b1;
        end
      end else if (b2_req.op == OP_SC_FAIL) begin
        answer_now    = 1'b1;
        answer_status = STATUS_SC_FAIL;
      end else if (b2_req.op == OP_ERROR_ACK) begin
        answer_now    = 1'b1;
        answer_status = STATUS_ERROR;
      end
    end
  end

  assign victim_read = do_alloc_miss && victim_entry.valid && victim_entry.dirty;
  assign used_line   = do_read || victim_read || (b2_valid && b2_req.op == OP_ERROR_LINE);
  assign used_answer = answer_now;

  // New entry of the way in B2
  always_comb begin
    new_entry = hit_entry;
    if (b2_req.op == OP_REFILL) begin
      new_entry       = '0;
      new_entry.valid = 1'b1;
      new_entry.tag   = b2_req.line[27:8];
    end else if (do_read) begin
      new_entry = add_sharer(hit_entry, b2_req.srcid, b2_req.op == OP_READ_INS);
    end else if (do_write) begin
      new_entry.dirty = 1'b1;
      if (hit_sharers && hit_code) begin
        new_entry.count    = 9'd0;
        new_entry.code     = 1'b0;
        new_entry.pointers = 32'd0;
      end
    end else if (do_cleanup) begin
      new_entry = remove_sharer(hit_entry, b2_req.srcid);
    end
  end

  // Data access 1
  logic                      access1;
  logic [2:0]                access1_way;
  logic                      access1_beat;
  logic [$clog2(MACROS)-1:0] access1_macro;
  logic [7:0]                access1_address;
  logic                      b2_refill;
  logic                      b2_group;

  assign b2_refill       = b2_valid && b2_req.op == OP_REFILL;
  assign b2_group        = ((GROUPS > 1) && b2_req.line[7]);
  assign access1         = b2_refill || do_read || do_ll || do_write || victim_read;
  // The address depends on registered state only; the decision drives the
  // enables alone.
  assign access1_way     = (b2_hit || b2_refill) ? b2_way : victim_way;
  assign access1_beat    = b2_hit && b2_req.op inside {OP_LL, OP_WRITE, OP_SC} && b2_req.word[2];
  assign access1_macro   = $clog2(MACROS)'({b2_group, access1_way[2:1]});
  assign access1_address = {b2_req.line[BANK_BITS +: 6], access1_way[0], access1_beat};

  // --------------------------------------------------------------------------
  // Allocation, token and transaction copy
  // --------------------------------------------------------------------------

  alloc_t alloc_next;

  always_comb begin
    alloc_next       = '0;
    alloc_next.entry = token_entry;
    alloc_next.line  = b2_req.line;
    alloc_next.srcid = b2_req.srcid;
    alloc_next.tid   = b2_req.tid;
    if (do_alloc_miss) begin
      alloc_next.miss         = 1'b1;
      alloc_next.way          = victim_way;
      alloc_next.victim_line  = victim_line;
      alloc_next.victim_dirty = victim_read;
      alloc_next.coh_valid    = victim_entry.valid && victim_entry.count != 9'd0;
      alloc_next.coh_kind     = victim_entry.code ? KIND_BROADCAST : KIND_INVALIDATE;
      alloc_next.coh_count    = victim_entry.count[2:0];
      alloc_next.pointers     = victim_entry.pointers;
      alloc_next.acks         = (victim_entry.valid) ? victim_entry.count : 9'd0;
      alloc_next.coh_addr     = {victim_line, 3'd0};
    end else begin
      alloc_next.way       = b2_way;
      alloc_next.coh_valid = 1'b1;
      alloc_next.coh_kind  = hit_entry.code ? KIND_BROADCAST : KIND_UPDATE;
      alloc_next.coh_count = hit_entry.count[2:0];
      alloc_next.pointers  = hit_entry.pointers;
      alloc_next.acks      = hit_entry.count;
      if (!hit_entry.code) begin
        alloc_next.coh_addr = {b2_req.line, b2_req.word};
        alloc_next.coh_data = b2_req.data;
        alloc_next.coh_be   = b2_req.be;
      end else begin
        alloc_next.coh_addr = {b2_req.line, 3'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
      token_take  <= 1'b0;
    end else begin
      if (do_alloc_miss || do_alloc_write) begin
        alloc_valid <= 1'b1;
      end else if (alloc_take) begin
        alloc_valid <= 1'b0;
      end
      token_take <= do_alloc_miss || do_alloc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (do_alloc_miss || do_alloc_write) begin
      alloc <= alloc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_live <= 8'd0;
    end else begin
      copy_live <= copy_live & ~retire;
      if (do_alloc_miss || do_alloc_write) begin
        copy_live[token_entry] <= 1'b1;
      end
    end
  end

  copy_t copy_in;

  always_comb begin
    copy_in                   = '0;
    copy_in.miss              = !b2_hit;
    copy_in.line              = b2_req.line;
    copy_in.way               = b2_hit ? b2_way : victim_way;
    copy_in.victim_valid      = !b2_hit && victim_entry.valid;
    copy_in.victim_tag        = victim_entry.tag;
    copy_in.line_broadcast    = b2_hit && hit_code;
    copy_in.victim_invalidate = !b2_hit && victim_entry.valid && victim_entry.count != 9'd0;
  end

  // The allocation decision only enables the gate of one copy entry
  for (genvar e = 0; e < 8; e++) begin : g_copy
    logic  copy_clk;
    copy_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((do_alloc_miss || do_alloc_write) && token_entry == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      stored <= copy_in;
    end

    assign copy[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Wait buffer
  // --------------------------------------------------------------------------

  slot_t      slots_next [DEPTH];
  logic [1:0] slots_tail;

  assign b2_remove      = b2_valid && b2_replay && !do_park;
  assign b2_remove_slot = b2_slot;

  always_comb begin
    slot_t updated [DEPTH];
    slot_t fresh;

    slots_tail = 2'd0;
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (slots[i].valid) begin
        slots_tail = 2'(i + 1);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      updated[i] = slots[i];
      if (slots[i].any && (slots[i].mask & retire) != 8'd0) begin
        updated[i].mask = 8'd0;
      end else begin
        updated[i].mask = slots[i].mask & ~retire;
      end
    end

    if (sel_replay) begin
      updated[replay_slot].inflight = 1'b1;
    end

    // A cleanup frees the reads that wait on its line's count. The slot match
    // is taken in B1, and no slot moves before B2 because B2 is empty then.
    if (b2_valid && b2_req.op == OP_CLEANUP) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (b2_parked_lines[i]) begin
          updated[i].need_cleanup = 1'b0;
        end
      end
    end

    fresh              = '0;
    fresh.valid        = 1'b1;
    fresh.missed       = park_missed;
    fresh.any          = park_any;
    fresh.need_token   = park_token;
    fresh.need_cleanup = park_cleanup;
    fresh.req          = b2_req;
    if (park_any && (park_mask & retire) != 8'd0) begin
      fresh.mask = 8'd0;
    end else begin
      fresh.mask = park_mask & ~retire;
    end

    if (do_park && b2_replay) begin
      updated[b2_slot] = fresh;
    end else if (do_park) begin
      updated[slots_tail] = fresh;
    end

    for (int i = 0; i < DEPTH; i++) begin
      if (b2_remove && i >= b2_slot) begin
        if (i + 1 < DEPTH) begin
          slots_next[i] = updated[(i + 1) % DEPTH];
        end else begin
          slots_next[i]       = updated[i];
          slots_next[i].valid = 1'b0;
        end
      end else begin
        slots_next[i] = updated[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        slots[i].valid <= 1'b0;
      end else begin
        slots[i] <= slots_next[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // B2 to B3
  // --------------------------------------------------------------------------

  data_kind_t b3_kind_next;

  always_comb begin
    b3_kind_next = DATA_NONE;
    if (b2_refill) begin
      b3_kind_next = DATA_REFILL;
    end else if (do_read) begin
      b3_kind_next = DATA_READ;
    end else if (victim_read) begin
      b3_kind_next = DATA_VICTIM;
    end else if (do_write) begin
      b3_kind_next = DATA_MERGE;
    end else if (do_ll) begin
      b3_kind_next = DATA_LL;
    end else if (b2_valid && b2_req.op == OP_ERROR_LINE) begin
      b3_kind_next = DATA_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_tag_write    <= 1'b0;
      b3_kind         <= DATA_NONE;
      b3_answer       <= 1'b0;
      refill_done     <= 1'b0;
      cleanup_ack     <= 1'b0;
      event_read_hit  <= 1'b0;
      event_read_miss <= 1'b0;
      event_write     <= 1'b0;
    end else begin
      b3_tag_write    <= b2_valid && b2_tag_live;
      b3_kind         <= b3_kind_next;
      b3_answer       <= answer_now;
      refill_done     <= b3_kind == DATA_REFILL;
      cleanup_ack     <= do_cleanup_ack;
      event_read_hit  <= do_read && !b2_missed;
      event_read_miss <= do_alloc_miss && !b2_missed && b2_req.op inside {OP_READ, OP_READ_INS};
      event_write     <= do_write;
    end
  end

  always_ff @(posedge clk) begin
    b3_entry          <= new_entry;
    b3_way            <= b2_way;
    b3_row            <= b2_req.line[BANK_BITS +: 6];
    b3_group          <= b2_group;
    b3_macro          <= access1_macro;
    b3_address        <= access1_address[7:1];
    b3_beat           <= access1_beat;
    b3_word           <= b2_req.word[1:0];
    b3_half           <= b2_req.half;
    b3_data           <= b2_req.data;
    b3_be             <= b2_req.be;
    b3_key            <= b2_req.data[63:32];
    b3_status         <= answer_status;
    b3_srcid          <= b2_req.srcid;
    b3_tid            <= b2_req.tid;
    b3_entry_id       <= (b2_refill) ? b2_refill_entry : token_entry;
    cleanup_ack_entry <= b2_cleanup_entry;
  end

  assign refill_done_entry = b4_entry_id;

  // --------------------------------------------------------------------------
  // Data macros
  // --------------------------------------------------------------------------

  logic [255:0] data_rdata [MACROS];
  logic [255:0] b3_read;
  logic [255:0] b4_read;
  logic [255:0] merged;
  logic [255:0] data_wdata;
  logic         access2;
  logic         access2_write;
  logic         access2_beat;

  assign b3_read = data_rdata[b3_macro];
  assign b4_read = data_rdata[b4_macro];

  // Partial write: the row read at B2 comes back merged with the word
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (b / 8 == 32'(b3_word) && b3_be[b % 8]) begin
        merged[b*8 +: 8] = b3_data[(b % 8)*8 +: 8];
      end else begin
        merged[b*8 +: 8] = b3_read[b*8 +: 8];
      end
    end
  end

  assign access2       = b3_kind inside {DATA_READ, DATA_VICTIM, DATA_MERGE, DATA_REFILL};
  assign access2_write = b3_kind inside {DATA_MERGE, DATA_REFILL};
  assign access2_beat  = (b3_kind == DATA_MERGE) ? b3_beat : 1'b1;
  assign data_wdata    = (b3_kind == DATA_MERGE) ? merged : refill_beat;

  for (genvar m = 0; m < MACROS; m++) begin : g_data
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign ce   = (access1 && access1_macro == m) || (access2 && b3_macro == m);
    assign we   = b2_refill || access2_write;
    assign addr = access2 ? {b3_address, access2_beat} : access1_address;

    data_sram u_data (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (data_wdata),
      .rdata (data_rdata[m])
    );
  end

  // --------------------------------------------------------------------------
  // B3 to B4
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      b4_fifo <= 1'b0;
    end else begin
      b4_fifo <= b3_kind inside {DATA_READ, DATA_VICTIM, DATA_ERROR};
    end
  end

  always_ff @(posedge clk) begin
    b4_zero     <= b3_kind == DATA_ERROR;
    b4_victim   <= b3_kind == DATA_VICTIM;
    b4_macro    <= b3_macro;
    b4_srcid    <= b3_srcid;
    b4_tid      <= b3_tid;
    b4_entry_id <= b3_entry_id;
  end

  // --------------------------------------------------------------------------
  // Response FIFO
  // --------------------------------------------------------------------------

  logic  fifo_write;
  beat_t fifo_in;
  beat_t fifo_view [FIFO_BEATS];
  logic [BEAT_BITS-1:0]        fifo_write_ptr;
  logic [BEAT_BITS-1:0]        fifo_read_ptr;
  logic [LINE_CREDIT_BITS-1:0] fifo_count;

  // Beat 0 comes from B3 and beat 1 from B4, never in the same cycle
  always_comb begin
    fifo_in = '0;
    if (b4_fifo) begin
      fifo_in.data   = b4_zero ? 256'd0 : b4_read;
      fifo_in.last   = 1'b1;
      fifo_in.error  = b4_zero;
      fifo_in.victim = b4_victim;
      fifo_in.entry  = b4_entry_id;
      fifo_in.srcid  = b4_srcid;
      fifo_in.tid    = b4_tid;
    end else begin
      fifo_in.data   = (b3_kind == DATA_ERROR) ? 256'd0 : b3_read;
      fifo_in.error  = b3_kind == DATA_ERROR;
      fifo_in.victim = b3_kind == DATA_VICTIM;
      fifo_in.entry  = b3_entry_id;
      fifo_in.srcid  = b3_srcid;
      fifo_in.tid    = b3_tid;
    end
  end

  assign fifo_write = b4_fifo || b3_kind inside {DATA_READ, DATA_VICTIM, DATA_ERROR};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
    end else begin
      if (fifo_write) begin
        fifo_write_ptr <= (fifo_write_ptr == BEAT_BITS'(FIFO_BEATS - 1)) ? '0 :
                          fifo_write_ptr + 1'b1;
      end
      if (beat_pop) begin
        fifo_read_ptr <= (fifo_read_ptr == BEAT_BITS'(FIFO_BEATS - 1)) ? '0 :
                         fifo_read_ptr + 1'b1;
      end
      fifo_count <= fifo_count + LINE_CREDIT_BITS'(fifo_write) - LINE_CREDIT_BITS'(beat_pop);
    end
  end

  for (genvar i = 0; i < FIFO_BEATS; i++) begin : g_fifo
    logic  entry_clk;
    beat_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && fifo_write_ptr == BEAT_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= fifo_in;
    end

    assign fifo_view[i] = stored;
  end

  assign beat_valid = fifo_count != '0;
  assign beat       = fifo_view[fifo_read_ptr];

  // --------------------------------------------------------------------------
  // Answer FIFO
  // --------------------------------------------------------------------------

  answer_t                       answer_in;
  answer_t                       answer_mem [ANSWERS];
  logic [ANSWER_BITS-1:0]        answer_write_ptr;
  logic [ANSWER_BITS-1:0]        answer_read_ptr;
  logic [ANSWER_CREDIT_BITS-1:0] answer_count;

  always_comb begin
    answer_in        = '0;
    answer_in.srcid  = b3_srcid;
    answer_in.tid    = b3_tid;
    answer_in.status = b3_status;
    if (b3_kind == DATA_LL) begin
      answer_in.data = {b3_key, b3_read[{b3_word, b3_half}*32 +: 32]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_write_ptr <= '0;
      answer_read_ptr  <= '0;
      answer_count     <= '0;
    end else begin
      if (b3_answer) begin
        answer_write_ptr <= (answer_write_ptr == ANSWER_BITS'(ANSWERS - 1)) ? '0 :
                            answer_write_ptr + 1'b1;
      end
      if (answer_pop) begin
        answer_read_ptr <= (answer_read_ptr == ANSWER_BITS'(ANSWERS - 1)) ? '0 :
                           answer_read_ptr + 1'b1;
      end
      answer_count <= answer_count + ANSWER_CREDIT_BITS'(b3_answer) -
                      ANSWER_CREDIT_BITS'(answer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (b3_answer) begin
      answer_mem[answer_write_ptr] <= answer_in;
    end
  end

  assign answer_valid = answer_count != '0;
  assign answer       = answer_mem[answer_read_ptr];

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic line_return;
  logic answer_return;

  assign line_return   = b2_valid && b2_line_reserved && !used_line;
  assign answer_return = b2_valid && b2_answer_reserved && !used_answer;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_credits   <= LINE_CREDIT_BITS'(FIFO_BEATS);
      answer_credits <= ANSWER_CREDIT_BITS'(ANSWERS);
    end else begin
      line_credits   <= line_credits - (b0_line_reserve ? LINE_CREDIT_BITS'(2) : '0) +
                        (line_return ? LINE_CREDIT_BITS'(2) : '0) + LINE_CREDIT_BITS'(beat_pop);
      answer_credits <= answer_credits - ANSWER_CREDIT_BITS'(b0_answer_reserve) +
                        ANSWER_CREDIT_BITS'(answer_return) + ANSWER_CREDIT_BITS'(answer_pop);
    end
  end

endmodule
