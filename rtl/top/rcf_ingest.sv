// Tile ingest

module rcf_ingest (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ingest_valid,
  input  logic                   ingest_first,
  input  logic [127:0]           ingest_data,
  output logic                   ingest_ready,

  output logic [3:0]             wr_valid,
  output logic [3:0]             wr_capture,
  output logic [3:0][5:0]        wr_row,
  output logic [3:0][7:0]        wr_addr,
  output logic [3:0][127:0]      wr_data,
  input  logic [3:0]             wr_busy,

  input  logic                   bist_hold,
  input  logic                   last_sweep_done,
  input  logic                   table_valid,
  input  logic [8:0][31:0]       config_words,

  output logic [8:0][31:0]       tile_config,
  output logic                   tile_restart,
  output logic                   tile_table_invalid,
  output logic                   tile_begin,
  output logic                   tile_end,
  output logic                   load_done,
  output logic                   tile_error,
  output logic                   ingest_busy
);

  localparam logic [11:0] LAST_BEAT = 12'd3135;
  localparam int HALO_BEATS = 64;
  localparam int ROW_BEATS = 2048;

  logic        accept;
  logic        start_now;
  logic        restart_now;
  logic        stray_now;
  logic        last_now;
  logic        tile_open;
  logic        tile_open_next;
  logic        stripe_loaded;
  logic        restart_wait;
  logic [2:0]  settle_count;
  logic        error_seen;
  logic [11:0] beat_count;
  logic [8:0][31:0] config_delayed;
  logic        start_delayed;

  logic        beat_valid;
  logic [11:0] beat_index;
  logic [127:0] beat_data;
  logic        beat_issue;

  logic        in_halo;
  logic        in_rows;
  logic [10:0] row_beat;
  logic [9:0]  capture_beat;
  logic [1:0]  row_part;
  logic [4:0]  row_line;
  logic [3:0]  row_column;
  logic [3:0]  target_valid;
  logic [3:0][5:0] target_row;

  // Accept beats
  assign accept = ingest_valid && ingest_ready;
  assign start_now = accept && ingest_first;
  assign restart_now = start_now && tile_open;
  assign stray_now = accept && !ingest_first && !tile_open;
  assign last_now = accept && !ingest_first && tile_open && (beat_count == LAST_BEAT);
  assign tile_open_next = start_now || (tile_open && !last_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_ready <= 1'b0;
      tile_open <= 1'b0;
      stripe_loaded <= 1'b0;
      restart_wait <= 1'b0;
      settle_count <= 3'd0;
      error_seen <= 1'b0;
      beat_count <= 12'd0;
    end else begin
      ingest_ready <= !restart_now && !restart_wait &&
                      (tile_open_next || (!stripe_loaded && !last_now && !bist_hold));
      tile_open <= tile_open_next;

      // Count beats of the open tile
      if (start_now) begin
        beat_count <= 12'd1;
      end else if (accept && tile_open) begin
        beat_count <= beat_count + 12'd1;
      end

      // Hold the stripe until the tile's last sweep
      if (last_now) begin
        stripe_loaded <= 1'b1;
      end else if (last_sweep_done) begin
        stripe_loaded <= 1'b0;
      end

      // Wait for the banks after a restart
      if (restart_now) begin
        restart_wait <= 1'b1;
        settle_count <= 3'd0;
      end else if (restart_wait && settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end else if (restart_wait && wr_busy == 4'b0000) begin
        restart_wait <= 1'b0;
      end

      // Flag errors to the next tile
      if (start_now) begin
        error_seen <= 1'b0;
      end else if (stray_now) begin
        error_seen <= 1'b1;
      end
    end
  end

  // Copy the configuration for the tile
  // The copy is taken from a register one cycle behind the configuration, so
  // that the wide enable comes from a register and not from the ingest port.
  // It still holds the values of the cycle that accepted the first beat.
  always_ff @(posedge clk) begin
    config_delayed <= config_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
    end else begin
      start_delayed <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start_delayed) begin
      tile_config <= config_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      tile_restart <= error_seen || restart_now;
      tile_table_invalid <= !table_valid;
    end
  end

  // Register the port
  always_ff @(posedge clk) begin
    if (ingest_ready) begin
      beat_data <= ingest_data;
      beat_index <= ingest_first ? 12'd0 : beat_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      tile_begin <= 1'b0;
      tile_end <= 1'b0;
      tile_error <= 1'b0;
    end else begin
      if (ingest_ready) begin
        beat_valid <= accept && (ingest_first || tile_open);
      end else if (beat_issue) begin
        beat_valid <= 1'b0;
      end
      tile_begin <= start_now;
      tile_end <= last_now;
      tile_error <= restart_now || stray_now;
    end
  end

  // A restart beat waits in the input register for the banks
  assign beat_issue = beat_valid && !restart_wait;

  // Decode the stream order
  assign in_halo = beat_index < 12'(HALO_BEATS);
  assign in_rows = !in_halo && (beat_index < 12'(HALO_BEATS + ROW_BEATS));
  assign row_beat = 11'(beat_index - 12'(HALO_BEATS));
  assign capture_beat = 10'(beat_index - 12'(HALO_BEATS + ROW_BEATS));
  assign row_part = row_beat[1:0];
  assign row_column = row_beat[5:2];
  assign row_line = row_beat[10:6];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      target_valid[p] = 1'b0;
      target_row[p] = 6'd0;
    end

    if (in_halo) begin
      // Send rows -2, -1 to partition 0 and rows 128, 129 to partition 3
      if (!beat_index[1]) begin
        target_valid[0] = 1'b1;
        target_row[0] = {5'd0, beat_index[0]};
      end else begin
        target_valid[3] = 1'b1;
        target_row[3] = {5'd17, beat_index[0]};
      end
    end else if (in_rows) begin
      for (int p = 0; p < 4; p++) begin
        if (row_part == 2'(p)) begin
          target_valid[p] = 1'b1;
          target_row[p] = 6'(row_line) + 6'd2;
        end else if (p < 3 && row_part == 2'(p + 1) && row_line[4:1] == 4'd0) begin
          target_valid[p] = 1'b1;
          target_row[p] = {5'd17, row_line[0]};
        end else if (p > 0 && row_part == 2'(p - 1) && row_line[4:1] == 4'd15) begin
          target_valid[p] = 1'b1;
          target_row[p] = {5'd0, row_line[0]};
        end
      end
    end else begin
      target_valid[capture_beat[9:8]] = 1'b1;
    end
  end

  // Drive the partition write buses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 4'b0000;
      load_done <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        wr_valid[p] <= beat_issue && target_valid[p];
      end
      load_done <= beat_issue && (beat_index == LAST_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (beat_issue && target_valid[p]) begin
        wr_capture[p] <= !in_halo && !in_rows;
        wr_row[p] <= target_row[p];
        wr_addr[p] <= (in_halo || in_rows) ? {4'd0, in_halo ? beat_index[5:2] : row_column} : capture_beat[7:0];
        wr_data[p] <= beat_data;
      end
    end
  end

  assign ingest_busy = tile_open || stripe_loaded || restart_wait || beat_valid;

endmodule
