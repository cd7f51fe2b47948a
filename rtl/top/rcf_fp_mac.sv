// FP32 multiply-add

module rcf_fp_mac #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic                 in_negate,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // operand registers
  logic                 valid0;
  logic [TAG_WIDTH-1:0] tag0;
  logic [31:0]          a0;
  logic [31:0]          b0;
  logic [31:0]          c0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag0 <= in_tag;
    a0 <= in_a;
    b0 <= {in_b[31] ^ in_negate, in_b[30:0]};
    c0 <= in_c;
  end

  // stage 1: classify and form six partial products
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = a0[30:23] == 8'd0;
  assign b_zero = b0[30:23] == 8'd0;
  assign a_special = a0[30:23] == 8'hFF;
  assign b_special = b0[30:23] == 8'hFF;
  assign a_nan = a_special && a0[22:0] != 23'd0;
  assign b_nan = b_special && b0[22:0] != 23'd0;
  assign a_significand = {1'b1, a0[22:0]};
  assign b_significand = {1'b1, b0[22:0]};

  logic                 valid1;
  logic [TAG_WIDTH-1:0] tag1;
  logic [27:0]          partial1 [6];
  logic [9:0]           exponent1;
  logic                 sign1;
  logic                 nan1;
  logic                 inf1;
  logic                 zero1;
  logic [31:0]          c1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= tag0;
    for (int slice = 0; slice < 6; slice++) begin
      partial1[slice] <= a_significand * b_significand[4 * slice +: 4];
    end
    exponent1 <= {2'b00, a0[30:23]} + {2'b00, b0[30:23]};
    sign1 <= a0[31] ^ b0[31];
    nan1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    inf1 <= a_special || b_special;
    zero1 <= a_zero || b_zero;
    c1 <= c0;
  end

  // stage 2: add the partial products
  logic                 valid2;
  logic [TAG_WIDTH-1:0] tag2;
  logic [47:0]          product2;
  logic [9:0]           exponent2;
  logic                 sign2;
  logic                 nan2;
  logic                 inf2;
  logic                 zero2;
  logic [31:0]          c2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    tag2 <= tag1;
    product2 <= {20'd0, partial1[0]}
              + {16'd0, partial1[1], 4'd0}
              + {12'd0, partial1[2], 8'd0}
              + {8'd0, partial1[3], 12'd0}
              + {4'd0, partial1[4], 16'd0}
              + {partial1[5], 20'd0};
    exponent2 <= exponent1;
    sign2 <= sign1;
    nan2 <= nan1;
    inf2 <= inf1;
    zero2 <= zero1;
    c2 <= c1;
  end

  // stage 3: normalize and round the product
  logic [23:0] product_kept;
  logic        product_guard;
  logic        product_sticky;
  logic [24:0] product_rounded;
  logic [22:0] product_fraction;
  logic [10:0] product_exponent;
  logic [31:0] product;

  always_comb begin
    if (product2[47]) begin
      product_kept = product2[47:24];
      product_guard = product2[23];
      product_sticky = |product2[22:0];
    end else begin
      product_kept = product2[46:23];
      product_guard = product2[22];
      product_sticky = |product2[21:0];
    end
    product_rounded = {1'b0, product_kept}
                    + {24'd0, product_guard && (product_sticky || product_kept[0])};
    product_fraction = product_rounded[24] ? product_rounded[23:1] : product_rounded[22:0];

    // biased exponent of the rounded product, ea + eb - 127 + carries
    product_exponent = {1'b0, exponent2} - 11'd127
                     + {10'd0, product2[47]} + {10'd0, product_rounded[24]};

    if (nan2) begin
      product = CANONICAL_NAN;
    end else if (inf2) begin
      product = {sign2, 8'hFF, 23'd0};
    end else if (zero2) begin
      product = {sign2, 31'd0};
    end else if (product_exponent[10] || product_exponent == 11'd0) begin
      product = {sign2, 31'd0};
    end else if (product_exponent >= 11'd255) begin
      product = {sign2, 8'hFF, 23'd0};
    end else begin
      product = {sign2, product_exponent[7:0], product_fraction};
    end
  end

  logic                 valid3;
  logic [TAG_WIDTH-1:0] tag3;
  logic [31:0]          product3;
  logic [31:0]          c3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    tag3 <= tag2;
    product3 <= product;
    c3 <= c2;
  end

  // stage 4: order the addends by magnitude
  logic [31:0] addend;
  logic        p_special;
  logic        c_special;
  logic        p_nan;
  logic        c_nan;
  logic        p_zero;
  logic        c_zero;
  logic        c_larger;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic        special;
  logic [31:0] special_result;

  assign addend = (c3[30:23] == 8'd0) ? {c3[31], 31'd0} : c3;
  assign p_special = product3[30:23] == 8'hFF;
  assign c_special = addend[30:23] == 8'hFF;
  assign p_nan = p_special && product3[22:0] != 23'd0;
  assign c_nan = c_special && addend[22:0] != 23'd0;
  assign p_zero = product3[30:23] == 8'd0;
  assign c_zero = addend[30:23] == 8'd0;
  assign c_larger = addend[30:0] > product3[30:0];
  assign larger = c_larger ? addend : product3;
  assign smaller = c_larger ? product3[30:0] : addend[30:0];

  always_comb begin
    special = 1'b1;
    special_result = larger;
    if (p_nan || c_nan || (p_special && c_special && product3[31] != addend[31])) begin
      special_result = CANONICAL_NAN;
    end else if (p_special || c_special) begin
      special_result = larger;
    end else if (p_zero && c_zero) begin
      special_result = {product3[31] && addend[31], 31'd0};
    end else begin
      special = 1'b0;
    end
  end

  logic                 valid4;
  logic [TAG_WIDTH-1:0] tag4;
  logic                 sign4;
  logic [7:0]           exponent4;
  logic [23:0]          larger4;
  logic [23:0]          smaller4;
  logic [7:0]           distance4;
  logic                 subtract4;
  logic                 special4;
  logic [31:0]          special_result4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    tag4 <= tag3;
    sign4 <= larger[31];
    exponent4 <= larger[30:23];
    larger4 <= {1'b1, larger[22:0]};
    smaller4 <= (smaller[30:23] == 8'd0) ? 24'd0 : {1'b1, smaller[22:0]};
    distance4 <= larger[30:23] - smaller[30:23];
    subtract4 <= product3[31] ^ addend[31];
    special4 <= special;
    special_result4 <= special_result;
  end

  // stage 5: align and add
  logic [25:0] aligned;
  logic [26:0] smaller_field;
  logic [26:0] larger_field;

  logic [23:0] sticky_mask;
  logic        sticky;

  // form the sticky bit from a mask, beside the shifter
  always_comb begin
    aligned = (distance4 > 8'd49) ? 26'd0 : 26'(({smaller4, 26'd0} >> distance4) >> 24);
    if (distance4 > 8'd49) begin
      sticky_mask = 24'hFF_FFFF;
    end else if (distance4 < 8'd3) begin
      sticky_mask = 24'd0;
    end else begin
      sticky_mask = ~(24'hFF_FFFF << (distance4 - 8'd2));
    end
    sticky = |(smaller4 & sticky_mask);
    smaller_field = {aligned, sticky};
    larger_field = {larger4, 3'd0};
  end

  logic                 valid5;
  logic [TAG_WIDTH-1:0] tag5;
  logic                 sign5;
  logic [7:0]           exponent5;
  logic [27:0]          sum5;
  logic                 special5;
  logic [31:0]          special_result5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    tag5 <= tag4;
    sign5 <= sign4;
    exponent5 <= exponent4;
    sum5 <= subtract4 ? ({1'b0, larger_field} - {1'b0, smaller_field})
                      : ({1'b0, larger_field} + {1'b0, smaller_field});
    special5 <= special4;
    special_result5 <= special_result4;
  end

  // stage 6: normalize, round and pack
  logic [4:0]  leading;
  logic [26:0] normalized;
  logic        inc;
  logic [24:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    leading = 5'd27;
    for (int bit_index = 0; bit_index <= 27; bit_index++) begin
      if (sum5[bit_index]) begin
        leading = (bit_index == 27) ? 5'd0 : 5'(26 - bit_index);
      end
    end
  end

  always_comb begin
    if (sum5[27]) begin
      normalized = {sum5[27:2], sum5[1] | sum5[0]};
    end else begin
      normalized = sum5[26:0] << leading;
    end
    inc = normalized[2] && (normalized[1] || normalized[0] || normalized[3]);
    rounded = {1'b0, normalized[26:3]} + {24'd0, inc};
    exponent = {2'b00, exponent5} + {9'd0, sum5[27]} + {9'd0, rounded[24]}
             - {5'd0, leading};

    if (special5) begin
      out_result = special_result5;
    end else if (sum5 == 28'd0) begin
      out_result = 32'd0;
    end else if (exponent[9] || exponent == 10'd0) begin
      out_result = {sign5, 31'd0};
    end else if (exponent >= 10'd255) begin
      out_result = {sign5, 8'hFF, 23'd0};
    end else begin
      out_result = {sign5, exponent[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  assign out_valid = valid5;
  assign out_tag = tag5;

endmodule
