// Sweep control

module rcf_sweep_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_start,
  output logic         sweep_busy,
  input  logic         coef_valid,
  input  logic [251:0] coef_data,
  input  logic         param_valid,
  input  logic [17:0]  param_b,
  input  logic [17:0]  param_g,
  input  logic [17:0]  param_o,
  output logic         coef_load,
  output logic [251:0] coef,
  output logic         param_load,
  output logic [17:0]  bias,
  output logic [17:0]  gain,
  output logic [17:0]  offset,
  output logic         fetch_start,
  input  logic         pix_last,
  input  logic         lanes_busy,
  output logic         readout_start,
  input  logic         sum_valid,
  output logic         lane_enable,
  output logic         in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    DRAIN,
    READOUT
  } state_t;

  state_t     state;
  logic       start_request;
  logic [3:0] sum_count;
  logic       last_sum;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      coef_load <= 1'b0;
      param_load <= 1'b0;
    end else begin
      start_request <= sweep_start;
      coef_load <= coef_valid;
      param_load <= param_valid;
    end
  end

  // Sample the coefficient bus every cycle
  // The lanes keep their own copy and load it only with coef_load or
  // param_load, so the input registers need no load enable.
  always_ff @(posedge clk) begin
    coef <= coef_data;
    bias <= param_b;
    gain <= param_g;
    offset <= param_o;
  end

  assign fetch_start = start_request & (state == IDLE);

  // Start the readout in the first cycle with every lane idle
  assign readout_start = (state == DRAIN) & ~lanes_busy;
  assign last_sum = (state == READOUT) & sum_valid & (sum_count == 4'd13);

  // Sequence fetch, drain and readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sum_count <= '0;
      sweep_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          sum_count <= '0;
          if (fetch_start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (pix_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (readout_start) begin
            state <= READOUT;
          end
        end
        READOUT: begin
          if (sum_valid) begin
            sum_count <= sum_count + 4'd1;
          end
          if (last_sum) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (sweep_start) begin
        sweep_busy <= 1'b1;
      end else if (last_sum) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // Clock the lanes through reset, loads and sweeps
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  assign lane_enable = in_reset | (state != IDLE) | coef_load | param_load;

endmodule
