// Square partial product rows

module rcf_lane_square_rows #(
  parameter int W = 48
) (
  input  logic [17:0]         x,
  output logic [11:0][W-1:0]  rows,
  output logic [W-1:0]        offset
);

  // Each cross term x[i]*x[j] appears once at weight 2^(i+j+1). Terms with
  // the sign bit are negative, so they enter inverted and offset takes the
  // excess back. Rows 12 to 16 fit into the free ends of rows 4 to 0.
  function automatic int row_of(int index);
    return (index >= 12) ? 16 - index : index;
  endfunction

  always_comb begin
    rows = '0;
    for (int i = 0; i < 17; i++) begin
      rows[row_of(i)][2*i] = x[i];
      for (int j = i + 1; j < 17; j++) begin
        rows[row_of(i)][i+j+1] = x[i] & x[j];
      end
      rows[row_of(i)][i+18] = ~(x[i] & x[17]);
    end
    rows[5][34] = x[17];
  end

  assign offset = W'(1 << 18) - (W'(1) << 35);

endmodule
