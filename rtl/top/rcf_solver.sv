// Damped Cholesky solver

module rcf_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               tile_start,
  input  logic [31:0]        start_b,
  input  logic [31:0]        start_s,
  input  logic [31:0]        start_g,
  input  logic [31:0]        start_o,
  input  logic [31:0]        lambda,
  input  logic [31:0]        eps_b,
  input  logic [31:0]        eps_s,
  input  logic [31:0]        eps_g,
  input  logic [31:0]        eps_o,
  input  logic               prep_start,
  output logic               prep_done,
  output logic [7:0]         step,
  output logic signed [17:0] lane_b,
  output logic signed [17:0] lane_g,
  output logic signed [17:0] lane_o,
  input  logic               acc_valid,
  input  logic [3:0][47:0]   acc_data,
  output logic               solve_done,
  output logic [31:0]        param_b,
  output logic [31:0]        param_s,
  output logic [31:0]        param_g,
  output logic [31:0]        param_o,
  output logic [31:0]        residual,
  output logic [3:0]         pivot_flags,
  output logic               clamp_flag,
  output logic               sat_flag
);

  // register file addresses
  localparam logic [5:0] ADDRESS_ONE = 6'd14;
  localparam logic [5:0] ADDRESS_NEG_ZERO = 6'd15;
  localparam logic [5:0] ADDRESS_C16384 = 6'd16;
  localparam logic [5:0] ADDRESS_LAMBDA = 6'd17;
  localparam logic [5:0] ADDRESS_EPS = 6'd18;
  localparam logic [5:0] ADDRESS_PARAM = 6'd22;
  localparam logic [5:0] ADDRESS_BASE = 6'd26;
  localparam logic [5:0] ADDRESS_RECIPROCAL = 6'd30;
  localparam logic [5:0] ADDRESS_GENERAL = 6'd34;
  localparam int GENERAL_COUNT = 16;

  // registers that the program reads on each operand port; a change of the
  // program must update these masks, which keep the read multiplexers small
  localparam logic [63:0] READ_A = 64'h0001_FFFC_3C03_0020;
  localparam logic [63:0] READ_B = 64'h0002_F76B_D000_46DF;
  localparam logic [63:0] READ_C = 64'h0000_FED0_003C_D900;

  // clock gate
  logic gated_clk;
  logic active;
  logic clock_enable;

  assign clock_enable = !rst_n || tile_start || prep_start || acc_valid || active;

  rcf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // register file
  logic [31:0] totals [14];
  logic [31:0] lambda_value;
  logic [31:0] eps_value [4];
  logic [31:0] params [4];
  logic [31:0] bases [4];
  logic [31:0] reciprocals [4];
  logic [31:0] general [GENERAL_COUNT];
  logic [31:0] view [64];
  logic [31:0] view_a [64];
  logic [31:0] view_b [64];
  logic [31:0] view_c [64];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      view[index] = 32'd0;
    end
    for (int index = 0; index < 14; index++) begin
      view[index] = totals[index];
    end
    view[ADDRESS_ONE] = 32'h3F80_0000;
    view[ADDRESS_NEG_ZERO] = 32'h8000_0000;
    view[ADDRESS_C16384] = 32'h4680_0000;
    view[ADDRESS_LAMBDA] = lambda_value;
    for (int index = 0; index < 4; index++) begin
      view[32'(ADDRESS_EPS) + index] = eps_value[index];
      view[32'(ADDRESS_PARAM) + index] = params[index];
      view[32'(ADDRESS_BASE) + index] = bases[index];
      view[32'(ADDRESS_RECIPROCAL) + index] = reciprocals[index];
    end
    for (int index = 0; index < GENERAL_COUNT; index++) begin
      view[32'(ADDRESS_GENERAL) + index] = general[index];
    end
  end

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      view_a[index] = READ_A[index] ? view[index] : 32'd0;
      view_b[index] = READ_B[index] ? view[index] : 32'd0;
      view_c[index] = READ_C[index] ? view[index] : 32'd0;
    end
  end

  // program, with the next operation fetched into a register ahead of issue
  // The counter rests at 0 between solves, so acc_valid only enables the
  // first fetch and stays off the path through the program table.
  logic       start_program;
  logic [5:0] pc;
  logic       running;
  logic       preparing;
  logic       fetch_is_rsqrt;
  logic       fetch_negate;
  logic [5:0] fetch_dest;
  logic [5:0] fetch_source_a;
  logic [5:0] fetch_source_b;
  logic [5:0] fetch_source_c;
  logic       fetch_finished;
  logic       is_rsqrt;
  logic       negate;
  logic [5:0] dest;
  logic [5:0] source_a;
  logic [5:0] source_b;
  logic [5:0] source_c;
  logic       finished;

  assign start_program = acc_valid && !running;

  rcf_solve_program u_program (
    .address  (pc),
    .is_rsqrt (fetch_is_rsqrt),
    .negate   (fetch_negate),
    .dest     (fetch_dest),
    .source_a (fetch_source_a),
    .source_b (fetch_source_b),
    .source_c (fetch_source_c),
    .finished (fetch_finished)
  );

  // scoreboard
  logic [63:0] pending;
  logic        rsqrt_busy;
  logic        hazard;
  logic        issue;
  logic        mac_issue;
  logic        rsqrt_issue;

  assign hazard = pending[source_a] || pending[source_b] || pending[source_c] || pending[dest]
               || (is_rsqrt && rsqrt_busy);
  assign issue = running && !finished && !hazard;
  assign mac_issue = issue && !is_rsqrt;
  assign rsqrt_issue = issue && is_rsqrt;

  // operands
  logic [3:0]  failed;
  logic [1:0]  source_b_pivot;
  logic        source_b_reciprocal;
  logic [31:0] operand_a;
  logic [1:0]  pivot;
  logic        clamp_now;

  assign source_b_pivot = 2'(source_b - ADDRESS_RECIPROCAL);
  assign source_b_reciprocal = source_b >= ADDRESS_RECIPROCAL && source_b < ADDRESS_GENERAL;
  assign pivot = 2'(dest - ADDRESS_RECIPROCAL);

  // take +0 for a product by the reciprocal of a failed pivot, so that the
  // step of that parameter is exactly zero even for a non-finite operand
  assign operand_a = (source_b_reciprocal && failed[source_b_pivot]) ? 32'd0 : view_a[source_a];

  // multiply-add unit
  logic        mac_valid;
  logic [5:0]  mac_dest;
  logic [31:0] mac_result;

  rcf_fp_mac #(
    .TAG_WIDTH (6)
  ) u_mac (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (mac_issue),
    .in_tag     (dest),
    .in_a       (operand_a),
    .in_b       (view_b[source_b]),
    .in_c       (view_c[source_c]),
    .in_negate  (negate),
    .out_valid  (mac_valid),
    .out_tag    (mac_dest),
    .out_result (mac_result)
  );

  // reciprocal square root unit
  logic        rsqrt_done;
  logic        rsqrt_fail;
  logic [31:0] rsqrt_result;
  logic [1:0]  rsqrt_pivot;

  rcf_rsqrt u_rsqrt (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (rsqrt_issue),
    .in_d     (view_a[source_a]),
    .in_eps   (eps_value[pivot]),
    .in_force (clamp_now && pivot == 2'd1),
    .busy     (rsqrt_busy),
    .done     (rsqrt_done),
    .fail     (rsqrt_fail),
    .result   (rsqrt_result)
  );

  always_ff @(posedge gated_clk) begin
    if (rsqrt_issue) begin
      rsqrt_pivot <= pivot;
    end
  end

  // reduce
  logic        reduce_valid;
  logic [3:0]  reduce_index;
  logic [31:0] reduce_value;

  rcf_reduce u_reduce (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .clear     (prep_start),
    .acc_valid (acc_valid),
    .acc_data  (acc_data),
    .out_valid (reduce_valid),
    .out_index (reduce_index),
    .out_value (reduce_value)
  );

  // parameter conversion, in the order b, g, o, s
  logic        feeding;
  logic [1:0]  feed_count;
  logic [1:0]  feed_param;
  logic [1:0]  feed_kind;
  logic        convert_valid;
  logic [1:0]  convert_tag;
  logic signed [17:0] convert_fixed;
  logic        convert_flag;
  logic [31:0] convert_value;

  always_comb begin
    case (feed_count)
      2'd0: begin
        feed_param = 2'd0;
        feed_kind = 2'd0;
      end
      2'd1: begin
        feed_param = 2'd2;
        feed_kind = 2'd0;
      end
      2'd2: begin
        feed_param = 2'd3;
        feed_kind = 2'd1;
      end
      default: begin
        feed_param = 2'd1;
        feed_kind = 2'd2;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_count <= 2'd0;
    end else if (prep_start) begin
      feeding <= 1'b1;
      feed_count <= 2'd0;
    end else if (feeding) begin
      feeding <= feed_count != 2'd3;
      feed_count <= feed_count + 2'd1;
    end
  end

  rcf_param_convert u_convert (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (feeding),
    .in_tag    (feed_param),
    .in_kind   (feed_kind),
    .in_value  (params[feed_param]),
    .out_valid (convert_valid),
    .out_tag   (convert_tag),
    .out_fixed (convert_fixed),
    .out_flag  (convert_flag),
    .out_value (convert_value)
  );

  // lane values and written-back parameters
  always_ff @(posedge gated_clk) begin
    if (convert_valid) begin
      bases[convert_tag] <= convert_value;
      case (convert_tag)
        2'd0:    lane_b <= convert_fixed;
        2'd1:    step <= convert_fixed[7:0];
        2'd2:    lane_g <= convert_fixed;
        default: lane_o <= convert_fixed;
      endcase
    end
  end

  // start values and settings
  always_ff @(posedge gated_clk) begin
    if (tile_start) begin
      lambda_value <= lambda;
      eps_value[0] <= eps_b;
      eps_value[1] <= eps_s;
      eps_value[2] <= eps_g;
      eps_value[3] <= eps_o;
    end
  end

  // result writes
  always_ff @(posedge gated_clk) begin
    if (reduce_valid) begin
      totals[reduce_index] <= reduce_value;
    end
    if (rsqrt_done) begin
      reciprocals[rsqrt_pivot] <= rsqrt_result;
    end
    if (mac_valid && mac_dest >= ADDRESS_GENERAL) begin
      general[4'(mac_dest - ADDRESS_GENERAL)] <= mac_result;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tile_start) begin
      params[0] <= start_b;
      params[1] <= start_s;
      params[2] <= start_g;
      params[3] <= start_o;
    end else if (mac_valid && mac_dest >= ADDRESS_PARAM && mac_dest < ADDRESS_BASE) begin
      params[2'(mac_dest - ADDRESS_PARAM)] <= mac_result;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      finished <= 1'b1;
    end else if (start_program || issue) begin
      finished <= fetch_finished;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_program || issue) begin
      is_rsqrt <= fetch_is_rsqrt;
      negate <= fetch_negate;
      dest <= fetch_dest;
      source_a <= fetch_source_a;
      source_b <= fetch_source_b;
      source_c <= fetch_source_c;
    end
  end

  // pending results
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending <= 64'd0;
    end else begin
      if (prep_start) begin
        pending[13:0] <= 14'h3FFF;
      end
      if (reduce_valid) begin
        pending[{2'b00, reduce_index}] <= 1'b0;
      end
      if (mac_valid) begin
        pending[mac_dest] <= 1'b0;
      end
      if (rsqrt_done) begin
        pending[ADDRESS_RECIPROCAL + 6'(rsqrt_pivot)] <= 1'b0;
      end
      if (issue) begin
        pending[dest] <= 1'b1;
      end
    end
  end

  // sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      prep_done <= 1'b0;
      preparing <= 1'b0;
      solve_done <= 1'b0;
      running <= 1'b0;
      pc <= 6'd0;
      failed <= 4'd0;
      clamp_now <= 1'b0;
    end else begin
      prep_done <= convert_valid && convert_tag == 2'd1;
      if (prep_start) begin
        preparing <= 1'b1;
      end else if (convert_valid && convert_tag == 2'd1) begin
        preparing <= 1'b0;
      end
      solve_done <= running && finished && pending == 64'd0;
      if (start_program) begin
        running <= 1'b1;
        pc <= 6'd1;
        failed <= 4'd0;
      end else if (running && finished && pending == 64'd0) begin
        running <= 1'b0;
        pc <= 6'd0;
      end else if (issue) begin
        pc <= pc + 6'd1;
      end
      if (rsqrt_done) begin
        failed[rsqrt_pivot] <= rsqrt_fail;
      end
      if (convert_valid && convert_tag == 2'd1) begin
        clamp_now <= convert_flag;
      end
    end
  end

  // sticky flags
  always_ff @(posedge gated_clk) begin
    if (!rst_n || tile_start) begin
      pivot_flags <= 4'd0;
      clamp_flag <= 1'b0;
      sat_flag <= 1'b0;
    end else begin
      if (rsqrt_done && rsqrt_fail) begin
        pivot_flags[rsqrt_pivot] <= 1'b1;
      end
      if (convert_valid && convert_flag) begin
        if (convert_tag == 2'd1) begin
          clamp_flag <= 1'b1;
        end else begin
          sat_flag <= 1'b1;
        end
      end
    end
  end

  // the sweep runs with the solver's clock stopped
  assign active = preparing || prep_done || running || solve_done;

  assign param_b = params[0];
  assign param_s = params[1];
  assign param_g = params[2];
  assign param_o = params[3];
  assign residual = totals[13];

endmodule
