// Functional clock-gate cell for simulation
// The bench's check of the gate sits here, since the design instantiates the
// cell and the bench stays at the design's ports: in functional mode (scan_en
// and test_mode low, as the bench's package flag says) the gated clock must
// stop while the enable is low. A test enable that is wrongly high shows as a
// clock edge that passed with the enable low.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;
  logic function_latch;
  bit   reported;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
      function_latch = ENA;
    end
  end

  assign GCLK = CLK & enable_latch;

  // Stop the clock in functional mode
  always @(posedge GCLK) begin
    if (rcf_tb_mode::functional && function_latch === 1'b0 && !reported) begin
      reported = 1'b1;
      rcf_tb_mode::gate_errors++;
      if (rcf_tb_mode::gate_errors == 1)
        rcf_tb_mode::first_gate_error = $sformatf("%m: gated clock ran with its enable low in functional mode");
      $display("BENCH ERROR at %t: %m: gated clock ran with its enable low in functional mode", $realtime);
    end
  end

endmodule
