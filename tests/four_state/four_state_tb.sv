// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real         CLK_HALF_NS  = 0.60975;
  localparam real         PCLK_HALF_NS = 5.0;
  localparam logic [5:0]  SEGMENT      = 6'h2A;
  localparam int          RESET_EDGES  = 4;
  localparam int          IDLE_CYCLES  = 200;
  localparam int          WAIT_CYCLES  = 2000;
  localparam int          REPORT_LIMIT = 10;

  localparam logic [2:0]  CMD_READ     = 3'd0;
  localparam logic [2:0]  CMD_WRITE    = 3'd2;
  localparam logic [2:0]  CMD_LL       = 3'd3;
  localparam logic [2:0]  CMD_RESERVED = 3'd6;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [5:0]   segment = SEGMENT;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [39:0]  req_addr = 40'd0;
  logic [63:0]  req_data = 64'd0;
  logic [7:0]   req_be = 8'd0;
  logic [2:0]   req_cmd = 3'd0;
  logic [7:0]   req_srcid = 8'd0;
  logic [3:0]   req_tid = 4'd0;

  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [255:0] rsp_data;
  logic         rsp_last;
  logic [7:0]   rsp_srcid;
  logic [3:0]   rsp_tid;
  logic         rsp_error;

  logic         rsp_ack_valid;
  logic         rsp_ack_ready = 1'b1;
  logic [63:0]  rsp_ack_data;
  logic [7:0]   rsp_ack_srcid;
  logic [3:0]   rsp_ack_tid;
  logic [1:0]   rsp_ack_status;

  logic         coh_valid;
  logic         coh_ready = 1'b1;
  logic [1:0]   coh_kind;
  logic [7:0]   coh_dest;
  logic [39:3]  coh_addr;
  logic [63:0]  coh_data;
  logic [7:0]   coh_be;
  logic [3:0]   coh_tid;

  logic         coh_ack_valid = 1'b0;
  logic         coh_ack_ready;
  logic         coh_ack_kind = 1'b0;
  logic [3:0]   coh_ack_tid = 4'd0;
  logic [7:0]   coh_ack_srcid = 8'd0;
  logic [39:6]  coh_ack_addr = 34'd0;

  logic         ext_req_valid;
  logic         ext_req_ready = 1'b1;
  logic         ext_req_write;
  logic [39:6]  ext_req_addr;
  logic [255:0] ext_req_data;
  logic         ext_req_last;
  logic [3:0]   ext_req_tid;

  logic         ext_rsp_valid = 1'b0;
  logic         ext_rsp_ready;
  logic [255:0] ext_rsp_data = 256'd0;
  logic         ext_rsp_last = 1'b0;
  logic [3:0]   ext_rsp_tid = 4'd0;

  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = 12'd0;
  logic [31:0]  apb_wdata = 32'd0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  memcache dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The clocks start out of phase, as they are unrelated.
  initial begin
    #0.31;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  int  unknowns = 0;
  int  failures = 0;
  bit  core_checked = 1'b0;
  bit  apb_checked = 1'b0;

  function automatic string core_unknowns();
    string names = "";
    if ($isunknown(req_valid))     names = {names, " req_valid"};
    if ($isunknown(req_ready))     names = {names, " req_ready"};
    if ($isunknown(rsp_valid))     names = {names, " rsp_valid"};
    if ($isunknown(rsp_last))      names = {names, " rsp_last"};
    if ($isunknown(rsp_error))     names = {names, " rsp_error"};
    if ($isunknown(rsp_ack_valid)) names = {names, " rsp_ack_valid"};
    if ($isunknown(coh_valid))     names = {names, " coh_valid"};
    if ($isunknown(coh_ack_ready)) names = {names, " coh_ack_ready"};
    if ($isunknown(ext_req_valid)) names = {names, " ext_req_valid"};
    if ($isunknown(ext_req_write)) names = {names, " ext_req_write"};
    if ($isunknown(ext_req_last))  names = {names, " ext_req_last"};
    if ($isunknown(ext_rsp_ready)) names = {names, " ext_rsp_ready"};
    return names;
  endfunction

  function automatic string apb_unknowns();
    string names = "";
    if ($isunknown(apb_ready))  names = {names, " apb_ready"};
    if ($isunknown(apb_slverr)) names = {names, " apb_slverr"};
    return names;
  endfunction

  task automatic report_unknown(input string names);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("unknown control output at %0t:%s", $realtime, names);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked && core_unknowns() != "") begin
      report_unknown(core_unknowns());
    end
  end

  always @(negedge pclk) begin
    if (apb_checked && apb_unknowns() != "") begin
      report_unknown(apb_unknowns());
    end
  end

  task automatic fail(input string what);
    failures++;
    $error("%s", what);
  endtask

  // --------------------------------------------------------------------------
  // External memory: two beats for each line read
  // --------------------------------------------------------------------------

  logic [3:0] read_tids [$];
  int         line_reads = 0;

  always @(posedge clk) begin
    if (ext_req_valid === 1'b1 && ext_req_ready && ext_req_write === 1'b0) begin
      read_tids.push_back(ext_req_tid);
      line_reads++;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (read_tids.size() > 0) begin
        logic [3:0] tid;
        tid = read_tids.pop_front();
        repeat (4) @(negedge clk);
        for (int beat = 0; beat < 2; beat++) begin
          ext_rsp_valid = 1'b1;
          ext_rsp_tid   = tid;
          ext_rsp_last  = (beat == 1);
          ext_rsp_data  = {8{28'h0DA7A00, tid}};
          do @(posedge clk); while (ext_rsp_ready !== 1'b1);
          @(negedge clk);
          ext_rsp_valid = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // L1 caches: one acknowledgment for each update or invalidate
  // --------------------------------------------------------------------------

  logic [11:0] acks_owed [$];
  int          coherence_messages = 0;

  always @(posedge clk) begin
    if (coh_valid === 1'b1 && coh_ready) begin
      coherence_messages++;
      if (coh_kind !== 2'd2) begin
        acks_owed.push_back({coh_tid, coh_dest});
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (acks_owed.size() > 0) begin
        logic [11:0] owed;
        owed = acks_owed.pop_front();
        repeat (2) @(negedge clk);
        coh_ack_valid = 1'b1;
        coh_ack_kind  = 1'b0;
        coh_ack_tid   = owed[11:8];
        coh_ack_srcid = owed[7:0];
        do @(posedge clk); while (coh_ack_ready !== 1'b1);
        @(negedge clk);
        coh_ack_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------

  int line_beats = 0;
  int answers = 0;

  always @(posedge clk) begin
    if (rsp_valid === 1'b1 && rsp_ready) begin
      line_beats++;
    end
    if (rsp_ack_valid === 1'b1 && rsp_ack_ready) begin
      answers++;
    end
  end

  // --------------------------------------------------------------------------
  // Requests and register accesses
  // --------------------------------------------------------------------------

  task automatic request(input logic [2:0] cmd, input logic [39:0] addr, input logic [63:0] data,
                         input logic [7:0] be, input logic [7:0] srcid, input logic [3:0] tid);
    int waited = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_cmd   = cmd;
    req_addr  = addr;
    req_data  = data;
    req_be    = be;
    req_srcid = srcid;
    req_tid   = tid;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < WAIT_CYCLES);
    if (req_ready !== 1'b1) begin
      fail($sformatf("request with tid %0d not accepted", tid));
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited = 0;
    @(negedge pclk);
    apb_sel   = 1'b1;
    apb_write = write;
    apb_addr  = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < WAIT_CYCLES);
    if (apb_ready !== 1'b1) begin
      fail($sformatf("APB access to %h not completed", addr));
    end
    rdata  = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic wait_answers(input int beats, input int acks);
    int waited = 0;
    while ((line_beats < beats || answers < acks) && waited < WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (line_beats < beats || answers < acks) begin
      fail($sformatf("answers missing: %0d of %0d beats, %0d of %0d acknowledgments",
                     line_beats, beats, answers, acks));
    end
  endtask

  task automatic wait_port_ready();
    int waited = 0;
    while (req_ready !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      fail("req_ready never rose after the core reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [39:0] line_a;
  logic [39:0] line_b;
  logic [39:0] outside;
  logic [31:0] rdata;
  logic        slverr;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    line_a  = {SEGMENT, 20'h00123, 6'd5, 2'd1, 6'd0};
    line_b  = {SEGMENT, 20'h00456, 6'd9, 2'd2, 6'd0};
    outside = {~SEGMENT, 20'h00123, 6'd5, 2'd1, 6'd0};

    // Both resets held from power-up, checked from their fourth edge
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge pclk);
        apb_checked = 1'b1;
      end
    join
    // At power-up presetn stays low through the whole core reset, which
    // sets the epoch bit of tid to 0 rather than flipping an unknown one.
    #13.1;
    rst_n = 1'b1;
    #21.7;
    presetn = 1'b1;

    // Register access during the sweep, then idle
    apb_access(1'b0, 12'h000, 32'd0, rdata, slverr);
    wait_port_ready();
    repeat (IDLE_CYCLES) @(negedge clk);

    // Simple traffic
    request(CMD_READ, line_a, 64'd0, 8'h00, 8'd3, 4'd1);
    wait_answers(2, 0);
    request(CMD_WRITE, line_a + 40'd8, 64'h1122_3344_5566_7788, 8'hFF, 8'd5, 4'd2);
    request(CMD_READ, outside, 64'd0, 8'h00, 8'd6, 4'd3);
    request(CMD_RESERVED, line_b, 64'd0, 8'h00, 8'd6, 4'd4);
    request(CMD_LL, line_b, 64'd0, 8'h00, 8'd7, 4'd5);
    wait_answers(4, 3);

    // Registers
    apb_access(1'b0, 12'h000, 32'd0, rdata, slverr);
    if (slverr !== 1'b0 || rdata !== 32'h4D43_0001) begin
      fail($sformatf("ID read gave %h, slverr %b", rdata, slverr));
    end
    apb_access(1'b0, 12'h004, 32'd0, rdata, slverr);
    apb_access(1'b1, 12'h010, 32'h0000_0100, rdata, slverr);
    apb_access(1'b0, 12'h00C, 32'd0, rdata, slverr);

    // APB reset alone, then the core reset alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, 12'h010, 32'd0, rdata, slverr);
    repeat (50) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait_port_ready();
    request(CMD_READ, line_b, 64'd0, 8'h00, 8'd9, 4'd6);
    wait_answers(6, 3);
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("line reads %0d, coherence messages %0d, beats %0d, acknowledgments %0d",
             line_reads, coherence_messages, line_beats, answers);
    if (unknowns == 0 && failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown samples, %0d other failures", unknowns, failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $error("watchdog: the sequence did not end");
    $finish;
  end

endmodule
