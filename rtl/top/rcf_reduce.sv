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

  // stage 1: compress the four sums to two rows
  logic [49:0] extended [4];
  logic [49:0] first_sum;
  logic [49:0] first_carry;
  logic [49:0] second_sum;
  logic [49:0] second_carry;

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      extended[partition] = {{2{data0[partition][47]}}, data0[partition]};
    end
    first_sum = extended[0] ^ extended[1] ^ extended[2];
    first_carry = {(extended[0][48:0] & extended[1][48:0]) | (extended[0][48:0] & extended[2][48:0])
                 | (extended[1][48:0] & extended[2][48:0]), 1'b0};
    second_sum = first_sum ^ first_carry ^ extended[3];
    second_carry = {(first_sum[48:0] & first_carry[48:0]) | (first_sum[48:0] & extended[3][48:0])
                  | (first_carry[48:0] & extended[3][48:0]), 1'b0};
  end

  logic        valid1;
  logic [3:0]  index1;
  logic [49:0] sum1;
  logic [49:0] carry1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    index1 <= index0;
    sum1 <= second_sum;
    carry1 <= second_carry;
  end

  // stage 2: total and magnitude
  // A negative total is negated as the complement of the total less one,
  // which a second adder forms beside the first.
  logic [49:0] total;
  logic [49:0] total_less_one;

  assign total = sum1 + carry1;
  assign total_less_one = (~(sum1 ^ carry1)) + {(sum1[48:0] | carry1[48:0]), 1'b0};

  logic        valid2;
  logic [3:0]  index2;
  logic        sign2;
  logic [49:0] magnitude2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    index2 <= index1;
    sign2 <= total[49];
    magnitude2 <= total[49] ? ~total_less_one : total;
  end

  // stage 3: coarse normalize by 16-bit groups
  logic [1:0]  coarse;
  logic [49:0] coarse_shifted;

  always_comb begin
    if (magnitude2[49:34] != 16'd0) begin
      coarse = 2'd0;
    end else if (magnitude2[33:18] != 16'd0) begin
      coarse = 2'd1;
    end else if (magnitude2[17:2] != 16'd0) begin
      coarse = 2'd2;
    end else begin
      coarse = 2'd3;
    end
    coarse_shifted = magnitude2 << {coarse, 4'd0};
  end

  logic        valid3;
  logic [3:0]  index3;
  logic        sign3;
  logic        zero3;
  logic [1:0]  coarse3;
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
    sign3 <= sign2;
    zero3 <= magnitude2 == 50'd0;
    coarse3 <= coarse;
    magnitude3 <= coarse_shifted;
  end

  // stage 4: fine normalize within the top group
  logic [3:0] fine;
  logic [5:0] leading;

  always_comb begin
    fine = 4'd15;
    for (int bit_index = 34; bit_index <= 49; bit_index++) begin
      if (magnitude3[bit_index]) begin
        fine = 4'(49 - bit_index);
      end
    end
    leading = {coarse3, fine};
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
    zero4 <= zero3;
    normalized4 <= magnitude3 << fine;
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
