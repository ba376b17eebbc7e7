// ============================================================================
// memcache_model.sv : reference model of the memory-cache slice
// ============================================================================

`timescale 1ns/1ps

package memcache_model_pkg;

  // --------------------------------------------------------------------------
  // Commands and answers
  // --------------------------------------------------------------------------

  localparam bit [2:0] CMD_READ     = 3'd0;
  localparam bit [2:0] CMD_READ_INS = 3'd1;
  localparam bit [2:0] CMD_WRITE    = 3'd2;
  localparam bit [2:0] CMD_LL       = 3'd3;
  localparam bit [2:0] CMD_SC       = 3'd4;

  localparam bit [1:0] STATUS_DONE      = 2'd0;
  localparam bit [1:0] STATUS_SC_FAILED = 2'd1;
  localparam bit [1:0] STATUS_ERROR     = 2'd2;

  localparam int RESERVATIONS = 16;

  typedef struct {
    bit         line_channel;
    bit         error;
    bit [511:0] line;
    bit [1:0]   status;
    bit [63:0]  ack_data;
    bit         writes;
    bit [7:0]   write_be;
    bit [63:0]  write_data;
    bit [2:0]   write_word;
  } answer_t;

  // --------------------------------------------------------------------------
  // External memory contents before any write-back
  // --------------------------------------------------------------------------

  function automatic bit [511:0] initial_line(bit [33:0] line_address);
    bit [511:0] line;
    bit [63:0]  mix;
    for (int w = 0; w < 8; w++) begin
      mix = {line_address[31:0], 32'h0} ^ {30'h0, line_address};
      mix = mix ^ (64'h9E37_79B9_7F4A_7C15 * (w + 1));
      mix = mix ^ (mix >> 29);
      mix = mix * 64'hBF58_476D_1CE4_E5B9;
      mix = mix ^ (mix >> 32);
      line[64*w +: 64] = mix;
    end
    return line;
  endfunction

  function automatic bit [33:0] line_of(bit [39:0] address);
    return address[39:6];
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class memcache_model;

    bit [5:0]    segment;
    bit [511:0]  memory [bit [33:0]];

    bit          reservation_valid [RESERVATIONS];
    bit [33:0]   reservation_line  [RESERVATIONS];
    bit [31:0]   reservation_key   [RESERVATIONS];
    longint      reservation_age   [RESERVATIONS];
    bit [31:0]   key_counter;
    longint      age_counter;

    // event counts since the last core reset
    int unsigned writes_performed;
    int unsigned sc_fails;
    int unsigned errors;
    int unsigned line_reads;

    function new(bit [5:0] segment);
      this.segment = segment;
      clear_state();
    endfunction

    function void clear_state();
      memory.delete();
      for (int i = 0; i < RESERVATIONS; i++) begin
        reservation_valid[i] = 0;
        reservation_line[i]  = '0;
        reservation_key[i]   = '0;
        reservation_age[i]   = 0;
      end
      key_counter      = '0;
      age_counter      = 0;
      writes_performed = 0;
      sc_fails         = 0;
      errors           = 0;
      line_reads       = 0;
    endfunction

    // A core reset loses dirty data, so the memory falls back to what the
    // external memory holds at that moment: clear, then load its lines.
    function void core_reset();
      clear_state();
    endfunction

    function void load_line(bit [33:0] line_address, bit [511:0] line);
      memory[line_address] = line;
    endfunction

    function bit [511:0] read_line(bit [33:0] line_address);
      if (memory.exists(line_address))
        return memory[line_address];
      return initial_line(line_address);
    endfunction

    function void write_bytes(bit [33:0] line_address, bit [2:0] word, bit [7:0] be, bit [63:0] data);
      bit [511:0] line;
      line = read_line(line_address);
      for (int i = 0; i < 8; i++)
        if (be[i])
          line[64*word + 8*i +: 8] = data[8*i +: 8];
      memory[line_address] = line;
    endfunction

    function int reservations_in_use();
      int count = 0;
      for (int i = 0; i < RESERVATIONS; i++)
        count += reservation_valid[i];
      return count;
    endfunction

    function int find_reservation(bit [33:0] line_address);
      for (int i = 0; i < RESERVATIONS; i++)
        if (reservation_valid[i] && reservation_line[i] == line_address)
          return i;
      return -1;
    endfunction

    function void remove_reservation(bit [33:0] line_address);
      int index = find_reservation(line_address);
      if (index >= 0)
        reservation_valid[index] = 0;
    endfunction

    // LL: keep an existing reservation, else take a free entry or the oldest
    function bit [31:0] reserve(bit [33:0] line_address);
      int index = find_reservation(line_address);
      if (index >= 0)
        return reservation_key[index];
      for (int i = 0; i < RESERVATIONS; i++)
        if (!reservation_valid[i] && index < 0)
          index = i;
      if (index < 0) begin
        index = 0;
        for (int i = 1; i < RESERVATIONS; i++)
          if (reservation_age[i] < reservation_age[index])
            index = i;
      end
      key_counter++;
      age_counter++;
      reservation_valid[index] = 1;
      reservation_line[index]  = line_address;
      reservation_key[index]   = key_counter;
      reservation_age[index]   = age_counter;
      return key_counter;
    endfunction

    // ------------------------------------------------------------------------
    // One accepted request, in acceptance order
    // ------------------------------------------------------------------------

    function answer_t request(bit [39:0] address, bit [63:0] data, bit [7:0] be, bit [2:0] command);
      answer_t    answer;
      bit [33:0]  line_address;
      bit [2:0]   word;
      bit [511:0] line;
      bit [31:0]  key;
      int         index;

      answer = '{default: '0};
      line_address = address[39:6];
      word = address[5:3];
      answer.line_channel = (command == CMD_READ || command == CMD_READ_INS);

      if (address[39:34] != segment || command > CMD_SC) begin
        answer.error = 1;
        answer.status = STATUS_ERROR;
        errors++;
        return answer;
      end

      case (command)
        CMD_READ, CMD_READ_INS: begin
          answer.line = read_line(line_address);
          line_reads++;
        end

        CMD_WRITE: begin
          write_bytes(line_address, word, be, data);
          remove_reservation(line_address);
          answer.writes     = 1;
          answer.write_be   = be;
          answer.write_data = data;
          answer.write_word = word;
          writes_performed++;
        end

        CMD_LL: begin
          line = read_line(line_address);
          key = reserve(line_address);
          answer.ack_data = {key, line[32*address[5:2] +: 32]};
        end

        CMD_SC: begin
          index = find_reservation(line_address);
          if (index >= 0 && reservation_key[index] == data[63:32]) begin
            answer.write_be   = address[2] ? 8'hF0 : 8'h0F;
            answer.write_data = {data[31:0], data[31:0]};
            answer.write_word = word;
            answer.writes     = 1;
            write_bytes(line_address, word, answer.write_be, answer.write_data);
            reservation_valid[index] = 0;
            writes_performed++;
          end
          else begin
            answer.status = STATUS_SC_FAILED;
            sc_fails++;
          end
        end

        default: ;
      endcase
      return answer;
    endfunction

  endclass

endpackage
