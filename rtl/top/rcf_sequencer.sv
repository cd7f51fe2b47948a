// Tile sequencer

module rcf_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tile_begin,
  input  logic        tile_end,
  input  logic        load_done,
  input  logic        ingest_busy,
  input  logic        ingest_ready,
  input  logic        tile_restart,
  input  logic        tile_table_invalid,
  output logic        last_sweep_done,

  output logic        tile_start,
  output logic        prep_start,
  input  logic        prep_done,
  input  logic [7:0]  step,
  input  logic [17:0] lane_b,
  input  logic [17:0] lane_g,
  input  logic [17:0] lane_o,
  input  logic        solve_done,

  output logic        table_read,
  output logic [7:0]  table_step,
  output logic        lane_valid,
  output logic [17:0] lane_b_out,
  output logic [17:0] lane_g_out,
  output logic [17:0] lane_o_out,
  output logic        sweep_go,
  input  logic [3:0]  wr_busy,
  input  logic [3:0]  sweep_busy,
  input  logic        acc_valid,

  output logic        record_load,
  output logic [15:0] sequence_number,
  output logic        record_restart,
  output logic        record_table_invalid,
  input  logic        record_waiting,

  input  logic        tap_request,
  input  logic        trst_n,
  input  logic        table_busy,
  output logic        bist_select,
  output logic        bist_start,
  input  logic [3:0]  fit_bist_done,
  input  logic [3:0]  fit_bist_fail,
  input  logic        top_bist_done,
  input  logic        top_bist_fail,
  output logic        bist_hold,
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_failed,
  output logic        bist_clear_table,

  output logic        tile_in_flight,
  output logic [31:0] load_cycles,
  output logic [31:0] iter_cycles,
  output logic [31:0] tile_cycles
);

  typedef enum logic [2:0] {
    TILE_IDLE,
    TILE_PREP,
    TILE_PREP_WAIT,
    TILE_SETTLE,
    TILE_SWEEP,
    TILE_SOLVE,
    TILE_RECORD
  } tile_state_t;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_SETTLE,
    BIST_SELECT,
    BIST_RUN,
    BIST_RELEASE
  } bist_state_t;

  tile_state_t tile_state;
  bist_state_t bist_state;
  logic        tile_pending;
  logic [1:0]  iteration;
  logic [2:0]  settle_count;
  logic [3:0]  sum_count;
  logic [3:0]  wr_busy_seen;
  logic [3:0]  sweep_busy_seen;
  logic        partitions_idle;

  logic        request_sync;
  logic        request_last;
  logic        tap_up;
  logic        bist_pending;
  logic [2:0]  bist_count;
  logic        engines_done;
  logic        bist_grant;

  logic [31:0] load_age;
  logic [31:0] run_age;
  logic [31:0] iter_age;
  logic [31:0] iter_longest;

  // Sample partition status at the spine
  always_ff @(posedge clk) begin
    wr_busy_seen <= wr_busy;
    sweep_busy_seen <= sweep_busy;
  end

  assign partitions_idle = (wr_busy_seen == 4'b0000) && (sweep_busy_seen == 4'b0000);

  // Run the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_state <= TILE_IDLE;
      tile_pending <= 1'b0;
      iteration <= 2'd0;
      settle_count <= 3'd0;
      sum_count <= 4'd0;
      tile_start <= 1'b0;
      prep_start <= 1'b0;
      table_read <= 1'b0;
      lane_valid <= 1'b0;
      sweep_go <= 1'b0;
      last_sweep_done <= 1'b0;
      record_load <= 1'b0;
      sequence_number <= 16'd0;
      record_restart <= 1'b0;
      record_table_invalid <= 1'b0;
    end else begin
      tile_start <= 1'b0;
      prep_start <= 1'b0;
      table_read <= 1'b0;
      lane_valid <= 1'b0;
      sweep_go <= 1'b0;
      last_sweep_done <= 1'b0;
      record_load <= 1'b0;

      if (load_done) begin
        tile_pending <= 1'b1;
      end

      case (tile_state)
        TILE_IDLE: begin
          if (tile_pending) begin
            tile_pending <= 1'b0;
            tile_start <= 1'b1;
            record_restart <= tile_restart;
            record_table_invalid <= tile_table_invalid;
            iteration <= 2'd0;
            tile_state <= TILE_PREP;
          end
        end

        TILE_PREP: begin
          prep_start <= 1'b1;
          tile_state <= TILE_PREP_WAIT;
        end

        TILE_PREP_WAIT: begin
          if (prep_done) begin
            table_read <= 1'b1;
            lane_valid <= 1'b1;
            settle_count <= 3'd0;
            tile_state <= TILE_SETTLE;
          end
        end

        // The sweep starts at the partitions 6 cycles after the table read,
        // 3 cycles after the coefficients reach their inputs.
        TILE_SETTLE: begin
          if (settle_count != 3'd4) begin
            settle_count <= settle_count + 3'd1;
          end else if (partitions_idle && (iteration != 2'd3 || !record_waiting)) begin
            sweep_go <= 1'b1;
            sum_count <= 4'd0;
            tile_state <= TILE_SWEEP;
          end
        end

        TILE_SWEEP: begin
          if (acc_valid) begin
            sum_count <= sum_count + 4'd1;
          end
          if (acc_valid && sum_count == 4'd13) begin
            last_sweep_done <= iteration == 2'd3;
            tile_state <= TILE_SOLVE;
          end
        end

        TILE_SOLVE: begin
          if (solve_done && iteration == 2'd3) begin
            tile_state <= TILE_RECORD;
          end else if (solve_done) begin
            iteration <= iteration + 2'd1;
            tile_state <= TILE_PREP;
          end
        end

        TILE_RECORD: begin
          record_load <= 1'b1;
          tile_state <= TILE_IDLE;
        end

        default: begin
          tile_state <= TILE_IDLE;
        end
      endcase

      if (record_load) begin
        sequence_number <= sequence_number + 16'd1;
      end
    end
  end

  // Hold the table step and lane values
  always_ff @(posedge clk) begin
    if (tile_state == TILE_PREP_WAIT && prep_done) begin
      table_step <= step;
      lane_b_out <= lane_b;
      lane_g_out <= lane_g;
      lane_o_out <= lane_o;
    end
  end

  assign tile_in_flight = ingest_busy || tile_pending || tile_state != TILE_IDLE ||
                          record_load || record_waiting;

  // Count cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_age <= 32'd0;
      run_age <= 32'd0;
      iter_age <= 32'd0;
      iter_longest <= 32'd0;
      load_cycles <= 32'd0;
      iter_cycles <= 32'd0;
      tile_cycles <= 32'd0;
    end else begin
      // Load age lags the tile age by one cycle
      load_age <= tile_begin ? 32'd1 : load_age + 32'd1;
      run_age <= tile_start ? load_age + 32'd2 : run_age + 32'd1;
      iter_age <= prep_start ? 32'd1 : iter_age + 32'd1;

      if (tile_end) begin
        load_cycles <= load_age;
      end
      if (tile_start) begin
        iter_longest <= 32'd0;
      end else if (tile_state == TILE_SOLVE && solve_done && iter_age > iter_longest) begin
        iter_longest <= iter_age;
      end
      if (tile_state == TILE_RECORD) begin
        iter_cycles <= iter_longest;
      end
      if (record_load) begin
        tile_cycles <= run_age + 32'd1;
      end
    end
  end

  // Synchronize the BIST request from the TAP
  rcf_sync u_request_sync (
    .clk      (clk),
    .async_in (tap_request),
    .sync_out (request_sync)
  );

  rcf_sync u_tap_up_sync (
    .clk      (clk),
    .async_in (trst_n),
    .sync_out (tap_up)
  );

  // A request bit that is still high after a reset asks for no new run
  always_ff @(posedge clk) begin
    if (!rst_n || !tap_up) begin
      request_last <= 1'b1;
      bist_pending <= 1'b0;
    end else begin
      request_last <= request_sync;
      if (request_sync && !request_last) begin
        bist_pending <= 1'b1;
      end else if (bist_grant) begin
        bist_pending <= 1'b0;
      end
    end
  end

  assign engines_done = (fit_bist_done == 4'b1111) && top_bist_done;
  assign bist_grant = bist_state == BIST_IDLE && bist_pending && !ingest_ready && !tile_in_flight;
  assign bist_hold = bist_pending || bist_running;

  // Run BIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state <= BIST_IDLE;
      bist_select <= 1'b0;
      bist_start <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_failed <= 1'b0;
      bist_clear_table <= 1'b0;
      bist_count <= 3'd0;
    end else begin
      bist_start <= 1'b0;
      bist_clear_table <= 1'b0;

      case (bist_state)
        // Grant with the ingest port closed and no tile anywhere
        BIST_IDLE: begin
          if (bist_grant) begin
            bist_running <= 1'b1;
            bist_done <= 1'b0;
            bist_failed <= 1'b0;
            bist_count <= 3'd0;
            bist_state <= BIST_SETTLE;
          end
        end

        // Switch the wrappers only once every chip enable is low
        BIST_SETTLE: begin
          if (bist_count != 3'd4) begin
            bist_count <= bist_count + 3'd1;
          end else if (partitions_idle && !table_busy) begin
            bist_select <= 1'b1;
            bist_state <= BIST_SELECT;
          end
        end

        BIST_SELECT: begin
          bist_start <= 1'b1;
          bist_count <= 3'd0;
          bist_state <= BIST_RUN;
        end

        // Wait for the done flags of the previous run to fall, then for all five
        BIST_RUN: begin
          if (bist_count != 3'd7) begin
            bist_count <= bist_count + 3'd1;
          end else if (engines_done) begin
            bist_select <= 1'b0;
            bist_done <= 1'b1;
            bist_failed <= (fit_bist_fail != 4'b0000) || top_bist_fail;
            bist_clear_table <= 1'b1;
            bist_state <= BIST_RELEASE;
          end
        end

        BIST_RELEASE: begin
          bist_running <= 1'b0;
          bist_state <= BIST_IDLE;
        end

        default: begin
          bist_state <= BIST_IDLE;
        end
      endcase
    end
  end

endmodule
