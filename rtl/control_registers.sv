// ============================================================================
// control_registers.sv : status, error log and event counters
// ============================================================================

module control_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        bridge_req,
  // Byte offset [1:0] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bridge_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        bridge_err,

  output logic        core_busy,
  input  logic        sweep_done,
  input  logic [3:0]  live_entries,
  input  logic [4:0]  reservations_used,

  input  logic [2:0]  inc_read_hits,
  input  logic [2:0]  inc_read_misses,
  input  logic [2:0]  inc_writes,
  input  logic [2:0]  inc_sc_fails,
  input  logic [2:0]  inc_broadcasts,
  input  logic [2:0]  inc_write_backs,
  input  logic [2:0]  inc_errors,

  input  logic        error_valid,
  input  logic [39:0] error_addr,
  input  logic [7:0]  error_srcid,
  input  logic [2:0]  error_cmd
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4D43_0001;

  localparam logic [9:0] WORD_ID       = 10'd0;
  localparam logic [9:0] WORD_STATUS   = 10'd1;
  localparam logic [9:0] WORD_ERROR_LO = 10'd2;
  localparam logic [9:0] WORD_ERROR_HI = 10'd3;
  localparam logic [9:0] WORD_COUNTER  = 10'd4;

  localparam int COUNTERS = 7;

  logic              req_sync;
  logic              req_previous;
  logic              start;
  logic              answered;
  logic [9:0]        word;
  logic              known;
  logic              write_enable;
  logic [31:0]       read_value;

  logic [31:0]       counter   [COUNTERS];
  logic [2:0]        increment [COUNTERS];
  logic [2:0]        increment_held [COUNTERS];
  logic [COUNTERS-1:0] counter_write;

  logic              log_valid;
  logic [39:0]       log_addr;
  logic [7:0]        log_srcid;
  logic [2:0]        log_cmd;
  logic              log_clear;
  logic              log_capture;

  // --------------------------------------------------------------------------
  // Request from pclk
  // --------------------------------------------------------------------------

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_sync)
  );

  // The edge detector restarts at 0, so that a request held across a core
  // reset is answered afterwards and the bridge never waits forever.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_previous <= 1'b0;
    end else begin
      req_previous <= req_sync;
    end
  end

  // A request answered before a core reset keeps its answer data. The core
  // reset leaves this flag alone and only the fall of the request clears it,
  // so after the reset the acknowledgment rises again without a new answer.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      answered <= 1'b0;
    end else if (start) begin
      answered <= 1'b1;
    end
  end

  assign start = req_sync & ~req_previous & ~answered & ~rst;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign word         = bridge_addr[11:2];
  assign known        = word < WORD_COUNTER + 10'(COUNTERS);
  assign write_enable = start & bridge_write & known & ~core_busy;
  assign log_clear    = write_enable & (word == WORD_ERROR_HI) & bridge_wdata[31];

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_write[index] = write_enable & (word == WORD_COUNTER + 10'(index));
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_ID:       read_value = ID_VALUE;
      WORD_STATUS:   read_value = {11'd0, reservations_used, 4'd0, live_entries, 7'd0, ~core_busy};
      WORD_ERROR_LO: read_value = log_addr[31:0];
      WORD_ERROR_HI: read_value = {log_valid, 12'd0, log_cmd, log_srcid, log_addr[39:32]};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (word == WORD_COUNTER + 10'(index)) begin
            read_value = counter[index];
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Answer, held until the request falls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      bridge_ack <= 1'b0;
    end else if (start || (req_sync && answered)) begin
      bridge_ack <= 1'b1;
    end else if (!req_sync) begin
      bridge_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bridge_err <= core_busy | ~known;
      if (bridge_write || core_busy || !known) begin
        bridge_rdata <= 32'd0;
      end else begin
        bridge_rdata <= read_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset and sweep
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b1;
    end else if (sweep_done) begin
      core_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------

  // An error in the cycle of a clear is logged as the first after it.
  assign log_capture = error_valid & (~log_valid | log_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_addr  <= 40'd0;
      log_srcid <= 8'd0;
      log_cmd   <= 3'd0;
    end else if (log_capture) begin
      log_valid <= 1'b1;
      log_addr  <= error_addr;
      log_srcid <= error_srcid;
      log_cmd   <= error_cmd;
    end else if (log_clear) begin
      log_valid <= 1'b0;
      log_addr  <= 40'd0;
      log_srcid <= 8'd0;
      log_cmd   <= 3'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  assign increment[0] = inc_read_hits;
  assign increment[1] = inc_read_misses;
  assign increment[2] = inc_writes;
  assign increment[3] = inc_sc_fails;
  assign increment[4] = inc_broadcasts;
  assign increment[5] = inc_write_backs;
  assign increment[6] = inc_errors;

  // The event counts come from every unit of the slice, so they are
  // registered here first and the adders see them one cycle late. A write
  // wins over the events that reach the adder in its own cycle.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        increment_held[index] <= 3'd0;
      end else begin
        increment_held[index] <= increment[index];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[index] <= 32'd0;
      end else if (counter_write[index]) begin
        counter[index] <= bridge_wdata;
      end else begin
        counter[index] <= counter[index] + 32'(increment_held[index]);
      end
    end
  end

endmodule
