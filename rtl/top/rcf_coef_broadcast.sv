// Coefficient broadcast

module rcf_coef_broadcast (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         coef_ready,
  input  logic [251:0] table_data,
  input  logic         lane_valid,
  input  logic [17:0]  lane_b,
  input  logic [17:0]  lane_g,
  input  logic [17:0]  lane_o,
  input  logic         sweep_go,

  output logic         coef_valid,
  output logic [251:0] coef_data,
  output logic         param_valid,
  output logic [17:0]  param_b,
  output logic [17:0]  param_g,
  output logic [17:0]  param_o,
  output logic         sweep_start
);

  // Register in the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      param_valid <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      coef_valid <= coef_ready;
      param_valid <= lane_valid;
      sweep_start <= sweep_go;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_ready) begin
      coef_data <= table_data;
    end
    if (lane_valid) begin
      param_b <= lane_b;
      param_g <= lane_g;
      param_o <= lane_o;
    end
  end

endmodule
