// Kernel convolution

module rcf_lane_conv #(
  parameter int MID_ROWS = 8
) (
  input  logic               clk,
  input  logic               valid,
  input  logic [5:0][10:0]   sums,
  input  logic [5:0][20:0]   coef,
  output logic signed [17:0] result
);

  localparam int W = 34;

  // Class sums never exceed 255, 1020 or 2040, so the rows above are dropped
  localparam int SUM_WIDTH [6] = '{8, 10, 10, 10, 11, 10};
  localparam int ROWS = 59;

  function automatic int first_row(int class_index);
    int count;
    count = 0;
    for (int c = 0; c < class_index; c++) begin
      count += SUM_WIDTH[c];
    end
    return count;
  endfunction

  logic [ROWS-1:0][W-1:0]     rows;
  logic [5:0][W-1:0]          offsets;
  logic [MID_ROWS-1:0][W-1:0] mid_rows;
  logic [MID_ROWS-1:0][W-1:0] mid_q;
  logic [W-1:0]               constant;
  logic [1:0][W-1:0]          pair;
  logic [1:0][W-1:0]          pair_q;
  logic signed [21:0]         rounded;
  logic signed [17:0]         clipped;

  // Form the rows of every class product
  for (genvar c = 0; c < 6; c++) begin : g_class
    localparam int YW = SUM_WIDTH[c];
    localparam int BASE = first_row(c);

    logic [YW-1:0][W-1:0] class_rows;

    rcf_lane_rows #(
      .XW       (21),
      .YW       (YW),
      .Y_SIGNED (1'b0),
      .NEGATE   (1'b0),
      .W        (W)
    ) u_rows (
      .x      (coef[c]),
      .y      (sums[c][YW-1:0]),
      .rows   (class_rows),
      .offset (offsets[c])
    );

    assign rows[BASE+YW-1:BASE] = class_rows;
  end

  rcf_lane_csa_tree #(
    .W        (W),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (MID_ROWS)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (mid_rows)
  );

  always_ff @(posedge clk) begin
    mid_q <= mid_rows;
  end

  // Fold the rounding constant and the row offsets into the second tree
  always_comb begin
    constant = W'(2048);
    for (int c = 0; c < 6; c++) begin
      constant = constant + offsets[c];
    end
  end

  rcf_lane_csa_tree #(
    .W        (W),
    .ROWS_IN  (MID_ROWS + 1),
    .ROWS_OUT (2)
  ) u_pair_tree (
    .rows_in  ({constant, mid_q}),
    .rows_out (pair)
  );

  always_ff @(posedge clk) begin
    pair_q <= pair;
  end

  // Add up, round at bit 11 and clip
  assign rounded = 22'((pair_q[0] + pair_q[1]) >> 12);

  rcf_lane_clip #(
    .WIDTH (22)
  ) u_clip (
    .value   (rounded),
    .clipped (clipped)
  );

  // Clear the result of an empty slot
  always_ff @(posedge clk) begin
    result <= valid ? clipped : '0;
  end

endmodule
