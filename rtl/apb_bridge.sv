// ============================================================================
// apb_bridge.sv : APB slave, pclk side of the register handshake
// ============================================================================

module apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        presetn,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        bridge_req,
  output logic [11:0] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_err,
  input  logic        core_busy
);

  // --------------------------------------------------------------------------
  // Handshake states
  // --------------------------------------------------------------------------

  // In OPEN no request is raised, and a new one starts only after the last
  // acknowledge has fallen. WAIT holds the request of the pending access, and
  // ABANDON that of an access which already failed on core_busy.
  typedef enum logic [1:0] {
    OPEN    = 2'd0,
    WAIT    = 2'd1,
    ABANDON = 2'd2
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   busy_sync;
  logic   access;
  logic   start;
  logic   answered;
  logic   refused;
  logic   complete;

  // --------------------------------------------------------------------------
  // Synchronizers from clk
  // --------------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (bridge_ack),
    .q   (ack_sync)
  );

  sync_2ff u_busy_sync (
    .clk (pclk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  assign access   = apb_sel & apb_enable & ~complete;
  assign start    = (state == OPEN) & access & ~busy_sync & ~ack_sync;
  assign answered = (state == WAIT) & ack_sync;

  // During a core reset or sweep the access fails at once. A request that is
  // already raised stays up until acknowledged, because the registers answer
  // every request, one held across their reset included.
  assign refused = busy_sync & ((state == WAIT) ? ~ack_sync : access);

  // --------------------------------------------------------------------------
  // State and request
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      state      <= OPEN;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        OPEN: begin
          if (start) begin
            state      <= WAIT;
            bridge_req <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            state      <= OPEN;
            bridge_req <= 1'b0;
          end else if (busy_sync) begin
            state <= ABANDON;
          end
        end
        default: begin
          if (ack_sync) begin
            state      <= OPEN;
            bridge_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // APB completion
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      complete   <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      complete <= answered | refused;
      if (answered) begin
        apb_slverr <= bridge_err;
      end else if (refused) begin
        apb_slverr <= 1'b1;
      end
    end
  end

  // The raw APB reset closes the port at once, two edges before prst
  // reaches the bridge.
  assign apb_ready = complete & presetn;

  // Read data is held by the registers while their acknowledge is high.
  always_ff @(posedge pclk) begin
    if (answered) begin
      apb_rdata <= bridge_rdata;
    end else if (refused) begin
      apb_rdata <= 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Held request fields
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (start) begin
      bridge_addr  <= apb_addr;
      bridge_write <= apb_write;
      bridge_wdata <= apb_wdata;
    end
  end

endmodule
