// Scaled multiply-add

module rcf_lane_madd #(
  parameter bit NEGATE = 1'b0,
  parameter int EXTRA = 1,
  parameter logic [35:0] OFFSET = '0,
  parameter int MID_ROWS = 4
) (
  input  logic                     clk,
  input  logic                     valid,
  input  logic [17:0]              x,
  input  logic [17:0]              y,
  input  logic [EXTRA-1:0][35:0]   extra,
  output logic signed [17:0]       result
);

  localparam int W = 36;
  localparam int ROWS = 18 + EXTRA;

  logic [17:0][W-1:0]         product_rows;
  logic [W-1:0]               product_offset;
  logic [ROWS-1:0][W-1:0]     rows;
  logic [MID_ROWS-1:0][W-1:0] mid_rows;
  logic [MID_ROWS-1:0][W-1:0] mid_q;
  logic [W-1:0]               total;
  logic signed [23:0]         rounded;
  logic signed [17:0]         clipped;

  rcf_lane_rows #(
    .XW       (18),
    .YW       (18),
    .Y_SIGNED (1'b1),
    .NEGATE   (NEGATE),
    .W        (W)
  ) u_rows (
    .x      (x),
    .y      (y),
    .rows   (product_rows),
    .offset (product_offset)
  );

  assign rows = {extra, product_rows};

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

  // Add up and clip
  always_comb begin
    total = OFFSET + product_offset;
    for (int m = 0; m < MID_ROWS; m++) begin
      total = total + mid_q[m];
    end
  end

  assign rounded = total[W-1:12];

  rcf_lane_clip #(
    .WIDTH (24)
  ) u_clip (
    .value   (rounded),
    .clipped (clipped)
  );

  // Clear the result of an empty slot
  always_ff @(posedge clk) begin
    result <= valid ? clipped : '0;
  end

endmodule
