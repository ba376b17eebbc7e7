// ============================================================================
// skid_buffer.sv : two-register valid/ready stage
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             skid_load;
  logic             transfer;
  logic             skid_next;

  assign out_valid = main_valid;
  assign out_data  = main_data;

  assign transfer  = in_valid && in_ready;
  assign main_load = !main_valid || out_ready;
  assign skid_load = main_valid && !out_ready && transfer;
  assign skid_next = !main_load && (skid_valid || skid_load);

  // Control; ready is a register of its own, held low while not enabled
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || transfer;
      end
      skid_valid <= skid_next;
      in_ready   <= enable && !skid_next;
    end
  end

  // Data, gated when wide
  if (WIDTH >= 32) begin : g_gated
    logic main_clk;
    logic skid_clk;

    clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (main_load) begin
        main_data <= skid_valid ? skid_data : in_data;
      end
      if (skid_load) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
