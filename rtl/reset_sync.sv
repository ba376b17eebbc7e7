// ============================================================================
// reset_sync.sv : reset synchronizer, two stages
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  // Reset level chain
  // The stages carry no asynchronous reset, so the raw reset reaches only
  // this chain. The ports close at once on the raw reset at the top instead.
  always_ff @(posedge clk) begin
    stages <= {stages[0], ~arst_n};
  end

  // Scan control of the reset
  assign rst = test_mode ? ~arst_n : stages[1];

endmodule
