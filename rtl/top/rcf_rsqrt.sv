// FP32 reciprocal square root

module rcf_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] in_d,
  input  logic [31:0] in_eps,
  input  logic        in_force,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [31:0] result
);

  logic [3:0]  state;
  logic [31:0] d;
  logic [31:0] eps;
  logic        force_fail;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 4'd0;
    end else if (start) begin
      state <= 4'd1;
    end else if (state == 4'd10) begin
      state <= 4'd0;
    end else if (state != 4'd0) begin
      state <= state + 4'd1;
    end
  end

  assign busy = state != 4'd0;
  assign done = state == 4'd10;

  always_ff @(posedge clk) begin
    if (start) begin
      d <= in_d;
      eps <= in_eps;
      force_fail <= in_force;
    end
  end

  // pivot test
  logic d_nan;
  logic eps_positive;
  logic pivot_fail;

  assign d_nan = d[30:23] == 8'hFF && d[22:0] != 23'd0;
  assign eps_positive = !eps[31] && eps[30:23] != 8'd0 && !(eps[30:23] == 8'hFF && eps[22:0] != 23'd0);
  assign pivot_fail = force_fail || d_nan || d[31] || d[30:23] == 8'd0
                   || (eps_positive && d[30:0] <= eps[30:0]);

  // seed table, by exponent parity and the top six fraction bits
  logic [6:0]  seed_index;
  logic [28:0] seed_entry;

  assign seed_index = {~d[23], d[22:17]};

  always_comb begin
    case (seed_index)
      7'd0: seed_entry = {18'd262141, 11'd2024};
      7'd1: seed_entry = {18'd260117, 11'd1978};
      7'd2: seed_entry = {18'd258139, 11'd1934};
      7'd3: seed_entry = {18'd256205, 11'd1891};
      7'd4: seed_entry = {18'd254315, 11'd1850};
      7'd5: seed_entry = {18'd252465, 11'd1810};
      7'd6: seed_entry = {18'd250655, 11'd1771};
      7'd7: seed_entry = {18'd248884, 11'd1734};
      7'd8: seed_entry = {18'd247150, 11'd1699};
      7'd9: seed_entry = {18'd245451, 11'd1664};
      7'd10: seed_entry = {18'd243787, 11'd1631};
      7'd11: seed_entry = {18'd242156, 11'd1598};
      7'd12: seed_entry = {18'd240558, 11'd1567};
      7'd13: seed_entry = {18'd238991, 11'd1537};
      7'd14: seed_entry = {18'd237454, 11'd1508};
      7'd15: seed_entry = {18'd235946, 11'd1479};
      7'd16: seed_entry = {18'd234467, 11'd1452};
      7'd17: seed_entry = {18'd233015, 11'd1425};
      7'd18: seed_entry = {18'd231590, 11'd1399};
      7'd19: seed_entry = {18'd230191, 11'd1374};
      7'd20: seed_entry = {18'd228817, 11'd1350};
      7'd21: seed_entry = {18'd227467, 11'd1326};
      7'd22: seed_entry = {18'd226140, 11'd1303};
      7'd23: seed_entry = {18'd224837, 11'd1281};
      7'd24: seed_entry = {18'd223556, 11'd1259};
      7'd25: seed_entry = {18'd222296, 11'd1238};
      7'd26: seed_entry = {18'd221058, 11'd1218};
      7'd27: seed_entry = {18'd219840, 11'd1198};
      7'd28: seed_entry = {18'd218642, 11'd1179};
      7'd29: seed_entry = {18'd217463, 11'd1160};
      7'd30: seed_entry = {18'd216304, 11'd1141};
      7'd31: seed_entry = {18'd215162, 11'd1124};
      7'd32: seed_entry = {18'd214039, 11'd1106};
      7'd33: seed_entry = {18'd212932, 11'd1089};
      7'd34: seed_entry = {18'd211843, 11'd1073};
      7'd35: seed_entry = {18'd210771, 11'd1057};
      7'd36: seed_entry = {18'd209714, 11'd1041};
      7'd37: seed_entry = {18'd208673, 11'd1025};
      7'd38: seed_entry = {18'd207648, 11'd1010};
      7'd39: seed_entry = {18'd206638, 11'd996};
      7'd40: seed_entry = {18'd205642, 11'd982};
      7'd41: seed_entry = {18'd204660, 11'd968};
      7'd42: seed_entry = {18'd203693, 11'd954};
      7'd43: seed_entry = {18'd202739, 11'd941};
      7'd44: seed_entry = {18'd201798, 11'd928};
      7'd45: seed_entry = {18'd200870, 11'd915};
      7'd46: seed_entry = {18'd199955, 11'd903};
      7'd47: seed_entry = {18'd199052, 11'd891};
      7'd48: seed_entry = {18'd198162, 11'd879};
      7'd49: seed_entry = {18'd197283, 11'd867};
      7'd50: seed_entry = {18'd196416, 11'd856};
      7'd51: seed_entry = {18'd195560, 11'd845};
      7'd52: seed_entry = {18'd194715, 11'd834};
      7'd53: seed_entry = {18'd193881, 11'd823};
      7'd54: seed_entry = {18'd193058, 11'd813};
      7'd55: seed_entry = {18'd192245, 11'd803};
      7'd56: seed_entry = {18'd191442, 11'd793};
      7'd57: seed_entry = {18'd190650, 11'd783};
      7'd58: seed_entry = {18'd189867, 11'd773};
      7'd59: seed_entry = {18'd189093, 11'd764};
      7'd60: seed_entry = {18'd188329, 11'd755};
      7'd61: seed_entry = {18'd187574, 11'd746};
      7'd62: seed_entry = {18'd186829, 11'd737};
      7'd63: seed_entry = {18'd186092, 11'd728};
      7'd64: seed_entry = {18'd185362, 11'd1431};
      7'd65: seed_entry = {18'd183930, 11'd1399};
      7'd66: seed_entry = {18'd182532, 11'd1367};
      7'd67: seed_entry = {18'd181164, 11'd1337};
      7'd68: seed_entry = {18'd179828, 11'd1308};
      7'd69: seed_entry = {18'd178520, 11'd1280};
      7'd70: seed_entry = {18'd177240, 11'd1253};
      7'd71: seed_entry = {18'd175987, 11'd1226};
      7'd72: seed_entry = {18'd174761, 11'd1201};
      7'd73: seed_entry = {18'd173560, 11'd1177};
      7'd74: seed_entry = {18'd172383, 11'd1153};
      7'd75: seed_entry = {18'd171230, 11'd1130};
      7'd76: seed_entry = {18'd170100, 11'd1108};
      7'd77: seed_entry = {18'd168992, 11'd1087};
      7'd78: seed_entry = {18'd167905, 11'd1066};
      7'd79: seed_entry = {18'd166839, 11'd1046};
      7'd80: seed_entry = {18'd165793, 11'd1027};
      7'd81: seed_entry = {18'd164767, 11'd1008};
      7'd82: seed_entry = {18'd163759, 11'd989};
      7'd83: seed_entry = {18'd162769, 11'd972};
      7'd84: seed_entry = {18'd161798, 11'd955};
      7'd85: seed_entry = {18'd160843, 11'd938};
      7'd86: seed_entry = {18'd159905, 11'd922};
      7'd87: seed_entry = {18'd158984, 11'd906};
      7'd88: seed_entry = {18'd158078, 11'd891};
      7'd89: seed_entry = {18'd157187, 11'd876};
      7'd90: seed_entry = {18'd156312, 11'd861};
      7'd91: seed_entry = {18'd155450, 11'd847};
      7'd92: seed_entry = {18'd154603, 11'd833};
      7'd93: seed_entry = {18'd153770, 11'd820};
      7'd94: seed_entry = {18'd152950, 11'd807};
      7'd95: seed_entry = {18'd152143, 11'd794};
      7'd96: seed_entry = {18'd151348, 11'd782};
      7'd97: seed_entry = {18'd150566, 11'd770};
      7'd98: seed_entry = {18'd149796, 11'd758};
      7'd99: seed_entry = {18'd149037, 11'd747};
      7'd100: seed_entry = {18'd148290, 11'd736};
      7'd101: seed_entry = {18'd147554, 11'd725};
      7'd102: seed_entry = {18'd146829, 11'd715};
      7'd103: seed_entry = {18'd146115, 11'd704};
      7'd104: seed_entry = {18'd145411, 11'd694};
      7'd105: seed_entry = {18'd144717, 11'd684};
      7'd106: seed_entry = {18'd144032, 11'd675};
      7'd107: seed_entry = {18'd143358, 11'd665};
      7'd108: seed_entry = {18'd142693, 11'd656};
      7'd109: seed_entry = {18'd142037, 11'd647};
      7'd110: seed_entry = {18'd141389, 11'd638};
      7'd111: seed_entry = {18'd140751, 11'd630};
      7'd112: seed_entry = {18'd140121, 11'd621};
      7'd113: seed_entry = {18'd139500, 11'd613};
      7'd114: seed_entry = {18'd138887, 11'd605};
      7'd115: seed_entry = {18'd138282, 11'd597};
      7'd116: seed_entry = {18'd137684, 11'd590};
      7'd117: seed_entry = {18'd137095, 11'd582};
      7'd118: seed_entry = {18'd136513, 11'd575};
      7'd119: seed_entry = {18'd135938, 11'd568};
      7'd120: seed_entry = {18'd135370, 11'd561};
      7'd121: seed_entry = {18'd134810, 11'd554};
      7'd122: seed_entry = {18'd134256, 11'd547};
      7'd123: seed_entry = {18'd133709, 11'd540};
      7'd124: seed_entry = {18'd133169, 11'd534};
      7'd125: seed_entry = {18'd132635, 11'd527};
      7'd126: seed_entry = {18'd132108, 11'd521};
      7'd127: seed_entry = {18'd131587, 11'd515};
      default: seed_entry = 29'd0;
    endcase
  end

  logic [17:0] base;
  logic [10:0] slope;
  logic [10:0] step;
  logic [24:0] operand;
  logic [7:0]  exponent;
  logic        zero_result;
  logic        failed;

  always_ff @(posedge clk) begin
    if (state == 4'd1) begin
      base <= seed_entry[28:11];
      slope <= seed_entry[10:0];
      step <= d[16:6];
      operand <= d[23] ? {1'b0, 1'b1, d[22:0]} : {1'b1, d[22:0], 1'b0};
      exponent <= 8'((9'd380 - {1'b0, d[30:23]}) >> 1);
      zero_result <= pivot_fail || d[30:23] == 8'hFF;
      failed <= pivot_fail;
    end
  end

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int rows, int level);
    int count;
    count = rows;
    for (int pass = 0; pass < level; pass++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // levels that take a number of rows down to two
  function automatic int tree_levels(int rows);
    int level;
    level = 0;
    while (rows_after(rows, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int INTERPOLATION_LEVELS = tree_levels(12);
  localparam int TREE_LEVELS = tree_levels(19);

  // seed by linear interpolation
  // The rows of SLOPE * STEP enter the carry-save sum inverted, and their
  // eleven +1s stand in the low bits of the base row.
  logic [28:0] interpolation_rows [12];
  logic [28:0] interpolation_sum;
  logic [28:0] interpolation_carry;

  for (genvar row = 0; row < 11; row++) begin : g_interpolation_row
    assign interpolation_rows[row] = ~(step[row] ? 29'(slope) << row : 29'd0);
  end

  assign interpolation_rows[11] = {base, 11'd11};

  for (genvar level = 0; level <= INTERPOLATION_LEVELS; level++) begin : g_interpolation_tree
    localparam int COUNT = rows_after(12, level);
    localparam int GROUPS = rows_after(12, level - 1) / 3;

    logic [28:0] level_rows [COUNT];

    if (level == 0) begin : g_input
      assign level_rows = interpolation_rows;
    end else begin : g_compress
      // compress each group of three rows to a sum and a carry
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [28:0] x;
        logic [28:0] y;
        logic [28:0] z;

        assign x = g_interpolation_tree[level - 1].level_rows[3 * group];
        assign y = g_interpolation_tree[level - 1].level_rows[3 * group + 1];
        assign z = g_interpolation_tree[level - 1].level_rows[3 * group + 2];
        assign level_rows[2 * group] = x ^ y ^ z;
        assign level_rows[2 * group + 1] = {(x[27:0] & y[27:0]) | (x[27:0] & z[27:0])
                                          | (y[27:0] & z[27:0]), 1'b0};
      end

      for (genvar index = 2 * GROUPS; index < COUNT; index++) begin : g_pass
        assign level_rows[index] = g_interpolation_tree[level - 1].level_rows[index + GROUPS];
      end
    end
  end

  logic [17:0] seed;

  always_ff @(posedge clk) begin
    if (state == 4'd2) begin
      interpolation_sum <= g_interpolation_tree[INTERPOLATION_LEVELS].level_rows[0];
      interpolation_carry <= g_interpolation_tree[INTERPOLATION_LEVELS].level_rows[1];
    end
    if (state == 4'd3) begin
      seed <= 18'((interpolation_sum + interpolation_carry) >> 11);
    end
  end

  // shared multiplier of two stages with an addend
  // The adder of the second stage loads the next multiplicand directly, so
  // the three passes follow each other without a gap.
  logic [29:0]  multiplicand;
  logic [50:31] addend_high;
  logic [50:0]  addend;
  logic [50:0]  partial_rows [19];
  logic [50:0]  tree_sum;
  logic [50:0]  tree_carry;
  logic [50:0]  sum_row;
  logic [50:0]  carry_row;
  logic [50:13] next_product;
  logic [50:19] product;
  logic [50:31] seed_addend;

  assign next_product = 38'((sum_row + carry_row) >> 13);

  // The rows carry inverted sign bits. Their correction, 2^29 - 2^47, is
  // folded into the addend.
  assign seed_addend = {2'b00, seed} + 20'hF_0000;
  assign addend = {addend_high, 31'h2000_0000};

  always_ff @(posedge clk) begin
    if (state == 4'd3) begin
      multiplicand <= {5'd0, operand};
      addend_high <= 20'hF_0000;
    end
    if (state == 4'd5) begin
      multiplicand <= {1'b0, next_product[41:13]};
      addend_high <= 20'hE_8000;
    end
    if (state == 4'd7) begin
      multiplicand <= ~next_product[45:16];
      addend_high <= seed_addend;
    end
  end

  // one row for each seed bit
  for (genvar row = 0; row < 18; row++) begin : g_row
    assign partial_rows[row] = 51'({~(seed[row] && multiplicand[29]),
                                    seed[row] ? multiplicand[28:0] : 29'd0}) << row;
  end

  assign partial_rows[18] = addend;

  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_tree
    localparam int COUNT = rows_after(19, level);
    localparam int GROUPS = rows_after(19, level - 1) / 3;

    logic [50:0] level_rows [COUNT];

    if (level == 0) begin : g_input
      assign level_rows = partial_rows;
    end else begin : g_compress
      // compress each group of three rows to a sum and a carry
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [50:0] x;
        logic [50:0] y;
        logic [50:0] z;

        assign x = g_tree[level - 1].level_rows[3 * group];
        assign y = g_tree[level - 1].level_rows[3 * group + 1];
        assign z = g_tree[level - 1].level_rows[3 * group + 2];
        assign level_rows[2 * group] = x ^ y ^ z;
        assign level_rows[2 * group + 1] = {(x[49:0] & y[49:0]) | (x[49:0] & z[49:0])
                                          | (y[49:0] & z[49:0]), 1'b0};
      end

      for (genvar index = 2 * GROUPS; index < COUNT; index++) begin : g_pass
        assign level_rows[index] = g_tree[level - 1].level_rows[index + GROUPS];
      end
    end
  end

  assign tree_sum = g_tree[TREE_LEVELS].level_rows[0];
  assign tree_carry = g_tree[TREE_LEVELS].level_rows[1];

  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
    product <= next_product[50:19];
  end

  // round the refined value and pack
  logic [31:0] refined;
  logic [24:0] significand;
  logic [22:0] fraction;
  logic [7:0]  exponent_rounded;

  always_comb begin
    refined = product[50:19];
    if (refined[30]) begin
      significand = 25'((refined + 32'd64) >> 7);
    end else begin
      significand = 25'((refined + 32'd32) >> 6);
    end
    if (significand[24]) begin
      fraction = significand[23:1];
    end else begin
      fraction = significand[22:0];
    end
    exponent_rounded = exponent + {7'd0, refined[30]} + {7'd0, significand[24]};
    result = zero_result ? 32'd0 : {1'b0, exponent_rounded, fraction};
  end

  assign fail = failed;

endmodule
