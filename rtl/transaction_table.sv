// ============================================================================
// transaction_table.sv : miss, eviction and write transactions
// ============================================================================

module transaction_table
  import memcache_pkg::*;
#(
  parameter int BANKS = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   apb_reset,
  output logic                   epoch,

  output logic [BANKS-1:0]       token_valid,
  output logic [BANKS-1:0][2:0]  token_entry,
  input  logic [BANKS-1:0]       token_take,

  input  logic [BANKS-1:0]       alloc_valid,
  input  alloc_t [BANKS-1:0]     alloc,
  output logic [BANKS-1:0]       alloc_take,

  output logic                   job_valid,
  output coherence_job_t         job,
  input  logic                   job_sent,
  input  logic [2:0]             job_sent_entry,

  input  logic                   ack_valid,
  input  logic [3:0]             ack_tid,
  input  logic [BANKS-1:0]       cleanup_ack,
  input  logic [BANKS-1:0][2:0]  cleanup_ack_entry,

  output logic                   command_valid,
  input  logic                   command_ready,
  output logic [2:0]             command_entry,
  output logic                   command_write_back,
  output logic [33:0]            command_victim_line,
  output logic [33:0]            command_line,
  input  logic [7:0]             victim_beat,
  input  logic                   fill_done,
  input  logic [2:0]             fill_entry,
  output logic [7:0]             expect_fill,

  output logic [BANKS-1:0]       refill_valid,
  output logic [2:0]             refill_entry,
  output logic [33:0]            refill_line,
  output logic [2:0]             refill_way,
  input  logic [BANKS-1:0]       refill_accept,
  input  logic [BANKS-1:0]       refill_done,
  input  logic [BANKS-1:0][2:0]  refill_done_entry,

  output logic                   answer_valid,
  output answer_t                answer,
  input  logic                   answer_pop,

  output logic [7:0]             retire,
  output logic [3:0]             live_count
);

  localparam int BANK_BITS = $clog2(BANKS);

  typedef enum logic [1:0] {
    REFILL_IDLE,
    REFILL_PRESENT,
    REFILL_HOLD
  } refill_state_t;

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  logic rst_q;

  // The epoch flips when the core reset is released, and starts at 0 when the
  // APB reset is also held, as at power-up.
  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (rst_q && !rst) begin
      epoch <= apb_reset ? 1'b0 : ~epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [7:0]           live;
  logic [7:0]           reserved;
  logic [7:0]           command_done;
  logic [7:0]           filled;
  logic [7:0]           refilling;
  logic [7:0]           sent;
  logic [1:0]           victim_beats [8];
  logic [8:0]           ack_count [8];
  logic [BANK_BITS-1:0] entry_bank [8];
  logic [7:0]           miss;
  logic [7:0]           write_back;
  logic [7:0]           update;
  logic [8:0]           ack_expected [8];
  logic [33:0]          entry_line [8];
  logic [33:0]          entry_victim [8];
  logic [2:0]           entry_way [8];
  logic [7:0]           entry_srcid [8];
  logic [3:0]           entry_tid [8];

  logic [7:0]           coherence_done;
  logic [7:0]           retire_now;
  logic [7:0]           port_acks;
  logic [7:0]           bank_acks;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      coherence_done[e] = sent[e] && ack_count[e] == ack_expected[e];
      expect_fill[e]    = live[e] && miss[e] && !filled[e];
    end
  end

  // --------------------------------------------------------------------------
  // Token grant, one per cycle
  // --------------------------------------------------------------------------

  logic [BANK_BITS-1:0] grant_pointer;
  logic                 grant;
  logic [BANK_BITS-1:0] grant_bank;
  logic [2:0]           grant_entry;
  logic                 free_any;

  always_comb begin
    free_any    = 1'b0;
    grant_entry = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (!live[e] && !reserved[e]) begin
        free_any    = 1'b1;
        grant_entry = 3'(e);
      end
    end
    grant      = 1'b0;
    grant_bank = grant_pointer;
    for (int k = BANKS - 1; k >= 0; k--) begin
      logic [BANK_BITS-1:0] b;
      b = grant_pointer + BANK_BITS'(k);
      if (!token_valid[b] && !alloc_valid[b] && free_any) begin
        grant      = 1'b1;
        grant_bank = b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid   <= '0;
      grant_pointer <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (token_take[b]) begin
          token_valid[b] <= 1'b0;
        end
      end
      if (grant) begin
        token_valid[grant_bank] <= 1'b1;
        grant_pointer           <= grant_bank + BANK_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      token_entry[grant_bank] <= grant_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation, one bank per cycle
  // --------------------------------------------------------------------------

  logic [BANK_BITS-1:0] alloc_pointer;
  logic                 alloc_any;
  logic [BANK_BITS-1:0] alloc_bank;
  alloc_t               taken;
  logic                 alloc_held;
  alloc_t               held;

  always_comb begin
    alloc_any  = 1'b0;
    alloc_bank = alloc_pointer;
    for (int k = BANKS - 1; k >= 0; k--) begin
      logic [BANK_BITS-1:0] b;
      b = alloc_pointer + BANK_BITS'(k);
      if (alloc_valid[b]) begin
        alloc_any  = 1'b1;
        alloc_bank = b;
      end
    end
    alloc_take = '0;
    if (alloc_any) begin
      alloc_take[alloc_bank] = 1'b1;
    end
    taken = alloc[alloc_bank];
  end

  // The allocation taken from a bank is registered before it reaches the
  // entries, so that the bank select does not drive every entry's enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= '0;
      alloc_held    <= 1'b0;
    end else begin
      if (alloc_any) begin
        alloc_pointer <= alloc_bank + BANK_BITS'(1);
      end
      alloc_held <= alloc_any;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_any) begin
      held <= taken;
    end
  end

  assign job_valid    = alloc_held && held.coh_valid;
  assign job.entry    = held.entry;
  assign job.kind     = held.coh_kind;
  assign job.count    = held.coh_count;
  assign job.pointers = held.pointers;
  assign job.addr     = held.coh_addr;
  assign job.data     = held.coh_data;
  assign job.be       = held.coh_be;

  // --------------------------------------------------------------------------
  // External-memory commands
  // --------------------------------------------------------------------------

  logic [7:0] command_ready_entries;

  always_comb begin
    command_valid = 1'b0;
    command_entry = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      command_ready_entries[e] = live[e] && miss[e] && !command_done[e] &&
                                 (!write_back[e] || victim_beats[e] == 2'd2);
      if (command_ready_entries[e]) begin
        command_valid = 1'b1;
        command_entry = 3'(e);
      end
    end
    command_write_back  = write_back[command_entry];
    command_victim_line = entry_victim[command_entry];
    command_line        = entry_line[command_entry];
  end

  // --------------------------------------------------------------------------
  // Refill
  // --------------------------------------------------------------------------

  refill_state_t refill_state;
  logic [7:0]    refill_ready;
  logic          refill_any;
  logic [2:0]    refill_pick;

  always_comb begin
    refill_any  = 1'b0;
    refill_pick = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      refill_ready[e] = live[e] && miss[e] && filled[e] && !refilling[e] && coherence_done[e];
      if (refill_ready[e]) begin
        refill_any  = 1'b1;
        refill_pick = 3'(e);
      end
    end
  end

  // The entry stays on refill_entry for the cycle after the accept, while the
  // external port reads the two beats from its buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_state <= REFILL_IDLE;
      refill_valid <= '0;
    end else begin
      case (refill_state)
        REFILL_IDLE: begin
          if (refill_any) begin
            refill_state                           <= REFILL_PRESENT;
            refill_valid[entry_bank[refill_pick]] <= 1'b1;
          end
        end
        REFILL_PRESENT: begin
          if (|refill_accept) begin
            refill_state <= REFILL_HOLD;
            refill_valid <= '0;
          end
        end
        default: begin
          refill_state <= REFILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (refill_state == REFILL_IDLE) begin
      refill_entry <= refill_pick;
      refill_line  <= entry_line[refill_pick];
      refill_way   <= entry_way[refill_pick];
    end
  end

  // --------------------------------------------------------------------------
  // Write answers and retirement
  // --------------------------------------------------------------------------

  logic       answer_any;
  logic [2:0] answer_pick;

  always_comb begin
    answer_any  = 1'b0;
    answer_pick = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (live[e] && !miss[e] && coherence_done[e]) begin
        answer_any  = 1'b1;
        answer_pick = 3'(e);
      end
    end
    retire_now = 8'd0;
    if (answer_any && (!answer_valid || answer_pop)) begin
      retire_now[answer_pick] = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (refill_done[b]) begin
        retire_now[refill_done_entry[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      retire       <= 8'd0;
    end else begin
      retire <= retire_now;
      if (answer_any && (!answer_valid || answer_pop)) begin
        answer_valid <= 1'b1;
      end else if (answer_pop) begin
        answer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_any && (!answer_valid || answer_pop)) begin
      answer        <= '0;
      answer.srcid  <= entry_srcid[answer_pick];
      answer.tid    <= entry_tid[answer_pick];
      answer.status <= STATUS_DONE;
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  // Acknowledgments and cleanups are sorted by entry into registers before
  // they are counted. Acknowledgments count only for an entry that sent
  // updates, and cleanups only for an invalidation, as matched in the bank.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (rst) begin
        port_acks[e] <= 1'b0;
        bank_acks[e] <= 1'b0;
      end else begin
        port_acks[e] <= live[e] && update[e] && ack_valid && ack_tid[3] == epoch &&
                        ack_tid[2:0] == 3'(e);
        bank_acks[e] <= (live[e] || reserved[e]) && cleanup_ack[entry_bank[e]] &&
                        cleanup_ack_entry[entry_bank[e]] == 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      logic acks_in;
      // An entry waits for acknowledgments or for cleanups, never for both
      acks_in = port_acks[e] || bank_acks[e];
      if (rst) begin
        live[e]     <= 1'b0;
        reserved[e] <= 1'b0;
      end else begin
        // Acknowledgments and victim beats can arrive before the allocation
        // is taken from its bank, so their counts start at the grant.
        if (grant && grant_entry == 3'(e)) begin
          reserved[e]     <= 1'b1;
          entry_bank[e]   <= grant_bank;
          ack_count[e]    <= 9'd0;
          victim_beats[e] <= 2'd0;
        end else if (live[e] || reserved[e]) begin
          ack_count[e] <= ack_count[e] + 9'(acks_in);
          if (victim_beat[e]) begin
            victim_beats[e] <= victim_beats[e] + 2'd1;
          end
        end

        if (alloc_held && held.entry == 3'(e)) begin
          live[e]         <= 1'b1;
          reserved[e]     <= 1'b0;
          command_done[e] <= !held.miss;
          filled[e]       <= 1'b0;
          refilling[e]    <= 1'b0;
          sent[e]         <= !held.coh_valid;
        end else begin
          if (retire_now[e]) begin
            live[e] <= 1'b0;
          end
          if (job_sent && job_sent_entry == 3'(e)) begin
            sent[e] <= 1'b1;
          end
          if (command_valid && command_ready && command_entry == 3'(e)) begin
            command_done[e] <= 1'b1;
          end
          if (fill_done && fill_entry == 3'(e)) begin
            filled[e] <= 1'b1;
          end
          if (refill_state == REFILL_IDLE && refill_any && refill_pick == 3'(e)) begin
            refilling[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Fields fixed for the life of an entry, loaded through a gate
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic        stored_miss;
    logic        stored_write_back;
    logic        stored_update;
    logic [8:0]  stored_acks;
    logic [33:0] stored_line;
    logic [33:0] stored_victim;
    logic [2:0]  stored_way;
    logic [7:0]  stored_srcid;
    logic [3:0]  stored_tid;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_held && held.entry == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_miss       <= held.miss;
      stored_write_back <= held.victim_dirty;
      stored_update     <= !held.miss && held.coh_valid && held.coh_kind == KIND_UPDATE;
      stored_acks       <= held.acks;
      stored_line       <= held.line;
      stored_victim     <= held.victim_line;
      stored_way        <= held.way;
      stored_srcid      <= held.srcid;
      stored_tid        <= held.tid;
    end

    assign miss[e]         = stored_miss;
    assign write_back[e]   = stored_write_back;
    assign update[e]       = stored_update;
    assign ack_expected[e] = stored_acks;
    assign entry_line[e]   = stored_line;
    assign entry_victim[e] = stored_victim;
    assign entry_way[e]    = stored_way;
    assign entry_srcid[e]  = stored_srcid;
    assign entry_tid[e]    = stored_tid;
  end

  always_comb begin
    live_count = 4'd0;
    for (int e = 0; e < 8; e++) begin
      live_count = live_count + 4'(live[e]);
    end
  end

endmodule
