// ============================================================================
// scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int Chains = 16;
  localparam int Cycles = 4000;
  localparam time Period = 10ns;

  int flops;
  int seed;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // Both clocks run in phase at the shift period. The other inputs float,
  // since every scan flop takes its scan input and every clock gate is open.
  logic              clk = 1'b0;
  logic [Chains-1:0] scan_in;
  wire  [Chains-1:0] scan_out;

  memcache u_dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(Period / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // A bit driven before rising edge k is seen at scan_out before edge k + L,
  // inverted once for each of the L flops, since the scan flops have QN only.
  bit   shifted_in  [Chains][Cycles];
  logic shifted_out [Chains][Cycles];

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan: +flops=N gives the number of scan flops");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle]  = 1'($urandom);
        scan_in[chain]            = shifted_in[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Chain lengths and polarity
  // --------------------------------------------------------------------------

  function automatic int chain_length(int chain);
    for (int length = 1; length < Cycles / 2; length++) begin
      bit agrees = 1'b1;
      for (int cycle = length; cycle < Cycles && agrees; cycle++) begin
        logic expected = shifted_in[chain][cycle - length] ^ 1'(length % 2);
        if (shifted_out[chain][cycle] !== expected) begin
          agrees = 1'b0;
        end
      end
      if (agrees) begin
        return length;
      end
    end
    return 0;
  endfunction

  task automatic check_chains();
    int total  = 0;
    int broken = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length = chain_length(chain);
      if (length == 0) begin
        int unknown = 0;
        for (int cycle = Cycles / 2; cycle < Cycles; cycle++) begin
          if ($isunknown(shifted_out[chain][cycle])) begin
            unknown++;
          end
        end
        $display("scan: chain %0d passes no pattern to scan_out[%0d], %0d of the last %0d bits unknown",
                 chain, chain, unknown, Cycles / 2);
        broken++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops", chain, length);
      end
      total += length;
    end
    if (broken != 0 || total != flops) begin
      $display("scan: %0d broken chains, %0d flops shifted of %0d", broken, total, flops);
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("scan: %0d chains, %0d flops", Chains, total);
      $display("SCAN PASS");
    end
  endtask

endmodule
