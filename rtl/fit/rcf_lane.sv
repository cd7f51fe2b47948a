// Fit lane

module rcf_lane (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  coef_load,
  input  logic [251:0]          coef_data,
  input  logic                  param_load,
  input  logic signed [17:0]    param_b,
  input  logic signed [17:0]    param_g,
  input  logic signed [17:0]    param_o,
  input  logic                  acc_clear,
  input  logic                  pix_valid,
  input  logic [4:0][4:0][7:0]  win_ref,
  input  logic [4:0][4:0][7:0]  win_edge,
  input  logic [7:0]            cap,
  output logic                  busy,
  output logic [13:0][47:0]     acc
);

  logic [5:0][20:0]   kernel;
  logic [5:0][20:0]   kernel_slope;
  logic signed [17:0] bias;
  logic signed [17:0] gain;
  logic signed [17:0] offset;

  logic [9:1]         valid;
  logic               clear;

  logic [5:0][10:0]   ref_sum_1;
  logic [5:0][10:0]   edge_sum_1;
  logic [5:0][10:0]   ref_sum;
  logic [5:0][10:0]   edge_sum;
  logic [6:1][7:0]    cap_q;

  logic signed [17:0] a_4;
  logic signed [17:0] d_4;
  logic signed [17:0] b_4;
  logic signed [17:0] b_5;
  logic signed [17:0] b_6;
  logic signed [17:0] b_7;
  logic signed [17:0] b_8;
  logic signed [17:0] d_5;
  logic signed [17:0] d_6;
  logic signed [17:0] d_7;
  logic signed [17:0] d_8;
  logic signed [17:0] p_6;
  logic signed [17:0] p_7;
  logic signed [17:0] p_8;
  logic signed [17:0] r_8;

  logic [35:0]        model_extra;
  logic [1:0][35:0]   residual_extra;

  // Load coefficients and parameters
  always_ff @(posedge clk) begin
    if (coef_load) begin
      kernel <= coef_data[125:0];
      kernel_slope <= coef_data[251:126];
    end
    if (param_load) begin
      bias <= param_b;
      gain <= param_g;
      offset <= param_o;
    end
  end

  // Track the pixels in flight
  // The clear is registered, because the earliest sum is written four
  // cycles after a pixel enters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      clear <= 1'b0;
    end else begin
      valid <= {valid[8:1], pix_valid};
      clear <= acc_clear;
    end
  end

  assign busy = |valid;

  // Class sums
  rcf_lane_class_sum u_ref_sum (
    .window (win_ref),
    .sums   (ref_sum_1)
  );

  rcf_lane_class_sum u_edge_sum (
    .window (win_edge),
    .sums   (edge_sum_1)
  );

  always_ff @(posedge clk) begin
    ref_sum <= ref_sum_1;
    edge_sum <= edge_sum_1;
    cap_q <= {cap_q[5:1], cap};
  end

  // Convolutions A, D and B
  rcf_lane_conv u_conv_a (
    .clk    (clk),
    .valid  (valid[3]),
    .sums   (ref_sum),
    .coef   (kernel),
    .result (a_4)
  );

  rcf_lane_conv u_conv_d (
    .clk    (clk),
    .valid  (valid[3]),
    .sums   (ref_sum),
    .coef   (kernel_slope),
    .result (d_4)
  );

  rcf_lane_conv u_conv_b (
    .clk    (clk),
    .valid  (valid[3]),
    .sums   (edge_sum),
    .coef   (kernel),
    .result (b_4)
  );

  // Model P from A and b*B
  // A*4096 + 2048 enters as one row in offset binary, and OFFSET takes the
  // 2^29 bias back, so P is a single sum shifted once.
  assign model_extra = {6'd0, ~a_4[17], a_4[16:0], 12'h800};

  // An empty slot has A and B at zero, so P is zero without a clear
  rcf_lane_madd #(
    .NEGATE (1'b0),
    .EXTRA  (1),
    .OFFSET (-(36'd1 << 29))
  ) u_model (
    .clk    (clk),
    .valid  (1'b1),
    .x      (bias),
    .y      (b_4),
    .extra  (model_extra),
    .result (p_6)
  );

  // Residual r from C, o and g*P
  // Subtracting (g*P + 2048) >>> 12 equals adding (2047 - g*P) before the
  // final shift, so r is C*2^20 - o*2^12 + 2047 - g*P shifted once. The
  // offset row holds -o in offset binary with 2047 in its low bits.
  assign residual_extra[0] = {8'd0, cap_q[6], 20'd0};
  assign residual_extra[1] = {6'd0, offset[17], ~offset[16:0], 12'h7ff};

  rcf_lane_madd #(
    .NEGATE   (1'b1),
    .EXTRA    (2),
    .OFFSET   (36'd4096 - (36'd1 << 29)),
    .MID_ROWS (5)
  ) u_residual (
    .clk    (clk),
    .valid  (valid[7]),
    .x      (gain),
    .y      (p_6),
    .extra  (residual_extra),
    .result (r_8)
  );

  // Align B, D and P with the later operands
  always_ff @(posedge clk) begin
    b_5 <= b_4;
    b_6 <= b_5;
    b_7 <= b_6;
    b_8 <= b_7;
    d_5 <= d_4;
    d_6 <= d_5;
    d_7 <= d_6;
    d_8 <= d_7;
    p_7 <= p_6;
    p_8 <= p_7;
  end

  // Squares BB, DD, PP and rr
  localparam int SQUARE_SLOT [4] = '{0, 3, 5, 13};
  localparam int PRODUCT_SLOT [6] = '{1, 2, 4, 9, 10, 11};

  logic [3:0][17:0] square_x;
  logic [5:0][17:0] product_x;
  logic [5:0][17:0] product_y;

  assign square_x = {r_8, p_6, d_4, b_4};

  for (genvar n = 0; n < 4; n++) begin : g_square
    logic [11:0][47:0] rows;
    logic [47:0]       row_offset;

    rcf_lane_square_rows #(
      .W (48)
    ) u_rows (
      .x      (square_x[n]),
      .rows   (rows),
      .offset (row_offset)
    );

    rcf_lane_mac #(
      .ROWS (12)
    ) u_mac (
      .clk    (clk),
      .clear  (clear),
      .rows   (rows),
      .offset (row_offset),
      .acc    (acc[SQUARE_SLOT[n]])
    );
  end

  // Products BD, BP, DP, Br, Dr and Pr
  assign product_x = {p_8, d_8, b_8, d_6, b_6, b_4};
  assign product_y = {r_8, r_8, r_8, p_6, p_6, d_4};

  for (genvar n = 0; n < 6; n++) begin : g_product
    logic [17:0][47:0] rows;
    logic [47:0]       row_offset;

    rcf_lane_rows #(
      .XW       (18),
      .YW       (18),
      .Y_SIGNED (1'b1),
      .NEGATE   (1'b0),
      .W        (48)
    ) u_rows (
      .x      (product_x[n]),
      .y      (product_y[n]),
      .rows   (rows),
      .offset (row_offset)
    );

    rcf_lane_mac #(
      .ROWS (18)
    ) u_mac (
      .clk    (clk),
      .clear  (clear),
      .rows   (rows),
      .offset (row_offset),
      .acc    (acc[PRODUCT_SLOT[n]])
    );
  end

  // Plain sums
  always_ff @(posedge clk) begin
    if (clear) begin
      acc[6] <= '0;
      acc[7] <= '0;
      acc[8] <= '0;
      acc[12] <= '0;
    end else begin
      acc[6] <= acc[6] + 48'(b_4);
      acc[7] <= acc[7] + 48'(d_4);
      acc[8] <= acc[8] + 48'(p_6);
      acc[12] <= acc[12] + 48'(r_8);
    end
  end

endmodule
