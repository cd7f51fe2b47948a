// Parameter to lane format conversion

module rcf_param_convert (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [1:0]         in_tag,
  input  logic [1:0]         in_kind,
  input  logic [31:0]        in_value,
  output logic               out_valid,
  output logic [1:0]         out_tag,
  output logic signed [17:0] out_fixed,
  output logic               out_flag,
  output logic [31:0]        out_value
);

  // kind 0 is b or g (2^12, s18), 1 is o (2^8, s18), 2 is the table step
  localparam logic [1:0] KIND_STEP = 2'd2;

  // stage 1: scale and shift to the integer point
  logic [4:0]  scale;
  logic [8:0]  drop;
  logic        too_large;
  logic        value_nan;
  logic [50:0] shifted;

  always_comb begin
    case (in_kind)
      2'd0:    scale = 5'd12;
      2'd1:    scale = 5'd8;
      default: scale = 5'd0;
    endcase
    value_nan = in_value[30:23] == 8'hFF && in_value[22:0] != 23'd0;

    // a magnitude of 2^18 or more clips in every kind
    too_large = {1'b0, in_value[30:23]} + {4'd0, scale} >= 9'd145;
    drop = 9'd150 - {4'd0, scale} - {1'b0, in_value[30:23]};
    if (too_large || in_value[30:23] == 8'd0 || drop > 9'd56) begin
      shifted = 51'd0;
    end else begin
      shifted = {1'b1, in_value[22:0], 27'd0} >> (drop[5:0] - 6'd5);
    end
  end

  logic        valid1;
  logic [1:0]  tag1;
  logic [1:0]  kind1;
  logic        sign1;
  logic        nan1;
  logic        large1;
  logic [18:0] kept1;
  logic        inc1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= in_tag;
    kind1 <= in_kind;
    sign1 <= in_value[31];
    nan1 <= value_nan;
    large1 <= too_large;
    kept1 <= shifted[50:32];
    inc1 <= shifted[31] && ((|shifted[30:0]) || shifted[32]);
  end

  // stage 2: round and clip
  logic [18:0]        rounded;
  logic signed [19:0] signed_value;
  logic signed [19:0] low;
  logic signed [19:0] high;
  logic signed [17:0] fixed;
  logic               flag;

  always_comb begin
    rounded = kept1 + {18'd0, inc1};
    signed_value = sign1 ? -$signed({1'b0, rounded}) : $signed({1'b0, rounded});
    low = (kind1 == KIND_STEP) ? 20'sd0 : -20'sd131072;
    high = (kind1 == KIND_STEP) ? 20'sd255 : 20'sd131071;
    flag = 1'b1;
    if (nan1) begin
      fixed = 18'sd0;
    end else if ((large1 && sign1) || signed_value < low) begin
      fixed = 18'(low);
    end else if (large1 || signed_value > high) begin
      fixed = 18'(high);
    end else begin
      fixed = 18'(signed_value);
      flag = 1'b0;
    end
  end

  logic               valid2;
  logic [1:0]         tag2;
  logic [1:0]         kind2;
  logic signed [17:0] fixed2;
  logic               flag2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    tag2 <= tag1;
    kind2 <= kind1;
    fixed2 <= fixed;
    flag2 <= flag;
  end

  // stage 3: exact FP32 of the fixed value
  logic [17:0] magnitude;
  logic [4:0]  leading;
  logic [16:0] normalized;
  logic [7:0]  exponent;
  logic [31:0] value;

  always_comb begin
    magnitude = fixed2[17] ? 18'(-fixed2) : 18'(fixed2);
    leading = 5'd18;
    for (int bit_index = 0; bit_index <= 17; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 5'(17 - bit_index);
      end
    end
    normalized = 17'(magnitude << leading);
    case (kind2)
      2'd0:    exponent = 8'd132 - {3'd0, leading};
      2'd1:    exponent = 8'd136 - {3'd0, leading};
      default: exponent = 8'd144 - {3'd0, leading};
    endcase
    if (magnitude == 18'd0) begin
      value = 32'd0;
    end else begin
      value = {fixed2[17], exponent, normalized, 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag2;
    out_fixed <= fixed2;
    out_flag <= flag2;
    out_value <= value;
  end

endmodule
