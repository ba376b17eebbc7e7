// ============================================================================
// external_port.sv : line buffers and external-memory requests
// ============================================================================

module external_port
  import memcache_pkg::*;
#(
  parameter int BANKS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  epoch,
  input  logic                  port_enable,

  input  logic [BANKS-1:0]      beat_valid,
  input  beat_t [BANKS-1:0]     beat,
  output logic [BANKS-1:0]      victim_pop,
  output logic [7:0]            victim_beat,

  input  logic                  ext_rsp_valid,
  output logic                  ext_rsp_ready,
  input  logic [255:0]          ext_rsp_data,
  input  logic                  ext_rsp_last,
  input  logic [3:0]            ext_rsp_tid,
  input  logic [7:0]            expect_fill,
  output logic                  fill_done,
  output logic [2:0]            fill_entry,

  input  logic                  command_valid,
  output logic                  command_ready,
  input  logic [2:0]            command_entry,
  input  logic                  command_write_back,
  input  logic [33:0]           command_victim_line,
  input  logic [33:0]           command_line,

  input  logic                  refill_start,
  input  logic [2:0]            refill_entry,
  output logic [255:0]          refill_beat,

  output logic                  ext_req_valid,
  input  logic                  ext_req_ready,
  output logic                  ext_req_write,
  output logic [39:6]           ext_req_addr,
  output logic [255:0]          ext_req_data,
  output logic                  ext_req_last,
  output logic [3:0]            ext_req_tid,

  output logic                  event_write_back
);

  localparam int BANK_BITS    = $clog2(BANKS);
  localparam int REQUEST_BITS = 1 + 34 + 256 + 1 + 4;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_BEAT0,
    COMMAND_BEAT1,
    COMMAND_READ
  } command_state_t;

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  logic         fill_held;
  logic [255:0] fill_data;
  logic         fill_last;
  logic [3:0]   fill_tid;
  logic         fill_clk;

  // Every beat is accepted; the buffer slot of a live entry is always free
  assign ext_rsp_ready = port_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= ext_rsp_valid && port_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (ext_rsp_valid && port_enable) begin
      fill_last <= ext_rsp_last;
      fill_tid  <= ext_rsp_tid;
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (ext_rsp_valid && port_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= ext_rsp_data;
  end

  // --------------------------------------------------------------------------
  // Victim beat register
  // --------------------------------------------------------------------------

  logic                 fill_write;
  logic                 victim_any;
  logic [BANK_BITS-1:0] victim_bank;
  logic [BANK_BITS-1:0] victim_pointer;
  logic                 victim_take;
  logic                 victim_held;
  logic                 victim_drain;
  logic [2:0]           victim_entry;
  logic                 victim_last;
  logic [255:0]         victim_data;
  logic                 victim_clk;

  // Old-epoch beats and beats for no waiting entry are dropped
  assign fill_write = fill_held && fill_tid[3] == epoch && expect_fill[fill_tid[2:0]];

  // A victim beat is registered before the buffer write, because the write
  // bus fans out to every buffer register.
  always_comb begin
    victim_any  = 1'b0;
    victim_bank = victim_pointer;
    for (int k = BANKS - 1; k >= 0; k--) begin
      logic [BANK_BITS-1:0] b;
      b = victim_pointer + BANK_BITS'(k);
      if (beat_valid[b] && beat[b].victim) begin
        victim_any  = 1'b1;
        victim_bank = b;
      end
    end
    victim_drain = victim_held && !fill_write;
    victim_take  = victim_any && (!victim_held || victim_drain);
    victim_pop   = '0;
    victim_pop[victim_bank] = victim_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_pointer <= '0;
      victim_held    <= 1'b0;
    end else begin
      if (victim_take) begin
        victim_pointer <= victim_bank + BANK_BITS'(1);
      end
      victim_held <= victim_take || (victim_held && !victim_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (victim_take) begin
      victim_entry <= beat[victim_bank].entry;
      victim_last  <= beat[victim_bank].last;
    end
  end

  clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_take),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_data <= beat[victim_bank].data;
  end

  // --------------------------------------------------------------------------
  // Buffer write port, read data first
  // --------------------------------------------------------------------------

  logic         write_enable;
  logic [2:0]   write_entry;
  logic         write_beat;
  logic [255:0] write_data;

  always_comb begin
    write_enable = fill_write || victim_held;
    write_entry  = fill_write ? fill_tid[2:0] : victim_entry;
    write_beat   = fill_write ? fill_last : victim_last;
    write_data   = fill_write ? fill_data : victim_data;
    victim_beat  = 8'd0;
    if (victim_drain) begin
      victim_beat[victim_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= fill_write && fill_last;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= fill_tid[2:0];
  end

  // --------------------------------------------------------------------------
  // Line buffers, one per entry
  // --------------------------------------------------------------------------

  logic [255:0] buffer [16];

  for (genvar i = 0; i < 16; i++) begin : g_buffer
    logic         beat_clk;
    logic [255:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && {write_entry, write_beat} == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= write_data;
    end

    assign buffer[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Buffer read port, refill first
  // --------------------------------------------------------------------------

  logic         refill_second;
  logic         refill_read;
  logic [3:0]   read_index;
  logic [255:0] read_data;
  logic         refill_clk;

  command_state_t command_state;
  logic [2:0]     active_entry;
  logic [33:0]    active_victim;
  logic [33:0]    active_line;
  logic           request_ready;
  logic           request_push;
  logic           request_write;
  logic [33:0]    request_addr;
  logic           request_last;

  assign refill_read = refill_start || refill_second;
  assign read_index  = refill_read ? {refill_entry, refill_second}
                                   : {active_entry, command_state == COMMAND_BEAT1};
  assign read_data   = buffer[read_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_second <= 1'b0;
    end else begin
      refill_second <= refill_start;
    end
  end

  clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_read),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_beat <= read_data;
  end

  // --------------------------------------------------------------------------
  // Commands: write-back beats, then the line read
  // --------------------------------------------------------------------------

  assign command_ready = command_state == COMMAND_IDLE;
  assign request_push  = request_ready && !refill_read && command_state != COMMAND_IDLE;
  assign request_write = command_state != COMMAND_READ;
  assign request_addr  = request_write ? active_victim : active_line;
  assign request_last  = command_state != COMMAND_BEAT0;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_state    <= COMMAND_IDLE;
      event_write_back <= 1'b0;
    end else begin
      event_write_back <= request_push && command_state == COMMAND_BEAT1;
      case (command_state)
        COMMAND_IDLE: begin
          if (command_valid) begin
            command_state <= command_write_back ? COMMAND_BEAT0 : COMMAND_READ;
          end
        end
        COMMAND_BEAT0: begin
          if (request_push) begin
            command_state <= COMMAND_BEAT1;
          end
        end
        COMMAND_BEAT1: begin
          if (request_push) begin
            command_state <= COMMAND_READ;
          end
        end
        default: begin
          if (request_push) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_ready && command_valid) begin
      active_entry  <= command_entry;
      active_victim <= command_victim_line;
      active_line   <= command_line;
    end
  end

  skid_buffer #(
    .WIDTH (REQUEST_BITS)
  ) u_ext_out (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (request_push),
    .in_ready  (request_ready),
    .in_data   ({request_write, request_addr, request_write ? read_data : 256'd0,
                 request_last, epoch, active_entry}),
    .out_valid (ext_req_valid),
    .out_ready (ext_req_ready),
    .out_data  ({ext_req_write, ext_req_addr, ext_req_data, ext_req_last, ext_req_tid})
  );

endmodule
