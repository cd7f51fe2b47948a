// Ingest decode unit test

`timescale 1ps / 1ps

module tb_ingest;

  localparam int BEATS = 3136;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ingest_valid = 1'b0;
  logic              ingest_first = 1'b0;
  logic [127:0]      ingest_data = '0;
  logic              ingest_ready;
  logic [3:0]        wr_valid;
  logic [3:0]        wr_capture;
  logic [3:0][5:0]   wr_row;
  logic [3:0][7:0]   wr_addr;
  logic [3:0][127:0] wr_data;
  logic [3:0]        wr_busy = '0;
  logic              bist_hold = 1'b0;
  logic              last_sweep_done = 1'b0;
  logic [8:0][31:0]  config_words;
  logic [8:0][31:0]  tile_config;
  logic              tile_restart;
  logic              tile_table_invalid;
  logic              tile_begin;
  logic              tile_end;
  logic              load_done;
  logic              tile_error;
  logic              ingest_busy;

  int errors = 0;
  int ref_writes [4];
  int capture_writes [4];
  int error_pulses = 0;
  int load_pulses = 0;
  string inject = "";
  logic [3:0] extra_valid = '0;
  logic [3:0][3:0] recent_valid = '0;
  logic [3:0][3:0][3:0] recent_bank = '0;

  always #370 clk = !clk;

  rcf_ingest u_ingest (
    .clk (clk), .rst_n (rst_n),
    .ingest_valid (ingest_valid), .ingest_first (ingest_first), .ingest_data (ingest_data),
    .ingest_ready (ingest_ready),
    .wr_valid (wr_valid), .wr_capture (wr_capture), .wr_row (wr_row), .wr_addr (wr_addr),
    .wr_data (wr_data), .wr_busy (wr_busy),
    .bist_hold (bist_hold), .last_sweep_done (last_sweep_done), .table_valid (1'b1),
    .config_words (config_words), .tile_config (tile_config), .tile_restart (tile_restart),
    .tile_table_invalid (tile_table_invalid), .tile_begin (tile_begin), .tile_end (tile_end),
    .load_done (load_done), .tile_error (tile_error), .ingest_busy (ingest_busy)
  );

  // Tag a beat with kind, tile row, beat or captured index and tile number
  function automatic logic [127:0] tag_beat(input int tile, input int index);
    int halo_rows [4] = '{-2, -1, 128, 129};
    int row;
    int column;
    if (index < 64) begin
      if (inject == "order") begin
        halo_rows = '{-2, 128, -1, 129};
      end
      row = halo_rows[index % 4];
      column = index / 4;
      return {8'hAE, 16'(row), 8'(column), 16'(tile), 80'h0};
    end else if (index < 2112) begin
      row = 32 * ((index - 64) % 4) + (index - 64) / 64;
      column = ((index - 64) / 4) % 16;
      return {8'hAE, 16'(row), 8'(column), 16'(tile), 80'h0};
    end
    return {8'hCA, 16'(index - 2112), 8'h0, 16'(tile), 80'h0};
  endfunction

  // Check writes against the stream definition
  always @(posedge clk) begin
    logic [3:0] seen;
    seen = wr_valid | extra_valid;
    wr_busy <= seen;
    for (int p = 0; p < 4; p++) begin
      int row;
      int stripe_row;
      int count;
      recent_valid[p] <= {recent_valid[p][2:0], seen[p] && !wr_capture[p]};
      recent_bank[p] <= {recent_bank[p][2:0], 4'(wr_row[p] % 9)};
      if (seen[p]) begin
        row = int'($signed(wr_data[p][119:104]));
        if (wr_data[p][127:120] == 8'hAE) begin
          ref_writes[p]++;
          stripe_row = row - 32 * p + 2;
          if (wr_capture[p] || stripe_row < 0 || stripe_row > 35 || wr_row[p] != 6'(stripe_row) ||
              wr_addr[p] != {4'd0, wr_data[p][103:96]}) begin
            $display("FAIL: partition %0d got row %0d beat %0d as stripe row %0d addr %0d capture %0b",
                     p, row, wr_data[p][103:96], wr_row[p], wr_addr[p], wr_capture[p]);
            errors++;
          end

          // Allow two beats per partition and one per bank in four cycles
          count = 1;
          for (int k = 0; k < 3; k++) begin
            count += int'(recent_valid[p][k]);
            if (recent_valid[p][k] && recent_bank[p][k] == 4'(wr_row[p] % 9)) begin
              $display("FAIL: partition %0d bank %0d written twice in four cycles", p, wr_row[p] % 9);
              errors++;
            end
          end
          if (count > 2) begin
            $display("FAIL: partition %0d got %0d beats in four cycles", p, count);
            errors++;
          end
        end else begin
          capture_writes[p]++;
          if (!wr_capture[p] || row / 256 != p || wr_addr[p] != 8'(row % 256)) begin
            $display("FAIL: partition %0d got captured beat %0d at addr %0d capture %0b",
                     p, row, wr_addr[p], wr_capture[p]);
            errors++;
          end
        end
      end
    end
    if (tile_error) begin
      error_pulses++;
    end
    if (load_done) begin
      load_pulses++;
    end
  end

  // Send beats from..to of a tile, with optional gaps
  task automatic send(input int tile, input int from, input int to, input bit gaps);
    for (int index = from; index < to; index++) begin
      @(negedge clk);
      while (gaps && ($urandom % 5 == 0)) begin
        ingest_valid = 1'b0;
        @(negedge clk);
      end
      ingest_valid = 1'b1;
      ingest_first = index == 0;
      ingest_data = tag_beat(tile, index);
      while (!ingest_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    ingest_valid = 1'b0;
    ingest_first = 1'b0;
  endtask

  task automatic clear_counts();
    for (int p = 0; p < 4; p++) begin
      ref_writes[p] = 0;
      capture_writes[p] = 0;
    end
  endtask

  task automatic check_counts(input string what);
    for (int p = 0; p < 4; p++) begin
      if (ref_writes[p] != 576 || capture_writes[p] != 256) begin
        $display("FAIL: %s: partition %0d got %0d reference and %0d captured beats", what, p,
                 ref_writes[p], capture_writes[p]);
        errors++;
      end
    end
  endtask

  task automatic end_sweeps();
    repeat (20) @(posedge clk);
    if (ingest_ready) begin
      $display("FAIL: ingest_ready high while the stripe is loaded");
      errors++;
    end
    @(negedge clk);
    last_sweep_done = 1'b1;
    @(negedge clk);
    last_sweep_done = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("inject=%s", inject));
    $display("tb_ingest: start (inject '%s')", inject);
    for (int w = 0; w < 9; w++) begin
      config_words[w] = 32'h1000 + w;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    $display("tb_ingest: gapless tile");
    clear_counts();
    fork
      send(1, 0, BEATS, 1'b0);
      if (inject == "rate") begin
        repeat (30) @(negedge clk);
        extra_valid = 4'b0001;
        @(negedge clk);
        extra_valid = 4'b0000;
      end
    join
    repeat (5) @(posedge clk);
    check_counts("gapless tile");
    if (load_pulses != 1 || tile_config[8] != 32'h1008 || tile_restart) begin
      $display("FAIL: load_done %0d, tile copy 0x%0h, restart %0b", load_pulses, tile_config[8], tile_restart);
      errors++;
    end
    end_sweeps();

    $display("tb_ingest: tile with gaps");
    clear_counts();
    config_words[0] = 32'h2000;
    send(2, 0, BEATS, 1'b1);
    repeat (5) @(posedge clk);
    check_counts("tile with gaps");
    if (tile_config[0] != 32'h2000) begin
      $display("FAIL: tile copy not taken at the first beat");
      errors++;
    end
    end_sweeps();

    $display("tb_ingest: restart after 1000 beats");
    send(3, 0, 1000, 1'b0);
    repeat (3) @(posedge clk);
    clear_counts();
    send(4, 0, BEATS, 1'b0);
    repeat (5) @(posedge clk);
    check_counts("restarted tile");
    if (error_pulses != 1 || !tile_restart || load_pulses != 3) begin
      $display("FAIL: restart gave %0d errors, flag %0b, %0d loads", error_pulses, tile_restart, load_pulses);
      errors++;
    end
    end_sweeps();

    $display("tb_ingest: stray beat without a tile");
    @(negedge clk);
    ingest_valid = 1'b1;
    ingest_data = tag_beat(5, 7);
    @(posedge clk);
    @(negedge clk);
    ingest_valid = 1'b0;
    repeat (5) @(posedge clk);
    if (error_pulses != 2) begin
      $display("FAIL: stray beat not counted");
      errors++;
    end

    $display("tb_ingest: BIST hold closes the port between tiles");
    bist_hold = 1'b1;
    repeat (3) @(posedge clk);
    if (ingest_ready) begin
      $display("FAIL: ingest_ready high under BIST hold");
      errors++;
    end
    bist_hold = 1'b0;

    if (errors != 0) begin
      $fatal(1, "tb_ingest: FAIL (%0d errors)", errors);
    end
    $display("tb_ingest: PASS");
    $finish;
  end

endmodule
