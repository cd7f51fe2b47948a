// Saturation to 18 bits

module rcf_lane_clip #(
  parameter int WIDTH = 24
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [17:0]      clipped
);

  logic upper_equal;

  assign upper_equal = (value[WIDTH-1:17] == '0) || (value[WIDTH-1:17] == '1);

  always_comb begin
    if (upper_equal) begin
      clipped = value[17:0];
    end else if (value[WIDTH-1]) begin
      clipped = 18'sh20000;
    end else begin
      clipped = 18'sh1ffff;
    end
  end

endmodule
