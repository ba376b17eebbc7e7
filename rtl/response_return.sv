// ============================================================================
// response_return.sv : bank return mux and response port registers
// ============================================================================

module response_return
  import memcache_pkg::*;
#(
  parameter int BANKS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [BANKS-1:0]      beat_valid,
  input  beat_t [BANKS-1:0]     beat,
  output logic [BANKS-1:0]      beat_pop,

  input  logic [BANKS-1:0]      answer_valid,
  input  answer_t [BANKS-1:0]   answer,
  output logic [BANKS-1:0]      answer_pop,

  input  logic                  table_answer_valid,
  input  answer_t               table_answer,
  output logic                  table_answer_pop,

  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [255:0]          rsp_data,
  output logic                  rsp_last,
  output logic [7:0]            rsp_srcid,
  output logic [3:0]            rsp_tid,
  output logic                  rsp_error,

  output logic                  rsp_ack_valid,
  input  logic                  rsp_ack_ready,
  output logic [63:0]           rsp_ack_data,
  output logic [7:0]            rsp_ack_srcid,
  output logic [3:0]            rsp_ack_tid,
  output logic [1:0]            rsp_ack_status
);

  localparam int BANK_BITS   = $clog2(BANKS);
  localparam int LINE_BITS   = 256 + 1 + 8 + 4 + 1;
  localparam int ANSWER_BITS = 64 + 8 + 4 + 2;
  localparam int SOURCES     = BANKS + 1;
  localparam int SOURCE_BITS = $clog2(SOURCES);

  // --------------------------------------------------------------------------
  // Line channel
  // --------------------------------------------------------------------------

  logic                 line_ready;
  logic                 locked;
  logic [BANK_BITS-1:0] lock_bank;
  logic [BANK_BITS-1:0] line_pointer;
  logic [BANKS-1:0]     line_request;
  logic                 line_any;
  logic [BANK_BITS-1:0] line_bank;
  logic                 line_push;
  logic [BANK_BITS-1:0] line_scan [BANKS];

  // The two beats of one line leave back to back: the bank stays selected
  // until its last beat.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      line_request[b] = beat_valid[b] && !beat[b].victim;
    end
    line_any  = 1'b0;
    line_bank = line_pointer;
    for (int k = BANKS - 1; k >= 0; k--) begin
      line_scan[k] = line_pointer + BANK_BITS'(k);
      if (!locked && line_request[line_scan[k]]) begin
        line_any  = 1'b1;
        line_bank = line_scan[k];
      end
    end
    if (locked) begin
      line_any  = line_request[lock_bank];
      line_bank = lock_bank;
    end
    line_push = line_any && line_ready;
    beat_pop  = '0;
    beat_pop[line_bank] = line_push;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked       <= 1'b0;
      lock_bank    <= '0;
      line_pointer <= '0;
    end else if (line_push) begin
      locked       <= !beat[line_bank].last;
      lock_bank    <= line_bank;
      line_pointer <= line_bank + BANK_BITS'(1);
    end
  end

  skid_buffer #(
    .WIDTH (LINE_BITS)
  ) u_rsp_out (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (line_push),
    .in_ready  (line_ready),
    .in_data   ({beat[line_bank].data, beat[line_bank].last, beat[line_bank].srcid,
                 beat[line_bank].tid, beat[line_bank].error}),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  ({rsp_data, rsp_last, rsp_srcid, rsp_tid, rsp_error})
  );

  // --------------------------------------------------------------------------
  // Acknowledgment channel
  // --------------------------------------------------------------------------

  logic                   answer_ready;
  logic [SOURCES-1:0]     answer_request;
  answer_t                answer_source [SOURCES];
  logic [SOURCE_BITS-1:0] answer_pointer;
  logic                   answer_any;
  logic [SOURCE_BITS-1:0] answer_pick;
  logic                   answer_push;
  answer_t                answer_out;
  logic [SOURCE_BITS-1:0] answer_scan [SOURCES];

  always_comb begin
    for (int s = 0; s < BANKS; s++) begin
      answer_request[s] = answer_valid[s];
      answer_source[s]  = answer[s];
    end
    answer_request[BANKS] = table_answer_valid;
    answer_source[BANKS]  = table_answer;

    answer_any  = 1'b0;
    answer_pick = answer_pointer;
    for (int k = SOURCES - 1; k >= 0; k--) begin
      answer_scan[k] = SOURCE_BITS'((int'(answer_pointer) + k) % SOURCES);
      if (answer_request[answer_scan[k]]) begin
        answer_any  = 1'b1;
        answer_pick = answer_scan[k];
      end
    end
    answer_push = answer_any && answer_ready;
    answer_out  = answer_source[answer_pick];

    answer_pop = '0;
    for (int s = 0; s < BANKS; s++) begin
      answer_pop[s] = answer_push && answer_pick == SOURCE_BITS'(s);
    end
    table_answer_pop = answer_push && answer_pick == SOURCE_BITS'(BANKS);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_pointer <= '0;
    end else if (answer_push) begin
      answer_pointer <= (int'(answer_pick) == SOURCES - 1) ? '0 : answer_pick + SOURCE_BITS'(1);
    end
  end

  skid_buffer #(
    .WIDTH (ANSWER_BITS)
  ) u_rsp_ack_out (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (answer_push),
    .in_ready  (answer_ready),
    .in_data   ({answer_out.data, answer_out.srcid, answer_out.tid, answer_out.status}),
    .out_valid (rsp_ack_valid),
    .out_ready (rsp_ack_ready),
    .out_data  ({rsp_ack_data, rsp_ack_srcid, rsp_ack_tid, rsp_ack_status})
  );

endmodule
