// ============================================================================
// reservation_table.sv : LL/SC reservations and their keys
// ============================================================================

module reservation_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        valid,
  input  logic        is_ll,
  input  logic        is_sc,
  input  logic        is_write,
  input  logic [33:0] line,
  input  logic [31:0] sc_key,

  output logic [31:0] ll_key,
  output logic        sc_ok,
  output logic [4:0]  used
);

  localparam int SIZE = 16;

  // Kept in age order, oldest at index 0
  logic [SIZE-1:0] held;
  logic [33:0]     held_line [SIZE];
  logic [31:0]     held_key [SIZE];
  logic [31:0]     next_key;

  logic [SIZE-1:0] match;
  logic [SIZE-1:0] key_match;
  logic [SIZE-1:0] remove;
  logic [SIZE-1:0] shift;
  logic [SIZE-1:0] tail;
  logic            found;
  logic            insert;
  logic            full;
  logic [31:0]     found_key;

  // Each entry compares its own key, so that the SC result does not wait for
  // the key select.
  always_comb begin
    found_key = 32'd0;
    for (int i = 0; i < SIZE; i++) begin
      match[i]     = held[i] && held_line[i] == line;
      key_match[i] = held_key[i] == sc_key;
      remove[i]    = valid && match[i] && (is_write || (is_sc && key_match[i]));
      if (match[i]) begin
        found_key = found_key | held_key[i];
      end
    end
  end

  assign found  = |match;
  assign full   = held[SIZE-1];
  assign ll_key = found ? found_key : next_key;
  assign sc_ok  = |(match & key_match);
  assign insert = valid && is_ll && !found;

  // Entries at and above a removed one move down by one
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < SIZE; i++) begin
      below    = below || remove[i];
      shift[i] = (insert && full) || below;
      tail[i]  = insert && !full && !held[i] && (i == 0 || held[(i + SIZE - 1) % SIZE]);
    end
  end

  always_comb begin
    used = 5'd0;
    for (int i = 0; i < SIZE; i++) begin
      used = used + 5'(held[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held     <= '0;
      next_key <= 32'd1;
    end else begin
      if (insert) begin
        next_key <= next_key + 32'd1;
      end
      for (int i = 0; i < SIZE - 1; i++) begin
        if (shift[i]) begin
          held[i] <= held[i + 1];
        end else if (tail[i]) begin
          held[i] <= 1'b1;
        end
      end
      if (shift[SIZE-1]) begin
        held[SIZE-1] <= insert;
      end else if (tail[SIZE-1]) begin
        held[SIZE-1] <= 1'b1;
      end
    end
  end

  // Each entry loads either its upper neighbour or the new line; which one
  // follows from the held bits alone, and the lookup only opens the gate.
  for (genvar i = 0; i < SIZE; i++) begin : g_entry
    logic        entry_clk;
    logic        take_new;
    logic [33:0] stored_line;
    logic [31:0] stored_key;

    if (i == SIZE - 1) begin : g_last
      assign take_new = 1'b1;
    end else begin : g_inner
      assign take_new = !held[i + 1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[i] || tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_line <= take_new ? line : held_line[(i + 1) % SIZE];
      stored_key  <= take_new ? next_key : held_key[(i + 1) % SIZE];
    end

    assign held_line[i] = stored_line;
    assign held_key[i]  = stored_key;
  end

endmodule
