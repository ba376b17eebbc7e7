// ============================================================================
// memcache_tb.sv : self-checking testbench of the memory-cache slice
// ============================================================================

`timescale 1ns/1ps

module memcache_tb #(
  parameter int BANKS = 2
);

  import memcache_model_pkg::*;
  import memcache_tb_pkg::*;

  localparam bit [5:0] SEGMENT = 6'h2B;
  localparam real      PCLK_PERIOD_NS = 10.0;

  // Sustained requests per cycle: four banks offer two lookups per cycle
  // against the port's one, two banks offer one, which bank conflicts,
  // replays and refills bring to about 0.8.
  localparam real      RATE_MINIMUM = (BANKS == 4) ? 0.99 : 0.79;

  // register offsets
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_ERROR_ADDR_LO = 12'h008;
  localparam bit [11:0] REG_ERROR_ADDR_HI = 12'h00C;
  localparam bit [11:0] REG_READ_HITS     = 12'h010;
  localparam bit [11:0] REG_READ_MISSES   = 12'h014;
  localparam bit [11:0] REG_WRITES        = 12'h018;
  localparam bit [11:0] REG_SC_FAILS      = 12'h01C;
  localparam bit [11:0] REG_BROADCASTS    = 12'h020;
  localparam bit [11:0] REG_WRITE_BACKS   = 12'h024;
  localparam bit [11:0] REG_ERRORS        = 12'h028;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  real          period_ns;
  string        test;
  int unsigned  seed;
  longint       timeout_cycles;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         test_mode;

  logic         req_valid;
  logic         req_ready;
  logic [39:0]  req_addr;
  logic [63:0]  req_data;
  logic [7:0]   req_be;
  logic [2:0]   req_cmd;
  logic [7:0]   req_srcid;
  logic [3:0]   req_tid;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [255:0] rsp_data;
  logic         rsp_last;
  logic [7:0]   rsp_srcid;
  logic [3:0]   rsp_tid;
  logic         rsp_error;
  logic         rsp_ack_valid;
  logic         rsp_ack_ready;
  logic [63:0]  rsp_ack_data;
  logic [7:0]   rsp_ack_srcid;
  logic [3:0]   rsp_ack_tid;
  logic [1:0]   rsp_ack_status;
  logic         coh_valid;
  logic         coh_ready;
  logic [1:0]   coh_kind;
  logic [7:0]   coh_dest;
  logic [39:3]  coh_addr;
  logic [63:0]  coh_data;
  logic [7:0]   coh_be;
  logic [3:0]   coh_tid;
  logic         coh_ack_valid;
  logic         coh_ack_ready;
  logic         coh_ack_kind;
  logic [3:0]   coh_ack_tid;
  logic [7:0]   coh_ack_srcid;
  logic [39:6]  coh_ack_addr;
  logic         ext_req_valid;
  logic         ext_req_ready;
  logic         ext_req_write;
  logic [39:6]  ext_req_addr;
  logic [255:0] ext_req_data;
  logic         ext_req_last;
  logic [3:0]   ext_req_tid;
  logic         ext_rsp_valid;
  logic         ext_rsp_ready;
  logic [255:0] ext_rsp_data;
  logic         ext_rsp_last;
  logic [3:0]   ext_rsp_tid;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [15:0]  scan_out;

  memcache_env env;

  initial begin
    period_ns = 1.2195;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2195;
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
      timeout_cycles = 150000;
    void'($urandom(seed));
    env = new(SEGMENT, BANKS, test == "sharer_overflow" ? 256 : L1S);
    env.verbose = $test$plusargs("verbose");
  end

  initial begin
    clk = 1'b0;
    #(0.1);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A test may stretch one low phase of pclk to move its phase against clk.
  real pclk_stretch_ns = 0.0;

  initial begin
    pclk = 1'b0;
    #(0.37);
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      if (!pclk && pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Sign-off builds the design with its own parameter values, so BANKS
  // reaches it only in the four-bank build of the testbench, which defines
  // PASS_BANKS_TO_DESIGN.
`ifdef PASS_BANKS_TO_DESIGN
  memcache #(
    .BANKS (BANKS)
  ) dut (
`else
  memcache dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .segment        (SEGMENT),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_be         (req_be),
    .req_cmd        (req_cmd),
    .req_srcid      (req_srcid),
    .req_tid        (req_tid),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_srcid      (rsp_srcid),
    .rsp_tid        (rsp_tid),
    .rsp_error      (rsp_error),
    .rsp_ack_valid  (rsp_ack_valid),
    .rsp_ack_ready  (rsp_ack_ready),
    .rsp_ack_data   (rsp_ack_data),
    .rsp_ack_srcid  (rsp_ack_srcid),
    .rsp_ack_tid    (rsp_ack_tid),
    .rsp_ack_status (rsp_ack_status),
    .coh_valid      (coh_valid),
    .coh_ready      (coh_ready),
    .coh_kind       (coh_kind),
    .coh_dest       (coh_dest),
    .coh_addr       (coh_addr),
    .coh_data       (coh_data),
    .coh_be         (coh_be),
    .coh_tid        (coh_tid),
    .coh_ack_valid  (coh_ack_valid),
    .coh_ack_ready  (coh_ack_ready),
    .coh_ack_kind   (coh_ack_kind),
    .coh_ack_tid    (coh_ack_tid),
    .coh_ack_srcid  (coh_ack_srcid),
    .coh_ack_addr   (coh_ack_addr),
    .ext_req_valid  (ext_req_valid),
    .ext_req_ready  (ext_req_ready),
    .ext_req_write  (ext_req_write),
    .ext_req_addr   (ext_req_addr),
    .ext_req_data   (ext_req_data),
    .ext_req_last   (ext_req_last),
    .ext_req_tid    (ext_req_tid),
    .ext_rsp_valid  (ext_rsp_valid),
    .ext_rsp_ready  (ext_rsp_ready),
    .ext_rsp_data   (ext_rsp_data),
    .ext_rsp_last   (ext_rsp_last),
    .ext_rsp_tid    (ext_rsp_tid),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr)
  );

  // ==========================================================================
  // Core ports: sample at the edge, drive after it
  // ==========================================================================

  initial begin
    test_mode     = 1'b0;
    req_valid     = 1'b0;
    req_addr      = '0;
    req_data      = '0;
    req_be        = '0;
    req_cmd       = '0;
    req_srcid     = '0;
    req_tid       = '0;
    rsp_ready     = 1'b0;
    rsp_ack_ready = 1'b0;
    coh_ready     = 1'b0;
    coh_ack_valid = 1'b0;
    coh_ack_kind  = 1'b0;
    coh_ack_tid   = '0;
    coh_ack_srcid = '0;
    coh_ack_addr  = '0;
    ext_req_ready = 1'b0;
    ext_rsp_valid = 1'b0;
    ext_rsp_data  = '0;
    ext_rsp_last  = 1'b0;
    ext_rsp_tid   = '0;
  end

  // The clock-edge process draws its own random numbers, so it is seeded
  // too; the seed of the test process does not reach it in every simulator.
  bit edge_seeded = 0;

  always @(posedge clk) begin
    if (!edge_seeded) begin
      void'($urandom(seed ^ 32'h5EED_0001));
      edge_seeded = 1;
    end
    if (env != null) begin
      env.rst_n          = rst_n;
      env.req_ready      = req_ready;
      env.rsp_valid      = rsp_valid;
      env.rsp_data       = rsp_data;
      env.rsp_last       = rsp_last;
      env.rsp_srcid      = rsp_srcid;
      env.rsp_tid        = rsp_tid;
      env.rsp_error      = rsp_error;
      env.rsp_ack_valid  = rsp_ack_valid;
      env.rsp_ack_data   = rsp_ack_data;
      env.rsp_ack_srcid  = rsp_ack_srcid;
      env.rsp_ack_tid    = rsp_ack_tid;
      env.rsp_ack_status = rsp_ack_status;
      env.coh_valid      = coh_valid;
      env.coh_kind       = coh_kind;
      env.coh_dest       = coh_dest;
      env.coh_addr       = coh_addr;
      env.coh_data       = coh_data;
      env.coh_be         = coh_be;
      env.coh_tid        = coh_tid;
      env.coh_ack_ready  = coh_ack_ready;
      env.ext_req_valid  = ext_req_valid;
      env.ext_req_write  = ext_req_write;
      env.ext_req_addr   = ext_req_addr;
      env.ext_req_data   = ext_req_data;
      env.ext_req_last   = ext_req_last;
      env.ext_req_tid    = ext_req_tid;
      env.ext_rsp_ready  = ext_rsp_ready;
      env.step();
      req_valid     <= env.drive_req_valid;
      req_addr      <= env.drive_req_addr;
      req_data      <= env.drive_req_data;
      req_be        <= env.drive_req_be;
      req_cmd       <= env.drive_req_cmd;
      req_srcid     <= env.drive_req_srcid;
      req_tid       <= env.drive_req_tid;
      rsp_ready     <= env.drive_rsp_ready;
      rsp_ack_ready <= env.drive_rsp_ack_ready;
      coh_ready     <= env.drive_coh_ready;
      coh_ack_valid <= env.drive_coh_ack_valid;
      coh_ack_kind  <= env.drive_coh_ack_kind;
      coh_ack_tid   <= env.drive_coh_ack_tid;
      coh_ack_srcid <= env.drive_coh_ack_srcid;
      coh_ack_addr  <= env.drive_coh_ack_addr;
      ext_req_ready <= env.drive_ext_req_ready;
      ext_rsp_valid <= env.drive_ext_rsp_valid;
      ext_rsp_data  <= env.drive_ext_rsp_data;
      ext_rsp_last  <= env.drive_ext_rsp_last;
      ext_rsp_tid   <= env.drive_ext_rsp_tid;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit  apb_busy;
  bit  presetn_released;
  int  presetn_low_edges;

  initial begin
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    apb_busy   = 0;
    presetn_released  = 0;
    presetn_low_edges = 0;
  end

  // apb_ready stays low while the bridge is in reset; at power-up the
  // synchronizer takes its reset at a clock edge, so the check starts later
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      presetn_low_edges++;
      if (presetn_low_edges >= (presetn_released ? 2 : 4) && apb_ready !== 1'b0)
        env.fail("apb_ready is not low during the APB reset");
    end
    else begin
      presetn_low_edges = 0;
      presetn_released = 1;
    end
  end

  // One access, driven at the falling edge of pclk. With start_now the
  // setup phase starts at once, which the reset tests use for the first
  // cycle after a reset.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output int wait_cycles,
                            input bit start_now = 0);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1;
    if (!start_now)
      @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_ready !== 1'b1 && wait_cycles < 400 && presetn === 1'b1);
    rdata  = apb_rdata;
    slverr = apb_slverr;
    if (apb_ready !== 1'b1 && presetn === 1'b1)
      env.fail($sformatf("APB access to %h did not complete", address));
    else if (presetn === 1'b1 && $isunknown({apb_rdata, apb_slverr}))
      env.fail($sformatf("APB access to %h completed with unknown data", address));
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata);
    bit slverr;
    int wait_cycles;
    apb_access(0, address, 0, rdata, slverr, wait_cycles);
    if (slverr)
      env.fail($sformatf("APB read of %h failed", address));
  endtask

  task automatic apb_write_register(input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit        slverr;
    int        wait_cycles;
    apb_access(1, address, wdata, rdata, slverr, wait_cycles);
    if (slverr)
      env.fail($sformatf("APB write of %h failed", address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      env.fail($sformatf("register %s reads %h, expected %h", name, value, expected));
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  bit [31:0] offset_writes;
  bit [31:0] offset_sc_fails;
  bit [31:0] offset_errors;
  bit [31:0] offset_broadcasts;
  bit [31:0] offset_write_backs;
  int        reads_base;

  task automatic clear_offsets();
    offset_writes      = 0;
    offset_sc_fails    = 0;
    offset_errors      = 0;
    offset_broadcasts  = 0;
    offset_write_backs = 0;
    reads_base         = 0;
  endtask

  // Counters are read only once traffic has drained.
  task automatic check_counters();
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] status;
    apb_expect(REG_WRITES, env.model.writes_performed + offset_writes, "WRITES");
    apb_expect(REG_SC_FAILS, env.model.sc_fails + offset_sc_fails, "SC_FAILS");
    apb_expect(REG_ERRORS, env.model.errors + offset_errors, "ERRORS");
    apb_expect(REG_BROADCASTS, env.broadcasts_since_reset + offset_broadcasts, "BROADCASTS");
    apb_expect(REG_WRITE_BACKS, env.write_backs_since_reset + offset_write_backs, "WRITE_BACKS");
    apb_read(REG_READ_HITS, hits);
    apb_read(REG_READ_MISSES, misses);
    if (hits + misses < env.model.line_reads - reads_base || hits + misses > 2 * env.model.line_reads)
      env.fail($sformatf("READ_HITS %0d and READ_MISSES %0d do not account for %0d line reads",
                         hits, misses, env.model.line_reads));
    apb_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      env.fail("STATUS shows the sweep not done");
    if (status[11:8] !== 4'd0)
      env.fail($sformatf("STATUS shows %0d live transactions with no traffic", status[11:8]));
    if (status[20:16] !== 5'(env.model.reservations_in_use()))
      env.fail($sformatf("STATUS shows %0d reservations, expected %0d", status[20:16],
                         env.model.reservations_in_use()));
  endtask

  // The table may keep an entry free while a request waits for a grant, so
  // only an overflow is an error here.
  task automatic show_live_entries(string where);
    bit [31:0] status;
    apb_read(REG_STATUS, status);
    $display("%s: STATUS shows %0d live transactions", where, status[11:8]);
    if (status[11:8] > 4'd8)
      env.fail($sformatf("STATUS shows %0d live transactions", status[11:8]));
  endtask

  task automatic check_registers_basic();
    bit [31:0] value;
    bit        slverr;
    int        wait_cycles;
    apb_expect(REG_ID, 32'h4D43_0001, "ID");

    // unknown offsets fail and keep nothing
    apb_access(1, 12'h02C, 32'hFFFF_FFFF, value, slverr, wait_cycles);
    if (!slverr)
      env.fail("write to offset 02C completed without apb_slverr");
    apb_access(0, 12'h02C, 0, value, slverr, wait_cycles);
    if (!slverr)
      env.fail("read of offset 02C completed without apb_slverr");
    apb_access(0, 12'hFFC, 0, value, slverr, wait_cycles);
    if (!slverr)
      env.fail("read of offset FFC completed without apb_slverr");

    // a counter takes the written value
    apb_write_register(REG_READ_HITS, 32'h1234_5678);
    apb_expect(REG_READ_HITS, 32'h1234_5678, "READ_HITS");
    apb_write_register(REG_READ_HITS, 32'h0);
    apb_write_register(REG_READ_MISSES, 32'h0);
    reads_base = env.model.line_reads;
    // SC_FAILS wraps during the LL/SC tests
    apb_write_register(REG_SC_FAILS, 32'hFFFF_FFFE);
    offset_sc_fails = 32'hFFFF_FFFE - env.model.sc_fails;
  endtask

  // ==========================================================================
  // Helpers for the tests
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic post(input int l1, input bit [2:0] command, input bit [39:0] address,
                      input bit [63:0] data, input bit [7:0] be, output int id);
    int waited = 0;
    if (command == CMD_READ || command == CMD_READ_INS)
      env.evict(l1, address[39:6]);
    id = env.issue(l1, command, address, data, be);
    while (id == 0 && waited < 5000) begin
      @(negedge clk);
      waited++;
      id = env.issue(l1, command, address, data, be);
    end
    if (id == 0)
      env.fail($sformatf("L1 %0d could not issue command %0d to %h", l1, command, address));
  endtask

  // Keep a few requests queued at the port, and fail if the port stalls.
  task automatic wait_queue(int depth, int limit = 5000);
    int waited = 0;
    while (env.queue.size() > depth && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      env.fail($sformatf("request port stalled for %0d cycles", limit));
  endtask

  task automatic wait_answer(int id, int limit = 5000);
    int waited = 0;
    while (!env.answered(id) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!env.answered(id))
      env.fail($sformatf("request %0d not answered within %0d cycles", id, limit));
  endtask

  task automatic do_request(input int l1, input bit [2:0] command, input bit [39:0] address,
                            input bit [63:0] data = 0, input bit [7:0] be = 8'hFF);
    int id;
    post(l1, command, address, data, be, id);
    wait_answer(id);
  endtask

  // An L1 that holds the line evicts it first, as it may read only lines
  // that it does not hold.
  task automatic read_line(int l1, bit [39:0] address);
    env.evict(l1, address[39:6]);
    do_request(l1, CMD_READ, address);
  endtask

  task automatic write_word(int l1, bit [39:0] address, bit [63:0] data, bit [7:0] be = 8'hFF);
    do_request(l1, CMD_WRITE, address, data, be);
  endtask

  // Wait until nothing is open, give the slice time for the last cleanups,
  // then compare every copy with memory.
  task automatic drain(int limit = 15000);
    int waited = 0;
    bit quiet = 0;
    env.traffic = 0;
    while (!quiet && waited < limit) begin
      @(negedge clk);
      waited++;
      if (env.idle()) begin
        int calm = 0;
        while (calm < 40 && env.idle() && rsp_valid !== 1'b1 && rsp_ack_valid !== 1'b1 &&
               coh_valid !== 1'b1 && ext_req_valid !== 1'b1) begin
          @(negedge clk);
          calm++;
        end
        quiet = calm >= 40;
      end
    end
    if (!quiet) begin
      env.fail($sformatf("traffic did not drain within %0d cycles (%0d requests open)", limit,
                         env.open_requests()));
      env.report_open();
      return;
    end
    env.shadow_settle();
    env.check_copies();
  endtask

  task automatic set_pressure(int percent);
    env.rsp_ready_percent     = percent;
    env.rsp_ack_ready_percent = percent;
    env.coh_ready_percent     = percent;
    env.ext_req_ready_percent = percent;
  endtask

  task automatic expect_count(string what, int count_before, int count_after, int low, int high);
    if (count_after - count_before < low || count_after - count_before > high)
      env.fail($sformatf("%s: %0d messages, expected %0d to %0d", what, count_after - count_before, low, high));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The core reset is asserted between clock edges and held for the given
  // number of cycles. A request is presented during it, so that it is taken
  // in the first cycle in which req_ready is high again.
  task automatic core_reset(int low_cycles, int l1, bit [39:0] first_address);
    int id;
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    env.core_reset();
    clear_offsets();
    repeat (low_cycles) @(negedge clk);
    id = env.issue(l1, CMD_READ, first_address);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    env.core_release(presetn !== 1'b1);
    wait_answer(id);
    if (env.sweep_cycles > SWEEP_MAX)
      env.fail($sformatf("sweep took %0d cycles", env.sweep_cycles));
    $display("core reset: sweep ended %0d cycles after the release, first request taken at once",
             env.sweep_cycles);
  endtask

  task automatic power_up();
    int id;
    rst_n = 1'b0;
    presetn = 1'b0;
    env.core_reset();
    clear_offsets();
    repeat (12) @(negedge clk);
    id = env.issue(0, CMD_READ, env.interleaved(1, 0));
    #(period_ns * 0.25);
    rst_n = 1'b1;
    env.core_release(presetn !== 1'b1);
    wait_answer(id);
    #(150.0);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    // first pclk cycle after the release
    begin
      bit [31:0] value;
      bit        slverr;
      int        wait_cycles;
      apb_access(0, REG_ID, 0, value, slverr, wait_cycles, 1);
      if (slverr || value !== 32'h4D43_0001)
        env.fail($sformatf("first APB access after power-up read %h slverr %b", value, slverr));
    end
  endtask

  // ==========================================================================
  // Directed tests: basic operation
  // ==========================================================================

  task automatic test_basic();
    bit [39:0] a;
    bit [39:0] c;
    bit [39:0] o;
    bit [39:0] d;
    int        count_before;
    int        id;
    bit [31:0] key;
    bit [31:0] value;
    int        reads_before;
    int        writes_before;

    env.ack_delay_max = 6;
    check_registers_basic();

    // read miss, hit, and a write that updates both sharers; each line read
    // counts once, as a hit or as a miss
    a = env.interleaved(100, 13, 2);
    apb_write_register(REG_READ_HITS, 32'h0);
    apb_write_register(REG_READ_MISSES, 32'h0);
    read_line(1, a);
    read_line(2, a);
    apb_expect(REG_READ_MISSES, 32'd1, "READ_MISSES after one cold and one warm read");
    apb_expect(REG_READ_HITS, 32'd1, "READ_HITS after one cold and one warm read");
    reads_base = env.model.line_reads - 2;
    count_before = env.coh_counts[KIND_UPDATE];
    write_word(3, a, 64'h0123_4567_89AB_CDEF, 8'h3C);
    expect_count("write to a line with two sharers", count_before, env.coh_counts[KIND_UPDATE], 2, 2);
    write_word(1, a, 64'hFEDC_BA98_7654_3210, 8'hFF);
    expect_count("writer among the sharers", count_before, env.coh_counts[KIND_UPDATE], 4, 4);
    drain();

    // instruction line: a write broadcasts
    c = env.interleaved(101, 18);
    do_request(3, CMD_READ_INS, c);
    do_request(4, CMD_READ_INS, c);
    count_before = env.coh_counts[KIND_BROADCAST];
    write_word(5, c | 40'h18, 64'h1111_2222_3333_4444);
    expect_count("write to a code line", count_before, env.coh_counts[KIND_BROADCAST], 1, 1);
    read_line(6, c);
    count_before = env.coh_counts[KIND_UPDATE];
    write_word(6, c | 40'h8, 64'h5555_6666_7777_8888);
    expect_count("code bit cleared by the broadcast", count_before, env.coh_counts[KIND_UPDATE], 1, 1);
    drain();

    // more than four sharers
    o = env.interleaved(102, 23);
    for (int i = 0; i < 6; i++)
      read_line(i, o);
    count_before = env.coh_counts[KIND_BROADCAST];
    write_word(7, o, 64'hAAAA_BBBB_CCCC_DDDD, 8'h81);
    expect_count("write to a line with six sharers", count_before, env.coh_counts[KIND_BROADCAST], 1, 1);
    drain();

    // cleanup leaves no sharer, so a write sends nothing
    d = env.interleaved(103, 24);
    read_line(2, d);
    env.evict(2, d[39:6]);
    drain();
    count_before = env.coh_counts[KIND_UPDATE] + env.coh_counts[KIND_BROADCAST];
    write_word(4, d, 64'h0BAD_CAFE_0BAD_CAFE);
    expect_count("write after the only cleanup", count_before,
                 env.coh_counts[KIND_UPDATE] + env.coh_counts[KIND_BROADCAST], 0, 0);

    // a write of no bytes is fetched and updates the sharers
    read_line(0, env.interleaved(104, 25));
    count_before = env.coh_counts[KIND_UPDATE];
    write_word(1, env.interleaved(104, 25, 5), 64'hFFFF_FFFF_FFFF_FFFF, 8'h00);
    expect_count("write of no bytes", count_before, env.coh_counts[KIND_UPDATE], 1, 1);
    write_word(1, env.interleaved(105, 25, 5), 64'hFFFF_FFFF_FFFF_FFFF, 8'h00);
    drain();

    // clean and dirty victims: one set, twelve lines
    for (int t = 0; t < 12; t++)
      write_word(t % 8, env.interleaved(200 + t, 38, t % 8), {32'(t), 32'hD1D1_0000 + 32'(t)}, 8'hFF);
    for (int t = 0; t < 12; t++)
      read_line((t + 1) % 8, env.interleaved(200 + t, 38));
    for (int t = 0; t < 12; t++)
      read_line((t + 3) % 8, env.interleaved(300 + t, 38));
    if (env.external.write_back_count == 0)
      env.fail("no dirty victim was written back");
    drain();

    // eight dirty lines fill each of four sets and stay resident
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 8; w++)
        write_word(w, env.interleaved(800 + w, 200 + s, w), {32'hA11C_0000 + 32'(8 * s + w), 32'(w)});
    drain();
    reads_before  = env.external.read_count;
    writes_before = env.external.write_back_count;
    apb_write_register(REG_READ_HITS, 32'h0);
    apb_write_register(REG_READ_MISSES, 32'h0);
    reads_base = env.model.line_reads;
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 8; w++)
        read_line((w + 1) % 8, env.interleaved(800 + w, 200 + s));
    if (env.external.read_count != reads_before || env.external.write_back_count != writes_before)
      env.fail($sformatf("eight lines of one set: %0d line reads and %0d write-backs on the external port",
                         env.external.read_count - reads_before, env.external.write_back_count - writes_before));
    apb_expect(REG_READ_HITS, 32'd32, "READ_HITS after reading four full sets");
    apb_expect(REG_READ_MISSES, 32'd0, "READ_MISSES after reading four full sets");
    drain();

    // eight more lines per set evict them, then all sixteen are read back
    for (int t = 0; t < L1S; t++)
      env.evict_all(t);
    drain();
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 8; w++)
        write_word(w, env.interleaved(810 + w, 200 + s, 7 - w), {32'hB22C_0000 + 32'(8 * s + w), 32'(w)});
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 16; w++)
        read_line((w + 2) % 8, env.interleaved(800 + (w < 8 ? w : w + 2), 200 + s));
    if (env.external.write_back_count - writes_before < 32)
      env.fail($sformatf("sixteen dirty lines in each of four sets gave only %0d write-backs",
                         env.external.write_back_count - writes_before));
    drain();

    // victims with sharers: pointers get invalidates, code lines a broadcast
    for (int t = 0; t < 3; t++)
      do_request(t, CMD_READ_INS, env.interleaved(400, 43));
    for (int t = 0; t < 10; t++)
      read_line(t % 8, env.interleaved(401 + t, 43));
    drain();
    if (env.coh_counts[KIND_INVALIDATE] == 0)
      env.fail("no victim with sharers was invalidated");

    // LL and SC
    a = env.interleaved(500, 44, 3);
    do_request(0, CMD_LL, a);
    key = env.l1[0].keys[a[39:6]];
    do_request(1, CMD_LL, a | 40'h4);
    if (env.l1[1].keys[a[39:6]] !== key)
      env.fail("second LL to a reserved line got another key");
    do_request(0, CMD_SC, a, {key, 32'hC0DE_0001});
    do_request(1, CMD_SC, a | 40'h4, {key, 32'hC0DE_0002});
    do_request(2, CMD_SC, a, {key - 32'd1, 32'hC0DE_0003});
    do_request(2, CMD_LL, a);
    key = env.l1[2].keys[a[39:6]];
    write_word(3, a | 40'h20, 64'h7);
    do_request(2, CMD_SC, a, {key, 32'hC0DE_0004});
    do_request(4, CMD_SC, env.interleaved(501, 44), {32'd1, 32'h5});

    // seventeen reservations: the oldest goes
    for (int t = 0; t < 17; t++)
      do_request(t % 8, CMD_LL, env.interleaved(600 + t, 48 + t % 4));
    do_request(0, CMD_SC, env.interleaved(600, 48), {env.l1[0].keys[env.interleaved(600, 48) >> 6], 32'h1});
    do_request(1, CMD_SC, env.interleaved(601, 49), {env.l1[1].keys[env.interleaved(601, 49) >> 6], 32'h2});
    drain();

    // errors: outside the segment and reserved commands
    apb_write_register(REG_ERROR_ADDR_HI, 32'h8000_0000);
    apb_read(REG_ERROR_ADDR_HI, value);
    if (value[31] !== 1'b0)
      env.fail("error log still valid after it was cleared");
    a = {SEGMENT ^ 6'h05, 34'h1_2345_6789};
    do_request(2, CMD_READ, a);
    do_request(3, CMD_WRITE, a, 64'h1);
    do_request(4, 3'd5, env.interleaved(700, 5));
    do_request(5, 3'd6, env.interleaved(700, 5));
    do_request(6, 3'd7, env.interleaved(700, 5));
    do_request(7, CMD_LL, {SEGMENT ^ 6'h10, 34'h0_0000_0040});
    apb_expect(REG_ERROR_ADDR_LO, a[31:0], "ERROR_ADDR_LO");
    apb_expect(REG_ERROR_ADDR_HI, {1'b1, 12'h0, CMD_READ, srcid_of(2), a[39:32]}, "ERROR_ADDR_HI");

    // a cleared log reads zero in every field, also after a command with bit 2 set
    apb_write_register(REG_ERROR_ADDR_HI, 32'h8000_0000);
    a = env.interleaved(701, 6, 6);
    do_request(6, 3'd7, a);
    apb_expect(REG_ERROR_ADDR_LO, a[31:0], "ERROR_ADDR_LO of a reserved command");
    apb_expect(REG_ERROR_ADDR_HI, {1'b1, 12'h0, 3'd7, srcid_of(6), a[39:32]}, "ERROR_ADDR_HI of a reserved command");
    apb_write_register(REG_ERROR_ADDR_HI, 32'h8000_0000);
    apb_expect(REG_ERROR_ADDR_HI, 32'h0, "ERROR_ADDR_HI after the log was cleared");
    a = {SEGMENT ^ 6'h21, 34'h3_0000_0100};
    do_request(7, CMD_SC, a, {32'd1, 32'h0});
    apb_expect(REG_ERROR_ADDR_HI, {1'b1, 12'h0, CMD_SC, srcid_of(7), a[39:32]}, "ERROR_ADDR_HI of an SC outside the segment");
    apb_write_register(REG_ERROR_ADDR_HI, 32'h8000_0000);
    apb_expect(REG_ERROR_ADDR_HI, 32'h0, "ERROR_ADDR_HI after the log was cleared");
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic fill_pool(int lines, int sets, int code_lines, int locks);
    env.pool.delete();
    env.code_pool.delete();
    env.lock_pool.delete();
    for (int i = 0; i < lines; i++)
      env.pool.push_back(env.interleaved(1000 + i, 80 + i % sets));
    for (int i = 0; i < code_lines; i++)
      env.code_pool.push_back(env.interleaved(2000 + i, 80 + 4 * (i % 3) + i % 4));
    for (int i = 0; i < locks; i++)
      env.lock_pool.push_back(env.interleaved(3000 + i, 160 + 4 * (i % 2) + i % 4));
  endtask

  task automatic random_phase(int length);
    env.traffic = 1;
    cycles(length);
    env.traffic = 0;
    drain();
  endtask

  task automatic test_random(int pressure);
    int lines;
    int sets;
    if (!$value$plusargs("lines=%d", lines))
      lines = 48;
    if (!$value$plusargs("sets=%d", sets))
      sets = 12;
    fill_pool(lines, sets, 4, 6);
    set_pressure(pressure);
    env.ack_delay_max = 12;
    env.evict_percent = 4;
    env.req_gap_percent = 10;
    random_phase(2500);

    // heavier back-pressure and more writes
    set_pressure(pressure / 2 + 5);
    env.weight_write = 60;
    env.ack_delay_max = 30;
    random_phase(2000);

    // no back-pressure, full rate
    set_pressure(100);
    env.req_gap_percent = 0;
    env.traffic_percent = 100;
    env.weight_write = 35;
    random_phase(2000);
    check_counters();
  endtask

  // ==========================================================================
  // Order, victims and full tables
  // ==========================================================================

  task automatic test_order();
    int        ids[$];
    int        id;
    bit [39:0] x;
    int        reads_before;
    bit [31:0] status;

    // back-to-back writes and reads to one line behind a miss
    x = env.interleaved(800, 121, 4);
    env.external.delay_min = 60;
    env.external.delay_spread = 10;
    for (int i = 0; i < 8; i++) begin
      post(i, (i % 3 == 2) ? CMD_READ : CMD_WRITE, x | 40'(i % 2 << 3), {32'(i), 32'hABCD_0000 + 32'(i)}, 8'hFF, id);
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();

    // writes and reads behind a write that waits for its acknowledgments
    env.external.delay_min = 4;
    env.external.delay_spread = 20;
    read_line(0, x);
    read_line(1, x);
    env.hold_coh_ready_low = 1;
    post(2, CMD_WRITE, x, 64'h1, 8'h01, id);
    ids.push_back(id);
    for (int i = 3; i < 8; i++) begin
      post(i, (i % 2) ? CMD_WRITE : CMD_READ, x | 40'(i << 3), 64'h100 * i, 8'hF0, id);
      ids.push_back(id);
    end
    cycles(80);
    env.hold_coh_ready_low = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();

    // nine concurrent misses to one set, the eight old lines dirty and shared
    for (int t = 0; t < 8; t++) begin
      write_word(t, env.interleaved(900 + t, 126, t), {32'hBEEF_0000 + 32'(t), 32'(t)});
      read_line((t + 1) % 8, env.interleaved(900 + t, 126));
    end
    env.external.delay_min = 30;
    env.external.delay_spread = 60;
    for (int t = 0; t < 9; t++) begin
      post(t % 8, t % 2 ? CMD_WRITE : CMD_READ, env.interleaved(920 + t, 126, t % 8), {32'hFACE_0000 + 32'(t), 32'(t)}, 8'hFF, id);
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();
    for (int t = 0; t < 9; t++)
      read_line((t + 2) % 8, env.interleaved(920 + t, 126));
    for (int t = 0; t < 8; t++)
      read_line((t + 3) % 8, env.interleaved(900 + t, 126));
    drain();

    // full transaction table: sixteen misses in flight, then full wait buffers
    env.hold_ext_rsp = 1;
    for (int t = 0; t < 16; t++) begin
      post(t % 8, CMD_READ, env.interleaved(1100 + t, 132 + t), 0, 8'hFF, id);
      ids.push_back(id);
    end
    for (int t = 0; t < 12; t++) begin
      post(t % 8, CMD_WRITE, env.interleaved(1100 + t % 4, 132 + t % 4, t % 8), 64'h5A5A_0000 + t, 8'hFF, id);
      ids.push_back(id);
    end
    cycles(200);
    show_live_entries("sixteen misses held");
    env.hold_ext_rsp = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();

    // eight misses, spread over the banks and one at a time, hold all eight
    // entries
    env.hold_ext_rsp = 1;
    reads_before = env.external.read_count;
    for (int t = 0; t < 8; t++) begin
      int waited = 0;
      post(t, CMD_READ, env.interleaved(1150 + t, 176 + t), 0, 8'hFF, id);
      ids.push_back(id);
      while (env.external.read_count < reads_before + t + 1 && waited < 300) begin
        @(negedge clk);
        waited++;
      end
      if (env.external.read_count < reads_before + t + 1)
        env.fail($sformatf("miss %0d of eight sent no line read while %0d were outstanding", t + 1, t));
    end
    apb_read(REG_STATUS, status);
    if (status[11:8] !== 4'd8)
      env.fail($sformatf("STATUS shows %0d live transactions with eight misses held", status[11:8]));
    env.hold_ext_rsp = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();

    // wait buffer: many requests to one busy line, with other lines busy too
    env.hold_ext_rsp = 1;
    for (int t = 0; t < 24; t++) begin
      post((t % 4 == 0) ? t / 4 : t % 8, (t % 4 == 0) ? CMD_READ : CMD_WRITE, env.interleaved(1200, 160, t % 8),
           64'h6B6B_0000 + t, 8'h0F, id);
      ids.push_back(id);
      post((t + 3) % 8, CMD_WRITE, env.interleaved(1201 + t % 3, 165 + t % 3, t % 8), 64'h7C7C_0000 + t, 8'hF0, id);
      ids.push_back(id);
    end
    cycles(150);
    env.hold_ext_rsp = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();

    // everything again under random back-pressure
    set_pressure(50);
    env.ack_delay_max = 20;
    fill_pool(20, 4, 2, 2);
    env.evict_percent = 5;
    random_phase(2000);
    set_pressure(100);
    check_counters();
  endtask

  // ==========================================================================
  // Cases from the second review of the plan
  // ==========================================================================

  task automatic test_review();
    bit [39:0] x;
    int        count_before;
    int        id;
    int        ids[$];

    // 1: overflow, a cleanup, then a write: still a broadcast
    x = env.interleaved(1300, 201);
    for (int i = 1; i <= 5; i++)
      read_line(i, x);
    env.evict(1, x[39:6]);
    cycles(2);
    count_before = env.coh_counts[KIND_BROADCAST];
    write_word(2, x | 40'h10, 64'h1111_0000_2222_0000);
    expect_count("write after overflow and one cleanup", count_before, env.coh_counts[KIND_BROADCAST], 1, 1);
    if (env.l1[5].copies.exists(x[39:6]))
      env.fail("L1 5 keeps its copy after the broadcast");
    drain();

    // 2: two sharers write one word at nearly the same time
    for (int round = 0; round < 6; round++) begin
      x = env.interleaved(1310 + round, 204 + round % 4, 3);
      read_line(3, x);
      read_line(4, x);
      read_line(6, x);
      post(3, CMD_WRITE, x, 64'h3333_3333_3333_3333 + round, 8'hFF, id);
      ids.push_back(id);
      cycles(round % 3);
      post(4, CMD_WRITE, x, 64'h4444_4444_4444_4444 + round, round % 2 ? 8'h0F : 8'hFF, id);
      ids.push_back(id);
      foreach (ids[i])
        wait_answer(ids[i]);
      ids.delete();
      drain();
    end

    // 3: a code read waits at rsp_ while another core's write broadcasts
    for (int round = 0; round < 3; round++) begin
      x = env.interleaved(1320 + round, 208 + round, 1);
      do_request(0, CMD_READ_INS, x);
      env.hold_rsp_ready_low = 1;
      post(2, CMD_READ_INS, x, 0, 8'hFF, id);
      ids.push_back(id);
      cycles(20);
      count_before = env.coh_counts[KIND_BROADCAST];
      post(3, CMD_WRITE, x, 64'h3C3C_3C3C_0000_0000 + round, 8'hFF, id);
      ids.push_back(id);
      cycles(60 + 40 * round);
      env.hold_rsp_ready_low = 0;
      foreach (ids[i])
        wait_answer(ids[i]);
      ids.delete();
      expect_count("write to a code line with a read waiting", count_before, env.coh_counts[KIND_BROADCAST], 1, 1);
      drain();
      if (env.l1[2].copies.exists(x[39:6]))
        env.fail("L1 2 kept the data of a read that met a broadcast");
    end

    // 4: ten misses fill the table; a write hits a shared line and a read
    // misses
    x = env.interleaved(1330, 215, 2);
    read_line(5, x);
    read_line(6, x);
    env.hold_ext_rsp = 1;
    for (int t = 0; t < 10; t++) begin
      post(t % 8, CMD_READ, env.interleaved(1340 + t, 216 + 4 * (t / 3) + t % 3), 0, 8'hFF, id);
      ids.push_back(id);
    end
    cycles(30);
    show_live_entries("review case 4");
    count_before = env.coh_counts[KIND_UPDATE];
    post(7, CMD_WRITE, x, 64'h0404_0404_0404_0404, 8'hFF, id);
    ids.push_back(id);
    post(4, CMD_READ, env.interleaved(1350, 230), 0, 8'hFF, id);
    ids.push_back(id);
    cycles(100);
    env.hold_ext_rsp = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    expect_count("write hit with the table full", count_before, env.coh_counts[KIND_UPDATE], 2, 2);
    drain();

    // 5: a read waits at rsp_ while its line is evicted by a multicast
    // invalidate and refetched by another L1. The cleanup that follows the
    // waiting read answers the invalidate and must not remove the new sharer.
    for (int t = 0; t < 7; t++) begin
      read_line(6, env.interleaved(1360 + t, 233));
      read_line(7, env.interleaved(1360 + t, 233));
    end
    x = env.interleaved(1370, 233);
    env.hold_rsp_ready_low = 1;
    post(0, CMD_READ, x, 0, 8'hFF, id);
    ids.push_back(id);
    cycles(120);
    count_before = env.coh_counts[KIND_INVALIDATE];
    post(5, CMD_READ, env.interleaved(1371, 233), 0, 8'hFF, id);
    ids.push_back(id);
    cycles(150);
    post(1, CMD_READ, x, 0, 8'hFF, id);
    ids.push_back(id);
    cycles(150);
    env.hold_rsp_ready_low = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    if (env.coh_counts[KIND_INVALIDATE] == count_before)
      $display("review case 5: the waiting read's line was not chosen as the victim");
    cycles(40);
    write_word(2, x | 40'h8, 64'h0505_0505_0505_0505);
    drain();
    if (env.l1[1].copies.exists(x[39:6]) && env.l1[1].copies[x[39:6]] !== env.model.read_line(x[39:6]))
      env.fail("review case 5: the cleanup after an invalidated waiting read removed the refetching L1 as sharer");

    victim_evicted_by_sharer();
    test_model_cases();
    check_counters();
  endtask

  // 6: one sharer of the victim evicts it while its invalidate is in the
  // network. Its one cleanup answers the invalidation, the late invalidate
  // finds no copy, and the miss must still wait for the other sharer.
  task automatic victim_evicted_by_sharer();
    bit [39:0] y = env.interleaved(1388, 236);
    bit [39:0] x = env.interleaved(1389, 236);
    bit [33:0] others[$];
    string     what = "review case 6";
    int        id_x;
    int        cleanups;
    bit        exercised;

    // seven lines with three sharers, so that Y with two is the victim
    for (int t = 0; t < 7; t++) begin
      bit [39:0] z = env.interleaved(1380 + t, 236);
      for (int l1 = 5; l1 < 8; l1++)
        read_line(l1, z);
      others.push_back(z[39:6]);
    end
    read_line(0, y);
    read_line(1, y);
    env.log_messages = 1;
    env.message_log.delete();

    // X takes Y, with the invalidate to L1 0 and the cleanup of L1 1 held
    env.hold_messages_to(0, y[39:6]);
    env.l1[1].hold_acks = 1;
    post(2, CMD_READ, x, 0, 8'hFF, id_x);
    wait_message(y[39:6], KIND_INVALIDATE, 0, what);
    exercised = env.l1[0].held_messages.size() == 1 && env.l1[0].copies.exists(y[39:6]);
    if (!exercised)
      env.fail($sformatf("%s not exercised: %0d messages held for L1 %h, copy of %h %b", what,
                         env.l1[0].held_messages.size(), srcid_of(0), y[39:6], env.l1[0].copies.exists(y[39:6])));

    // L1 0 evicts Y before its invalidate arrives
    cleanups = env.l1[0].cleanups_taken;
    env.evict(0, y[39:6]);
    wait_cleanup_taken(0, cleanups, what);

    // the invalidate reaches an L1 without a copy, which stays silent
    cleanups = env.l1[0].cleanups_taken;
    env.release_messages(0);
    wait_message(y[39:6], KIND_INVALIDATE, 1, what);
    cycles(150);
    if (env.l1[0].cleanups_taken != cleanups || env.l1[0].network.size() != 0)
      env.fail($sformatf("%s: bench: L1 %h answered an invalidate of %h, which it no longer holds", what, srcid_of(0),
                         y[39:6]));
    if (env.answered(id_x))
      env.fail($sformatf("%s: the miss to %h completed on the cleanup of L1 %h alone, before L1 %h answered for its victim %h",
                         what, x[39:6], srcid_of(0), srcid_of(1), y[39:6]));

    // the cleanup of L1 1 ends the invalidation
    cleanups = env.l1[1].cleanups_taken;
    env.l1[1].hold_acks = 0;
    wait_cleanup_taken(1, cleanups, what);
    wait_answer(id_x);
    if (env.by_id[id_x].first_beat_cycle <= env.l1[1].cleanup_cycle)
      env.fail($sformatf("%s: the miss to %h answered in cycle %0d, before the cleanup of L1 %h in cycle %0d", what,
                         x[39:6], env.by_id[id_x].first_beat_cycle, srcid_of(1), env.l1[1].cleanup_cycle));
    if (logged(y[39:6]) != 2 || logged(y[39:6], KIND_INVALIDATE, 0) != 1 || logged(y[39:6], KIND_INVALIDATE, 1) != 1)
      env.fail($sformatf("%s: %0d coherence messages for victim %h, expected one invalidate to each sharer", what,
                         logged(y[39:6]), y[39:6]));
    drain();
    expect_silent(others, what);
    env.log_messages = 0;
    env.message_log.delete();
    if (exercised)
      $display("%s victim evicted by a sharer: exercised, L1 %h evicted %h under its invalidate while the cleanup of L1 %h was held",
               what, srcid_of(0), y[39:6], srcid_of(1));
  endtask

  // ==========================================================================
  // Counterexamples of the protocol models
  // ==========================================================================

  function automatic int logged(bit [33:0] line, int kind = -1, int l1 = -1);
    int count = 0;
    foreach (env.message_log[i])
      if (env.message_log[i].line == line && (kind < 0 || env.message_log[i].kind == kind) &&
          (l1 < 0 || env.message_log[i].dest == srcid_of(l1)))
        count++;
    return count;
  endfunction

  function automatic int messages_total();
    return env.coh_counts[KIND_UPDATE] + env.coh_counts[KIND_INVALIDATE] + env.coh_counts[KIND_BROADCAST];
  endfunction

  task automatic wait_message(bit [33:0] line, int kind, int l1, string what, int limit = 2000);
    int waited = 0;
    while (logged(line, kind, l1) == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (logged(line, kind, l1) == 0)
      env.fail($sformatf("%s: no message of kind %0d for line %h within %0d cycles", what, kind, line, limit));
  endtask

  task automatic wait_accepted(int id, int limit = 2000);
    int waited = 0;
    while (!env.by_id[id].accepted && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!env.by_id[id].accepted)
      env.fail($sformatf("request %0d not accepted within %0d cycles", id, limit));
  endtask

  task automatic wait_cleanup_taken(int l1, int previous, string what, int limit = 500);
    int waited = 0;
    while (env.l1[l1].cleanups_taken == previous && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (env.l1[l1].cleanups_taken == previous)
      env.fail($sformatf("%s: cleanup of L1 %h not taken within %0d cycles", what, srcid_of(l1), limit));
  endtask

  task automatic live_entries(output int count);
    bit [31:0] status;
    apb_read(REG_STATUS, status);
    count = status[11:8];
  endtask

  // Seven lines of the set with two sharers each, so that a line with one
  // sharer in the eighth way is the only choice of victim.
  task automatic fill_set(int place, int first_tag, output bit [33:0] lines[$]);
    lines.delete();
    for (int t = 0; t < 7; t++) begin
      bit [39:0] z = env.interleaved(first_tag + t, place);
      read_line(6, z);
      read_line(7, z);
      lines.push_back(z[39:6]);
    end
  endtask

  task automatic expect_silent(bit [33:0] lines[$], string what);
    foreach (lines[i])
      if (logged(lines[i]) > 0)
        env.fail($sformatf("%s: %0d coherence messages for line %h, which is not involved", what, logged(lines[i]),
                           lines[i]));
  endtask

  // 4.1: a broadcast reaches its L1 after the write that sent it retired
  // and after that L1 read the line again
  task automatic model_late_broadcast();
    bit [39:0] x = env.interleaved(1700, 169);
    bit [33:0] line = x[39:6];
    string     what = "model case 4.1";
    int        id;
    int        cleanups;
    int        count_before;
    coh_record held;

    do_request(0, CMD_READ_INS, x);
    env.message_log.delete();
    env.hold_messages_to(0, line);
    post(0, CMD_WRITE, x | 40'h8, 64'h4141_0000_0000_0001, 8'hFF, id);
    wait_message(line, KIND_BROADCAST, -1, what);
    env.l1[0].hold_messages = 0;
    cycles(60);
    if (env.answered(id))
      env.fail($sformatf("%s: write to code line %h answered before any cleanup of the line", what, line));

    // A evicts X, and its cleanup answers the broadcast
    cleanups = env.l1[0].cleanups_taken;
    env.evict(0, line);
    wait_answer(id);
    if (env.l1[0].cleanups_taken == cleanups || env.by_id[id].answer_cycle <= env.l1[0].cleanup_cycle)
      env.fail($sformatf("%s: write answered in cycle %0d, before the cleanup of L1 %h", what,
                         env.by_id[id].answer_cycle, srcid_of(0)));

    // new copy, then the old broadcast
    do_request(0, CMD_READ, x);
    if (env.l1[0].held_messages.size() != 1 || !env.l1[0].copies.exists(line)) begin
      env.fail($sformatf("%s not exercised: %0d messages held, copy %b", what, env.l1[0].held_messages.size(),
                         env.l1[0].copies.exists(line)));
      env.release_messages(0);
      drain();
      return;
    end
    held = env.l1[0].held_messages[0];

    // the new copy is listed, so a write reaches it
    env.message_log.delete();
    write_word(2, x | 40'h18, 64'h4141_0000_0000_0003);
    if (logged(line, KIND_UPDATE, 0) != 1 || logged(line) != 1)
      env.fail($sformatf("%s: write after the new read sent %0d messages, %0d of them updates to L1 %h, expected one update",
                         what, logged(line), logged(line, KIND_UPDATE, 0), srcid_of(0)));
    cleanups = env.l1[0].cleanups_taken;
    env.release_messages(0);
    wait_cleanup_taken(0, cleanups, what);
    drain();

    // no sharer is left, so another writer sends nothing
    count_before = messages_total();
    write_word(1, x | 40'h10, 64'h4141_0000_0000_0002);
    expect_count($sformatf("%s: write after the late broadcast", what), count_before, messages_total(), 0, 0);
    drain();
    $display("%s late broadcast: exercised, broadcast tid %h reached L1 %h after the write retired and the line was read again, answered by a cleanup",
             what, held.tid, srcid_of(0));
  endtask

  // 4.2: the victim's only sharer has its line answer held in the network
  task automatic model_stray_cleanup();
    bit [39:0] y = env.interleaved(1717, 170);
    bit [39:0] x = env.interleaved(1718, 170);
    bit [33:0] others[$];
    string     what = "model case 4.2";
    int        id_y;
    int        id_x;
    int        id_again;
    bit        invalidated;

    fill_set(170, 1710, others);
    env.message_log.delete();
    env.hold_answers_to(1, y[39:6]);
    post(1, CMD_READ, y, 0, 8'hFF, id_y);
    wait_answer(id_y);

    // A's miss takes Y, whose only sharer B still waits for its answer
    post(0, CMD_READ, x, 0, 8'hFF, id_x);
    wait_message(y[39:6], KIND_INVALIDATE, 1, what);
    invalidated = logged(y[39:6], KIND_INVALIDATE, 1) > 0;
    cycles(150);
    if (env.answered(id_x))
      env.fail($sformatf("%s: the miss to %h completed before any cleanup of its victim %h", what, x[39:6], y[39:6]));

    // B uses Y once; its cleanup stays in the network until B reads Y again
    env.l1[1].hold_acks = 1;
    env.release_answers(1);
    if (env.l1[1].network.size() != 1 || !env.l1[1].network[0].cleanup)
      env.fail($sformatf("%s: bench: L1 %h queued no cleanup after its single use of %h", what, srcid_of(1), y[39:6]));
    post(1, CMD_READ, y, 0, 8'hFF, id_again);
    wait_accepted(id_again);
    for (int waited = 0; waited < 200 && !env.answered(id_again); waited++)
      @(negedge clk);
    if (env.answered(id_x) || env.answered(id_again))
      env.fail($sformatf("%s: the miss to %h or the new read of its victim %h completed before the victim's cleanup",
                         what, x[39:6], y[39:6]));
    env.l1[1].hold_acks = 0;
    wait_answer(id_x);
    wait_answer(id_again);
    if (env.by_id[id_x].answer_cycle <= env.l1[1].cleanup_cycle)
      env.fail($sformatf("%s: the miss to %h answered in cycle %0d, before the cleanup of its victim in cycle %0d", what,
                         x[39:6], env.by_id[id_x].answer_cycle, env.l1[1].cleanup_cycle));
    drain();
    expect_silent(others, what);

    // B is a sharer again and gets its own update
    env.message_log.delete();
    write_word(1, y | 40'h18, 64'h4242_0000_0000_0001);
    if (logged(y[39:6], KIND_UPDATE, 1) != 1 || logged(y[39:6]) != 1)
      env.fail($sformatf("%s: B's write of %h sent %0d messages, %0d of them updates to B, expected one update", what,
                         y[39:6], logged(y[39:6]), logged(y[39:6], KIND_UPDATE, 1)));
    drain();
    if (invalidated)
      $display("%s stray cleanup: exercised, victim invalidated while the sharer's line answer was held, cleanup held past the sharer's new read",
               what);
  endtask

  // 4.3: a cleanup arrives after the last acknowledgment of a write and
  // before the write's entry retires, then the line becomes a victim
  task automatic model_parked_cleanup();
    bit [39:0] y = env.interleaved(1727, 171);
    bit [39:0] x = env.interleaved(1728, 171);
    bit [39:0] blockers[$];
    bit [33:0] others[$];
    string     what = "model case 4.3";
    int        id_read;
    int        id_write;
    int        id_again;
    int        id_x;
    int        id;
    int        ids[$];
    int        cleanups;
    int        live_before;
    int        live_after;
    longint    ack_at;
    longint    cleanup_at;
    bit        in_window;

    fill_set(171, 1720, others);
    for (int t = 0; t < 6; t++) begin
      blockers.push_back(env.interleaved(1730 + t, 172 + t % 3));
      read_line(5, blockers[t]);
    end
    env.message_log.delete();

    // B's miss, A's write parked behind it; B gets the update before its data
    env.hold_ext_rsp = 1;
    env.hold_answers_to(1, y[39:6]);
    env.l1[1].hold_acks = 1;
    post(1, CMD_READ, y, 0, 8'hFF, id_read);
    post(0, CMD_WRITE, y | 40'h20, 64'h4343_0000_0000_0001, 8'hFF, id_write);
    cycles(40);
    env.hold_rsp_ack_ready_low = 1;
    env.hold_ext_rsp = 0;
    wait_message(y[39:6], KIND_UPDATE, 1, what);
    wait_answer(id_read);

    // Answers of six other writes fill the acknowledgment path, so that the
    // write's entry outlives its last acknowledgment.
    for (int t = 0; t < 6; t++) begin
      post(2 + t % 3, CMD_WRITE, blockers[t] | 40'h8, 64'h4343_0000_0000_0100 + t, 8'hFF, id);
      ids.push_back(id);
    end
    cycles(80);
    live_entries(live_before);

    // acknowledgment, then the cleanup after the single use of the data
    env.release_answers(1);
    if (env.l1[1].network.size() != 2 || env.l1[1].network[0].cleanup || !env.l1[1].network[1].cleanup)
      env.fail($sformatf("%s: bench: L1 %h does not hold an acknowledgment and a cleanup", what, srcid_of(1)));
    cleanups = env.l1[1].cleanups_taken;
    env.l1[1].hold_acks = 0;
    wait_cleanup_taken(1, cleanups, what);
    cycles(10);
    live_entries(live_after);
    ack_at = env.l1[1].ack_cycle;
    cleanup_at = env.l1[1].cleanup_cycle;
    in_window = ack_at < cleanup_at && live_after == live_before && live_after > 0 && !env.answered(id_write);

    // B reads Y again, and its answer is held, so that B holds nothing
    // when Y is invalidated
    post(1, CMD_READ, y, 0, 8'hFF, id_again);
    wait_accepted(id_again);
    cycles(20);
    env.hold_answers_to(1, y[39:6]);
    env.hold_rsp_ack_ready_low = 0;
    wait_answer(id_write);
    foreach (ids[i])
      wait_answer(ids[i]);
    wait_answer(id_again);

    post(0, CMD_READ, x, 0, 8'hFF, id_x);
    wait_message(y[39:6], KIND_INVALIDATE, 1, what);
    cycles(150);
    if (env.answered(id_x))
      env.fail($sformatf("%s: the miss to %h completed before any cleanup of its victim %h", what, x[39:6], y[39:6]));
    cleanups = env.l1[1].cleanups_taken;
    env.release_answers(1);
    wait_cleanup_taken(1, cleanups, what);
    wait_answer(id_x);
    if (env.by_id[id_x].answer_cycle <= env.l1[1].cleanup_cycle)
      env.fail($sformatf("%s: the miss to %h answered in cycle %0d, before the cleanup of its victim in cycle %0d", what,
                         x[39:6], env.by_id[id_x].answer_cycle, env.l1[1].cleanup_cycle));
    drain();
    expect_silent(others, what);
    if (in_window)
      $display("%s parked cleanup: exercised, cleanup taken %0d cycles after the last acknowledgment with the write's entry live (%0d live entries before and after), line then invalidated as a victim",
               what, cleanup_at - ack_at, live_after);
    else
      env.fail($sformatf("%s not exercised: acknowledgment in cycle %0d, cleanup in cycle %0d, %0d and %0d live entries",
                         what, ack_at, cleanup_at, live_before, live_after));
  endtask

  // 4.4: a write and a read close behind a miss whose refill comes at once;
  // the gap and the memory latency are swept over the bypass window
  task automatic model_refill_bypass();
    string     what = "model case 4.4";
    bit [31:0] hits;
    bit [31:0] misses;
    int        rounds = 0;
    int        delay_min = env.external.delay_min;
    int        delay_spread = env.external.delay_spread;

    for (int delay = 0; delay < 3; delay++)
      for (int gap = 0; gap < 4; gap++) begin
        bit [39:0] x = env.interleaved(1740 + rounds, 176 + rounds, 2);
        bit [33:0] line = x[39:6];
        int        ids[3];
        env.external.delay_min = delay;
        env.external.delay_spread = 0;
        apb_write_register(REG_READ_HITS, 32'h0);
        apb_write_register(REG_READ_MISSES, 32'h0);
        reads_base = env.model.line_reads;
        ids[0] = env.issue(1, CMD_READ, x);
        wait_accepted(ids[0]);
        cycles(gap);
        ids[1] = env.issue(2, CMD_WRITE, x, 64'h4444_0000_0000_0000 + rounds, 8'hFF);
        ids[2] = env.issue(3, CMD_READ, x);
        foreach (ids[i])
          wait_answer(ids[i]);
        drain();
        apb_read(REG_READ_HITS, hits);
        apb_read(REG_READ_MISSES, misses);
        if (hits != 1 || misses != 1)
          env.fail($sformatf("%s: gap %0d, memory delay %0d: READ_HITS %0d and READ_MISSES %0d, expected 1 and 1", what,
                             gap, delay, hits, misses));
        if (!env.line_fetches.exists(line) || env.line_fetches[line] != 1)
          env.fail($sformatf("%s: gap %0d, memory delay %0d: line %h read %0d times from external memory", what, gap,
                             delay, line, env.line_fetches.exists(line) ? env.line_fetches[line] : 0));
        rounds++;
      end
    env.external.delay_min = delay_min;
    env.external.delay_spread = delay_spread;
    $display("%s refill bypass: exercised, %0d rounds with the write 0 to 3 cycles behind the miss and memory answering 0 to 2 cycles after the line read",
             what, rounds);
  endtask

  // 4.5: nine misses to one empty set in a row, memory slow. The wait
  // buffer of the bank bounds how many of them are live at once.
  task automatic model_shared_way();
    string     what = "model case 4.5";
    int        delay_min = env.external.delay_min;
    int        delay_spread = env.external.delay_spread;
    int        live;
    int        fewest = 9;
    bit [39:0] written[$];
    bit [39:0] shared[$];
    bit [39:0] fresh;
    int        victims;
    int        ids[$];
    int        id;

    for (int round = 0; round < 3; round++) begin
      bit [39:0] lines[9];
      int        fetched = 0;
      env.external.delay_min = 300;
      env.external.delay_spread = 80;
      ids.delete();
      for (int t = 0; t < 9; t++) begin
        lines[t] = env.interleaved(1760 + 10 * round + t, 188 + round, t % 8);
        if (t % 2 == 0)
          id = env.issue(t % 8, CMD_READ, lines[t]);
        else
          id = env.issue((t + 3) % 8, CMD_WRITE, lines[t], {32'h4545_0000 + 32'(round), 32'(t)}, 8'hFF);
        if (id == 0)
          env.fail($sformatf("%s: bench: no free tid", what));
        else
          ids.push_back(id);
      end
      cycles(120);
      live_entries(live);
      foreach (lines[t])
        if (env.line_fetches.exists(lines[t][39:6]))
          fetched += env.line_fetches[lines[t][39:6]];
      if (fetched < 2 || fetched > 8 || live < fetched)
        env.fail($sformatf("%s round %0d: %0d line reads and %0d live entries before the first refill", what, round,
                           fetched, live));
      if (fetched < fewest)
        fewest = fetched;
      env.external.delay_min = 1;
      env.external.delay_spread = 40;
      foreach (ids[i])
        wait_answer(ids[i], 8000);
      drain();

      // every line keeps its own data and its sharers
      for (int t = 0; t < 9; t++)
        write_word((t + 5) % 8, lines[t] | 40'h38, {32'h4545_1000 + 32'(round), 32'(t)}, 8'hF0);
      for (int t = 0; t < 9; t++)
        read_line((t + 6) % 8, lines[t]);
      drain();
    end
    env.external.delay_min = delay_min;
    env.external.delay_spread = delay_spread;

    // Four ways are named by writes that wait for acknowledgments, and the
    // other four lines have more sharers. A miss must take one of those.
    // Four writes and the miss fit in what one bank can hold while every
    // idle bank keeps its token.
    env.message_log.delete();
    for (int t = 0; t < 8; t++) begin
      bit [39:0] line = env.interleaved(1790 + t, 192);
      if (t < 4) begin
        written.push_back(line);
        read_line(5, line);
      end
      else begin
        shared.push_back(line);
        read_line(6, line);
        read_line(7, line);
      end
    end
    fresh = env.interleaved(1798, 192, 1);
    drain();
    ids.delete();
    env.l1[5].hold_acks = 1;
    foreach (written[t]) begin
      post(t, CMD_WRITE, written[t] | 40'h10, 64'h4545_2000_0000_0000 + t, 8'hFF, id);
      ids.push_back(id);
    end
    cycles(60);
    post(0, CMD_READ, fresh, 0, 8'hFF, id);
    wait_answer(id);
    foreach (written[t])
      if (logged(written[t][39:6], KIND_INVALIDATE) > 0 || env.answered(ids[t]))
        env.fail($sformatf("%s: line %h was invalidated or its write answered while the write waited for acknowledgments",
                           what, written[t][39:6]));
    victims = 0;
    foreach (shared[t])
      if (logged(shared[t][39:6], KIND_INVALIDATE) == 2)
        victims++;
    if (victims != 1 || env.message_log.size() != 6)
      env.fail($sformatf("%s: the miss to %h invalidated %0d lines with two sharers (expected one), %0d messages",
                         what, fresh[39:6], victims, env.message_log.size()));
    env.l1[5].hold_acks = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    drain();
    $display("%s two misses on one way: exercised, 3 rounds of nine misses to one empty set with at least %0d live at once, and a miss that found four ways named by waiting writes",
             what, fewest);
  endtask

  task automatic test_model_cases();
    env.log_messages = 1;
    model_late_broadcast();
    model_stray_cleanup();
    model_parked_cleanup();
    model_refill_bypass();
    model_shared_way();
    env.log_messages = 0;
    env.message_log.delete();
  endtask

  // ==========================================================================
  // Cases from the design review
  // ==========================================================================

  // Lines of every bank but bank 0, 24 in all
  function automatic bit [39:0] stream_line(int t);
    int k = t % 24;
    return env.address(1400 + k, 40 + (k / (BANKS - 1)) % 8, 1 + k % (BANKS - 1));
  endfunction

  task automatic test_banks();
    bit [39:0] x;
    int        id;
    int        ids[$];
    int        start;
    longint    first;
    real       throughput;
    int        count_before;

    // warm lines in every bank but bank 0
    for (int t = 0; t < 24; t++)
      write_word(t % 8, stream_line(t), 64'h1000 + t);

    // line kept busy in bank 0 while the other banks stream
    x = env.address(1450, 61, 0);
    env.hold_ext_rsp = 1;
    post(0, CMD_READ, x, 0, 8'hFF, id);
    ids.push_back(id);
    for (int t = 0; t < 3; t++) begin
      post(1 + t, CMD_WRITE, x | 40'(t << 3), 64'hB0B0 + t, 8'hFF, id);
      ids.push_back(id);
    end
    cycles(20);
    start = env.accepted;
    first = env.cycle;
    for (int t = 0; t < 240; t++) begin
      if (t % 2 == 0)
        id = env.issue(t % 8, CMD_WRITE, stream_line(t),
                       64'h2000 + t, 8'hFF);
      else
        id = env.issue(t % 8, CMD_READ, stream_line(t));
      if (id == 0)
        id = env.issue(t % 8, CMD_WRITE, stream_line(t),
                       64'h3000 + t, 8'hFF);
      wait_queue(3);
      if (env.errors > 0)
        break;
    end
    wait_queue(0);
    throughput = real'(env.accepted - start) / real'(env.cycle - first);
    $display("%s with a busy line in bank 0: %0.3f requests per cycle",
             BANKS == 2 ? "bank 1" : $sformatf("banks 1 to %0d", BANKS - 1), throughput);
    // A lone bank sustains one read in two cycles, and each streaming bank
    // must keep at least a third of that.
    if (throughput < real'(BANKS - 1) / 6.0)
      env.fail("a busy line in one bank stalls the other banks");
    env.hold_ext_rsp = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();

    // back-to-back reads to adjacent banks with rsp_ready held low
    for (int round = 0; round < 4; round++) begin
      env.hold_rsp_ready_low = 1;
      for (int t = 0; t < 12; t++) begin
        post(t % 8, CMD_READ, stream_line(t + round * 5), 0, 8'hFF, id);
        ids.push_back(id);
      end
      for (int t = 0; t < 4; t++) begin
        post(t, CMD_READ, env.interleaved(1460 + round, 248 + t), 0, 8'hFF, id);
        ids.push_back(id);
      end
      cycles(40 + 30 * round);
      env.hold_rsp_ready_low = 0;
      foreach (ids[i])
        wait_answer(ids[i]);
      ids.delete();
      for (int t = 0; t < L1S; t++)
        env.evict_all(t);
      drain();
    end

    // broadcasts whose acknowledgments race cleanups
    env.ack_delay_max = 25;
    for (int round = 0; round < 10; round++) begin
      x = env.interleaved(1500 + round, 252 + round % 4);
      for (int i = 0; i < 4 + round % 3; i++)
        do_request(i, round % 2 ? CMD_READ_INS : CMD_READ, x);
      if (round % 2 == 0 && 4 + round % 3 <= 4)
        do_request(7, CMD_READ_INS, x);
      env.evict(0, x[39:6]);
      env.evict(1, x[39:6]);
      cycles(round % 5);
      count_before = env.coh_counts[KIND_BROADCAST];
      post(6, CMD_WRITE, x | 40'h8, 64'h5EED_0000 + round, 8'hFF, id);
      cycles(round % 3);
      env.evict(2, x[39:6]);
      wait_answer(id);
      expect_count("write racing cleanups", count_before, env.coh_counts[KIND_BROADCAST], 1, 1);
      drain();
    end
    many_copies();
    parked_misses();
    check_counters();
  endtask

  // A request parked for its own miss waits for the refill without taking
  // lookups, so hits to its bank keep their rate. In each round two
  // neighbouring banks hold two misses each and take hits at their full
  // rate. Writes that wait for acknowledgments hold other entries first, so
  // that the misses move over the entries and the wait-buffer slots.
  task automatic parked_misses();
    bit [39:0] read_lines[BANKS][8];
    bit [39:0] write_lines[BANKS][4];
    bit [39:0] shared_lines[4];
    int        reads_done[BANKS];
    int        writes_done[BANKS];
    int        entries_held[BANKS][8];
    real       free_rate;
    real       rate;
    real       lowest;
    int        ids[$];
    int        id;
    int        start;
    longint    first;
    int        reads_before;
    int        uncovered;

    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 8; i++) begin
        read_lines[b][i] = env.address(1900 + 8 * b + i, 24 + i, b);
        write_word(0, read_lines[b][i], 64'h1900 + 8 * b + i);
      end
      for (int i = 0; i < 4; i++) begin
        write_lines[b][i] = env.address(1940 + 4 * b + i, 32 + i, b);
        write_word(0, write_lines[b][i], 64'h1940 + 4 * b + i);
      end
    end
    for (int i = 0; i < 4; i++)
      shared_lines[i] = env.address(1960 + i, 36 + i / BANKS, i % BANKS);
    drain();

    lowest = 1.0;
    for (int round = 0; round <= 12; round++) begin
      // The writes, the four misses and the tokens that the other banks
      // keep fit in the eight entries.
      int misses = (round == 0) ? 0 : 4;
      int writes = (round == 0) ? 0 : round % (7 - BANKS);

      // entries held by writes to a line of L1 7, whose acknowledgments wait
      if (writes > 0) begin
        foreach (shared_lines[i])
          if (i < writes)
            read_line(7, shared_lines[i]);
        env.l1[7].hold_acks = 1;
        foreach (shared_lines[i])
          if (i < writes) begin
            post(0, CMD_WRITE, shared_lines[i] | 40'h8, 64'h1960 + round, 8'hFF, id);
            ids.push_back(id);
          end
        cycles(20);
      end

      // misses held in the two banks
      env.hold_ext_rsp = 1;
      reads_before = env.external.read_count;
      for (int m = 0; m < misses; m++) begin
        int bank = (round + m % 2) % BANKS;
        post(0, CMD_READ, env.address(2000 + 16 * round + m, 16 + m / 2, bank), 0, 8'hFF, id);
        ids.push_back(id);
      end
      for (int waited = 0; waited < 300 && env.external.read_count < reads_before + misses; waited++)
        @(negedge clk);
      if (env.external.read_count < reads_before + misses)
        env.fail($sformatf("parked misses round %0d: %0d of %0d misses sent their line reads", round,
                           env.external.read_count - reads_before, misses));
      foreach (env.external.reads[r])
        entries_held[env.bank_of(env.external.reads[r].line)][env.external.reads[r].tid[2:0]]++;

      // hits in the two banks in turn: reads of lines that the reader does
      // not hold, and writes to lines without sharers
      foreach (reads_done[b]) begin
        reads_done[b] = 0;
        writes_done[b] = 0;
      end
      cycles(10);
      start = env.accepted;
      first = env.cycle;
      for (int t = 0; t < 96; t++) begin
        int b = (round + t % 2) % BANKS;
        if (((t + t / 4) % 2) == 0) begin
          id = env.issue(1 + (reads_done[b] / 8) % 6, CMD_READ, read_lines[b][reads_done[b] % 8]);
          reads_done[b]++;
        end
        else begin
          id = env.issue(1 + t % 6, CMD_WRITE, write_lines[b][writes_done[b] % 4] | 40'(t % 8 << 3), 64'(t), 8'hFF);
          writes_done[b]++;
        end
        if (id == 0)
          env.fail($sformatf("bench: parked misses round %0d: request %0d not issued", round, t));
        wait_queue(3);
      end
      wait_queue(0);
      rate = real'(env.accepted - start) / real'(env.cycle - first);
      if (round == 0)
        free_rate = rate;
      else if (rate < lowest)
        lowest = rate;

      env.hold_ext_rsp = 0;
      env.l1[7].hold_acks = 0;
      foreach (ids[i])
        wait_answer(ids[i]);
      ids.delete();
      drain();
      for (int t = 0; t < L1S; t++)
        env.evict_all(t);
      drain();
    end

    uncovered = 0;
    foreach (entries_held[b, e])
      uncovered += (entries_held[b][e] == 0);
    $display("hits beside misses parked for their refills: %0.3f requests per cycle, %0.3f with no miss; %0d of %0d bank and entry pairs held no miss",
             lowest, free_rate, uncovered, 8 * BANKS);
    if (lowest < 0.9 * free_rate)
      env.fail($sformatf("hits slow from %0.3f to %0.3f requests per cycle beside misses parked for their refills",
                         free_rate, lowest));
  endtask

  // Counts above 127 in every entry: eight lines, spread over the banks, are
  // read sixteen times by every L1 while the cleanups wait in the network.
  // The eight writes then hold all eight entries, each waiting for 128
  // cleanups.
  task automatic many_copies();
    bit [39:0] lines[8];
    int        ids[$];
    int        id;
    int        count_before;

    for (int k = 0; k < 8; k++)
      lines[k] = env.interleaved(1700 + k, 224 + k);
    for (int i = 0; i < L1S; i++)
      env.l1[i].hold_acks = 1;
    for (int round = 0; round < 16; round++) begin
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < L1S; i++) begin
          post(i, CMD_READ, lines[k], 0, 8'hFF, id);
          ids.push_back(id);
        end
      foreach (ids[i])
        wait_answer(ids[i]);
      ids.delete();
    end

    count_before = env.coh_counts[KIND_BROADCAST];
    for (int k = 0; k < 8; k++) begin
      int waited = 0;
      post(k, CMD_WRITE, lines[k] | 40'h8, 64'hC0FF_EE00 + k, 8'hFF, id);
      ids.push_back(id);
      while (env.coh_counts[KIND_BROADCAST] < count_before + k + 1 && waited < 300) begin
        @(negedge clk);
        waited++;
      end
      if (env.coh_counts[KIND_BROADCAST] < count_before + k + 1)
        env.fail($sformatf("write %0d to a line with 128 copies sent no broadcast", k));
    end
    cycles(100);
    foreach (ids[i])
      if (env.answered(ids[i]))
        env.fail($sformatf("write to %h answered before the cleanups of its 128 copies", lines[i]));
    for (int i = 0; i < L1S; i++)
      env.l1[i].hold_acks = 0;
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();
  endtask

  // ==========================================================================
  // Sharer count past its largest value
  // ==========================================================================

  // Every srcid reads line X, then each L1 in turn evicts X and reads it
  // again while the network holds its cleanup: 512 reads, 256 copies and
  // 256 cleanups owed. The held cleanups arrive, and every L1 but L1 00
  // evicts X. The write of L1 01 must still reach the copy of L1 00. A read
  // that the slice performs only after a cleanup has arrived is allowed.
  task automatic test_sharer_overflow();
    bit [39:0] x = env.interleaved(2800, 90);
    bit [33:0] line = x[39:6];
    string     what = "sharer count past 511";
    int        l1s = env.l1.size();
    int        ids[$];
    int        id;
    int        taken[];
    int        late_reads;
    longint    sent;
    longint    answered_at;
    longint    keeper_at;
    bit        kept;

    if (l1s != 256) begin
      env.fail($sformatf("bench: %s needs 256 L1s, the bench has %0d", what, l1s));
      return;
    end
    taken = new[l1s];

    // 256 copies
    for (int s = 0; s < l1s; s++) begin
      post(s, CMD_READ, x, 0, 8'hFF, id);
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();

    // each L1 evicts X and reads it again, its cleanup held
    for (int s = 0; s < l1s; s++) begin
      env.l1[s].hold_acks = 1;
      taken[s] = env.l1[s].cleanups_taken;
      env.evict(s, line);
      post(s, CMD_READ, x, 0, 8'hFF, id);
      ids.push_back(id);
      for (int waited = 0; waited < 200 && !env.answered(id); waited++)
        @(negedge clk);
    end
    late_reads = 0;
    foreach (ids[i])
      late_reads += !env.answered(ids[i]);

    // the network delivers the 256 held cleanups
    for (int s = 0; s < l1s; s++)
      env.l1[s].hold_acks = 0;
    for (int s = 0; s < l1s; s++)
      wait_cleanup_taken(s, taken[s], what, 2000);
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();

    // every L1 but L1 00 evicts X
    for (int s = 1; s < l1s; s++) begin
      taken[s] = env.l1[s].cleanups_taken;
      env.evict(s, line);
    end
    for (int s = 1; s < l1s; s++)
      wait_cleanup_taken(s, taken[s], what, 2000);
    if (!env.l1[0].copies.exists(line)) begin
      env.fail($sformatf("%s not exercised: L1 %h holds no copy of %h", what, env.l1[0].srcid, line));
      return;
    end

    // the write of L1 01
    env.log_messages = 1;
    env.message_log.delete();
    sent = env.cycle;
    post(1, CMD_WRITE, x | 40'h18, 64'h0200_0000_0000_0001, 8'hFF, id);
    wait_answer(id);
    answered_at = env.by_id[id].answer_cycle;
    keeper_at = env.l1[0].cleanup_cycle > env.l1[0].ack_cycle ? env.l1[0].cleanup_cycle : env.l1[0].ack_cycle;
    kept = env.l1[0].copies.exists(line) && env.l1[0].copies[line] !== env.model.read_line(line);
    if (logged(line) == 0)
      env.fail($sformatf("%s: the write of L1 %h to line %h was answered in cycle %0d without a coherence message, while L1 %h holds a copy",
                         what, env.l1[1].srcid, line, answered_at, env.l1[0].srcid));
    else if (keeper_at <= sent || keeper_at >= answered_at)
      env.fail($sformatf("%s: the write of L1 %h to line %h was answered in cycle %0d, before the acknowledgment or cleanup of L1 %h",
                         what, env.l1[1].srcid, line, answered_at, env.l1[0].srcid));
    if (kept)
      env.fail($sformatf("%s: L1 %h keeps the data of line %h from before the answered write", what, env.l1[0].srcid,
                         line));
    $display("%s: %0d coherence messages for line %h after 512 reads and 511 cleanups, %0d reads performed after a held cleanup arrived",
             what, logged(line), line, late_reads);
    drain();

    // a later read of L1 00 returns the written data
    read_line(0, x);
    drain();
    env.log_messages = 0;
    env.message_log.delete();
    check_counters();
  endtask

  // ==========================================================================
  // LL/SC reservations
  // ==========================================================================

  // One line more than the table holds, so that every LL of the rotation
  // makes a new reservation and drops the oldest
  function automatic bit [39:0] rotation_line(int k);
    return env.interleaved(2400 + k % 17, 72 + k % 17 % 4, k % 8);
  endfunction

  // Only a new reservation advances the key counter. Answered requests are
  // dropped from the bench's records, so that a long run stays small.
  task automatic advance_keys(int unsigned count);
    int ids[$];
    int id;

    for (int unsigned k = 0; k < count && env.errors == 0; k++) begin
      id = 0;
      while (id == 0) begin
        id = env.issue(k % 8, CMD_LL, rotation_line(k));
        if (id == 0)
          @(negedge clk);
      end
      ids.push_back(id);
      while (ids.size() > 0 && env.answered(ids[0]))
        env.by_id.delete(ids.pop_front());
      wait_queue(3);
    end
    foreach (ids[i])
      wait_answer(ids[i]);
  endtask

  // +reservations=N sets how many LLs advance the key counter first. A key
  // first has bit 22 set after 4,194,303 of them, about 6.7 million cycles.
  task automatic test_reservations();
    int unsigned advance;
    bit [39:0]   lines[18];
    bit [31:0]   keys[18];
    int          ids[$];
    int          id;

    if (!$value$plusargs("reservations=%d", advance))
      advance = 1500;
    timeout_cycles += 2 * longint'(advance);
    advance_keys(advance);
    drain();

    // sixteen fresh lines, reserved in age order
    for (int p = 0; p < 18; p++)
      lines[p] = env.interleaved(2500 + p, 76 + p % 4, p % 8);
    for (int p = 0; p < 16; p++) begin
      post(p % 8, CMD_LL, lines[p], 0, 8'hFF, id);
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    for (int p = 0; p < 16; p++) begin
      keys[p] = env.l1[p % 8].keys[lines[p][39:6]];
      if (keys[p] != advance + p + 1)
        env.fail($sformatf("LL number %0d after the reset got key %h", advance + p + 1, keys[p]));
    end

    // each place in the table answers a second LL with its own key
    for (int p = 0; p < 16; p++) begin
      post((p + 3) % 8, CMD_LL, lines[p] | 40'h24, 0, 8'hFF, id);
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();

    // an SC whose key differs in any one bit fails, at every place
    for (int p = 0; p < 16; p++)
      for (int b = 0; b < 32; b++) begin
        post(p % 8, CMD_SC, lines[p] | 40'(b % 16 << 2), {keys[p] ^ (32'd1 << b), 32'(b)}, 8'hFF, id);
        ids.push_back(id);
      end
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();

    // SC with the key of place 4 succeeds, and the younger ones move down
    do_request(1, CMD_SC, lines[4] | 40'h10, {keys[4], 32'h5C5C_0004});
    for (int p = 0; p < 16; p++)
      if (p != 4) begin
        post((p + 5) % 8, CMD_LL, lines[p] | 40'h8, 0, 8'hFF, id);
        ids.push_back(id);
      end
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();

    // a WRITE removes a reservation
    write_word(6, lines[2] | 40'h30, 64'h5C5C_0000_0000_0002);
    do_request(2, CMD_SC, lines[2], {keys[2], 32'h5C5C_0012});

    // refill the table; the last two LLs drop the two oldest
    do_request(0, CMD_LL, lines[16]);
    do_request(4, CMD_LL, lines[4]);
    do_request(3, CMD_LL, lines[17]);
    do_request(2, CMD_LL, lines[2]);
    do_request(0, CMD_SC, lines[0], {keys[0], 32'h5C5C_0010});
    do_request(1, CMD_SC, lines[1], {keys[1], 32'h5C5C_0011});
    keys[2]  = env.l1[2].keys[lines[2][39:6]];
    keys[4]  = env.l1[4].keys[lines[4][39:6]];
    keys[16] = env.l1[0].keys[lines[16][39:6]];
    keys[17] = env.l1[3].keys[lines[17][39:6]];

    // the others succeed once, in an order that opens gaps at both ends
    for (int p = 17; p >= 3; p -= 2) begin
      post(p % 8, CMD_SC, lines[p] | 40'h4, {keys[p], 32'h5C5C_0100 + 32'(p)}, 8'hFF, id);
      ids.push_back(id);
    end
    for (int p = 2; p < 18; p += 2) begin
      post(p % 8, CMD_SC, lines[p] | 40'h4, {keys[p], 32'h5C5C_0200 + 32'(p)}, 8'hFF, id);
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_answer(ids[i]);
    ids.delete();
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    bit [31:0] value;
    bit        slverr;
    int        wait_cycles;
    int        sweep_synchronized;
    int        sweep_transparent;

    fill_pool(32, 8, 3, 4);
    set_pressure(70);
    env.evict_percent = 3;
    env.ack_delay_max = 40;
    env.external.delay_min = 20;
    env.external.delay_spread = 80;
    for (int round = 0; round < 2; round++) begin
      env.traffic = 1;
      cycles(1500);

      // reset with acknowledgments and external reads in flight
      env.hold_ext_rsp = 1;
      for (int t = 0; t < 3; t++)
        void'(env.issue(5 + t, CMD_READ, env.interleaved(1600 + 8 * round + t, 80 + 5 * t)));
      for (int waited = 0; waited < 2000 && !(env.acks_in_network() > 0 && env.external.reads.size() > 0); waited++)
        @(negedge clk);
      env.traffic = 0;
      fork
        core_reset(110 + 10 * round, round + 2, env.interleaved(1000 + round, 80 + round));
        begin
          @(negedge rst_n);
          env.hold_ext_rsp = 0;
        end
        begin
          #(45.0);
          apb_access(0, REG_ID, 0, value, slverr, wait_cycles);
          if (!slverr || wait_cycles > 4)
            env.fail($sformatf("APB access during the core reset: slverr %b after %0d cycles", slverr, wait_cycles));
          if (rst_n !== 1'b1)
            @(posedge rst_n);
          else
            env.fail("bench: core reset released before the access in reset ended");
          #(3.0);
          apb_access(0, REG_ID, 0, value, slverr, wait_cycles);
          if (!slverr || wait_cycles > 4)
            env.fail($sformatf("APB access during the sweep: slverr %b after %0d cycles", slverr, wait_cycles));
        end
      join
      $display("core reset %0d: %0d old acknowledgments and %0d old read answers sent after it", round,
               env.stale_acks_sent, env.stale_responses_sent);
      apb_expect(REG_WRITES, 32'd0, "WRITES after the reset");
      apb_expect(REG_ERRORS, 32'd0, "ERRORS after the reset");
      env.traffic = 1;
      cycles(1500);
      drain();
      check_counters();
    end
    if (env.stale_acks_sent == 0 || env.stale_responses_sent == 0)
      env.fail("the core reset test sent no old-epoch acknowledgment or read answer");

    // test_mode bypasses the two synchronizer stages, so the ports open two
    // cycles earlier after the same release
    core_reset(20, 1, env.interleaved(1020, 85));
    sweep_synchronized = env.sweep_cycles;
    test_mode = 1'b1;
    cycles(4);
    core_reset(20, 2, env.interleaved(1021, 86));
    sweep_transparent = env.sweep_cycles;
    cycles(4);
    test_mode = 1'b0;
    $display("req_ready rose %0d cycles after the release with test_mode 0, %0d with test_mode 1",
             sweep_synchronized, sweep_transparent);
    if (sweep_synchronized - sweep_transparent != 2)
      env.fail($sformatf("test_mode moved the opening of the ports by %0d cycles, expected 2",
                         sweep_synchronized - sweep_transparent));
    env.traffic = 1;
    cycles(500);
    drain();
    check_counters();
  endtask

  // Writes to lines with one sharer each queue their updates in the
  // coherence sender, and the core reset comes while the updates leave. With
  // test_mode at 1 the logic sees a reset of a single clock edge. A run with
  // +reset_edges=N holds rst_n low over N edges in every round instead.
  task automatic test_coherence_reset();
    int ids[$];
    int id;
    int count_before;
    int live;
    int edges[6] = '{1, 3, 1, 4, 1, 6};
    bit transparent[6] = '{1, 0, 1, 0, 1, 0};
    int forced_edges;

    if ($value$plusargs("reset_edges=%d", forced_edges))
      foreach (edges[round]) begin
        edges[round] = forced_edges;
        transparent[round] = 0;
      end
    env.ack_delay_max = 8;
    for (int round = 0; round < 6; round++) begin
      bit [39:0] lines[8];
      int        waited = 0;

      for (int t = 0; t < 8; t++) begin
        lines[t] = env.interleaved(2600 + 8 * round + t, 110 + t, t);
        post(5, CMD_READ, lines[t], 0, 8'hFF, id);
        ids.push_back(id);
      end
      foreach (ids[i])
        wait_answer(ids[i]);
      ids.delete();

      // eight updates wait at coh_
      env.hold_coh_ready_low = 1;
      for (int t = 0; t < 8; t++)
        post(t % 5, CMD_WRITE, lines[t], 64'h2600_0000 + 8 * round + t, 8'hFF, id);
      cycles(40);
      count_before = messages_total();
      env.hold_coh_ready_low = 0;
      while (messages_total() == count_before && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (messages_total() == count_before)
        env.fail($sformatf("coherence reset round %0d: no update left the slice", round));

      // reset while the sender empties its queue
      cycles(round / 2);
      test_mode = transparent[round];
      core_reset(edges[round], 6, env.interleaved(2700 + round, 120 + round));
      test_mode = 1'b0;

      // The lost writes send nothing more. The old acknowledgments of L1 5
      // arrive while the new writes wait for theirs.
      count_before = messages_total();
      for (int t = 0; t < 8; t++) begin
        post(5, CMD_READ, lines[t], 0, 8'hFF, id);
        ids.push_back(id);
      end
      foreach (ids[i])
        wait_answer(ids[i]);
      ids.delete();
      env.l1[5].hold_acks = 1;
      for (int t = 0; t < 8; t++) begin
        post((t + 2) % 5, CMD_WRITE, lines[t] | 40'h8, 64'h2700_0000 + 8 * round + t, 8'hFF, id);
        ids.push_back(id);
      end
      cycles(60);
      env.l1[5].hold_acks = 0;
      foreach (ids[i])
        wait_answer(ids[i]);
      ids.delete();
      expect_count($sformatf("coherence reset round %0d: eight writes after the reset", round), count_before,
                   messages_total(), 8, 8);
      drain();
      live_entries(live);
      if (live != 0)
        env.fail($sformatf("coherence reset round %0d: STATUS shows %0d live transactions after the traffic", round,
                           live));
    end
    check_counters();
  endtask

  task automatic test_apb_reset();
    bit [31:0] value;
    bit        slverr;
    int        wait_cycles;

    fill_pool(32, 8, 2, 4);
    set_pressure(80);
    env.evict_percent = 3;
    env.ack_delay_max = 10;
    apb_write_register(REG_BROADCASTS, 32'h0100_0000);
    offset_broadcasts = 32'h0100_0000 - env.broadcasts_since_reset;
    env.traffic = 1;
    cycles(800);

    for (int round = 0; round < 2; round++) begin
      // reset in the middle of an access
      fork
        apb_access(0, REG_STATUS, 0, value, slverr, wait_cycles);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(3.1);
          presetn = 1'b0;
        end
      join
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      repeat (3 + round) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      apb_access(0, REG_ID, 0, value, slverr, wait_cycles, 1);
      if (slverr || value !== 32'h4D43_0001)
        env.fail($sformatf("first APB access after the APB reset read %h slverr %b", value, slverr));
      cycles(600);
    end
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  // One read line in every set of each bank, and six write lines that no L1
  // reads. In its round r through the read lines of a bank, line i is read
  // by L1 1 + (i + r) mod 7, so that consecutive reads come from different
  // L1s and no L1 reads a line twice in seven rounds.
  localparam int READ_LINES = 256 / BANKS;
  localparam int WORKLOAD_REQUESTS = 2400;

  // Orders of reads and writes. Every order gives the banks their requests
  // in turn, by addr[6] with two banks.
  function automatic bit workload_read(string order, int k, const ref bit random_reads[]);
    int bank = k % BANKS;
    int turn = k / BANKS;
    case (order)
      "pairs":     return ((k + k / 4) % 2) == 0;
      "alternate": return ((turn + bank) % 2) == 0;
      "in_step":   return ((turn / 2) % 2) == 0;
      "writes":    return 0;
      default:     return random_reads[k];
    endcase
  endfunction

  // Exactly the given number of reads, at random places. The process is
  // seeded here because the seed of the first initial block does not reach
  // the test process in every simulator.
  function automatic void scatter_reads(int reads, ref bit random_reads[]);
    void'($urandom(seed ^ reads));
    random_reads = new[WORKLOAD_REQUESTS];
    for (int k = 0; k < WORKLOAD_REQUESTS; k++)
      random_reads[k] = k < reads;
    for (int k = WORKLOAD_REQUESTS - 1; k > 0; k--) begin
      int other = $urandom_range(k);
      bit kept = random_reads[k];
      random_reads[k] = random_reads[other];
      random_reads[other] = kept;
    end
  endfunction

  // The rate counts the acceptances from the 10th to the 90th percentile of
  // the run over the cycles between them. Every request hits, and the write
  // lines have no sharers.
  task automatic workload_order(string order, bit [39:0] reads[BANKS][READ_LINES],
                                bit [39:0] writes[BANKS][6], output real rate);
    int  reads_done[BANKS];
    int  write_next[BANKS];
    bit  random_reads[];
    int  first;
    int  last;
    int  id;

    case (order)
      "pairs", "alternate", "in_step", "writes": ;
      "random_half":    scatter_reads(WORKLOAD_REQUESTS / 2, random_reads);
      "random_quarter": scatter_reads(WORKLOAD_REQUESTS / 4, random_reads);
      default: begin
        env.fail($sformatf("workload: unknown order %s", order));
        rate = 0.0;
        return;
      end
    endcase
    for (int b = 0; b < BANKS; b++) begin
      reads_done[b] = 0;
      write_next[b] = 0;
    end

    env.window_accepts.delete();
    env.count_window = 1;
    for (int k = 0; k < WORKLOAD_REQUESTS; k++) begin
      int b = k % BANKS;
      if (workload_read(order, k, random_reads)) begin
        int line = reads_done[b] % READ_LINES;
        int round = reads_done[b] / READ_LINES;
        id = env.issue(1 + (line + round) % (L1S - 1), CMD_READ, reads[b][line]);
        reads_done[b]++;
      end
      else begin
        id = env.issue(k % 8, CMD_WRITE, writes[b][write_next[b]] | 40'(k % 8 << 3), 64'(k), 8'hFF);
        write_next[b] = (write_next[b] + 1) % 6;
      end
      if (id == 0) begin
        env.fail($sformatf("workload, order %s: request %0d not issued, no free tid or the reader holds its line",
                           order, k));
        break;
      end
      wait_queue(4);
      if (env.errors > 0)
        break;
    end
    drain();
    env.count_window = 0;

    first = WORKLOAD_REQUESTS / 10;
    last  = WORKLOAD_REQUESTS - first;
    if (env.window_accepts.size() != WORKLOAD_REQUESTS) begin
      env.fail($sformatf("workload, order %s: %0d of %0d requests accepted", order, env.window_accepts.size(),
                         WORKLOAD_REQUESTS));
      rate = 0.0;
    end
    else
      rate = real'(last - first) / real'(env.window_accepts[last] - env.window_accepts[first]);
    $display("FIGURE requests_per_cycle_%s %0.3f", order, rate);

    // readers drop their copies, so that the next order starts as this one
    for (int t = 1; t < L1S; t++)
      env.evict_all(t);
    drain();
  endtask

  // +order=NAME runs one order, pairs by default, and +order=all runs every
  // order. The goal is judged on the lowest rate of the random orders and
  // writes alone.
  task automatic test_workload();
    bit [39:0] reads[BANKS][READ_LINES];
    bit [39:0] writes[BANKS][6];
    string     order;
    string     orders[$];
    real       rates[$];
    real       lowest;
    int        id;
    int        latency;
    int        worst;
    bit [31:0] value;
    bit        stop_apb;

    if (!$value$plusargs("order=%s", order))
      order = "pairs";
    if (order == "all") begin
      orders.push_back("pairs");
      orders.push_back("alternate");
      orders.push_back("in_step");
      orders.push_back("random_half");
      orders.push_back("random_quarter");
      orders.push_back("writes");
    end
    else
      orders.push_back(order);

    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < READ_LINES; i++)
        reads[b][i] = env.address(5000 + i, i, b);
      for (int i = 0; i < 6; i++)
        writes[b][i] = env.address(6000 + i, READ_LINES - 8 + i, b);
    end

    // register traffic in the background keeps pclk logic busy
    stop_apb = 0;
    fork
      while (!stop_apb) begin
        apb_read(REG_STATUS, value);
        #(200.0);
      end
    join_none

    // warm-up: L1 0 reads every read line, writes allocate the others
    env.external.delay_min = 10;
    env.external.delay_spread = 20;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < READ_LINES; i++)
        post(0, CMD_READ, reads[b][i], 0, 8'hFF, id);
      for (int i = 0; i < 6; i++)
        post(0, CMD_WRITE, writes[b][i], 64'h1, 8'h01, id);
    end
    drain();

    // Rates are judged once every order has run, so that a run prints all
    // its figures.
    lowest = 1.0;
    foreach (orders[i]) begin
      real rate;
      workload_order(orders[i], reads, writes, rate);
      rates.push_back(rate);
      if ((orders[i] == "random_half" || orders[i] == "random_quarter" || orders[i] == "writes") && rate < lowest)
        lowest = rate;
      if (env.errors > 0)
        break;
    end
    if (order == "all")
      $display("FIGURE requests_per_cycle %0.3f", lowest);

    // latency of an uncontended read hit, one per bank
    worst = 0;
    for (int b = 0; b < BANKS; b++) begin
      post(1 + b, CMD_READ, writes[b][0], 0, 8'hFF, id);
      wait_answer(id);
      latency = int'(env.by_id[id].first_beat_cycle - env.by_id[id].accept_cycle);
      if (latency > worst)
        worst = latency;
      cycles(20);
    end
    $display("FIGURE read_hit_latency_cycles %0d", worst);
    if (worst > 9)
      env.fail($sformatf("read hit latency %0d cycles", worst));
    foreach (rates[i])
      if (rates[i] < RATE_MINIMUM)
        env.fail($sformatf("sustained workload, order %s: %0.3f requests per cycle, below %0.2f", orders[i], rates[i],
                           RATE_MINIMUM));
    stop_apb = 1;
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #(1.0);
    power_up();
    case (test)
      "basic":           test_basic();
      "sharer_overflow": test_sharer_overflow();
      "apb_answer":      test_apb_answer();
      "random":          test_random($test$plusargs("pressure_high") ? 40 : 75);
      "order":           test_order();
      "review":          test_review();
      "banks":           test_banks();
      "core_reset":      test_core_reset();
      "apb_reset":       test_apb_reset();
      "workload":        test_workload();
      "reservations":    test_reservations();
      "coherence_reset": test_coherence_reset();
      default:           env.fail($sformatf("unknown test %s", test));
    endcase
    drain();
    finish_run();
  end

  // watchdog
  initial begin
    #(1.0);
    wait (env != null);
    while (env.cycle < timeout_cycles && (env.errors == 0 || $test$plusargs("keep_going")))
      @(negedge clk);
    // after the first error the run ends soon, so that a broken design
    // does not spend the time limit in waits
    if (env.errors == 0)
      env.fail($sformatf("watchdog: test %s still running after %0d cycles", test, timeout_cycles));
    else
      cycles(500);
    finish_run();
  end

  task automatic finish_run();
    $display("test %s seed %0d: %0d cycles, %0d requests, %0d updates, %0d invalidates, %0d broadcasts, %0d cleanups (%0d after a message met a read)",
             test, seed, env.cycle, env.accepted, env.coh_counts[0], env.coh_counts[1], env.coh_counts[2],
             env.cleanups_sent, env.rule4_cleanups);
    $display("external memory: %0d reads, %0d write-backs", env.external.read_count, env.external.write_back_count);
    if (env.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", env.errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // ==========================================================================
  // Register answer across a short core reset
  // ==========================================================================

  // These checks read nets inside the design, which a netlist need not
  // keep. They are built only with INTERNAL_PROBES, which the builds of
  // sign-off do not define.
`ifdef INTERNAL_PROBES
  bit          answer_open = 0;
  realtime     answer_rise = -1.0;
  realtime     request_fall = -1.0;
  logic [32:0] answer_held;
  int          answer_changes = 0;
  int          answers_opened = 0;
  int          apb_completions = 0;
  realtime     clk_rise = 0.0;
  realtime     clk_measured = 0.0;

  // The answer must hold from the rise of the acknowledgment until the
  // request falls, including a change at the instant of the fall.
  always @(posedge dut.bridge_ack)
    if (dut.bridge_req === 1'b1 && !answer_open) begin
      answer_open = 1;
      answer_rise = $realtime;
      answer_held = {dut.bridge_err, dut.bridge_rdata};
      answers_opened++;
    end

  always @(dut.bridge_rdata or dut.bridge_err)
    if (answer_open || $realtime == request_fall) begin
      if ($realtime == answer_rise)
        answer_held = {dut.bridge_err, dut.bridge_rdata};
      else if ({dut.bridge_err, dut.bridge_rdata} !== answer_held) begin
        answer_changes++;
        env.fail($sformatf("bridge_rdata %h and bridge_err %b changed to %h and %b %0.3f ns after bridge_ack rose, before bridge_req fell",
                           answer_held[31:0], answer_held[32], dut.bridge_rdata, dut.bridge_err,
                           $realtime - answer_rise));
        answer_held = {dut.bridge_err, dut.bridge_rdata};
      end
    end

  always @(negedge dut.bridge_req) begin
    answer_open = 0;
    request_fall = $realtime;
  end

  // Room that a bank reserves at issue never runs past its FIFOs: free room
  // and held beats or answers add up to at most the FIFO's size. The early
  // return of a hit write's beats relies on it.
  for (genvar b = 0; b < BANKS; b++) begin : g_fifo_room
    always @(posedge clk)
      if (rst_n === 1'b1 &&
          (int'(dut.g_bank[b].u_bank.line_credits) + int'(dut.g_bank[b].u_bank.fifo_count) >
               dut.g_bank[b].u_bank.FIFO_BEATS ||
           int'(dut.g_bank[b].u_bank.answer_credits) + int'(dut.g_bank[b].u_bank.answer_count) >
               dut.g_bank[b].u_bank.ANSWERS))
        env.fail($sformatf("bank %0d FIFO room overrun: %0d free and %0d held beats, %0d free and %0d held answers",
                           b, dut.g_bank[b].u_bank.line_credits, dut.g_bank[b].u_bank.fifo_count,
                           dut.g_bank[b].u_bank.answer_credits, dut.g_bank[b].u_bank.answer_count));
  end

  always @(posedge pclk)
    if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1)
      apb_completions++;

  always @(posedge clk) begin
    clk_measured = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // Stretches one low phase of pclk, so that its next rising edge follows a
  // rising edge of clk by the given delay.
  task automatic pclk_phase(int phase_ps);
    longint clk_ps = longint'(clk_measured * 1000.0);
    longint next_ps;
    longint now_ps;
    @(posedge pclk);
    now_ps = longint'(($realtime + PCLK_PERIOD_NS) * 1000.0);
    next_ps = (now_ps - longint'(clk_rise * 1000.0)) % clk_ps;
    pclk_stretch_ns = real'(((phase_ps - next_ps) % clk_ps + clk_ps) % clk_ps) / 1000.0;
    @(posedge pclk);
  endtask
`endif

  // An APB read of ID, and a core reset of 17.2 ns from 6 ns after the
  // registers raise their acknowledgment, at pclk phases 20 ps apart over
  // one clk period. The read completes once, with ID and apb_slverr 0 or
  // with 0 and apb_slverr 1.
  task automatic test_apb_answer();
`ifdef INTERNAL_PROBES
    int        phases = (int'(period_ns * 1000.0) + 19) / 20;
    int        clean_register = 0;
    int        clean_error = 0;
    bit [31:0] value;
    bit        slverr;
    int        wait_cycles;
    int        completions;
    int        opened;
    int        id;

    cycles(10);
    for (int phase = 0; phase < phases; phase++) begin
      pclk_phase(20 * phase);
      completions = apb_completions;
      opened = answers_opened;
      fork
        apb_access(0, REG_ID, 0, value, slverr, wait_cycles);
        begin
          @(posedge dut.bridge_ack);
          #(6.0);
          rst_n = 1'b0;
          env.core_reset();
          clear_offsets();
          id = env.issue(phase % L1S, CMD_READ, env.interleaved(2900 + phase, 40 + phase % 8));
          #(17.2);
          rst_n = 1'b1;
          env.core_release(presetn !== 1'b1);
        end
      join
      wait_answer(id);
      cycles(40);
      if (answers_opened != opened + 1)
        env.fail($sformatf("APB answer, pclk phase %0d ps: the registers' answer was not seen (%0d acknowledgments)",
                           20 * phase, answers_opened - opened));
      if (apb_completions != completions + 1)
        env.fail($sformatf("APB answer, pclk phase %0d ps: the read of ID completed %0d times", 20 * phase,
                           apb_completions - completions));
      if (value === 32'h4D43_0001 && !slverr)
        clean_register++;
      else if (value === 32'h0 && slverr)
        clean_error++;
      else
        env.fail($sformatf("APB answer, pclk phase %0d ps: the read of ID returned %h with apb_slverr %b", 20 * phase,
                           value, slverr));
      env.note($sformatf("APB answer, pclk phase %0d ps: %h slverr %b after %0d cycles", 20 * phase, value, slverr,
                         wait_cycles));

      // no answer is left over for the next access
      apb_expect(REG_ID, 32'h4D43_0001, $sformatf("ID after the read at pclk phase %0d ps", 20 * phase));
    end
    $display("APB answer across a core reset: %0d pclk phases, %0d reads returned ID, %0d apb_slverr, %0d changes of the answer under the request",
             phases, clean_register, clean_error, answer_changes);
    drain();
    check_counters();
`else
    env.fail("test apb_answer reads nets inside the design and needs a build with INTERNAL_PROBES");
`endif
  endtask

endmodule
