// ============================================================================
// coherence_sender.sv : coherence messages and acknowledgment intake
// ============================================================================

module coherence_sender
  import memcache_pkg::*;
#(
  parameter int BANKS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  epoch,
  input  logic                  port_open,

  input  logic                  job_valid,
  input  coherence_job_t        job,
  output logic                  job_sent,
  output logic [2:0]            job_sent_entry,
  output logic                  event_broadcast,

  output logic                  coh_valid,
  input  logic                  coh_ready,
  output logic [1:0]            coh_kind,
  output logic [7:0]            coh_dest,
  output logic [39:3]           coh_addr,
  output logic [63:0]           coh_data,
  output logic [7:0]            coh_be,
  output logic [3:0]            coh_tid,

  input  logic                  coh_ack_valid,
  output logic                  coh_ack_ready,
  input  logic                  coh_ack_kind,
  input  logic [3:0]            coh_ack_tid,
  input  logic [7:0]            coh_ack_srcid,
  input  logic [39:6]           coh_ack_addr,

  output logic                  ack_valid,
  output logic [3:0]            ack_tid,
  output logic [BANKS-1:0]      cleanup_valid,
  input  logic [BANKS-1:0]      cleanup_ready,
  output logic [33:0]           cleanup_line,
  output logic [7:0]            cleanup_srcid
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int MESSAGE_BITS = 2 + 8 + 37 + 64 + 8 + 4;
  localparam int RETURN_BITS  = 1 + 4 + 8 + 34;

  // --------------------------------------------------------------------------
  // Job queue, one job per live entry at most
  // --------------------------------------------------------------------------

  coherence_job_t job_view [8];
  logic [2:0]     job_write_ptr;
  logic [2:0]     job_read_ptr;
  logic [3:0]     job_count;
  logic           job_pop;
  coherence_job_t head;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write_ptr <= 3'd0;
      job_read_ptr  <= 3'd0;
      job_count     <= 4'd0;
    end else begin
      job_write_ptr <= job_write_ptr + 3'(job_valid);
      job_read_ptr  <= job_read_ptr + 3'(job_pop);
      job_count     <= job_count + 4'(job_valid) - 4'(job_pop);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_job
    logic           job_clk;
    coherence_job_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (job_valid && job_write_ptr == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      stored <= job;
    end

    assign job_view[i] = stored;
  end

  assign head = job_view[job_read_ptr];

  // --------------------------------------------------------------------------
  // Message sequencing
  // --------------------------------------------------------------------------

  logic [1:0]              index;
  logic                    broadcast;
  logic                    last;
  logic                    push;
  logic                    message_ready;
  logic [MESSAGE_BITS-1:0] message;
  logic [7:0]              dest;

  assign broadcast = head.kind == KIND_BROADCAST;
  assign last      = broadcast || 3'(index) + 3'd1 >= head.count;
  assign dest      = broadcast ? 8'd0 : head.pointers[index*8 +: 8];
  assign push      = job_count != 4'd0 && message_ready;
  assign job_pop   = push && last;
  assign message   = {head.kind, dest, head.addr, head.data, head.be, epoch, head.entry};

  always_ff @(posedge clk) begin
    if (rst) begin
      index           <= 2'd0;
      job_sent        <= 1'b0;
      event_broadcast <= 1'b0;
    end else begin
      if (push) begin
        index <= last ? 2'd0 : index + 2'd1;
      end
      job_sent        <= job_pop;
      event_broadcast <= push && broadcast;
    end
  end

  always_ff @(posedge clk) begin
    job_sent_entry <= head.entry;
  end

  skid_buffer #(
    .WIDTH (MESSAGE_BITS)
  ) u_coh_out (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (push),
    .in_ready  (message_ready),
    .in_data   (message),
    .out_valid (coh_valid),
    .out_ready (coh_ready),
    .out_data  ({coh_kind, coh_dest, coh_addr, coh_data, coh_be, coh_tid})
  );

  // --------------------------------------------------------------------------
  // Acknowledgments and cleanups
  // --------------------------------------------------------------------------

  logic                   return_valid;
  logic                   return_ready;
  logic                   return_take;
  logic [RETURN_BITS-1:0] return_data;
  logic                   return_kind;
  logic [3:0]             return_tid;
  logic [7:0]             return_srcid;
  logic [33:0]            return_line;
  logic [BANK_BITS-1:0]   return_bank;

  skid_buffer #(
    .WIDTH (RETURN_BITS)
  ) u_coh_ack_in (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (port_open),
    .in_valid  (coh_ack_valid),
    .in_ready  (coh_ack_ready),
    .in_data   ({coh_ack_kind, coh_ack_tid, coh_ack_srcid, coh_ack_addr}),
    .out_valid (return_valid),
    .out_ready (return_take),
    .out_data  (return_data)
  );

  assign {return_kind, return_tid, return_srcid, return_line} = return_data;
  assign return_bank  = return_line[BANK_BITS-1:0];
  assign return_ready = !return_kind || cleanup_ready[return_bank];
  assign return_take  = return_ready;

  // Acknowledgments always drain; a cleanup waits for its bank
  always_comb begin
    ack_valid     = return_valid && !return_kind;
    ack_tid       = return_tid;
    cleanup_valid = '0;
    cleanup_valid[return_bank] = return_valid && return_kind;
    cleanup_line  = return_line;
    cleanup_srcid = return_srcid;
  end

endmodule
