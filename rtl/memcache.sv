// ============================================================================
// memcache.sv : directory memory-cache slice, top level
// ============================================================================

module memcache
  import memcache_pkg::*;
#(
  parameter int BANKS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [5:0]   segment,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [63:0]  req_data,
  input  logic [7:0]   req_be,
  input  logic [2:0]   req_cmd,
  input  logic [7:0]   req_srcid,
  input  logic [3:0]   req_tid,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic         rsp_last,
  output logic [7:0]   rsp_srcid,
  output logic [3:0]   rsp_tid,
  output logic         rsp_error,

  output logic         rsp_ack_valid,
  input  logic         rsp_ack_ready,
  output logic [63:0]  rsp_ack_data,
  output logic [7:0]   rsp_ack_srcid,
  output logic [3:0]   rsp_ack_tid,
  output logic [1:0]   rsp_ack_status,

  output logic         coh_valid,
  input  logic         coh_ready,
  output logic [1:0]   coh_kind,
  output logic [7:0]   coh_dest,
  output logic [39:3]  coh_addr,
  output logic [63:0]  coh_data,
  output logic [7:0]   coh_be,
  output logic [3:0]   coh_tid,

  input  logic         coh_ack_valid,
  output logic         coh_ack_ready,
  input  logic         coh_ack_kind,
  input  logic [3:0]   coh_ack_tid,
  input  logic [7:0]   coh_ack_srcid,
  input  logic [39:6]  coh_ack_addr,

  output logic         ext_req_valid,
  input  logic         ext_req_ready,
  output logic         ext_req_write,
  output logic [39:6]  ext_req_addr,
  output logic [255:0] ext_req_data,
  output logic         ext_req_last,
  output logic [3:0]   ext_req_tid,

  input  logic         ext_rsp_valid,
  output logic         ext_rsp_ready,
  input  logic [255:0] ext_rsp_data,
  input  logic         ext_rsp_last,
  input  logic [3:0]   ext_rsp_tid,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic prst;
  logic apb_reset_core;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // The epoch rule reads the raw APB reset, which is low from power-up on,
  // because prst needs two pclk edges before it asserts.
  sync_2ff #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk (clk),
    .d   (~presetn),
    .q   (apb_reset_core)
  );

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Port handshake outputs
  // --------------------------------------------------------------------------

  logic req_ready_q;
  logic rsp_valid_q;
  logic rsp_ack_valid_q;
  logic coh_valid_q;
  logic coh_ack_ready_q;
  logic ext_req_valid_q;
  logic ext_rsp_ready_q;

  // The registered valid and ready outputs are gated with the raw core
  // reset, so that they close as soon as rst_n falls, two edges before the
  // synchronized reset reaches the logic behind them.
  assign req_ready     = req_ready_q && rst_n;
  assign rsp_valid     = rsp_valid_q && rst_n;
  assign rsp_ack_valid = rsp_ack_valid_q && rst_n;
  assign coh_valid     = coh_valid_q && rst_n;
  assign coh_ack_ready = coh_ack_ready_q && rst_n;
  assign ext_req_valid = ext_req_valid_q && rst_n;
  assign ext_rsp_ready = ext_rsp_ready_q && rst_n;

  // --------------------------------------------------------------------------
  // Unit connections
  // --------------------------------------------------------------------------

  logic                  epoch;
  logic                  port_enable;
  logic                  port_open;
  logic [BANKS-1:0]      sweep_done;

  logic [BANKS-1:0]      bank_req_valid;
  logic [BANKS-1:0]      bank_req_ready;
  request_t              bank_req;

  logic [BANKS-1:0]      cleanup_valid;
  logic [BANKS-1:0]      cleanup_ready;
  logic [33:0]           cleanup_line;
  logic [7:0]            cleanup_srcid;

  logic [BANKS-1:0]      token_valid;
  logic [BANKS-1:0][2:0] token_entry;
  logic [BANKS-1:0]      token_take;
  logic [BANKS-1:0]      alloc_valid;
  alloc_t [BANKS-1:0]    alloc;
  logic [BANKS-1:0]      alloc_take;
  logic [7:0]            retire;

  logic [BANKS-1:0]      refill_valid;
  logic [2:0]            refill_entry;
  logic [33:0]           refill_line;
  logic [2:0]            refill_way;
  logic [255:0]          refill_beat;
  logic [BANKS-1:0]      refill_accept;
  logic [BANKS-1:0]      refill_done;
  logic [BANKS-1:0][2:0] refill_done_entry;

  logic [BANKS-1:0]      cleanup_ack;
  logic [BANKS-1:0][2:0] cleanup_ack_entry;

  logic [BANKS-1:0]      beat_valid;
  beat_t [BANKS-1:0]     beat;
  logic [BANKS-1:0]      line_pop;
  logic [BANKS-1:0]      victim_pop;
  logic [BANKS-1:0]      answer_valid;
  answer_t [BANKS-1:0]   answer;
  logic [BANKS-1:0]      answer_pop;

  logic [BANKS-1:0]      event_read_hit;
  logic [BANKS-1:0]      event_read_miss;
  logic [BANKS-1:0]      event_write;

  logic                  job_valid;
  coherence_job_t        job;
  logic                  job_sent;
  logic [2:0]            job_sent_entry;
  logic                  ack_valid;
  logic [3:0]            ack_tid;

  logic                  command_valid;
  logic                  command_ready;
  logic [2:0]            command_entry;
  logic                  command_write_back;
  logic [33:0]           command_victim_line;
  logic [33:0]           command_line;
  logic [7:0]            victim_beat;
  logic                  fill_done;
  logic [2:0]            fill_entry;
  logic [7:0]            expect_fill;

  logic                  table_answer_valid;
  answer_t               table_answer;
  logic                  table_answer_pop;
  logic [3:0]            live_count;

  logic [4:0]            reservations_used;
  logic                  event_sc_fail;
  logic                  event_error;
  logic                  event_broadcast;
  logic                  event_write_back;
  logic                  error_valid;
  logic [39:0]           error_addr;
  logic [7:0]            error_srcid;
  logic [2:0]            error_cmd;

  // No port takes a transfer before every bank has swept its tags
  assign port_open = &sweep_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= port_open;
    end
  end

  // --------------------------------------------------------------------------
  // Request ingress
  // --------------------------------------------------------------------------

  request_ingress #(
    .BANKS (BANKS)
  ) u_ingress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .segment           (segment),
    .port_open         (port_open),
    .req_valid         (req_valid),
    .req_ready         (req_ready_q),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .req_be            (req_be),
    .req_cmd           (req_cmd),
    .req_srcid         (req_srcid),
    .req_tid           (req_tid),
    .bank_valid        (bank_req_valid),
    .bank_ready        (bank_req_ready),
    .bank_req          (bank_req),
    .reservations_used (reservations_used),
    .event_sc_fail     (event_sc_fail),
    .event_error       (event_error),
    .error_valid       (error_valid),
    .error_addr        (error_addr),
    .error_srcid       (error_srcid),
    .error_cmd         (error_cmd)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank #(
      .BANKS (BANKS)
    ) u_bank (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .req_valid         (bank_req_valid[b]),
      .req_ready         (bank_req_ready[b]),
      .req               (bank_req),
      .cleanup_valid     (cleanup_valid[b]),
      .cleanup_ready     (cleanup_ready[b]),
      .cleanup_line      (cleanup_line),
      .cleanup_srcid     (cleanup_srcid),
      .token_valid       (token_valid[b]),
      .token_entry       (token_entry[b]),
      .token_take        (token_take[b]),
      .alloc_valid       (alloc_valid[b]),
      .alloc             (alloc[b]),
      .alloc_take        (alloc_take[b]),
      .retire            (retire),
      .refill_valid      (refill_valid[b]),
      .refill_entry      (refill_entry),
      .refill_line       (refill_line),
      .refill_way        (refill_way),
      .refill_beat       (refill_beat),
      .refill_accept     (refill_accept[b]),
      .refill_done       (refill_done[b]),
      .refill_done_entry (refill_done_entry[b]),
      .cleanup_ack       (cleanup_ack[b]),
      .cleanup_ack_entry (cleanup_ack_entry[b]),
      .beat_valid        (beat_valid[b]),
      .beat              (beat[b]),
      .beat_pop          (line_pop[b] || victim_pop[b]),
      .answer_valid      (answer_valid[b]),
      .answer            (answer[b]),
      .answer_pop        (answer_pop[b]),
      .event_read_hit    (event_read_hit[b]),
      .event_read_miss   (event_read_miss[b]),
      .event_write       (event_write[b]),
      .sweep_done        (sweep_done[b])
    );
  end

  // --------------------------------------------------------------------------
  // Transaction table
  // --------------------------------------------------------------------------

  transaction_table #(
    .BANKS (BANKS)
  ) u_table (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .apb_reset           (apb_reset_core),
    .epoch               (epoch),
    .token_valid         (token_valid),
    .token_entry         (token_entry),
    .token_take          (token_take),
    .alloc_valid         (alloc_valid),
    .alloc               (alloc),
    .alloc_take          (alloc_take),
    .job_valid           (job_valid),
    .job                 (job),
    .job_sent            (job_sent),
    .job_sent_entry      (job_sent_entry),
    .ack_valid           (ack_valid),
    .ack_tid             (ack_tid),
    .cleanup_ack         (cleanup_ack),
    .cleanup_ack_entry   (cleanup_ack_entry),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_entry       (command_entry),
    .command_write_back  (command_write_back),
    .command_victim_line (command_victim_line),
    .command_line        (command_line),
    .victim_beat         (victim_beat),
    .fill_done           (fill_done),
    .fill_entry          (fill_entry),
    .expect_fill         (expect_fill),
    .refill_valid        (refill_valid),
    .refill_entry        (refill_entry),
    .refill_line         (refill_line),
    .refill_way          (refill_way),
    .refill_accept       (refill_accept),
    .refill_done         (refill_done),
    .refill_done_entry   (refill_done_entry),
    .answer_valid        (table_answer_valid),
    .answer              (table_answer),
    .answer_pop          (table_answer_pop),
    .retire              (retire),
    .live_count          (live_count)
  );

  // --------------------------------------------------------------------------
  // Coherence sender
  // --------------------------------------------------------------------------

  coherence_sender #(
    .BANKS (BANKS)
  ) u_sender (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .port_open       (port_open),
    .job_valid       (job_valid),
    .job             (job),
    .job_sent        (job_sent),
    .job_sent_entry  (job_sent_entry),
    .event_broadcast (event_broadcast),
    .coh_valid       (coh_valid_q),
    .coh_ready       (coh_ready),
    .coh_kind        (coh_kind),
    .coh_dest        (coh_dest),
    .coh_addr        (coh_addr),
    .coh_data        (coh_data),
    .coh_be          (coh_be),
    .coh_tid         (coh_tid),
    .coh_ack_valid   (coh_ack_valid),
    .coh_ack_ready   (coh_ack_ready_q),
    .coh_ack_kind    (coh_ack_kind),
    .coh_ack_tid     (coh_ack_tid),
    .coh_ack_srcid   (coh_ack_srcid),
    .coh_ack_addr    (coh_ack_addr),
    .ack_valid       (ack_valid),
    .ack_tid         (ack_tid),
    .cleanup_valid   (cleanup_valid),
    .cleanup_ready   (cleanup_ready),
    .cleanup_line    (cleanup_line),
    .cleanup_srcid   (cleanup_srcid)
  );

  // --------------------------------------------------------------------------
  // Response return
  // --------------------------------------------------------------------------

  response_return #(
    .BANKS (BANKS)
  ) u_return (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat               (beat),
    .beat_pop           (line_pop),
    .answer_valid       (answer_valid),
    .answer             (answer),
    .answer_pop         (answer_pop),
    .table_answer_valid (table_answer_valid),
    .table_answer       (table_answer),
    .table_answer_pop   (table_answer_pop),
    .rsp_valid          (rsp_valid_q),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .rsp_last           (rsp_last),
    .rsp_srcid          (rsp_srcid),
    .rsp_tid            (rsp_tid),
    .rsp_error          (rsp_error),
    .rsp_ack_valid      (rsp_ack_valid_q),
    .rsp_ack_ready      (rsp_ack_ready),
    .rsp_ack_data       (rsp_ack_data),
    .rsp_ack_srcid      (rsp_ack_srcid),
    .rsp_ack_tid        (rsp_ack_tid),
    .rsp_ack_status     (rsp_ack_status)
  );

  // --------------------------------------------------------------------------
  // External port
  // --------------------------------------------------------------------------

  external_port #(
    .BANKS (BANKS)
  ) u_external (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .epoch               (epoch),
    .port_enable         (port_enable),
    .beat_valid          (beat_valid),
    .beat                (beat),
    .victim_pop          (victim_pop),
    .victim_beat         (victim_beat),
    .ext_rsp_valid       (ext_rsp_valid),
    .ext_rsp_ready       (ext_rsp_ready_q),
    .ext_rsp_data        (ext_rsp_data),
    .ext_rsp_last        (ext_rsp_last),
    .ext_rsp_tid         (ext_rsp_tid),
    .expect_fill         (expect_fill),
    .fill_done           (fill_done),
    .fill_entry          (fill_entry),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_entry       (command_entry),
    .command_write_back  (command_write_back),
    .command_victim_line (command_victim_line),
    .command_line        (command_line),
    .refill_start        (|refill_accept),
    .refill_entry        (refill_entry),
    .refill_beat         (refill_beat),
    .ext_req_valid       (ext_req_valid_q),
    .ext_req_ready       (ext_req_ready),
    .ext_req_write       (ext_req_write),
    .ext_req_addr        (ext_req_addr),
    .ext_req_data        (ext_req_data),
    .ext_req_last        (ext_req_last),
    .ext_req_tid         (ext_req_tid),
    .event_write_back    (event_write_back)
  );

  // --------------------------------------------------------------------------
  // Registers and APB
  // --------------------------------------------------------------------------

  function automatic logic [2:0] count_of(input logic [BANKS-1:0] events);
    logic [2:0] total;
    total = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      total = total + 3'(events[b]);
    end
    return total;
  endfunction

  logic        bridge_req;
  logic [11:0] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_err;
  logic        core_busy;

  apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .prst         (prst),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_err   (bridge_err),
    .core_busy    (core_busy)
  );

  control_registers u_registers (
    .clk               (clk),
    .rst               (rst),
    .bridge_req        (bridge_req),
    .bridge_addr       (bridge_addr),
    .bridge_write      (bridge_write),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack        (bridge_ack),
    .bridge_rdata      (bridge_rdata),
    .bridge_err        (bridge_err),
    .core_busy         (core_busy),
    .sweep_done        (port_enable),
    .live_entries      (live_count),
    .reservations_used (reservations_used),
    .inc_read_hits     (count_of(event_read_hit)),
    .inc_read_misses   (count_of(event_read_miss)),
    .inc_writes        (count_of(event_write)),
    .inc_sc_fails      ({2'd0, event_sc_fail}),
    .inc_broadcasts    ({2'd0, event_broadcast}),
    .inc_write_backs   ({2'd0, event_write_back}),
    .inc_errors        ({2'd0, event_error}),
    .error_valid       (error_valid),
    .error_addr        (error_addr),
    .error_srcid       (error_srcid),
    .error_cmd         (error_cmd)
  );

endmodule
