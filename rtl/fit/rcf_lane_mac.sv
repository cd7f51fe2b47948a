// Product accumulator

module rcf_lane_mac #(
  parameter int ROWS = 18,
  parameter int MID_ROWS = 3
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic [ROWS-1:0][47:0] rows,
  input  logic [47:0]          offset,
  output logic [47:0]          acc
);

  logic [MID_ROWS-1:0][47:0] mid_rows;
  logic [MID_ROWS-1:0][47:0] mid_q;
  logic [47:0]               total;

  rcf_lane_csa_tree #(
    .W        (48),
    .ROWS_IN  (ROWS + 1),
    .ROWS_OUT (MID_ROWS)
  ) u_tree (
    .rows_in  ({offset, rows}),
    .rows_out (mid_rows)
  );

  always_ff @(posedge clk) begin
    mid_q <= mid_rows;
  end

  // Add the product to the sum
  always_comb begin
    total = acc;
    for (int m = 0; m < MID_ROWS; m++) begin
      total = total + mid_q[m];
    end
  end

  always_ff @(posedge clk) begin
    acc <= clear ? '0 : total;
  end

endmodule
