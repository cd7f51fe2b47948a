// Reset synchronizer

module rcf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan takes the reset straight from the pin
  // The bypass is a kit cell, because synthesis built the plain mux with a
  // consensus term that let the raw reset reach every register it resets
  // with test_mode low.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (~test_mode),
    .B2 (stage2),
    .Y  (sync_rst_n)
  );

endmodule
