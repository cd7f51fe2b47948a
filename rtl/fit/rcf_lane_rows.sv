// Partial product rows

module rcf_lane_rows #(
  parameter int XW = 18,
  parameter int YW = 18,
  parameter bit Y_SIGNED = 1'b1,
  parameter bit NEGATE = 1'b0,
  parameter int W = 36
) (
  input  logic [XW-1:0]        x,
  input  logic [YW-1:0]        y,
  output logic [YW-1:0][W-1:0] rows,
  output logic [W-1:0]         offset
);

  // Rows are kept in offset binary so that no row needs sign extension.
  // A positive row v is stored as v + 2^(XW-1) and a negative row as
  // ~v + 2^(XW-1), and offset takes back what the rows add in excess.
  function automatic bit row_negative(int index);
    return NEGATE ^ (Y_SIGNED && (index == YW - 1));
  endfunction

  function automatic logic [W-1:0] row_offset();
    logic [W-1:0] excess;
    excess = '0;
    for (int i = 0; i < YW; i++) begin
      excess = excess - (W'(1) << (XW - 1 + i));
      if (row_negative(i)) begin
        excess = excess + (W'(1) << i);
      end
    end
    return excess;
  endfunction

  localparam logic [W-1:0] OFFSET = row_offset();

  logic [YW-1:0][XW-1:0] gated;
  logic [YW-1:0][XW-1:0] field;

  // Gate and recode each row
  always_comb begin
    for (int i = 0; i < YW; i++) begin
      gated[i] = x & {XW{y[i]}};
      if (row_negative(i)) begin
        field[i] = {gated[i][XW-1], ~gated[i][XW-2:0]};
      end else begin
        field[i] = {~gated[i][XW-1], gated[i][XW-2:0]};
      end
      rows[i] = W'(field[i]) << i;
    end
  end

  assign offset = OFFSET;

endmodule
