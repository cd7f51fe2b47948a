// Partition sum reduce and FP32 conversion

module rcf_reduce (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             acc_valid,
  input  logic [3:0][47:0] acc_data,
  output logic             out_valid,
  output logic [3:0]       out_index,
  output logic [31:0]      out_value
);

  // sum index
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 4'd0;
    end else if (acc_valid) begin
      count <= count + 4'd1;
    end
  end

  // input register
  logic             valid0;
  logic [3:0]       index0;
  logic [3:0][47:0] data0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    index0 <= count;
    data0 <= acc_data;
  end

  // stage 1: add the partitions in pairs
  logic        valid1;
  logic [3:0]  index1;
  logic [48:0] pair1_low;
  logic [48:0] pair1_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    index1 <= index0;
    pair1_low <= {data0[0][47], data0[0]} + {data0[1][47], data0[1]};
    pair1_high <= {data0[2][47], data0[2]} + {data0[3][47], data0[3]};
  end

  // stage 2: total in 50 bits
  logic        valid2;
  logic [3:0]  index2;
  logic [49:0] total2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    index2 <= index1;
    total2 <= {pair1_low[48], pair1_low} + {pair1_high[48], pair1_high};
  end

  // stage 3: magnitude
  logic        valid3;
  logic [3:0]  index3;
  logic        sign3;
  logic [49:0] magnitude3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    index3 <= index2;
    sign3 <= total2[49];
    magnitude3 <= total2[49] ? -total2 : total2;
  end

  // stage 4: normalize
  logic [5:0] leading;

  always_comb begin
    leading = 6'd50;
    for (int bit_index = 0; bit_index <= 49; bit_index++) begin
      if (magnitude3[bit_index]) begin
        leading = 6'(49 - bit_index);
      end
    end
  end

  logic        linear;
  logic        valid4;
  logic [3:0]  index4;
  logic        sign4;
  logic        zero4;
  logic [49:0] normalized4;
  logic [7:0]  exponent4;

  // the linear sums B, D, P and r carry 8 fraction bits, the rest 16
  assign linear = index3 == 4'd6 || index3 == 4'd7 || index3 == 4'd8 || index3 == 4'd12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    index4 <= index3;
    sign4 <= sign3;
    zero4 <= magnitude3 == 50'd0;
    normalized4 <= magnitude3 << leading;
    exponent4 <= 8'd176 - {2'b00, leading} - (linear ? 8'd8 : 8'd16);
  end

  // stage 5: round and pack
  logic        inc;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  always_comb begin
    inc = normalized4[25] && ((|normalized4[24:0]) || normalized4[26]);
    rounded = {1'b0, normalized4[49:26]} + {24'd0, inc};
    exponent = exponent4 + {7'd0, rounded[24]};
    if (zero4) begin
      out_value = 32'd0;
    end else begin
      out_value = {sign4, exponent, rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  assign out_valid = valid4;
  assign out_index = index4;

endmodule
