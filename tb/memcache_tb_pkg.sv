// ============================================================================
// memcache_tb_pkg.sv : L1 agents, external memory and scoreboard
// ============================================================================

`timescale 1ns/1ps

package memcache_tb_pkg;

  import memcache_model_pkg::*;

  localparam int L1S       = 8;
  localparam int SWEEP_MAX = 80;
  localparam int SWEEP_MIN = 64;

  localparam bit [1:0] KIND_UPDATE     = 2'd0;
  localparam bit [1:0] KIND_INVALIDATE = 2'd1;
  localparam bit [1:0] KIND_BROADCAST  = 2'd2;

  function automatic bit [7:0] srcid_of(int l1);
    return (l1 == L1S - 1) ? 8'hD6 : 8'(l1 + 1);
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  // one coherence message seen on coh_
  class coh_record;
    int        id = 0;
    bit [1:0]  kind = '0;
    bit [7:0]  dest = '0;
    bit [33:0] line = '0;
    bit [3:0]  tid = '0;
    bit [2:0]  word = '0;
    bit [63:0] data = '0;
    bit [7:0]  be = '0;
    int        acks_expected = 0;
    int        acks_received = 0;
    longint    cycle = 0;
  endclass

  // one write or successful SC, from acceptance to its answer
  class write_record;
    int        id = 0;
    int        l1 = 0;
    bit [3:0]  tid = '0;
    bit [33:0] line = '0;
    bit [2:0]  word = '0;
    bit [7:0]  be = '0;
    bit [63:0] data = '0;
    coh_record messages[$];
    bit        answered = 0;
  endclass

  // coherence traffic that the directory shadow predicts for one write
  class expectation;
    write_record write;
    bit          broadcast = 0;
    int          dests[$];
    int          minimum = 0;
    int          seen = 0;
  endclass

  class request_record;
    int          id = 0;
    int          l1 = 0;
    bit [2:0]    command = '0;
    bit [39:0]   address = '0;
    bit [63:0]   data = '0;
    bit [7:0]    be = '0;
    bit [3:0]    tid = '0;
    longint      accept_cycle = 0;
    longint      first_beat_cycle = 0;
    longint      answer_cycle = 0;
    bit          accepted = 0;
    bit          answered = 0;
    answer_t     answer;
    write_record write;
  endclass

  // acknowledgment or cleanup waiting in the network
  class ack_item;
    bit        cleanup = 0;
    bit [3:0]  tid = '0;
    bit [33:0] line = '0;
    longint    due = 0;
    bit        stale = 0;
    coh_record message;
  endclass

  // what the directory of one line must hold, as far as the bench knows
  class shadow_line;
    bit         exact = 1;
    int         listings[$];
    int         pending[$];
    bit         code = 0;
    bit         code_may = 0;
    expectation expected[$];
    int         eviction_dests[$];
    bit [3:0]   eviction_tid = '0;
    int         answering[$];
  endclass

  // ==========================================================================
  // L1 agent
  // ==========================================================================

  class l1_agent;
    int         index = 0;
    bit [7:0]   srcid = '0;
    bit [511:0] copies  [bit [33:0]];
    bit         reading [bit [33:0]];
    bit [31:0]  keys    [bit [33:0]];
    bit         tid_busy[16] = '{default: 0};
    ack_item    network[$];

    // messages and line answers that the networks hold back for a test
    bit         hold_messages = 0;
    bit [33:0]  hold_messages_line = '0;
    coh_record  held_messages[$];
    bit         hold_answers = 0;
    bit [33:0]  hold_answers_line = '0;
    bit [33:0]  held_lines[$];
    bit [511:0] held_data[$];
    bit         hold_acks = 0;

    // coh_ack_ transfers of this L1
    longint     ack_cycle = 0;
    longint     cleanup_cycle = 0;
    int         cleanups_taken = 0;

    function new(int index, bit [7:0] source);
      this.index = index;
      srcid = source;
      for (int t = 0; t < 16; t++)
        tid_busy[t] = 0;
    endfunction

    function int free_tid();
      int choices[$];
      for (int t = 0; t < 16; t++)
        if (!tid_busy[t])
          choices.push_back(t);
      if (choices.size() == 0)
        return -1;
      return choices[$urandom_range(choices.size() - 1)];
    endfunction

    function bit can_read(bit [33:0] line);
      return !copies.exists(line) && !reading.exists(line);
    endfunction
  endclass

  // ==========================================================================
  // External memory
  // ==========================================================================

  class external_read;
    bit [3:0]   tid = '0;
    bit [33:0]  line = '0;
    bit [511:0] data = '0;
    bit         waiting = 0;
    longint     due = 0;
    bit         stale = 0;
  endclass

  class external_memory;
    bit [511:0]   lines [bit [33:0]];
    external_read reads[$];
    external_read sending;
    int           beat = 0;
    bit           writing = 0;
    bit [33:0]    write_line = '0;
    bit [3:0]     write_tid = '0;
    bit [255:0]   write_beat0 = '0;
    int           delay_min = 4;
    int           delay_spread = 30;
    int           read_count = 0;
    int           write_back_count = 0;

    function bit [511:0] line_data(bit [33:0] line);
      if (lines.exists(line))
        return lines[line];
      return initial_line(line);
    endfunction

    function bit idle();
      return reads.size() == 0 && sending == null && !writing;
    endfunction
  endclass

  // ==========================================================================
  // Environment
  // ==========================================================================

  class memcache_env;

    memcache_model  model;
    l1_agent        l1[];
    external_memory external;
    shadow_line     shadow [bit [33:0]];
    request_record  outstanding [int];
    write_record    open_writes [bit [33:0]][$];
    request_record  queue[$];
    request_record  by_id [int];

    bit [5:0]  segment = '0;
    int        banks = 2;
    longint    cycle = 0;
    int        errors = 0;
    int        next_id = 0;
    bit        epoch = 0;
    bit        powered_up = 0;
    bit        verbose = 0;

    // ------------------------------------------------------------------------
    // Pins: sampled outputs of the design, and the values driven into it
    // ------------------------------------------------------------------------

    logic         rst_n = 0;
    logic         req_ready = 0;
    logic         rsp_valid = 0;
    logic [255:0] rsp_data = '0;
    logic         rsp_last = 0;
    logic [7:0]   rsp_srcid = '0;
    logic [3:0]   rsp_tid = '0;
    logic         rsp_error = 0;
    logic         rsp_ack_valid = 0;
    logic [63:0]  rsp_ack_data = '0;
    logic [7:0]   rsp_ack_srcid = '0;
    logic [3:0]   rsp_ack_tid = '0;
    logic [1:0]   rsp_ack_status = '0;
    logic         coh_valid = 0;
    logic [1:0]   coh_kind = '0;
    logic [7:0]   coh_dest = '0;
    logic [39:3]  coh_addr = '0;
    logic [63:0]  coh_data = '0;
    logic [7:0]   coh_be = '0;
    logic [3:0]   coh_tid = '0;
    logic         coh_ack_ready = 0;
    logic         ext_req_valid = 0;
    logic         ext_req_write = 0;
    logic [39:6]  ext_req_addr = '0;
    logic [255:0] ext_req_data = '0;
    logic         ext_req_last = 0;
    logic [3:0]   ext_req_tid = '0;
    logic         ext_rsp_ready = 0;

    bit           drive_req_valid = 0;
    bit [39:0]    drive_req_addr = '0;
    bit [63:0]    drive_req_data = '0;
    bit [7:0]     drive_req_be = '0;
    bit [2:0]     drive_req_cmd = '0;
    bit [7:0]     drive_req_srcid = '0;
    bit [3:0]     drive_req_tid = '0;
    bit           drive_rsp_ready = 0;
    bit           drive_rsp_ack_ready = 0;
    bit           drive_coh_ready = 0;
    bit           drive_coh_ack_valid = 0;
    bit           drive_coh_ack_kind = 0;
    bit [3:0]     drive_coh_ack_tid = '0;
    bit [7:0]     drive_coh_ack_srcid = '0;
    bit [39:6]    drive_coh_ack_addr = '0;
    bit           drive_ext_req_ready = 0;
    bit           drive_ext_rsp_valid = 0;
    bit [255:0]   drive_ext_rsp_data = '0;
    bit           drive_ext_rsp_last = 0;
    bit [3:0]     drive_ext_rsp_tid = '0;

    request_record presenting;
    ack_item       ack_presenting;
    int            ack_presenting_l1 = 0;

    // ------------------------------------------------------------------------
    // Knobs set by the tests
    // ------------------------------------------------------------------------

    int  rsp_ready_percent     = 100;
    int  rsp_ack_ready_percent = 100;
    int  coh_ready_percent     = 100;
    int  ext_req_ready_percent = 100;
    int  req_gap_percent       = 0;
    int  ack_delay_max         = 0;
    bit  hold_rsp_ready_low = 0;
    bit  hold_rsp_ack_ready_low = 0;
    bit  hold_coh_ready_low = 0;
    bit  hold_ext_rsp = 0;

    // random traffic
    bit          traffic = 0;
    int          traffic_percent = 60;
    bit [39:0]   pool[$];
    bit [39:0]   code_pool[$];
    bit [39:0]   lock_pool[$];
    int          weight_read = 40;
    int          weight_write = 35;
    int          weight_ll = 8;
    int          weight_sc = 8;
    int          weight_error = 2;
    int          evict_percent = 0;
    int          max_copies = 24;

    // ------------------------------------------------------------------------
    // State of the checks
    // ------------------------------------------------------------------------

    bit           judging = 0;
    bit           powered_up_once = 0;
    int           reset_edges = 0;
    longint       release_cycle = 0;
    bit           released = 0;
    bit           sweep_ended = 0;
    bit           first_access_pending = 0;
    longint       sweep_cycles = 0;

    bit           rsp_in_line = 0;
    bit [7:0]     rsp_line_srcid = '0;
    bit [3:0]     rsp_line_tid = '0;

    // previous cycle, for the stability rule
    logic         last_rsp_hold = 0;
    logic [268:0] last_rsp_payload = '0;
    logic         last_ack_hold = 0;
    logic [77:0]  last_ack_payload = '0;
    logic         last_coh_hold = 0;
    logic [121:0] last_coh_payload = '0;
    logic         last_ext_hold = 0;
    logic [295:0] last_ext_payload = '0;

    // counts for the tests and the register checks
    int           accepted = 0;
    int           coh_counts[3] = '{default: 0};
    int           broadcasts_since_reset = 0;
    int           write_backs_since_reset = 0;
    int           cleanups_sent = 0;
    int           rule4_cleanups = 0;
    int           stale_acks_sent = 0;
    int           stale_responses_sent = 0;
    int           message_id = 0;
    bit           count_window = 0;
    longint       window_accepts[$];
    int           line_fetches [bit [33:0]];
    bit           log_messages = 0;
    coh_record    message_log[$];

    // With more than the usual eight L1s, every srcid has an L1 of its own
    // and an L1's number is its srcid.
    function new(bit [5:0] segment, int banks, int l1_count = L1S);
      this.segment = segment;
      this.banks = banks;
      model = new(segment);
      external = new();
      l1 = new[l1_count];
      for (int i = 0; i < l1_count; i++) begin
        bit [7:0] source;
        source = (l1_count > L1S) ? 8'(i) : srcid_of(i);
        l1[i] = new(i, source);
      end
      epoch = 0;
      cycle = 0;
      errors = 0;
      next_id = 1;
      presenting = null;
      ack_presenting = null;
      reset_drive();
    endfunction

    function void reset_drive();
      drive_req_valid     = 0;
      drive_req_addr      = '0;
      drive_req_data      = '0;
      drive_req_be        = '0;
      drive_req_cmd       = '0;
      drive_req_srcid     = '0;
      drive_req_tid       = '0;
      drive_rsp_ready     = 0;
      drive_rsp_ack_ready = 0;
      drive_coh_ready     = 0;
      drive_coh_ack_valid = 0;
      drive_coh_ack_kind  = 0;
      drive_coh_ack_tid   = '0;
      drive_coh_ack_srcid = '0;
      drive_coh_ack_addr  = '0;
      drive_ext_req_ready = 0;
      drive_ext_rsp_valid = 0;
      drive_ext_rsp_data  = '0;
      drive_ext_rsp_last  = 0;
      drive_ext_rsp_tid   = '0;
      last_rsp_hold = 0;
      last_ack_hold = 0;
      last_coh_hold = 0;
      last_ext_hold = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void note(string text);
      if (verbose)
        $display("cycle %0d: %s", cycle, text);
    endfunction

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    // Bits [13:6] interleave the lines over the banks: the bank is that
    // field modulo the bank count, and the set within the bank its quotient.
    function bit [39:0] address(int tag, int set, int bank, int word = 0);
      if (bank < 0 || bank >= banks || set < 0 || set >= 256 / banks)
        fail($sformatf("bench: there is no set %0d in bank %0d of %0d", set, bank, banks));
      return interleaved(tag, set * banks + bank, word);
    endfunction

    function int bank_of(bit [33:0] line);
      return int'(line[7:0]) % banks;
    endfunction

    // The line at a given place of the interleaved order, for tests that
    // only spread lines over the sets and banks
    function bit [39:0] interleaved(int tag, int place, int word = 0);
      return {segment, 20'(tag), 8'(place), 3'(word), 3'b000};
    endfunction

    function int key_of(bit [7:0] srcid, bit [3:0] tid);
      return {srcid, tid};
    endfunction

    function int l1_named(bit [7:0] srcid);
      foreach (l1[i])
        if (l1[i].srcid == srcid)
          return i;
      return -1;
    endfunction

    function shadow_line shadow_of(bit [33:0] line);
      if (!shadow.exists(line))
        shadow[line] = new();
      return shadow[line];
    endfunction

    // ------------------------------------------------------------------------
    // Requests from the L1s
    // ------------------------------------------------------------------------

    // Returns the request's id, or 0 when the L1 has no free tid or may not
    // read the line (it holds it or reads it already).
    function int issue(int l1_index, bit [2:0] command, bit [39:0] address,
                       bit [63:0] data = 0, bit [7:0] be = 8'hFF);
      request_record request;
      l1_agent       agent = l1[l1_index];
      int            tid = 0;
      bit            line_read = 0;
      line_read = (command == CMD_READ || command == CMD_READ_INS) && address[39:34] == segment;
      if (line_read && !agent.can_read(address[39:6]))
        return 0;
      tid = agent.free_tid();
      if (tid < 0)
        return 0;
      request = new();
      request.id      = next_id++;
      request.l1      = l1_index;
      request.command = command;
      request.address = address;
      request.data    = data;
      request.be      = be;
      request.tid     = 4'(tid);
      agent.tid_busy[tid] = 1;
      if (line_read)
        agent.reading[address[39:6]] = 0;
      queue.push_back(request);
      by_id[request.id] = request;
      return request.id;
    endfunction

    function bit answered(int id);
      if (!by_id.exists(id))
        return 1;
      return by_id[id].answered;
    endfunction

    function int open_requests();
      int count = queue.size();
      count += outstanding.num();
      return count;
    endfunction

    function int network_items();
      int count = 0;
      for (int i = 0; i < l1.size(); i++)
        count += l1[i].network.size();
      return count + (ack_presenting != null);
    endfunction

    function int acks_in_network();
      int count = 0;
      for (int i = 0; i < l1.size(); i++)
        foreach (l1[i].network[k])
          count += !l1[i].network[k].cleanup;
      return count;
    endfunction

    function bit idle();
      return queue.size() == 0 && presenting == null && open_requests() == 0 &&
             network_items() == 0 && held_items() == 0 && external.idle() && !drive_ext_rsp_valid;
    endfunction

    function int held_items();
      int count = 0;
      for (int i = 0; i < l1.size(); i++)
        count += l1[i].held_messages.size() + l1[i].held_lines.size();
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void core_reset();
      // everything in flight is lost; the L1s drop their copies
      foreach (outstanding[key])
        outstanding[key].answered = 1;
      outstanding.delete();
      foreach (queue[i])
        queue[i].answered = 1;
      queue.delete();
      presenting = null;
      open_writes.delete();
      shadow.delete();
      rsp_in_line = 0;
      for (int i = 0; i < l1.size(); i++) begin
        ack_item kept[$];
        l1[i].copies.delete();
        l1[i].reading.delete();
        l1[i].keys.delete();
        l1[i].hold_messages = 0;
        l1[i].held_messages.delete();
        l1[i].hold_answers = 0;
        l1[i].held_lines.delete();
        l1[i].held_data.delete();
        l1[i].hold_acks = 0;
        for (int t = 0; t < 16; t++)
          l1[i].tid_busy[t] = 0;
        // acknowledgments of other clusters still arrive after the sweep
        foreach (l1[i].network[k])
          if (!l1[i].network[k].cleanup) begin
            l1[i].network[k].stale = 1;
            l1[i].network[k].message = null;
            l1[i].network[k].due = cycle + SWEEP_MAX + 10 + $urandom_range(40);
            kept.push_back(l1[i].network[k]);
          end
        l1[i].network = kept;
      end
      if (ack_presenting != null && ack_presenting.cleanup)
        ack_presenting = null;
      if (ack_presenting != null) begin
        ack_presenting.stale = 1;
        ack_presenting.message = null;
      end

      // external reads of the old epoch are still answered, late
      external.writing = 0;
      if (external.sending != null)
        external.sending.stale = 1;
      foreach (external.reads[k]) begin
        external.reads[k].stale = 1;
        external.reads[k].waiting = 0;
        external.reads[k].due = cycle + SWEEP_MAX + 5 + $urandom_range(60);
      end

      model.core_reset();
      foreach (external.lines[line])
        model.load_line(line, external.lines[line]);
      broadcasts_since_reset = 0;
      write_backs_since_reset = 0;
    endfunction

    // The epoch flips at the release, or is set to 0 while the APB reset
    // is still held.
    function void core_release(bit apb_in_reset);
      epoch = (apb_in_reset || !powered_up) ? 1'b0 : ~epoch;
      powered_up = 1;
    endfunction

    // ------------------------------------------------------------------------
    // One clock edge
    // ------------------------------------------------------------------------

    function void step();
      bit req_fire = 0;
      bit rsp_fire = 0;
      bit ack_fire = 0;
      bit coh_fire = 0;
      bit coh_ack_fire = 0;
      bit ext_req_fire = 0;
      bit ext_rsp_fire = 0;

      cycle++;
      check_reset_window();

      if (!judging || rst_n !== 1'b1) begin
        last_rsp_hold = 0;
        last_ack_hold = 0;
        last_coh_hold = 0;
        last_ext_hold = 0;
        compute_drive();
        return;
      end

      check_known();
      req_fire     = drive_req_valid && req_ready === 1'b1;
      rsp_fire     = rsp_valid === 1'b1 && drive_rsp_ready;
      ack_fire     = rsp_ack_valid === 1'b1 && drive_rsp_ack_ready;
      coh_fire     = coh_valid === 1'b1 && drive_coh_ready;
      coh_ack_fire = drive_coh_ack_valid && coh_ack_ready === 1'b1;
      ext_req_fire = ext_req_valid === 1'b1 && drive_ext_req_ready;
      ext_rsp_fire = drive_ext_rsp_valid && ext_rsp_ready === 1'b1;

      check_stable(rsp_fire, ack_fire, coh_fire, ext_req_fire);

      if (first_access_pending && req_ready === 1'b1) begin
        first_access_pending = 0;
        if (!req_fire)
          fail("request not taken in the first ready cycle after the reset");
      end

      // answers are judged before this edge's acknowledgments count
      if (ack_fire)
        take_answer();
      if (coh_ack_fire)
        take_coh_ack();
      if (coh_fire)
        take_coherence();
      if (req_fire)
        take_request();
      if (rsp_fire)
        take_beat();
      if (ext_req_fire)
        take_external_request();
      if (ext_rsp_fire)
        take_external_beat();

      if (traffic)
        generate_traffic();
      evict_some();
      compute_drive();
    endfunction

    // ------------------------------------------------------------------------
    // Reset window: nothing moves while the core domain is in reset or sweeps
    // ------------------------------------------------------------------------

    function void check_reset_window();
      if (rst_n !== 1'b1) begin
        reset_edges++;
        released = 0;
        // Random start states hold until the reset has acted. At power-up
        // no falling edge of rst_n is simulated, so the synchronizer takes
        // its reset at a clock edge instead and the check starts later.
        if (reset_edges >= (powered_up_once ? 2 : 4)) begin
          judging = 1;
          if (rsp_valid !== 1'b0 || rsp_ack_valid !== 1'b0 || coh_valid !== 1'b0 || ext_req_valid !== 1'b0)
            fail("an output valid is not low during the core reset");
          if (req_ready !== 1'b0 || coh_ack_ready !== 1'b0 || ext_rsp_ready !== 1'b0)
            fail("an input ready is not low during the core reset");
        end
        return;
      end
      if (reset_edges > 0 && !released) begin
        released = 1;
        sweep_ended = 0;
        release_cycle = cycle;
        first_access_pending = 1;
        powered_up_once = 1;
      end
      reset_edges = 0;
      if (!judging)
        return;
      if (released && !sweep_ended) begin
        if (req_ready === 1'b1) begin
          sweep_ended = 1;
          sweep_cycles = cycle - release_cycle;
          if (sweep_cycles < SWEEP_MIN)
            fail($sformatf("req_ready rose %0d cycles after the reset, before a 64-row sweep", sweep_cycles));
        end
        else if (cycle - release_cycle > SWEEP_MAX)
          fail_once_sweep();
        if (cycle - release_cycle < SWEEP_MIN) begin
          if (rsp_valid !== 1'b0 || rsp_ack_valid !== 1'b0 || coh_valid !== 1'b0 || ext_req_valid !== 1'b0)
            fail("an output valid is not low during the sweep");
          if (coh_ack_ready !== 1'b0 || ext_rsp_ready !== 1'b0)
            fail("an input ready is not low during the sweep");
        end
      end
    endfunction

    function void fail_once_sweep();
      if (!sweep_ended) begin
        sweep_ended = 1;
        fail($sformatf("req_ready still low %0d cycles after the reset", SWEEP_MAX));
      end
    endfunction

    function void check_known();
      if ($isunknown({req_ready, rsp_valid, rsp_ack_valid, coh_valid, coh_ack_ready,
                      ext_req_valid, ext_rsp_ready}))
        fail("a valid or ready output is unknown after the reset");
    endfunction

    function void check_stable(bit rsp_fire, bit ack_fire, bit coh_fire, bit ext_fire);
      logic [268:0] rsp_payload = '0;
      logic [77:0]  ack_payload = '0;
      logic [121:0] coh_payload = '0;
      logic [295:0] ext_payload = '0;
      rsp_payload = {rsp_data, rsp_last, rsp_srcid, rsp_tid, rsp_error};
      ack_payload = {rsp_ack_data, rsp_ack_srcid, rsp_ack_tid, rsp_ack_status};
      coh_payload = {coh_kind, coh_dest, coh_addr, coh_data, coh_be, coh_tid};
      ext_payload = {ext_req_write, ext_req_addr, ext_req_data, ext_req_last, ext_req_tid};
      if (last_rsp_hold && (rsp_valid !== 1'b1 || rsp_payload !== last_rsp_payload))
        fail("rsp_ changed before its transfer");
      if (last_ack_hold && (rsp_ack_valid !== 1'b1 || ack_payload !== last_ack_payload))
        fail("rsp_ack_ changed before its transfer");
      if (last_coh_hold && (coh_valid !== 1'b1 || coh_payload !== last_coh_payload))
        fail("coh_ changed before its transfer");
      if (last_ext_hold && (ext_req_valid !== 1'b1 || ext_payload !== last_ext_payload))
        fail("ext_req_ changed before its transfer");
      last_rsp_hold = rsp_valid === 1'b1 && !rsp_fire;
      last_ack_hold = rsp_ack_valid === 1'b1 && !ack_fire;
      last_coh_hold = coh_valid === 1'b1 && !coh_fire;
      last_ext_hold = ext_req_valid === 1'b1 && !ext_fire;
      last_rsp_payload = rsp_payload;
      last_ack_payload = ack_payload;
      last_coh_payload = coh_payload;
      last_ext_payload = ext_payload;
    endfunction

    // ------------------------------------------------------------------------
    // Request accepted: the model decides the answer now
    // ------------------------------------------------------------------------

    function void take_request();
      request_record request = presenting;
      bit [33:0]     line = request.address[39:6];
      bit [7:0]      srcid = l1[request.l1].srcid;
      presenting = null;
      accepted++;
      if (count_window)
        window_accepts.push_back(cycle);
      request.accepted = 1;
      request.accept_cycle = cycle;
      request.answer = model.request(request.address, request.data, request.be, request.command);
      if (outstanding.exists(key_of(srcid, request.tid)))
        fail("bench: tid reused");
      outstanding[key_of(srcid, request.tid)] = request;
      note($sformatf("accept l1 %0d cmd %0d addr %h tid %0d", request.l1, request.command, request.address, request.tid));
      if (request.answer.error)
        return;

      if (request.command == CMD_READ || request.command == CMD_READ_INS)
        shadow_read(line, request.l1, request.command == CMD_READ_INS);
      if (request.answer.writes) begin
        write_record write = new();
        write.id   = request.id;
        write.l1   = request.l1;
        write.tid  = request.tid;
        write.line = line;
        write.word = request.answer.write_word;
        write.be   = request.answer.write_be;
        write.data = request.answer.write_data;
        request.write = write;
        open_writes[line].push_back(write);
        shadow_write(line, write);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Directory shadow
    // ------------------------------------------------------------------------

    // From here on the line's coherence traffic is checked only loosely.
    // The code bit counts as unknown until the line has no holders.
    function void lose_track(shadow_line entry);
      entry.exact = 0;
      entry.code_may = 1;
      entry.expected.delete();
    endfunction

    function void shadow_read(bit [33:0] line, int l1_index, bit instructions);
      shadow_line entry = shadow_of(line);
      int minimum = 0;
      note($sformatf("shadow of line %h at read by l1 %0d: exact %b code %b listings %p pending %p",
                     line, l1_index, entry.exact, entry.code, entry.listings, entry.pending));
      entry.listings.push_back(l1_index);
      minimum = entry.listings.size() - entry.pending.size();
      if (instructions) begin
        entry.code = 1;
        entry.code_may = 1;
      end
      else if (minimum > 4) begin
        entry.code = 1;
        entry.code_may = 1;
      end
      else if (entry.listings.size() > 4) begin
        entry.code_may = 1;
        if (!entry.code)
          lose_track(entry);
      end
    endfunction

    // Cleanups sent up to the write's performance may be taken before it,
    // so the expectation keeps a lower bound that later cleanups lower.
    function void shadow_write(bit [33:0] line, write_record write);
      shadow_line entry = shadow_of(line);
      expectation expected;
      note($sformatf("shadow of line %h at write %0d: exact %b code %b listings %p pending %p",
                     line, write.id, entry.exact, entry.code, entry.listings, entry.pending));
      if (!entry.exact || entry.listings.size() == 0)
        return;
      expected = new();
      expected.write = write;
      expected.dests = entry.listings;
      expected.minimum = entry.listings.size() - entry.pending.size();
      if (entry.code) begin
        int older[$] = entry.answering;
        expected.broadcast = 1;
        entry.answering.delete();
        take_answers(entry);
        expected.dests = entry.answering;
        entry.answering = older;
        entry.code = 0;
        entry.code_may = 0;
      end
      entry.expected.push_back(expected);
    endfunction

    // Sharers whose next cleanup answers an invalidation: the listings less
    // the cleanups already on their way.
    function void take_answers(shadow_line entry);
      int remaining[$] = entry.listings;
      foreach (entry.pending[i]) begin
        int found = position(remaining, entry.pending[i]);
        if (found >= 0)
          remaining.delete(found);
      end
      foreach (remaining[i])
        entry.answering.push_back(remaining[i]);
      entry.listings.delete();
      entry.pending.delete();
    endfunction

    function int position(int list[$], int value);
      foreach (list[i])
        if (list[i] == value)
          return i;
      return -1;
    endfunction

    function void shadow_cleanup(bit [33:0] line, int l1_index);
      shadow_line entry = shadow_of(line);
      int listed = 0;
      int pending = 0;
      int found = 0;
      bit reads_open = 0;

      for (int i = 0; i < l1.size(); i++)
        if (i != l1_index && l1[i].reading.exists(line))
          reads_open = 1;

      // the answer to an invalidation already sent changes nothing else
      found = position(entry.answering, l1_index);
      if (found >= 0) begin
        entry.answering.delete(found);
        return;
      end

      // Open writes in order: an update write may now skip this L1. A
      // broadcast not yet sent takes the cleanup as an answer, unless a read
      // still open may now be performed with one sharer less, which can keep
      // the line out of broadcast mode.
      foreach (entry.expected[i]) begin
        found = position(entry.expected[i].dests, l1_index);
        if (found < 0)
          continue;
        if (entry.expected[i].minimum > 0)
          entry.expected[i].minimum--;
        if (entry.expected[i].broadcast) begin
          entry.expected[i].dests.delete(found);
          if (reads_open)
            lose_track(entry);
          return;
        end
      end

      // a read still open may be performed after this cleanup, so the
      // sharer count that it sees is not known
      if (reads_open)
        lose_track(entry);

      foreach (entry.listings[i])
        listed += (entry.listings[i] == l1_index);
      foreach (entry.pending[i])
        pending += (entry.pending[i] == l1_index);
      entry.pending.push_back(l1_index);
      if (pending >= listed)
        lose_track(entry);
      if (entry.code && entry.pending.size() >= entry.listings.size())
        lose_track(entry);
    endfunction

    // After a drain every cleanup has been taken, so the directory holds
    // exactly the copies, unless its code bit is in doubt.
    function void shadow_settle();
      foreach (shadow[line]) begin
        shadow_line entry = shadow[line];
        int holders[$];
        for (int i = 0; i < l1.size(); i++)
          if (l1[i].copies.exists(line))
            holders.push_back(i);
        entry.expected.delete();
        entry.eviction_dests.delete();
        entry.answering.delete();
        entry.pending.delete();
        if (!entry.exact) begin
          if (holders.size() == 0 || !entry.code_may) begin
            entry.exact = 1;
            entry.code = 0;
          end
        end
        else if (holders.size() == 0)
          entry.code = 0;
        entry.listings = holders;
        entry.code_may = entry.code;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Coherence message from the slice
    // ------------------------------------------------------------------------

    function void take_coherence();
      coh_record  message = new();
      bit [33:0]  line = '0;
      int         dest_l1 = 0;
      shadow_line entry;

      if ($isunknown({coh_kind, coh_dest, coh_addr, coh_tid})) begin
        fail("coh_ message with unknown fields");
        return;
      end
      line = coh_addr[39:6];
      message.id    = ++message_id;
      message.kind  = coh_kind;
      message.dest  = coh_dest;
      message.line  = line;
      message.tid   = coh_tid;
      message.word  = coh_addr[5:3];
      message.data  = coh_data;
      message.be    = coh_be;
      message.cycle = cycle;
      if (log_messages)
        message_log.push_back(message);
      note($sformatf("coh kind %0d dest %h line %h tid %h", coh_kind, coh_dest, line, coh_tid));

      if (coh_kind > KIND_BROADCAST) begin
        fail($sformatf("coh_kind %0d is not a message kind", coh_kind));
        return;
      end
      coh_counts[coh_kind]++;
      if (coh_kind == KIND_BROADCAST)
        broadcasts_since_reset++;
      if (coh_kind == KIND_BROADCAST && coh_dest != 0)
        fail($sformatf("coh_dest %h with kind %0d", coh_dest, coh_kind));
      if (coh_addr[39:34] != segment)
        fail($sformatf("coherence message for line %h outside the segment", line));
      if (coh_kind != KIND_UPDATE && coh_addr[5:3] != 0)
        fail("invalidate with a word address");
      if (coh_tid[3] != epoch)
        fail($sformatf("coh_tid %h carries the wrong epoch", coh_tid));
      dest_l1 = l1_named(coh_dest);
      if (coh_kind != KIND_BROADCAST && dest_l1 < 0) begin
        fail($sformatf("coherence message to %h, which never read the line", coh_dest));
        return;
      end

      entry = shadow_of(line);
      if (coh_kind == KIND_UPDATE)
        match_update(entry, message, dest_l1);
      else
        match_invalidate(entry, message, dest_l1);

      // delivery and acknowledgments
      if (coh_kind == KIND_BROADCAST) begin
        for (int i = 0; i < l1.size(); i++)
          route(i, message);
      end
      else
        route(dest_l1, message);
    endfunction

    function void route(int index, coh_record message);
      l1_agent agent = l1[index];
      if (agent.hold_messages && agent.hold_messages_line == message.line) begin
        note($sformatf("message kind %0d for line %h held before l1 %0d", message.kind, message.line, index));
        agent.held_messages.push_back(message);
      end
      else
        deliver(index, message);
    endfunction

    function bit update_fits(write_record write);
      if (write.word != coh_addr[5:3] || write.be != coh_be)
        return 0;
      for (int i = 0; i < 8; i++)
        if (coh_be[i] && coh_data[8*i +: 8] !== write.data[8*i +: 8])
          return 0;
      return 1;
    endfunction

    function void match_update(shadow_line entry, coh_record message, int dest_l1);
      write_record owner;
      bit [33:0]   line = message.line;

      // the update belongs to the oldest open write to the line with its data
      if (open_writes.exists(line)) begin
        write_record candidates[$] = open_writes[line];
        foreach (candidates[i])
          if (owner == null && update_fits(candidates[i]))
            owner = candidates[i];
      end
      if (owner == null) begin
        fail($sformatf("update for line %h word %0d be %h matches no open write", line, coh_addr[5:3], coh_be));
        return;
      end
      owner.messages.push_back(message);
      if (!entry.exact)
        return;

      // pop expectations that this write's messages have passed
      while (entry.expected.size() > 0 && entry.expected[0].write != owner) begin
        if (entry.expected[0].seen < entry.expected[0].minimum || (entry.expected[0].broadcast && entry.expected[0].minimum > 0))
          fail($sformatf("line %h: write %0d sent %0d of its coherence messages before a later write's update",
                         line, entry.expected[0].write.id, entry.expected[0].seen));
        void'(entry.expected.pop_front());
      end
      if (entry.expected.size() == 0) begin
        fail($sformatf("update to %h for line %h, which the directory holds without sharers",
                       message.dest, line));
        return;
      end
      if (entry.expected[0].broadcast) begin
        fail($sformatf("update to %h for line %h, which must get a broadcast (code line or over four sharers)",
                       message.dest, line));
        return;
      end
      begin
        int found = -1;
        foreach (entry.expected[0].dests[i])
          if (found < 0 && entry.expected[0].dests[i] == dest_l1)
            found = i;
        if (found < 0)
          fail($sformatf("update to %h for line %h, which is not a sharer (or was sent too often)", message.dest, line));
        else
          entry.expected[0].dests.delete(found);
        entry.expected[0].seen++;
      end
    endfunction

    function void match_invalidate(shadow_line entry, coh_record message, int dest_l1);
      bit [33:0] line = message.line;

      // a write's broadcast, after writes whose updates are all done
      if (message.kind == KIND_BROADCAST && entry.exact)
        while (entry.expected.size() > 0 && !entry.expected[0].broadcast &&
               entry.expected[0].seen >= entry.expected[0].minimum)
          void'(entry.expected.pop_front());
      if (message.kind == KIND_BROADCAST && entry.exact && entry.expected.size() > 0 &&
          entry.expected[0].broadcast) begin
        entry.expected[0].write.messages.push_back(message);
        entry.expected[0].seen++;
        foreach (entry.expected[0].dests[i])
          entry.answering.push_back(entry.expected[0].dests[i]);
        void'(entry.expected.pop_front());
        return;
      end
      if (message.kind == KIND_BROADCAST && !entry.exact && open_writes.exists(line) &&
          open_writes[line].size() > 0)
        return;

      // the rest of a victim's multicast, which carries the victim's tid
      if (message.kind == KIND_INVALIDATE && entry.eviction_dests.size() > 0 &&
          entry.eviction_tid == message.tid) begin
        int found = -1;
        foreach (entry.eviction_dests[i])
          if (found < 0 && entry.eviction_dests[i] == dest_l1)
            found = i;
        if (found >= 0) begin
          entry.eviction_dests.delete(found);
          return;
        end
      end
      if (!entry.exact)
        return;

      // a victim: invalidates to the pointers, or a broadcast
      if (entry.expected.size() > 0 && message.kind == KIND_INVALIDATE && entry.expected[0].seen > 0 &&
          entry.expected[0].seen < entry.expected[0].minimum)
        fail($sformatf("invalidate for line %h in the middle of a write's updates", line));
      if (entry.listings.size() == 0)
        fail($sformatf("%s for line %h, which has no sharers",
                       message.kind == KIND_BROADCAST ? "broadcast" : "invalidate", line));
      else if (entry.code && message.kind != KIND_BROADCAST)
        fail($sformatf("invalidate for victim line %h, which must get a broadcast", line));
      else if (!entry.code && message.kind == KIND_BROADCAST)
        fail($sformatf("broadcast for line %h, which has at most four sharers and is not code", line));
      else if (message.kind == KIND_INVALIDATE) begin
        int found = -1;
        entry.eviction_dests = entry.listings;
        entry.eviction_tid = message.tid;
        foreach (entry.eviction_dests[i])
          if (found < 0 && entry.eviction_dests[i] == dest_l1)
            found = i;
        if (found < 0)
          fail($sformatf("invalidate to %h for line %h, which is not a sharer", message.dest, line));
        else
          entry.eviction_dests.delete(found);
      end

      // reads or writes of the line still open may land on either side of
      // the eviction, so the shadow loses track
      take_answers(entry);
      entry.code = 0;
      entry.code_may = 0;
      entry.expected.delete();
      for (int i = 0; i < l1.size(); i++)
        if (l1[i].reading.exists(line))
          lose_track(entry);
      if (open_writes.exists(line) && open_writes[line].size() > 0)
        lose_track(entry);
    endfunction

    // ------------------------------------------------------------------------
    // L1 side of a coherence message (rules 3 and 4)
    // ------------------------------------------------------------------------

    // Updates are acknowledged always. An invalidate or a broadcast is
    // answered only by a holder, which drops the line and sends a cleanup.
    // A read outstanding on the line makes its data single-use.
    function void deliver(int index, coh_record message);
      l1_agent   agent = l1[index];
      bit [33:0] line = message.line;

      if (agent.reading.exists(line))
        agent.reading[line] = 1;
      else if (message.kind == KIND_UPDATE && agent.copies.exists(line)) begin
        bit [511:0] copy = agent.copies[line];
        for (int i = 0; i < 8; i++)
          if (message.be[i])
            copy[64*message.word + 8*i +: 8] = message.data[8*i +: 8];
        agent.copies[line] = copy;
      end
      else if (message.kind != KIND_UPDATE && agent.copies.exists(line)) begin
        agent.copies.delete(line);
        message.acks_expected++;
        send_cleanup(index, line, message);
      end

      if (message.kind == KIND_UPDATE) begin
        ack_item item = new();
        item.cleanup = 0;
        item.tid     = message.tid;
        item.line    = line;
        item.message = message;
        item.due     = cycle + (ack_delay_max > 0 ? $urandom_range(ack_delay_max) : 0);
        message.acks_expected++;
        send(agent, item);
      end
    endfunction

    function void send(l1_agent agent, ack_item item);
      // the network keeps each L1's order
      if (agent.network.size() > 0 && item.due < agent.network[$].due)
        item.due = agent.network[$].due;
      agent.network.push_back(item);
    endfunction

    function void send_cleanup(int index, bit [33:0] line, coh_record message = null);
      ack_item item = new();
      item.cleanup = 1;
      item.tid     = '0;
      item.line    = line;
      item.message = message;
      item.due = cycle + (ack_delay_max > 0 ? $urandom_range(ack_delay_max) : 0);
      cleanups_sent++;
      note($sformatf("cleanup queued by l1 %0d line %h", index, line));
      send(l1[index], item);
      shadow_cleanup(line, index);
    endfunction

    // Holds in the networks. A held message or line answer has left the
    // slice and reaches its L1 only at the release.
    function void hold_messages_to(int index, bit [33:0] line);
      l1[index].hold_messages = 1;
      l1[index].hold_messages_line = line;
    endfunction

    function void release_messages(int index);
      coh_record held[$] = l1[index].held_messages;
      l1[index].hold_messages = 0;
      l1[index].held_messages.delete();
      foreach (held[i])
        deliver(index, held[i]);
    endfunction

    function void hold_answers_to(int index, bit [33:0] line);
      l1[index].hold_answers = 1;
      l1[index].hold_answers_line = line;
    endfunction

    function void release_answers(int index);
      bit [33:0]  lines[$] = l1[index].held_lines;
      bit [511:0] data[$] = l1[index].held_data;
      l1[index].hold_answers = 0;
      l1[index].held_lines.delete();
      l1[index].held_data.delete();
      foreach (lines[i])
        read_arrived(index, lines[i], data[i]);
    endfunction

    function void evict(int index, bit [33:0] line);
      if (!l1[index].copies.exists(line))
        return;
      l1[index].copies.delete(line);
      send_cleanup(index, line);
    endfunction

    function void evict_all(int index);
      bit [33:0] held[$];
      foreach (l1[index].copies[line])
        held.push_back(line);
      foreach (held[i])
        evict(index, held[i]);
    endfunction

    function void evict_some();
      if (evict_percent == 0 || $urandom_range(99) >= evict_percent)
        return;
      begin
        int index = $urandom_range(L1S - 1);
        bit [33:0] held[$];
        foreach (l1[index].copies[line])
          held.push_back(line);
        if (held.size() > 0 && (held.size() > max_copies || $urandom_range(1)))
          evict(index, held[$urandom_range(held.size() - 1)]);
      end
    endfunction

    function void take_coh_ack();
      ack_item item = ack_presenting;
      ack_presenting = null;
      note($sformatf("coh_ack_ from l1 %0d %s line %h tid %h", ack_presenting_l1, item.cleanup ? "cleanup" : "ack",
                     item.line, item.tid));
      if (item.message != null)
        item.message.acks_received++;
      if (item.cleanup) begin
        l1[ack_presenting_l1].cleanup_cycle = cycle;
        l1[ack_presenting_l1].cleanups_taken++;
      end
      else
        l1[ack_presenting_l1].ack_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Line channel
    // ------------------------------------------------------------------------

    function void take_beat();
      request_record request;
      bit [7:0]      srcid = '0;
      bit [3:0]      tid = '0;
      int            beat = 0;

      if ($isunknown({rsp_srcid, rsp_tid, rsp_last, rsp_error})) begin
        fail("rsp_ beat with unknown fields");
        return;
      end
      srcid = rsp_srcid;
      tid   = rsp_tid;
      if (rsp_in_line && (srcid != rsp_line_srcid || tid != rsp_line_tid)) begin
        fail($sformatf("beat for %h/%0d between the two beats of %h/%0d", srcid, tid, rsp_line_srcid, rsp_line_tid));
        rsp_in_line = 0;
      end
      beat = rsp_in_line ? 1 : 0;
      if (rsp_last !== 1'(beat))
        fail($sformatf("rsp_last %b on beat %0d of %h/%0d", rsp_last, beat, srcid, tid));
      if (!outstanding.exists(key_of(srcid, tid))) begin
        fail($sformatf("line beat for %h/%0d, which has no request open", srcid, tid));
        rsp_in_line = 0;
        return;
      end
      request = outstanding[key_of(srcid, tid)];
      if (!request.answer.line_channel) begin
        fail($sformatf("line beat for %h/%0d, whose command %0d is answered on rsp_ack_", srcid, tid, request.command));
        return;
      end
      if (beat == 0)
        request.first_beat_cycle = cycle;
      if (rsp_error !== request.answer.error)
        fail($sformatf("rsp_error %b for %h/%0d addr %h", rsp_error, srcid, tid, request.address));
      if (rsp_data !== request.answer.line[256*beat +: 256])
        fail($sformatf("read data of beat %0d for %h/%0d line %h differs from the model", beat, srcid, tid,
                       request.address[39:6]));
      if (beat == 0) begin
        rsp_in_line = 1;
        rsp_line_srcid = srcid;
        rsp_line_tid = tid;
        return;
      end
      rsp_in_line = 0;
      note($sformatf("line answer to l1 %0d tid %0d line %h", request.l1, tid, request.address[39:6]));
      finish(request);
      if (request.answer.error)
        return;
      if (l1[request.l1].hold_answers && l1[request.l1].hold_answers_line == request.address[39:6]) begin
        l1[request.l1].held_lines.push_back(request.address[39:6]);
        l1[request.l1].held_data.push_back(request.answer.line);
      end
      else
        read_arrived(request.l1, request.address[39:6], request.answer.line);
    endfunction

    // rule 4: data that met a coherence message is used once and cleaned up
    function void read_arrived(int index, bit [33:0] line, bit [511:0] data);
      l1_agent agent = l1[index];
      bit      poisoned = agent.reading.exists(line) && agent.reading[line];
      agent.reading.delete(line);
      if (poisoned) begin
        rule4_cleanups++;
        send_cleanup(index, line);
      end
      else
        agent.copies[line] = data;
    endfunction

    function void finish(request_record request);
      bit [7:0] srcid = l1[request.l1].srcid;
      request.answered = 1;
      request.answer_cycle = cycle;
      outstanding.delete(key_of(srcid, request.tid));
      l1[request.l1].tid_busy[request.tid] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledgment channel
    // ------------------------------------------------------------------------

    function void take_answer();
      request_record request;
      bit [7:0]      srcid = '0;
      bit [3:0]      tid = '0;

      if ($isunknown({rsp_ack_srcid, rsp_ack_tid, rsp_ack_status})) begin
        fail("rsp_ack_ answer with unknown fields");
        return;
      end
      srcid = rsp_ack_srcid;
      tid   = rsp_ack_tid;
      if (!outstanding.exists(key_of(srcid, tid))) begin
        fail($sformatf("answer for %h/%0d, which has no request open", srcid, tid));
        return;
      end
      request = outstanding[key_of(srcid, tid)];
      if (request.answer.line_channel) begin
        fail($sformatf("answer on rsp_ack_ for line read %h/%0d", srcid, tid));
        return;
      end
      if (rsp_ack_status !== request.answer.status)
        fail($sformatf("status %0d for %h/%0d cmd %0d addr %h, expected %0d", rsp_ack_status, srcid, tid,
                       request.command, request.address, request.answer.status));
      if (rsp_ack_data !== request.answer.ack_data)
        fail($sformatf("rsp_ack_data %h for %h/%0d cmd %0d addr %h, expected %h", rsp_ack_data, srcid, tid,
                       request.command, request.address, request.answer.ack_data));
      if (request.command == CMD_LL && !request.answer.error)
        l1[request.l1].keys[request.address[39:6]] = request.answer.ack_data[63:32];
      if (request.write != null)
        close_write(request.write);
      finish(request);
    endfunction

    // A write may be answered only after every acknowledgment it waits for.
    function void close_write(write_record write);
      shadow_line entry = shadow_of(write.line);
      foreach (write.messages[i])
        if (write.messages[i].acks_received < write.messages[i].acks_expected)
          fail($sformatf("write %0d to line %h answered before the acknowledgment of its %s to %h",
                         write.id, write.line,
                         write.messages[i].kind == KIND_UPDATE ? "update" : "broadcast",
                         write.messages[i].dest));
      foreach (entry.expected[i])
        if (entry.expected[i].write == write) begin
          if (entry.expected[i].seen < (entry.expected[i].broadcast ? (entry.expected[i].minimum > 0) : entry.expected[i].minimum))
            fail($sformatf("write %0d to line %h answered after %0d of its %0d coherence messages",
                           write.id, write.line, entry.expected[i].seen, entry.expected[i].minimum));
          entry.expected.delete(i);
          break;
        end
      write.answered = 1;
      begin
        write_record listed[$] = open_writes[write.line];
        write_record remaining[$];
        foreach (listed[i])
          if (listed[i] != write)
            remaining.push_back(listed[i]);
        open_writes[write.line] = remaining;
      end
    endfunction

    // ------------------------------------------------------------------------
    // External memory
    // ------------------------------------------------------------------------

    function void take_external_request();
      bit [33:0] line = '0;
      if ($isunknown({ext_req_write, ext_req_addr, ext_req_last, ext_req_tid})) begin
        fail("ext_req_ beat with unknown fields");
        return;
      end
      line = ext_req_addr;
      if (ext_req_addr[39:34] != segment)
        fail($sformatf("external request for line %h outside the segment", line));
      if (ext_req_tid[3] != epoch)
        fail($sformatf("ext_req_tid %h carries the wrong epoch", ext_req_tid));

      if (external.writing) begin
        if (!ext_req_write || line != external.write_line || ext_req_tid != external.write_tid)
          fail("second write-back beat missing or for another line");
        if (ext_req_last !== 1'b1)
          fail("write-back longer than two beats");
        external.writing = 0;
        external.lines[external.write_line] = {ext_req_data, external.write_beat0};
        external.write_back_count++;
        write_backs_since_reset++;
        foreach (external.reads[k])
          if (external.reads[k].waiting && external.reads[k].line == external.write_line) begin
            external.reads[k].waiting = 0;
            external.reads[k].data = external.line_data(external.write_line);
          end
        return;
      end

      if (ext_req_write) begin
        if (ext_req_last !== 1'b0)
          fail("write-back with one beat");
        external.writing = 1;
        external.write_line = line;
        external.write_tid = ext_req_tid;
        external.write_beat0 = ext_req_data;
        return;
      end

      begin
        external_read read = new();
        if (ext_req_last !== 1'b1)
          fail("line read request without ext_req_last");
        if (ext_req_data !== '0)
          fail("line read request with nonzero ext_req_data");
        foreach (external.reads[k])
          if (!external.reads[k].stale && external.reads[k].tid == ext_req_tid)
            fail($sformatf("external read with tid %h, which is still open", ext_req_tid));
        if (external.sending != null && !external.sending.stale && external.sending.tid == ext_req_tid)
          fail($sformatf("external read with tid %h, which is still answering", ext_req_tid));
        note($sformatf("ext_req_ read tid %h line %h", ext_req_tid, line));
        // a refetch separates two evictions of the line
        if (shadow.exists(line))
          shadow[line].eviction_dests.delete();
        read.tid     = ext_req_tid;
        read.line    = line;
        read.data    = external.line_data(line);
        read.waiting = external.writing && external.write_line == line;
        read.due = cycle + external.delay_min + $urandom_range(external.delay_spread);
        external.reads.push_back(read);
        external.read_count++;
        if (line_fetches.exists(line))
          line_fetches[line]++;
        else
          line_fetches[line] = 1;
      end
    endfunction

    function void take_external_beat();
      note($sformatf("ext_rsp_ beat %0d tid %h line %h", external.beat, external.sending.tid, external.sending.line));
      if (external.beat == 0) begin
        external.beat = 1;
        return;
      end
      external.beat = 0;
      if (external.sending.stale)
        stale_responses_sent++;
      external.sending = null;
    endfunction

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------

    function void generate_traffic();
      int        index = 0;
      int        pick = 0;
      int        total = 0;
      bit [39:0] address = '0;
      bit [63:0] data = '0;
      int        id = 0;

      if (queue.size() >= 2 || $urandom_range(99) >= traffic_percent || pool.size() == 0)
        return;
      index = $urandom_range(L1S - 1);
      total = weight_read + weight_write + weight_ll + weight_sc + weight_error;
      pick = $urandom_range(total - 1);
      address = pool[$urandom_range(pool.size() - 1)];
      address[5:0] = 6'($urandom);
      data = {$urandom, $urandom};

      if (pick < weight_read) begin
        bit instructions = 0;
        if (code_pool.size() > 0 && $urandom_range(3) == 0) begin
          address = code_pool[$urandom_range(code_pool.size() - 1)];
          instructions = 1;
        end
        id = issue(index, instructions ? CMD_READ_INS : CMD_READ, address);
        return;
      end
      pick -= weight_read;
      if (pick < weight_write) begin
        bit [7:0] be = 8'($urandom);
        if ($urandom_range(7) == 0)
          be = 8'hFF;
        if ($urandom_range(31) == 0)
          be = 8'h00;
        id = issue(index, CMD_WRITE, address, data, be);
        return;
      end
      pick -= weight_write;
      if (lock_pool.size() > 0)
        address = lock_pool[$urandom_range(lock_pool.size() - 1)] | 40'($urandom_range(15) << 2);
      if (pick < weight_ll) begin
        id = issue(index, CMD_LL, address);
        return;
      end
      pick -= weight_ll;
      if (pick < weight_sc) begin
        bit [31:0] key = 32'($urandom_range(3));
        if (l1[index].keys.exists(address[39:6]) && $urandom_range(3) != 0)
          key = l1[index].keys[address[39:6]];
        id = issue(index, CMD_SC, address, {key, data[31:0]});
        return;
      end
      if ($urandom_range(1))
        address[39:34] = segment ^ 6'(1 + $urandom_range(62));
      id = issue(index, $urandom_range(1) ? 3'(5 + $urandom_range(2)) : 3'($urandom_range(4)), address, data);
    endfunction

    // ------------------------------------------------------------------------
    // Values driven for the next cycle
    // ------------------------------------------------------------------------

    function bit chance(int percent);
      return percent >= 100 || $urandom_range(99) < percent;
    endfunction

    function void compute_drive();
      // request port: a request stays until taken
      if (presenting == null && queue.size() > 0 && (req_gap_percent == 0 || !chance(req_gap_percent))) begin
        presenting = queue.pop_front();
      end
      if (presenting != null) begin
        drive_req_valid = 1;
        drive_req_addr  = presenting.address;
        drive_req_data  = presenting.data;
        drive_req_be    = presenting.be;
        drive_req_cmd   = presenting.command;
        drive_req_srcid = l1[presenting.l1].srcid;
        drive_req_tid   = presenting.tid;
      end
      else
        drive_req_valid = 0;

      drive_rsp_ready     = !hold_rsp_ready_low && chance(rsp_ready_percent);
      drive_rsp_ack_ready = !hold_rsp_ack_ready_low && chance(rsp_ack_ready_percent);
      drive_coh_ready     = !hold_coh_ready_low && chance(coh_ready_percent);
      drive_ext_req_ready = chance(ext_req_ready_percent);

      // acknowledgments and cleanups, each L1 in its own order
      if (ack_presenting == null) begin
        int ready[$];
        for (int i = 0; i < l1.size(); i++)
          if (l1[i].network.size() > 0 && l1[i].network[0].due <= cycle && !l1[i].hold_acks)
            ready.push_back(i);
        if (ready.size() > 0) begin
          ack_presenting_l1 = ready[$urandom_range(ready.size() - 1)];
          ack_presenting = l1[ack_presenting_l1].network.pop_front();
          if (ack_presenting.stale)
            stale_acks_sent++;
        end
      end
      if (ack_presenting != null) begin
        drive_coh_ack_valid = 1;
        drive_coh_ack_kind  = ack_presenting.cleanup;
        drive_coh_ack_tid   = ack_presenting.cleanup ? 4'h0 : ack_presenting.tid;
        drive_coh_ack_srcid = l1[ack_presenting_l1].srcid;
        drive_coh_ack_addr  = ack_presenting.line;
      end
      else
        drive_coh_ack_valid = 0;

      // external read data, two consecutive beats
      if (external.sending == null && !hold_ext_rsp) begin
        int ready[$];
        foreach (external.reads[k])
          if (external.reads[k].due <= cycle && !external.reads[k].waiting)
            ready.push_back(k);
        if (ready.size() > 0) begin
          int k = ready[$urandom_range(ready.size() - 1)];
          external.sending = external.reads[k];
          external.reads.delete(k);
          external.beat = 0;
        end
      end
      if (external.sending != null) begin
        drive_ext_rsp_valid = 1;
        drive_ext_rsp_data  = external.sending.data[256*external.beat +: 256];
        drive_ext_rsp_last  = external.beat == 1;
        drive_ext_rsp_tid   = external.sending.tid;
      end
      else
        drive_ext_rsp_valid = 0;
    endfunction

    // what is still open, for a drain that timed out
    function void report_open();
      int shown = 0;
      foreach (outstanding[key]) begin
        request_record request = outstanding[key];
        if (shown++ < 12)
          $display("  open: L1 %h tid %0d command %0d line %h accepted in cycle %0d",
                   l1[request.l1].srcid, request.tid, request.command, request.address[39:6], request.accept_cycle);
      end
      $display("  %0d in the request queue, %0d in the acknowledgment network (%0d of them acknowledgments), %0d external reads",
               queue.size() + (presenting != null), network_items(), acks_in_network(),
               external.reads.size() + (external.sending != null));
      $display("  req_ready %b coh_ack_ready %b ext_rsp_ready %b rsp_valid %b rsp_ack_valid %b coh_valid %b ext_req_valid %b",
               req_ready, coh_ack_ready, ext_rsp_ready, rsp_valid, rsp_ack_valid, coh_valid, ext_req_valid);
      if (ack_presenting != null)
        $display("  coh_ack_ holds a %s from L1 %h for line %h tid %h", ack_presenting.cleanup ? "cleanup" : "acknowledgment",
                 l1[ack_presenting_l1].srcid, ack_presenting.line, ack_presenting.tid);
      for (int i = 0; i < l1.size(); i++)
        if (l1[i].held_messages.size() > 0 || l1[i].held_lines.size() > 0 || l1[i].hold_acks)
          $display("  L1 %h: %0d coherence messages and %0d line answers held, acknowledgments %s", l1[i].srcid,
                   l1[i].held_messages.size(), l1[i].held_lines.size(), l1[i].hold_acks ? "held" : "flowing");
      for (int i = 0; i < l1.size(); i++)
        foreach (l1[i].network[k])
          if (k < 3)
            $display("  waiting behind it: L1 %h %s for line %h tid %h", l1[i].srcid,
                     l1[i].network[k].cleanup ? "cleanup" : "acknowledgment", l1[i].network[k].line, l1[i].network[k].tid);
    endfunction

    // ------------------------------------------------------------------------
    // Checks once traffic has drained
    // ------------------------------------------------------------------------

    function void check_copies();
      int compared = 0;
      for (int i = 0; i < l1.size(); i++)
        foreach (l1[i].copies[line]) begin
          compared++;
          if (l1[i].copies[line] !== model.read_line(line))
            fail($sformatf("L1 %h holds line %h with data that differs from memory", l1[i].srcid, line));
        end
      note($sformatf("%0d L1 copies compared", compared));
    endfunction

  endclass

endpackage
