// Carry-save reduction tree

module rcf_lane_csa_tree #(
  parameter int W = 36,
  parameter int ROWS_IN = 18,
  parameter int ROWS_OUT = 3
) (
  input  logic [ROWS_IN-1:0][W-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][W-1:0] rows_out
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS_IN;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS_IN;
    levels = 0;
    while (count > ROWS_OUT) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS_IN-1:0][W-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows_in;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = COUNT - GROUPS;

    // Compress three rows into a sum and a carry row
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;
      logic [W-2:0] majority;

      assign a = level_rows[l][3*g];
      assign b = level_rows[l][3*g+1];
      assign c = level_rows[l][3*g+2];
      assign majority = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
      assign level_rows[l+1][2*g] = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = {majority, 1'b0};
    end

    // Pass the remaining rows
    for (genvar p = 3 * GROUPS; p < COUNT; p++) begin : g_pass
      assign level_rows[l+1][p-GROUPS] = level_rows[l][p];
    end

    for (genvar z = NEXT; z < ROWS_IN; z++) begin : g_unused
      assign level_rows[l+1][z] = '0;
    end
  end

  assign rows_out = level_rows[LEVELS][ROWS_OUT-1:0];

endmodule
