// Checks bound inside the design

// Clock gates
// The cell's own latch is mirrored here, so that a gate whose test enable is
// wrongly high shows as a clock edge that passed with the enable low.
module rcf_clock_gate_check (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  logic enable_latched;
  bit   reported;

  // Follow the enable while the clock is low
  always @(CLK or ENA) begin
    if (CLK === 1'b0)
      enable_latched = ENA;
  end

  // Stop the clock in functional mode
  always @(posedge GCLK) begin
    if (rcf_tb.checks_on && rcf_tb.scan_en === 1'b0 && rcf_tb.test_mode === 1'b0
        && GCLK === 1'b1 && enable_latched === 1'b0 && !reported) begin
      reported = 1'b1;
      rcf_tb.fail($sformatf("%m: gated clock ran with its enable low in functional mode"));
    end
  end

endmodule

// Register file reads
// The decode keeps both indices inside their arrays. The read past the end
// that synthesis builds for the other index values must stay unselected.
module rcf_regs_index_check (
  input logic       clk,
  input logic       is_config,
  input logic [3:0] config_index,
  input logic       is_coef,
  input logic [3:0] coef_index
);

  bit config_reported;
  bit coef_reported;

  // Check each selected index
  always @(posedge clk) begin
    if (rcf_tb.checks_on && is_config === 1'b1 && !(config_index <= 4'd8) && !config_reported) begin
      config_reported = 1'b1;
      rcf_tb.fail($sformatf("%m: config_words read at index %0d", config_index));
    end
    if (rcf_tb.checks_on && is_coef === 1'b1 && !(coef_index <= 4'd11) && !coef_reported) begin
      coef_reported = 1'b1;
      rcf_tb.fail($sformatf("%m: coef read at index %0d", coef_index));
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R rcf_clock_gate_check u_gate_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .GCLK (GCLK)
);

bind rcf_regs rcf_regs_index_check u_index_check (
  .clk          (clk),
  .is_config    (is_config),
  .config_index (config_index),
  .is_coef      (is_coef),
  .coef_index   (coef_index)
);
