// Tap class sums

module rcf_lane_class_sum (
  input  logic [4:0][4:0][7:0] window,
  output logic [5:0][10:0]     sums
);

  logic [4:0][4:0][10:0] pixel;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int col = 0; col < 5; col++) begin
        pixel[row][col] = 11'(window[row][col]);
      end
    end
  end

  // Centre
  assign sums[0] = pixel[2][2];

  // Edge neighbours at distance one
  assign sums[1] = pixel[2][1] + pixel[2][3] + pixel[1][2] + pixel[3][2];

  // Diagonal neighbours
  assign sums[2] = pixel[1][1] + pixel[1][3] + pixel[3][1] + pixel[3][3];

  // Edge neighbours at distance two
  assign sums[3] = pixel[2][0] + pixel[2][4] + pixel[0][2] + pixel[4][2];

  // Knight taps
  assign sums[4] = pixel[1][0] + pixel[1][4] + pixel[3][0] + pixel[3][4]
                 + pixel[0][1] + pixel[0][3] + pixel[4][1] + pixel[4][3];

  // Corners
  assign sums[5] = pixel[0][0] + pixel[0][4] + pixel[4][0] + pixel[4][4];

endmodule
