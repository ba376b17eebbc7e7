// ============================================================================
// request_ingress.sv : request decode, LL/SC lookup and bank steering
// ============================================================================

module request_ingress
  import memcache_pkg::*;
#(
  parameter int BANKS = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [5:0]        segment,
  input  logic              port_open,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [39:0]       req_addr,
  input  logic [63:0]       req_data,
  input  logic [7:0]        req_be,
  input  logic [2:0]        req_cmd,
  input  logic [7:0]        req_srcid,
  input  logic [3:0]        req_tid,

  output logic [BANKS-1:0]  bank_valid,
  input  logic [BANKS-1:0]  bank_ready,
  output request_t          bank_req,

  output logic [4:0]        reservations_used,
  output logic              event_sc_fail,
  output logic              event_error,
  output logic              error_valid,
  output logic [39:0]       error_addr,
  output logic [7:0]        error_srcid,
  output logic [2:0]        error_cmd
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int IN_BITS   = 40 + 64 + 8 + 3 + 8 + 4;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic               held_valid;
  logic               held_take;
  logic [IN_BITS-1:0] held_data;
  logic [39:0]        addr;
  logic [63:0]        data;
  logic [7:0]         be;
  logic [2:0]         cmd;
  logic [7:0]         srcid;
  logic [3:0]         tid;

  skid_buffer #(
    .WIDTH (IN_BITS)
  ) u_req_in (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (port_open),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_addr, req_data, req_be, req_cmd, req_srcid, req_tid}),
    .out_valid (held_valid),
    .out_ready (held_take),
    .out_data  (held_data)
  );

  assign {addr, data, be, cmd, srcid, tid} = held_data;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic                 segment_ok;
  logic                 reserved_cmd;
  logic                 error;
  logic [BANK_BITS-1:0] target;
  logic                 transfer;
  logic [31:0]          ll_key;
  logic                 sc_ok;

  assign segment_ok   = addr[39:34] == segment;
  assign reserved_cmd = cmd > 3'd4;
  assign error        = !segment_ok || reserved_cmd;
  assign target       = addr[6 +: BANK_BITS];
  assign held_take    = bank_ready[target];
  assign transfer     = held_valid && held_take;

  always_comb begin
    bank_valid         = '0;
    bank_valid[target] = held_valid;
  end

  reservation_table u_reservations (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid    (transfer && !error),
    .is_ll    (cmd == 3'd3),
    .is_sc    (cmd == 3'd4),
    .is_write (cmd == 3'd2),
    .line     (addr[39:6]),
    .sc_key   (data[63:32]),
    .ll_key   (ll_key),
    .sc_ok    (sc_ok),
    .used     (reservations_used)
  );

  always_comb begin
    bank_req       = '0;
    bank_req.line  = addr[39:6];
    bank_req.word  = addr[5:3];
    bank_req.half  = addr[2];
    bank_req.srcid = srcid;
    bank_req.tid   = tid;
    if (error) begin
      bank_req.op = (cmd <= 3'd1) ? OP_ERROR_LINE : OP_ERROR_ACK;
    end else begin
      case (cmd)
        3'd0: begin
          bank_req.op = OP_READ;
        end
        3'd1: begin
          bank_req.op = OP_READ_INS;
        end
        3'd2: begin
          bank_req.op   = OP_WRITE;
          bank_req.data = data;
          bank_req.be   = be;
        end
        3'd3: begin
          bank_req.op   = OP_LL;
          bank_req.data = {ll_key, 32'd0};
        end
        default: begin
          // SC stores one 32-bit word at addr[2]
          bank_req.op   = sc_ok ? OP_SC : OP_SC_FAIL;
          bank_req.data = addr[2] ? {data[31:0], 32'd0} : {32'd0, data[31:0]};
          bank_req.be   = addr[2] ? 8'hf0 : 8'h0f;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Events and error log
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      event_sc_fail <= 1'b0;
      event_error   <= 1'b0;
      error_valid   <= 1'b0;
    end else begin
      event_sc_fail <= transfer && !error && cmd == 3'd4 && !sc_ok;
      event_error   <= transfer && error;
      error_valid   <= transfer && error;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && error) begin
      error_addr  <= addr;
      error_srcid <= srcid;
      error_cmd   <= cmd;
    end
  end

endmodule
