// Results record

module rcf_results (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         record_load,
  input  logic [31:0]  param_b,
  input  logic [31:0]  param_s,
  input  logic [31:0]  param_g,
  input  logic [31:0]  param_o,
  input  logic [31:0]  residual,
  input  logic [15:0]  sequence_number,
  input  logic [3:0]   pivot_flags,
  input  logic         clamp_flag,
  input  logic         sat_flag,
  input  logic         table_invalid,
  input  logic         restart_flag,

  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_last,
  output logic [127:0] result_data,
  output logic         record_sent
);

  logic [127:0] second_beat;
  logic         beat_taken;

  assign beat_taken = result_valid && result_ready;

  // Step through the two beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      record_sent <= beat_taken && result_last;
      if (record_load) begin
        result_valid <= 1'b1;
        result_last <= 1'b0;
      end else if (beat_taken && !result_last) begin
        result_last <= 1'b1;
      end else if (beat_taken) begin
        result_valid <= 1'b0;
        result_last <= 1'b0;
      end
    end
  end

  // Load the record fields
  always_ff @(posedge clk) begin
    if (record_load) begin
      second_beat <= {69'd0, restart_flag, table_invalid, sat_flag, clamp_flag, pivot_flags,
                      3'd4, sequence_number, residual};
    end
  end

  // Output beat, defined from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_data <= '0;
    end else if (record_load) begin
      result_data <= {param_o, param_g, param_s, param_b};
    end else if (beat_taken && !result_last) begin
      result_data <= second_beat;
    end
  end

endmodule
