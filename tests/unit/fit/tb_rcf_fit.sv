// Fit partition testbench

module tb_rcf_fit #(
  parameter int LANES = 2
);

  localparam int STREAM_CYCLES = 3136;
  localparam int PIXELS = 4096;
  localparam int BEATS = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr_valid = 1'b0;
  logic         wr_capture = 1'b0;
  logic [5:0]   wr_row = '0;
  logic [7:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         wr_busy;
  logic         coef_valid = 1'b0;
  logic [251:0] coef_data = '0;
  logic         param_valid = 1'b0;
  logic [17:0]  param_b = '0;
  logic [17:0]  param_g = '0;
  logic [17:0]  param_o = '0;
  logic         sweep_start = 1'b0;
  logic         sweep_busy;
  logic         acc_valid;
  logic [47:0]  acc_data;
  logic         bist_sel = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic [31:0]  scan_out;

  logic [143:0] stimulus [STREAM_CYCLES];
  logic [407:0] expected [PIXELS];
  logic [305:0] parameters [1];
  logic [47:0]  sums [14];
  logic [143:0] beats [BEATS];

  string data_dir;
  int    budget;
  int    errors = 0;
  bit    check_sums;
  bit    bist_only;
  bit    bist_expect_fail;
  bit    burst;

  // Sweep monitor state
  bit    sweeping = 1'b0;
  int    sweep_cycle;
  int    first_valid_cycle;
  int    last_valid_cycle;
  int    sum_words;
  int    pixels_seen [LANES];
  int    edge_pixels;
  int    clear_cycle;
  int    first_pixel_cycle;
  int    busy_rise;
  int    busy_fall;

  // Beat monitor state
  bit    beat_watch = 1'b0;
  int    beat_cycle;
  int    wr_busy_rise;
  int    wr_busy_fall;
  int    write_first;
  int    write_last;

  always #5 clk = ~clk;

  rcf_fit #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_valid    (wr_valid),
    .wr_capture  (wr_capture),
    .wr_row      (wr_row),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_busy     (wr_busy),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .param_valid (param_valid),
    .param_b     (param_b),
    .param_g     (param_g),
    .param_o     (param_o),
    .sweep_start (sweep_start),
    .sweep_busy  (sweep_busy),
    .acc_valid   (acc_valid),
    .acc_data    (acc_data),
    .bist_sel    (bist_sel),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL: %s", message);
    end
  endfunction

  // Compare every window handed to a lane
  for (genvar l = 0; l < LANES; l++) begin : gen_check
    always @(posedge clk) begin
      if (sweeping && dut.gen_lane[l].u_lane.pix_valid) begin
        int index;
        int x;
        int y;
        logic [407:0] seen;
        y = pixels_seen[l] / (128 / LANES);
        x = LANES * (pixels_seen[l] % (128 / LANES)) + l;
        index = 128 * y + x;
        seen = {dut.gen_lane[l].u_lane.cap, dut.gen_lane[l].u_lane.win_edge, dut.gen_lane[l].u_lane.win_ref};
        if (index >= PIXELS) begin
          fail($sformatf("lane %0d got more than %0d pixels", l, PIXELS / LANES));
        end else if (seen !== expected[index]) begin
          fail($sformatf("lane %0d row %0d column %0d: window %h, expected %h", l, y, x, seen, expected[index]));
        end else if (x < 2 || x > 125) begin
          edge_pixels++;
        end
        pixels_seen[l]++;
      end
    end
  end

  // Count cycles from sweep_start and collect the sums
  always @(posedge clk) begin
    if (sweeping) begin
      sweep_cycle++;
      if (dut.acc_clear) begin
        clear_cycle = sweep_cycle;
      end
      if (dut.pix_valid && first_pixel_cycle < 0) begin
        first_pixel_cycle = sweep_cycle;
      end
      if (sweep_busy && busy_rise < 0) begin
        busy_rise = sweep_cycle;
      end else if (!sweep_busy && busy_rise >= 0 && busy_fall < 0) begin
        busy_fall = sweep_cycle;
      end
      if (acc_valid) begin
        if (!sweep_busy) begin
          fail($sformatf("acc_valid without sweep_busy at cycle %0d", sweep_cycle));
        end
        if (first_valid_cycle < 0) begin
          first_valid_cycle = sweep_cycle;
        end else if (last_valid_cycle != sweep_cycle - 1) begin
          fail($sformatf("acc_valid gap at cycle %0d", sweep_cycle));
        end
        last_valid_cycle = sweep_cycle;
        if (check_sums && sum_words < 14 && acc_data !== sums[sum_words]) begin
          fail($sformatf("sum %0d is %h, expected %h", sum_words, acc_data, sums[sum_words]));
        end
        sum_words++;
      end
    end
  end

  // Count cycles from a rewritten beat, with wr_busy and the bank writes
  always @(posedge clk) begin
    if (beat_watch) begin
      beat_cycle++;
      if (wr_busy && wr_busy_rise < 0) begin
        wr_busy_rise = beat_cycle;
      end else if (!wr_busy && wr_busy_rise >= 0 && wr_busy_fall < 0) begin
        wr_busy_fall = beat_cycle;
      end
      if (|dut.bank_write) begin
        if (write_first < 0) begin
          write_first = beat_cycle;
        end
        write_last = beat_cycle;
      end
      if (beat_cycle == 20) begin
        beat_watch = 1'b0;
      end
    end
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic run_sweep(input int pass, output int first_cycle, output int last_cycle);
    for (int l = 0; l < LANES; l++) begin
      pixels_seen[l] = 0;
    end
    edge_pixels = 0;
    sweep_cycle = -1;
    first_valid_cycle = -1;
    last_valid_cycle = -1;
    first_pixel_cycle = -1;
    clear_cycle = -1;
    busy_rise = -1;
    busy_fall = -1;
    sum_words = 0;
    if (sweep_busy || wr_busy) begin
      fail("sweep_busy or wr_busy high before sweep_start");
    end
    sweep_start = 1'b1;
    sweeping = 1'b1;
    step();
    sweep_start = 1'b0;
    fork
      begin
        wait (sweep_busy);
        wait (!sweep_busy);
      end
      begin
        step(6000);
        fail("sweep did not end");
      end
    join_any
    disable fork;
    step(4);
    sweeping = 1'b0;
    $display("sweep %0d: first pixel at cycle %0d, acc_clear at %0d, first acc_valid at %0d, last at %0d",
             pass, first_pixel_cycle, clear_cycle, first_valid_cycle, last_valid_cycle);
    for (int l = 0; l < LANES; l++) begin
      if (pixels_seen[l] != PIXELS / LANES) begin
        fail($sformatf("lane %0d got %0d pixels, expected %0d", l, pixels_seen[l], PIXELS / LANES));
      end
    end
    $display("sweep %0d: %0d windows compared, %0d of them at columns 0, 1, 126 and 127",
             pass, pixels_seen[0] * LANES, edge_pixels);
    if (edge_pixels != 4 * 32) begin
      fail($sformatf("%0d edge-column windows matched, expected 128", edge_pixels));
    end
    if (clear_cycle != first_pixel_cycle - 1) begin
      fail("acc_clear is not one cycle before the first pixel");
    end
    $display("sweep %0d: sweep_busy high in cycles s+%0d to s+%0d", pass, busy_rise, busy_fall - 1);
    if (busy_rise != 1) begin
      fail($sformatf("sweep_busy rose in cycle s+%0d, expected s+1", busy_rise));
    end
    if (busy_fall != last_valid_cycle + 1) begin
      fail($sformatf("sweep_busy fell at cycle %0d, last acc_valid at %0d", busy_fall, last_valid_cycle));
    end
    if (sum_words != 14) begin
      fail($sformatf("%0d acc_valid cycles, expected 14", sum_words));
    end
    if (last_valid_cycle > budget) begin
      fail($sformatf("last acc_valid at cycle %0d, budget %0d", last_valid_cycle, budget));
    end
    first_cycle = first_valid_cycle;
    last_cycle = last_valid_cycle;
  endtask

  // Load the stripe in stream order
  task automatic load_stripe();
    bit busy_seen;
    busy_seen = 1'b0;
    for (int n = 0; n < STREAM_CYCLES; n++) begin
      {wr_valid, wr_capture, wr_row, wr_addr, wr_data} = stimulus[n];
      step();
      busy_seen |= wr_busy;
    end
    wr_valid = 1'b0;
    for (int n = 0; n < 20 && wr_busy; n++) begin
      step();
    end
    if (!busy_seen || wr_busy) begin
      fail("wr_busy did not rise and fall around the load");
    end
    $display("load: %0d stream cycles written", STREAM_CYCLES);
  endtask

  // Rewrite one reference-and-edge beat, then sweep in the first cycle that
  // wr_busy and sweep_busy allow; the sums must include the new beat
  task automatic rewrite_beat(input int number);
    int cycle;
    int first_cycle;
    int last_cycle;
    $readmemh($sformatf("%s/beat%0d_window.hex", data_dir, number), expected);
    if (check_sums) begin
      $readmemh($sformatf("%s/beat%0d_sums.hex", data_dir, number), sums);
    end
    if (wr_busy || sweep_busy) begin
      fail("wr_busy or sweep_busy high before the beat");
    end

    // Send the beat in cycle w
    {wr_valid, wr_capture, wr_row, wr_addr, wr_data} = beats[number - 1];
    beat_cycle = -1;
    wr_busy_rise = -1;
    wr_busy_fall = -1;
    write_first = -1;
    write_last = -1;
    beat_watch = 1'b1;
    step();
    wr_valid = 1'b0;
    if (!wr_busy) begin
      fail($sformatf("wr_busy low in cycle w+1 after the beat to stripe row %0d", wr_row));
    end

    // Wait from cycle w+1 until both busy outputs are low
    cycle = 1;
    while ((wr_busy || sweep_busy) && cycle < 20) begin
      step();
      cycle++;
    end
    run_sweep(2 + number, first_cycle, last_cycle);
    $display("busy: beat %0d to stripe row %0d: wr_busy high in cycles w+%0d to w+%0d, bank writes in w+%0d to w+%0d, sweep_start in w+%0d",
             number, wr_row, wr_busy_rise, wr_busy_fall - 1, write_first, write_last, cycle);
    if (write_last < 0 || wr_busy_fall <= write_last) begin
      fail($sformatf("wr_busy fell in cycle w+%0d, last bank write in w+%0d", wr_busy_fall, write_last));
    end
  endtask

  // Three beats in four cycles, more than the port takes
  task automatic load_burst();
    for (int n = 0; n < 3; n++) begin
      wr_valid = 1'b1;
      wr_capture = 1'b0;
      wr_row = 6'(n);
      wr_addr = '0;
      step();
    end
    wr_valid = 1'b0;
    step(8);
  endtask

  // Load coefficients and check when the lanes take them
  task automatic load_coefficients();
    int latency;
    {param_b, param_g, param_o, coef_data} = parameters[0];
    coef_valid = 1'b1;
    param_valid = 1'b1;
    step();
    coef_valid = 1'b0;
    param_valid = 1'b0;
    latency = -1;
    for (int n = 1; n <= 4 && latency < 0; n++) begin
      @(posedge clk);
      if (dut.gen_lane[0].u_lane.coef_load && dut.gen_lane[0].u_lane.coef_data === coef_data &&
          dut.gen_lane[0].u_lane.param_load && dut.gen_lane[0].u_lane.param_g === param_g) begin
        latency = n + 1;
      end
      step();
    end
    $display("coefficients: in the lane registers %0d cycles after coef_valid", latency);
    if (latency < 0 || latency > 2) begin
      fail("coefficients reach the lanes later than 2 cycles");
    end
    step(3);
  endtask

  // Run March C- on every macro
  task automatic run_bist();
    int cycles;
    logic fail_at_done;
    bist_sel = 1'b1;
    step(2);
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    cycles = 1;
    while (!bist_done && cycles < 5000) begin
      step();
      cycles++;
    end
    $display("bist: done after %0d cycles, fail %b", cycles, bist_fail);
    if (!bist_done) begin
      fail("BIST did not finish");
    end else if (bist_fail !== bist_expect_fail) begin
      fail($sformatf("bist_fail is %b, expected %b", bist_fail, bist_expect_fail));
    end
    fail_at_done = bist_fail;
    step(10);
    if (!bist_done || bist_fail !== fail_at_done) begin
      fail("bist_done or bist_fail did not hold");
    end
    bist_sel = 1'b0;
    step(2);
  endtask

  initial begin
    int first_a;
    int last_a;
    int first_b;
    int last_b;
    if (!$value$plusargs("data=%s", data_dir)) begin
      $fatal(1, "FAIL: +data=DIR not given");
    end
    if (!$value$plusargs("budget=%d", budget)) begin
      budget = (LANES == 2) ? 2080 : 1 << 30;
    end
    check_sums = $test$plusargs("sums");
    bist_only = $test$plusargs("bist_only");
    bist_expect_fail = $test$plusargs("bist_expect_fail");
    burst = $test$plusargs("burst");
    $readmemh({data_dir, "/stim.hex"}, stimulus);
    $readmemh({data_dir, "/window.hex"}, expected);
    $readmemh({data_dir, "/params.hex"}, parameters);
    if (check_sums) begin
      $readmemh({data_dir, "/sums.hex"}, sums);
    end
    $readmemh({data_dir, "/beats.hex"}, beats);
    if ($isunknown(stimulus[STREAM_CYCLES - 1]) || $isunknown(expected[PIXELS - 1]) || $isunknown(parameters[0])
        || $isunknown(beats[BEATS - 1])) begin
      $fatal(1, "FAIL: test data in %s is missing or short", data_dir);
    end
    $display("tb_rcf_fit: LANES=%0d, data from %s", LANES, data_dir);

    step(24);
    rst_n = 1'b1;
    step(4);
    if (scan_out !== '0) begin
      fail("scan_out is not low");
    end

    if (burst) begin
      load_burst();
    end else if (!bist_only) begin
      load_stripe();
      load_coefficients();
      run_sweep(1, first_a, last_a);
      step(7);
      run_sweep(2, first_b, last_b);
      if (first_a != first_b || last_a != last_b) begin
        fail("the two sweeps took different cycle counts");
      end
      $display("sweep: first acc_valid %0d cycles and last %0d cycles after sweep_start", first_a, last_a);
      for (int n = 1; n <= BEATS; n++) begin
        rewrite_beat(n);
      end
    end
    run_bist();

    if (errors == 0) begin
      $display("PASS tb_rcf_fit");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_rcf_fit: %0d errors", errors);
    end
  end

  // Stop a hung run
  initial begin
    #2000000;
    $fatal(1, "FAIL tb_rcf_fit: timeout");
  end

endmodule
