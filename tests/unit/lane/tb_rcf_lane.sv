// Lane and lane sum testbench

module tb_rcf_lane;

  parameter int LANES = 2;

  localparam int SWEEPS = 6;
  localparam int MAX_SLOTS = 4096;
  localparam int DEPTH = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic coef_load = 1'b0;
  logic param_load = 1'b0;
  logic acc_clear = 1'b0;
  logic pix_valid = 1'b0;
  logic readout_start = 1'b0;
  logic [251:0] coef_data = '0;
  logic signed [17:0] param_b = '0;
  logic signed [17:0] param_g = '0;
  logic signed [17:0] param_o = '0;
  logic [LANES-1:0][4:0][4:0][7:0] win_ref = '0;
  logic [LANES-1:0][4:0][4:0][7:0] win_edge = '0;
  logic [LANES-1:0][7:0] cap = '0;
  logic [LANES-1:0] busy;
  logic [LANES-1:0][13:0][47:0] lane_acc;
  logic acc_valid;
  logic [47:0] acc_data;

  logic [383:0] cfg_mem [SWEEPS];
  logic [831:0] pix_mem [MAX_SLOTS];
  logic [47:0] exp_mem [SWEEPS*42];

  string vec_dir;
  int errors = 0;
  int since_valid = DEPTH + 1;
  int slot = 0;

  always #5 clk = ~clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rcf_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .coef_load  (coef_load),
      .coef_data  (coef_data),
      .param_load (param_load),
      .param_b    (param_b),
      .param_g    (param_g),
      .param_o    (param_o),
      .acc_clear  (acc_clear),
      .pix_valid  (pix_valid),
      .win_ref    (win_ref[lane]),
      .win_edge   (win_edge[lane]),
      .cap        (cap[lane]),
      .busy       (busy[lane]),
      .acc        (lane_acc[lane])
    );
  end

  rcf_lane_sum #(
    .LANES (LANES)
  ) u_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .readout_start (readout_start),
    .lane_acc      (lane_acc),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data)
  );

  // Check busy against the pixels sent
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (busy[lane] !== (since_valid >= 1 && since_valid <= DEPTH)) begin
          $display("FAIL busy of lane %0d is %b, %0d cycles after the last pixel", lane, busy[lane], since_valid);
          errors++;
        end
      end
    end
    since_valid <= pix_valid ? 1 : since_valid + 1;
  end

  task automatic check_lanes(input int sweep, input string when);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 14; i++) begin
        if (lane_acc[lane][i] !== exp_mem[42*sweep + 14*lane + i]) begin
          $display("FAIL sweep %0d %s lane %0d sum %0d: got %h, expected %h", sweep, when, lane, i,
                   lane_acc[lane][i], exp_mem[42*sweep + 14*lane + i]);
          errors++;
        end
      end
    end
  endtask

  task automatic check_readout(input int sweep);
    logic [47:0] expected;
    int count;
    @(negedge clk);
    readout_start = 1'b1;
    @(negedge clk);
    readout_start = 1'b0;
    count = 0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge clk);
      #1;
      if (acc_valid) begin
        expected = (LANES == 2) ? exp_mem[42*sweep + 28 + count] : exp_mem[42*sweep + count];
        if (count < 14 && acc_data !== expected) begin
          $display("FAIL sweep %0d readout %0d: got %h, expected %h", sweep, count, acc_data, expected);
          errors++;
        end
        count++;
      end
    end
    if (count != 14) begin
      $display("FAIL sweep %0d: %0d readout cycles", sweep, count);
      errors++;
    end
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vec_dir)) begin
      $fatal(1, "FAIL no +vectors=DIR given");
    end
    $readmemh({vec_dir, "/cfg.hex"}, cfg_mem);
    $readmemh({vec_dir, "/pix.hex"}, pix_mem);
    $readmemh({vec_dir, "/exp.hex"}, exp_mem);
    if ($isunknown(cfg_mem[SWEEPS-1]) || $isunknown(exp_mem[SWEEPS*42-1]) || cfg_mem[SWEEPS-1][321:306] == 0) begin
      $fatal(1, "FAIL vector files in %s are missing or short", vec_dir);
    end

    // Hold reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);

    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      int slots;
      slots = int'(cfg_mem[sweep][321:306]);

      // Load the configuration
      coef_data = cfg_mem[sweep][251:0];
      param_b = cfg_mem[sweep][269:252];
      param_g = cfg_mem[sweep][287:270];
      param_o = cfg_mem[sweep][305:288];
      coef_load = 1'b1;
      param_load = 1'b1;
      @(negedge clk);
      coef_load = 1'b0;
      param_load = 1'b0;
      coef_data = '0;
      repeat (3) @(negedge clk);
      acc_clear = 1'b1;
      @(negedge clk);
      acc_clear = 1'b0;

      // Send the pixels
      for (int s = 0; s < slots; s++) begin
        pix_valid = pix_mem[slot][816];
        for (int lane = 0; lane < LANES; lane++) begin
          win_ref[lane] = pix_mem[slot][408*lane +: 200];
          win_edge[lane] = pix_mem[slot][408*lane + 200 +: 200];
          cap[lane] = pix_mem[slot][408*lane + 400 +: 8];
        end
        slot++;
        @(negedge clk);
      end
      pix_valid = 1'b0;
      win_ref = '1;
      win_edge = '1;
      cap = '1;

      // Compare once busy drops, and again later
      while (|busy) @(negedge clk);
      check_lanes(sweep, "at busy low");
      repeat (5) @(negedge clk);
      check_lanes(sweep, "5 cycles later");
      check_readout(sweep);
      $display("sweep %0d done, %0d errors so far", sweep, errors);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS %0d sweeps, %0d lanes", SWEEPS, LANES);
    $finish;
  end

endmodule
