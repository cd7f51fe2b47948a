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
  logic [11:0]          digit_one;
  logic [11:0]          digit_two;
  logic [10:0]          digit_negative;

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

  // radix-4 Booth digits of the b significand
  // Digit 11 takes the hidden bit as its top bit, so it is always negative,
  // and the hidden bit alone forms a last digit of 1.
  logic [24:0] booth_bits;

  assign booth_bits = {1'b1, in_b[22:0], 1'b0};

  for (genvar digit = 0; digit < 12; digit++) begin : g_digit
    logic [2:0] triple;

    assign triple = booth_bits[2 * digit +: 3];

    always_ff @(posedge clk) begin
      digit_one[digit] <= triple[1] ^ triple[0];
      digit_two[digit] <= (triple == 3'b100) || (triple == 3'b011);
    end

    if (digit < 11) begin : g_sign
      always_ff @(posedge clk) begin
        digit_negative[digit] <= triple[2];
      end
    end
  end

  // stage 1: classify and compress the partial products to two rows
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [11:0] negative;
  logic [47:0] partial_rows [13];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  assign a_zero = a0[30:23] == 8'd0;
  assign b_zero = b0[30:23] == 8'd0;
  assign a_special = a0[30:23] == 8'hFF;
  assign b_special = b0[30:23] == 8'hFF;
  assign a_nan = a_special && a0[22:0] != 23'd0;
  assign b_nan = b_special && b0[22:0] != 23'd0;
  assign a_significand = {1'b1, a0[22:0]};
  assign negative = {1'b1, digit_negative};

  // one row for each digit
  // A negative row is inverted and its +1 goes into the next row. The sign
  // bits are inverted, and row 0 carries the constant that this needs.
  for (genvar digit = 0; digit < 12; digit++) begin : g_row
    logic [24:0] multiple;
    logic [24:0] row_bits;

    assign multiple = ({25{digit_one[digit]}} & {1'b0, a_significand})
                    | ({25{digit_two[digit]}} & {a_significand, 1'b0});
    assign row_bits = multiple ^ {25{negative[digit]}};

    if (digit == 0) begin : g_first
      assign partial_rows[digit] = {20'h5_5555, ~negative[0], negative[0], negative[0], row_bits};
    end else begin : g_other
      assign partial_rows[digit] = 48'({~negative[digit], row_bits, 1'b0, negative[digit - 1]})
                                << (2 * digit - 2);
    end
  end

  assign partial_rows[12] = {a_significand, 1'b0, negative[11], 22'd0};

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int level);
    int count;
    count = 13;
    for (int pass = 0; pass < level; pass++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // levels that take the rows down to two
  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int TREE_LEVELS = tree_levels();

  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_tree
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = rows_after(level - 1) / 3;

    logic [47:0] level_rows [COUNT];

    if (level == 0) begin : g_input
      assign level_rows = partial_rows;
    end else begin : g_compress
      // compress each group of three rows to a sum and a carry
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;

        assign x = g_tree[level - 1].level_rows[3 * group];
        assign y = g_tree[level - 1].level_rows[3 * group + 1];
        assign z = g_tree[level - 1].level_rows[3 * group + 2];
        assign level_rows[2 * group] = x ^ y ^ z;
        assign level_rows[2 * group + 1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0])
                                          | (y[46:0] & z[46:0]), 1'b0};
      end

      for (genvar index = 2 * GROUPS; index < COUNT; index++) begin : g_pass
        assign level_rows[index] = g_tree[level - 1].level_rows[index + GROUPS];
      end
    end
  end

  assign tree_sum = g_tree[TREE_LEVELS].level_rows[0];
  assign tree_carry = g_tree[TREE_LEVELS].level_rows[1];

  logic                 valid1;
  logic [TAG_WIDTH-1:0] tag1;
  logic [47:0]          sum1;
  logic [47:0]          carry1;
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
    sum1 <= tree_sum;
    carry1 <= tree_carry;
    exponent1 <= {2'b00, a0[30:23]} + {2'b00, b0[30:23]};
    sign1 <= a0[31] ^ b0[31];
    nan1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    inf1 <= a_special || b_special;
    zero1 <= a_zero || b_zero;
    c1 <= c0;
  end

  // stage 2: add the two rows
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
    product2 <= sum1 + carry1;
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
