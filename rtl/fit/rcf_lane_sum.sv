// Lane sum readout

module rcf_lane_sum #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         readout_start,
  input  logic [LANES-1:0][13:0][47:0] lane_acc,
  output logic                         acc_valid,
  output logic [47:0]                  acc_data
);

  logic        active;
  logic [3:0]  index;

  // Step through the 14 sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= '0;
    end else if (readout_start) begin
      active <= 1'b1;
      index <= '0;
    end else if (active) begin
      // Hold the index on the last sum, so that the selection never reads
      // past the 14 sums and the partition's outputs stay defined between
      // readouts
      active <= (index != 4'd13);
      if (index != 4'd13) begin
        index <= index + 4'd1;
      end
    end
  end

  if (LANES == 1) begin : g_single
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc_valid <= 1'b0;
      end else begin
        acc_valid <= active;
      end
    end

    always_ff @(posedge clk) begin
      acc_data <= lane_acc[0][index];
    end
  end else begin : g_multiple
    logic                    selected_valid;
    logic [LANES-1:0][47:0]  selected;
    logic [47:0]             total;

    // Select in one cycle and add in the next, because the 14-way
    // selection and a 48-bit sum do not fit into one clock together
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        selected_valid <= 1'b0;
        acc_valid <= 1'b0;
      end else begin
        selected_valid <= active;
        acc_valid <= selected_valid;
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        selected[lane] <= lane_acc[lane][index];
      end
    end

    always_comb begin
      total = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        total = total + selected[lane];
      end
    end

    always_ff @(posedge clk) begin
      acc_data <= total;
    end
  end

endmodule
